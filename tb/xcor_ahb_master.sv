// ---------------------------------------------------------------------------
// xcor_ahb_master.sv  AHB-Lite master tasks for the xcor testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package xcor_ahb_master_pkg;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] BUSY   = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ    = 2'd3;

  localparam logic [31:0] JUNK = 32'hc3a5_5a3c;

  class xcor_ahb_master;

    virtual xcor_ahb_if vif;

    // Edge times of the last transfer
    realtime accept_time;
    realtime complete_time;

    function new(virtual xcor_ahb_if vif);
      this.vif          = vif;
      vif.hsel          = 1'b0;
      vif.haddr         = 12'h000;
      vif.htrans        = IDLE;
      vif.hwrite        = 1'b0;
      vif.hsize         = 3'd2;
      vif.hburst        = 3'd0;
      vif.hprot         = 4'b0011;
      vif.hwdata        = JUNK;
      vif.foreign_phase = 1'b0;
      vif.foreign_ready = 1'b1;
      vif.data_phase    = 1'b0;
      vif.seen_irq      = 1'b0;
      vif.seen_resetn   = 1'b0;
      accept_time       = 0.0;
      complete_time     = 0.0;
    endfunction

    // -----------------------------------------------------------------------
    // Cycle stepping
    // -----------------------------------------------------------------------

    // Drive points are 1 ns after a rising edge; vif.seen_* then hold the
    // inputs as they were just before that edge.
    task step();
      @(posedge vif.hclk);
      #1.0;
    endtask

    task align();
      step();
    endtask

    task idle(input int cycles);
      repeat (cycles) step();
    endtask

    function void release_bus();
      vif.hsel   = 1'b0;
      vif.htrans = IDLE;
      vif.haddr  = 12'hffc;
      vif.hwrite = 1'b0;
      vif.hburst = 3'd0;
    endfunction

    // -----------------------------------------------------------------------
    // Single transfer
    // -----------------------------------------------------------------------

    // Starts at the current drive point. abandoned is set when hresetn was
    // seen low before the transfer ended, and accept_time stays negative when
    // that happened in the address phase.
    task transfer(
      input  logic        write,
      input  logic [11:0] addr,
      input  logic [2:0]  size,
      input  logic [31:0] wdata,
      output logic [31:0] rdata,
      output logic        error,
      output logic        abandoned
    );
      rdata       = 32'h0;
      error       = 1'b0;
      abandoned   = 1'b0;
      accept_time = -1.0;

      // address phase
      vif.hsel   = 1'b1;
      vif.haddr  = addr;
      vif.htrans = NONSEQ;
      vif.hwrite = write;
      vif.hsize  = size;
      vif.hwdata = JUNK;
      do begin
        step();
        if (!vif.seen_resetn) begin
          abandoned = 1'b1;
          release_bus();
          return;
        end
      end while (!vif.seen_ready);
      accept_time = $realtime - 1.0;

      // data phase
      release_bus();
      vif.data_phase = 1'b1;
      vif.hwdata     = write ? wdata : JUNK;
      do begin
        step();
        if (!vif.seen_resetn) begin
          abandoned      = 1'b1;
          vif.data_phase = 1'b0;
          vif.hwdata     = JUNK;
          return;
        end
      end while (!vif.seen_ready);
      complete_time  = $realtime - 1.0;
      vif.data_phase = 1'b0;
      vif.hwdata     = ~JUNK;
      rdata          = vif.seen_rdata;
      error          = vif.seen_resp;
    endtask

    // -----------------------------------------------------------------------
    // Transfer behind another slave's wait states
    // -----------------------------------------------------------------------

    // The xcor address phase is presented while the data phase of a
    // transfer to another slave holds hready low, with junk on hwdata.
    task transfer_after_foreign(
      input  logic        write,
      input  logic [11:0] addr,
      input  logic [31:0] wdata,
      input  int          waits,
      output logic [31:0] rdata,
      output logic        error
    );
      rdata = 32'h0;
      error = 1'b0;

      // address phase to the other slave
      vif.hsel   = 1'b0;
      vif.haddr  = 12'h800;
      vif.htrans = NONSEQ;
      vif.hwrite = 1'b1;
      vif.hsize  = 3'd2;
      do step(); while (!vif.seen_ready);

      // its data phase, with the xcor address phase waiting
      vif.foreign_phase = 1'b1;
      vif.hsel          = 1'b1;
      vif.haddr         = addr;
      vif.htrans        = NONSEQ;
      vif.hwrite        = write;
      for (int cycle = 0; cycle <= waits; cycle++) begin
        vif.foreign_ready = (cycle == waits);
        vif.hwdata        = JUNK ^ cycle;
        step();
      end
      vif.foreign_phase = 1'b0;
      vif.foreign_ready = 1'b1;
      accept_time       = $realtime - 1.0;

      // xcor data phase
      release_bus();
      vif.data_phase = 1'b1;
      vif.hwdata     = write ? wdata : JUNK;
      do step(); while (!vif.seen_ready);
      complete_time  = $realtime - 1.0;
      vif.data_phase = 1'b0;
      vif.hwdata     = ~JUNK;
      rdata          = vif.seen_rdata;
      error          = vif.seen_resp;
    endtask

    // -----------------------------------------------------------------------
    // Incrementing burst
    // -----------------------------------------------------------------------

    // Address and data phases overlap. When busy_after is a beat number, one
    // BUSY cycle follows that beat's address phase.
    task burst(
      input  logic        write,
      input  logic [11:0] addr,
      input  int          beats,
      input  logic [31:0] wdata [8],
      output logic [31:0] rdata [8],
      output logic [7:0]  errors,
      input  int          busy_after
    );
      int next_beat;
      int data_beat;
      bit busy_done;
      bit busy_now;

      next_beat = 0;
      data_beat = -1;
      busy_done = 0;
      errors    = 8'h00;
      for (int beat = 0; beat < 8; beat++)
        rdata[beat] = 32'h0;

      while (next_beat < beats || data_beat >= 0) begin
        busy_now = !busy_done && next_beat > 0 && next_beat == busy_after + 1 && next_beat < beats;
        if (next_beat < beats) begin
          vif.hsel   = 1'b1;
          vif.haddr  = addr + 12'(4 * next_beat);
          vif.hwrite = write;
          vif.hsize  = 3'd2;
          vif.hburst = 3'd1;
          vif.htrans = busy_now ? BUSY : (next_beat == 0 ? NONSEQ : SEQ);
        end else begin
          release_bus();
        end
        vif.data_phase = (data_beat >= 0);
        vif.hwdata     = (data_beat >= 0 && write) ? wdata[data_beat] : JUNK;
        step();
        if (vif.seen_ready) begin
          if (data_beat >= 0) begin
            rdata[data_beat]  = vif.seen_rdata;
            errors[data_beat] = vif.seen_resp;
          end
          if (busy_now) begin
            busy_done = 1;
            data_beat = -1;
          end else if (next_beat < beats) begin
            data_beat = next_beat;
            next_beat++;
          end else begin
            data_beat = -1;
          end
        end
      end
      release_bus();
      vif.data_phase = 1'b0;
      vif.hwdata     = ~JUNK;
    endtask

    // -----------------------------------------------------------------------
    // Selected IDLE cycles
    // -----------------------------------------------------------------------

    task selected_idle(input int cycles, input logic [11:0] addr);
      vif.hsel   = 1'b1;
      vif.haddr  = addr;
      vif.htrans = IDLE;
      vif.hwrite = 1'b1;
      vif.hsize  = 3'd2;
      repeat (cycles) step();
      release_bus();
    endtask

  endclass

endpackage
