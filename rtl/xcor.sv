// ----------------------------------------------------------------------------
// xcor.sv  Sinope-XCOR burst cross-correlator top level
// ----------------------------------------------------------------------------

module xcor #(
  parameter int FFT_WIDTH = 16
) (
  // core clock
  input  logic        clk_core,
  input  logic        rst_core_n,

  // sample bus
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [11:0] smp_a_i,
  input  logic [11:0] smp_a_q,
  input  logic [11:0] smp_b_i,
  input  logic [11:0] smp_b_q,
  input  logic        smp_valid,
  input  logic        smp_start,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
