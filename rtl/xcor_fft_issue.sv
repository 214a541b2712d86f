// ----------------------------------------------------------------------------
// xcor_fft_issue.sv  FFT butterfly issue, hold and read addressing
// ----------------------------------------------------------------------------

module xcor_fft_issue (
  input  logic       clk,
  input  logic       rst_n,

  // pass control
  input  logic       pass_start,
  input  logic [1:0] pass_kind,
  input  logic       seq_stop,
  input  logic       comb_busy,
  output logic       pass_active,
  output logic       pass_done,

  // issue decision
  output logic       issue_fire,
  output logic       issue_hold,
  output logic [3:0] issue_stage,
  output logic [7:0] issue_bfly,

  // address stage
  output logic       rd_en,
  output logic [7:0] rd_row0,
  output logic [7:0] rd_row1,
  output logic       addr_valid,
  output logic       addr_fused,
  output logic       addr_last,
  output logic       addr_first,
  output logic       addr_swap,
  output logic [7:0] addr_twiddle
);

  localparam logic [1:0] KIND_INVERSE = 2'd2;

  // Hold cycles after the last butterfly of a stage. Stage 1 writes at
  // issue + 12 and the other stages at issue + 7. The pass ends at issue + 9,
  // one cycle after the second A bin, and a stop drains for 12 cycles.
  localparam logic [3:0] WAIT_FUSED = 4'd11;
  localparam logic [3:0] WAIT_STAGE = 4'd6;
  localparam logic [3:0] WAIT_PASS  = 4'd8;
  localparam logic [3:0] WAIT_STOP  = 4'd11;

  // ==========================================================================
  // Issue-side state
  // ==========================================================================

  logic       kind_valid;
  logic       issuing;
  logic [1:0] kind;
  logic [3:0] stage;
  logic [7:0] bfly;
  logic [3:0] wait_count;
  logic       waiting;
  logic       pace;
  logic       half_rate;
  logic       comb_gate;
  logic       comb_busy_q;
  logic       stage_end;
  logic       stop_now;
  logic [3:0] wait_next;

  // The hold is an OR of flops. It settles one gate level after the clock
  // and leaves the rest of the cycle to its fanout into the enables below.
  logic hold_any;
  assign hold_any = waiting | pace | (comb_gate & comb_busy_q) | seq_stop;

  assign issue_hold  = issuing & hold_any;
  assign issue_fire  = issuing & ~hold_any;
  assign issue_stage = stage;
  assign issue_bfly  = bfly;
  assign pass_active = kind_valid;
  assign pass_done   = kind_valid & ~issuing & ~waiting;

  assign stage_end = (bfly == 8'hFF);
  assign stop_now  = issuing & seq_stop;

  always_comb begin
    wait_next = wait_count;
    if (issue_fire && stage_end) begin
      if (stage == 4'd1) begin
        wait_next = WAIT_FUSED;
      end else if (stage == 4'd9) begin
        wait_next = WAIT_PASS;
      end else begin
        wait_next = WAIT_STAGE;
      end
    end else if (stop_now) begin
      wait_next = WAIT_STOP;
    end else if (waiting) begin
      wait_next = wait_count - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_valid  <= 1'b0;
      issuing     <= 1'b0;
      kind        <= 2'd0;
      stage       <= 4'd0;
      bfly        <= 8'd0;
      wait_count  <= 4'd0;
      waiting     <= 1'b0;
      pace        <= 1'b0;
      half_rate   <= 1'b0;
      comb_gate   <= 1'b0;
      comb_busy_q <= 1'b0;
    end else begin
      comb_busy_q <= comb_busy;
      if (pass_start) begin
        kind_valid <= 1'b1;
        issuing    <= 1'b1;
        kind       <= pass_kind;
        stage      <= 4'd1;
        bfly       <= 8'd0;
        wait_count <= 4'd0;
        waiting    <= 1'b0;
        pace       <= 1'b0;
        half_rate  <= (pass_kind != KIND_INVERSE);
        comb_gate  <= (pass_kind == KIND_INVERSE);
      end else begin
        wait_count <= wait_next;
        waiting    <= (wait_next != 4'd0);
        pace       <= issue_fire & half_rate & ~stage_end;

        if (issue_fire) begin
          bfly      <= bfly + 8'd1;
          comb_gate <= 1'b0;
        end

        if (issue_fire && stage_end) begin
          stage     <= stage + 4'd1;
          half_rate <= (stage == 4'd8) && (kind != KIND_INVERSE);
        end

        if ((issue_fire && stage_end && stage == 4'd9) || stop_now) begin
          issuing <= 1'b0;
        end

        if (pass_done) begin
          kind_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read addresses of the butterfly at the counters
  // ==========================================================================

  // Stage s pairs indices that differ in bit 9 - s. The first index is the
  // counter with a zero inserted there, the twiddle index is the part of the
  // counter below that bit moved up by s - 1.
  logic [7:0] low_mask;
  logic [8:0] span;
  logic [8:0] index0;
  logic [8:0] index1;
  logic [7:0] twiddle;
  logic       swap;

  always_comb begin
    low_mask = 8'hFF >> (stage - 4'd1);
    span     = 9'h100 >> (stage - 4'd1);
    index0   = {bfly & ~low_mask, 1'b0} | {1'b0, bfly & low_mask};
    index1   = index0 | span;
    twiddle  = (bfly & low_mask) << (stage - 4'd1);
    swap     = ^bfly;
  end

  // ==========================================================================
  // Address stage
  // ==========================================================================

  // These load every cycle, held or not. A held read is harmless because
  // only addr_valid carries the decision into the pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_valid <= 1'b0;
      rd_en      <= 1'b0;
    end else begin
      addr_valid <= issue_fire;
      rd_en      <= issuing & (stage != 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    rd_row0      <= swap ? index1[8:1] : index0[8:1];
    rd_row1      <= swap ? index0[8:1] : index1[8:1];
    addr_fused   <= (stage == 4'd1);
    addr_last    <= (stage == 4'd9);
    addr_first   <= (bfly == 8'd0);
    addr_swap    <= swap;
    addr_twiddle <= twiddle;
  end

endmodule
