// ----------------------------------------------------------------------------
// xcor_reset_tb.sv  Four-state reset check of the RTL
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcor_reset_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real SMP_PERIOD  = 25.0;
  localparam real AHB_PERIOD  = 20.0;

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] GRID_COUNT    = 12'h014;
  localparam logic [11:0] BURST_COUNT   = 12'h038;

  localparam int REGISTER_COUNT = 26;

  // Register map of the Sinope-XCOR interface, section 4
  logic [11:0] register_addr [REGISTER_COUNT] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h040,
    12'h044, 12'h048, 12'h04C, 12'h050, 12'h060, 12'h064, 12'h068, 12'h06C,
    12'h070, 12'h080
  };

  logic        clk_core;
  logic        clk_smp;
  logic        hclk;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        hresetn;
  logic [11:0] smp_a_i;
  logic [11:0] smp_a_q;
  logic [11:0] smp_b_i;
  logic [11:0] smp_b_q;
  logic        smp_valid;
  logic        smp_start;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  int    errors = 0;
  int    unknown_count = 0;
  int    checked_cycles = 0;
  int    transfer_count = 0;
  int    refused_count = 0;
  int    abandoned_count = 0;
  bit    traffic_on = 0;
  bit    samples_on = 0;
  string phase = "power-on reset";

  xcor dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Phases are chosen so that no two clocks share an edge for a long time
  initial begin
    clk_core = 1'b0;
    #1.37;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_smp = 1'b0;
    #4.81;
    forever #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  end

  initial begin
    hclk = 1'b0;
    #7.93;
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Icarus 13 gives a wrong $isunknown for a concatenation, so the
  // reduction XOR, which is X for any X or Z bit, is used instead
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // Every output port is sampled in the middle of each hclk cycle, during
  // every reset as well
  always @(negedge hclk) begin
    checked_cycles++;
    if (unknown({hreadyout, hresp, hrdata, irq, scan_out})) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("ERROR %0t %s: unknown output hreadyout=%b hresp=%b hrdata=%h irq=%b scan_out=%b",
                 $time, phase, hreadyout, hresp, hrdata, irq, scan_out);
      end
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s: %s", $time, phase, message);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Inputs are driven 1 ns after a rising hclk edge and responses are read
  // at the edge. A transfer is abandoned when hresetn is seen low.
  task automatic ahb_idle();
    hsel   = 1'b0;
    haddr  = 12'h000;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output logic        error,
    output logic        abandoned
  );
    rdata     = 'x;
    error     = 1'b0;
    abandoned = 1'b0;

    // address phase
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        abandoned = 1'b1;
      end
    end while (!hreadyout && !abandoned);
    #1.0;
    ahb_idle();

    // data phase
    if (!abandoned) begin
      hwdata = write ? wdata : 32'h0;
      do begin
        @(posedge hclk);
        if (!hresetn) begin
          abandoned = 1'b1;
        end
        rdata = hrdata;
        error = hresp;
      end while (!hreadyout && !abandoned);
      #1.0;
      hwdata = 32'h0;
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    logic        abandoned;
    ahb_transfer(1'b1, addr, wdata, rdata, error, abandoned);
    if (error || abandoned) begin
      fail($sformatf("write of %h to %h refused", wdata, addr));
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    logic abandoned;
    ahb_transfer(1'b0, addr, 32'h0, rdata, error, abandoned);
    if (error || abandoned) begin
      fail($sformatf("read of %h refused", addr));
    end
  endtask

  // Reads of every register must be known, and equal to the reset value
  // where one is given
  task automatic read_all(input bit compare);
    logic [31:0] value;
    logic [31:0] expected;
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      ahb_read(register_addr[i], value);
      expected = (register_addr[i] == ID) ? 32'h5843_0001 : 32'h0;
      if (unknown(value)) begin
        fail($sformatf("register %h reads %h", register_addr[i], value));
      end else if (compare && value !== expected) begin
        fail($sformatf("register %h reads %h, reset value %h", register_addr[i], value, expected));
      end
    end
  endtask

  // Reads and writes of status and configuration while a reset comes and
  // goes. Refused and abandoned transfers are expected here.
  task automatic ahb_traffic(input logic [31:0] enable_value);
    logic [31:0] rdata;
    logic        error;
    logic        abandoned;
    int          pick;
    while (traffic_on) begin
      pick = $urandom_range(0, 3);
      case (pick)
        0: ahb_transfer(1'b0, STATUS, 32'h0, rdata, error, abandoned);
        1: ahb_transfer(1'b0, BURST_COUNT, 32'h0, rdata, error, abandoned);
        2: ahb_transfer(1'b0, IRQ_STATUS, 32'h0, rdata, error, abandoned);
        default: ahb_transfer(1'b1, IRQ_ENABLE, enable_value, rdata, error, abandoned);
      endcase
      transfer_count++;
      refused_count += error;
      abandoned_count += abandoned;
      if (abandoned) begin
        wait (hresetn);
        @(posedge hclk);
        #1.0;
      end
      repeat ($urandom_range(0, 2)) begin
        @(posedge hclk);
        #1.0;
      end
    end
  endtask

  // ==========================================================================
  // Sample source
  // ==========================================================================

  task automatic sample_idle();
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_a_i   = 12'h000;
    smp_a_q   = 12'h000;
    smp_b_i   = 12'h000;
    smp_b_q   = 12'h000;
  endtask

  // One burst of 2,048 valid samples with a few invalid cycles, or until
  // samples_on falls
  task automatic sample_burst();
    int sent = 0;
    @(posedge clk_smp);
    #2.0;
    while (samples_on && sent < 2048) begin
      smp_valid = ($urandom_range(0, 15) != 0);
      smp_start = smp_valid && (sent == 0);
      smp_a_i   = $urandom;
      smp_a_q   = $urandom;
      smp_b_i   = $urandom;
      smp_b_q   = $urandom;
      if (smp_valid) begin
        sent++;
      end
      @(posedge clk_smp);
      #2.0;
    end
    sample_idle();
  endtask

  // ==========================================================================
  // Checks at rest
  // ==========================================================================

  task automatic expect_idle(input bit irq_low);
    repeat (4) @(posedge hclk);
    if (hreadyout !== 1'b1) begin
      fail($sformatf("hreadyout is %b at rest", hreadyout));
    end
    if (hresp !== 1'b0) begin
      fail($sformatf("hresp is %b at rest", hresp));
    end
    if (irq_low && irq !== 1'b0) begin
      fail($sformatf("irq is %b at rest", irq));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;

    $timeformat(-9, 1, " ns", 12);

    // Every input known and idle, every reset asserted from time 0
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    hresetn    = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 8'h00;
    hready     = 1'b1;
    hsize      = 3'd2;
    hburst     = 3'd0;
    hprot      = 4'd0;
    hwdata     = 32'h0;
    ahb_idle();
    sample_idle();

    // power-on reset
    #203.3;
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    hresetn    = 1'b1;
    core_cycles(300);
    expect_idle(1'b1);
    @(posedge hclk);
    #1.0;
    phase = "registers after power-on reset";
    read_all(1'b1);

    // rst_smp_n alone in mid-burst, with the bus busy and interrupts enabled
    phase = "rst_smp_n alone";
    ahb_write(IRQ_ENABLE, 32'h1F);
    traffic_on = 1;
    samples_on = 1;
    fork
      ahb_traffic(32'h1F);
      sample_burst();
      begin
        #(700 * SMP_PERIOD + 3.1);
        rst_smp_n = 1'b0;
        #(6 * SMP_PERIOD + 7.7);
        rst_smp_n = 1'b1;
        samples_on = 0;
        core_cycles(200);
        traffic_on = 0;
      end
    join
    expect_idle(1'b0);

    // A full burst, then a search for the core to be busy with
    phase = "capture and search";
    samples_on = 1;
    sample_burst();
    samples_on = 0;
    core_cycles(50);
    @(posedge hclk);
    #1.0;
    ahb_read(STATUS, value);
    if (value[2:1] !== 2'd2) begin
      fail($sformatf("STATUS %h after a full burst, owner is not samples", value));
    end
    ahb_write(GRID_COUNT, 32'd1);
    ahb_write(CTRL, 32'h1);
    core_cycles(600);

    // hresetn alone during the search, in mid-transfer
    phase = "hresetn alone";
    traffic_on = 1;
    fork
      ahb_traffic(32'h1F);
      begin
        core_cycles(137);
        #0.61;
        hresetn = 1'b0;
        #(5 * AHB_PERIOD + 3.3);
        hresetn = 1'b1;
        core_cycles(200);
        traffic_on = 0;
      end
    join
    expect_idle(1'b0);
    @(posedge hclk);
    #1.0;
    ahb_read(STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("STATUS %h, the search did not survive hresetn", value));
    end

    // rst_core_n alone during the search and a new burst, in mid-transfer
    phase = "rst_core_n alone";
    traffic_on = 1;
    samples_on = 1;
    fork
      ahb_traffic(32'h0);
      sample_burst();
      begin
        core_cycles(411);
        #2.9;
        rst_core_n = 1'b0;
        #(20 * CORE_PERIOD + 1.9);
        rst_core_n = 1'b1;
        core_cycles(300);
        samples_on = 0;
        traffic_on = 0;
      end
    join
    expect_idle(1'b1);
    @(posedge hclk);
    #1.0;
    phase = "registers after rst_core_n";
    read_all(1'b1);

    phase = "end";
    if (checked_cycles < 1000) begin
      fail($sformatf("only %0d hclk cycles checked", checked_cycles));
    end
    $display("RESULT %0d transfers in traffic, %0d refused, %0d abandoned",
             transfer_count, refused_count, abandoned_count);
    $display("RESULT %0d hclk cycles checked, %0d with an unknown output, %0d other errors",
             checked_cycles, unknown_count, errors);
    if (errors == 0 && unknown_count == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR watchdog: the sequence did not finish");
    $display("RESET FAIL");
    $finish;
  end

endmodule
