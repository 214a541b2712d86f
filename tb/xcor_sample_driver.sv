// ---------------------------------------------------------------------------
// xcor_sample_driver.sv  Sample bus driver for the xcor testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package xcor_sample_driver_pkg;

  class xcor_sample_driver;

    localparam real PERIOD = 25.0;

    virtual xcor_smp_if vif;

    // {a_i, a_q, b_i, b_q} per sample pair
    logic [47:0] burst [0:2047];

    logic [15:0] gap_lfsr;
    int          sent;

    function new(virtual xcor_smp_if vif);
      this.vif = vif;
      gap_lfsr = 16'hace1;
      sent     = 0;
      drive_idle();
    endfunction

    task load(input string file);
      for (int n = 0; n < 2048; n++)
        burst[n] = 48'h0;
      $readmemh(file, burst);
    endtask

    // Drive points are 1 ns after a rising edge of clk_smp
    task align();
      @(posedge vif.clk_smp);
      #1.0;
    endtask

    task step();
      #(PERIOD);
    endtask

    // Roughly one cycle in sixteen carries no sample
    function bit gap_next();
      gap_lfsr = {gap_lfsr[14:0], gap_lfsr[15] ^ gap_lfsr[13] ^ gap_lfsr[12] ^ gap_lfsr[10]};
      return gap_lfsr[3:0] == 4'h0;
    endfunction

    function void drive_idle();
      {vif.a_i, vif.a_q, vif.b_i, vif.b_q} = 48'h0;
      vif.valid = 1'b0;
      vif.start = 1'b0;
    endfunction

    function void drive_sample(input int n, input bit start);
      {vif.a_i, vif.a_q, vif.b_i, vif.b_q} = burst[n % 2048];
      vif.valid = 1'b1;
      vif.start = start;
    endfunction

    // Samples first to last of the loaded burst, the first one marked with
    // smp_start when start is set. Gap cycles carry inverted data and now
    // and then smp_start without smp_valid, both of which must be ignored.
    task send(input int first, input int last, input bit start, input bit gaps);
      int n;

      n    = first;
      sent = 0;
      while (n <= last) begin
        if (gaps && n != first && gap_next()) begin
          {vif.a_i, vif.a_q, vif.b_i, vif.b_q} = ~burst[n];
          vif.valid = 1'b0;
          vif.start = gap_lfsr[7];
        end else begin
          drive_sample(n, start && (n == first));
          n++;
          sent++;
        end
        step();
      end
      drive_idle();
    endtask

  endclass

endpackage
