// ---------------------------------------------------------------------------
// xcor_tb_if.sv  Testbench interfaces of the xcor ports
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// AHB-Lite bus
// ---------------------------------------------------------------------------

interface xcor_ahb_if (
  input logic hclk,
  input logic hresetn
);

  localparam real PERIOD = 20.0;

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

  // Another slave owns the data phase and inserts wait states
  logic foreign_phase;
  logic foreign_ready;

  // xcor owns the data phase of the current cycle
  logic data_phase;

  // Time of the last rising edge of hclk
  realtime edge_time;

  // Inputs as they stood 1 ns before the last hclk edge
  logic        seen_ready;
  logic        seen_readyout;
  logic        seen_resp;
  logic [31:0] seen_rdata;
  logic        seen_irq;
  logic        seen_resetn;

  // As in a fabric, hready follows the slave that owns the data phase and is
  // 1 when no data phase is open, also during and just after hresetn
  assign hready = foreign_phase ? foreign_ready : (data_phase ? hreadyout : 1'b1);

  initial begin
    edge_time = 0.0;
    forever begin
      @(posedge hclk);
      edge_time = $realtime;
    end
  end

  // Sampling 1 ns before each edge keeps flop updates out of the race
  initial begin
    forever begin
      @(posedge hclk);
      #(PERIOD - 1.0);
      seen_ready    = hready;
      seen_readyout = hreadyout;
      seen_resp     = hresp;
      seen_rdata    = hrdata;
      seen_irq      = irq;
      seen_resetn   = hresetn;
    end
  end

endinterface

// ---------------------------------------------------------------------------
// Sample bus
// ---------------------------------------------------------------------------

interface xcor_smp_if (
  input logic clk_smp
);

  logic [11:0] a_i;
  logic [11:0] a_q;
  logic [11:0] b_i;
  logic [11:0] b_q;
  logic        valid;
  logic        start;

  // Time of the last rising edge of clk_smp
  realtime edge_time;

  initial begin
    edge_time = 0.0;
    forever begin
      @(posedge clk_smp);
      edge_time = $realtime;
    end
  end

endinterface

// ---------------------------------------------------------------------------
// Resets and cycle count
// ---------------------------------------------------------------------------

interface xcor_ctl_if (
  input logic clk_core
);

  logic    rst_core_n;
  logic    rst_smp_n;
  logic    hresetn;
  longint  core_cycle;
  realtime core_edge_time;
  real     period_ns;
  bit      monitor_on;

  initial begin
    rst_core_n     = 1'b0;
    rst_smp_n      = 1'b0;
    hresetn        = 1'b0;
    core_cycle     = 0;
    core_edge_time = 0.0;
    monitor_on     = 0;
  end

  always @(posedge clk_core) begin
    core_cycle     <= core_cycle + 1;
    core_edge_time = $realtime;
  end

endinterface
