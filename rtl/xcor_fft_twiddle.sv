// ----------------------------------------------------------------------------
// xcor_fft_twiddle.sv  Twiddle table, one lookup per cycle
// ----------------------------------------------------------------------------

module xcor_fft_twiddle #(
  parameter int FFT_WIDTH = 16
) (
  input  logic                        clk,
  input  logic [7:0]                  index,
  input  logic                        inverse,
  output logic signed [FFT_WIDTH-1:0] cos_value,
  output logic signed [FFT_WIDTH-1:0] sin_value
);

  localparam int DROP  = 18 - FFT_WIDTH;
  localparam int ROUND = (1 << DROP) >> 1;
  localparam int LIMIT = (1 << (FFT_WIDTH - 1)) - 1;

  // ==========================================================================
  // Quarter wave, cos(2 pi k / 512) * 2^17 rounded half up
  // ==========================================================================

  function automatic logic [17:0] quarter_cos(input logic [7:0] angle);
    case (angle)
      8'd0  : quarter_cos = 18'd131072;
      8'd1  : quarter_cos = 18'd131062;
      8'd2  : quarter_cos = 18'd131033;
      8'd3  : quarter_cos = 18'd130983;
      8'd4  : quarter_cos = 18'd130914;
      8'd5  : quarter_cos = 18'd130825;
      8'd6  : quarter_cos = 18'd130717;
      8'd7  : quarter_cos = 18'd130589;
      8'd8  : quarter_cos = 18'd130441;
      8'd9  : quarter_cos = 18'd130273;
      8'd10 : quarter_cos = 18'd130086;
      8'd11 : quarter_cos = 18'd129880;
      8'd12 : quarter_cos = 18'd129653;
      8'd13 : quarter_cos = 18'd129408;
      8'd14 : quarter_cos = 18'd129142;
      8'd15 : quarter_cos = 18'd128858;
      8'd16 : quarter_cos = 18'd128553;
      8'd17 : quarter_cos = 18'd128230;
      8'd18 : quarter_cos = 18'd127887;
      8'd19 : quarter_cos = 18'd127525;
      8'd20 : quarter_cos = 18'd127144;
      8'd21 : quarter_cos = 18'd126744;
      8'd22 : quarter_cos = 18'd126324;
      8'd23 : quarter_cos = 18'd125886;
      8'd24 : quarter_cos = 18'd125428;
      8'd25 : quarter_cos = 18'd124952;
      8'd26 : quarter_cos = 18'd124457;
      8'd27 : quarter_cos = 18'd123943;
      8'd28 : quarter_cos = 18'd123410;
      8'd29 : quarter_cos = 18'd122859;
      8'd30 : quarter_cos = 18'd122289;
      8'd31 : quarter_cos = 18'd121701;
      8'd32 : quarter_cos = 18'd121095;
      8'd33 : quarter_cos = 18'd120470;
      8'd34 : quarter_cos = 18'd119827;
      8'd35 : quarter_cos = 18'd119166;
      8'd36 : quarter_cos = 18'd118488;
      8'd37 : quarter_cos = 18'd117791;
      8'd38 : quarter_cos = 18'd117077;
      8'd39 : quarter_cos = 18'd116345;
      8'd40 : quarter_cos = 18'd115595;
      8'd41 : quarter_cos = 18'd114828;
      8'd42 : quarter_cos = 18'd114044;
      8'd43 : quarter_cos = 18'd113243;
      8'd44 : quarter_cos = 18'd112424;
      8'd45 : quarter_cos = 18'd111589;
      8'd46 : quarter_cos = 18'd110737;
      8'd47 : quarter_cos = 18'd109868;
      8'd48 : quarter_cos = 18'd108982;
      8'd49 : quarter_cos = 18'd108081;
      8'd50 : quarter_cos = 18'd107162;
      8'd51 : quarter_cos = 18'd106228;
      8'd52 : quarter_cos = 18'd105278;
      8'd53 : quarter_cos = 18'd104312;
      8'd54 : quarter_cos = 18'd103330;
      8'd55 : quarter_cos = 18'd102333;
      8'd56 : quarter_cos = 18'd101320;
      8'd57 : quarter_cos = 18'd100292;
      8'd58 : quarter_cos = 18'd99249;
      8'd59 : quarter_cos = 18'd98191;
      8'd60 : quarter_cos = 18'd97118;
      8'd61 : quarter_cos = 18'd96030;
      8'd62 : quarter_cos = 18'd94929;
      8'd63 : quarter_cos = 18'd93812;
      8'd64 : quarter_cos = 18'd92682;
      8'd65 : quarter_cos = 18'd91538;
      8'd66 : quarter_cos = 18'd90379;
      8'd67 : quarter_cos = 18'd89208;
      8'd68 : quarter_cos = 18'd88023;
      8'd69 : quarter_cos = 18'd86824;
      8'd70 : quarter_cos = 18'd85613;
      8'd71 : quarter_cos = 18'd84388;
      8'd72 : quarter_cos = 18'd83151;
      8'd73 : quarter_cos = 18'd81902;
      8'd74 : quarter_cos = 18'd80640;
      8'd75 : quarter_cos = 18'd79366;
      8'd76 : quarter_cos = 18'd78079;
      8'd77 : quarter_cos = 18'd76782;
      8'd78 : quarter_cos = 18'd75472;
      8'd79 : quarter_cos = 18'd74152;
      8'd80 : quarter_cos = 18'd72820;
      8'd81 : quarter_cos = 18'd71477;
      8'd82 : quarter_cos = 18'd70123;
      8'd83 : quarter_cos = 18'd68759;
      8'd84 : quarter_cos = 18'd67384;
      8'd85 : quarter_cos = 18'd66000;
      8'd86 : quarter_cos = 18'd64605;
      8'd87 : quarter_cos = 18'd63201;
      8'd88 : quarter_cos = 18'd61787;
      8'd89 : quarter_cos = 18'd60364;
      8'd90 : quarter_cos = 18'd58931;
      8'd91 : quarter_cos = 18'd57490;
      8'd92 : quarter_cos = 18'd56041;
      8'd93 : quarter_cos = 18'd54582;
      8'd94 : quarter_cos = 18'd53116;
      8'd95 : quarter_cos = 18'd51641;
      8'd96 : quarter_cos = 18'd50159;
      8'd97 : quarter_cos = 18'd48669;
      8'd98 : quarter_cos = 18'd47172;
      8'd99 : quarter_cos = 18'd45668;
      8'd100: quarter_cos = 18'd44157;
      8'd101: quarter_cos = 18'd42639;
      8'd102: quarter_cos = 18'd41115;
      8'd103: quarter_cos = 18'd39585;
      8'd104: quarter_cos = 18'd38048;
      8'd105: quarter_cos = 18'd36506;
      8'd106: quarter_cos = 18'd34959;
      8'd107: quarter_cos = 18'd33406;
      8'd108: quarter_cos = 18'd31848;
      8'd109: quarter_cos = 18'd30285;
      8'd110: quarter_cos = 18'd28718;
      8'd111: quarter_cos = 18'd27147;
      8'd112: quarter_cos = 18'd25571;
      8'd113: quarter_cos = 18'd23991;
      8'd114: quarter_cos = 18'd22408;
      8'd115: quarter_cos = 18'd20822;
      8'd116: quarter_cos = 18'd19232;
      8'd117: quarter_cos = 18'd17640;
      8'd118: quarter_cos = 18'd16045;
      8'd119: quarter_cos = 18'd14447;
      8'd120: quarter_cos = 18'd12847;
      8'd121: quarter_cos = 18'd11246;
      8'd122: quarter_cos = 18'd9642;
      8'd123: quarter_cos = 18'd8037;
      8'd124: quarter_cos = 18'd6431;
      8'd125: quarter_cos = 18'd4824;
      8'd126: quarter_cos = 18'd3217;
      8'd127: quarter_cos = 18'd1608;
      8'd128: quarter_cos = 18'd0;
      default: quarter_cos = 18'd0;
    endcase
  endfunction

  // Narrower widths round the 18-bit entry. Unity is clamped to the largest
  // positive value because it only reaches the multiplier as sin at k = 128.
  function automatic logic signed [FFT_WIDTH-1:0] scaled(input logic [17:0] value);
    int rounded;
    rounded = (int'(value) + ROUND) >>> DROP;
    if (rounded > LIMIT) begin
      rounded = LIMIT;
    end
    return rounded[FFT_WIDTH-1:0];
  endfunction

  // ==========================================================================
  // Full tables, folded from the quarter wave
  // ==========================================================================

  logic signed [FFT_WIDTH-1:0] cos_table [256];
  logic signed [FFT_WIDTH-1:0] sin_table [256];

  for (genvar angle = 0; angle < 256; angle++) begin : g_table
    if (angle <= 128) begin : g_first
      assign cos_table[angle] = scaled(quarter_cos(8'(angle)));
      assign sin_table[angle] = scaled(quarter_cos(8'(128 - angle)));
    end else begin : g_second
      assign cos_table[angle] = -scaled(quarter_cos(8'(256 - angle)));
      assign sin_table[angle] = scaled(quarter_cos(8'(angle - 128)));
    end
  end

  // Conjugate twiddle for the inverse
  always_ff @(posedge clk) begin
    cos_value <= cos_table[index];
    sin_value <= inverse ? -sin_table[index] : sin_table[index];
  end

endmodule
