// ----------------------------------------------------------------------------
// cap_tb.sv  Capture unit bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cap_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real SMP_PERIOD  = 25.0;

  // First clk_smp edge after a reset rises whose sample is taken
  localparam int SMP_RESET_FIRST_EDGE  = 3;
  localparam int CORE_RESET_FIRST_EDGE = 5;

  logic        clk_core = 1'b0;
  logic        clk_smp  = 1'b0;
  logic        rst_core_pin_n = 1'b0;
  logic        rst_smp_pin_n  = 1'b0;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        smp_reset_core;
  logic        core_reset_smp;
  logic [11:0] smp_a_i = '0;
  logic [11:0] smp_a_q = '0;
  logic [11:0] smp_b_i = '0;
  logic [11:0] smp_b_q = '0;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic        busy = 1'b0;
  logic        search_start = 1'b0;
  logic        burst_release = 1'b0;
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
  int late_write_count = 0;
  int expected_addr = 0;
  int first_edge = -1;
  bit quiet = 1'b0;
  bit watch_first = 1'b0;
  bit flag_last = 1'b0;
  bit release_now = 1'b0;
  bit start_armed = 1'b0;
  bit release_armed = 1'b0;
  logic [63:0] store [2048];
  logic [47:0] sent [2048];
  logic [47:0] kept [2048];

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

  xcor_reset_sync u_rst_smp (
    .clk        (clk_smp),
    .rst_n      (rst_smp_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_smp_n)
  );

  xcor_reset_flag u_smp_reset_core (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .foreign_rst_n (rst_smp_pin_n),
    .test_mode     (1'b0),
    .seen          (smp_reset_core)
  );

  xcor_reset_flag u_core_reset_smp (
    .clk           (clk_smp),
    .rst_n         (rst_smp_n),
    .foreign_rst_n (rst_core_pin_n),
    .test_mode     (1'b0),
    .seen          (core_reset_smp)
  );

  xcor_capture dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .core_reset_smp (core_reset_smp),
    .smp_a_i        (smp_a_i),
    .smp_a_q        (smp_a_q),
    .smp_b_i        (smp_b_i),
    .smp_b_q        (smp_b_q),
    .smp_valid      (smp_valid),
    .smp_start      (smp_start),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .smp_reset_core (smp_reset_core),
    .scan_en        (1'b0),
    .busy           (busy),
    .search_start   (search_start),
    .burst_release  (burst_release),
    .spectra_valid  (spectra_valid),
    .owner          (owner),
    .cap_wr         (cap_wr),
    .cap_addr       (cap_addr),
    .cap_data       (cap_data),
    .captured       (captured),
    .overrun        (overrun),
    .capture_lost   (capture_lost),
    .burst_count    (burst_count)
  );

  // ==========================================================================
  // Monitor
  // ==========================================================================

  function automatic logic [63:0] extend(input logic [47:0] sample);
    return {{4{sample[47]}}, sample[47:36], {4{sample[35]}}, sample[35:24],
            {4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
  endfunction

  // Values read here are those of the cycle that ends at this edge. A write
  // may still leave in the first cycle of the sample reset flag, never later.
  always @(posedge clk_core) begin
    if (cap_wr === 1'b1) begin
      if (quiet) begin
        $display("FAIL: write to %0d while no burst may write", cap_addr);
        errors++;
      end
      if (smp_reset_core === 1'b1 && flag_last) begin
        $display("FAIL: write to %0d after the sample reset flag rose", cap_addr);
        late_write_count++;
        errors++;
      end
      if (cap_addr == 11'd0) begin
        expected_addr = 0;
      end
      if (cap_addr != 11'(expected_addr)) begin
        $display("FAIL: write address %0d, expected %0d", cap_addr, expected_addr);
        errors++;
      end
      if (watch_first && first_edge < 0) begin
        first_edge = int'(cap_data[11:0]);
      end
      store[cap_addr] = cap_data;
      expected_addr++;
      write_count++;
    end
    flag_last = (smp_reset_core === 1'b1);
    if (captured === 1'b1) captured_count++;
    if (overrun === 1'b1) overrun_count++;
    if (capture_lost === 1'b1) lost_count++;
  end

  // Release pulses, and start or release in the cycle of a burst start word
  always @(negedge clk_core) begin
    search_start  <= 1'b0;
    burst_release <= 1'b0;
    if (release_now) begin
      burst_release <= 1'b1;
      release_now = 1'b0;
    end
    if (dut.word_valid === 1'b1 && dut.word_start === 1'b1) begin
      if (start_armed) begin
        search_start <= 1'b1;
        start_armed = 1'b0;
      end
      if (release_armed) begin
        burst_release <= 1'b1;
        release_armed = 1'b0;
      end
    end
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

  // A burst that must not be written, the stored one stays in sent
  task automatic send_dropped(input int count);
    for (int n = 0; n < 2048; n++) kept[n] = sent[n];
    quiet = 1'b1;
    send_burst(0, count, 10);
    quiet = 1'b1;
    settle();
    for (int n = 0; n < 2048; n++) sent[n] = kept[n];
    quiet = 1'b0;
  endtask

  task automatic settle();
    repeat (12) @(posedge clk_smp);
  endtask

  task automatic release_pulse();
    @(posedge clk_core);
    release_now = 1'b1;
    repeat (3) @(posedge clk_core);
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

  // Holds one reset low for six sample periods and releases it 5.3 ns after
  // a clk_smp edge. Every sample from then on is a burst start carrying the
  // number of its edge, so the first write names the first edge taken.
  task automatic first_taken_edge(input bit core_reset, output int edge_number);
    @(posedge clk_smp);
    #9.1;
    if (core_reset) rst_core_pin_n = 1'b0;
    else rst_smp_pin_n = 1'b0;
    repeat (6) @(posedge clk_smp);
    #5.3;
    if (core_reset) rst_core_pin_n = 1'b1;
    else rst_smp_pin_n = 1'b1;
    first_edge  = -1;
    watch_first = 1'b1;
    for (int edge_count = 1; edge_count <= 10; edge_count++) begin
      drive({36'd0, 12'(edge_count)}, 1'b1);
    end
    idle();
    settle();
    watch_first = 1'b0;
    edge_number = first_edge;
  endtask

  initial begin
    int edge_number;
    int step_lost = 0;

    repeat (4) @(posedge clk_smp);
    rst_core_pin_n = 1'b1;
    rst_smp_pin_n  = 1'b1;
    repeat (8) @(posedge clk_smp);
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

    // A burst over stored samples is dropped and the samples are kept
    clear_counts();
    send_dropped(300);
    expect_value("overrun over stored samples", overrun_count, 1);
    expect_value("writes over stored samples", write_count, 0);
    expect_value("owner after a burst over samples", owner, 2);
    check_store("kept burst");

    // RELEASE is ignored while busy, then empties the store
    busy = 1'b1;
    release_pulse();
    expect_value("owner after RELEASE while busy", owner, 2);
    busy = 1'b0;
    repeat (2) @(posedge clk_core);
    release_pulse();
    expect_value("owner after RELEASE", owner, 0);
    release_pulse();
    expect_value("owner after RELEASE when empty", owner, 0);

    // Restart during a capture, back to back valid samples, with a RELEASE
    // while capturing that has no effect
    clear_counts();
    send_burst(0, 700, 0);
    release_pulse();
    expect_value("owner after RELEASE while capturing", owner, 1);
    send_burst(0, 2048, 0);
    settle();
    check_store("restarted burst");
    expect_value("captured pulses after restart", captured_count, 1);
    expect_value("writes with restart", write_count, 2748);
    expect_value("overrun with restart", overrun_count, 0);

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

    // Spectra are replaced by a new burst
    @(posedge clk_core);
    spectra_valid <= 1'b1;
    @(posedge clk_core);
    spectra_valid <= 1'b0;
    @(posedge clk_core);
    expect_value("owner after spectra", owner, 3);
    clear_counts();
    send_burst(0, 2048, 20);
    settle();
    check_store("burst over spectra");
    expect_value("owner after new burst", owner, 2);
    expect_value("overrun over spectra", overrun_count, 0);

    // Abort of a search from samples empties the store
    @(posedge clk_core);
    busy <= 1'b1;
    repeat (5) @(posedge clk_core);
    busy <= 1'b0;
    repeat (2) @(posedge clk_core);
    expect_value("owner after abort before spectra", owner, 0);

    // Burst start in the cycle of an accepted START on spectra: search wins
    clear_counts();
    send_burst(0, 2048, 20);
    settle();
    @(posedge clk_core);
    spectra_valid <= 1'b1;
    @(posedge clk_core);
    spectra_valid <= 1'b0;
    @(posedge clk_core);
    expect_value("owner with spectra", owner, 3);
    clear_counts();
    start_armed = 1'b1;
    send_dropped(200);
    expect_value("overrun with START", overrun_count, 1);
    expect_value("writes with START", write_count, 0);
    expect_value("owner with START", owner, 3);
    if (start_armed) begin
      $display("FAIL: START was never placed on the burst start");
      errors++;
    end

    // Burst start in the cycle of a RELEASE with owner samples
    clear_counts();
    send_burst(0, 2048, 20);
    settle();
    expect_value("owner before RELEASE with a burst", owner, 2);
    clear_counts();
    release_armed = 1'b1;
    send_dropped(200);
    expect_value("overrun with RELEASE", overrun_count, 1);
    expect_value("writes with RELEASE", write_count, 0);
    expect_value("owner after RELEASE with a burst", owner, 0);
    if (release_armed) begin
      $display("FAIL: RELEASE was never placed on the burst start");
      errors++;
    end

    // rst_smp_n alone in mid-burst, with samples on every edge, and the rest
    // of the burst sent into and after the reset
    clear_counts();
    late_write_count = 0;
    fork
      send_burst(0, 1400, 0);
      begin
        wait (burst_count == 12'd900);
        #3.3;
        rst_smp_pin_n = 1'b0;
        repeat (5) @(posedge clk_smp);
        quiet = 1'b1;
        rst_smp_pin_n = 1'b1;
      end
    join
    settle();
    expect_value("capture lost pulses", lost_count, 1);
    expect_value("owner after sample reset", owner, 0);
    expect_value("writes after the sample reset flag", late_write_count, 0);
    if (burst_count > 904 || burst_count < 900) begin
      $display("FAIL: burst count after sample reset is %0d", burst_count);
      errors++;
    end
    $display("RESULT burst count %0d after rst_smp_n at sample 900", burst_count);
    clear_counts();
    send_burst(0, 2048, 30);
    settle();
    check_store("burst after sample reset");
    expect_value("captured after sample reset", captured_count, 1);

    // rst_smp_n stepped across the arrival of a burst start over spectra.
    // Either the start was taken and written, and the burst is lost, or it
    // was not, and the spectra stay. Samples go on every other cycle after
    // the reset, so a burst left open would write them.
    for (int step = 0; step < 30; step++) begin
      release_pulse();
      @(posedge clk_core);
      spectra_valid <= 1'b1;
      @(posedge clk_core);
      spectra_valid <= 1'b0;
      clear_counts();
      late_write_count = 0;
      fork
        begin
          sent[0] = random_sample();
          quiet = 1'b0;
          drive(sent[0], 1'b1);
          for (int n = 1; n < 40; n++) begin
            idle();
            @(posedge clk_smp);
            drive(random_sample(), 1'b0);
          end
          idle();
        end
        begin
          @(posedge clk_smp);
          #(20.0 + 2.1 * step);
          rst_smp_pin_n = 1'b0;
          repeat (5) @(posedge clk_smp);
          rst_smp_pin_n = 1'b1;
          quiet = 1'b1;
        end
      join
      settle();
      quiet = 1'b0;
      expect_value($sformatf("writes after the flag, step %0d", step), late_write_count, 0);
      if (lost_count == 1) begin
        expect_value($sformatf("owner after a lost burst, step %0d", step), owner, 0);
        if (write_count == 0 || store[0] !== extend(sent[0])) begin
          $display("FAIL: CAPTURE_LOST without the start word written, step %0d", step);
          errors++;
        end
      end else begin
        expect_value($sformatf("capture lost, step %0d", step), lost_count, 0);
        expect_value($sformatf("owner with spectra kept, step %0d", step), owner, 3);
        expect_value($sformatf("writes with spectra kept, step %0d", step), write_count, 0);
      end
      step_lost += lost_count;
    end
    $display("RESULT %0d of 30 reset steps lost the burst", step_lost);

    // rst_core_n alone in mid-burst, the rest of the burst is ignored
    release_pulse();
    clear_counts();
    fork
      send_burst(0, 2048, 0);
      begin
        wait (burst_count == 12'd1200);
        #1.7;
        rst_core_pin_n = 1'b0;
        quiet = 1'b1;
        repeat (5) @(posedge clk_smp);
        rst_core_pin_n = 1'b1;
      end
    join
    settle();
    if (write_count > 1200) begin
      $display("FAIL: %0d writes of a burst cut by a core reset at sample 1200", write_count);
      errors++;
    end
    expect_value("owner after core reset", owner, 0);
    expect_value("capture lost after core reset", lost_count, 0);
    expect_value("burst count after core reset", burst_count, 0);
    send_burst(0, 2048, 30);
    settle();
    check_store("burst after core reset");
    expect_value("captured after core reset", captured_count, 1);

    // Samples in the first two cycles after rst_smp_n rises are ignored
    release_pulse();
    clear_counts();
    rst_smp_pin_n = 1'b0;
    repeat (5) @(posedge clk_smp);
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
    repeat (5) @(posedge clk_smp);
    rst_smp_pin_n = 1'b1;
    settle();
    expect_value("owner after sample reset outside a burst", owner, 2);
    expect_value("capture lost outside a burst", lost_count, 0);

    // First sample taken after each reset rises
    release_pulse();
    first_taken_edge(1'b0, edge_number);
    $display("RESULT first sample taken at clk_smp edge %0d after rst_smp_n rises", edge_number);
    expect_value("first edge after rst_smp_n", edge_number, SMP_RESET_FIRST_EDGE);
    first_taken_edge(1'b1, edge_number);
    $display("RESULT first sample taken at clk_smp edge %0d after rst_core_n rises", edge_number);
    expect_value("first edge after rst_core_n", edge_number, CORE_RESET_FIRST_EDGE);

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
