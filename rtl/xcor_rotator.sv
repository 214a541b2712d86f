// ----------------------------------------------------------------------------
// xcor_rotator.sv  Stage-1 source for A and B passes
// ----------------------------------------------------------------------------

module xcor_rotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // pass control
  input  logic              pass_start,
  input  logic [1:0]        pass_kind,
  input  logic [1:0]        pass_block,

  // hypothesis
  input  logic              hyp_load,
  input  logic [31:0]       hyp_freq,
  input  logic [31:0]       hyp_rate,

  // engine source
  input  logic              src_req,
  input  logic [7:0]        src_index,
  output logic              src_valid,
  output logic [31:0]       src_x0,
  output logic [31:0]       src_x1,

  // burst store
  output logic              rot_rd,
  output logic [1:0]        rot_block,
  output logic [8:0]        rot_addr,
  input  logic [3:0][63:0]  bs_rdata
);

  localparam logic signed [15:0] UNIT = 16'sd16384;

  logic               gclk;
  logic               take;
  logic [6:1]         req_pipe;
  logic               rotate_off;
  logic [1:0]         select_block;
  logic [7:0]         index_d1;
  logic [31:0]        phase_low;
  logic [31:0]        phase_high;

  // ==========================================================================
  // Request and burst store reads
  // ==========================================================================

  assign take = src_req & ~pass_kind[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pipe   <= '0;
      src_valid  <= 1'b0;
      rotate_off <= 1'b0;
    end else begin
      req_pipe   <= {req_pipe[5:1], take};
      src_valid  <= req_pipe[6];
      rotate_off <= pass_kind == 2'd0;
    end
  end

  // The word select uses rotate_off and this local copy of pass_block, both
  // one cycle behind the sequencer. They are right only because pass_block
  // and pass_kind hold for the whole pass, which the assertion at the end
  // checks for every read in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_block <= 2'd0;
    end else begin
      select_block <= pass_block;
    end
  end

  xcor_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take | (|req_pipe) | src_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Row n in the request cycle, row n+256 in the next
  assign rot_rd    = take | req_pipe[1];
  assign rot_block = pass_block;
  assign rot_addr  = req_pipe[1] ? {1'b1, index_d1} : {1'b0, src_index};

  always_ff @(posedge gclk) begin
    index_d1 <= src_index;
  end

  // ==========================================================================
  // NCO
  // ==========================================================================

  xcor_nco u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (hyp_load),
    .load_freq  (hyp_freq),
    .load_rate  (hyp_rate),
    .jump       (pass_start & (pass_kind == 2'd1)),
    .step       (src_req & (pass_kind == 2'd1)),
    .phase_low  (phase_low),
    .phase_high (phase_high)
  );

  // ==========================================================================
  // Phasor, four stages
  // ==========================================================================

  logic [31:14]       phase;
  logic [2:0]         octant;
  logic [14:0]        position;
  logic signed [9:0]  offset;
  logic signed [9:0]  offset_negated;
  logic [55:0]        table_row;
  logic [14:0]        cos_entry;
  logic [14:0]        sin_entry;
  logic [12:0]        cos_slope;
  logic [12:0]        sin_slope;
  logic               swap;
  logic               cos_negative;
  logic               sin_negative;
  logic [14:0]        cos_magnitude;
  logic [14:0]        sin_magnitude;

  logic signed [15:0] cos_base_p1;
  logic signed [15:0] sin_base_p1;
  logic [12:0]        cos_slope_p1;
  logic [12:0]        sin_slope_p1;
  logic signed [9:0]  cos_offset_p1;
  logic signed [9:0]  sin_offset_p1;

  logic signed [15:0] cos_base_p2;
  logic signed [15:0] sin_base_p2;
  logic signed [23:0] cos_product_p2;
  logic signed [23:0] sin_product_p2;

  logic signed [23:0] cos_rounded;
  logic signed [23:0] sin_rounded;
  logic signed [15:0] cos_p3;
  logic signed [15:0] sin_p3;

  // The NCO shows the lower phase in the request cycle and the upper one
  // in the next. Only the top 18 bits are used, and they are registered so
  // that the phasor meets the registered sample.
  always_ff @(posedge gclk) begin
    phase <= phase_low[31:14];
  end

  // Octant fold on the top 18 bits
  assign octant   = phase[31:29];
  assign position = phase[28:14] ^ {15{octant[0]}};

  // Offset from the middle of the row, always odd, so negation is a bit flip
  assign offset         = {~position[8], position[7:0], 1'b1};
  assign offset_negated = {position[8], ~position[7:0], 1'b1};

  // Rows at the middle of each 1/512 turn: cos, sin, and both times the row width
  always_comb begin
    case (position[14:9])
      6'd00:   table_row = {15'd32766, 15'd00201, 13'd6434, 13'd0039};
      6'd01:   table_row = {15'd32761, 15'd00603, 13'd6433, 13'd0118};
      6'd02:   table_row = {15'd32752, 15'd01005, 13'd6431, 13'd0197};
      6'd03:   table_row = {15'd32737, 15'd01407, 13'd6428, 13'd0276};
      6'd04:   table_row = {15'd32717, 15'd01809, 13'd6424, 13'd0355};
      6'd05:   table_row = {15'd32692, 15'd02210, 13'd6419, 13'd0434};
      6'd06:   table_row = {15'd32663, 15'd02611, 13'd6413, 13'd0513};
      6'd07:   table_row = {15'd32628, 15'd03012, 13'd6407, 13'd0591};
      6'd08:   table_row = {15'd32589, 15'd03412, 13'd6399, 13'd0670};
      6'd09:   table_row = {15'd32545, 15'd03811, 13'd6390, 13'd0748};
      6'd10:   table_row = {15'd32495, 15'd04210, 13'd6380, 13'd0827};
      6'd11:   table_row = {15'd32441, 15'd04609, 13'd6370, 13'd0905};
      6'd12:   table_row = {15'd32382, 15'd05007, 13'd6358, 13'd0983};
      6'd13:   table_row = {15'd32318, 15'd05404, 13'd6346, 13'd1061};
      6'd14:   table_row = {15'd32250, 15'd05800, 13'd6332, 13'd1139};
      6'd15:   table_row = {15'd32176, 15'd06195, 13'd6318, 13'd1216};
      6'd16:   table_row = {15'd32098, 15'd06590, 13'd6302, 13'd1294};
      6'd17:   table_row = {15'd32014, 15'd06983, 13'd6286, 13'd1371};
      6'd18:   table_row = {15'd31926, 15'd07375, 13'd6269, 13'd1448};
      6'd19:   table_row = {15'd31833, 15'd07767, 13'd6250, 13'd1525};
      6'd20:   table_row = {15'd31736, 15'd08157, 13'd6231, 13'd1602};
      6'd21:   table_row = {15'd31633, 15'd08545, 13'd6211, 13'd1678};
      6'd22:   table_row = {15'd31526, 15'd08933, 13'd6190, 13'd1754};
      6'd23:   table_row = {15'd31414, 15'd09319, 13'd6168, 13'd1830};
      6'd24:   table_row = {15'd31297, 15'd09704, 13'd6145, 13'd1905};
      6'd25:   table_row = {15'd31176, 15'd10087, 13'd6121, 13'd1981};
      6'd26:   table_row = {15'd31050, 15'd10469, 13'd6097, 13'd2056};
      6'd27:   table_row = {15'd30919, 15'd10849, 13'd6071, 13'd2130};
      6'd28:   table_row = {15'd30783, 15'd11228, 13'd6044, 13'd2205};
      6'd29:   table_row = {15'd30643, 15'd11605, 13'd6017, 13'd2279};
      6'd30:   table_row = {15'd30498, 15'd11980, 13'd5988, 13'd2352};
      6'd31:   table_row = {15'd30349, 15'd12353, 13'd5959, 13'd2426};
      6'd32:   table_row = {15'd30195, 15'd12725, 13'd5929, 13'd2499};
      6'd33:   table_row = {15'd30037, 15'd13094, 13'd5898, 13'd2571};
      6'd34:   table_row = {15'd29874, 15'd13462, 13'd5866, 13'd2643};
      6'd35:   table_row = {15'd29706, 15'd13828, 13'd5833, 13'd2715};
      6'd36:   table_row = {15'd29534, 15'd14191, 13'd5799, 13'd2786};
      6'd37:   table_row = {15'd29358, 15'd14553, 13'd5764, 13'd2857};
      6'd38:   table_row = {15'd29177, 15'd14912, 13'd5729, 13'd2928};
      6'd39:   table_row = {15'd28992, 15'd15269, 13'd5693, 13'd2998};
      6'd40:   table_row = {15'd28803, 15'd15623, 13'd5655, 13'd3068};
      6'd41:   table_row = {15'd28609, 15'd15976, 13'd5617, 13'd3137};
      6'd42:   table_row = {15'd28411, 15'd16325, 13'd5578, 13'd3205};
      6'd43:   table_row = {15'd28208, 15'd16673, 13'd5539, 13'd3274};
      6'd44:   table_row = {15'd28001, 15'd17018, 13'd5498, 13'd3341};
      6'd45:   table_row = {15'd27790, 15'd17360, 13'd5457, 13'd3409};
      6'd46:   table_row = {15'd27575, 15'd17700, 13'd5414, 13'd3475};
      6'd47:   table_row = {15'd27356, 15'd18037, 13'd5371, 13'd3542};
      6'd48:   table_row = {15'd27133, 15'd18371, 13'd5327, 13'd3607};
      6'd49:   table_row = {15'd26905, 15'd18703, 13'd5283, 13'd3672};
      6'd50:   table_row = {15'd26674, 15'd19032, 13'd5237, 13'd3737};
      6'd51:   table_row = {15'd26438, 15'd19357, 13'd5191, 13'd3801};
      6'd52:   table_row = {15'd26198, 15'd19680, 13'd5144, 13'd3864};
      6'd53:   table_row = {15'd25955, 15'd20000, 13'd5096, 13'd3927};
      6'd54:   table_row = {15'd25708, 15'd20317, 13'd5048, 13'd3989};
      6'd55:   table_row = {15'd25456, 15'd20631, 13'd4998, 13'd4051};
      6'd56:   table_row = {15'd25201, 15'd20942, 13'd4948, 13'd4112};
      6'd57:   table_row = {15'd24942, 15'd21250, 13'd4897, 13'd4172};
      6'd58:   table_row = {15'd24680, 15'd21554, 13'd4846, 13'd4232};
      6'd59:   table_row = {15'd24413, 15'd21856, 13'd4794, 13'd4291};
      6'd60:   table_row = {15'd24143, 15'd22154, 13'd4741, 13'd4350};
      6'd61:   table_row = {15'd23870, 15'd22448, 13'd4687, 13'd4408};
      6'd62:   table_row = {15'd23592, 15'd22739, 13'd4632, 13'd4465};
      6'd63:   table_row = {15'd23311, 15'd23027, 13'd4577, 13'd4521};
    endcase
  end

  assign cos_entry = table_row[55:41];
  assign sin_entry = table_row[40:26];
  assign cos_slope = table_row[25:13];
  assign sin_slope = table_row[12:0];

  assign swap         = octant[1] ^ octant[0];
  assign cos_negative = octant[2] ^ octant[1];
  assign sin_negative = octant[2];

  assign cos_magnitude = swap ? sin_entry : cos_entry;
  assign sin_magnitude = swap ? cos_entry : sin_entry;

  always_ff @(posedge gclk) begin
    cos_base_p1   <= cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
    sin_base_p1   <= sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
    cos_slope_p1  <= swap ? cos_slope : sin_slope;
    sin_slope_p1  <= swap ? sin_slope : cos_slope;
    cos_offset_p1 <= (swap ^ cos_negative) ? offset : offset_negated;
    sin_offset_p1 <= (swap ^ sin_negative) ? offset_negated : offset;
  end

  // Slope times offset plus the rounding half, as radix-4 Booth rows
  // recoded on the offset
  function automatic logic [23:0] correction(input logic [12:0] slope_entry, input logic [9:0] offset_value);
    logic [10:0] triplets;
    logic [2:0]  digit;
    logic        negative;
    logic [14:0] magnitude;
    logic [23:0] sum;
    triplets = {offset_value, 1'b0};
    sum = 24'd8192;
    for (int k = 0; k < 5; k++) begin
      digit = triplets[2 * k +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {2'b00, slope_entry};
        3'b011, 3'b100:                 magnitude = {1'b0, slope_entry, 1'b0};
        default:                        magnitude = 15'd0;
      endcase
      negative = digit[2];
      sum = sum + (24'({~(magnitude[14] ^ negative), magnitude ^ {15{negative}}}) << (2 * k))
                + (24'(negative) << (2 * k))
                - (24'd1 << (2 * k + 15));
    end
    return sum;
  endfunction

  // Correction products
  always_ff @(posedge gclk) begin
    cos_base_p2    <= cos_base_p1;
    sin_base_p2    <= sin_base_p1;
    cos_product_p2 <= correction(cos_slope_p1, cos_offset_p1);
    sin_product_p2 <= correction(sin_slope_p1, sin_offset_p1);
  end

  // Rounded correction added to the signed base
  assign cos_rounded = cos_product_p2 >>> 14;
  assign sin_rounded = sin_product_p2 >>> 14;

  // A samples go through with a unit phasor, so the result is exact
  always_ff @(posedge gclk) begin
    if (rotate_off) begin
      cos_p3 <= UNIT;
      sin_p3 <= 16'sd0;
    end else begin
      cos_p3 <= cos_base_p2 + cos_rounded[15:0];
      sin_p3 <= sin_base_p2 + sin_rounded[15:0];
    end
  end

  // ==========================================================================
  // Complex multiply by the conjugate phasor, two stages
  // ==========================================================================

  localparam int PRODUCT_ROWS = 13;

  // Radix-4 Booth rows of one 16 x 12 product, recoded on the sample. Each
  // row carries an inverted sign bit in place of its sign extension; the
  // constant row takes the offsets, the negation carries and the rounding.
  function automatic logic [5:0][29:0] booth_rows(input logic [15:0] multiplicand,
                                                  input logic [11:0] multiplier,
                                                  input logic        negate);
    logic [12:0]      triplets;
    logic [2:0]       digit;
    logic             negative;
    logic [16:0]      magnitude;
    logic [17:0]      row;
    logic [5:0][29:0] rows;
    triplets = {multiplier, 1'b0};
    for (int k = 0; k < 6; k++) begin
      digit = triplets[2 * k +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[15], multiplicand};
        3'b011, 3'b100:                 magnitude = {multiplicand, 1'b0};
        default:                        magnitude = 17'd0;
      endcase
      negative = digit[2] ^ negate;
      row      = {~(magnitude[16] ^ negative), magnitude ^ {17{negative}}};
      rows[k]  = 30'(row) << (2 * k);
    end
    return rows;
  endfunction

  function automatic logic [29:0] booth_constant(input logic [11:0] first_multiplier,
                                                 input logic        first_negate,
                                                 input logic [11:0] second_multiplier,
                                                 input logic        second_negate);
    logic [12:0] first_triplets;
    logic [12:0] second_triplets;
    logic [29:0] constant;
    first_triplets  = {first_multiplier, 1'b0};
    second_triplets = {second_multiplier, 1'b0};
    constant = 30'd8192;
    for (int k = 0; k < 6; k++) begin
      constant = constant + (30'(first_triplets[2 * k + 2] ^ first_negate) << (2 * k))
                          + (30'(second_triplets[2 * k + 2] ^ second_negate) << (2 * k))
                          - (30'd2 << (2 * k + 17));
    end
    return constant;
  endfunction

  // Three-to-two reduction down to a sum and a carry row
  function automatic logic [1:0][29:0] compress(input logic [PRODUCT_ROWS-1:0][29:0] rows);
    logic [PRODUCT_ROWS-1:0][29:0] work;
    logic [29:0] a;
    logic [29:0] b;
    logic [29:0] c;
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

  logic [63:0]        word;
  logic [31:0]        sample;
  logic [11:0]        sample_i;
  logic [11:0]        sample_q;
  logic [1:0][29:0]   partial_i;
  logic [1:0][29:0]   partial_q;
  logic [29:0]        i_sum;
  logic [29:0]        q_sum;
  logic [31:0]        rotated;
  logic [31:0]        low_result;

  // Word select between the burst store capture flops and a local sample
  // register, so that the Booth rows start from flops
  assign word   = bs_rdata[select_block];
  assign sample = rotate_off ? word[63:32] : word[31:0];

  always_ff @(posedge gclk) begin
    sample_i <= sample[27:16];
    sample_q <= sample[11:0];
  end

  // I = i*cos + q*sin and Q = q*cos - i*sin as carry-save sums, rounded half
  // up at 2^14; the minus is taken on the Booth digits of i
  always_ff @(posedge gclk) begin
    partial_i <= compress({booth_constant(sample_i, 1'b0, sample_q, 1'b0),
                           booth_rows(sin_p3, sample_q, 1'b0),
                           booth_rows(cos_p3, sample_i, 1'b0)});
    partial_q <= compress({booth_constant(sample_q, 1'b0, sample_i, 1'b1),
                           booth_rows(sin_p3, sample_i, 1'b1),
                           booth_rows(cos_p3, sample_q, 1'b0)});
  end

  assign i_sum   = partial_i[0] + partial_i[1];
  assign q_sum   = partial_q[0] + partial_q[1];
  assign rotated = {i_sum[29:14], q_sum[29:14]};

  always_ff @(posedge gclk) begin
    if (req_pipe[5]) begin
      low_result <= rotated;
    end
  end

  // Outputs stay zero outside a delivery, because the top ORs the sources
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      src_x0 <= 32'd0;
      src_x1 <= 32'd0;
    end else if (req_pipe[6]) begin
      src_x0 <= low_result;
      src_x1 <= rotated;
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
      assert (!(take && req_pipe[1]))
        else $error("source requests closer than every other cycle");
      if (|req_pipe[3:1]) begin
        assert (select_block == pass_block && rotate_off == (pass_kind == 2'd0))
          else $error("pass_block or pass_kind changed while a burst store read is in flight");
      end
    end
  end

endmodule
