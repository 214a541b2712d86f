// ----------------------------------------------------------------------------
// xcor_fft_butterfly.sv  Radix-2 DIF butterfly datapath
// ----------------------------------------------------------------------------

module xcor_fft_butterfly #(
  parameter int FFT_WIDTH = 16
) (
  input  logic                        clk,

  // pre-add stage
  input  logic [31:0]                 x0,
  input  logic [31:0]                 x1,
  input  logic [1:0]                  shift,
  input  logic                        bypass,

  // multiply stage, one cycle later
  input  logic signed [FFT_WIDTH-1:0] cos_value,
  input  logic signed [FFT_WIDTH-1:0] sin_value,

  // four cycles after the pre-add
  output logic [31:0]                 y0,
  output logic [31:0]                 y1
);

  localparam int LOW     = FFT_WIDTH / 2;
  localparam int HIGH    = FFT_WIDTH - LOW;
  localparam int DROP    = 18 - FFT_WIDTH;
  localparam int SUM     = 2 * FFT_WIDTH;
  localparam int PRODUCT = 2 * FFT_WIDTH - 17;

  // ==========================================================================
  // Pre-add with block scaling
  // ==========================================================================

  // Two guard bits keep a shift of 1 or 2 exact here
  function automatic logic signed [17:0] align(input logic [15:0] value, input logic [1:0] amount);
    case (amount)
      2'd0:    align = {value, 2'b00};
      2'd1:    align = {value[15], value, 1'b0};
      default: align = {{2{value[15]}}, value};
    endcase
  endfunction

  logic signed [17:0] a_i;
  logic signed [17:0] a_q;
  logic signed [17:0] b_i;
  logic signed [17:0] b_q;

  assign a_i = align(x0[31:16], shift);
  assign a_q = align(x0[15:0], shift);
  assign b_i = align(x1[31:16], shift);
  assign b_q = align(x1[15:0], shift);

  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [17:0] diff_i;
  logic signed [17:0] diff_q;
  logic               bypass_1;

  always_ff @(posedge clk) begin
    sum_i    <= a_i + b_i;
    sum_q    <= a_q + b_q;
    diff_i   <= a_i - b_i;
    diff_q   <= a_q - b_q;
    bypass_1 <= bypass;
  end

  // ==========================================================================
  // Multiply, first half: partial products on the twiddle halves
  // ==========================================================================

  logic signed [17:0] sum_i_round;
  logic signed [17:0] sum_q_round;
  logic signed [17:0] diff_i_round;
  logic signed [17:0] diff_q_round;

  assign sum_i_round  = sum_i + 18'sd2;
  assign sum_q_round  = sum_q + 18'sd2;
  assign diff_i_round = diff_i + 18'sd2;
  assign diff_q_round = diff_q + 18'sd2;

  logic signed [FFT_WIDTH-1:0] d_i;
  logic signed [FFT_WIDTH-1:0] d_q;

  assign d_i = diff_i[17:DROP];
  assign d_q = diff_q[17:DROP];

  logic signed [HIGH-1:0] cos_high;
  logic signed [HIGH-1:0] sin_high;
  logic signed [LOW:0]    cos_low;
  logic signed [LOW:0]    sin_low;

  assign cos_high = cos_value[FFT_WIDTH-1:LOW];
  assign sin_high = sin_value[FFT_WIDTH-1:LOW];
  assign cos_low  = {1'b0, cos_value[LOW-1:0]};
  assign sin_low  = {1'b0, sin_value[LOW-1:0]};

  logic signed [FFT_WIDTH+HIGH-1:0] ic_high;
  logic signed [FFT_WIDTH+HIGH-1:0] qs_high;
  logic signed [FFT_WIDTH+HIGH-1:0] qc_high;
  logic signed [FFT_WIDTH+HIGH-1:0] is_high;
  logic signed [FFT_WIDTH+LOW:0]    ic_low;
  logic signed [FFT_WIDTH+LOW:0]    qs_low;
  logic signed [FFT_WIDTH+LOW:0]    qc_low;
  logic signed [FFT_WIDTH+LOW:0]    is_low;
  logic [15:0]                      y0_i_2;
  logic [15:0]                      y0_q_2;
  logic [15:0]                      through_i_2;
  logic [15:0]                      through_q_2;
  logic                             bypass_2;

  always_ff @(posedge clk) begin
    ic_high     <= d_i * cos_high;
    qs_high     <= d_q * sin_high;
    qc_high     <= d_q * cos_high;
    is_high     <= d_i * sin_high;
    ic_low      <= d_i * cos_low;
    qs_low      <= d_q * sin_low;
    qc_low      <= d_q * cos_low;
    is_low      <= d_i * sin_low;
    y0_i_2      <= sum_i_round[17:2];
    y0_q_2      <= sum_q_round[17:2];
    through_i_2 <= diff_i_round[17:2];
    through_q_2 <= diff_q_round[17:2];
    bypass_2    <= bypass_1;
  end

  // ==========================================================================
  // Multiply, second half: complex sum with the rounding constant
  // ==========================================================================

  localparam logic signed [SUM-1:0] HALF = SUM'(1) <<< (PRODUCT - 1);

  logic signed [SUM-1:0] real_sum;
  logic signed [SUM-1:0] imag_sum;

  assign real_sum = (SUM'(ic_high) <<< LOW) + SUM'(ic_low) + (SUM'(qs_high) <<< LOW) + SUM'(qs_low) + HALF;
  assign imag_sum = (SUM'(qc_high) <<< LOW) + SUM'(qc_low) - (SUM'(is_high) <<< LOW) - SUM'(is_low) + HALF;

  logic signed [SUM-1:0] real_3;
  logic signed [SUM-1:0] imag_3;
  logic [15:0]           y0_i_3;
  logic [15:0]           y0_q_3;
  logic [15:0]           through_i_3;
  logic [15:0]           through_q_3;
  logic                  bypass_3;

  always_ff @(posedge clk) begin
    real_3      <= real_sum;
    imag_3      <= imag_sum;
    y0_i_3      <= y0_i_2;
    y0_q_3      <= y0_q_2;
    through_i_3 <= through_i_2;
    through_q_3 <= through_q_2;
    bypass_3    <= bypass_2;
  end

  // ==========================================================================
  // Output select
  // ==========================================================================

  // Twiddle index 0 is unity and bypasses the multiplier. The last stage and
  // the first butterfly of every group stay exact.
  always_ff @(posedge clk) begin
    y0 <= {y0_i_3, y0_q_3};
    y1 <= bypass_3 ? {through_i_3, through_q_3} : {real_3[PRODUCT+15:PRODUCT], imag_3[PRODUCT+15:PRODUCT]};
  end

endmodule
