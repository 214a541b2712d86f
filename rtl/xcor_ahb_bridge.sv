// ----------------------------------------------------------------------------
// xcor_ahb_bridge.sv  AHB-Lite slave and register handshake
// ----------------------------------------------------------------------------

module xcor_ahb_bridge (
  // AHB side
  input  logic        hclk,
  input  logic        rst_ahb_n,
  input  logic        rst_link_ahb_n,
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
  input  logic        rst_link_core_n,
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
  logic        core_ready;
  logic        hclk_gated;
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

  // The link reset doubles as the core reset state seen by hclk. It asserts
  // asynchronously and refuses a transfer from the first cycle of a core
  // reset.
  assign core_ready = rst_link_ahb_n;

  assign accept    = hsel & hready & htrans[1];
  assign malformed = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  assign ack_new   = ack_sync ^ ack_last;

  // Address phase
  always_ff @(posedge hclk) begin
    if (accept) begin
      hold_addr  <= haddr[11:2];
      hold_write <= hwrite;
    end
  end

  // Data phase
  always_ff @(posedge hclk or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      phase     <= READY;
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
    end else begin
      case (phase)
        READY: begin
          if (accept & (malformed | ~core_ready)) begin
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
          if (!core_ready) begin
            phase <= FAULT;
            hresp <= 1'b1;
          end else begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (!core_ready | (ack_new & response_error)) begin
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

  // Write data and read data
  always_ff @(posedge hclk_gated) begin
    if (phase == ISSUE) begin
      hold_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk_gated or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      hrdata <= 32'd0;
    end else if ((phase == WAIT) & ack_new & ~hold_write) begin
      hrdata <= response_rdata;
    end
  end

  // AHB side handshake
  always_ff @(posedge hclk or negedge rst_link_ahb_n) begin
    if (!rst_link_ahb_n) begin
      request_toggle <= 1'b0;
      ack_last       <= 1'b0;
    end else begin
      ack_last <= ack_sync;
      if (phase == ISSUE) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  xcor_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_link_ahb_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // The interrupt level leaves the core on the same edge as the acknowledge
  // of the access that changed it. It therefore arrives at most one cycle
  // after the acknowledge.
  xcor_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (rst_ahb_n),
    .d     (irq_level),
    .q     (irq)
  );

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  xcor_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_link_core_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_new = request_sync ^ request_last;

  xcor_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (request_new | reg_valid),
    .test_enable (scan_en),
    .gclk        (clk_core_gated)
  );

  // Core side handshake
  always_ff @(posedge clk_core_gated or negedge rst_link_core_n) begin
    if (!rst_link_core_n) begin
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
    if (request_new) begin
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
