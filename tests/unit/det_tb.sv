// ----------------------------------------------------------------------------
// det_tb.sv  Detector bench, peak and leading-edge search
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module det_tb;

  localparam int MAX_CASES = 64;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              pass_start = 1'b0;
  logic [1:0]        pass_kind = 2'd3;
  logic [4:0]        pass_exponent = 5'd0;
  logic signed [7:0] norm_exponent = 8'sd0;
  logic              snk_valid = 1'b0;
  logic [8:0]        snk_k0 = 9'd0;
  logic [8:0]        snk_k1 = 9'd0;
  logic [31:0]       snk_x0 = 32'd0;
  logic [31:0]       snk_x1 = 32'd0;
  logic [7:0]        cfg_fraction = 8'd0;
  logic [7:0]        cfg_window = 8'd0;
  logic              det_search_start = 1'b0;
  logic              det_rd_en;
  logic [7:0]        det_rd_row0;
  logic [7:0]        det_rd_row1;
  logic [31:0]       det_rd_data0;
  logic [31:0]       det_rd_data1;
  logic              det_search_done;
  logic [31:0]       det_peak_mant;
  logic [15:0]       det_peak_exp;
  logic [7:0]        det_peak_code;
  logic [8:0]        det_peak_lag;
  logic [8:0]        det_edge_lag;

  always #4 clk = ~clk;

  xcor_detector dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .pass_start       (pass_start),
    .pass_kind        (pass_kind),
    .pass_exponent    (pass_exponent),
    .norm_exponent    (norm_exponent),
    .snk_valid        (snk_valid),
    .snk_k0           (snk_k0),
    .snk_k1           (snk_k1),
    .snk_x0           (snk_x0),
    .snk_x1           (snk_x1),
    .cfg_fraction     (cfg_fraction),
    .cfg_window       (cfg_window),
    .det_search_start (det_search_start),
    .det_rd_en        (det_rd_en),
    .det_rd_row0      (det_rd_row0),
    .det_rd_row1      (det_rd_row1),
    .det_rd_data0     (det_rd_data0),
    .det_rd_data1     (det_rd_data1),
    .det_search_done  (det_search_done),
    .det_peak_mant    (det_peak_mant),
    .det_peak_exp     (det_peak_exp),
    .det_peak_code    (det_peak_code),
    .det_peak_lag     (det_peak_lag),
    .det_edge_lag     (det_edge_lag)
  );

  // ==========================================================================
  // FFT memory, two banks, data two cycles after the read
  // ==========================================================================

  logic [31:0] bank0 [0:255];
  logic [31:0] bank1 [0:255];
  logic        read_d1;
  logic [7:0]  row0_d1;
  logic [7:0]  row1_d1;

  always @(posedge clk) begin
    read_d1      <= det_rd_en;
    row0_d1      <= det_rd_row0;
    row1_d1      <= det_rd_row1;
    det_rd_data0 <= read_d1 ? bank0[row0_d1] : $urandom;
    det_rd_data1 <= read_d1 ? bank1[row1_d1] : $urandom;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [31:0] samples [0:MAX_CASES * 512 - 1];
  logic [31:0] settings [0:MAX_CASES - 1];
  logic [15:0] exponents [0:MAX_CASES - 1];
  logic [31:0] case_count [0:0];
  string       directory;
  int          log_file;
  int          errors = 0;
  int          reads;

  function automatic logic [8:0] reverse(input logic [8:0] value);
    for (int b = 0; b < 9; b++) begin
      reverse[b] = value[8 - b];
    end
  endfunction

  longint      cycle = 0;
  longint      start_cycle;
  longint      done_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (det_rd_en) begin
      reads++;
    end
    if (det_search_start) begin
      start_cycle <= cycle;
    end
    if (det_search_done) begin
      done_cycle <= cycle;
    end
  end

  task automatic run_case(input int c);
    logic [8:0] index;
    int         gap;
    bit         random_gaps;
    int         cycles;

    // Time t of the case sits at index bitrev9(t)
    for (int t = 0; t < 512; t++) begin
      index = reverse(9'(t));
      if (^index) begin
        bank1[index[8:1]] = samples[512 * c + t];
      end else begin
        bank0[index[8:1]] = samples[512 * c + t];
      end
    end
    cfg_fraction = settings[c][7:0];
    cfg_window   = settings[c][15:8];
    gap          = settings[c][23:16];
    random_gaps  = settings[c][24];

    @(posedge clk);
    pass_start    <= 1'b1;
    pass_kind     <= 2'd2;
    norm_exponent <= exponents[c][15:8];
    pass_exponent <= $urandom;
    @(posedge clk);
    pass_start    <= 1'b0;
    repeat (4) @(posedge clk);
    pass_exponent <= exponents[c][4:0];
    for (int m = 0; m < 256; m++) begin
      snk_valid <= 1'b1;
      snk_k0    <= reverse(9'(2 * m));
      snk_k1    <= reverse(9'(2 * m + 1));
      snk_x0    <= samples[512 * c + reverse(9'(2 * m))];
      snk_x1    <= samples[512 * c + reverse(9'(2 * m + 1))];
      @(posedge clk);
      snk_valid <= 1'b0;
      snk_x0    <= $urandom;
      snk_x1    <= $urandom;
      if (random_gaps) begin
        repeat ($urandom_range(2)) @(posedge clk);
      end
    end

    // Search start a set number of cycles after the last delivery
    repeat (gap - 1) @(posedge clk);
    reads = 0;
    det_search_start <= 1'b1;
    @(posedge clk);
    det_search_start <= 1'b0;
    cycles = 1;
    while (!det_search_done && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    pass_exponent <= $urandom;
    @(negedge clk);
    $fdisplay(log_file, "RESULT %0d %0d %0d %08h %04h %02h %0d %0d", c, done_cycle - start_cycle, reads,
              det_peak_mant, det_peak_exp, det_peak_code, det_peak_lag, det_edge_lag);
    @(posedge clk);
    if (det_search_done) begin
      $display("ERROR det_search_done longer than one cycle");
      errors++;
    end
    repeat (3) @(posedge clk);
    pass_kind <= 2'd3;
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $display("ERROR no +dir given");
      $finish;
    end
    $readmemh({directory, "/det_samples.hex"}, samples);
    $readmemh({directory, "/det_settings.hex"}, settings);
    $readmemh({directory, "/det_exponents.hex"}, exponents);
    $readmemh({directory, "/det_count.hex"}, case_count);
    log_file = $fopen({directory, "/det_out.log"}, "w");

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int c = 0; c < case_count[0]; c++) begin
      run_case(c);
    end

    $fclose(log_file);
    $display("det_tb finished, %0d errors", errors);
    $finish;
  end

endmodule
