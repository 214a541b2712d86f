// ----------------------------------------------------------------------------
// cap_tb.sv  Capture unit bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cap_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real SMP_PERIOD  = 25.0;

  logic        clk_core = 1'b0;
  logic        clk_smp  = 1'b0;
  logic        rst_core_pin_n = 1'b0;
  logic        rst_smp_pin_n  = 1'b0;
  logic        rst_core_n;
  logic        rst_burst_n;
  logic        rst_smp_n;
  logic [11:0] smp_a_i = '0;
  logic [11:0] smp_a_q = '0;
  logic [11:0] smp_b_i = '0;
  logic [11:0] smp_b_q = '0;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic        busy = 1'b0;
  logic        search_start = 1'b0;
  logic        spectra_valid = 1'b0;
  logic [1:0]  owner;
  logic        cap_wr;
  logic [10:0] cap_addr;
  logic [63:0] cap_data;
  logic        captured;
  logic        overrun;
  logic        capture_lost;
  logic [11:0] burst_count;

  int errors = 0;
  int captured_count = 0;
  int overrun_count = 0;
  int lost_count = 0;
  int write_count = 0;
  int expected_addr = 0;
  bit quiet = 1'b0;
  logic [63:0] store [2048];
  logic [47:0] sent [2048];

  // Clocks with unrelated phases
  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #7.7;
    forever #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  end

  // Reset structure of the top
  xcor_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_core_n)
  );

  xcor_reset_sync u_rst_burst (
    .clk        (clk_core),
    .rst_n      (rst_core_pin_n & rst_smp_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_burst_n)
  );

  xcor_reset_sync u_rst_smp (
    .clk        (clk_smp),
    .rst_n      (rst_core_pin_n & rst_smp_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_smp_n)
  );

  xcor_capture dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .smp_a_i       (smp_a_i),
    .smp_a_q       (smp_a_q),
    .smp_b_i       (smp_b_i),
    .smp_b_q       (smp_b_q),
    .smp_valid     (smp_valid),
    .smp_start     (smp_start),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_burst_n   (rst_burst_n),
    .scan_en       (1'b0),
    .busy          (busy),
    .search_start  (search_start),
    .spectra_valid (spectra_valid),
    .owner         (owner),
    .cap_wr        (cap_wr),
    .cap_addr      (cap_addr),
    .cap_data      (cap_data),
    .captured      (captured),
    .overrun       (overrun),
    .capture_lost  (capture_lost),
    .burst_count   (burst_count)
  );

  // ==========================================================================
  // Monitor
  // ==========================================================================

  function automatic logic [63:0] extend(input logic [47:0] sample);
    return {{4{sample[47]}}, sample[47:36], {4{sample[35]}}, sample[35:24],
            {4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
  endfunction

  always @(posedge clk_core) begin
    if (cap_wr === 1'b1) begin
      if (quiet) begin
        $display("FAIL: write to %0d while no burst may write", cap_addr);
        errors++;
      end
      if (cap_addr == 11'd0) begin
        expected_addr = 0;
      end
      if (cap_addr != 11'(expected_addr)) begin
        $display("FAIL: write address %0d, expected %0d", cap_addr, expected_addr);
        errors++;
      end
      store[cap_addr] = cap_data;
      expected_addr++;
      write_count++;
    end
    if (captured === 1'b1) captured_count++;
    if (overrun === 1'b1) overrun_count++;
    if (capture_lost === 1'b1) lost_count++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [47:0] random_sample();
    return {12'($urandom), 12'($urandom), 12'($urandom), 12'($urandom)};
  endfunction

  // Pins change on the falling edge, away from the sampling edge
  task automatic drive(input logic [47:0] sample, input bit start);
    @(negedge clk_smp);
    smp_a_i   = sample[47:36];
    smp_a_q   = sample[35:24];
    smp_b_i   = sample[23:12];
    smp_b_q   = sample[11:0];
    smp_valid = 1'b1;
    smp_start = start;
    @(posedge clk_smp);
  endtask

  task automatic idle();
    @(negedge clk_smp);
    smp_valid = 1'b0;
    smp_start = 1'b0;
  endtask

  // Sends count samples of a burst from sample first on, with random gaps
  task automatic send_burst(input int first, input int count, input int gap_percent);
    if (first == 0) begin
      @(posedge clk_smp);
    end
    for (int n = first; n < first + count; n++) begin
      while (($urandom % 100) < gap_percent) begin
        idle();
        @(posedge clk_smp);
      end
      if (n == 0) begin
        sent[0] = random_sample();
        quiet = 1'b0;
      end else begin
        sent[n] = random_sample();
      end
      drive(sent[n], n == 0);
    end
    idle();
  endtask

  task automatic settle();
    repeat (12) @(posedge clk_smp);
  endtask

  task automatic check_store(input string name);
    int bad = 0;
    for (int n = 0; n < 2048; n++) begin
      if (store[n] !== extend(sent[n])) begin
        if (bad < 4) $display("FAIL: %s word %0d is %h, expected %h", name, n, store[n], extend(sent[n]));
        bad++;
      end
    end
    errors += bad;
  endtask

  task automatic expect_value(input string name, input int value, input int expected);
    if (value != expected) begin
      $display("FAIL: %s is %0d, expected %0d", name, value, expected);
      errors++;
    end
  endtask

  task automatic clear_counts();
    captured_count = 0;
    overrun_count  = 0;
    lost_count     = 0;
    write_count    = 0;
  endtask

  initial begin
    repeat (4) @(posedge clk_smp);
    rst_core_pin_n = 1'b1;
    rst_smp_pin_n  = 1'b1;
    repeat (4) @(posedge clk_smp);
    expect_value("owner after reset", owner, 0);

    // Full burst with random gaps
    clear_counts();
    send_burst(0, 2048, 30);
    settle();
    check_store("burst 1");
    expect_value("captured pulses", captured_count, 1);
    expect_value("writes", write_count, 2048);
    expect_value("owner after burst", owner, 2);
    expect_value("burst count", burst_count, 2048);

    // Samples outside a burst
    clear_counts();
    for (int n = 0; n < 20; n++) drive(random_sample(), 1'b0);
    idle();
    settle();
    expect_value("writes outside a burst", write_count, 0);

    // Restart during a capture, back to back valid samples
    clear_counts();
    send_burst(0, 700, 0);
    send_burst(0, 2048, 0);
    settle();
    check_store("restarted burst");
    expect_value("captured pulses after restart", captured_count, 1);
    expect_value("writes with restart", write_count, 2748);

    // Start during a search is dropped
    clear_counts();
    busy = 1'b1;
    quiet = 1'b1;
    send_burst(0, 1, 0);
    quiet = 1'b1;
    send_burst(1, 300, 10);
    settle();
    expect_value("overrun pulses", overrun_count, 1);
    expect_value("writes during a search", write_count, 0);
    expect_value("owner during a search", owner, 2);
    busy = 1'b0;
    quiet = 1'b0;

    // Spectra, then an aborted search from samples
    @(posedge clk_core);
    spectra_valid <= 1'b1;
    @(posedge clk_core);
    spectra_valid <= 1'b0;
    @(posedge clk_core);
    expect_value("owner after spectra", owner, 3);
    send_burst(0, 2048, 20);
    settle();
    expect_value("owner after new burst", owner, 2);
    @(posedge clk_core);
    busy <= 1'b1;
    repeat (5) @(posedge clk_core);
    busy <= 1'b0;
    repeat (2) @(posedge clk_core);
    expect_value("owner after abort before spectra", owner, 0);

    // rst_smp_n alone in mid-burst
    clear_counts();
    send_burst(0, 900, 30);
    #3.3;
    rst_smp_pin_n = 1'b0;
    quiet = 1'b1;
    repeat (3) @(posedge clk_smp);
    rst_smp_pin_n = 1'b1;
    settle();
    expect_value("capture lost pulses", lost_count, 1);
    expect_value("owner after sample reset", owner, 0);
    if (burst_count > 900 || burst_count < 890) begin
      $display("FAIL: burst count after sample reset is %0d", burst_count);
      errors++;
    end
    send_burst(0, 2048, 30);
    settle();
    check_store("burst after sample reset");
    expect_value("captured after sample reset", captured_count, 1);

    // rst_core_n alone in mid-burst
    clear_counts();
    send_burst(0, 1200, 30);
    #1.7;
    rst_core_pin_n = 1'b0;
    quiet = 1'b1;
    repeat (3) @(posedge clk_smp);
    rst_core_pin_n = 1'b1;
    settle();
    expect_value("owner after core reset", owner, 0);
    expect_value("capture lost after core reset", lost_count, 0);
    send_burst(0, 2048, 30);
    settle();
    check_store("burst after core reset");
    expect_value("captured after core reset", captured_count, 1);

    // Samples in the first two cycles after rst_smp_n rises are ignored
    clear_counts();
    rst_smp_pin_n = 1'b0;
    repeat (3) @(posedge clk_smp);
    #2.0;
    rst_smp_pin_n = 1'b1;
    quiet = 1'b1;
    drive(random_sample(), 1'b1);
    drive(random_sample(), 1'b1);
    quiet = 1'b0;
    sent[0] = random_sample();
    drive(sent[0], 1'b1);
    send_burst(1, 2047, 0);
    settle();
    check_store("burst right after sample reset");
    expect_value("writes right after sample reset", write_count, 2048);

    // rst_smp_n outside a capture keeps the stored burst
    clear_counts();
    rst_smp_pin_n = 1'b0;
    repeat (3) @(posedge clk_smp);
    rst_smp_pin_n = 1'b1;
    settle();
    expect_value("owner after sample reset outside a burst", owner, 2);
    expect_value("capture lost outside a burst", lost_count, 0);

    if (errors == 0) begin
      $display("PASS cap_tb");
    end else begin
      $display("FAIL cap_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL cap_tb: watchdog");
    $finish;
  end

endmodule
