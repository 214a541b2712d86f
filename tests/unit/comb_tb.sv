// ----------------------------------------------------------------------------
// comb_tb.sv  Combiner bench, accumulation and inverse source
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module comb_tb;

  localparam int MAX_HYPOTHESES = 4;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              pass_start = 1'b0;
  logic [1:0]        pass_kind = 2'd3;
  logic [1:0]        pass_block = 2'd0;
  logic [4:0]        pass_exponent = 5'd0;
  logic [4:0]        a_exponent = 5'd0;
  logic              snk_valid = 1'b0;
  logic [8:0]        snk_k0 = 9'd0;
  logic [8:0]        snk_k1 = 9'd0;
  logic [31:0]       snk_x0 = 32'd0;
  logic [31:0]       snk_x1 = 32'd0;
  logic              comb_rd;
  logic [1:0]        comb_block;
  logic [8:0]        comb_addr;
  logic [3:0][63:0]  bs_rdata;
  logic              src_req = 1'b0;
  logic [7:0]        src_index = 8'd0;
  logic              src_valid;
  logic [31:0]       src_x0;
  logic [31:0]       src_x1;
  logic              comb_busy;
  logic signed [7:0] norm_exponent;

  always #4 clk = ~clk;

  xcor_combiner dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pass_start    (pass_start),
    .pass_kind     (pass_kind),
    .pass_block    (pass_block),
    .pass_exponent (pass_exponent),
    .a_exponent    (a_exponent),
    .snk_valid     (snk_valid),
    .snk_k0        (snk_k0),
    .snk_k1        (snk_k1),
    .snk_x0        (snk_x0),
    .snk_x1        (snk_x1),
    .comb_rd       (comb_rd),
    .comb_block    (comb_block),
    .comb_addr     (comb_addr),
    .bs_rdata      (bs_rdata),
    .src_req       (src_req),
    .src_index     (src_index),
    .src_valid     (src_valid),
    .src_x0        (src_x0),
    .src_x1        (src_x1),
    .comb_busy     (comb_busy),
    .norm_exponent (norm_exponent)
  );

  // ==========================================================================
  // Burst store, three cycles from request to data
  // ==========================================================================

  logic [63:0] store [0:2047];
  logic        read_d1;
  logic        read_d2;
  logic [10:0] address_d1;
  logic [10:0] address_d2;

  always @(posedge clk) begin
    read_d1    <= comb_rd;
    address_d1 <= {comb_block, comb_addr};
    read_d2    <= read_d1;
    address_d2 <= address_d1;
    for (int b = 0; b < 4; b++) begin
      bs_rdata[b] <= {$urandom, $urandom};
    end
    if (read_d2) begin
      bs_rdata[address_d2[10:9]] <= store[address_d2];
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int          log_file;
  int          errors = 0;
  longint      cycle = 0;
  longint      last_sink = 0;
  longint      due [$];
  logic [7:0]  due_index [$];
  int          hypothesis = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (snk_valid) begin
      last_sink <= cycle;
    end
    if (src_req && pass_kind == 2'd2) begin
      due.push_back(cycle + 7);
      due_index.push_back(src_index);
    end
    if (due.size() > 0 && due[0] == cycle) begin
      if (!src_valid) begin
        $display("ERROR src_valid missing at cycle %0d", cycle);
        errors++;
      end else begin
        $fdisplay(log_file, "SRC %0d %0d %08h %08h", hypothesis, due_index[0], src_x0, src_x1);
      end
      void'(due.pop_front());
      void'(due_index.pop_front());
    end else if (src_valid || src_x0 != 0 || src_x1 != 0) begin
      $display("ERROR source active without a request 7 cycles before, cycle %0d", cycle);
      errors++;
    end
    if (comb_rd && comb_block != pass_block) begin
      $display("ERROR comb_block differs from pass_block");
      errors++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [31:0] b_bins [0:MAX_HYPOTHESES * 2048 - 1];
  logic [15:0] exponents [0:MAX_HYPOTHESES * 4 - 1];
  logic [31:0] settings [0:1];
  string       directory;

  function automatic logic [8:0] reverse(input logic [8:0] value);
    for (int b = 0; b < 9; b++) begin
      reverse[b] = value[8 - b];
    end
  endfunction

  task automatic accumulate(input int h, input int block, input bit random_gaps);
    @(posedge clk);
    pass_start    <= 1'b1;
    pass_kind     <= 2'd1;
    pass_block    <= block[1:0];
    a_exponent    <= exponents[4 * h + block][12:8];
    pass_exponent <= $urandom;
    @(posedge clk);
    pass_start    <= 1'b0;
    repeat (5) @(posedge clk);
    pass_exponent <= exponents[4 * h + block][4:0];
    repeat (5) @(posedge clk);
    for (int m = 0; m < 256; m++) begin
      snk_valid <= 1'b1;
      snk_k0    <= reverse(9'(2 * m));
      snk_k1    <= reverse(9'(2 * m + 1));
      snk_x0    <= b_bins[2048 * h + 512 * block + reverse(9'(2 * m))];
      snk_x1    <= b_bins[2048 * h + 512 * block + reverse(9'(2 * m + 1))];
      @(posedge clk);
      snk_valid <= 1'b0;
      snk_x0    <= $urandom;
      snk_x1    <= $urandom;
      repeat (1 + (random_gaps ? $urandom_range(3) : 0)) @(posedge clk);
    end

    // Drain time, then the sums straight from the macros
    while (comb_busy) begin
      @(posedge clk);
    end
    $fdisplay(log_file, "DRAIN %0d %0d %0d", h, block, cycle - last_sink);
    repeat (3) @(posedge clk);
    for (int k = 0; k < 512; k++) begin
      $fdisplay(log_file, "SUM %0d %0d %0d %08h %08h", h, block, k,
                dut.u_acc_re.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[k],
                dut.u_acc_im.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[k]);
    end
  endtask

  // Inverse source, one request per cycle from the first cycle allowed
  task automatic unload(input int h, input bit random_gaps);
    @(posedge clk);
    pass_start <= 1'b1;
    pass_kind  <= 2'd2;
    @(posedge clk);
    pass_start <= 1'b0;
    $fdisplay(log_file, "NORM %0d %0d", h, norm_exponent);
    for (int n = 0; n < 256; n++) begin
      src_req   <= 1'b1;
      src_index <= n[7:0];
      @(posedge clk);
      src_req   <= 1'b0;
      src_index <= $urandom;
      if (random_gaps) begin
        repeat ($urandom_range(1)) @(posedge clk);
      end
    end
    repeat (10) @(posedge clk);
    pass_kind <= 2'd3;
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $display("ERROR no +dir given");
      $finish;
    end
    $readmemh({directory, "/comb_store.hex"}, store);
    $readmemh({directory, "/comb_b.hex"}, b_bins);
    $readmemh({directory, "/comb_exp.hex"}, exponents);
    $readmemh({directory, "/comb_settings.hex"}, settings);
    log_file = $fopen({directory, "/comb_out.log"}, "w");

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int h = 0; h < settings[0]; h++) begin
      hypothesis = h;
      for (int block = 0; block < 4; block++) begin
        accumulate(h, block, h[0]);

        // Out-of-range sums before block 1, to see the wrap check fire
        if (settings[1] != 0 && h == 1 && block == 0) begin
          for (int k = 0; k < 512; k++) begin
            dut.u_acc_re.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[k] = 32'h7FFF_FFF0;
          end
        end
      end
      unload(h, h[0]);
    end

    repeat (10) @(posedge clk);
    $fclose(log_file);
    $display("comb_tb finished, %0d errors", errors);
    $finish;
  end

endmodule
