// ----------------------------------------------------------------------------
// xcor_trace_mon.sv  Issue and hold trace of every search
// ----------------------------------------------------------------------------

// Compiled as a second top beside the bench. A unit bench can point the
// monitor at its own harness by defining XCOR_TRACE_ROOT.
`ifndef XCOR_TRACE_ROOT
`define XCOR_TRACE_ROOT xcor_tb.dut
`endif

module xcor_trace_mon;

  int cycle = 0;
  int origin = 0;
  bit active = 1'b0;

  // Sampled on the falling edge, where every register of the cycle is settled
  always @(negedge `XCOR_TRACE_ROOT.clk_core) begin
    cycle <= cycle + 1;

    if (`XCOR_TRACE_ROOT.u_sequencer.accept) begin
      origin <= cycle;
      active <= 1'b1;
      $display("XTRACE start grid=%0d window=%0d apass=%0d",
               `XCOR_TRACE_ROOT.u_sequencer.cfg_grid_count,
               `XCOR_TRACE_ROOT.u_sequencer.cfg_window,
               `XCOR_TRACE_ROOT.u_sequencer.owner == 2'd2);
    end

    // A core reset ends the search without a done line
    if (active && !`XCOR_TRACE_ROOT.u_sequencer.rst_n) begin
      active <= 1'b0;
      $display("XTRACE reset %0d", cycle - origin);
    end

    if (active && `XCOR_TRACE_ROOT.u_sequencer.rst_n) begin
      if (`XCOR_TRACE_ROOT.u_sequencer.busy && `XCOR_TRACE_ROOT.u_sequencer.search_abort
          && !`XCOR_TRACE_ROOT.u_sequencer.search_done) begin
        $display("XTRACE abort %0d", cycle - origin);
      end
      if (`XCOR_TRACE_ROOT.u_fft.u_issue.issue_fire) begin
        $display("XTRACE %0d issue %0d %0d", cycle - origin,
                 `XCOR_TRACE_ROOT.u_fft.u_issue.issue_stage,
                 `XCOR_TRACE_ROOT.u_fft.u_issue.issue_bfly);
      end
      if (`XCOR_TRACE_ROOT.u_fft.u_issue.issue_hold) begin
        $display("XTRACE %0d hold %0d %0d", cycle - origin,
                 `XCOR_TRACE_ROOT.u_fft.u_issue.issue_stage,
                 `XCOR_TRACE_ROOT.u_fft.u_issue.issue_bfly);
      end
      if (`XCOR_TRACE_ROOT.u_sequencer.search_done) begin
        active <= 1'b0;
        $display("XTRACE done %0d ref=%0d hyp=%0d", cycle - origin,
                 `XCOR_TRACE_ROOT.u_sequencer.ref_cycles,
                 `XCOR_TRACE_ROOT.u_sequencer.hyp_cycles_max);
      end
    end
  end

endmodule
