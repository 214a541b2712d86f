// ----------------------------------------------------------------------------
// xcor_regs.sv  Control, status and result registers
// ----------------------------------------------------------------------------

module xcor_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // access from the bridge
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  // configuration
  output logic [5:0]       cfg_grid_count,
  output logic [31:0]      cfg_doppler_start,
  output logic [31:0]      cfg_doppler_step,
  output logic [31:0]      cfg_rate_start,
  output logic [31:0]      cfg_rate_step,
  output logic [7:0]       cfg_fraction,
  output logic [7:0]       cfg_window,

  // search control and status
  output logic             search_start,
  output logic             search_abort,
  output logic             burst_release,
  input  logic             busy,
  input  logic [1:0]       owner,
  input  logic             search_aborted,
  input  logic [5:0]       hyp_index,

  // interrupt causes
  input  logic             search_done,
  input  logic             hyp_done,
  input  logic             captured,
  input  logic             overrun,
  input  logic             capture_lost,
  input  logic             start_rejected,
  output logic             irq_level,

  // results
  input  logic [5:0]       last_index,
  input  logic [31:0]      last_peak_mant,
  input  logic [15:0]      last_peak_exp,
  input  logic [7:0]       last_peak_code,
  input  logic [8:0]       last_peak_lag,
  input  logic [8:0]       last_edge_lag,
  input  logic [5:0]       best_index,
  input  logic [31:0]      best_peak_mant,
  input  logic [15:0]      best_peak_exp,
  input  logic [7:0]       best_peak_code,
  input  logic [8:0]       best_peak_lag,
  input  logic [8:0]       best_edge_lag,
  input  logic [19:0]      ref_cycles,
  input  logic [15:0]      hyp_cycles_max,
  input  logic [3:0][4:0]  a_exponent,
  input  logic [11:0]      burst_count
);

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] ADDR_GRID_COUNT    = 10'h005;
  localparam logic [9:0] ADDR_DOPPLER_START = 10'h006;
  localparam logic [9:0] ADDR_DOPPLER_STEP  = 10'h007;
  localparam logic [9:0] ADDR_RATE_START    = 10'h008;
  localparam logic [9:0] ADDR_RATE_STEP     = 10'h009;
  localparam logic [9:0] ADDR_DETECT        = 10'h00A;
  localparam logic [9:0] ADDR_EARLY_EXIT    = 10'h00B;
  localparam logic [9:0] ADDR_CYCLES_REF    = 10'h00C;
  localparam logic [9:0] ADDR_CYCLES_HYP    = 10'h00D;
  localparam logic [9:0] ADDR_BURST_COUNT   = 10'h00E;
  localparam logic [9:0] ADDR_BEST_INDEX    = 10'h010;
  localparam logic [9:0] ADDR_BEST_MANT     = 10'h011;
  localparam logic [9:0] ADDR_BEST_EXP      = 10'h012;
  localparam logic [9:0] ADDR_BEST_LAG      = 10'h013;
  localparam logic [9:0] ADDR_BEST_CODE     = 10'h014;
  localparam logic [9:0] ADDR_LAST_INDEX    = 10'h018;
  localparam logic [9:0] ADDR_LAST_MANT     = 10'h019;
  localparam logic [9:0] ADDR_LAST_EXP      = 10'h01A;
  localparam logic [9:0] ADDR_LAST_LAG      = 10'h01B;
  localparam logic [9:0] ADDR_LAST_CODE     = 10'h01C;
  localparam logic [9:0] ADDR_A_EXPONENT    = 10'h020;

  localparam logic [31:0] BLOCK_ID = 32'h5843_0001;

  logic        clk_gated;
  logic        write_access;
  logic        config_write;
  logic        mapped;
  logic        ctrl_write;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;
  logic [5:0]  irq_status;
  logic [5:0]  irq_status_next;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_enable_next;
  logic        start_request;
  logic        abort_request;
  logic        release_request;
  logic        busy_rejected;

  // Access decode
  assign write_access = reg_valid & reg_write;
  assign config_write = write_access & ~busy;

  always_comb begin
    mapped    = 1'b1;
    reg_rdata = 32'd0;
    case (reg_addr)
      ADDR_ID:            reg_rdata = BLOCK_ID;
      ADDR_CTRL:          reg_rdata = 32'd0;
      ADDR_STATUS:        reg_rdata = {10'd0, hyp_index, 12'd0, search_aborted, owner, busy};
      ADDR_IRQ_STATUS:    reg_rdata = {26'd0, irq_status};
      ADDR_IRQ_ENABLE:    reg_rdata = {26'd0, irq_enable};
      ADDR_GRID_COUNT:    reg_rdata = {26'd0, cfg_grid_count};
      ADDR_DOPPLER_START: reg_rdata = cfg_doppler_start;
      ADDR_DOPPLER_STEP:  reg_rdata = cfg_doppler_step;
      ADDR_RATE_START:    reg_rdata = cfg_rate_start;
      ADDR_RATE_STEP:     reg_rdata = cfg_rate_step;
      ADDR_DETECT:        reg_rdata = {16'd0, cfg_window, cfg_fraction};
      ADDR_EARLY_EXIT:    reg_rdata = 32'd0;
      ADDR_CYCLES_REF:    reg_rdata = {12'd0, ref_cycles};
      ADDR_CYCLES_HYP:    reg_rdata = {16'd0, hyp_cycles_max};
      ADDR_BURST_COUNT:   reg_rdata = {20'd0, burst_count};
      ADDR_BEST_INDEX:    reg_rdata = {26'd0, best_index};
      ADDR_BEST_MANT:     reg_rdata = best_peak_mant;
      ADDR_BEST_EXP:      reg_rdata = {{16{best_peak_exp[15]}}, best_peak_exp};
      ADDR_BEST_LAG:      reg_rdata = {7'd0, best_edge_lag, 7'd0, best_peak_lag};
      ADDR_BEST_CODE:     reg_rdata = {24'd0, best_peak_code};
      ADDR_LAST_INDEX:    reg_rdata = {26'd0, last_index};
      ADDR_LAST_MANT:     reg_rdata = last_peak_mant;
      ADDR_LAST_EXP:      reg_rdata = {{16{last_peak_exp[15]}}, last_peak_exp};
      ADDR_LAST_LAG:      reg_rdata = {7'd0, last_edge_lag, 7'd0, last_peak_lag};
      ADDR_LAST_CODE:     reg_rdata = {24'd0, last_peak_code};
      ADDR_A_EXPONENT:    reg_rdata = {3'd0, a_exponent[3], 3'd0, a_exponent[2],
                                       3'd0, a_exponent[1], 3'd0, a_exponent[0]};
      default:            mapped    = 1'b0;
    endcase
  end

  // Configuration writes during a search are refused
  always_comb begin
    reg_error = ~mapped;
    if (write_access & busy & (reg_addr >= ADDR_GRID_COUNT) & (reg_addr <= ADDR_DETECT)) begin
      reg_error = 1'b1;
    end
  end

  // Start, abort and release
  assign ctrl_write      = write_access & (reg_addr == ADDR_CTRL);
  assign start_request   = ctrl_write & reg_wdata[0] & ~busy;
  assign abort_request   = ctrl_write & reg_wdata[1] & busy;
  assign release_request = ctrl_write & reg_wdata[2] & ~reg_wdata[0];

  // A START during a search is rejected here. One that finds the store empty
  // or capturing is rejected by the sequencer in the next cycle, where the
  // owner is judged together with a burst start.
  assign busy_rejected = ctrl_write & reg_wdata[0] & ~reg_wdata[1] & busy;

  // Interrupt causes
  assign irq_set   = {start_rejected | busy_rejected, capture_lost, overrun, captured, hyp_done, search_done};
  assign irq_clear = (write_access & (reg_addr == ADDR_IRQ_STATUS)) ? reg_wdata[5:0] : 6'd0;

  // A cause raised in the same cycle as its clear stays set
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (write_access & (reg_addr == ADDR_IRQ_ENABLE)) ? reg_wdata[5:0] : irq_enable;

  xcor_clock_gate u_gate (
    .clk         (clk),
    .enable      (reg_valid | search_start | search_abort | burst_release | (|irq_set)),
    .test_enable (scan_en),
    .gclk        (clk_gated)
  );

  // The interrupt level is registered from the next state so that it changes
  // on the same edge as the access completes in the bridge
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      irq_status    <= 6'd0;
      irq_enable    <= 6'd0;
      irq_level     <= 1'b0;
      search_start  <= 1'b0;
      search_abort  <= 1'b0;
      burst_release <= 1'b0;
    end else begin
      irq_status    <= irq_status_next;
      irq_enable    <= irq_enable_next;
      irq_level     <= |(irq_status_next & irq_enable_next);
      search_start  <= start_request;
      search_abort  <= abort_request;
      burst_release <= release_request;
    end
  end

  // Configuration
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      cfg_grid_count    <= 6'd0;
      cfg_doppler_start <= 32'd0;
      cfg_doppler_step  <= 32'd0;
      cfg_rate_start    <= 32'd0;
      cfg_rate_step     <= 32'd0;
      cfg_fraction      <= 8'd0;
      cfg_window        <= 8'd0;
    end else if (config_write) begin
      case (reg_addr)
        ADDR_GRID_COUNT:    cfg_grid_count <= reg_wdata[5:0];
        ADDR_DOPPLER_START: cfg_doppler_start <= reg_wdata;
        ADDR_DOPPLER_STEP:  cfg_doppler_step <= reg_wdata;
        ADDR_RATE_START:    cfg_rate_start <= reg_wdata;
        ADDR_RATE_STEP:     cfg_rate_step <= reg_wdata;
        ADDR_DETECT: begin
          cfg_fraction <= reg_wdata[7:0];
          cfg_window   <= reg_wdata[15:8];
        end
        default: ;
      endcase
    end
  end

endmodule
