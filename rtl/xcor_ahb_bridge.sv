// ----------------------------------------------------------------------------
// xcor_ahb_bridge.sv  AHB-Lite slave and register handshake
// ----------------------------------------------------------------------------

module xcor_ahb_bridge (
  // AHB side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_link_ahb_n,
  input  logic        core_reset_ahb,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // core side
  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  input  logic        ahb_reset_core,
  input  logic        scan_en,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        irq_level
);

  typedef enum logic [1:0] {
    READY = 2'd0,
    ISSUE = 2'd1,
    WAIT  = 2'd2,
    FAULT = 2'd3
  } phase_t;

  phase_t      phase;
  logic        accept;
  logic        malformed;
  logic        issue;
  logic [1:0]  link_ready;
  logic        hclk_gated;
  logic [9:0]  bus_addr;
  logic        bus_write;
  logic [9:0]  hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        request_toggle;
  logic        ack_sync;
  logic        ack_last;
  logic        ack_new;
  logic        clk_core_gated;
  logic        request_sync;
  logic        request_last;
  logic        request_new;
  logic        ack_toggle;
  logic [31:0] response_rdata;
  logic        response_error;

  // ==========================================================================
  // AHB clock domain
  // ==========================================================================

  assign accept    = hsel & hready & htrans[1];
  assign malformed = (hsize != 3'd2) | (haddr[1:0] != 2'd0);

  // A transfer accepted while the handshake is still in reset waits in ISSUE
  // and issues once the link is ready
  assign issue = (phase == ISSUE) & link_ready[1] & ~core_reset_ahb;

  // An acknowledge seen while the core reset flag is up comes from the core
  // reset clearing the toggle, so it is ignored
  assign ack_new = (ack_sync ^ ack_last) & ~core_reset_ahb;

  // Address phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_addr  <= 10'd0;
      bus_write <= 1'b0;
    end else if (accept) begin
      bus_addr  <= haddr[11:2];
      bus_write <= hwrite;
    end
  end

  // Data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase     <= READY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (phase)
        READY: begin
          if (accept & (malformed | core_reset_ahb)) begin
            phase     <= FAULT;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (accept) begin
            phase     <= ISSUE;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
        ISSUE: begin
          if (core_reset_ahb) begin
            phase <= FAULT;
            hresp <= 1'b1;
          end else if (issue) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (core_reset_ahb | (ack_new & response_error)) begin
            phase <= FAULT;
            hresp <= 1'b1;
          end else if (ack_new) begin
            phase     <= READY;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          phase     <= READY;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  xcor_clock_gate u_ahb_gate (
    .clk         (hclk),
    .enable      (phase == ISSUE | phase == WAIT),
    .test_enable (scan_en),
    .gclk        (hclk_gated)
  );

  // Access held for the core
  // These registers change only when a request is issued and have no reset.
  // The core may still be taking them for a request issued just before
  // hresetn, and an asynchronous clear would then reach a register as a
  // partial write.
  always_ff @(posedge hclk_gated) begin
    if (issue) begin
      hold_addr  <= bus_addr;
      hold_write <= bus_write;
      hold_wdata <= hwdata;
    end
  end

  // Read data
  always_ff @(posedge hclk_gated or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if ((phase == WAIT) & ack_new & ~hold_write) begin
      hrdata <= response_rdata;
    end
  end

  // Link ready
  // The core reset flag is held clear with the link and needs two cycles
  // after rst_link_ahb_n rises to show a core that is still in reset. No
  // request is issued before then, because the core could take it on
  // leaving its own reset.
  always_ff @(posedge hclk or negedge rst_link_ahb_n) begin
    if (!rst_link_ahb_n) begin
      link_ready <= 2'b00;
    end else begin
      link_ready <= {link_ready[0], 1'b1};
    end
  end

  // AHB side handshake
  always_ff @(posedge hclk or negedge rst_link_ahb_n) begin
    if (!rst_link_ahb_n) begin
      request_toggle <= 1'b0;
      ack_last       <= 1'b0;
    end else if (core_reset_ahb) begin
      request_toggle <= 1'b0;
      ack_last       <= 1'b0;
    end else begin
      ack_last <= ack_sync;
      if (issue) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // Three stages, one more than the core reset flag, so that an acknowledge
  // toggle cleared by the core reset never arrives before the flag
  xcor_sync #(
    .STAGES (3)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_link_ahb_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // The interrupt level leaves the core on the same edge as the acknowledge
  // toggle and has one stage less to pass, so a write completes only when
  // irq shows its result
  xcor_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq_level),
    .q     (irq)
  );

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // Three stages, one more than the AHB reset flag, so that a request toggle
  // cleared by hresetn never arrives before the flag
  xcor_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_new = request_sync ^ request_last;

  // The flag keeps the clock running so that the clear is never gated off
  xcor_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (request_new | reg_valid | ahb_reset_core),
    .test_enable (scan_en),
    .gclk        (clk_core_gated)
  );

  // Core side handshake
  // The AHB reset flag wins over a request arriving in the same cycle. An
  // access already in reg_valid is completed in full.
  always_ff @(posedge clk_core_gated or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      request_last <= 1'b0;
      reg_valid    <= 1'b0;
      ack_toggle   <= 1'b0;
    end else if (ahb_reset_core) begin
      request_last <= 1'b0;
      reg_valid    <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      request_last <= request_sync;
      reg_valid    <= request_new;
      if (reg_valid) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // Access and response holding registers
  always_ff @(posedge clk_core_gated) begin
    if (request_new & ~ahb_reset_core) begin
      reg_addr  <= hold_addr;
      reg_write <= hold_write;
      reg_wdata <= hold_wdata;
    end
    if (reg_valid) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end
  end

endmodule
