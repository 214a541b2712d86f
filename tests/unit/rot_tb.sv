// ----------------------------------------------------------------------------
// rot_tb.sv  Rotator and NCO source bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rot_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              pass_start = 1'b0;
  logic [1:0]        pass_kind = 2'd3;
  logic [1:0]        pass_block = 2'd0;
  logic              hyp_load = 1'b0;
  logic [31:0]       hyp_freq = 32'd0;
  logic [31:0]       hyp_rate = 32'd0;
  logic              src_req = 1'b0;
  logic [7:0]        src_index = 8'd0;
  logic              src_valid;
  logic [31:0]       src_x0;
  logic [31:0]       src_x1;
  logic              rot_rd;
  logic [1:0]        rot_block;
  logic [8:0]        rot_addr;
  logic [3:0][63:0]  bs_rdata;

  always #4 clk = ~clk;

  xcor_rotator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .pass_start (pass_start),
    .pass_kind  (pass_kind),
    .pass_block (pass_block),
    .hyp_load   (hyp_load),
    .hyp_freq   (hyp_freq),
    .hyp_rate   (hyp_rate),
    .src_req    (src_req),
    .src_index  (src_index),
    .src_valid  (src_valid),
    .src_x0     (src_x0),
    .src_x1     (src_x1),
    .rot_rd     (rot_rd),
    .rot_block  (rot_block),
    .rot_addr   (rot_addr),
    .bs_rdata   (bs_rdata)
  );

  // ==========================================================================
  // Burst store, three cycles from request to data
  // ==========================================================================

  logic [63:0] store [0:2047];
  logic        read_d1;
  logic        read_d2;
  logic [10:0] address_d1;
  logic [10:0] address_d2;

  // Data that was not requested is scrambled to expose a wrong latency
  always @(posedge clk) begin
    read_d1    <= rot_rd;
    address_d1 <= {rot_block, rot_addr};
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
  longint      due [$];
  logic [7:0]  due_index [$];
  logic [1:0]  due_kind [$];
  logic [1:0]  due_block [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (src_req) begin
      due.push_back(cycle + 7);
      due_index.push_back(src_index);
      due_kind.push_back(pass_kind);
      due_block.push_back(pass_block);
      if (pass_kind == 2'd1) begin
        $fdisplay(log_file, "PHASE %0d %0d %08h %08h", pass_block, src_index,
                  dut.u_nco.phase_low, dut.u_nco.phase_high);
      end
    end
    if (pass_kind == 2'd2 && rot_rd) begin
      $display("ERROR rot_rd during an inverse pass at cycle %0d", cycle);
      errors++;
    end
    if (due.size() > 0 && due[0] == cycle) begin
      if (due_kind[0] == 2'd2) begin
        if (src_valid || src_x0 != 0 || src_x1 != 0) begin
          $display("ERROR source active in an inverse pass at cycle %0d", cycle);
          errors++;
        end
      end else if (!src_valid) begin
        $display("ERROR src_valid missing at cycle %0d", cycle);
        errors++;
      end else begin
        $fdisplay(log_file, "OUT %0d %0d %0d %08h %08h", due_kind[0], due_block[0],
                  due_index[0], src_x0, src_x1);
      end
      void'(due.pop_front());
      void'(due_index.pop_front());
      void'(due_kind.pop_front());
      void'(due_block.pop_front());
    end else if (src_valid) begin
      $display("ERROR src_valid without a request 7 cycles before, cycle %0d", cycle);
      errors++;
    end else if (src_x0 != 0 || src_x1 != 0) begin
      $display("ERROR source data not zero while idle, cycle %0d", cycle);
      errors++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic load_hypothesis(input logic [31:0] freq, input logic [31:0] rate);
    @(posedge clk);
    hyp_load <= 1'b1;
    hyp_freq <= freq;
    hyp_rate <= rate;
    @(posedge clk);
    hyp_load <= 1'b0;
    hyp_freq <= $urandom;
    hyp_rate <= $urandom;
  endtask

  // Requests every other cycle, with random extra gaps when asked. A gap of
  // four or more leaves a request alone in the pipeline, so that every
  // term of the clock gate enable is needed.
  task automatic run_pass(input logic [1:0] kind, input logic [1:0] block, input int spacing);
    @(posedge clk);
    pass_start <= 1'b1;
    pass_kind  <= kind;
    pass_block <= block;
    @(posedge clk);
    pass_start <= 1'b0;

    // The engine requests two cycles after the start at the earliest
    repeat (spacing == 0 ? 1 : 3) @(posedge clk);
    for (int n = 0; n < 256; n++) begin
      src_req   <= 1'b1;
      src_index <= n[7:0];
      @(posedge clk);
      src_req   <= 1'b0;
      src_index <= $urandom;
      repeat ((kind == 2'd2 ? 0 : 1) + (spacing < 0 ? $urandom_range(6) : spacing)) @(posedge clk);
    end
    repeat (10) @(posedge clk);
    pass_kind <= 2'd3;
  endtask

  string        directory;
  logic [31:0]  freq [2];
  logic [31:0]  rate [2];

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $display("ERROR no +dir given");
      $finish;
    end
    $readmemh({directory, "/rot_store.hex"}, store);
    $readmemh({directory, "/rot_freq.hex"}, freq);
    $readmemh({directory, "/rot_rate.hex"}, rate);
    log_file = $fopen({directory, "/rot_out.log"}, "w");

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // A pass, then a hypothesis over four blocks with random gaps
    run_pass(2'd0, 2'd1, 0);
    load_hypothesis(freq[0], rate[0]);
    for (int b = 0; b < 4; b++) begin
      run_pass(2'd1, b[1:0], -1);
    end

    // Second hypothesis at the fastest rate, then an inverse pass
    load_hypothesis(freq[1], rate[1]);
    for (int b = 0; b < 4; b++) begin
      run_pass(2'd1, b[1:0], 0);
    end
    run_pass(2'd2, 2'd0, 0);

    repeat (10) @(posedge clk);
    if (due.size() != 0) begin
      $display("ERROR %0d requests without a delivery", due.size());
      errors++;
    end
    $fclose(log_file);
    $display("rot_tb finished, %0d errors", errors);
    $finish;
  end

endmodule
