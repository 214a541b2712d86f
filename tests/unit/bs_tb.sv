// ----------------------------------------------------------------------------
// bs_tb.sv  Burst store unit bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bs_tb;

  localparam real PERIOD = 8.474;
  localparam int  READ_LATENCY = 3;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             cap_wr = 1'b0;
  logic [10:0]      cap_addr = '0;
  logic [63:0]      cap_data = '0;
  logic             rot_rd = 1'b0;
  logic [1:0]       rot_block = '0;
  logic [8:0]       rot_addr = '0;
  logic             comb_rd = 1'b0;
  logic [1:0]       comb_block = '0;
  logic [8:0]       comb_addr = '0;
  logic             bs_abin_wr = 1'b0;
  logic [1:0]       bs_abin_block = '0;
  logic [8:0]       bs_abin_addr = '0;
  logic [31:0]      bs_abin_data = '0;
  logic [3:0][63:0] bs_rdata;

  logic [63:0] image [2048];
  int          errors = 0;
  int          checks = 0;
  int          requests = 0;
  longint      cycle = 0;

  // Reads waiting for their data
  longint      pending_due [$];
  int          pending_block [$];
  logic [63:0] pending_data [$];

  always #(PERIOD / 2) clk = ~clk;

  xcor_burst_store dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cap_wr        (cap_wr),
    .cap_addr      (cap_addr),
    .cap_data      (cap_data),
    .rot_rd        (rot_rd),
    .rot_block     (rot_block),
    .rot_addr      (rot_addr),
    .comb_rd       (comb_rd),
    .comb_block    (comb_block),
    .comb_addr     (comb_addr),
    .bs_abin_wr    (bs_abin_wr),
    .bs_abin_block (bs_abin_block),
    .bs_abin_addr  (bs_abin_addr),
    .bs_abin_data  (bs_abin_data),
    .bs_rdata      (bs_rdata)
  );

  // Read data check, cycle by cycle
  always @(posedge clk) begin
    cycle++;
    while (pending_due.size() > 0 && pending_due[0] == cycle) begin
      checks++;
      if (bs_rdata[pending_block[0]] !== pending_data[0]) begin
        if (errors < 8) begin
          $display("FAIL: macro %0d read data %h, expected %h", pending_block[0],
                   bs_rdata[pending_block[0]], pending_data[0]);
        end
        errors++;
      end
      void'(pending_due.pop_front());
      void'(pending_block.pop_front());
      void'(pending_data.pop_front());
    end
  end

  // Requests are set on the falling edge and sampled on the next rising edge
  task automatic next_cycle();
    @(negedge clk);
    cap_wr     = 1'b0;
    rot_rd     = 1'b0;
    comb_rd    = 1'b0;
    bs_abin_wr = 1'b0;
  endtask

  task automatic expect_read(input int block, input int addr);
    requests++;
    pending_due.push_back(cycle + READ_LATENCY + 1);
    pending_block.push_back(block);
    pending_data.push_back(image[block * 512 + addr]);
  endtask

  task automatic capture_write(input int addr, input logic [63:0] data);
    next_cycle();
    cap_wr   = 1'b1;
    cap_addr = 11'(addr);
    cap_data = data;
    image[addr] = data;
  endtask

  task automatic rotator_read(input int block, input int addr);
    next_cycle();
    rot_rd    = 1'b1;
    rot_block = 2'(block);
    rot_addr  = 9'(addr);
    expect_read(block, addr);
  endtask

  task automatic combiner_read(input int block, input int addr);
    next_cycle();
    comb_rd    = 1'b1;
    comb_block = 2'(block);
    comb_addr  = 9'(addr);
    expect_read(block, addr);
  endtask

  task automatic bin_write(input int block, input int addr, input logic [31:0] data);
    next_cycle();
    bs_abin_wr    = 1'b1;
    bs_abin_block = 2'(block);
    bs_abin_addr  = 9'(addr);
    bs_abin_data  = data;
    image[block * 512 + addr][63:32] = data;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Capture a full burst
    for (int n = 0; n < 2048; n++) begin
      capture_write(n, {$urandom, $urandom});
    end

    // Back-to-back reads of one macro, then across macros
    for (int n = 0; n < 512; n++) begin
      rotator_read(1, n);
    end
    for (int n = 0; n < 2048; n++) begin
      if (n % 2 == 0) begin
        rotator_read(n % 4, (n * 37) % 512);
      end else begin
        combiner_read(n % 4, (n * 91) % 512);
      end
    end

    // A bin write-back keeps the B half
    for (int n = 0; n < 512; n++) begin
      bin_write(3 - n % 4, n, $urandom);
    end
    for (int n = 0; n < 2048; n++) begin
      combiner_read(n / 512, n % 512);
    end

    // Bin writes interleaved with reads of other macros
    for (int n = 0; n < 512; n++) begin
      bin_write(0, n, $urandom);
      rotator_read(2, n);
    end
    for (int n = 0; n < 512; n++) begin
      rotator_read(0, n);
    end

    next_cycle();
    repeat (8) @(posedge clk);
    if (pending_due.size() != 0) begin
      $display("FAIL: %0d reads never checked", pending_due.size());
      errors++;
    end
    if (errors == 0 && checks == requests) begin
      $display("PASS bs_tb (%0d reads checked)", checks);
    end else begin
      $display("FAIL bs_tb: %0d errors, %0d reads checked", errors, checks);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL bs_tb: watchdog");
    $finish;
  end

endmodule
