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

  logic        gclk;
  logic [31:0] freq_low;
  logic [31:0] freq_high;
  logic [31:0] rate;
  logic [31:0] jump_phase;
  logic [31:0] jump_freq;

  xcor_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load | jump | step),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Upper state moved 256 samples ahead in closed form:
  // phase + 256 f + 32,640 r and frequency + 256 r
  assign jump_phase = phase_high + {freq_high[23:0], 8'd0} + {rate[16:0], 15'd0} - {rate[24:0], 7'd0};
  assign jump_freq  = freq_high + {rate[23:0], 8'd0};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= 32'd0;
    end else if (load) begin
      rate <= load_rate;
    end
  end

  // State update, load before jump before step
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low  <= 32'd0;
      freq_low   <= 32'd0;
      phase_high <= 32'd0;
      freq_high  <= 32'd0;
    end else if (load) begin
      phase_high <= 32'd0;
      freq_high  <= load_freq;
    end else if (jump) begin
      phase_low  <= phase_high;
      freq_low   <= freq_high;
      phase_high <= jump_phase;
      freq_high  <= jump_freq;
    end else if (step) begin
      phase_low  <= phase_low + freq_low;
      freq_low   <= freq_low + rate;
      phase_high <= phase_high + freq_high;
      freq_high  <= freq_high + rate;
    end
  end

endmodule
