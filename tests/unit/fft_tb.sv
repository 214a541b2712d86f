// ----------------------------------------------------------------------------
// fft_tb.sv  FFT engine bench with source and sink stubs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fft_tb;

  parameter int FFT_WIDTH = 16;

  localparam int HEADER = 4;
  localparam int WORDS  = 64 * (HEADER + 512) + 1;

  logic clk = 1'b0;
  logic rst_n;

  always #4.237 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        pass_start = 1'b0;
  logic [1:0]  pass_kind = 2'd0;
  logic [1:0]  pass_block = 2'd0;
  logic        seq_stop = 1'b0;
  logic        pass_done;
  logic [4:0]  pass_exponent;
  logic        src_req;
  logic [7:0]  src_index;
  logic        src_valid;
  logic [31:0] src_x0;
  logic [31:0] src_x1;
  logic        snk_valid;
  logic [8:0]  snk_k0;
  logic [8:0]  snk_k1;
  logic [31:0] snk_x0;
  logic [31:0] snk_x1;
  logic        comb_busy = 1'b0;
  logic        bs_abin_wr;
  logic [1:0]  bs_abin_block;
  logic [8:0]  bs_abin_addr;
  logic [31:0] bs_abin_data;
  logic        det_rd_en = 1'b0;
  logic [7:0]  det_rd_row0 = 8'd0;
  logic [7:0]  det_rd_row1 = 8'd0;
  logic [31:0] det_rd_data0;
  logic [31:0] det_rd_data1;

  xcor_fft #(
    .FFT_WIDTH (FFT_WIDTH)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pass_start    (pass_start),
    .pass_kind     (pass_kind),
    .pass_block    (pass_block),
    .seq_stop      (seq_stop),
    .pass_done     (pass_done),
    .pass_exponent (pass_exponent),
    .src_req       (src_req),
    .src_index     (src_index),
    .src_valid     (src_valid),
    .src_x0        (src_x0),
    .src_x1        (src_x1),
    .snk_valid     (snk_valid),
    .snk_k0        (snk_k0),
    .snk_k1        (snk_k1),
    .snk_x0        (snk_x0),
    .snk_x1        (snk_x1),
    .comb_busy     (comb_busy),
    .bs_abin_wr    (bs_abin_wr),
    .bs_abin_block (bs_abin_block),
    .bs_abin_addr  (bs_abin_addr),
    .bs_abin_data  (bs_abin_data),
    .det_rd_en     (det_rd_en),
    .det_rd_row0   (det_rd_row0),
    .det_rd_row1   (det_rd_row1),
    .det_rd_data0  (det_rd_data0),
    .det_rd_data1  (det_rd_data1)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Word 0 is the pass count. Each pass has a header of kind and block,
  // comb_busy length, stop offset and a spare word, then 512 samples.
  logic [31:0] stimulus [WORDS];
  int          base;

  // Source stub, seven cycles from request to data
  logic [6:0]  req_line = 7'd0;
  logic [7:0]  index_line [7];

  always_ff @(posedge clk) begin
    req_line      <= {req_line[5:0], src_req};
    index_line[0] <= src_index;
    for (int stage = 1; stage < 7; stage++) begin
      index_line[stage] <= index_line[stage - 1];
    end
  end

  assign src_valid = req_line[6];
  assign src_x0    = req_line[6] ? stimulus[base + HEADER + int'(index_line[6])] : 32'd0;
  assign src_x1    = req_line[6] ? stimulus[base + HEADER + 256 + int'(index_line[6])] : 32'd0;

  // ==========================================================================
  // Observation
  // ==========================================================================

  int cycle = 0;
  int pass_cycle = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_issue.issue_fire) begin
      $display("T %0d issue %0d %0d", cycle - pass_cycle, dut.u_issue.issue_stage, dut.u_issue.issue_bfly);
    end
    if (dut.u_issue.issue_hold) begin
      $display("T %0d hold %0d %0d", cycle - pass_cycle, dut.u_issue.issue_stage, dut.u_issue.issue_bfly);
    end
    if (snk_valid) begin
      $display("S %0d %0d %08x %08x", snk_k0, snk_k1, snk_x0, snk_x1);
    end
    if (bs_abin_wr) begin
      $display("A %0d %0d %08x", bs_abin_block, bs_abin_addr, bs_abin_data);
    end
    if (pass_done) begin
      $display("D %0d %0d", cycle - pass_cycle, pass_exponent);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic step(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  initial begin
    string path;
    int    passes;
    int    comb_cycles;
    int    stop_offset;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("FAIL no +stimulus file");
      $finish;
    end
    $readmemh(path, stimulus);
    passes = int'(stimulus[0]);
    base = 1;

    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step(3);

    for (int pass_index = 0; pass_index < passes; pass_index++) begin
      pass_kind   = stimulus[base][5:4];
      pass_block  = stimulus[base][1:0];
      comb_cycles = int'(stimulus[base + 1]);
      stop_offset = int'(stimulus[base + 2]);
      $display("P %0d kind %0d block %0d", pass_index, pass_kind, pass_block);

      comb_busy  = (comb_cycles != 0);
      pass_start = 1'b1;
      @(negedge clk);
      pass_cycle = cycle;
      @(posedge clk);
      #1;
      pass_start = 1'b0;

      fork
        begin
          if (comb_cycles != 0) begin
            step(comb_cycles - 1);
            comb_busy = 1'b0;
          end
        end
        begin
          if (stop_offset != 0) begin
            step(stop_offset - 1);
            seq_stop = 1'b1;
          end
        end
      join_none
      while (!pass_done) begin
        step(1);
      end
      step(1);
      disable fork;
      seq_stop  = 1'b0;
      comb_busy = 1'b0;

      // memory image through the detector port
      if (pass_kind == 2'd2 && stop_offset == 0) begin
        for (int row = 0; row < 258; row++) begin
          det_rd_en   = (row < 256);
          det_rd_row0 = 8'(row);
          det_rd_row1 = 8'(row);
          if (row >= 2) begin
            $display("M %0d %08x %08x", row - 2, det_rd_data0, det_rd_data1);
          end
          step(1);
        end
        det_rd_en = 1'b0;
      end

      base = base + HEADER + 512;
      step(4);
    end

    $display("END");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
