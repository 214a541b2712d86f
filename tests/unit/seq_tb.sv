// ----------------------------------------------------------------------------
// seq_tb.sv  Sequencer and FFT engine bench with unit stubs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef SEQ_DRAIN
`define SEQ_DRAIN 12
`endif

// Sequencer and engine wired as in the top, with the rotator, combiner and
// detector replaced by stubs of the same fixed latencies.
module seq_harness #(
  parameter int DRAIN = 12
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [5:0]  grid_count,
  input  logic [31:0] doppler_start,
  input  logic [31:0] doppler_step,
  input  logic [31:0] rate_start,
  input  logic [31:0] rate_step,
  input  logic [7:0]  window,
  input  logic [1:0]  owner,
  input  logic        search_start,
  input  logic        search_abort,
  input  int          search_length,
  input  logic [31:0] peak_mant,
  input  logic [15:0] peak_exp
);

  logic        pass_start;
  logic [1:0]  pass_kind;
  logic [1:0]  pass_block;
  logic        seq_stop;
  logic [4:0]  a_exponent;
  logic        pass_done;
  logic [4:0]  pass_exponent;
  logic        hyp_load;
  logic [31:0] hyp_freq;
  logic [31:0] hyp_rate;
  logic        det_search_start;
  logic        det_search_done;
  logic        src_req;
  logic [7:0]  src_index;
  logic        snk_valid;
  logic        comb_busy;

  xcor_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cfg_grid_count    (grid_count),
    .cfg_doppler_start (doppler_start),
    .cfg_doppler_step  (doppler_step),
    .cfg_rate_start    (rate_start),
    .cfg_rate_step     (rate_step),
    .cfg_fraction      (8'd64),
    .cfg_window        (window),
    .search_start      (search_start),
    .search_abort      (search_abort),
    .owner             (owner),
    .busy              (),
    .start_rejected    (),
    .spectra_valid     (),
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
    .a_exponent        (a_exponent),
    .pass_done         (pass_done),
    .pass_exponent     (pass_exponent),
    .hyp_load          (hyp_load),
    .hyp_freq          (hyp_freq),
    .hyp_rate          (hyp_rate),
    .det_search_start  (det_search_start),
    .det_search_done   (det_search_done),
    .det_peak_mant     (peak_mant),
    .det_peak_exp      (peak_exp),
    .det_peak_code     (peak_mant[31:24]),
    .det_peak_lag      (peak_mant[8:0]),
    .det_edge_lag      (peak_mant[17:9])
  );

  // Source stub, zero samples after seven cycles
  logic [6:0] request_line;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request_line <= 7'd0;
    end else begin
      request_line <= {request_line[5:0], src_req};
    end
  end

  xcor_fft u_fft (
    .clk           (clk_core),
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
    .src_valid     (request_line[6]),
    .src_x0        ({24'd0, src_index}),
    .src_x1        (32'd0),
    .snk_valid     (snk_valid),
    .snk_k0        (),
    .snk_k1        (),
    .snk_x0        (),
    .snk_x1        (),
    .comb_busy     (comb_busy),
    .bs_abin_wr    (),
    .bs_abin_block (),
    .bs_abin_addr  (),
    .bs_abin_data  (),
    .det_rd_en     (1'b0),
    .det_rd_row0   (8'd0),
    .det_rd_row1   (8'd0),
    .det_rd_data0  (),
    .det_rd_data1  ()
  );

  // Combiner stub: busy from the first B sink output until DRAIN cycles
  // after the last one
  int drain_count;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      comb_busy   <= 1'b0;
      drain_count <= 0;
    end else if (snk_valid && pass_kind == 2'd1) begin
      comb_busy   <= 1'b1;
      drain_count <= DRAIN - 2;
    end else if (drain_count > 0) begin
      drain_count <= drain_count - 1;
    end else begin
      comb_busy <= 1'b0;
    end
  end

  // Detector stub, done search_length cycles after the start
  int search_count;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      search_count <= 0;
    end else if (det_search_start) begin
      search_count <= search_length;
    end else if (search_count > 0) begin
      search_count <= search_count - 1;
    end
  end

  assign det_search_done = (search_count == 1);

endmodule


module seq_tb;

  logic        clk_core = 1'b0;
  logic        rst_n;
  logic [5:0]  grid_count = 6'd2;
  logic [31:0] doppler_start = 32'h0100_0000;
  logic [31:0] doppler_step = 32'hFF00_1000;
  logic [31:0] rate_start = 32'h0000_0300;
  logic [31:0] rate_step = 32'h8000_0001;
  logic [7:0]  window = 8'd40;
  logic [1:0]  owner = 2'd2;
  logic        search_start = 1'b0;
  logic        search_abort = 1'b0;
  int          search_length = 30;
  logic [31:0] peak_mant = 32'd0;
  logic [15:0] peak_exp = 16'd0;

  real period_ns = 8.474;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("search_cycles=%d", search_length));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  seq_harness #(
    .DRAIN (`SEQ_DRAIN)
  ) dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .grid_count    (grid_count),
    .doppler_start (doppler_start),
    .doppler_step  (doppler_step),
    .rate_start    (rate_start),
    .rate_step     (rate_step),
    .window        (window),
    .owner         (owner),
    .search_start  (search_start),
    .search_abort  (search_abort),
    .search_length (search_length),
    .peak_mant     (peak_mant),
    .peak_exp      (peak_exp)
  );

  // ==========================================================================
  // Reference of the sequencer results
  // ==========================================================================

  int          failures = 0;
  int          cycle = 0;
  int          start_cycle = 0;
  int          load_cycle = 0;
  int          hypothesis = 0;
  int          ref_expected = 0;
  int          hyp_expected = 0;
  bit          best_valid = 1'b0;
  logic [31:0] best_mant;
  logic [15:0] best_exp;
  int          best_index;

  task automatic fail(string message);
    $display("BENCH FAIL %s", message);
    failures++;
  endtask

  // Peak values of each hypothesis. Hypotheses 2k and 2k + 1 tie exactly,
  // and the exponent alternates in sign between pairs.
  function automatic logic [15:0] exp_of(int index);
    return ((index / 2) % 2 == 1) ? 16'd1 : 16'hFFFF;
  endfunction

  function automatic logic [31:0] mant_of(int index);
    return 32'h8000_0000 | 32'(((index / 2) * 40503) % 65536) << 8;
  endfunction

  always @(negedge clk_core) begin
    cycle <= cycle + 1;
    if (dut.u_sequencer.accept) begin
      start_cycle  <= cycle;
      hypothesis   <= 0;
      best_valid   <= 1'b0;
      ref_expected <= 0;
      hyp_expected <= 0;
    end
    if (dut.hyp_load) begin
      load_cycle <= cycle;
      if (hypothesis == 0) begin
        ref_expected <= cycle - start_cycle;
      end
      if (dut.hyp_freq !== doppler_start + 32'(hypothesis) * doppler_step
          || dut.hyp_rate !== rate_start + 32'(hypothesis) * rate_step) begin
        fail($sformatf("hypothesis %0d loads %08x %08x", hypothesis, dut.hyp_freq, dut.hyp_rate));
      end
    end
    if (dut.det_search_start) begin
      peak_mant <= mant_of(hypothesis);
      peak_exp  <= exp_of(hypothesis);
    end
    if (dut.det_search_done && !dut.seq_stop) begin
      if (cycle + 1 - load_cycle > hyp_expected) begin
        hyp_expected <= cycle + 1 - load_cycle;
      end
      if (!best_valid || $signed(peak_exp) > $signed(best_exp)
          || (peak_exp == best_exp && peak_mant > best_mant)) begin
        best_valid <= 1'b1;
        best_mant  <= peak_mant;
        best_exp   <= peak_exp;
        best_index <= hypothesis;
      end
      hypothesis <= hypothesis + 1;
    end
    if (dut.u_sequencer.hyp_done) begin
      if (dut.u_sequencer.last_index != 6'(hypothesis - 1) || dut.u_sequencer.last_peak_mant != mant_of(hypothesis - 1)) begin
        fail($sformatf("last result of hypothesis %0d", hypothesis - 1));
      end
    end
    if (dut.u_sequencer.search_done) begin
      if (best_valid && (dut.u_sequencer.best_index != 6'(best_index)
          || dut.u_sequencer.best_peak_mant != best_mant || dut.u_sequencer.best_peak_exp != best_exp)) begin
        fail($sformatf("best %0d, expected %0d", dut.u_sequencer.best_index, best_index));
      end
      if (dut.u_sequencer.ref_cycles != 20'(ref_expected) || dut.u_sequencer.hyp_cycles_max != 16'(hyp_expected)) begin
        fail($sformatf("cycles ref %0d hyp %0d, expected %0d %0d", dut.u_sequencer.ref_cycles,
                       dut.u_sequencer.hyp_cycles_max, ref_expected, hyp_expected));
      end
    end
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  task automatic step(int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  // One start pulse, checked against the sequencer's verdict in its cycle
  task automatic start_pulse(logic [1:0] owner_state, bit rejected);
    owner = owner_state;
    search_start = 1'b1;
    #0.5;
    if (dut.u_sequencer.start_rejected !== rejected) begin
      fail($sformatf("start with owner %0d and busy %0d: rejected %b, expected %b", owner_state,
                     dut.u_sequencer.busy, dut.u_sequencer.start_rejected, rejected));
    end
    step(1);
    search_start = 1'b0;
    #0.5;
    if (dut.u_sequencer.start_rejected !== 1'b0) begin
      fail("rejection without a start");
    end
  endtask

  task automatic search(logic [1:0] owner_state, int abort_after);
    start_pulse(owner_state, 1'b0);
    if (abort_after == 0) begin
      step(99);
      start_pulse(owner_state, 1'b1);
    end
    if (abort_after > 0) begin
      step(abort_after - 1);
      search_abort = 1'b1;
      step(1);
      search_abort = 1'b0;
    end
    while (!dut.u_sequencer.search_done) begin
      step(1);
    end
    if (dut.u_sequencer.search_aborted !== 1'b0 && abort_after == 0) begin
      fail("aborted flag");
    end
    step(1);
    if (dut.u_sequencer.search_aborted !== (abort_after > 0)) begin
      fail("aborted flag after the end");
    end
    step(5);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "full";
    end

    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step(3);

    // A start without a burst, or during a capture, has no effect
    start_pulse(2'd0, 1'b1);
    step(2);
    if (dut.u_sequencer.busy) begin
      fail("start accepted without a burst");
    end
    start_pulse(2'd1, 1'b1);
    step(2);
    if (dut.u_sequencer.busy) begin
      fail("start accepted during a capture");
    end

    case (test)
      "full": begin
        grid_count = 6'd2;
        search(2'd2, 0);
        grid_count = 6'd0;
        search(2'd3, 0);
      end
      "grid": begin
        grid_count = 6'd6;
        search(2'd3, 0);
      end
      "abort": begin
        grid_count = 6'd3;
        search(2'd2, 3000);
        search(2'd3, 1);
        search(2'd3, 1 + 4 * 2876 + 700);
        search(2'd3, 13930);
      end
      default: begin
        fail({"unknown test ", test});
      end
    endcase

    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
