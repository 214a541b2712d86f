// ----------------------------------------------------------------------------
// xcor_nco.sv  Second-order NCO with states for n and n+256
// ----------------------------------------------------------------------------

module xcor_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic [31:0] load_freq,
  input  logic [31:0] load_rate,
  input  logic        jump,
  input  logic        step,

  output logic [31:0] phase_low,
  output logic [31:0] phase_high
);

  // The two states share one phase adder and one frequency adder. A step
  // updates the lower state and swaps the two, and a second update in the
  // next cycle swaps them back, so both outputs are correct in the step
  // cycle and exchanged in the cycle after it. A step therefore must not
  // follow a step or a jump directly.

  logic        gclk;
  logic        step_second;
  logic        jump_second;
  logic [31:0] freq_low;
  logic [31:0] freq_high;
  logic [31:0] rate;
  logic [31:0] phase_left;
  logic [31:0] phase_right;
  logic [31:0] freq_left;
  logic [31:0] freq_right;
  logic [31:0] phase_sum;
  logic [31:0] freq_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_second <= 1'b0;
      jump_second <= 1'b0;
    end else begin
      step_second <= step & ~load;
      jump_second <= jump & ~load;
    end
  end

  xcor_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load | jump | step | jump_second | step_second),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Shared adders
  // ==========================================================================

  // The jump moves the upper state 256 samples ahead in two cycles:
  // phase + 256 f, then + 32,640 r, with 32,640 r = (r << 15) - (r << 7)
  // formed in the first cycle and parked in the lower frequency register.
  // Frequency + 256 r follows in the second cycle.
  assign phase_left  = (jump | jump_second) ? phase_high : phase_low;
  assign phase_right = jump ? {freq_high[23:0], 8'd0} : freq_low;
  assign phase_sum   = phase_left + phase_right;

  always_comb begin
    if (jump) begin
      freq_left  = {rate[16:0], 15'd0};
      freq_right = ~{rate[24:0], 7'd0};
    end else if (jump_second) begin
      freq_left  = freq_high;
      freq_right = {rate[23:0], 8'd0};
    end else begin
      freq_left  = freq_low;
      freq_right = rate;
    end
  end

  assign freq_sum = freq_left + freq_right + 32'(jump);

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= 32'd0;
    end else if (load) begin
      rate <= load_rate;
    end
  end

  // Load clears the upper phase; the lower state is refilled by the jump
  // that starts every block
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low  <= 32'd0;
      freq_low   <= 32'd0;
      phase_high <= 32'd0;
      freq_high  <= 32'd0;
    end else if (load) begin
      phase_high <= 32'd0;
      freq_high  <= load_freq;
    end else begin
      if (!jump_second) begin
        phase_low <= phase_high;
      end
      phase_high <= phase_sum;
      freq_low   <= jump ? freq_sum : freq_high;
      if (!jump) begin
        freq_high <= freq_sum;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(step && (step_second || jump_second)))
        else $error("NCO step right after a step or a jump");
    end
  end

endmodule
