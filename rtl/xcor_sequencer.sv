// ----------------------------------------------------------------------------
// xcor_sequencer.sv  Search sequencing over the Doppler grid
// ----------------------------------------------------------------------------

module xcor_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic [5:0]  cfg_grid_count,
  input  logic [31:0] cfg_doppler_start,
  input  logic [31:0] cfg_doppler_step,
  input  logic [31:0] cfg_rate_start,
  input  logic [31:0] cfg_rate_step,
  input  logic [7:0]  cfg_fraction,
  input  logic [7:0]  cfg_window,

  // search control and status
  input  logic        search_start,
  input  logic        search_abort,
  input  logic [1:0]  owner,
  output logic        busy,
  output logic        start_rejected,
  output logic        spectra_valid,
  output logic        hyp_done,
  output logic        search_done,
  output logic        search_aborted,
  output logic [5:0]  hyp_index,

  // results
  output logic [5:0]  last_index,
  output logic [31:0] last_peak_mant,
  output logic [15:0] last_peak_exp,
  output logic [7:0]  last_peak_code,
  output logic [8:0]  last_peak_lag,
  output logic [8:0]  last_edge_lag,
  output logic [5:0]  best_index,
  output logic [31:0] best_peak_mant,
  output logic [15:0] best_peak_exp,
  output logic [7:0]  best_peak_code,
  output logic [8:0]  best_peak_lag,
  output logic [8:0]  best_edge_lag,
  output logic [19:0] ref_cycles,
  output logic [15:0] hyp_cycles_max,
  output logic [19:0] a_exponents,

  // pass control
  output logic        pass_start,
  output logic [1:0]  pass_kind,
  output logic [1:0]  pass_block,
  output logic        seq_stop,
  output logic [4:0]  a_exponent,
  input  logic        pass_done,
  input  logic [4:0]  pass_exponent,

  // compensation
  output logic        hyp_load,
  output logic [31:0] hyp_freq,
  output logic [31:0] hyp_rate,

  // detector
  output logic        det_search_start,
  input  logic        det_search_done,
  input  logic [31:0] det_peak_mant,
  input  logic [15:0] det_peak_exp,
  input  logic [7:0]  det_peak_code,
  input  logic [8:0]  det_peak_lag,
  input  logic [8:0]  det_edge_lag
);

  localparam logic [1:0] OWNER_SAMPLES = 2'd2;
  localparam logic [1:0] OWNER_SPECTRA = 2'd3;
  localparam logic [1:0] KIND_A        = 2'd0;
  localparam logic [1:0] KIND_B        = 2'd1;
  localparam logic [1:0] KIND_INVERSE  = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    A_START,
    A_WAIT,
    HYP_LOAD,
    B_START,
    B_WAIT,
    I_START,
    I_WAIT,
    S_START,
    S_WAIT,
    FINISH
  } state_t;

  state_t state;
  logic   stop;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk;

  xcor_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | search_start),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       accept;
  logic       last_block;
  logic       last_hypothesis;
  logic [5:0] grid_last;
  logic       better;
  logic       record;

  assign busy            = (state != IDLE);
  assign accept          = search_start & ~busy & (owner == OWNER_SAMPLES | owner == OWNER_SPECTRA);
  assign start_rejected  = search_start & ~accept;
  assign last_block      = (pass_block == 2'd3);
  assign grid_last       = (cfg_grid_count == 6'd0) ? 6'd0 : cfg_grid_count - 6'd1;
  assign last_hypothesis = (hyp_index == grid_last);
  assign record          = (state == S_WAIT) & det_search_done & ~stop;

  // A start or load step is dropped once the stop is set. The search then
  // ends one cycle later without touching another unit.
  assign pass_start       = (state == A_START | state == B_START | state == I_START) & ~stop;
  assign hyp_load         = (state == HYP_LOAD) & ~stop;
  assign det_search_start = (state == S_START) & ~stop;
  assign search_done      = (state == FINISH);
  assign seq_stop         = stop;

  logic [4:0] a_exp [4];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      stop           <= 1'b0;
      pass_kind      <= KIND_A;
      pass_block     <= 2'd0;
      hyp_index      <= 6'd0;
      spectra_valid  <= 1'b0;
      hyp_done       <= 1'b0;
      search_aborted <= 1'b0;
      a_exp[0]       <= 5'd0;
      a_exp[1]       <= 5'd0;
      a_exp[2]       <= 5'd0;
      a_exp[3]       <= 5'd0;
    end else begin
      spectra_valid <= 1'b0;
      hyp_done      <= 1'b0;

      if (busy && search_abort && state != FINISH) begin
        stop <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            stop           <= 1'b0;
            search_aborted <= 1'b0;
            pass_block     <= 2'd0;
            hyp_index      <= 6'd0;
            if (owner == OWNER_SAMPLES) begin
              state     <= A_START;
              pass_kind <= KIND_A;
            end else begin
              state     <= HYP_LOAD;
              pass_kind <= KIND_B;
            end
          end
        end

        A_START: begin
          state <= state_t'(stop ? FINISH : A_WAIT);
        end

        A_WAIT: begin
          if (pass_done) begin
            if (stop) begin
              state <= FINISH;
            end else begin
              a_exp[pass_block] <= pass_exponent;
              pass_block        <= pass_block + 2'd1;
              if (last_block) begin
                state         <= HYP_LOAD;
                pass_kind     <= KIND_B;
                spectra_valid <= 1'b1;
              end else begin
                state <= A_START;
              end
            end
          end
        end

        HYP_LOAD: begin
          state <= state_t'(stop ? FINISH : B_START);
        end

        B_START: begin
          state <= state_t'(stop ? FINISH : B_WAIT);
        end

        B_WAIT: begin
          if (pass_done) begin
            if (stop) begin
              state <= FINISH;
            end else begin
              pass_block <= pass_block + 2'd1;
              if (last_block) begin
                state     <= I_START;
                pass_kind <= KIND_INVERSE;
              end else begin
                state <= B_START;
              end
            end
          end
        end

        I_START: begin
          state <= state_t'(stop ? FINISH : I_WAIT);
        end

        I_WAIT: begin
          if (pass_done) begin
            state <= state_t'(stop ? FINISH : S_START);
          end
        end

        S_START: begin
          state <= state_t'(stop ? FINISH : S_WAIT);
        end

        S_WAIT: begin
          if (det_search_done) begin
            if (stop || last_hypothesis) begin
              state <= FINISH;
            end else begin
              state <= HYP_LOAD;
            end
            if (!stop) begin
              hyp_done  <= 1'b1;
              pass_kind <= KIND_B;
            end
          end
        end

        FINISH: begin
          state          <= IDLE;
          stop           <= 1'b0;
          search_aborted <= stop;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (record && !last_hypothesis) begin
        hyp_index <= hyp_index + 6'd1;
      end
    end
  end

  assign a_exponent  = a_exp[pass_block];
  assign a_exponents = {a_exp[3], a_exp[2], a_exp[1], a_exp[0]};

  // ==========================================================================
  // Grid words, by accumulation
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (accept) begin
      hyp_freq <= cfg_doppler_start;
      hyp_rate <= cfg_rate_start;
    end else if (hyp_load) begin
      hyp_freq <= hyp_freq + cfg_doppler_step;
      hyp_rate <= hyp_rate + cfg_rate_step;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // Exponent first as signed, then mantissa. A tie keeps the earlier one.
  logic best_valid;

  assign better = ~best_valid
                | ($signed(det_peak_exp) > $signed(best_peak_exp))
                | (det_peak_exp == best_peak_exp && det_peak_mant > best_peak_mant);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid     <= 1'b0;
      last_index     <= 6'd0;
      last_peak_mant <= 32'd0;
      last_peak_exp  <= 16'd0;
      last_peak_code <= 8'd0;
      last_peak_lag  <= 9'd0;
      last_edge_lag  <= 9'd0;
      best_index     <= 6'd0;
      best_peak_mant <= 32'd0;
      best_peak_exp  <= 16'd0;
      best_peak_code <= 8'd0;
      best_peak_lag  <= 9'd0;
      best_edge_lag  <= 9'd0;
    end else if (accept) begin
      best_valid     <= 1'b0;
      best_index     <= 6'd0;
      best_peak_mant <= 32'd0;
      best_peak_exp  <= 16'd0;
      best_peak_code <= 8'd0;
      best_peak_lag  <= 9'd0;
      best_edge_lag  <= 9'd0;
    end else if (record) begin
      last_index     <= hyp_index;
      last_peak_mant <= det_peak_mant;
      last_peak_exp  <= det_peak_exp;
      last_peak_code <= det_peak_code;
      last_peak_lag  <= det_peak_lag;
      last_edge_lag  <= det_edge_lag;
      if (better) begin
        best_valid     <= 1'b1;
        best_index     <= hyp_index;
        best_peak_mant <= det_peak_mant;
        best_peak_exp  <= det_peak_exp;
        best_peak_code <= det_peak_code;
        best_peak_lag  <= det_peak_lag;
        best_edge_lag  <= det_edge_lag;
      end
    end
  end

  // ==========================================================================
  // Cycle counters
  // ==========================================================================

  // The search counter reads k in cycle k after the start, and the
  // hypothesis counter reads the hypothesis length when its search ends.
  logic [19:0] search_cycle;
  logic [15:0] hyp_cycle;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      search_cycle   <= 20'd0;
      hyp_cycle      <= 16'd0;
      ref_cycles     <= 20'd0;
      hyp_cycles_max <= 16'd0;
    end else if (accept) begin
      search_cycle   <= 20'd1;
      hyp_cycle      <= 16'd0;
      ref_cycles     <= 20'd0;
      hyp_cycles_max <= 16'd0;
    end else begin
      search_cycle <= search_cycle + 20'd1;
      hyp_cycle    <= hyp_load ? 16'd2 : hyp_cycle + 16'd1;
      if (hyp_load && hyp_index == 6'd0) begin
        ref_cycles <= search_cycle;
      end
      if (record && hyp_cycle > hyp_cycles_max) begin
        hyp_cycles_max <= hyp_cycle;
      end
    end
  end

endmodule
