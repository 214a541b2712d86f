// ----------------------------------------------------------------------------
// reset_domains_bad.v  Netlist with a core flop cleared by the bus reset
// ----------------------------------------------------------------------------

module xcor(clk_core, rst_core_n, hclk, hresetn, test_mode, data, flag);
  input clk_core;
  input rst_core_n;
  input hclk;
  input hresetn;
  input test_mode;
  input [1:0] data;
  output flag;
  wire both_n;
  wire link_meta;
  wire link_n;
  wire caught_n;
  wire [1:0] state;
  wire high;

  // Link reset synchronized from both resets
  sg13g2_and2_1 both (.A(hresetn), .B(rst_core_n), .X(both_n));
  sg13g2_dfrbpq_1 \u_rst_link_core.sync_meta$_DFF_PN0_  (.CLK(clk_core), .D(high), .Q(link_meta), .RESET_B(both_n));
  sg13g2_dfrbpq_1 \u_rst_link_core.sync_out$_DFF_PN0_  (.CLK(clk_core), .D(link_meta), .Q(link_n), .RESET_B(both_n));
  sg13g2_dfrbpq_1 \state[0]$_DFF_PN0_  (.CLK(clk_core), .D(data[0]), .Q(state[0]), .RESET_B(link_n));

  // Catch without the synchronizer of a reset flag
  sg13g2_dfrbpq_1 \u_lone.u_catch.sync_out$_DFF_PN0_  (.CLK(hclk), .D(high), .Q(caught_n), .RESET_B(rst_core_n));

  sg13g2_dfrbpq_1 \state[1]$_DFF_PN0_  (.CLK(hclk), .D(data[1]), .Q(state[1]), .RESET_B(hresetn));
  sg13g2_dfrbpq_1 \flag$_DFF_PN0_  (.CLK(hclk), .D(caught_n), .Q(flag), .RESET_B(hresetn));
  sg13g2_tiehi tie (.L_HI(high));
endmodule
