// ----------------------------------------------------------------------------
// regs_tb.sv  Register unit bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module regs_tb;

  localparam real PERIOD = 8.474;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        search_start;
  logic        search_abort;
  logic        burst_release;
  logic        busy = 1'b0;
  logic [1:0]  owner = 2'd0;
  logic [5:0]  cause = '0;
  logic        irq_level;
  logic [5:0]  cfg_grid_count;
  logic [31:0] cfg_doppler_start;
  logic [31:0] cfg_doppler_step;
  logic [31:0] cfg_rate_start;
  logic [31:0] cfg_rate_step;
  logic [7:0]  cfg_fraction;
  logic [7:0]  cfg_window;

  int errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  xcor_regs dut (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .search_aborted    (1'b1),
    .hyp_index         (6'd63),
    .search_done       (cause[0]),
    .hyp_done          (cause[1]),
    .captured          (cause[2]),
    .overrun           (cause[3]),
    .capture_lost      (cause[4]),
    .start_rejected    (cause[5]),
    .irq_level         (irq_level),
    .last_index        (6'd1),
    .last_peak_mant    (32'd2),
    .last_peak_exp     (16'd3),
    .last_peak_code    (8'd4),
    .last_peak_lag     (9'd5),
    .last_edge_lag     (9'd6),
    .best_index        (6'd7),
    .best_peak_mant    (32'd8),
    .best_peak_exp     (16'd9),
    .best_peak_code    (8'd10),
    .best_peak_lag     (9'd11),
    .best_edge_lag     (9'd12),
    .ref_cycles        (20'hFFFFF),
    .hyp_cycles_max    (16'hFFFF),
    .a_exponent        ({5'd31, 5'd0, 5'd31, 5'd0}),
    .burst_count       (12'hFFF)
  );

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    errors++;
  endtask

  // One access cycle, driven on the falling edge. Causes pulse in the same
  // cycle when given.
  task automatic access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                        input logic [5:0] set = 6'd0);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    cause     = set;
    #1;
  endtask

  task automatic idle();
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    cause     = 6'd0;
  endtask

  // One CTRL write, then the pulses seen in the next cycle
  task automatic ctrl_expect(input logic [31:0] data, input bit start, input bit abort, input bit release_pulse);
    access(1'b1, 10'h001, data);
    @(posedge clk);
    #1;
    if (search_start !== start || search_abort !== abort || burst_release !== release_pulse) begin
      fail($sformatf("CTRL %h busy %0d gave start %b abort %b release %b, expected %b %b %b", data, busy,
                     search_start, search_abort, burst_release, start, abort, release_pulse));
    end
    idle();
    @(posedge clk);
    #1;
    if (search_start !== 1'b0 || search_abort !== 1'b0 || burst_release !== 1'b0) begin
      fail($sformatf("CTRL %h pulses longer than one cycle", data));
    end
  endtask

  task automatic read_expect(input logic [9:0] addr, input logic [31:0] expected, input bit error = 1'b0);
    access(1'b0, addr, 32'd0);
    if (reg_rdata !== expected && !error) fail($sformatf("read %h gave %h, expected %h", addr, reg_rdata, expected));
    if (reg_error !== error) fail($sformatf("read %h error %0d", addr, reg_error));
    idle();
  endtask

  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    // Results and status fields
    read_expect(10'h002, 32'h003F_0008);
    read_expect(10'h00C, 32'h000F_FFFF);
    read_expect(10'h00D, 32'h0000_FFFF);
    read_expect(10'h00E, 32'h0000_0FFF);
    read_expect(10'h010, 32'd7);
    read_expect(10'h011, 32'd8);
    read_expect(10'h012, 32'd9);
    read_expect(10'h013, 32'h000C_000B);
    read_expect(10'h014, 32'd10);
    read_expect(10'h018, 32'd1);
    read_expect(10'h019, 32'd2);
    read_expect(10'h01A, 32'd3);
    read_expect(10'h01B, 32'h0006_0005);
    read_expect(10'h01C, 32'd4);
    read_expect(10'h020, 32'h1F00_1F00);
    read_expect(10'h00F, 32'd0, 1'b1);
    read_expect(10'h015, 32'd0, 1'b1);
    read_expect(10'h021, 32'd0, 1'b1);

    // Interrupt enable width
    access(1'b1, 10'h004, 32'hFFFF_FFFF);
    idle();
    read_expect(10'h004, 32'h3F);

    // Interrupt level follows the write on the same edge
    access(1'b1, 10'h004, 32'h1F);
    idle();
    access(1'b0, 10'h000, 32'd0, 6'b000100);
    idle();
    if (irq_level !== 1'b1) fail("irq level low with a cause set");
    access(1'b1, 10'h003, 32'h4);
    @(posedge clk);
    #1;
    if (irq_level !== 1'b0) fail("irq level not low on the edge of the clearing write");
    idle();

    // Set wins over a clear in the same cycle
    access(1'b0, 10'h000, 32'd0, 6'b110001);
    idle();
    access(1'b1, 10'h003, 32'h3F, 6'b100001);
    idle();
    read_expect(10'h003, 32'h21);
    access(1'b1, 10'h003, 32'h21);
    idle();
    read_expect(10'h003, 32'h0);
    if (irq_level !== 1'b0) fail("irq level high with no cause");

    // Only the written bits clear
    access(1'b0, 10'h000, 32'd0, 6'b111111);
    idle();
    access(1'b1, 10'h003, 32'h0A);
    idle();
    read_expect(10'h003, 32'h35);
    access(1'b1, 10'h003, 32'hFFFF_FFFF);
    idle();
    read_expect(10'h003, 32'h0);

    // START_REJECTED alone drives the interrupt when enabled
    access(1'b1, 10'h004, 32'h20);
    idle();
    access(1'b0, 10'h000, 32'd0, 6'b100000);
    idle();
    if (irq_level !== 1'b1) fail("irq level low with START_REJECTED set and enabled");
    read_expect(10'h003, 32'h20);
    access(1'b1, 10'h003, 32'h20);
    @(posedge clk);
    #1;
    if (irq_level !== 1'b0) fail("irq level not low on the edge that clears START_REJECTED");
    idle();
    access(1'b1, 10'h004, 32'h0);
    idle();

    // Start, abort and release pulses. The owner is judged by the sequencer,
    // so a START goes out whatever the owner.
    owner = 2'd2;
    ctrl_expect(32'h1, 1'b1, 1'b0, 1'b0);
    ctrl_expect(32'h3, 1'b1, 1'b0, 1'b0);
    ctrl_expect(32'h2, 1'b0, 1'b0, 1'b0);
    ctrl_expect(32'h4, 1'b0, 1'b0, 1'b1);
    ctrl_expect(32'h5, 1'b1, 1'b0, 1'b0);
    ctrl_expect(32'h6, 1'b0, 1'b0, 1'b1);
    ctrl_expect(32'h7, 1'b1, 1'b0, 1'b0);
    ctrl_expect(32'h0, 1'b0, 1'b0, 1'b0);
    owner = 2'd0;
    ctrl_expect(32'h1, 1'b1, 1'b0, 1'b0);
    read_expect(10'h003, 32'h0);

    // START during a search is rejected here, START with ABORT is an abort
    busy = 1'b1;
    owner = 2'd2;
    ctrl_expect(32'h1, 1'b0, 1'b0, 1'b0);
    read_expect(10'h003, 32'h20);
    access(1'b1, 10'h003, 32'h20);
    idle();
    ctrl_expect(32'h3, 1'b0, 1'b1, 1'b0);
    ctrl_expect(32'h2, 1'b0, 1'b1, 1'b0);
    ctrl_expect(32'h4, 1'b0, 1'b0, 1'b1);
    ctrl_expect(32'h7, 1'b0, 1'b1, 1'b0);
    read_expect(10'h003, 32'h0);
    ctrl_expect(32'h5, 1'b0, 1'b0, 1'b0);
    read_expect(10'h003, 32'h20);
    access(1'b1, 10'h003, 32'h20);
    idle();
    access(1'b1, 10'h005, 32'h3F);
    if (reg_error !== 1'b1) fail("configuration write while busy not refused");
    idle();
    if (cfg_grid_count !== 6'd0) fail("configuration written while busy");
    busy = 1'b0;

    if (errors == 0) begin
      $display("PASS regs_tb");
    end else begin
      $display("FAIL regs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
