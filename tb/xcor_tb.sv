// ---------------------------------------------------------------------------
// xcor_tb.sv  Self-checking top-level testbench of xcor
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xcor_tb;

  import xcor_tb_pkg::*;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_smp  = 1'b0;
  logic hclk     = 1'b0;

  xcor_ctl_if ctl (
    .clk_core (clk_core)
  );

  // The three clocks start at unrelated phases
  initial begin
    if (!$value$plusargs("period_ns=%f", ctl.period_ns))
      ctl.period_ns = 8.474;
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(ctl.period_ns / 2.0);
      clk_core = 1'b0;
      #(ctl.period_ns / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2.0);
      clk_smp = 1'b0;
      #(SMP_PERIOD / 2.0);
    end
  end

  initial begin
    #6.1;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  xcor_ahb_if ahb_bus (
    .hclk    (hclk),
    .hresetn (ctl.hresetn)
  );

  xcor_smp_if smp_bus (
    .clk_smp (clk_smp)
  );

  // The design sees every input 10 ps after the bench changes it. Verilator
  // does not re-evaluate logic in the design that feeds an edge (such as a
  // combined asynchronous reset) when a class writes through a virtual
  // interface, and a delayed copy restores the ordinary order. The copies
  // start at fixed values because gate-level runs randomize the rest.
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n  = 1'b0;
  logic        hresetn    = 1'b0;
  logic [11:0] smp_a_i    = 12'h000;
  logic [11:0] smp_a_q    = 12'h000;
  logic [11:0] smp_b_i    = 12'h000;
  logic [11:0] smp_b_q    = 12'h000;
  logic        smp_valid  = 1'b0;
  logic        smp_start  = 1'b0;
  logic        hsel       = 1'b0;
  logic [11:0] haddr      = 12'h000;
  logic [1:0]  htrans     = 2'd0;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'd2;
  logic [2:0]  hburst     = 3'd0;
  logic [3:0]  hprot      = 4'd0;
  logic [31:0] hwdata     = 32'h0;
  logic        hready     = 1'b1;
  logic        test_mode  = 1'b0;
  logic [7:0]  scan_out;

  always @(ctl.rst_core_n)    rst_core_n <= #0.01 ctl.rst_core_n;
  always @(ctl.rst_smp_n)     rst_smp_n  <= #0.01 ctl.rst_smp_n;
  always @(ctl.hresetn)       hresetn    <= #0.01 ctl.hresetn;
  always @(smp_bus.a_i)       smp_a_i    <= #0.01 smp_bus.a_i;
  always @(smp_bus.a_q)       smp_a_q    <= #0.01 smp_bus.a_q;
  always @(smp_bus.b_i)       smp_b_i    <= #0.01 smp_bus.b_i;
  always @(smp_bus.b_q)       smp_b_q    <= #0.01 smp_bus.b_q;
  always @(smp_bus.valid)     smp_valid  <= #0.01 smp_bus.valid;
  always @(smp_bus.start)     smp_start  <= #0.01 smp_bus.start;
  always @(ahb_bus.hsel)      hsel       <= #0.01 ahb_bus.hsel;
  always @(ahb_bus.haddr)     haddr      <= #0.01 ahb_bus.haddr;
  always @(ahb_bus.htrans)    htrans     <= #0.01 ahb_bus.htrans;
  always @(ahb_bus.hwrite)    hwrite     <= #0.01 ahb_bus.hwrite;
  always @(ahb_bus.hsize)     hsize      <= #0.01 ahb_bus.hsize;
  always @(ahb_bus.hburst)    hburst     <= #0.01 ahb_bus.hburst;
  always @(ahb_bus.hprot)     hprot      <= #0.01 ahb_bus.hprot;
  always @(ahb_bus.hwdata)    hwdata     <= #0.01 ahb_bus.hwdata;
  always @(ahb_bus.hready)    hready     <= #0.01 ahb_bus.hready;
  always @(test_mode_level)   test_mode  <= #0.01 test_mode_level;

  xcor dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_a_i    (smp_a_i),
    .smp_a_q    (smp_a_q),
    .smp_b_i    (smp_b_i),
    .smp_b_q    (smp_b_q),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (ahb_bus.hreadyout),
    .hresp      (ahb_bus.hresp),
    .hrdata     (ahb_bus.hrdata),
    .irq        (ahb_bus.irq),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // -------------------------------------------------------------------------
  // Test selection and watchdog
  // -------------------------------------------------------------------------

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
    $finish;
  endtask

  initial begin
    real limit_us;

    #0.1;
    case (test_name)
      "workload":           limit_us = 900.0;
      "exponent_order":     limit_us = 1200.0;
      "full_scale":         limit_us = 700.0;
      "registers":          limit_us = 2000.0;
      "core_reset_bus":     limit_us = 400.0;
      "bus_reset":          limit_us = 1000.0;
      "smp_reset_capture":  limit_us = 2000.0;
      "core_reset_capture": limit_us = 2000.0;
      "burst_owner":        limit_us = 2500.0;
      "test_mode_reset":    limit_us = 1500.0;
      default:              limit_us = 10.0;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", limit_us));
  end

  initial begin
    xcor_bench bench;

    #0.2;
    bench = new(ctl, ahb_bus, smp_bus, test_name);
    bench.run();
    $display("BENCH PASS");
    $finish;
  end

  // -------------------------------------------------------------------------
  // Bus protocol monitor
  // -------------------------------------------------------------------------

  // Time at which the design saw hresetn fall
  realtime hresetn_fall_time = 0.0;

  always @(negedge hresetn)
    hresetn_fall_time = $realtime;

  // Samples 1 ns before every hclk edge. While hresetn is low the slave must
  // be ready with OKAY and zero read data; the protocol checks pause then and
  // for four cycles after it rises.
  initial begin
    int   settled;
    logic prev_resp;
    logic prev_readyout;
    bit   prev_idle_selected;
    bit   prev_in_reset;

    settled            = 0;
    prev_resp          = 1'b0;
    prev_readyout      = 1'b1;
    prev_idle_selected = 0;
    prev_in_reset      = 0;
    @(posedge hclk);
    forever begin
      #(HCLK_PERIOD - 1.0);
      if (ctl.monitor_on && !hresetn && $realtime - hresetn_fall_time > 0.05) begin
        if (ahb_bus.hreadyout !== 1'b1 || ahb_bus.hresp !== 1'b0 || ahb_bus.hrdata !== 32'h0)
          fail($sformatf("hreadyout %b hresp %b hrdata 0x%08h while hresetn is low",
                         ahb_bus.hreadyout, ahb_bus.hresp, ahb_bus.hrdata));
      end
      if (ctl.monitor_on && hresetn && prev_in_reset) begin
        if (ahb_bus.hreadyout !== 1'b1 || ahb_bus.hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b in the first cycle after hresetn rose",
                         ahb_bus.hreadyout, ahb_bus.hresp));
      end
      prev_in_reset = !hresetn;
      if (!ctl.hresetn)
        settled = 0;
      else if (settled < 4)
        settled++;
      if (ctl.monitor_on && settled >= 4) begin
        if (prev_resp && !prev_readyout && !(ahb_bus.hresp && ahb_bus.hreadyout))
          fail("ERROR response without its second cycle");
        if (ahb_bus.hresp && ahb_bus.hreadyout && !(prev_resp && !prev_readyout))
          fail("ERROR response without its first cycle");
        if (prev_idle_selected && !(ahb_bus.hreadyout && !ahb_bus.hresp))
          fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
      end
      prev_idle_selected = ahb_bus.hsel && ahb_bus.hready && (ahb_bus.htrans == 2'd0 || ahb_bus.htrans == 2'd1);
      prev_resp          = ahb_bus.hresp;
      prev_readyout      = ahb_bus.hreadyout;
      #1.0;
    end
  end

endmodule
