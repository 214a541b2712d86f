// ----------------------------------------------------------------------------
// ahb_tb.sv  AHB bridge and register bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ahb_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real AHB_PERIOD  = 20.0;

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] GRID_COUNT    = 12'h014;
  localparam logic [11:0] DOPPLER_START = 12'h018;
  localparam logic [11:0] DOPPLER_STEP  = 12'h01C;
  localparam logic [11:0] DETECT        = 12'h028;
  localparam logic [11:0] EARLY_EXIT    = 12'h02C;
  localparam logic [11:0] BURST_COUNT   = 12'h038;
  localparam logic [11:0] BEST_EXP      = 12'h048;
  localparam logic [11:0] BEST_LAG      = 12'h04C;
  localparam logic [11:0] A_EXPONENT    = 12'h080;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_pin_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        rst_core_n;
  logic        rst_link_ahb_n;
  logic        ahb_reset_core;
  logic        core_reset_ahb;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq_level;
  logic        search_start;
  logic        search_abort;
  logic        busy = 1'b0;
  logic [1:0]  owner = 2'd2;
  logic        search_done = 1'b0;
  logic        hyp_done = 1'b0;
  logic        captured = 1'b0;
  logic        overrun = 1'b0;
  logic        capture_lost = 1'b0;
  logic        start_rejected = 1'b0;
  logic        burst_release;
  logic [5:0]  cfg_grid_count;
  logic [31:0] cfg_doppler_start;
  logic [31:0] cfg_doppler_step;
  logic [31:0] cfg_rate_start;
  logic [31:0] cfg_rate_step;
  logic [7:0]  cfg_fraction;
  logic [7:0]  cfg_window;

  int errors = 0;
  int start_pulses = 0;
  int abort_pulses = 0;
  int release_pulses = 0;
  int min_waits = 1000;
  int max_waits = 0;

  // Clocks with unrelated phases
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #6.1;
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

  // Reset structure of the top
  xcor_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_core_n)
  );

  xcor_reset_sync u_rst_link_ahb (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (1'b0),
    .rst_sync_n (rst_link_ahb_n)
  );

  xcor_reset_flag u_ahb_reset_core (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .foreign_rst_n (hresetn),
    .test_mode     (1'b0),
    .seen          (ahb_reset_core)
  );

  xcor_reset_flag u_core_reset_ahb (
    .clk           (hclk),
    .rst_n         (rst_link_ahb_n),
    .foreign_rst_n (rst_core_pin_n),
    .test_mode     (1'b0),
    .seen          (core_reset_ahb)
  );

  xcor_ahb_bridge u_bridge (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .rst_link_ahb_n  (rst_link_ahb_n),
    .core_reset_ahb  (core_reset_ahb),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_n),
    .ahb_reset_core  (ahb_reset_core),
    .scan_en         (1'b0),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .irq_level       (irq_level)
  );

  xcor_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (1'b0),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .cfg_grid_count    (cfg_grid_count),
    .cfg_doppler_start (cfg_doppler_start),
    .cfg_doppler_step  (cfg_doppler_step),
    .cfg_rate_start    (cfg_rate_start),
    .cfg_rate_step     (cfg_rate_step),
    .cfg_fraction      (cfg_fraction),
    .cfg_window        (cfg_window),
    .search_start      (search_start),
    .search_abort      (search_abort),
    .burst_release     (burst_release),
    .busy              (busy),
    .owner             (owner),
    .search_aborted    (1'b0),
    .hyp_index         (6'd5),
    .search_done       (search_done),
    .hyp_done          (hyp_done),
    .captured          (captured),
    .overrun           (overrun),
    .capture_lost      (capture_lost),
    .start_rejected    (start_rejected),
    .irq_level         (irq_level),
    .last_index        (6'd3),
    .last_peak_mant    (32'hC000_0001),
    .last_peak_exp     (16'h0011),
    .last_peak_code    (8'h5A),
    .last_peak_lag     (9'd17),
    .last_edge_lag     (9'd12),
    .best_index        (6'd2),
    .best_peak_mant    (32'h8000_0000),
    .best_peak_exp     (16'hFFF0),
    .best_peak_code    (8'h77),
    .best_peak_lag     (9'd300),
    .best_edge_lag     (9'd290),
    .ref_cycles        (20'h12345),
    .hyp_cycles_max    (16'd14170),
    .a_exponent        ({5'd7, 5'd6, 5'd5, 5'd4}),
    .burst_count       (12'd2048)
  );

  always @(posedge clk_core) begin
    if (search_start) start_pulses++;
    if (search_abort) abort_pulses++;
    if (burst_release) release_pulses++;
  end

  // ==========================================================================
  // Bus functional model
  // ==========================================================================

  // The master acts on falling edges only. A value seen there is the one the
  // next rising edge samples.
  logic [31:0] last_rdata;
  bit          last_error;
  int          last_waits;
  bit          abandoned;
  bit          error_first;

  // The register unit executes only the access that the bus issued last,
  // and a write with every bit of its data
  logic [11:0] issued_addr;
  bit          issued_write;
  logic [31:0] issued_wdata;

  always @(posedge clk_core) begin
    if (u_regs.reg_valid === 1'b1) begin
      if (u_regs.reg_addr !== issued_addr[11:2] || u_regs.reg_write !== issued_write
          || (issued_write && u_regs.reg_wdata !== issued_wdata)) begin
        $display("FAIL: core executed address %h write %b data %h, bus issued %h write %b data %h",
                 u_regs.reg_addr, u_regs.reg_write, u_regs.reg_wdata, issued_addr[11:2], issued_write, issued_wdata);
        errors++;
      end
    end
  end

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'd2);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = trans;
    hwrite = write;
    hsize  = size;
    while (hreadyout !== 1'b1 && !abandoned) @(negedge hclk);
    @(negedge hclk);
    hsel         = 1'b0;
    htrans       = 2'd0;
    hwdata       = write ? wdata : 32'hDEAD_BEEF;
    issued_addr  = addr;
    issued_write = write;
    issued_wdata = wdata;
    last_waits = 0;
    error_first = 1'b0;
    while (hreadyout !== 1'b1 && !abandoned) begin
      last_waits++;
      error_first = hresp;
      if (last_waits > 64) begin
        $display("FAIL: transfer at %h never completed", addr);
        errors++;
        abandoned = 1'b1;
      end
      @(negedge hclk);
    end
    last_rdata = hrdata;
    last_error = hresp;
    if (!last_error && !abandoned && trans[1]) begin
      if (last_waits < min_waits) min_waits = last_waits;
      if (last_waits > max_waits) max_waits = last_waits;
    end
  endtask

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    errors++;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    transfer(1'b0, addr, 32'd0);
    if (last_error || last_rdata !== expected) begin
      fail($sformatf("read %h gave %h error %0d, expected %h", addr, last_rdata, last_error, expected));
    end
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] data);
    transfer(1'b1, addr, data);
    if (last_error) fail($sformatf("write %h answered ERROR", addr));
  endtask

  // Malformed transfers are refused at once, the others after the crossing
  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size);
    transfer(write, addr, 32'h1234_5678, size);
    if (!last_error || !error_first) fail($sformatf("transfer at %h size %0d was not refused", addr, size));
    if ((size != 3'd2 || addr[1:0] != 2'd0) && last_waits != 1) begin
      fail($sformatf("ERROR response at %h took %0d wait cycles", addr, last_waits));
    end
  endtask

  // Causes by IRQ_STATUS bit
  task automatic set_cause(input int cause, input logic value);
    case (cause)
      0: search_done = value;
      1: hyp_done = value;
      2: captured = value;
      3: overrun = value;
      4: capture_lost = value;
      default: start_rejected = value;
    endcase
  endtask

  task automatic pulse_cause(input int cause);
    @(negedge clk_core);
    set_cause(cause, 1'b1);
    @(negedge clk_core);
    set_cause(cause, 1'b0);
  endtask

  // ==========================================================================
  // Reset at every handshake phase
  // ==========================================================================

  localparam real RESET_LENGTH = 110.0;

  // Phase of the handshake at the moment a reset is asserted
  function automatic int handshake_phase();
    if (u_bridge.phase == u_bridge.ISSUE) return 0;
    if (u_bridge.phase == u_bridge.WAIT && u_bridge.request_toggle != u_bridge.request_last) return 1;
    if (u_bridge.reg_valid) return 2;
    if (u_bridge.phase == u_bridge.WAIT) return 3;
    return 4;
  endfunction

  int       phase_hits_core [5];
  int       phase_hits_ahb [5];
  int       executions;
  realtime  execution_time;
  int       first_waits_min = 1000;
  int       first_waits_max = 0;

  always @(posedge clk_core) begin
    if (u_regs.reg_valid && u_regs.reg_write && u_regs.reg_addr == 10'h006) begin
      executions++;
      execution_time = $realtime;
    end
  end

  // Bus outputs while hresetn is low
  task automatic check_bus_reset();
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0) begin
      fail($sformatf("hresetn low: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
    end
  endtask

  always @(negedge hclk) begin
    #0.5;
    if (hresetn === 1'b0) check_bus_reset();
  end

  task automatic wait_until(input realtime moment);
    if ($realtime < moment) #(moment - $realtime);
  endtask

  // The fabric releases hresetn just after a rising hclk edge, so the next
  // transfer() has its address phase on the first edge after the release
  task automatic release_hresetn();
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
  endtask

  // A write whose address phase is on the first edge after hresetn rises
  task automatic first_cycle_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge hclk);
    hresetn = 1'b0;
    #(RESET_LENGTH);
    release_hresetn();
    @(negedge hclk);
    if (hreadyout !== 1'b1) fail("hreadyout low in the first cycle after hresetn");
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'd2;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge hclk);
    hsel         = 1'b0;
    htrans       = 2'd0;
    hwdata       = data;
    issued_addr  = addr;
    issued_write = 1'b1;
    issued_wdata = data;
    last_waits   = 0;
    while (hreadyout !== 1'b1 && last_waits <= 64) begin
      last_waits++;
      @(negedge hclk);
    end
    if (hresp !== 1'b0 || last_waits > 64) fail("write in the first cycle after hresetn not completed");
    if (last_waits < first_waits_min) first_waits_min = last_waits;
    if (last_waits > first_waits_max) first_waits_max = last_waits;
  endtask

  task automatic core_reset_case(input real delay);
    int      phase;
    realtime reset_time;
    realtime end_time;
    executions = 0;
    fork
      begin
        transfer(1'b1, DOPPLER_START, 32'hA5A5_0000 + 32'($rtoi(delay * 10.0)));
        end_time = $realtime;
      end
      begin
        #(delay);
        phase = handshake_phase();
        phase_hits_core[phase]++;
        rst_core_pin_n = 1'b0;
        reset_time = $realtime;
      end
    join

    // The bridge sees the core reset within 3 hclk cycles
    if (phase < 4 && !last_error && end_time > reset_time + 3 * AHB_PERIOD) begin
      fail($sformatf("core reset at phase %0d: transfer ended OKAY %0.1f ns later", phase, end_time - reset_time));
    end
    wait_until(reset_time + 3 * AHB_PERIOD);
    transfer(1'b0, ID, 32'd0);
    if (!last_error || !error_first || last_waits != 1) fail("transfer during a core reset not refused at once");
    wait_until(reset_time + RESET_LENGTH);
    @(negedge hclk);
    rst_core_pin_n = 1'b1;

    // ERROR until the fifth hclk edge after the release, OKAY from it
    transfer(1'b0, DOPPLER_START, 32'd0);
    if (!last_error) fail("transfer on the second edge after a core reset not refused");
    transfer(1'b0, DOPPLER_START, 32'd0);
    if (last_error) fail("transfer on the fifth edge after a core reset refused");
    if (last_rdata !== 32'd0) fail($sformatf("DOPPLER_START %h after core reset", last_rdata));
    repeat (20) @(negedge clk_core);
    read_expect(DOPPLER_START, 32'd0);
  endtask

  task automatic ahb_reset_case(input real delay);
    int          phase;
    realtime     reset_time;
    logic [31:0] value;
    logic [31:0] first;
    value = 32'hA5A5_0000 + 32'($rtoi(delay * 10.0));
    executions = 0;
    write_okay(DOPPLER_START, ~value);
    abandoned = 1'b0;
    fork
      transfer(1'b1, DOPPLER_START, value);
      begin
        #(delay);
        phase = handshake_phase();
        phase_hits_ahb[phase]++;
        hresetn    = 1'b0;
        reset_time = $realtime;
        abandoned  = 1'b1;
        #0.1;
        check_bus_reset();
      end
    join
    abandoned = 1'b0;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'd0;
    pulse_cause(2);
    wait_until(reset_time + RESET_LENGTH);
    release_hresetn();

    // Transfer presented in the first cycle after release
    transfer(1'b0, DOPPLER_START, 32'd0);
    first = last_rdata;
    if (last_error) fail("first transfer after AHB reset answered ERROR");
    if (phase == 0 && first !== ~value) fail("AHB reset before the request: write executed");
    if (first !== ~value && first !== value) fail($sformatf("DOPPLER_START %h after AHB reset", first));
    repeat (20) @(negedge clk_core);
    read_expect(DOPPLER_START, first);
    write_okay(DOPPLER_START, 32'h0000_2222);
    repeat (20) @(negedge clk_core);
    read_expect(DOPPLER_START, 32'h0000_2222);
    if (executions != ((first === value) ? 3 : 2)) begin
      fail($sformatf("%0d register writes executed for %0d completed", executions, (first === value) ? 3 : 2));
    end
    read_expect(IRQ_STATUS, 32'h4);
    write_okay(IRQ_STATUS, 32'h3F);
  endtask

  // Both resets low, hresetn released first with a write on its first edge
  // and rst_core_n released a given time later. The write either gets ERROR
  // and is never executed, or completes and lands exactly once.
  task automatic both_reset_case(input real delay);
    logic [31:0] value;
    bit          refused;
    value = 32'h3C3C_0000 + 32'($rtoi(delay * 10.0));
    @(negedge hclk);
    rst_core_pin_n = 1'b0;
    hresetn        = 1'b0;
    #(RESET_LENGTH);
    executions = 0;
    fork
      begin
        release_hresetn();
        transfer(1'b1, DOPPLER_START, value);
      end
      begin
        wait (hresetn);
        #(delay);
        rst_core_pin_n = 1'b1;
      end
    join
    refused = last_error;
    repeat (8) @(negedge hclk);
    read_expect(DOPPLER_START, refused ? 32'd0 : value);
    if (executions != (refused ? 0 : 1)) begin
      fail($sformatf("both resets, core %0.1f ns later: %0d executions, ERROR %0d", delay, executions, refused));
    end
    repeat (20) @(negedge clk_core);
    read_expect(ID, 32'h5843_0001);
    read_expect(DOPPLER_STEP, 32'd0);
  endtask

  // hresetn pulsed at a given time after a write request was issued. The
  // register must hold every bit of the old or of the new value, the new
  // one if the core executed it before the reset, and nothing may be
  // executed after the reset.
  task automatic pending_write_case(input real delay);
    realtime     reset_time;
    logic [31:0] value;
    logic [31:0] first;
    value = 32'h0F0F_F0F0 ^ 32'($rtoi(delay * 10.0));
    write_okay(DOPPLER_START, ~value);
    executions = 0;
    abandoned  = 1'b0;
    fork
      transfer(1'b1, DOPPLER_START, value);
      begin
        wait (u_bridge.phase == u_bridge.WAIT);
        #(delay);
        hresetn    = 1'b0;
        reset_time = $realtime;
        abandoned  = 1'b1;
      end
    join
    abandoned = 1'b0;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'd0;
    wait_until(reset_time + RESET_LENGTH);
    release_hresetn();
    transfer(1'b0, DOPPLER_START, 32'd0);
    first = last_rdata;
    if (last_error) fail("read after a pending write and hresetn answered ERROR");
    if (first !== value && first !== ~value) begin
      fail($sformatf("hresetn %0.1f ns into a pending write left %h, old %h, new %h", delay, first, ~value, value));
    end
    if (executions > 0 && execution_time < reset_time && first !== value) begin
      fail("write executed before hresetn was lost");
    end
    if (executions > 0 && execution_time > reset_time + 3 * CORE_PERIOD) begin
      fail($sformatf("write executed %0.1f ns after hresetn", execution_time - reset_time));
    end
    repeat (20) @(negedge clk_core);
    read_expect(DOPPLER_START, first);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (3) @(negedge hclk);
    check_bus_reset();
    rst_core_pin_n = 1'b1;

    // Write on the first edge after hresetn rises
    first_cycle_write(DOPPLER_STEP, 32'h2468_ACE1);
    read_expect(DOPPLER_STEP, 32'h2468_ACE1);

    // Read-only registers and reset values
    read_expect(ID, 32'h5843_0001);
    read_expect(CTRL, 32'd0);
    read_expect(STATUS, 32'h0005_0004);
    read_expect(IRQ_STATUS, 32'd0);
    read_expect(EARLY_EXIT, 32'd0);
    read_expect(BURST_COUNT, 32'd2048);
    read_expect(BEST_EXP, 32'hFFFF_FFF0);
    read_expect(BEST_LAG, {7'd0, 9'd290, 7'd0, 9'd300});
    read_expect(A_EXPONENT, 32'h0706_0504);
    read_expect(12'h060, 32'd3);
    read_expect(12'h070, 32'h5A);

    // Configuration write and read back
    write_okay(GRID_COUNT, 32'hFFFF_FFE5);
    read_expect(GRID_COUNT, 32'h25);
    write_okay(DETECT, 32'hFFFF_C340);
    read_expect(DETECT, 32'h0000_C340);
    write_okay(DOPPLER_START, 32'h1357_9BDF);
    read_expect(DOPPLER_START, 32'h1357_9BDF);
    write_okay(ID, 32'h0);
    read_expect(ID, 32'h5843_0001);
    write_okay(EARLY_EXIT, 32'hFFFF_FFFF);
    read_expect(EARLY_EXIT, 32'd0);

    // Refused transfers
    expect_error(1'b0, 12'h001, 3'd2);
    expect_error(1'b0, 12'h002, 3'd2);
    expect_error(1'b1, 12'h000, 3'd1);
    expect_error(1'b0, 12'h000, 3'd0);
    expect_error(1'b0, 12'h03C, 3'd2);
    expect_error(1'b0, 12'h054, 3'd2);
    expect_error(1'b1, 12'h07C, 3'd2);
    expect_error(1'b0, 12'h084, 3'd2);
    expect_error(1'b0, 12'hFFC, 3'd2);
    busy = 1'b1;
    expect_error(1'b1, GRID_COUNT, 3'd2);
    expect_error(1'b1, DETECT, 3'd2);
    read_expect(GRID_COUNT, 32'h25);
    write_okay(IRQ_ENABLE, 32'h0);
    busy = 1'b0;

    // IDLE and BUSY
    transfer(1'b0, ID, 32'd0, 3'd2, 2'd0);
    if (last_error || last_waits != 0) fail("IDLE transfer not a zero-wait OKAY");
    transfer(1'b0, ID, 32'd0, 3'd2, 2'd1);
    if (last_error || last_waits != 0) fail("BUSY transfer not a zero-wait OKAY");

    // Start, abort and release reach the sequencer, which accepts or
    // rejects a start by the owner
    owner = 2'd2;
    write_okay(CTRL, 32'h2);
    if (abort_pulses != 0) fail("abort accepted while idle");
    write_okay(CTRL, 32'h3);
    if (start_pulses != 1 || abort_pulses != 0) fail("start and abort while idle is not a start");
    busy = 1'b1;
    write_okay(CTRL, 32'h3);
    if (abort_pulses != 1 || start_pulses != 1) fail("start and abort while busy is not an abort");
    busy = 1'b0;
    write_okay(CTRL, 32'h4);
    if (release_pulses != 1) fail("release not passed on");
    write_okay(CTRL, 32'h5);
    if (release_pulses != 1 || start_pulses != 2) fail("release with start is not a start alone");

    // Interrupt level and its clear
    write_okay(IRQ_ENABLE, 32'h3F);
    for (int cause = 0; cause < 6; cause++) begin
      pulse_cause(cause);
      repeat (4) @(negedge hclk);
      if (irq !== 1'b1) fail($sformatf("irq low with cause %0d set", cause));
      read_expect(IRQ_STATUS, 32'(1 << cause));
      transfer(1'b1, IRQ_STATUS, 32'(1 << cause));
      if (irq !== 1'b0) fail("irq still high in the last cycle of the clearing write");
      @(negedge hclk);
      if (irq !== 1'b0) fail("irq high in the first cycle after the clearing write");
    end

    // Enable write moves irq before it completes
    pulse_cause(3);
    repeat (4) @(negedge hclk);
    transfer(1'b1, IRQ_ENABLE, 32'h0);
    if (irq !== 1'b0) fail("irq high after the enable was cleared");
    transfer(1'b1, IRQ_ENABLE, 32'h8);
    if (irq !== 1'b1) fail("irq low when the write enabling it completed");
    write_okay(IRQ_STATUS, 32'h3F);
    write_okay(IRQ_ENABLE, 32'h3F);

    // Cause set in the cycle its clear is executed stays set
    pulse_cause(1);
    fork
      transfer(1'b1, IRQ_STATUS, 32'h2);
      begin
        do @(negedge clk_core); while (u_regs.reg_valid !== 1'b1);
        hyp_done = 1'b1;
        @(negedge clk_core);
        hyp_done = 1'b0;
      end
    join
    if (irq !== 1'b1) fail("irq low although the cause was set with its clear");
    read_expect(IRQ_STATUS, 32'h2);
    write_okay(IRQ_STATUS, 32'h2);
    read_expect(IRQ_STATUS, 32'h0);

    // Core reset in the first cycle of an address phase
    @(negedge hclk);
    rst_core_pin_n = 1'b0;
    transfer(1'b0, ID, 32'd0);
    if (!last_error) fail("transfer in the first cycle of a core reset not refused");
    #(RESET_LENGTH);
    rst_core_pin_n = 1'b1;
    repeat (6) @(negedge hclk);

    // Each reset at every phase of a write handshake
    for (real delay = 0.3; delay < 160.0; delay += 3.7) begin
      core_reset_case(delay);
    end
    for (real delay = 0.3; delay < 160.0; delay += 3.7) begin
      ahb_reset_case(delay);
    end
    for (int phase = 0; phase < 4; phase++) begin
      if (phase_hits_core[phase] == 0) fail($sformatf("core reset never met handshake phase %0d", phase));
      if (phase_hits_ahb[phase] == 0) fail($sformatf("AHB reset never met handshake phase %0d", phase));
    end
    $display("core reset phases %0d %0d %0d %0d, AHB reset phases %0d %0d %0d %0d",
             phase_hits_core[0], phase_hits_core[1], phase_hits_core[2], phase_hits_core[3],
             phase_hits_ahb[0], phase_hits_ahb[1], phase_hits_ahb[2], phase_hits_ahb[3]);

    // hresetn at every point of a pending write
    for (real delay = 0.0; delay < 100.0; delay += 1.3) begin
      pending_write_case(delay);
    end

    // Core reset ending after hresetn, with a write on the first edge
    for (real delay = 1.1; delay < 150.0; delay += 4.3) begin
      both_reset_case(delay);
    end

    // First-edge writes at every phase of the core clock
    for (int n = 0; n < 40; n++) begin
      #(n * 0.211);
      first_cycle_write(DOPPLER_STEP, 32'h1000_0000 + n);
      read_expect(DOPPLER_STEP, 32'h1000_0000 + n);
    end
    $display("first write after hresetn wait states %0d to %0d", first_waits_min, first_waits_max);

    // Wait states across clock phases
    min_waits = 1000;
    max_waits = 0;
    for (int n = 0; n < 200; n++) begin
      #($urandom_range(0, 1000) / 100.0);
      read_expect(ID, 32'h5843_0001);
    end
    $display("register access wait states %0d to %0d", min_waits, max_waits);

    if (errors == 0) begin
      $display("PASS ahb_tb");
    end else begin
      $display("FAIL ahb_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL ahb_tb: watchdog");
    $finish;
  end

endmodule
