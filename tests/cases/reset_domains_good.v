// ----------------------------------------------------------------------------
// reset_domains_good.v  Netlist with every reset in its own domain
// ----------------------------------------------------------------------------

module xcor(clk_core, rst_core_n, hclk, hresetn, test_mode, data, flag);
  input clk_core;
  input rst_core_n;
  input hclk;
  input hresetn;
  input test_mode;
  input [1:0] data;
  output flag;
  wire clk_core_buffered;
  wire clk_core_gated;
  wire hclk_inverted;
  wire hclk_restored;
  wire rst_core_meta;
  wire rst_core_out;
  wire rst_core_sync_n;
  wire caught_meta;
  wire caught_n;
  wire [1:0] seen;
  wire [1:0] state;
  wire rst_state_n;
  wire high;

  // Core reset synchronizer with test bypass
  sg13g2_buf_1 clock_buffer (.A(clk_core), .X(clk_core_buffered));
  sg13g2_sdfrbpq_1 \u_rst_core.sync_meta$_DFF_PN0_  (.CLK(clk_core_buffered), .D(high), .Q(rst_core_meta), .RESET_B(rst_core_n), .SCD(rst_core_meta), .SCE(test_mode));
  sg13g2_sdfrbpq_1 \u_rst_core.sync_out$_DFF_PN0_  (.CLK(clk_core_buffered), .D(rst_core_meta), .Q(rst_core_out), .RESET_B(rst_core_n), .SCD(rst_core_out), .SCE(test_mode));
  sg13g2_mux2_1 reset_bypass (.A0(rst_core_out), .A1(rst_core_n), .S(test_mode), .X(rst_core_sync_n));

  // Bus reset seen in the core domain
  sg13g2_sdfrbpq_1 \u_ahb_reset_core.u_catch.sync_meta$_DFF_PN0_  (.CLK(clk_core), .D(high), .Q(caught_meta), .RESET_B(hresetn), .SCD(caught_meta), .SCE(test_mode));
  sg13g2_sdfrbpq_1 \u_ahb_reset_core.u_catch.sync_out$_DFF_PN0_  (.CLK(clk_core), .D(caught_meta), .Q(caught_n), .RESET_B(hresetn), .SCD(caught_n), .SCE(test_mode));
  sg13g2_sdfrbpq_1 \u_ahb_reset_core.u_seen_sync.sync_stage[0]$_DFF_PN0_  (.CLK(clk_core), .D(caught_n), .Q(seen[0]), .RESET_B(rst_core_sync_n), .SCD(seen[0]), .SCE(test_mode));
  sg13g2_sdfrbpq_1 \u_ahb_reset_core.u_seen_sync.sync_stage[1]$_DFF_PN0_  (.CLK(clk_core), .D(seen[0]), .Q(seen[1]), .RESET_B(rst_core_sync_n), .SCD(seen[1]), .SCE(test_mode));

  // Gated core flop and bus flops
  sg13g2_slgcp_1 core_gate (.CLK(clk_core_buffered), .GATE(seen[1]), .GCLK(clk_core_gated), .SCE(test_mode));
  sg13g2_sdfrbpq_1 \state[0]$_DFF_PN0_  (.CLK(clk_core_gated), .D(data[0]), .Q(state[0]), .RESET_B(rst_state_n), .SCD(state[0]), .SCE(test_mode));
  sg13g2_inv_1 clock_invert (.A(hclk), .Y(hclk_inverted));
  sg13g2_inv_1 clock_restore (.A(hclk_inverted), .Y(hclk_restored));
  sg13g2_dfrbpq_1 \state[1]$_DFF_PN0_  (.CLK(hclk_restored), .D(data[1]), .Q(state[1]), .RESET_B(hresetn));
  sg13g2_dfrbpq_1 \flag$_DFF_  (.CLK(hclk), .D(state[1]), .Q(flag), .RESET_B(high));
  sg13g2_tiehi tie (.L_HI(high));
  assign rst_state_n = rst_core_sync_n;
endmodule
