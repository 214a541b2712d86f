// ----------------------------------------------------------------------------
// xcor_burst_store.sv  Burst store macros and request muxing
// ----------------------------------------------------------------------------

module xcor_burst_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // capture writes
  input  logic             cap_wr,
  input  logic [10:0]      cap_addr,
  input  logic [63:0]      cap_data,

  // rotator reads
  input  logic             rot_rd,
  input  logic [1:0]       rot_block,
  input  logic [8:0]       rot_addr,

  // combiner reads
  input  logic             comb_rd,
  input  logic [1:0]       comb_block,
  input  logic [8:0]       comb_addr,

  // A bin write-back
  input  logic             bs_abin_wr,
  input  logic [1:0]       bs_abin_block,
  input  logic [8:0]       bs_abin_addr,
  input  logic [31:0]      bs_abin_data,

  output logic [3:0][63:0] bs_rdata
);

  logic             clk_gated;
  logic [3:0]       cap_hit;
  logic [3:0]       rot_hit;
  logic [3:0]       comb_hit;
  logic [3:0]       abin_hit;
  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [3:0]       macro_read;
  logic [3:0]       write_both;
  logic [3:0]       read_done;
  logic [3:0][8:0]  macro_addr;
  logic [3:0][63:0] macro_data;
  logic [3:0][63:0] macro_dout;

  // Requests per macro
  always_comb begin
    for (int block = 0; block < 4; block++) begin
      cap_hit[block]  = cap_wr & (cap_addr[10:9] == 2'(block));
      rot_hit[block]  = rot_rd & (rot_block == 2'(block));
      comb_hit[block] = comb_rd & (comb_block == 2'(block));
      abin_hit[block] = bs_abin_wr & (bs_abin_block == 2'(block));
    end
  end

  xcor_clock_gate u_gate (
    .clk         (clk),
    .enable      (cap_wr | rot_rd | comb_rd | bs_abin_wr | (|macro_enable) | (|read_done)),
    .test_enable (scan_en),
    .gclk        (clk_gated)
  );

  // Request registers
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 4'd0;
      macro_write  <= 4'd0;
      macro_read   <= 4'd0;
      write_both   <= 4'd0;
      read_done    <= 4'd0;
    end else begin
      macro_enable <= cap_hit | rot_hit | comb_hit | abin_hit;
      macro_write  <= cap_hit | abin_hit;
      macro_read   <= rot_hit | comb_hit;
      write_both   <= cap_hit;
      read_done    <= macro_read;
    end
  end

  // Priority only matters if two requesters meet on one macro, which the
  // schedule rules out
  for (genvar block = 0; block < 4; block++) begin : g_request
    always_ff @(posedge clk_gated) begin
      if (cap_hit[block]) begin
        macro_addr[block] <= cap_addr[8:0];
        macro_data[block] <= cap_data;
      end else if (abin_hit[block]) begin
        macro_addr[block] <= bs_abin_addr;
        macro_data[block] <= {bs_abin_data, macro_data[block][31:0]};
      end else if (rot_hit[block]) begin
        macro_addr[block] <= rot_addr;
      end else if (comb_hit[block]) begin
        macro_addr[block] <= comb_addr;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  xcor_sram_sp512x64 u_bs0 (
    .clk  (clk),
    .men  (macro_enable[0]),
    .wen  (macro_write[0]),
    .ren  (macro_read[0]),
    .addr (macro_addr[0]),
    .din  (macro_data[0]),
    .bm   ({{32{1'b1}}, {32{write_both[0]}}}),
    .dout (macro_dout[0])
  );

  xcor_sram_sp512x64 u_bs1 (
    .clk  (clk),
    .men  (macro_enable[1]),
    .wen  (macro_write[1]),
    .ren  (macro_read[1]),
    .addr (macro_addr[1]),
    .din  (macro_data[1]),
    .bm   ({{32{1'b1}}, {32{write_both[1]}}}),
    .dout (macro_dout[1])
  );

  xcor_sram_sp512x64 u_bs2 (
    .clk  (clk),
    .men  (macro_enable[2]),
    .wen  (macro_write[2]),
    .ren  (macro_read[2]),
    .addr (macro_addr[2]),
    .din  (macro_data[2]),
    .bm   ({{32{1'b1}}, {32{write_both[2]}}}),
    .dout (macro_dout[2])
  );

  xcor_sram_sp512x64 u_bs3 (
    .clk  (clk),
    .men  (macro_enable[3]),
    .wen  (macro_write[3]),
    .ren  (macro_read[3]),
    .addr (macro_addr[3]),
    .din  (macro_data[3]),
    .bm   ({{32{1'b1}}, {32{write_both[3]}}}),
    .dout (macro_dout[3])
  );

  // Output capture
  // DOUT is taken on every gated edge without a load enable. A macro that was
  // not read holds its last word.
  always_ff @(posedge clk_gated) begin
    bs_rdata <= macro_dout;
  end

endmodule
