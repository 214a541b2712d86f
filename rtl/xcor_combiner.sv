// ----------------------------------------------------------------------------
// xcor_combiner.sv  Cross-spectrum accumulation and inverse source
// ----------------------------------------------------------------------------

module xcor_combiner (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // pass control
  input  logic              pass_start,
  input  logic [1:0]        pass_kind,
  input  logic [1:0]        pass_block,
  input  logic [4:0]        pass_exponent,
  input  logic [4:0]        a_exponent,

  // engine sink, B passes
  input  logic              snk_valid,
  input  logic [8:0]        snk_k0,
  input  logic [8:0]        snk_k1,
  input  logic [31:0]       snk_x0,
  input  logic [31:0]       snk_x1,

  // A bins from the burst store
  output logic              comb_rd,
  output logic [1:0]        comb_block,
  output logic [8:0]        comb_addr,
  input  logic [3:0][63:0]  bs_rdata,

  // engine source, inverse pass
  input  logic              src_req,
  input  logic [7:0]        src_index,
  output logic              src_valid,
  output logic [31:0]       src_x0,
  output logic [31:0]       src_x1,

  output logic              comb_busy,
  output logic signed [7:0] norm_exponent
);

  logic gclk;
  logic take;
  logic load;

  assign take = snk_valid & (pass_kind == 2'd1);
  assign load = src_req & (pass_kind == 2'd2) & ~comb_busy;

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  // One bit per stage: input, second bin, three delays to the A bin,
  // two multiply stages, shift, add and write, magnitude, normalization
  logic        input_valid;
  logic        second;
  logic [3:1]  delay_valid;
  logic        m1_valid;
  logic        m2_valid;
  logic        shift_valid;
  logic        write_valid;
  logic        magnitude_valid;
  logic        first_pending;
  logic        exponent_valid;
  logic [3:1]  load_pipe;
  logic        read_valid;
  logic        dout_valid;
  logic        data_valid;
  logic        bin_valid;

  assign bin_valid = input_valid | second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid     <= 1'b0;
      second          <= 1'b0;
      delay_valid     <= '0;
      m1_valid        <= 1'b0;
      m2_valid        <= 1'b0;
      shift_valid     <= 1'b0;
      write_valid     <= 1'b0;
      magnitude_valid <= 1'b0;
      first_pending   <= 1'b0;
      exponent_valid  <= 1'b0;
      comb_busy       <= 1'b0;
      load_pipe       <= '0;
      read_valid      <= 1'b0;
      dout_valid      <= 1'b0;
      data_valid      <= 1'b0;
      src_valid       <= 1'b0;
    end else begin
      input_valid     <= take;
      second          <= input_valid;
      delay_valid     <= {delay_valid[2:1], bin_valid};
      m1_valid        <= delay_valid[3];
      m2_valid        <= m1_valid;
      shift_valid     <= m2_valid;
      write_valid     <= shift_valid;
      magnitude_valid <= write_valid;
      exponent_valid  <= take & first_pending;
      if (pass_start) begin
        first_pending <= pass_kind == 2'd1;
      end else if (take) begin
        first_pending <= 1'b0;
      end
      comb_busy <= take | bin_valid | (|delay_valid) | m1_valid | m2_valid
                 | shift_valid | write_valid | magnitude_valid;
      load_pipe  <= {load_pipe[2:1], load};
      read_valid <= load_pipe[3];
      dout_valid <= read_valid;
      data_valid <= dout_valid;
      src_valid  <= data_valid;
    end
  end

  xcor_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take | comb_busy | load | (|load_pipe) | read_valid | dout_valid | data_valid | src_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Exponent alignment, fixed for the pass at its first bin
  // ==========================================================================

  logic [5:0]  product_exponent;
  logic [6:0]  acc_exponent;
  logic [6:0]  target_exponent;
  logic [6:0]  new_exponent;
  logic [6:0]  acc_difference;
  logic [6:0]  product_difference;
  logic [4:0]  acc_shift;
  logic [4:0]  product_shift;
  logic        block_zero;

  assign target_exponent    = {1'b0, product_exponent} + 7'd3;
  assign new_exponent       = (block_zero || target_exponent > acc_exponent) ? target_exponent : acc_exponent;
  assign acc_difference     = new_exponent - acc_exponent;
  assign product_difference = new_exponent - {1'b0, product_exponent};

  always_ff @(posedge gclk) begin
    if (take) begin
      product_exponent <= a_exponent + pass_exponent;
      block_zero       <= pass_block == 2'd0;
    end
  end

  // Shifts saturate at 31
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_exponent  <= 7'd0;
      acc_shift     <= 5'd0;
      product_shift <= 5'd0;
    end else if (exponent_valid) begin
      acc_exponent  <= new_exponent;
      acc_shift     <= acc_difference > 7'd31 ? 5'd31 : acc_difference[4:0];
      product_shift <= product_difference > 7'd31 ? 5'd31 : product_difference[4:0];
    end
  end

  // ==========================================================================
  // Bins in, one per cycle, and A bin requests
  // ==========================================================================

  logic [8:0]  k0_in;
  logic [8:0]  k1_in;
  logic [31:0] x0_in;
  logic [31:0] x1_in;
  logic [8:0]  bin_index;
  logic [31:0] bin_value;
  logic [8:0]  delay_index [1:3];
  logic [31:0] delay_value [1:3];
  logic [1:0]  block_in;
  logic [1:0]  delay_block [1:3];

  always_ff @(posedge gclk) begin
    if (take) begin
      block_in <= pass_block;
      k0_in <= snk_k0;
      k1_in <= snk_k1;
      x0_in <= snk_x0;
      x1_in <= snk_x1;
    end
  end

  assign bin_index = second ? k1_in : k0_in;
  assign bin_value = second ? x1_in : x0_in;

  assign comb_rd    = bin_valid;
  assign comb_block = block_in;
  assign comb_addr  = bin_index;

  // B bin waits three cycles for its A bin
  always_ff @(posedge gclk) begin
    delay_block[1] <= block_in;
    delay_index[1] <= bin_index;
    delay_value[1] <= bin_value;
    delay_block[2] <= delay_block[1];
    delay_index[2] <= delay_index[1];
    delay_value[2] <= delay_value[1];
    delay_block[3] <= delay_block[2];
    delay_index[3] <= delay_index[2];
    delay_value[3] <= delay_value[2];
  end

  // ==========================================================================
  // B times conjugate A, two stages
  // ==========================================================================

  localparam int PRODUCT_ROWS = 17;

  // Radix-4 Booth rows of one 16 x 16 product, recoded on the early operand
  // (the B bin). Each row carries an inverted sign bit in place of its sign
  // extension; the constant row takes the offsets and the negation carries.
  function automatic logic [7:0][32:0] booth_rows(input logic [15:0] multiplicand,
                                                  input logic [15:0] multiplier,
                                                  input logic        negate);
    logic [16:0]      triplets;
    logic [2:0]       digit;
    logic             negative;
    logic [16:0]      magnitude;
    logic [17:0]      row;
    logic [7:0][32:0] rows;
    triplets = {multiplier, 1'b0};
    for (int k = 0; k < 8; k++) begin
      digit = triplets[2 * k +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[15], multiplicand};
        3'b011, 3'b100:                 magnitude = {multiplicand, 1'b0};
        default:                        magnitude = 17'd0;
      endcase
      negative = digit[2] ^ negate;
      row      = {~(magnitude[16] ^ negative), magnitude ^ {17{negative}}};
      rows[k]  = 33'(row) << (2 * k);
    end
    return rows;
  endfunction

  function automatic logic [32:0] booth_constant(input logic [15:0] first_multiplier,
                                                 input logic        first_negate,
                                                 input logic [15:0] second_multiplier,
                                                 input logic        second_negate);
    logic [16:0] first_triplets;
    logic [16:0] second_triplets;
    logic [32:0] constant;
    first_triplets  = {first_multiplier, 1'b0};
    second_triplets = {second_multiplier, 1'b0};
    constant = '0;
    for (int k = 0; k < 8; k++) begin
      constant = constant + (33'(first_triplets[2 * k + 2] ^ first_negate) << (2 * k))
                          + (33'(second_triplets[2 * k + 2] ^ second_negate) << (2 * k))
                          - (33'd2 << (2 * k + 17));
    end
    return constant;
  endfunction

  // Three-to-two reduction down to a sum and a carry row
  function automatic logic [1:0][32:0] compress(input logic [PRODUCT_ROWS-1:0][32:0] rows);
    logic [PRODUCT_ROWS-1:0][32:0] work;
    logic [32:0] a;
    logic [32:0] b;
    logic [32:0] c;
    int          count;
    int          next;
    work  = rows;
    count = PRODUCT_ROWS;
    for (int level = 0; level < 6; level++) begin
      if (count > 2) begin
        next = 0;
        for (int r = 0; r < PRODUCT_ROWS; r += 3) begin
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

  logic [63:0]        a_word;
  logic [31:0]        a_bin;
  logic [15:0]        a_i;
  logic [15:0]        a_q;
  logic [15:0]        b_i;
  logic [15:0]        b_q;
  logic [1:0][32:0]   partial_re;
  logic [1:0][32:0]   partial_im;
  logic [8:0]         m1_index;
  logic [8:0]         m2_index;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  // The next B pass can start while this one drains, so the A word follows
  // the block of its own request
  assign a_word = bs_rdata[delay_block[3]];
  assign a_bin  = a_word[63:32];
  assign a_i    = a_bin[31:16];
  assign a_q    = a_bin[15:0];
  assign b_i    = delay_value[3][31:16];
  assign b_q    = delay_value[3][15:0];

  // Real part bi*ai + bq*aq, imaginary part bq*ai - bi*aq, each as one
  // carry-save sum; the minus is taken on the Booth digits of bi
  always_ff @(posedge gclk) begin
    partial_re <= compress({booth_constant(b_i, 1'b0, b_q, 1'b0),
                            booth_rows(a_q, b_q, 1'b0),
                            booth_rows(a_i, b_i, 1'b0)});
    partial_im <= compress({booth_constant(b_q, 1'b0, b_i, 1'b1),
                            booth_rows(a_q, b_i, 1'b1),
                            booth_rows(a_i, b_q, 1'b0)});
    m1_index   <= delay_index[3];
  end

  always_ff @(posedge gclk) begin
    product_re <= partial_re[0] + partial_re[1];
    product_im <= partial_im[0] + partial_im[1];
    m2_index   <= m1_index;
  end

  // ==========================================================================
  // Read-modify-write of the sums
  // ==========================================================================

  logic               acc_a_men;
  logic [8:0]         acc_a_addr;
  logic               acc_b_men;
  logic               acc_b_wen;
  logic               acc_b_ren;
  logic [8:0]         acc_b_addr;
  logic [31:0]        acc_b_re;
  logic [31:0]        acc_b_im;
  logic [31:0]        re_a_dout;
  logic [31:0]        im_a_dout;
  logic [31:0]        re_b_dout;
  logic [31:0]        im_b_dout;
  logic [31:0]        re_a_data;
  logic [31:0]        im_a_data;
  logic [31:0]        re_b_data;
  logic [31:0]        im_b_data;
  logic [7:0]         load_index [1:3];
  logic               acc_keep;
  logic signed [31:0] acc_re_shifted;
  logic signed [31:0] acc_im_shifted;
  logic signed [31:0] product_re_shifted;
  logic signed [31:0] product_im_shifted;
  logic [8:0]         shift_index;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  // Inverse reads wait three cycles, so that the data meet the seven-cycle
  // source latency
  always_ff @(posedge gclk) begin
    load_index[1] <= src_index;
    load_index[2] <= load_index[1];
    load_index[3] <= load_index[2];
  end

  // Port A reads a sum three cycles after its bin request, or bin n of the
  // inverse; port B writes, or reads bin n+256 of the inverse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_a_men <= 1'b0;
      acc_b_men <= 1'b0;
      acc_b_wen <= 1'b0;
      acc_b_ren <= 1'b0;
    end else begin
      acc_a_men <= (delay_valid[2] & ~block_zero) | load_pipe[3];
      acc_b_men <= shift_valid | load_pipe[3];
      acc_b_wen <= shift_valid;
      acc_b_ren <= load_pipe[3];
    end
  end

  always_ff @(posedge gclk) begin
    acc_a_addr <= load_pipe[3] ? {1'b0, load_index[3]} : delay_index[2];
    acc_b_addr <= load_pipe[3] ? {1'b1, load_index[3]} : shift_index;
    acc_b_re   <= sum_re[31:0];
    acc_b_im   <= sum_im[31:0];
  end

  xcor_sram_tp512x32 u_acc_re (
    .clk    (clk),
    .a_men  (acc_a_men),
    .a_ren  (acc_a_men),
    .a_addr (acc_a_addr),
    .a_dout (re_a_dout),
    .b_men  (acc_b_men),
    .b_wen  (acc_b_wen),
    .b_ren  (acc_b_ren),
    .b_addr (acc_b_addr),
    .b_din  (acc_b_re),
    .b_dout (re_b_dout)
  );

  xcor_sram_tp512x32 u_acc_im (
    .clk    (clk),
    .a_men  (acc_a_men),
    .a_ren  (acc_a_men),
    .a_addr (acc_a_addr),
    .a_dout (im_a_dout),
    .b_men  (acc_b_men),
    .b_wen  (acc_b_wen),
    .b_ren  (acc_b_ren),
    .b_addr (acc_b_addr),
    .b_din  (acc_b_im),
    .b_dout (im_b_dout)
  );

  // Read data captured at the macros
  always_ff @(posedge gclk) begin
    re_a_data <= re_a_dout;
    im_a_data <= im_a_dout;
    re_b_data <= re_b_dout;
    im_b_data <= im_b_dout;
  end

  // Alignment; block 0 ignores the old sum
  always_ff @(posedge gclk) begin
    acc_keep <= ~block_zero;
  end

  always_ff @(posedge gclk) begin
    acc_re_shifted     <= acc_keep ? $signed(re_a_data) >>> acc_shift : 32'sd0;
    acc_im_shifted     <= acc_keep ? $signed(im_a_data) >>> acc_shift : 32'sd0;
    product_re_shifted <= 32'(product_re >>> product_shift);
    product_im_shifted <= 32'(product_im >>> product_shift);
    shift_index        <= m2_index;
  end

  assign sum_re = acc_re_shifted + product_re_shifted;
  assign sum_im = acc_im_shifted + product_im_shifted;

  // ==========================================================================
  // Largest magnitude and normalization shift
  // ==========================================================================

  // Only the bit length of the largest magnitude is needed, and the OR of
  // all magnitudes has the same bit length, so no comparator is used
  logic [31:0]       magnitude_re;
  logic [31:0]       magnitude_im;
  logic [31:0]       magnitude;
  logic [5:0]        bit_length;
  logic signed [6:0] nrm;

  // Bit length of |x| without a carry chain. For negative x, ~x = |x| - 1
  // has the same bit length unless ~x is a run of low ones (x = -2^k), and
  // then ~x shifted up with a one below has it.
  function automatic logic [31:0] length_equivalent(input logic [31:0] value);
    logic [31:0] inverted;
    logic        low_ones;
    inverted = ~value;
    low_ones = ~|({1'b0, inverted[31:1]} & ~inverted);
    if (!value[31]) begin
      return value;
    end else if (low_ones) begin
      return {inverted[30:0], 1'b1};
    end else begin
      return inverted;
    end
  endfunction

  assign magnitude_re = length_equivalent(acc_b_re);
  assign magnitude_im = length_equivalent(acc_b_im);

  always_ff @(posedge gclk) begin
    if (exponent_valid) begin
      magnitude <= 32'd0;
    end else if (write_valid) begin
      magnitude <= magnitude | magnitude_re | magnitude_im;
    end
  end

  always_comb begin
    bit_length = 6'd0;
    for (int b = 0; b < 32; b++) begin
      if (magnitude[b]) begin
        bit_length = 6'(b + 1);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      nrm           <= 7'sd0;
      norm_exponent <= 8'sd0;
    end else if (magnitude_valid) begin
      nrm           <= $signed({1'b0, bit_length}) - 7'sd13;
      norm_exponent <= $signed({1'b0, acc_exponent}) + $signed({1'b0, bit_length}) - 8'sd13;
    end
  end

  // ==========================================================================
  // Inverse source
  // ==========================================================================

  // Right shift by nrm, or left by -nrm, as one right shift of the value
  // moved up by 13; a result of -8192 is raised to -8191 to stay below 2^13
  function automatic logic [15:0] normalize(input logic [31:0] value, input logic [5:0] amount);
    logic signed [44:0] moved;
    logic signed [15:0] result;
    moved  = $signed({value, 13'd0}) >>> amount;
    result = moved[15:0];
    if (result == -16'sd8192) begin
      result = -16'sd8191;
    end
    return result;
  endfunction

  logic [5:0] normalize_amount;

  assign normalize_amount = 6'(nrm + 7'sd13);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      src_x0 <= 32'd0;
      src_x1 <= 32'd0;
    end else if (data_valid) begin
      src_x0 <= {normalize(re_a_data, normalize_amount), normalize(im_a_data, normalize_amount)};
      src_x1 <= {normalize(re_b_data, normalize_amount), normalize(im_b_data, normalize_amount)};
    end else begin
      src_x0 <= 32'd0;
      src_x1 <= 32'd0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && input_valid))
        else $error("sink bins closer than every other cycle");
      if (shift_valid) begin
        assert (sum_re[32] == sum_re[31] && sum_im[32] == sum_im[31])
          else $error("accumulator sum wraps at bin %0d", shift_index);
      end
      assert (!(acc_b_wen && acc_b_ren))
        else $error("accumulator port B reads and writes in one cycle");
      assert (!(src_req && pass_kind == 2'd2 && comb_busy))
        else $error("inverse source request while the combiner drains");
    end
  end

endmodule
