// ----------------------------------------------------------------------------
// owner_tb.sv  Burst store owner bench, capture with sequencer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module owner_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real SMP_PERIOD  = 25.0;

  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_DELAYS   = 4096;
  localparam int STOP_TAIL    = 12;

  // Sample side commands
  localparam logic [3:0] SMP_BURST  = 4'd1;
  localparam logic [3:0] SMP_STRAY  = 4'd2;
  localparam logic [3:0] SMP_IDLE   = 4'd3;
  localparam logic [3:0] SMP_RESET  = 4'd4;

  // Sample side waits before a command
  localparam logic [3:0] FOR_NOTHING = 4'd0;
  localparam logic [3:0] FOR_SEARCH  = 4'd1;
  localparam logic [3:0] FOR_SPECTRA = 4'd2;
  localparam logic [3:0] FOR_SAMPLES = 4'd3;
  localparam logic [3:0] FOR_EMPTY   = 4'd4;
  localparam logic [3:0] FOR_FREE    = 4'd5;
  localparam int         SMP_WAIT    = 1000;
  localparam int         WORD_LIFE   = 40;

  // Core side actions and the cycle they are aimed at
  localparam logic [3:0] DO_START   = 4'd1;
  localparam logic [3:0] DO_RELEASE = 4'd2;
  localparam logic [3:0] DO_ABORT   = 4'd3;

  localparam logic [3:0] AT_ONCE        = 4'd0;
  localparam logic [3:0] AT_BURST_START = 4'd1;
  localparam logic [3:0] AT_LAST_SAMPLE = 4'd2;
  localparam logic [3:0] AT_SPECTRA     = 4'd3;
  localparam logic [3:0] AT_BUSY_FALL   = 4'd4;
  localparam logic [3:0] AT_A3_DONE     = 4'd5;
  localparam logic [3:0] AT_A3_BEFORE   = 4'd6;
  localparam logic [3:0] AT_BUSY        = 4'd7;
  localparam logic [3:0] AT_SAMPLES     = 4'd8;
  localparam logic [3:0] AT_A_PASS      = 4'd9;
  localparam int         TRIGGERS       = 10;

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
  logic        search_start = 1'b0;
  logic        search_abort = 1'b0;
  logic        burst_release = 1'b0;
  logic [1:0]  owner;
  logic        busy;
  logic        start_rejected;
  logic        spectra_valid;
  logic        captured;
  logic        overrun;
  logic        capture_lost;
  logic        pass_start;
  logic [1:0]  pass_kind;
  logic [1:0]  pass_block;
  logic        seq_stop;
  logic        pass_done;
  logic        det_search_start;
  logic        det_search_done;

  logic [63:0] smp_command  [MAX_COMMANDS];
  logic [31:0] core_command [MAX_COMMANDS];
  logic [15:0] delay_list   [MAX_DELAYS];
  logic [31:0] counts       [3];

  string      directory;
  int         log_file;
  int         smp_seed = 1;
  bit         smp_done = 1'b0;
  bit         running = 1'b0;
  bit         quiet = 1'b0;
  logic [3:0] steer = 4'd0;
  int         cycle = 0;
  int         lines = 0;

  // Clocks with unrelated phases
  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #7.7;
    forever #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  end

  // ==========================================================================
  // Units and the reset structure of the top
  // ==========================================================================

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

  xcor_capture u_capture (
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
    .cap_wr         (),
    .cap_addr       (),
    .cap_data       (),
    .captured       (captured),
    .overrun        (overrun),
    .capture_lost   (capture_lost),
    .burst_count    ()
  );

  xcor_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (1'b0),
    .cfg_grid_count    (6'd0),
    .cfg_doppler_start (32'd0),
    .cfg_doppler_step  (32'd0),
    .cfg_rate_start    (32'd0),
    .cfg_rate_step     (32'd0),
    .cfg_fraction      (8'd64),
    .cfg_window        (8'd40),
    .search_start      (search_start),
    .search_abort      (search_abort),
    .owner             (owner),
    .busy              (busy),
    .start_rejected    (start_rejected),
    .spectra_valid     (spectra_valid),
    .hyp_done          (),
    .search_done       (),
    .search_aborted    (),
    .hyp_index         (),
    .last_index        (),
    .last_peak_mant    (),
    .last_peak_exp     (),
    .last_peak_code    (),
    .last_peak_lag     (),
    .last_edge_lag     (),
    .best_index        (),
    .best_peak_mant    (),
    .best_peak_exp     (),
    .best_peak_code    (),
    .best_peak_lag     (),
    .best_edge_lag     (),
    .ref_cycles        (),
    .hyp_cycles_max    (),
    .a_exponents       (),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .pass_block        (pass_block),
    .seq_stop          (seq_stop),
    .a_exponent        (),
    .pass_done         (pass_done),
    .pass_exponent     (5'd3),
    .hyp_load          (),
    .hyp_freq          (),
    .hyp_rate          (),
    .det_search_start  (det_search_start),
    .det_search_done   (det_search_done),
    .det_peak_mant     (32'h8000_0000),
    .det_peak_exp      (16'd40),
    .det_peak_code     (8'd32),
    .det_peak_lag      (9'd0),
    .det_edge_lag      (9'd0)
  );

  // ==========================================================================
  // Engine and detector stubs
  // ==========================================================================

  // Each pass and leading-edge search takes the next length of the list. A
  // stop cuts a pass to the engine's drain after the first cycle of seq_stop.
  int pass_wait = 0;
  int search_wait = 0;
  int delay_index = 0;

  function automatic int next_delay();
    next_delay  = int'(delay_list[delay_index % counts[2]]);
    delay_index = delay_index + 1;
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pass_wait   <= 0;
      search_wait <= 0;
    end else begin
      if (pass_start) pass_wait <= next_delay();
      else if (seq_stop && pass_wait > STOP_TAIL) pass_wait <= STOP_TAIL;
      else if (pass_wait != 0) pass_wait <= pass_wait - 1;

      if (det_search_start) search_wait <= next_delay();
      else if (search_wait != 0) search_wait <= search_wait - 1;
    end
  end

  assign pass_done       = (pass_wait == 1);
  assign det_search_done = (search_wait == 1);

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Inputs and flags are read at the edge that ends their cycle, the owner
  // of the next cycle once that edge has updated it
  logic [1:0] word;
  logic       line_start;
  logic       line_release;
  logic       line_abort;
  logic       line_busy;
  logic       line_spectra;
  logic       line_reset;
  logic [4:0] line_flags;
  logic [1:0] owner_before;
  logic       busy_last = 1'b0;
  logic       reset_last = 1'b0;

  always @(posedge clk_core) begin
    if (running) begin
      word         = {u_capture.word_start, ~u_capture.word_start};
      word         = (u_capture.word_valid === 1'b1) ? word : 2'd0;
      line_start   = search_start;
      line_release = burst_release;
      line_abort   = search_abort;
      line_busy    = busy;
      line_spectra = spectra_valid;
      line_reset   = smp_reset_core;
      line_flags   = {u_sequencer.accept, start_rejected, capture_lost, overrun, captured};
      owner_before = owner;
      #1;
      if (word != 2'd0 || line_start || line_release || line_abort || line_spectra
          || line_busy != busy_last || line_reset != reset_last || line_flags != 5'd0
          || owner != owner_before) begin
        $fdisplay(log_file, "%0d w=%0d st=%0d rl=%0d ab=%0d by=%0d sv=%0d sr=%0d : %s",
                  cycle, word, line_start, line_release, line_abort, line_busy, line_spectra,
                  line_reset, $sformatf("owner=%0d cp=%0d ov=%0d cl=%0d rj=%0d ac=%0d", owner,
                  line_flags[0], line_flags[1], line_flags[2], line_flags[3], line_flags[4]));
        lines++;
      end
      busy_last  = line_busy;
      reset_last = line_reset;
      cycle++;
    end
  end

  // ==========================================================================
  // Sample side
  // ==========================================================================

  task automatic drive_sample(input bit start);
    @(negedge clk_smp);
    {smp_a_i, smp_a_q, smp_b_i, smp_b_q} = {smp_a_i, smp_a_q, smp_b_i, smp_b_q} + 48'd1;
    smp_valid = 1'b1;
    smp_start = start;
    @(posedge clk_smp);
  endtask

  task automatic idle_sample();
    @(negedge clk_smp);
    smp_valid = 1'b0;
    smp_start = 1'b0;
    @(posedge clk_smp);
  endtask

  // Held low for hold periods, released away from the clk_smp edge
  task automatic smp_reset_pulse(input int hold);
    @(negedge clk_smp);
    smp_valid = 1'b0;
    smp_start = 1'b0;
    #3.3;
    rst_smp_pin_n = 1'b0;
    repeat (hold) @(posedge clk_smp);
    #5.3;
    rst_smp_pin_n = 1'b1;
  endtask

  // A request can go with the start word or the last sample, placed in the
  // core cycle that the word reaches the framing
  task automatic send_burst(input int length, input int cut, input int gap, input int hold,
                            input logic [3:0] with_start, input logic [3:0] with_last);
    for (int n = 0; n < length; n++) begin
      if (cut != 0 && n == cut) begin
        smp_reset_pulse(hold);
        return;
      end
      while (n != 0 && ($random(smp_seed) & 127) < gap) idle_sample();
      if (n == 0 && with_start != 4'd0) arm(AT_BURST_START, with_start, WORD_LIFE);
      if (n == 2047 && with_last != 4'd0) arm(AT_LAST_SAMPLE, with_last, WORD_LIFE);
      drive_sample(n == 0);
    end
  endtask

  function automatic bit ready(input logic [3:0] condition);
    case (condition)
      FOR_SEARCH:  ready = busy === 1'b1;
      FOR_SPECTRA: ready = busy === 1'b0 && owner == 2'd3;
      FOR_SAMPLES: ready = busy === 1'b0 && owner == 2'd2;
      FOR_EMPTY:   ready = busy === 1'b0 && owner == 2'd0;
      FOR_FREE:    ready = busy === 1'b0 && owner[1] == 1'b0;
      default:     ready = 1'b1;
    endcase
  endfunction

  // Request that moves the owner toward the condition, where one exists
  function automatic logic [3:0] steer_toward(input logic [3:0] condition);
    steer_toward = 4'd0;
    if (busy === 1'b0) begin
      case (condition)
        FOR_SEARCH:  if (owner[1]) steer_toward = DO_START;
        FOR_SPECTRA: if (owner == 2'd2) steer_toward = DO_START;
        FOR_EMPTY:   if (owner[1]) steer_toward = DO_RELEASE;
        FOR_FREE:    if (owner[1]) steer_toward = DO_RELEASE;
        default:     ;
      endcase
    end else if (condition == FOR_FREE) begin
      steer_toward = DO_ABORT;
    end
  endfunction

  // While a burst waits for its condition, the core side places only the
  // requests of the burst until its start word reaches the core, so that the
  // owner it waited for is kept
  initial begin : sample_side
    logic [63:0] command;
    int waited;
    @(posedge running);
    for (int c = 0; c < counts[0]; c++) begin
      command = smp_command[c];
      waited  = 0;
      quiet   = command[51:48] != FOR_NOTHING && command[47:44] == SMP_BURST;

      // Words of the burst before are still in the FIFO and the synchronizer
      if (quiet) repeat (6) @(posedge clk_smp);
      while (!ready(command[51:48]) && waited < SMP_WAIT) begin
        if (waited % 20 == 0) steer = steer_toward(command[51:48]);
        @(posedge clk_smp);
        waited++;
      end
      case (command[47:44])
        SMP_BURST: send_burst(command[43:32], command[31:20], command[19:12], command[11:0],
                              command[59:56], command[63:60]);
        SMP_STRAY: for (int n = 0; n < command[43:32]; n++) drive_sample(1'b0);
        SMP_IDLE:  repeat (command[11:0]) idle_sample();
        SMP_RESET: smp_reset_pulse(command[11:0]);
        default:   ;
      endcase
      idle_sample();
    end
    smp_done = 1'b1;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Triggers are judged at the falling edge, on the values of the cycle that
  // a request driven there falls in
  logic [TRIGGERS-1:0] aimed;

  assign aimed[AT_ONCE]        = 1'b1;
  assign aimed[AT_BURST_START] = u_capture.word_valid & u_capture.word_start;
  assign aimed[AT_LAST_SAMPLE] = u_capture.burst_end;
  assign aimed[AT_SPECTRA]     = spectra_valid;
  assign aimed[AT_BUSY_FALL]   = ~busy & busy_last;
  assign aimed[AT_A3_DONE]     = busy & pass_kind == 2'd0 & pass_block == 2'd3 & pass_wait == 1;
  assign aimed[AT_A3_BEFORE]   = busy & pass_kind == 2'd0 & pass_block == 2'd3 & pass_wait == 2;
  assign aimed[AT_BUSY]        = busy;
  assign aimed[AT_SAMPLES]     = ~busy & owner == 2'd2;
  assign aimed[AT_A_PASS]      = busy & pass_kind == 2'd0 & pass_wait != 0;

  // One request a cycle at most. An aimed request waits in the slot of its
  // trigger for the lifetime that it carries, and a plain request waits while
  // an aimed one is placed.
  logic [3:0]          armed [TRIGGERS];
  int                  armed_until [TRIGGERS];
  logic [TRIGGERS-1:0] armed_mask = '0;
  logic [31:0]         command;
  int                  core_wait = 0;
  int                  core_index = 0;
  int                  placed = 0;

  task automatic arm(input logic [3:0] trigger, input logic [3:0] action, input int life);
    armed[trigger]       = action;
    armed_until[trigger] = cycle + life;
    armed_mask[trigger]  = 1'b1;
  endtask

  task automatic drive_request(input logic [3:0] action);
    case (action)
      DO_START:   search_start  = 1'b1;
      DO_RELEASE: burst_release = 1'b1;
      DO_ABORT:   search_abort  = 1'b1;
      default:    ;
    endcase
    placed++;
  endtask

  always @(negedge clk_core) begin : core_side
    bit fired;
    bit own_request;
    search_start  = 1'b0;
    burst_release = 1'b0;
    search_abort  = 1'b0;
    if (running && !smp_done) begin
      fired = 1'b0;
      if ((armed_mask & aimed) != '0) begin
        for (int t = 1; t < TRIGGERS; t++) begin
          own_request = t == AT_BURST_START || t == AT_LAST_SAMPLE;
          if (!fired && armed_mask[t] && aimed[t] && (!quiet || own_request)) begin
            if (cycle <= armed_until[t]) begin
              drive_request(armed[t]);
              fired = 1'b1;
            end
            armed_mask[t] = 1'b0;
          end
        end
      end
      if (aimed[AT_BURST_START]) quiet = 1'b0;
      if (steer != 4'd0 && !fired) begin
        drive_request(steer);
        fired = 1'b1;
      end
      steer = 4'd0;
      if (core_wait != 0) begin
        core_wait--;
      end else if (!fired && !quiet) begin
        command    = core_command[core_index % counts[1]];
        core_index = core_index + 1;
        core_wait  = command[11:0];
        if (command[27:24] == AT_ONCE) drive_request(command[31:28]);
        else arm(command[27:24], command[31:28], 8 * command[23:12]);
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $display("ERROR no +dir given");
      $finish;
    end
    void'($value$plusargs("seed=%d", smp_seed));
    $readmemh({directory, "/owner_counts.hex"}, counts);
    $readmemh({directory, "/owner_smp.hex"}, smp_command);
    $readmemh({directory, "/owner_core.hex"}, core_command);
    $readmemh({directory, "/owner_delays.hex"}, delay_list);
    log_file = $fopen({directory, "/owner_rtl.log"}, "w");

    repeat (4) @(posedge clk_smp);
    rst_core_pin_n = 1'b1;
    rst_smp_pin_n  = 1'b1;
    repeat (8) @(posedge clk_smp);
    @(negedge clk_core);
    running = 1'b1;

    wait (smp_done);
    wait (busy === 1'b0);
    repeat (50) @(posedge clk_core);
    $fclose(log_file);
    $display("owner_tb finished, %0d cycles, %0d lines, %0d requests placed", cycle, lines, placed);
    $finish;
  end

  initial begin
    #40ms;
    $display("ERROR owner_tb watchdog");
    $finish;
  end

endmodule
