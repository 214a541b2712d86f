// ----------------------------------------------------------------------------
// xcor_capture.sv  Sample capture, FIFO crossing and burst framing
// ----------------------------------------------------------------------------

module xcor_capture (
  // sample clock side
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         core_reset_smp,
  input  logic [11:0]  smp_a_i,
  input  logic [11:0]  smp_a_q,
  input  logic [11:0]  smp_b_i,
  input  logic [11:0]  smp_b_q,
  input  logic         smp_valid,
  input  logic         smp_start,

  // core clock side
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         smp_reset_core,
  input  logic         scan_en,

  // search state
  input  logic         busy,
  input  logic         search_start,
  input  logic         burst_release,
  input  logic         spectra_valid,
  output logic [1:0]   owner,

  // burst store write
  output logic         cap_wr,
  output logic [10:0]  cap_addr,
  output logic [63:0]  cap_data,

  // interrupt causes and count
  output logic         captured,
  output logic         overrun,
  output logic         capture_lost,
  output logic [11:0]  burst_count
);

  localparam logic [1:0] OWNER_EMPTY     = 2'd0;
  localparam logic [1:0] OWNER_CAPTURING = 2'd1;
  localparam logic [1:0] OWNER_SAMPLES   = 2'd2;
  localparam logic [1:0] OWNER_SPECTRA   = 2'd3;

  localparam logic [10:0] LAST_SAMPLE = 11'd2047;

  logic        pin_valid;
  logic        pin_start;
  logic [47:0] pin_sample;
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_next;
  logic [3:0]  read_gray_smp;
  logic        fifo_full;
  logic        push;
  logic        clk_smp_gated;
  logic [48:0] fifo_word [8];
  logic [3:0]  write_gray_core;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_next;
  logic        fifo_ready;
  logic        clk_core_gated;
  logic        word_valid;
  logic        word_taken;
  logic        word_start;
  logic [47:0] word_sample;
  logic        framing;
  logic [10:0] sample_index;
  logic        owner_samples;
  logic        owner_spectra;
  logic        claimed;
  logic        released;
  logic        start_burst;
  logic        next_sample;
  logic        burst_end;
  logic        write_sample;
  logic        busy_last;

  // ==========================================================================
  // Sample clock domain
  // ==========================================================================

  // Pin registers
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      pin_valid <= 1'b0;
      pin_start <= 1'b0;
    end else begin
      pin_valid <= smp_valid & ~core_reset_smp;
      pin_start <= smp_valid & smp_start & ~core_reset_smp;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (smp_valid) begin
      pin_sample <= {smp_a_i, smp_a_q, smp_b_i, smp_b_q};
    end
  end

  // FIFO write side
  xcor_clock_gate u_smp_gate (
    .clk         (clk_smp),
    .enable      (pin_valid | core_reset_smp),
    .test_enable (scan_en),
    .gclk        (clk_smp_gated)
  );

  // Three stages, one more than the core reset flag, so that a read pointer
  // cleared by rst_core_n never arrives here before the flag
  xcor_sync #(.WIDTH(4), .STAGES(3)) u_read_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  assign fifo_full  = write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]};
  assign push       = pin_valid & ~fifo_full & ~core_reset_smp;
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge clk_smp_gated or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (core_reset_smp) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge clk_smp_gated) begin
    if (push) begin
      fifo_word[write_binary[2:0]] <= {pin_start, pin_sample};
    end
  end

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // FIFO read side. Three stages, one more than the sample reset flag, so
  // that a write pointer cleared by rst_smp_n never arrives before the flag.
  xcor_sync #(.WIDTH(4), .STAGES(3)) u_write_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign fifo_ready = (write_gray_core != read_gray) & ~smp_reset_core;
  assign read_next  = read_binary + 4'd1;

  // The reset flag keeps the gate open, so the clear below is never skipped
  xcor_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (fifo_ready | word_valid | cap_wr | smp_reset_core),
    .test_enable (scan_en),
    .gclk        (clk_core_gated)
  );

  always_ff @(posedge clk_core_gated or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      word_valid  <= 1'b0;
    end else if (smp_reset_core) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      word_valid  <= 1'b0;
    end else begin
      word_valid <= fifo_ready;
      if (fifo_ready) begin
        read_binary <= read_next;
        read_gray   <= read_next ^ (read_next >> 1);
      end
    end
  end

  // FIFO words are stable here because the synchronized write pointer has
  // already passed them
  always_ff @(posedge clk_core_gated) begin
    if (fifo_ready) begin
      {word_start, word_sample} <= fifo_word[read_binary[2:0]];
    end
  end

  // Burst framing. A word read just before the sample reset flag rose is
  // dropped in the flag's first cycle.
  assign owner_samples = owner == OWNER_SAMPLES;
  assign owner_spectra = owner == OWNER_SPECTRA;
  assign claimed       = busy | owner_samples | (search_start & owner_spectra);
  assign word_taken    = word_valid & ~smp_reset_core;
  assign start_burst   = word_taken & word_start & ~claimed;
  assign overrun       = word_taken & word_start & claimed;
  assign next_sample   = word_taken & ~word_start & framing;
  assign burst_end     = next_sample & (sample_index == LAST_SAMPLE);
  assign write_sample  = start_burst | next_sample;
  assign captured      = burst_end;

  always_ff @(posedge clk_core_gated or negedge rst_core_n) begin
    if (!rst_core_n) begin
      framing      <= 1'b0;
      sample_index <= 11'd0;
      cap_wr       <= 1'b0;
      cap_addr     <= 11'd0;
    end else if (smp_reset_core) begin
      framing <= 1'b0;
      cap_wr  <= 1'b0;
    end else begin
      cap_wr <= write_sample;
      if (start_burst) begin
        framing      <= 1'b1;
        sample_index <= 11'd1;
        cap_addr     <= 11'd0;
      end else if (next_sample) begin
        framing      <= ~burst_end;
        sample_index <= sample_index + 11'd1;
        cap_addr     <= sample_index;
      end else if (overrun) begin
        framing <= 1'b0;
      end
    end
  end

  // Sign extension to the burst store word
  always_ff @(posedge clk_core_gated) begin
    if (write_sample) begin
      cap_data <= {{4{word_sample[47]}}, word_sample[47:36],
                   {4{word_sample[35]}}, word_sample[35:24],
                   {4{word_sample[23]}}, word_sample[23:12],
                   {4{word_sample[11]}}, word_sample[11:0]};
    end
  end

  always_ff @(posedge clk_core_gated or negedge rst_core_n) begin
    if (!rst_core_n) begin
      burst_count <= 12'd0;
    end else if (start_burst) begin
      burst_count <= 12'd1;
    end else if (next_sample) begin
      burst_count <= burst_count + 12'd1;
    end
  end

  // ==========================================================================
  // Burst store owner
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy_last <= 1'b0;
    end else begin
      busy_last <= busy;
    end
  end

  assign capture_lost = smp_reset_core & (owner == OWNER_CAPTURING);
  assign released     = burst_release & ~busy & owner[1];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      owner <= OWNER_EMPTY;
    end else if (capture_lost) begin
      owner <= OWNER_EMPTY;
    end else if (start_burst) begin
      owner <= OWNER_CAPTURING;
    end else if (burst_end) begin
      owner <= OWNER_SAMPLES;
    end else if (spectra_valid) begin
      owner <= OWNER_SPECTRA;
    end else if (released) begin
      owner <= OWNER_EMPTY;
    end else if (busy_last & ~busy & owner_samples) begin
      owner <= OWNER_EMPTY;
    end
  end

endmodule
