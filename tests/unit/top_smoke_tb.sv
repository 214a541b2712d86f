// ----------------------------------------------------------------------------
// top_smoke_tb.sv  Top-level capture and single-hypothesis search
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module top_smoke_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real SMP_PERIOD  = 25.0;
  localparam real AHB_PERIOD  = 20.0;

  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] GRID_COUNT    = 12'h014;
  localparam logic [11:0] DOPPLER_START = 12'h018;
  localparam logic [11:0] DOPPLER_STEP  = 12'h01C;
  localparam logic [11:0] RATE_START    = 12'h020;
  localparam logic [11:0] RATE_STEP     = 12'h024;
  localparam logic [11:0] DETECT        = 12'h028;
  localparam logic [11:0] BURST_COUNT   = 12'h038;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [11:0] smp_a_i = '0;
  logic [11:0] smp_a_q = '0;
  logic [11:0] smp_b_i = '0;
  logic [11:0] smp_b_q = '0;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  logic [47:0] samples [2048];
  logic [31:0] config_word [7];
  logic [31:0] value;
  string       samples_file;
  string       config_file;
  int          errors = 0;

  initial begin
    #2.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #5.9;
    forever #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  end

  initial begin
    #11.1;
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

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
    .hsize      (3'd2),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bus and sample drivers
  // ==========================================================================

  // Both drivers change pins on falling edges only
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'd2;
    hwrite = write;
    while (hreadyout !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'd0;
    hwdata = wdata;
    while (hreadyout !== 1'b1) @(negedge hclk);
    rdata = hrdata;
    if (hresp !== 1'b0) begin
      $display("FAIL: ERROR response at %h", addr);
      errors++;
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, addr, data, unused);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    transfer(1'b0, addr, 32'd0, data);
  endtask

  task automatic send_burst();
    for (int n = 0; n < 2048; n++) begin
      while ($urandom_range(0, 99) < 25) begin
        @(negedge clk_smp);
        smp_valid = 1'b0;
        smp_start = 1'b0;
      end
      @(negedge clk_smp);
      {smp_a_i, smp_a_q, smp_b_i, smp_b_q} = samples[n];
      smp_valid = 1'b1;
      smp_start = n == 0;
    end
    @(negedge clk_smp);
    smp_valid = 1'b0;
    smp_start = 1'b0;
  endtask

  task automatic wait_irq(input logic [31:0] cause, input int limit);
    int waited = 0;
    while (irq !== 1'b1 && waited < limit) begin
      @(negedge hclk);
      waited++;
    end
    read(IRQ_STATUS, value);
    if ((value & cause) != cause) begin
      $display("FAIL: IRQ_STATUS %h, waiting for %h", value, cause);
      errors++;
    end
    write(IRQ_STATUS, value);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("samples=%s", samples_file) || !$value$plusargs("config=%s", config_file)) begin
      $display("FAIL: +samples= and +config= are required");
      $finish;
    end
    $readmemh(samples_file, samples);
    $readmemh(config_file, config_word);

    repeat (4) @(negedge hclk);
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    hresetn    = 1'b1;
    repeat (4) @(negedge hclk);

    write(IRQ_ENABLE, 32'h1F);
    send_burst();
    wait_irq(32'h4, 200);
    read(BURST_COUNT, value);
    $display("RESULT burst_count %0d", value);
    read(STATUS, value);
    $display("RESULT status %0d", value);

    write(GRID_COUNT, config_word[0]);
    write(DOPPLER_START, config_word[1]);
    write(DOPPLER_STEP, config_word[2]);
    write(RATE_START, config_word[3]);
    write(RATE_STEP, config_word[4]);
    write(DETECT, {16'd0, config_word[6][7:0], config_word[5][7:0]});
    write(CTRL, 32'h1);
    wait_irq(32'h1, 2_000_000);

    for (int offset = 12'h030; offset <= 12'h080; offset += 4) begin
      if (offset == 12'h03C || (offset > 12'h050 && offset < 12'h060) || (offset > 12'h070 && offset < 12'h080)) begin
        continue;
      end
      read(12'(offset), value);
      $display("RESULT %03x %0d", offset, value);
    end
    read(STATUS, value);
    $display("RESULT status %0d", value);

    if (errors == 0) begin
      $display("DONE top_smoke_tb");
    end else begin
      $display("FAIL top_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL top_smoke_tb: watchdog");
    $finish;
  end

endmodule
