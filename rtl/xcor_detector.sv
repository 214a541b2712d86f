// ----------------------------------------------------------------------------
// xcor_detector.sv  Correlation peak and leading-edge search
// ----------------------------------------------------------------------------

module xcor_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // pass control and exponents
  input  logic               pass_start,
  input  logic [1:0]         pass_kind,
  input  logic [4:0]         pass_exponent,
  input  logic signed [7:0]  norm_exponent,

  // engine sink, inverse pass
  input  logic               snk_valid,
  input  logic [8:0]         snk_k0,
  input  logic [8:0]         snk_k1,
  input  logic [31:0]        snk_x0,
  input  logic [31:0]        snk_x1,

  // settings
  input  logic [7:0]         cfg_fraction,
  input  logic [7:0]         cfg_window,

  // leading-edge search
  input  logic               det_search_start,
  output logic               det_rd_en,
  output logic [7:0]         det_rd_row0,
  output logic [7:0]         det_rd_row1,
  input  logic [31:0]        det_rd_data0,
  input  logic [31:0]        det_rd_data1,

  // result
  output logic               det_search_done,
  output logic [31:0]        det_peak_mant,
  output logic [15:0]        det_peak_exp,
  output logic [7:0]         det_peak_code,
  output logic [8:0]         det_peak_lag,
  output logic [8:0]         det_edge_lag
);

  localparam logic signed [15:0] CODE_OFFSET = 16'sd32;

  logic gclk;
  logic take;

  assign take = snk_valid & (pass_kind == 2'd2);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       take_p1;
  logic       take_p2;
  logic       peak_first;
  logic [2:1] start_pipe;
  logic       issuing;
  logic [7:0] pairs_left;
  logic [5:1] read_pipe;
  logic       finish;
  logic       searching;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_p1         <= 1'b0;
      take_p2         <= 1'b0;
      peak_first      <= 1'b0;
      start_pipe      <= '0;
      issuing         <= 1'b0;
      pairs_left      <= 8'd0;
      read_pipe       <= '0;
      finish          <= 1'b0;
      searching       <= 1'b0;
      det_search_done <= 1'b0;
    end else begin
      take_p1 <= take;
      take_p2 <= take_p1;
      if (pass_start && pass_kind == 2'd2) begin
        peak_first <= 1'b1;
      end else if (take_p2) begin
        peak_first <= 1'b0;
      end

      // The peak is read two cycles after the start, when the last
      // delivery has passed the power stages
      start_pipe <= {start_pipe[1], det_search_start};
      if (start_pipe[2]) begin
        issuing    <= 1'b1;
        pairs_left <= 8'((9'(cfg_window) + 9'd1) >> 1);
      end else if (issuing) begin
        issuing    <= pairs_left != 8'd0;
        pairs_left <= pairs_left - 8'd1;
      end
      read_pipe <= {read_pipe[4:1], issuing};

      if (det_search_start) begin
        searching <= 1'b1;
      end else if (det_search_done) begin
        searching <= 1'b0;
      end
      finish          <= read_pipe[5] & ~read_pipe[4];
      det_search_done <= finish;
    end
  end

  xcor_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take | take_p1 | take_p2 | searching | det_search_start | det_search_done),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Powers, two per cycle, shared by the peak and the search
  // ==========================================================================

  localparam int SQUARE_ROWS = 16;
  localparam int POWER_ROWS  = 2 * SQUARE_ROWS;

  // Rows of x*x with the cross products folded: m*m over the ones'
  // complement magnitude m, plus 2m + 1 when x is negative
  function automatic logic [SQUARE_ROWS-1:0][31:0] square_rows(input logic [15:0] x);
    logic [14:0] m;
    logic [SQUARE_ROWS-1:0][31:0] rows;
    m = x[14:0] ^ {15{x[15]}};
    rows = '0;
    for (int i = 0; i < 15; i++) begin
      rows[0][2 * i] = m[i];
    end
    rows[1] = x[15] ? {16'd0, m, 1'b1} : 32'd0;
    for (int i = 0; i < 14; i++) begin
      rows[2 + i] = m[i] ? (32'(m >> (i + 1)) << (2 * i + 2)) : 32'd0;
    end
    return rows;
  endfunction

  // Three-to-two reduction down to a sum and a carry row
  function automatic logic [1:0][31:0] compress(input logic [POWER_ROWS-1:0][31:0] rows);
    logic [POWER_ROWS-1:0][31:0] work;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int          count;
    int          next;
    work  = rows;
    count = POWER_ROWS;
    for (int level = 0; level < 8; level++) begin
      if (count > 2) begin
        next = 0;
        for (int r = 0; r < POWER_ROWS; r += 3) begin
          if (r + 2 < count) begin
            a = work[r];
            b = work[r + 1];
            c = work[r + 2];
            work[next]     = a ^ b ^ c;
            work[next + 1] = ((a & b) | (a & c) | (b & c)) << 1;
            next += 2;
          end else if (r < count) begin
            work[next] = work[r];
            if (r + 1 < count) begin
              work[next + 1] = work[r + 1];
            end
            next += count - r;
          end
        end
        count = next;
      end
    end
    return work[1:0];
  endfunction

  logic [31:0]        even_word;
  logic [31:0]        odd_word;
  logic [5:1]         swap_pipe;
  logic [31:0]        even_power;
  logic [31:0]        odd_power;
  logic [1:0][31:0]   partial0;
  logic [1:0][31:0]   partial1;
  logic [31:0]        power0;
  logic [31:0]        power1;
  logic [8:0]         k0_p1;
  logic [8:0]         k1_p1;
  logic [8:0]         k0_p2;
  logic [8:0]         k1_p2;

  // During the search the banks go straight in and the powers are swapped
  // afterwards, which keeps the bank choice out of the multiplier stage
  assign even_word = searching ? det_rd_data0 : snk_x0;
  assign odd_word  = searching ? det_rd_data1 : snk_x1;

  // I*I + Q*Q as carry-save rows, then one carry-propagate add
  always_ff @(posedge gclk) begin
    partial0 <= compress({square_rows(even_word[15:0]), square_rows(even_word[31:16])});
    partial1 <= compress({square_rows(odd_word[15:0]), square_rows(odd_word[31:16])});
    k0_p1    <= snk_k0;
    k1_p1    <= snk_k1;
  end

  always_ff @(posedge gclk) begin
    power0 <= partial0[0] + partial0[1];
    power1 <= partial1[0] + partial1[1];
    k0_p2  <= k0_p1;
    k1_p2  <= k1_p1;
  end

  // ==========================================================================
  // Peak over the inverse deliveries
  // ==========================================================================

  // Candidates in delivery order: the peak, then k0, then k1. A later one
  // must be strictly greater, so the first delivered wins a tie.
  logic [31:0]       peak_power;
  logic [8:0]        peak_lag;
  logic              above0;
  logic              above1;
  logic              odd_over_even;
  logic              pick1;
  logic              pick0;
  logic signed [8:0] total_exponent;

  assign above0        = peak_first | (power0 > peak_power);
  assign above1        = peak_first | (power1 > peak_power);
  assign odd_over_even = power1 > power0;
  assign pick1         = above1 & odd_over_even;
  assign pick0         = above0 & ~pick1;

  always_ff @(posedge gclk) begin
    if (take_p2 && pick1) begin
      peak_power <= power1;
      peak_lag   <= k1_p2;
    end else if (take_p2 && pick0) begin
      peak_power <= power0;
      peak_lag   <= k0_p2;
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      total_exponent <= 9'(norm_exponent) + 9'(pass_exponent);
    end
  end

  // ==========================================================================
  // Mantissa, exponent and code
  // ==========================================================================

  logic [4:0]         msb;
  logic               power_zero;
  logic [31:0]        mantissa;
  logic signed [15:0] exponent;
  logic signed [15:0] code_exponent;
  logic [7:0]         code;

  always_comb begin
    msb = 5'd0;
    for (int b = 0; b < 32; b++) begin
      if (peak_power[b]) begin
        msb = 5'(b);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_pipe[2]) begin
      power_zero <= peak_power == 32'd0;
      mantissa   <= peak_power << (5'd31 - msb);
      exponent   <= (16'(total_exponent) <<< 1) + 16'(msb);
    end
  end

  // Six bits of exponent above the offset and two bits of mantissa after the
  // leading one; 12-bit inputs from a few LSB to full scale give exponents
  // of about 35 to 88, which stay inside the code range
  assign code_exponent = exponent - CODE_OFFSET;

  always_comb begin
    if (power_zero || code_exponent < 16'sd0) begin
      code = 8'd0;
    end else if (code_exponent > 16'sd63) begin
      code = 8'd255;
    end else begin
      code = {code_exponent[5:0], mantissa[30:29]};
    end
  end

  // ==========================================================================
  // Leading-edge search
  // ==========================================================================

  logic [8:0]  window_start;
  logic [7:0]  pair;
  logic [7:0]  reversed;
  logic        parity;
  logic [8:0]  even_distance;
  logic [8:0]  odd_distance;
  logic [7:0]  pair_pipe [1:5];
  logic        even_inside [1:5];
  logic        odd_inside [1:5];
  logic [8:0]         fraction_rest;
  logic [2:0]         digits_left;
  logic [2:0]         digit;
  logic [35:0]        digit_magnitude;
  logic signed [36:0] addend;
  logic               addend_negative;
  logic signed [36:0] scaled_sum;
  logic signed [36:0] product;
  logic [31:0]        threshold;
  logic        found;
  logic [8:0]  edge_lag;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      reversed[b] = pair[7 - b];
    end
  end

  assign parity        = ^pair;
  assign even_distance = {pair, 1'b0} - window_start;
  assign odd_distance  = {pair, 1'b1} - window_start;

  // Threshold = peak power x fraction / 256, one radix-4 Booth digit of the
  // fraction per cycle on 4 x power, so five right shifts by 2 leave the
  // quotient. The last digit lands in the cycle before the first comparison.
  assign digit = start_pipe[2] ? {cfg_fraction[1:0], 1'b0} : fraction_rest[2:0];

  always_comb begin
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: digit_magnitude = {2'b00, peak_power, 2'b00};
      3'b011, 3'b100:                 digit_magnitude = {1'b0, peak_power, 3'b000};
      default:                        digit_magnitude = 36'd0;
    endcase
  end

  assign scaled_sum = product + addend + 37'(addend_negative);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      digits_left <= 3'd0;
    end else if (start_pipe[2]) begin
      digits_left <= 3'd5;
    end else if (digits_left != 3'd0) begin
      digits_left <= digits_left - 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (start_pipe[2]) begin
      fraction_rest <= {2'b00, cfg_fraction[7:1]};
    end else begin
      fraction_rest <= fraction_rest >> 2;
    end
    addend          <= $signed({digit[2], digit_magnitude ^ {36{digit[2]}}});
    addend_negative <= digit[2];
    if (start_pipe[2]) begin
      product <= 37'sd0;
    end else if (digits_left != 3'd0) begin
      product <= scaled_sum >>> 2;
    end
  end

  assign threshold = product[31:0];

  assign even_power = swap_pipe[5] ? power1 : power0;
  assign odd_power  = swap_pipe[5] ? power0 : power1;

  // Pair counter from the pair holding the window start
  always_ff @(posedge gclk) begin
    if (start_pipe[2]) begin
      window_start <= peak_lag - {1'b0, cfg_window};
      pair         <= 8'((peak_lag - {1'b0, cfg_window}) >> 1);
    end else if (issuing) begin
      pair <= pair + 8'd1;
    end
  end

  // Read of the pair: time t lies at index bitrev9(t), bank parity, row index[8:1]
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      det_rd_en <= 1'b0;
    end else begin
      det_rd_en <= issuing;
    end
  end

  always_ff @(posedge gclk) begin
    det_rd_row0  <= parity ? {1'b1, reversed[7:1]} : {1'b0, reversed[7:1]};
    det_rd_row1  <= parity ? {1'b0, reversed[7:1]} : {1'b1, reversed[7:1]};
    swap_pipe    <= {swap_pipe[4:1], parity};
    pair_pipe[1] <= pair;
    even_inside[1] <= even_distance <= {1'b0, cfg_window};
    odd_inside[1]  <= odd_distance <= {1'b0, cfg_window};
    for (int s = 2; s <= 5; s++) begin
      pair_pipe[s]   <= pair_pipe[s - 1];
      even_inside[s] <= even_inside[s - 1];
      odd_inside[s]  <= odd_inside[s - 1];
    end
  end

  // First pair in time order with a power at or above the threshold
  always_ff @(posedge gclk) begin
    if (start_pipe[2]) begin
      found    <= 1'b0;
      edge_lag <= peak_lag;
    end else if (read_pipe[5] && !found) begin
      if (even_inside[5] && even_power >= threshold) begin
        found    <= 1'b1;
        edge_lag <= {pair_pipe[5], 1'b0};
      end else if (odd_inside[5] && odd_power >= threshold) begin
        found    <= 1'b1;
        edge_lag <= {pair_pipe[5], 1'b1};
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      det_peak_mant <= 32'd0;
      det_peak_exp  <= 16'd0;
      det_peak_code <= 8'd0;
      det_peak_lag  <= 9'd0;
      det_edge_lag  <= 9'd0;
    end else if (finish) begin
      det_peak_mant <= mantissa;
      det_peak_exp  <= power_zero ? 16'h8000 : exponent;
      det_peak_code <= code;
      det_peak_lag  <= peak_lag;
      det_edge_lag  <= edge_lag;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(det_search_start && searching))
        else $error("search start while a search runs");
      assert (!(det_search_start && take))
        else $error("search start during an inverse delivery");
    end
  end

endmodule
