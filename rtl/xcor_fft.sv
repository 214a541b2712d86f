// ----------------------------------------------------------------------------
// xcor_fft.sv  512-point block-scaled FFT engine
// ----------------------------------------------------------------------------

module xcor_fft #(
  parameter int FFT_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass control
  input  logic        pass_start,
  input  logic [1:0]  pass_kind,
  input  logic [1:0]  pass_block,
  input  logic        seq_stop,
  output logic        pass_done,
  output logic [4:0]  pass_exponent,

  // stage 1 source
  output logic        src_req,
  output logic [7:0]  src_index,
  input  logic        src_valid,
  input  logic [31:0] src_x0,
  input  logic [31:0] src_x1,

  // stage 9 sink
  output logic        snk_valid,
  output logic [8:0]  snk_k0,
  output logic [8:0]  snk_k1,
  output logic [31:0] snk_x0,
  output logic [31:0] snk_x1,
  input  logic        comb_busy,

  // A spectrum write-back
  output logic        bs_abin_wr,
  output logic [1:0]  bs_abin_block,
  output logic [8:0]  bs_abin_addr,
  output logic [31:0] bs_abin_data,

  // detector reads
  input  logic        det_rd_en,
  input  logic [7:0]  det_rd_row0,
  input  logic [7:0]  det_rd_row1,
  output logic [31:0] det_rd_data0,
  output logic [31:0] det_rd_data1
);

  localparam logic [1:0] KIND_A       = 2'd0;
  localparam logic [1:0] KIND_INVERSE = 2'd2;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk;
  logic pass_active;
  logic det_read_q;

  xcor_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pass_start | pass_active | det_rd_en | det_read_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic       issue_fire;
  logic       issue_hold;
  logic [3:0] issue_stage;
  logic [7:0] issue_bfly;
  logic       rd_en;
  logic [7:0] rd_row0;
  logic [7:0] rd_row1;
  logic       addr_valid;
  logic       addr_fused;
  logic       addr_last;
  logic       addr_first;
  logic       addr_swap;
  logic [7:0] addr_twiddle;

  xcor_fft_issue u_issue (
    .clk          (gclk),
    .rst_n        (rst_n),
    .pass_start   (pass_start),
    .pass_kind    (pass_kind),
    .seq_stop     (seq_stop),
    .comb_busy    (comb_busy),
    .pass_active  (pass_active),
    .pass_done    (pass_done),
    .issue_fire   (issue_fire),
    .issue_hold   (issue_hold),
    .issue_stage  (issue_stage),
    .issue_bfly   (issue_bfly),
    .rd_en        (rd_en),
    .rd_row0      (rd_row0),
    .rd_row1      (rd_row1),
    .addr_valid   (addr_valid),
    .addr_fused   (addr_fused),
    .addr_last    (addr_last),
    .addr_first   (addr_first),
    .addr_swap    (addr_swap),
    .addr_twiddle (addr_twiddle)
  );

  assign src_req   = addr_valid & addr_fused;
  assign src_index = addr_twiddle;

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic        write_en;
  logic        write_swap;
  logic [7:0]  write_row0;
  logic [7:0]  write_row1;
  logic [31:0] y0;
  logic [31:0] y1;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic [31:0] dout0_q;
  logic [31:0] dout1_q;

  xcor_sram_tp256x32 u_fft0 (
    .clk    (clk),
    .a_men  (rd_en | det_rd_en),
    .a_ren  (rd_en | det_rd_en),
    .a_addr (det_rd_en ? det_rd_row0 : rd_row0),
    .a_dout (dout0),
    .b_men  (write_en),
    .b_wen  (write_en),
    .b_ren  (1'b0),
    .b_addr (write_row0),
    .b_din  (write_swap ? y1 : y0),
    .b_dout ()
  );

  xcor_sram_tp256x32 u_fft1 (
    .clk    (clk),
    .a_men  (rd_en | det_rd_en),
    .a_ren  (rd_en | det_rd_en),
    .a_addr (det_rd_en ? det_rd_row1 : rd_row1),
    .a_dout (dout1),
    .b_men  (write_en),
    .b_wen  (write_en),
    .b_ren  (1'b0),
    .b_addr (write_row1),
    .b_din  (write_swap ? y0 : y1),
    .b_dout ()
  );

  always_ff @(posedge gclk) begin
    dout0_q <= dout0;
    dout1_q <= dout1;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      det_read_q <= 1'b0;
    end else begin
      det_read_q <= det_rd_en;
    end
  end

  assign det_rd_data0 = dout0_q;
  assign det_rd_data1 = dout1_q;

  // ==========================================================================
  // Issue to pre-add
  // ==========================================================================

  // Stage 2 to 9 butterflies reach the pre-add at issue + 3 with memory data.
  // Fused stage 1 butterflies wait for the source and arrive at issue + 8.
  logic       valid_2;
  logic       fused_2;
  logic       last_2;
  logic       first_2;
  logic       swap_2;
  logic [7:0] twiddle_2;
  logic [7:0] row0_2;
  logic [7:0] row1_2;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= addr_valid;
    end
  end

  always_ff @(posedge gclk) begin
    fused_2   <= addr_fused;
    last_2    <= addr_last;
    first_2   <= addr_first;
    swap_2    <= addr_swap;
    twiddle_2 <= addr_twiddle;
    row0_2    <= rd_row0;
    row1_2    <= rd_row1;
  end

  logic [4:0] fused_valid;
  logic [4:0] fused_first;
  logic [4:0] fused_swap;
  logic [7:0] fused_index [5];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fused_valid <= 5'd0;
    end else begin
      fused_valid <= {fused_valid[3:0], valid_2 & fused_2};
    end
  end

  always_ff @(posedge gclk) begin
    fused_first    <= {fused_first[3:0], first_2};
    fused_swap     <= {fused_swap[3:0], swap_2};
    fused_index[0] <= twiddle_2;
    fused_index[1] <= fused_index[0];
    fused_index[2] <= fused_index[1];
    fused_index[3] <= fused_index[2];
    fused_index[4] <= fused_index[3];
  end

  // ==========================================================================
  // Pre-add stage registers and block scaling
  // ==========================================================================

  // The stage shift is chosen one cycle ahead, when the first butterfly of a
  // stage enters these registers. The pre-add then sees only flops.
  logic       enter_source;
  logic       enter_valid;
  logic       enter_first;
  logic [7:0] source_index;

  assign enter_source = fused_valid[4];
  assign enter_valid  = enter_source | (valid_2 & ~fused_2);
  assign enter_first  = enter_source ? fused_first[4] : first_2;
  assign source_index = fused_index[4];

  logic       add_valid;
  logic       add_source;
  logic       add_last;
  logic       add_swap;
  logic [7:0] add_twiddle;
  logic [7:0] add_row0;
  logic [7:0] add_row1;
  logic [1:0] shift;
  logic [4:0] exponent;
  logic       large13;
  logic       large14;
  logic       write_valid;
  logic       write_last;
  logic       found13;
  logic       found14;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= enter_valid;
    end
  end

  // Stage 1 pairs n with n + 256, and its rows follow from n alone
  always_ff @(posedge gclk) begin
    add_source  <= enter_source;
    add_last    <= ~enter_source & last_2;
    add_swap    <= enter_source ? fused_swap[4] : swap_2;
    add_twiddle <= enter_source ? source_index : twiddle_2;
    add_row0    <= enter_source ? {fused_swap[4], source_index[7:1]} : row0_2;
    add_row1    <= enter_source ? {~fused_swap[4], source_index[7:1]} : row1_2;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      shift    <= 2'd0;
      exponent <= 5'd0;
      large13  <= 1'b0;
      large14  <= 1'b0;
    end else if (pass_start) begin
      shift    <= 2'd0;
      exponent <= 5'd0;
      large13  <= 1'b0;
      large14  <= 1'b0;
    end else if (enter_valid && enter_first) begin
      if (enter_source) begin
        shift <= 2'd0;
      end else if (large14) begin
        shift    <= 2'd2;
        exponent <= exponent + 5'd2;
      end else if (large13) begin
        shift    <= 2'd1;
        exponent <= exponent + 5'd1;
      end else begin
        shift <= 2'd0;
      end
      large13 <= 1'b0;
      large14 <= 1'b0;
    end else if (write_valid && !write_last) begin
      large13 <= large13 | found13;
      large14 <= large14 | found14;
    end
  end

  assign pass_exponent = exponent;

  logic [31:0] add_x0;
  logic [31:0] add_x1;

  assign add_x0 = add_source ? src_x0 : (add_swap ? dout1_q : dout0_q);
  assign add_x1 = add_source ? src_x1 : (add_swap ? dout0_q : dout1_q);

  // ==========================================================================
  // Twiddle and butterfly
  // ==========================================================================

  logic signed [FFT_WIDTH-1:0] cos_value;
  logic signed [FFT_WIDTH-1:0] sin_value;

  xcor_fft_twiddle #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_twiddle (
    .clk       (gclk),
    .index     (add_twiddle),
    .inverse   (pass_kind == KIND_INVERSE),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  xcor_fft_butterfly #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_butterfly (
    .clk       (gclk),
    .x0        (add_x0),
    .x1        (add_x1),
    .shift     (shift),
    .bypass    (add_twiddle == 8'd0),
    .cos_value (cos_value),
    .sin_value (sin_value),
    .y0        (y0),
    .y1        (y1)
  );

  // ==========================================================================
  // Pre-add to write
  // ==========================================================================

  logic [2:0] step_valid;
  logic [2:0] step_last;
  logic [2:0] step_swap;
  logic [7:0] step_row0 [3];
  logic [7:0] step_row1 [3];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 3'd0;
    end else begin
      step_valid <= {step_valid[1:0], add_valid};
    end
  end

  always_ff @(posedge gclk) begin
    step_last    <= {step_last[1:0], add_last};
    step_swap    <= {step_swap[1:0], add_swap};
    step_row0[0] <= add_row0;
    step_row0[1] <= step_row0[0];
    step_row0[2] <= step_row0[1];
    step_row1[0] <= add_row1;
    step_row1[1] <= step_row1[0];
    step_row1[2] <= step_row1[1];
  end

  // ==========================================================================
  // Write stage and sinks
  // ==========================================================================

  // Stage 9 of the forward kinds leaves through the sinks only. The inverse
  // also writes it back, in place, for the leading-edge search.
  logic abin_first;
  logic abin_second;
  logic [31:0] abin_y1;
  logic [7:0]  abin_row;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_en    <= 1'b0;
      snk_valid   <= 1'b0;
      abin_first  <= 1'b0;
      abin_second <= 1'b0;
    end else begin
      write_valid <= step_valid[2];
      write_en    <= step_valid[2] & (~step_last[2] | (pass_kind == KIND_INVERSE));
      snk_valid   <= step_valid[2] & step_last[2] & (pass_kind != KIND_A);
      abin_first  <= step_valid[2] & step_last[2] & (pass_kind == KIND_A);
      abin_second <= abin_first;
    end
  end

  always_ff @(posedge gclk) begin
    write_last <= step_last[2];
    write_swap <= step_swap[2];
    write_row0 <= step_row0[2];
    write_row1 <= step_row1[2];
    abin_y1    <= y1;
    abin_row   <= write_row0;
  end

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reverse8[bit_index] = value[7 - bit_index];
    end
  endfunction

  // Stage 9 pairs 2m with 2m + 1, both in row m, whose natural bins are
  // bitrev(m) and bitrev(m) + 256.
  assign snk_k0 = {1'b0, reverse8(write_row0)};
  assign snk_k1 = {1'b1, reverse8(write_row0)};
  assign snk_x0 = y0;
  assign snk_x1 = y1;

  assign bs_abin_wr    = abin_first | abin_second;
  assign bs_abin_block = pass_block;
  assign bs_abin_addr  = abin_second ? {1'b1, reverse8(abin_row)} : {1'b0, reverse8(write_row0)};
  assign bs_abin_data  = abin_second ? abin_y1 : y0;

  // ==========================================================================
  // Block maximum of the words being written
  // ==========================================================================

  // |v| >= 2^13 and |v| >= 2^14 for a 16-bit component, with -8192 and
  // -16384 counted as reaching the bound.
  function automatic logic reaches13(input logic [15:0] value);
    return value[15] ? (value[14:13] != 2'b11 || value[12:0] == 13'd0) : (value[14:13] != 2'b00);
  endfunction

  function automatic logic reaches14(input logic [15:0] value);
    return value[15] ? (value[14] != 1'b1 || value[13:0] == 14'd0) : value[14];
  endfunction

  assign found13 = reaches13(y0[31:16]) | reaches13(y0[15:0]) | reaches13(y1[31:16]) | reaches13(y1[15:0]);
  assign found14 = reaches14(y0[31:16]) | reaches14(y0[15:0]) | reaches14(y1[31:16]) | reaches14(y1[15:0]);

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (src_valid == (add_valid & add_source))
        else $error("xcor_fft: source data not aligned with a stage 1 butterfly");
    end
  end

endmodule
