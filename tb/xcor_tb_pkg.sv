// ---------------------------------------------------------------------------
// xcor_tb_pkg.sv  Register map and test sequences of the xcor testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package xcor_tb_pkg;

  import xcor_ahb_master_pkg::*;
  import xcor_sample_driver_pkg::*;

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] IRQ_STATUS    = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] GRID_COUNT    = 12'h014;
  localparam logic [11:0] DOPPLER_START = 12'h018;
  localparam logic [11:0] DOPPLER_STEP  = 12'h01c;
  localparam logic [11:0] RATE_START    = 12'h020;
  localparam logic [11:0] RATE_STEP     = 12'h024;
  localparam logic [11:0] DETECT        = 12'h028;
  localparam logic [11:0] EARLY_EXIT    = 12'h02c;
  localparam logic [11:0] CYCLES_REF    = 12'h030;
  localparam logic [11:0] CYCLES_HYP    = 12'h034;
  localparam logic [11:0] BURST_COUNT   = 12'h038;
  localparam logic [11:0] BEST_INDEX    = 12'h040;
  localparam logic [11:0] LAST_INDEX    = 12'h060;
  localparam logic [11:0] A_EXPONENT    = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h5843_0001;

  localparam logic [31:0] START   = 32'h1;
  localparam logic [31:0] ABORT   = 32'h2;
  localparam logic [31:0] RELEASE = 32'h4;

  localparam logic [31:0] SEARCH_DONE    = 32'h01;
  localparam logic [31:0] HYP_DONE       = 32'h02;
  localparam logic [31:0] CAPTURED       = 32'h04;
  localparam logic [31:0] OVERRUN        = 32'h08;
  localparam logic [31:0] CAPTURE_LOST   = 32'h10;
  localparam logic [31:0] START_REJECTED = 32'h20;
  localparam logic [31:0] ALL_CAUSES     = 32'h3f;

  localparam logic [1:0] OWNER_EMPTY     = 2'd0;
  localparam logic [1:0] OWNER_CAPTURING = 2'd1;
  localparam logic [1:0] OWNER_SAMPLES   = 2'd2;
  localparam logic [1:0] OWNER_SPECTRA   = 2'd3;

  localparam real SMP_PERIOD  = 25.0;
  localparam real HCLK_PERIOD = 20.0;

  localparam int HYPOTHESIS_LIMIT = 16000;

  // Each search takes 32 words of an expected-results file: configuration
  // (0-5), intended winner (6), hypothesis count (7), BEST (8-12), LAST
  // (13-17), A_EXPONENT (18), CYCLES_REF (19), CYCLES_HYP (20), then five
  // words per hypothesis from 22.
  localparam int WORDS = 32;

  // Level that the testbench top drives onto test_mode
  bit test_mode_level = 1'b0;

  class xcor_bench;

    virtual xcor_ctl_if ctl;
    xcor_ahb_master     ahb;
    xcor_sample_driver  smp;

    string       test_name;
    logic [31:0] expect_words [0:127];
    logic [31:0] abort_words [0:7];
    logic [31:0] irq_mask;
    longint      irq_cycle;
    realtime     irq_time;
    longint      start_cycle;
    longint      spectra_cycle;
    longint      hyp_irq_cycle [0:63];
    bit          overrun_seen;
    bit          sending;
    int          first_waits_min;
    int          first_waits_max;

    function new(virtual xcor_ctl_if ctl, virtual xcor_ahb_if ahb_vif, virtual xcor_smp_if smp_vif, string test_name);
      this.ctl       = ctl;
      this.ahb       = new(ahb_vif);
      this.smp       = new(smp_vif);
      this.test_name = test_name;
      irq_mask       = 32'h0;
      sending        = 0;
    endfunction

    // -----------------------------------------------------------------------
    // Reporting
    // -----------------------------------------------------------------------

    task fail(input string message);
      $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
      $finish;
    endtask

    function string reg_name(input logic [11:0] addr);
      case (addr)
        ID:            return "ID";
        CTRL:          return "CTRL";
        STATUS:        return "STATUS";
        IRQ_STATUS:    return "IRQ_STATUS";
        IRQ_ENABLE:    return "IRQ_ENABLE";
        GRID_COUNT:    return "GRID_COUNT";
        DOPPLER_START: return "DOPPLER_START";
        DOPPLER_STEP:  return "DOPPLER_STEP";
        RATE_START:    return "RATE_START";
        RATE_STEP:     return "RATE_STEP";
        DETECT:        return "DETECT";
        EARLY_EXIT:    return "EARLY_EXIT";
        CYCLES_REF:    return "CYCLES_REF";
        CYCLES_HYP:    return "CYCLES_HYP";
        BURST_COUNT:   return "BURST_COUNT";
        12'h040:       return "BEST_INDEX";
        12'h044:       return "BEST_MANT";
        12'h048:       return "BEST_EXP";
        12'h04c:       return "BEST_LAG";
        12'h050:       return "BEST_CODE";
        12'h060:       return "LAST_INDEX";
        12'h064:       return "LAST_MANT";
        12'h068:       return "LAST_EXP";
        12'h06c:       return "LAST_LAG";
        12'h070:       return "LAST_CODE";
        A_EXPONENT:    return "A_EXPONENT";
        default:       return $sformatf("0x%03h", addr);
      endcase
    endfunction

    // -----------------------------------------------------------------------
    // Register access
    // -----------------------------------------------------------------------

    task read_reg(input logic [11:0] addr, output logic [31:0] data);
      logic error;
      logic abandoned;

      ahb.transfer(1'b0, addr, 3'd2, 32'h0, data, error, abandoned);
      if (abandoned)
        fail($sformatf("read of %s abandoned", reg_name(addr)));
      if (error)
        fail($sformatf("read of %s answered ERROR", reg_name(addr)));
    endtask

    task write_reg(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] rdata;
      logic        error;
      logic        abandoned;

      ahb.transfer(1'b1, addr, 3'd2, data, rdata, error, abandoned);
      if (abandoned)
        fail($sformatf("write of %s abandoned", reg_name(addr)));
      if (error)
        fail($sformatf("write of 0x%08h to %s answered ERROR", data, reg_name(addr)));
    endtask

    task expect_reg(input logic [11:0] addr, input logic [31:0] value, input string context_text);
      logic [31:0] data;

      read_reg(addr, data);
      if (data !== value)
        fail($sformatf("%s reads 0x%08h, expected 0x%08h (%s)", reg_name(addr), data, value, context_text));
    endtask

    task expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size, input string context_text);
      logic [31:0] rdata;
      logic        error;
      logic        abandoned;

      ahb.transfer(write, addr, size, 32'hffff_ffff, rdata, error, abandoned);
      if (!error)
        fail($sformatf("%s of 0x%03h with hsize %0d answered OKAY, expected ERROR (%s)",
                       write ? "write" : "read", addr, size, context_text));
    endtask

    task read_status(output logic [31:0] status);
      read_reg(STATUS, status);
    endtask

    task expect_status(input logic busy, input logic [1:0] owner, input string context_text);
      logic [31:0] status;

      read_status(status);
      if (status[0] !== busy || status[2:1] !== owner)
        fail($sformatf("STATUS 0x%08h has BUSY %0d OWNER %0d, expected BUSY %0d OWNER %0d (%s)",
                       status, status[0], status[2:1], busy, owner, context_text));
    endtask

    // -----------------------------------------------------------------------
    // Interrupts
    // -----------------------------------------------------------------------

    // Waits until irq is seen high and notes the core cycle of that edge
    task wait_irq(input longint limit_cycles, input string what);
      longint first;

      first = ctl.core_cycle;
      do begin
        ahb.step();
        if (ctl.core_cycle - first > limit_cycles)
          fail($sformatf("no interrupt for %0s within %0d core cycles", what, limit_cycles));
      end while (!ahb.vif.seen_irq);
      irq_cycle = ctl.core_cycle;
      irq_time  = $realtime;
    endtask

    // irq must show the new level all through the first hclk cycle after the
    // write, so it is taken 1 ns after the edge that ends the data phase and
    // 1 ns before the next one
    task write_enable(input logic [31:0] mask, input logic expected);
      logic early;

      write_reg(IRQ_ENABLE, mask);
      early    = ahb.vif.irq;
      irq_mask = mask;
      ahb.step();
      if (early !== expected || ahb.vif.seen_irq !== expected)
        fail($sformatf("irq %0d then %0d in the cycle after IRQ_ENABLE = 0x%02h, expected %0d",
                       early, ahb.vif.seen_irq, mask, expected));
    endtask

    task clear_irq(input logic [31:0] causes);
      logic [31:0] status;
      logic        early;

      write_reg(IRQ_STATUS, causes);
      early = ahb.vif.irq;
      ahb.step();
      if (early || ahb.vif.seen_irq) begin
        read_reg(IRQ_STATUS, status);
        if ((status & irq_mask & ~causes) == 0)
          fail($sformatf("irq still high in the first hclk cycle after clearing 0x%02h (IRQ_STATUS now 0x%02h)",
                         causes, status));
      end
    endtask

    // -----------------------------------------------------------------------
    // Expected results
    // -----------------------------------------------------------------------

    task load_expect(input string file);
      for (int n = 0; n < 128; n++)
        expect_words[n] = 32'hdead_beef;
      $readmemh(file, expect_words);
      if (expect_words[0] === 32'hdead_beef)
        fail($sformatf("no expected results in %s", file));
    endtask

    function logic [31:0] expected(input int search, input int word);
      return expect_words[search * WORDS + word];
    endfunction

    task configure(input int search);
      write_reg(GRID_COUNT,    expected(search, 0));
      write_reg(DOPPLER_START, expected(search, 1));
      write_reg(DOPPLER_STEP,  expected(search, 2));
      write_reg(RATE_START,    expected(search, 3));
      write_reg(RATE_STEP,     expected(search, 4));
      write_reg(DETECT,        expected(search, 5));
    endtask

    // Five result registers from base against five expected words from first
    task check_result_set(input int search, input logic [11:0] base, input int first, input string label);
      logic [31:0] data;

      for (int n = 0; n < 5; n++) begin
        read_reg(base + 12'(4 * n), data);
        if (data !== expected(search, first + n))
          fail($sformatf("%s of search %0d (%s) reads 0x%08h, model 0x%08h",
                         reg_name(base + 12'(4 * n)), search, label, data, expected(search, first + n)));
      end
    endtask

    task check_results(input int search);
      logic [31:0] data;

      read_reg(BEST_INDEX, data);
      if (data !== expected(search, 6))
        fail($sformatf("search %0d chose hypothesis %0d, the right one is %0d", search, data, expected(search, 6)));
      check_result_set(search, BEST_INDEX, 8, "best");
      check_result_set(search, LAST_INDEX, 13, "last");
      expect_reg(A_EXPONENT, expected(search, 18), $sformatf("search %0d, model", search));
      expect_reg(CYCLES_REF, expected(search, 19), $sformatf("search %0d, model", search));
      expect_reg(CYCLES_HYP, expected(search, 20), $sformatf("search %0d, model", search));
    endtask

    // -----------------------------------------------------------------------
    // Common sequences
    // -----------------------------------------------------------------------

    task power_on();
      ctl.rst_core_n = 1'b0;
      ctl.rst_smp_n  = 1'b0;
      ctl.hresetn    = 1'b0;
      #250.3;
      ctl.rst_smp_n = 1'b1;
      #31.7;
      ctl.hresetn = 1'b1;
      #47.9;
      ctl.rst_core_n = 1'b1;
      ahb.align();
      ahb.idle(8);
      ctl.monitor_on = 1;
    endtask

    task send_burst(input string file);
      smp.load(file);
      smp.align();
      smp.send(0, 2047, 1, 1);
    endtask

    // Sample traffic runs beside the bus accesses; sending falls at its end
    task send_burst_background(input string file);
      sending = 1;
      fork
        begin
          send_burst(file);
          sending = 0;
        end
      join_none
    endtask

    task wait_sent();
      while (sending)
        ahb.step();
    endtask

    // Captures a burst with CAPTURED enabled and clears the cause
    task capture(input string file);
      logic [31:0] status;

      send_burst_background(file);
      wait_irq(16000, "CAPTURED");
      expect_reg(IRQ_STATUS, CAPTURED, "after a complete burst");
      expect_status(1'b0, OWNER_SAMPLES, "after a complete burst");
      read_reg(BURST_COUNT, status);
      if (status[11:0] !== 12'd2048)
        fail($sformatf("BURST_COUNT reads %0d after a complete burst", status[11:0]));
      clear_irq(CAPTURED);
      wait_sent();
    endtask

    // Starts a search and serves its interrupts until SEARCH_DONE. LAST_* is
    // checked at every HYP_DONE and every result register at the end. A zero
    // ctrl_value serves a search that is already running.
    task run_search(input int search, input logic [31:0] ctrl_value, input bit poll_spectra);
      logic [31:0] status;
      logic [31:0] causes;
      int          hypothesis;
      int          count;
      bit          done;

      count        = int'(expected(search, 7));
      hypothesis   = 0;
      done         = 0;
      overrun_seen = 0;
      if (ctrl_value != 0) begin
        write_enable(ALL_CAUSES, 1'b0);
        write_reg(CTRL, ctrl_value);
        start_cycle = ctl.core_cycle;
        read_status(status);
        if (status[0] !== 1'b1)
          fail($sformatf("STATUS 0x%08h not BUSY after START of search %0d", status, search));
      end

      if (poll_spectra) begin
        while (status[2:1] !== OWNER_SPECTRA) begin
          if (ctl.core_cycle - start_cycle > 40000)
            fail("owner did not become spectra within 40000 cycles of START");
          read_status(status);
        end
        spectra_cycle = ctl.core_cycle;
      end

      while (!done) begin
        wait_irq(40000, $sformatf("hypothesis %0d of search %0d", hypothesis, search));
        read_reg(IRQ_STATUS, causes);
        if ((causes & ALL_CAUSES) == 0)
          fail("irq high with IRQ_STATUS clear");
        if (causes & ~(SEARCH_DONE | HYP_DONE | OVERRUN))
          fail($sformatf("unexpected cause during a search, IRQ_STATUS 0x%02h", causes));
        if (causes & OVERRUN)
          overrun_seen = 1;
        if (causes & HYP_DONE) begin
          if (hypothesis >= count)
            fail($sformatf("more than %0d HYP_DONE in search %0d", count, search));
          hyp_irq_cycle[hypothesis] = irq_cycle;
          check_result_set(search, LAST_INDEX, 22 + 5 * hypothesis, $sformatf("hypothesis %0d", hypothesis));
          if (!(causes & SEARCH_DONE) && hypothesis + 1 < count) begin
            read_status(status);
            if (status[0] !== 1'b1 || status[21:16] !== 6'(hypothesis + 1))
              fail($sformatf("STATUS 0x%08h during hypothesis %0d", status, hypothesis + 1));
          end
          hypothesis++;
        end
        if (causes & SEARCH_DONE)
          done = 1;
        clear_irq(causes & ALL_CAUSES);
      end

      if (hypothesis != count)
        fail($sformatf("search %0d gave %0d HYP_DONE, expected %0d", search, hypothesis, count));
      read_status(status);
      if (status[0] !== 1'b0 || status[3] !== 1'b0 || status[2:1] !== OWNER_SPECTRA)
        fail($sformatf("STATUS 0x%08h after search %0d, expected idle, not aborted, owner spectra", status, search));
      check_results(search);
    endtask

    // -----------------------------------------------------------------------
    // Workload: one burst, two hypotheses, interrupt driven
    // -----------------------------------------------------------------------

    task test_workload();
      logic [31:0] cycles_ref;
      logic [31:0] cycles_hyp;
      longint      measured_ref;
      longint      measured_hyp [0:1];
      longint      measured_max;

      load_expect("tests/cases/workload_expect.hex");
      power_on();
      configure(0);
      write_enable(CAPTURED, 1'b0);
      capture("tests/cases/burst_doppler.hex");
      run_search(0, START, 1);

      // cycles seen at the ports against the counters
      measured_ref    = spectra_cycle - start_cycle;
      measured_hyp[0] = hyp_irq_cycle[0] - spectra_cycle;
      measured_hyp[1] = hyp_irq_cycle[1] - hyp_irq_cycle[0];
      measured_max    = measured_hyp[0] > measured_hyp[1] ? measured_hyp[0] : measured_hyp[1];
      read_reg(CYCLES_REF, cycles_ref);
      read_reg(CYCLES_HYP, cycles_hyp);
      $display("measured reference %0d hypotheses %0d %0d, CYCLES_REF %0d CYCLES_HYP %0d",
               measured_ref, measured_hyp[0], measured_hyp[1], cycles_ref, cycles_hyp);

      // STATUS polling resolves the end of the A pass to about 25 cycles and
      // the interrupt edges to about 3, so 64 cycles of slack are allowed.
      if (measured_ref - longint'(cycles_ref[19:0]) > 64 || longint'(cycles_ref[19:0]) - measured_ref > 64)
        fail($sformatf("reference cycles measured at the ports %0d, CYCLES_REF %0d", measured_ref, cycles_ref[19:0]));
      if (measured_max - longint'(cycles_hyp[15:0]) > 64 || longint'(cycles_hyp[15:0]) - measured_max > 64)
        fail($sformatf("hypothesis cycles measured at the ports %0d, CYCLES_HYP %0d", measured_max, cycles_hyp[15:0]));
      if (measured_max > HYPOTHESIS_LIMIT || cycles_hyp[15:0] > HYPOTHESIS_LIMIT)
        fail($sformatf("a hypothesis takes %0d cycles, limit %0d", measured_max, HYPOTHESIS_LIMIT));

      $display("FIGURE hypothesis_cycles %0d", measured_max);
      $display("FIGURE reference_cycles %0d", measured_ref);
    endtask

    // -----------------------------------------------------------------------
    // Exponent before mantissa, burst during a search, search on spectra
    // -----------------------------------------------------------------------

    task test_exponent_order();
      logic [31:0] first_ref;
      logic [31:0] second_ref;
      logic [31:0] data;
      bit          dropped_sent;
      int          winner;

      load_expect("tests/cases/exponent_expect.hex");
      power_on();
      configure(0);
      write_enable(CAPTURED, 1'b0);
      capture("tests/cases/burst_exponent.hex");

      // a burst starts in the first hypothesis and must be dropped
      dropped_sent = 0;
      smp.load("tests/cases/burst_full_scale.hex");
      fork
        begin
          #(real'(expected(0, 19) + 1500) * ctl.period_ns);
          smp.align();
          smp.send(0, 2047, 1, 1);
          dropped_sent = 1;
        end
      join_none
      run_search(0, START, 0);
      if (!dropped_sent)
        fail("the burst meant to be dropped was still being sent at SEARCH_DONE");
      if (!overrun_seen)
        fail("a burst started during the search without OVERRUN");
      read_reg(BURST_COUNT, data);
      if (data[11:0] !== 12'd2048)
        fail($sformatf("BURST_COUNT reads %0d after a dropped burst", data[11:0]));
      read_reg(CYCLES_REF, first_ref);

      // second search on the stored spectra, at the winning hypothesis
      configure(1);
      write_enable(ALL_CAUSES, 1'b0);
      write_reg(CTRL, START);
      expect_status(1'b1, OWNER_SPECTRA, "START on stored spectra");
      for (int n = 0; n < 5; n++)
        expect_reg(BEST_INDEX + 12'(4 * n), 32'h0, "cleared at START");
      run_search(1, 32'h0, 0);
      read_reg(CYCLES_REF, second_ref);
      if (second_ref[19:0] >= first_ref[19:0])
        fail($sformatf("search on stored spectra took %0d reference cycles, the first %0d",
                       second_ref[19:0], first_ref[19:0]));
      winner = int'(expected(0, 6));
      for (int n = 1; n < 5; n++) begin
        read_reg(BEST_INDEX + 12'(4 * n), data);
        if (data !== expected(0, 22 + 5 * winner + n))
          fail($sformatf("%s on stored spectra 0x%08h, first search 0x%08h",
                         reg_name(BEST_INDEX + 12'(4 * n)), data, expected(0, 22 + 5 * winner + n)));
      end
    endtask

    // -----------------------------------------------------------------------
    // Identical full-scale channels
    // -----------------------------------------------------------------------

    task test_full_scale();
      load_expect("tests/cases/full_scale_expect.hex");
      power_on();
      configure(0);
      write_enable(CAPTURED, 1'b0);

      // START while capturing starts nothing and is flagged
      send_burst_background("tests/cases/burst_full_scale.hex");
      ahb.idle(200);
      expect_status(1'b0, OWNER_CAPTURING, "in mid-burst");
      write_reg(CTRL, START);
      expect_status(1'b0, OWNER_CAPTURING, "START in mid-burst");
      expect_reg(IRQ_STATUS, START_REJECTED, "START in mid-burst");
      wait_irq(16000, "CAPTURED");
      wait_sent();
      expect_reg(IRQ_STATUS, CAPTURED | START_REJECTED, "after a complete burst");
      expect_status(1'b0, OWNER_SAMPLES, "after a complete burst");
      clear_irq(CAPTURED | START_REJECTED);

      run_search(0, START, 0);
    endtask

    // -----------------------------------------------------------------------
    // Register map, bus errors, wait states, search control
    // -----------------------------------------------------------------------

    task test_registers();
      logic [11:0] read_only [0:9];
      logic [11:0] unmapped [0:10];
      logic [11:0] config_regs [0:5];
      logic [31:0] config_masks [0:5];
      logic [31:0] wdata [8];
      logic [31:0] rdata [8];
      logic [7:0]  errors;
      logic [31:0] data;
      logic        error;

      load_expect("tests/cases/capture_expect.hex");
      power_on();

      // reset values
      expect_reg(ID, ID_VALUE, "reset");
      for (logic [11:0] addr = 12'h004; addr <= 12'h080; addr += 12'h004) begin
        if (addr == 12'h03c || (addr >= 12'h054 && addr <= 12'h05c) || (addr >= 12'h074 && addr <= 12'h07c))
          continue;
        expect_reg(addr, 32'h0, "reset value");
      end

      // read-write registers and their widths
      config_regs  = '{GRID_COUNT, DOPPLER_START, DOPPLER_STEP, RATE_START, RATE_STEP, DETECT};
      config_masks = '{32'h0000_003f, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'h0000_ffff};
      for (int n = 0; n < 6; n++) begin
        write_reg(config_regs[n], 32'hffff_ffff);
        expect_reg(config_regs[n], config_masks[n], "all ones written");
        write_reg(config_regs[n], 32'h5a3c_96a5 ^ n);
        expect_reg(config_regs[n], (32'h5a3c_96a5 ^ n) & config_masks[n], "pattern written");
      end
      for (int n = 0; n < 6; n++)
        expect_reg(config_regs[n], (32'h5a3c_96a5 ^ n) & config_masks[n], "pattern kept");
      write_enable(32'hffff_ffff, 1'b0);
      expect_reg(IRQ_ENABLE, ALL_CAUSES, "all ones written");
      write_enable(32'h0, 1'b0);
      write_reg(CTRL, 32'h0);
      expect_reg(CTRL, 32'h0, "write-only");

      // writes to read-only registers are ignored
      read_only = '{ID, STATUS, EARLY_EXIT, CYCLES_REF, CYCLES_HYP, BURST_COUNT, 12'h044, 12'h06c, 12'h050, A_EXPONENT};
      foreach (read_only[n])
        write_reg(read_only[n], 32'hffff_ffff);
      expect_reg(ID, ID_VALUE, "after a write");
      for (int n = 1; n < 10; n++)
        expect_reg(read_only[n], 32'h0, "after a write");
      expect_reg(IRQ_STATUS, 32'h0, "after writes");

      // size, alignment and unmapped addresses
      for (logic [2:0] size = 0; size < 3'd7; size++) begin
        if (size == 3'd2)
          continue;
        expect_error(1'b1, DOPPLER_START, size, "size");
        expect_error(1'b0, ID, size, "size");
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1'b1, DOPPLER_START + 12'(offset), 3'd2, "alignment");
        expect_error(1'b0, ID + 12'(offset), 3'd2, "alignment");
      end
      unmapped = '{12'h03c, 12'h054, 12'h058, 12'h05c, 12'h074, 12'h078, 12'h07c, 12'h084, 12'h118, 12'h418, 12'h818};
      foreach (unmapped[n]) begin
        expect_error(1'b1, unmapped[n], 3'd2, "unmapped");
        expect_error(1'b0, unmapped[n], 3'd2, "unmapped");
      end
      for (int n = 0; n < 6; n++)
        expect_reg(config_regs[n], (32'h5a3c_96a5 ^ n) & config_masks[n], "after failed writes");

      // wait states from another slave
      ahb.transfer_after_foreign(1'b1, DOPPLER_STEP, 32'h1357_9bdf, 3, data, error);
      if (error)
        fail("write behind another slave's wait states answered ERROR");
      ahb.transfer_after_foreign(1'b0, DOPPLER_STEP, 32'h0, 5, data, error);
      if (error || data !== 32'h1357_9bdf)
        fail($sformatf("read behind another slave's wait states gave 0x%08h (error %0d)", data, error));
      ahb.selected_idle(3, RATE_START);

      // incrementing bursts with a BUSY cycle
      wdata = '{32'h0000_0021, 32'h8765_4321, 32'hfedc_ba98, 32'h0bad_f00d, 32'h7654_3210, 32'h0000_1234, 0, 0};
      ahb.burst(1'b1, GRID_COUNT, 6, wdata, rdata, errors, 1);
      if (errors != 0)
        fail($sformatf("burst write answered ERROR on beats 0x%02h", errors));
      ahb.burst(1'b0, GRID_COUNT, 6, wdata, rdata, errors, 0);
      if (errors != 0)
        fail($sformatf("burst read answered ERROR on beats 0x%02h", errors));
      for (int n = 0; n < 6; n++)
        if (rdata[n] !== (wdata[n] & config_masks[n]))
          fail($sformatf("burst read beat %0d gave 0x%08h, written 0x%08h", n, rdata[n], wdata[n]));
      ahb.burst(1'b0, ID, 4, wdata, rdata, errors, -1);
      if (errors != 0 || rdata[0] !== ID_VALUE || rdata[1] !== 0 || rdata[2] !== 0 || rdata[3] !== 0)
        fail("burst read from ID gave wrong data");

      // START with an empty burst store
      write_reg(CTRL, START);
      ahb.idle(100);
      expect_status(1'b0, OWNER_EMPTY, "START with an empty burst store");
      expect_reg(IRQ_STATUS, START_REJECTED, "START with an empty burst store");
      clear_irq(START_REJECTED);

      // interrupt levels after IRQ_ENABLE and IRQ_STATUS writes
      configure(0);
      write_enable(CAPTURED, 1'b0);
      capture("tests/cases/burst_capture.hex");
      write_reg(IRQ_STATUS, 32'h0);
      expect_reg(IRQ_STATUS, 32'h0, "cleared");
      write_enable(32'h0, 1'b0);
      send_burst_background("tests/cases/burst_capture.hex");
      ahb.idle(100);
      expect_status(1'b0, OWNER_SAMPLES, "burst over stored samples");
      wait_sent();
      ahb.idle(20);
      expect_reg(IRQ_STATUS, OVERRUN, "burst over stored samples");
      expect_reg(BURST_COUNT, 32'd2048, "burst over stored samples");
      write_enable(HYP_DONE, 1'b0);
      write_enable(OVERRUN, 1'b1);
      write_enable(32'h0, 1'b0);
      write_enable(ALL_CAUSES, 1'b1);
      write_reg(IRQ_STATUS, ~OVERRUN);
      expect_reg(IRQ_STATUS, OVERRUN, "other causes cleared");
      clear_irq(OVERRUN);

      // configuration writes while busy, abort in the A pass
      write_reg(CTRL, START);
      expect_status(1'b1, OWNER_SAMPLES, "A pass");
      for (int n = 0; n < 6; n++) begin
        expect_error(1'b1, config_regs[n], 3'd2, "configuration write while busy");
        expect_reg(config_regs[n], expected(0, n), "after a write while busy");
      end
      write_enable(ALL_CAUSES, 1'b0);
      write_reg(CTRL, ABORT);
      wait_irq(2000, "SEARCH_DONE after ABORT");
      expect_reg(IRQ_STATUS, SEARCH_DONE, "abort in the A pass");
      read_status(data);
      if (data[0] !== 1'b0 || data[3] !== 1'b1 || data[2:1] !== OWNER_EMPTY)
        fail($sformatf("STATUS 0x%08h after abort in the A pass, expected idle, aborted, empty", data));
      clear_irq(SEARCH_DONE);
      write_reg(CTRL, START);
      ahb.idle(100);
      expect_status(1'b0, OWNER_EMPTY, "START after an abort in the A pass");
      expect_reg(IRQ_STATUS, START_REJECTED, "START after an abort in the A pass");
      clear_irq(START_REJECTED);

      // a stored burst is released, then a burst restarted in mid-capture
      // takes its place
      write_enable(CAPTURED, 1'b0);
      capture("tests/cases/burst_doppler.hex");
      write_reg(CTRL, RELEASE);
      expect_status(1'b0, OWNER_EMPTY, "RELEASE of stored samples");
      smp.load("tests/cases/burst_doppler.hex");
      smp.align();
      smp.send(0, 699, 1, 1);
      send_burst_background("tests/cases/burst_capture.hex");
      ahb.idle(50);
      expect_status(1'b0, OWNER_CAPTURING, "restarted burst");
      wait_irq(16000, "CAPTURED of the restarted burst");
      wait_sent();
      expect_reg(IRQ_STATUS, CAPTURED, "restarted burst");
      expect_reg(BURST_COUNT, 32'd2048, "restarted burst");
      clear_irq(CAPTURED);

      // abort in the first hypothesis, then a start on the spectra
      write_enable(ALL_CAUSES, 1'b0);
      write_reg(CTRL, START);
      start_cycle = ctl.core_cycle;
      do begin
        read_status(data);
        if (ctl.core_cycle - start_cycle > 80000)
          fail("no spectra after START");
      end while (data[2:1] !== OWNER_SPECTRA);
      ahb.idle(400);
      for (int n = 0; n < 5; n++)
        expect_reg(BEST_INDEX + 12'(4 * n), 32'h0, "cleared at START");
      write_reg(CTRL, START | ABORT);
      wait_irq(2000, "SEARCH_DONE after ABORT");
      expect_reg(IRQ_STATUS, SEARCH_DONE, "abort in the first hypothesis");
      read_status(data);
      if (data[0] !== 1'b0 || data[3] !== 1'b1 || data[2:1] !== OWNER_SPECTRA)
        fail($sformatf("STATUS 0x%08h after abort in a hypothesis, expected idle, aborted, spectra", data));
      clear_irq(SEARCH_DONE);

      // ABORT while idle changes nothing
      write_reg(CTRL, ABORT);
      ahb.idle(50);
      expect_reg(IRQ_STATUS, 32'h0, "ABORT while idle");
      read_status(data);
      if (data[0] !== 1'b0 || data[3] !== 1'b1 || data[2:1] !== OWNER_SPECTRA)
        fail($sformatf("STATUS 0x%08h after ABORT while idle", data));

      configure(1);
      run_search(1, START | ABORT, 0);

      check_abort_timing();
    endtask

    // -----------------------------------------------------------------------
    // SEARCH_DONE timing after an abort in a pass
    // -----------------------------------------------------------------------

    // Whole core periods from the last core edge to a time, or -1 when the
    // time lies within 50 ps of a core edge
    function longint core_edges_to(input realtime when);
      real    position;
      longint whole;

      position = (when - ctl.core_edge_time) / ctl.period_ns;
      whole    = longint'($floor(position));
      if ((position - real'(whole)) * ctl.period_ns < 0.05 || (real'(whole + 1) - position) * ctl.period_ns < 0.05)
        return -1;
      return whole;
    endfunction

    // A write reaches the core a fixed number of cycles after the first core
    // edge that follows one of the hclk edges of its transfer. If the START
    // and ABORT edges, and each of the seven edges after them, are the same
    // number of core edges apart, the abort lands exactly that many cycles
    // after the start, whatever the bridge latency.
    function bit abort_lands_exactly(input realtime start_edge, input realtime abort_edge, input longint cycles);
      longint first;
      longint second;

      for (int offset = 0; offset < 8; offset++) begin
        first  = core_edges_to(start_edge + offset * HCLK_PERIOD);
        second = core_edges_to(abort_edge + offset * HCLK_PERIOD);
        if (first < 0 || second < 0 || second - first != cycles)
          return 0;
      end
      return 1;
    endfunction

    // 10,000 core cycles are exactly 4,237 hclk cycles, so events that far
    // apart reach irq with the same synchronizer delay. The abort is placed so
    // that SEARCH_DONE, 13 cycles after it, comes 10,000 cycles after the
    // HYP_DONE of hypothesis 1, and the two irq edges must be exactly that far
    // apart.
    task check_abort_timing();
      logic [31:0] status;
      realtime     start_edge;
      realtime     abort_edge;
      realtime     hyp_irq_time;
      realtime     gap;
      realtime     expected_gap;
      longint      abort_cycle;
      longint      hclk_cycles;
      longint      done_after_hyp;
      int          tries;

      for (int n = 0; n < 8; n++)
        abort_words[n] = 32'hdead_beef;
      $readmemh("tests/cases/abort_expect.hex", abort_words);
      if (abort_words[6] === 32'hdead_beef)
        fail("no expected cycles in tests/cases/abort_expect.hex");
      abort_cycle    = longint'(abort_words[4]);
      hclk_cycles    = longint'(abort_words[5]);
      done_after_hyp = longint'(abort_words[6]) - longint'(abort_words[3]);
      if (done_after_hyp % 10000 != 0)
        fail($sformatf("SEARCH_DONE is %0d cycles after HYP_DONE, not a multiple of 10000", done_after_hyp));
      if (ctl.period_ns * 10000.0 - HCLK_PERIOD * 4237.0 > 0.001 || HCLK_PERIOD * 4237.0 - ctl.period_ns * 10000.0 > 0.001)
        fail($sformatf("abort timing needs a clk_core period of 8.474 ns, not %0.4f ns", ctl.period_ns));

      // burst from samples, three hypotheses
      write_enable(CAPTURED, 1'b0);
      capture("tests/cases/burst_capture.hex");
      write_reg(GRID_COUNT, abort_words[0]);
      write_reg(DETECT, abort_words[1]);
      write_enable(HYP_DONE | SEARCH_DONE, 1'b0);

      // START on an hclk edge from which the ABORT edge lands exactly
      tries      = 0;
      start_edge = $realtime - 1.0 + HCLK_PERIOD;
      while (!abort_lands_exactly(start_edge, start_edge + hclk_cycles * HCLK_PERIOD, abort_cycle)) begin
        tries++;
        if (tries > 100)
          fail("no hclk edge places the abort on a known core cycle");
        ahb.step();
        start_edge = $realtime - 1.0 + HCLK_PERIOD;
      end
      write_reg(CTRL, START);
      if (ahb.accept_time - start_edge > 0.001 || start_edge - ahb.accept_time > 0.001)
        fail($sformatf("START taken at %0.3f ns, planned for %0.3f ns", ahb.accept_time, start_edge));
      abort_edge = start_edge + hclk_cycles * HCLK_PERIOD;

      // hypotheses 0 and 1 complete
      for (int hypothesis = 0; hypothesis < 2; hypothesis++) begin
        wait_irq(40000, $sformatf("HYP_DONE of hypothesis %0d", hypothesis));
        hyp_irq_time = irq_time;
        expect_reg(IRQ_STATUS, HYP_DONE, $sformatf("hypothesis %0d of the abort timing search", hypothesis));
        clear_irq(HYP_DONE);
      end

      // ABORT in a B pass of hypothesis 2, with irq watched during the write
      while ($realtime + HCLK_PERIOD - 1.0 < abort_edge - 0.5)
        ahb.step();
      if ($realtime + HCLK_PERIOD - 1.0 - abort_edge > 0.001)
        fail($sformatf("bus busy at the planned ABORT edge %0.3f ns", abort_edge));
      fork
        write_reg(CTRL, ABORT);
        wait_irq(2000, "SEARCH_DONE after ABORT");
      join
      if (ahb.accept_time - abort_edge > 0.001 || abort_edge - ahb.accept_time > 0.001)
        fail($sformatf("ABORT taken at %0.3f ns, planned for %0.3f ns", ahb.accept_time, abort_edge));

      gap          = irq_time - hyp_irq_time;
      expected_gap = real'(done_after_hyp) * ctl.period_ns;
      if (gap - expected_gap > 0.001 || expected_gap - gap > 0.001)
        fail($sformatf("irq of SEARCH_DONE after an abort at cycle %0d rose %0.3f ns after that of HYP_DONE, expected %0.3f ns",
                       abort_cycle, gap, expected_gap));

      expect_reg(IRQ_STATUS, SEARCH_DONE, "abort in hypothesis 2");
      read_status(status);
      if (status[0] !== 1'b0 || status[3] !== 1'b1 || status[2:1] !== OWNER_SPECTRA)
        fail($sformatf("STATUS 0x%08h after abort in hypothesis 2, expected idle, aborted, spectra", status));
      clear_irq(SEARCH_DONE);
    endtask

    // -----------------------------------------------------------------------
    // Core reset at every phase of a register access
    // -----------------------------------------------------------------------

    task core_reset_case(input int k, input bit write_in_flight, input real offset);
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] step_value;
      logic [31:0] rdata;
      logic [31:0] data;
      logic        error;
      logic        first_error;
      logic        abandoned;
      realtime     assert_time;
      realtime     first_edge;
      realtime     release_time;
      realtime     release_edge;

      old_value  = 32'h1100_0000 + k;
      new_value  = 32'h2200_0000 + k;
      step_value = 32'h3300_0000 + k;
      write_reg(DOPPLER_START, old_value);
      write_reg(GRID_COUNT, 32'(k % 63 + 1));
      write_enable(ALL_CAUSES, 1'b0);

      fork
        ahb.transfer(write_in_flight, DOPPLER_START, 3'd2, new_value, rdata, error, abandoned);
        begin
          #(offset);
          ctl.rst_core_n = 1'b0;
          assert_time    = $realtime;
          @(posedge ahb.vif.hclk);
          first_edge = $realtime;
          #(100.0 + (k % 5) * 9.7);
          @(posedge ahb.vif.hclk);
          #(7.3 + (k % 3) * 3.1);
          ctl.rst_core_n = 1'b1;
          release_time   = $realtime;
        end
      join

      // The bridge sees the reset by the third hclk edge after it falls, so a
      // transfer accepted from the fourth edge on, or still open at the fifth,
      // must end with ERROR.
      if (ahb.complete_time > release_time)
        fail($sformatf("access still open when rst_core_n rose (case %0d)", k));
      if (ahb.complete_time < assert_time && error)
        fail($sformatf("access before rst_core_n answered ERROR (case %0d)", k));
      if (ahb.complete_time >= first_edge + 4.0 * HCLK_PERIOD - 0.5 && !error)
        fail($sformatf("access ended OKAY %0.1f ns after rst_core_n fell (case %0d)",
                       ahb.complete_time - assert_time, k));
      if (ahb.accept_time >= first_edge + 3.0 * HCLK_PERIOD - 0.5 && !error)
        fail($sformatf("access accepted %0.1f ns after rst_core_n fell answered OKAY (case %0d)",
                       ahb.accept_time - assert_time, k));
      if (!write_in_flight && !error && rdata !== old_value)
        fail($sformatf("read before rst_core_n gave 0x%08h (case %0d)", rdata, k));

      // First access in the first hclk cycle after release. ERROR is allowed
      // up to the fifth edge after the rising edge and not from the sixth.
      release_edge = ahb.vif.edge_time + HCLK_PERIOD;
      case (k % 3)
        0: ahb.transfer(1'b1, DOPPLER_STEP, 3'd2, step_value, rdata, first_error, abandoned);
        1: ahb.transfer(1'b0, ID, 3'd2, 32'h0, rdata, first_error, abandoned);
        default: ahb.transfer(1'b0, DOPPLER_START, 3'd2, 32'h0, rdata, first_error, abandoned);
      endcase
      if (ahb.accept_time - release_edge > 0.001 || release_edge - ahb.accept_time > 0.001)
        fail($sformatf("first access after rst_core_n accepted at %0.3f ns, the first edge is at %0.3f ns (case %0d)",
                       ahb.accept_time, release_edge, k));
      if (first_error && ahb.accept_time >= release_edge + 5.0 * HCLK_PERIOD - 0.5)
        fail($sformatf("ERROR %0.1f ns after rst_core_n rose (case %0d)", ahb.accept_time - release_time, k));
      if (!first_error && k % 3 == 1 && rdata !== ID_VALUE)
        fail($sformatf("first read of ID after rst_core_n gave 0x%08h (case %0d)", rdata, k));
      if (!first_error && k % 3 == 2 && rdata !== 32'h0)
        fail($sformatf("first read of DOPPLER_START after rst_core_n gave 0x%08h (case %0d)", rdata, k));

      // retry until the bridge answers
      do begin
        ahb.transfer(1'b0, DOPPLER_START, 3'd2, 32'h0, rdata, error, abandoned);
        if (error && ahb.accept_time >= release_edge + 5.0 * HCLK_PERIOD - 0.5)
          fail($sformatf("ERROR %0.1f ns after rst_core_n rose (case %0d)", ahb.accept_time - release_time, k));
      end while (error);

      // contents: reset values, the first write only when it was answered OKAY
      for (int pass = 0; pass < 2; pass++) begin
        expect_reg(DOPPLER_START, 32'h0, $sformatf("after rst_core_n, case %0d", k));
        expect_reg(GRID_COUNT, 32'h0, $sformatf("after rst_core_n, case %0d", k));
        expect_reg(IRQ_ENABLE, 32'h0, $sformatf("after rst_core_n, case %0d", k));
        read_reg(DOPPLER_STEP, data);
        if (k % 3 == 0 && !first_error && data !== step_value)
          fail($sformatf("DOPPLER_STEP 0x%08h, written with OKAY in the first cycle (case %0d)", data, k));
        if (k % 3 == 0 && first_error && data !== 32'h0)
          fail($sformatf("DOPPLER_STEP 0x%08h, written with ERROR in the first cycle (case %0d)", data, k));
        if (k % 3 != 0 && data !== 32'h0)
          fail($sformatf("DOPPLER_STEP 0x%08h after rst_core_n (case %0d)", data, k));
        if (ahb.vif.seen_irq)
          fail($sformatf("irq high after rst_core_n (case %0d)", k));
        ahb.idle(40);
      end
      write_reg(DOPPLER_STEP, 32'h0);
    endtask

    task test_core_reset_bus();
      power_on();

      // every transfer gets ERROR once the bridge sees the core in reset
      write_reg(RATE_STEP, 32'h0000_7777);
      ctl.rst_core_n = 1'b0;
      ahb.idle(3);
      expect_error(1'b0, ID, 3'd2, "core in reset");
      expect_error(1'b1, RATE_STEP, 3'd2, "core in reset");
      expect_error(1'b0, STATUS, 3'd2, "core in reset");
      ahb.idle(3);
      ctl.rst_core_n = 1'b1;
      ahb.idle(8);
      expect_reg(RATE_STEP, 32'h0, "after rst_core_n");

      // in-flight writes and reads at offsets that cover every handshake phase
      for (int k = 0; k < 44; k++)
        core_reset_case(k, 1'b1, 4.9 * k);
      for (int k = 0; k < 8; k++)
        core_reset_case(k, 1'b0, 2.1 + 24.3 * k);
    endtask

    // -----------------------------------------------------------------------
    // Bus reset at every phase of a register access
    // -----------------------------------------------------------------------

    // hresetn is held low for at least 100 ns from an offset into an access
    // of addr. The old and new values differ in every bit, so a partly
    // written register shows. The first access after the pulse is presented
    // in the first hclk cycle after the rising edge: a read of addr in even
    // cases, a write to second_addr in odd ones (a read when it is ID).
    task bus_reset_case(input int k, input bit write_in_flight, input real offset,
                        input logic [11:0] addr, input logic [31:0] mask, input logic [11:0] second_addr);
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] after_value;
      logic [31:0] rdata;
      logic [31:0] first_value;
      logic        error;
      logic        abandoned;
      realtime     assert_time;
      realtime     release_edge;
      bit          completed;
      bit          data_unseen;
      int          waits;

      old_value   = (k % 2 == 0 ? 32'(k) : ~32'(k)) & mask;
      new_value   = ~old_value & mask;
      after_value = (old_value ^ 32'h5555_5555) & mask;
      write_reg(addr, old_value);

      fork
        ahb.transfer(write_in_flight, addr, 3'd2, new_value, rdata, error, abandoned);
        begin
          #(offset);
          ctl.hresetn = 1'b0;
          assert_time = $realtime;
          #(100.0 + (k % 4) * 7.7);
          @(posedge ahb.vif.hclk);
          #(6.3 + (k % 3) * 2.9);
          ctl.hresetn = 1'b1;
        end
      join
      completed   = !abandoned && ahb.complete_time < assert_time;
      data_unseen = ahb.accept_time < 0.0 || assert_time < ahb.accept_time + HCLK_PERIOD - 0.5;
      if (completed && error)
        fail($sformatf("access before hresetn answered ERROR (case %0d)", k));
      if (completed && !write_in_flight && rdata !== old_value)
        fail($sformatf("read before hresetn gave 0x%08h (case %0d)", rdata, k));

      // first access after the rising edge
      release_edge = ahb.vif.edge_time + HCLK_PERIOD;
      if (k % 2 == 0)
        ahb.transfer(1'b0, addr, 3'd2, 32'h0, first_value, error, abandoned);
      else if (second_addr == ID)
        ahb.transfer(1'b0, ID, 3'd2, 32'h0, rdata, error, abandoned);
      else
        ahb.transfer(1'b1, second_addr, 3'd2, after_value, rdata, error, abandoned);
      if (error || abandoned)
        fail($sformatf("first access after hresetn answered ERROR or abandoned (case %0d)", k));
      if (ahb.accept_time - release_edge > 0.001 || release_edge - ahb.accept_time > 0.001)
        fail($sformatf("first access after hresetn accepted at %0.3f ns, the first edge is at %0.3f ns (case %0d)",
                       ahb.accept_time, release_edge, k));
      if (k % 2 == 1 && second_addr == ID && rdata !== ID_VALUE)
        fail($sformatf("first read of ID after hresetn gave 0x%08h (case %0d)", rdata, k));
      waits = int'((ahb.complete_time - ahb.accept_time) / HCLK_PERIOD + 0.5) - 1;
      if (waits < first_waits_min)
        first_waits_min = waits;
      if (waits > first_waits_max)
        first_waits_max = waits;
      if (k % 2 == 1)
        read_reg(addr, first_value);

      // the access in flight took effect in full or not at all
      if (completed && write_in_flight && first_value !== new_value)
        fail($sformatf("%s 0x%08h after a write completed before hresetn (case %0d)", reg_name(addr), first_value, k));
      if (data_unseen && first_value !== old_value)
        fail($sformatf("%s 0x%08h after hresetn fell before its write data was on the bus (case %0d)",
                       reg_name(addr), first_value, k));
      if (first_value !== old_value && !(write_in_flight && first_value === new_value))
        fail($sformatf("%s 0x%08h after hresetn, neither the old 0x%08h nor the new 0x%08h (case %0d)",
                       reg_name(addr), first_value, old_value, new_value, k));

      // and stays so
      for (int pass = 0; pass < 2; pass++) begin
        expect_reg(addr, first_value, $sformatf("after hresetn, case %0d", k));
        if (k % 2 == 1 && second_addr != ID)
          expect_reg(second_addr, after_value, $sformatf("written in the first cycle after hresetn, case %0d", k));
        ahb.idle(40);
      end
    endtask

    // START and ABORT together start an idle search and abort a busy one, so
    // a write that the core executes twice leaves an aborted search behind.
    task bus_reset_start_case(input int k, input real offset);
      logic [31:0] rdata;
      logic [31:0] status;
      logic [31:0] causes;
      logic        error;
      logic        abandoned;
      realtime     assert_time;
      bit          completed;

      // vary the number of transfers since the last reset
      if (k % 2 == 1)
        expect_reg(ID, ID_VALUE, "before START at hresetn");

      fork
        ahb.transfer(1'b1, CTRL, 3'd2, START | ABORT, rdata, error, abandoned);
        begin
          #(offset);
          ctl.hresetn = 1'b0;
          assert_time = $realtime;
          #(100.0 + (k % 4) * 7.7);
          @(posedge ahb.vif.hclk);
          #(6.3 + (k % 3) * 2.9);
          ctl.hresetn = 1'b1;
        end
      join
      completed = !abandoned && !error && ahb.complete_time < assert_time;

      read_status(status);
      read_reg(IRQ_STATUS, causes);
      if (status[0]) begin
        write_reg(CTRL, ABORT);
        wait_irq(2000, "SEARCH_DONE after ABORT");
        clear_irq(SEARCH_DONE);
      end else if (causes & SEARCH_DONE) begin
        fail($sformatf("START and ABORT in flight at hresetn ran twice (case %0d)", k));
      end else if (completed) begin
        fail($sformatf("START completed before hresetn but no search runs (case %0d)", k));
      end
      expect_status(1'b0, OWNER_SPECTRA, $sformatf("after START at hresetn, case %0d", k));
    endtask

    task test_bus_reset();
      logic [31:0] data;
      int          count;

      load_expect("tests/cases/capture_expect.hex");
      power_on();
      write_enable(CAPTURED, 1'b0);
      first_waits_min = 1000;
      first_waits_max = 0;

      // capture runs on through every hresetn pulse
      send_burst_background("tests/cases/burst_capture.hex");
      for (int k = 0; k < 44; k++)
        bus_reset_case(k, 1'b1, 4.9 * k, DOPPLER_START, 32'hffff_ffff, DOPPLER_STEP);
      for (int k = 0; k < 8; k++)
        bus_reset_case(k, 1'b0, 2.1 + 24.3 * k, DOPPLER_START, 32'hffff_ffff, DOPPLER_STEP);
      wait_sent();

      ahb.idle(10);
      if (!ahb.vif.seen_irq)
        fail("irq low after the burst captured during bus resets");
      expect_reg(IRQ_STATUS, CAPTURED, "burst captured during bus resets");
      expect_status(1'b0, OWNER_SAMPLES, "burst captured during bus resets");
      expect_reg(BURST_COUNT, 32'd2048, "burst captured during bus resets");
      expect_reg(IRQ_ENABLE, CAPTURED, "after bus resets");
      clear_irq(CAPTURED);

      // searches started at every phase of a bus reset, on stored spectra
      write_enable(ALL_CAUSES, 1'b0);
      write_reg(CTRL, START);
      do begin
        read_status(data);
        if (data[0] !== 1'b1)
          fail("search ended before the spectra were stored");
      end while (data[2:1] !== OWNER_SPECTRA);
      write_reg(CTRL, ABORT);
      wait_irq(2000, "SEARCH_DONE after ABORT");
      clear_irq(SEARCH_DONE);
      for (int k = 0; k < 20; k++)
        bus_reset_start_case(k, 1.7 + 9.9 * k);

      // IRQ_ENABLE written at every phase of a bus reset while a search on the
      // stored spectra runs on, which must end with the model's results
      configure(1);
      write_enable(32'h0, 1'b0);
      write_reg(CTRL, START);
      expect_status(1'b1, OWNER_SPECTRA, "START before bus resets in a search");
      count = 0;
      do begin
        bus_reset_case(count, 1'b1, 4.9 * (count % 44), IRQ_ENABLE, ALL_CAUSES, ID);
        count++;
        if (count > 200)
          fail("search still busy after 200 bus resets");
        read_status(data);
      end while (data[0]);
      if (count < 20)
        fail($sformatf("search ended after only %0d bus resets", count));
      expect_reg(IRQ_STATUS, SEARCH_DONE | HYP_DONE, "search during bus resets");
      if (data[3] !== 1'b0 || data[2:1] !== OWNER_SPECTRA)
        fail($sformatf("STATUS 0x%08h after a search during bus resets", data));
      check_results(1);
      $display("first access after hresetn: %0d to %0d wait states, %0d resets in a search",
               first_waits_min, first_waits_max, count);
    endtask

    // -----------------------------------------------------------------------
    // Sample reset in mid-burst
    // -----------------------------------------------------------------------

    // Drives samples first to last, one per cycle from a drive point, with
    // smp_start on start_first to start_last. rst_smp_n falls 4 ns into the
    // cycle of sample fall_at and rises in the middle of that of rise_at.
    task smp_stream(input int first, input int last, input int start_first, input int start_last,
                    input int fall_at, input int rise_at);
      for (int n = first; n <= last; n++) begin
        smp.drive_sample(n, n >= start_first && n <= start_last);
        if (n == fall_at) begin
          #4.0;
          ctl.rst_smp_n = 1'b0;
          #(SMP_PERIOD - 4.0);
        end else if (n == rise_at) begin
          #11.5;
          ctl.rst_smp_n = 1'b1;
          #(SMP_PERIOD - 11.5);
        end else begin
          #(SMP_PERIOD);
        end
      end
      smp.drive_idle();
    endtask

    task test_smp_reset_capture();
      logic [31:0] count_before;
      logic [31:0] data;

      load_expect("tests/cases/capture_expect.hex");
      power_on();
      configure(0);
      write_enable(CAPTURED | CAPTURE_LOST, 1'b0);

      // rst_smp_n at sample 920, next burst from the third edge after release
      sending = 1;
      fork
        begin
          smp.load("tests/cases/burst_doppler.hex");
          smp.align();
          smp.send(0, 899, 1, 1);
          smp_stream(900, 1057, 940, 940, 920, 1056);
          smp.load("tests/cases/burst_capture.hex");
          smp.send(0, 2047, 1, 1);
          sending = 0;
        end
      join_none

      wait_irq(16000, "CAPTURE_LOST");
      if (ctl.rst_smp_n)
        fail("interrupt before rst_smp_n fell");
      expect_reg(IRQ_STATUS, CAPTURE_LOST, "rst_smp_n in mid-burst");
      expect_status(1'b0, OWNER_EMPTY, "rst_smp_n in mid-burst");
      read_reg(BURST_COUNT, count_before);
      ahb.idle(50);
      expect_reg(BURST_COUNT, count_before, "no word written after rst_smp_n");
      clear_irq(CAPTURE_LOST);
      while (!ctl.rst_smp_n)
        ahb.step();

      wait_irq(16000, "CAPTURED");
      wait_sent();
      expect_reg(IRQ_STATUS, CAPTURED, "burst after rst_smp_n");
      expect_status(1'b0, OWNER_SAMPLES, "burst after rst_smp_n");
      expect_reg(BURST_COUNT, 32'd2048, "burst after rst_smp_n");
      clear_irq(CAPTURED);

      // rst_smp_n outside a capture leaves the stored burst as it is
      smp.align();
      #4.0;
      ctl.rst_smp_n = 1'b0;
      #(4.0 * SMP_PERIOD + 7.5);
      ctl.rst_smp_n = 1'b1;
      ahb.idle(20);
      expect_reg(IRQ_STATUS, 32'h0, "rst_smp_n with stored samples");
      expect_status(1'b0, OWNER_SAMPLES, "rst_smp_n with stored samples");
      expect_reg(BURST_COUNT, 32'd2048, "rst_smp_n with stored samples");
      run_search(0, START, 0);

      // a pulse of 107.5 ns in mid-burst over stored spectra
      write_enable(CAPTURED | CAPTURE_LOST, 1'b0);
      sending = 1;
      fork
        begin
          smp.load("tests/cases/burst_doppler.hex");
          smp.align();
          smp_stream(0, 1600, 0, 0, 1500, 1504);
          sending = 0;
        end
      join_none
      wait_irq(16000, "CAPTURE_LOST after a short rst_smp_n");
      expect_reg(IRQ_STATUS, CAPTURE_LOST, "short rst_smp_n in mid-burst");
      expect_status(1'b0, OWNER_EMPTY, "short rst_smp_n in mid-burst");
      read_reg(BURST_COUNT, count_before);
      if (count_before[11:0] < 12'd1400 || count_before[11:0] > 12'd1500)
        fail($sformatf("BURST_COUNT %0d after rst_smp_n at sample 1500", count_before[11:0]));
      wait_sent();
      ahb.idle(50);
      expect_reg(BURST_COUNT, count_before, "no word written after a short rst_smp_n");
      clear_irq(CAPTURE_LOST);

      // a burst started on the second clk_smp edge after release is ignored
      write_enable(CAPTURED | CAPTURE_LOST, 1'b0);
      smp.load("tests/cases/burst_doppler.hex");
      reset_then_burst(1'b0, 4, 2, 64);
      ahb.idle(40);
      expect_reg(IRQ_STATUS, 32'h0, "burst started on the second edge after rst_smp_n");
      expect_status(1'b0, OWNER_EMPTY, "burst started on the second edge after rst_smp_n");
      expect_reg(BURST_COUNT, count_before, "burst started on the second edge after rst_smp_n");

      // and one started on the third is captured
      smp.load("tests/cases/burst_capture.hex");
      sending = 1;
      fork
        begin
          reset_then_burst(1'b0, 4, 3, 2048);
          sending = 0;
        end
      join_none
      wait_irq(16000, "CAPTURED of a burst started on the third edge after rst_smp_n");
      wait_sent();
      expect_reg(IRQ_STATUS, CAPTURED, "burst started on the third edge after rst_smp_n");
      expect_status(1'b0, OWNER_SAMPLES, "burst started on the third edge after rst_smp_n");
      expect_reg(BURST_COUNT, 32'd2048, "burst started on the third edge after rst_smp_n");
    endtask

    // A reset, rst_core_n when core is set and rst_smp_n otherwise, falls 4 ns
    // into a sample cycle and rises 11.5 ns into the cycle hold_cycles later,
    // so it is low for 25 x hold_cycles + 7.5 ns. Sample 0 of the loaded
    // burst, with smp_start, is then taken on clk_smp edge start_edge after
    // the rising edge, followed by samples 1 to count - 1 without gaps.
    task reset_then_burst(input bit core, input int hold_cycles, input int start_edge, input int count);
      smp.align();
      smp.drive_idle();
      #4.0;
      if (core)
        ctl.rst_core_n = 1'b0;
      else
        ctl.rst_smp_n = 1'b0;
      #(SMP_PERIOD - 4.0);
      repeat (hold_cycles - 1)
        smp.step();
      for (int slot = 0; slot < start_edge - 1 + count; slot++) begin
        if (slot < start_edge - 1)
          smp.drive_idle();
        else
          smp.drive_sample(slot - start_edge + 1, slot == start_edge - 1);
        if (slot == 0) begin
          #11.5;
          if (core)
            ctl.rst_core_n = 1'b1;
          else
            ctl.rst_smp_n = 1'b1;
          #(SMP_PERIOD - 11.5);
        end else begin
          smp.step();
        end
      end
      smp.drive_idle();
    endtask

    // -----------------------------------------------------------------------
    // Core reset in mid-search and in mid-burst
    // -----------------------------------------------------------------------

    task test_core_reset_capture();
      logic [31:0] data;

      load_expect("tests/cases/capture_expect.hex");
      power_on();

      // reset in the A pass empties the burst store and every register
      configure(0);
      write_enable(CAPTURED, 1'b0);
      capture("tests/cases/burst_capture.hex");
      write_enable(ALL_CAUSES, 1'b0);
      write_reg(CTRL, START);
      expect_status(1'b1, OWNER_SAMPLES, "A pass");
      ahb.idle(800);
      ctl.rst_core_n = 1'b0;
      ahb.idle(6);
      ctl.rst_core_n = 1'b1;
      ahb.idle(8);
      for (logic [11:0] addr = 12'h004; addr <= 12'h080; addr += 12'h004) begin
        if (addr == 12'h03c || (addr >= 12'h054 && addr <= 12'h05c) || (addr >= 12'h074 && addr <= 12'h07c))
          continue;
        expect_reg(addr, 32'h0, "rst_core_n in the A pass");
      end
      if (ahb.vif.seen_irq)
        fail("irq high after rst_core_n");
      write_reg(CTRL, START);
      ahb.idle(100);
      expect_reg(STATUS, 32'h0, "START after rst_core_n");

      // reset at sample 1000 of a burst, the rest of the burst is ignored
      write_enable(CAPTURED, 1'b0);
      smp.load("tests/cases/burst_doppler.hex");
      sending = 1;
      fork
        begin
          smp.align();
          smp.send(0, 2047, 1, 0);
          sending = 0;
        end
      join_none
      while (smp.sent < 1000)
        ahb.step();
      ctl.rst_core_n = 1'b0;
      ahb.idle(3);
      expect_error(1'b0, BURST_COUNT, 3'd2, "core in reset");
      ahb.idle(10);
      ctl.rst_core_n = 1'b1;
      ahb.idle(8);
      expect_status(1'b0, OWNER_EMPTY, "rst_core_n in mid-burst");
      write_enable(CAPTURED, 1'b0);
      wait_sent();
      ahb.idle(20);
      expect_reg(BURST_COUNT, 32'h0, "rest of a burst after rst_core_n");
      expect_status(1'b0, OWNER_EMPTY, "rest of a burst after rst_core_n");
      expect_reg(IRQ_STATUS, 32'h0, "rest of a burst after rst_core_n");

      // the next burst is captured in full
      configure(0);
      capture("tests/cases/burst_capture.hex");
      run_search(0, START, 0);

      // a burst started on the fourth clk_smp edge after rst_core_n rises is
      // ignored
      smp.load("tests/cases/burst_doppler.hex");
      reset_then_burst(1'b1, 4, 4, 64);
      ahb.idle(40);
      expect_status(1'b0, OWNER_EMPTY, "burst started on the fourth edge after rst_core_n");
      expect_reg(BURST_COUNT, 32'h0, "burst started on the fourth edge after rst_core_n");
      expect_reg(IRQ_STATUS, 32'h0, "burst started on the fourth edge after rst_core_n");

      // and one started on the fifth is captured in full
      smp.load("tests/cases/burst_capture.hex");
      sending = 1;
      fork
        begin
          reset_then_burst(1'b1, 4, 5, 2048);
          sending = 0;
        end
      join_none
      while (ctl.rst_core_n)
        ahb.step();
      while (!ctl.rst_core_n)
        ahb.step();
      ahb.idle(8);
      configure(0);
      write_enable(CAPTURED, 1'b0);
      wait_irq(16000, "CAPTURED of a burst started on the fifth edge after rst_core_n");
      wait_sent();
      expect_reg(IRQ_STATUS, CAPTURED, "burst started on the fifth edge after rst_core_n");
      expect_status(1'b0, OWNER_SAMPLES, "burst started on the fifth edge after rst_core_n");
      expect_reg(BURST_COUNT, 32'd2048, "burst started on the fifth edge after rst_core_n");
      clear_irq(CAPTURED);
      run_search(0, START, 0);
    endtask

    // -----------------------------------------------------------------------
    // Burst store ownership, START_REJECTED and RELEASE
    // -----------------------------------------------------------------------

    task wait_owner(input logic [1:0] owner, input longint limit_cycles, input string what);
      logic [31:0] status;
      longint      first;

      first = ctl.core_cycle;
      do begin
        if (ctl.core_cycle - first > limit_cycles)
          fail($sformatf("owner not %0d within %0d core cycles (%s)", owner, limit_cycles, what));
        read_status(status);
      end while (status[2:1] !== owner);
    endtask

    task wait_idle(input longint limit_cycles, input string what);
      logic [31:0] status;
      longint      first;

      first = ctl.core_cycle;
      do begin
        if (ctl.core_cycle - first > limit_cycles)
          fail($sformatf("still busy after %0d core cycles (%s)", limit_cycles, what));
        read_status(status);
      end while (status[0] !== 1'b0);
    endtask

    task test_burst_owner();
      load_expect("tests/cases/capture_expect.hex");
      power_on();
      configure(0);

      // START and RELEASE with an empty burst store
      write_reg(CTRL, START);
      expect_status(1'b0, OWNER_EMPTY, "START with an empty burst store");
      expect_reg(IRQ_STATUS, START_REJECTED, "START with an empty burst store");
      clear_irq(START_REJECTED);
      write_reg(CTRL, RELEASE);
      expect_status(1'b0, OWNER_EMPTY, "RELEASE with an empty burst store");
      expect_reg(IRQ_STATUS, 32'h0, "RELEASE with an empty burst store");

      // START and RELEASE while capturing
      write_enable(CAPTURED, 1'b0);
      send_burst_background("tests/cases/burst_capture.hex");
      wait_owner(OWNER_CAPTURING, 2000, "burst start");
      write_reg(CTRL, START);
      expect_status(1'b0, OWNER_CAPTURING, "START while capturing");
      expect_reg(IRQ_STATUS, START_REJECTED, "START while capturing");
      clear_irq(START_REJECTED);
      write_reg(CTRL, RELEASE);
      expect_status(1'b0, OWNER_CAPTURING, "RELEASE while capturing");
      wait_irq(16000, "CAPTURED");
      wait_sent();
      expect_reg(IRQ_STATUS, CAPTURED, "burst with START and RELEASE while capturing");
      expect_status(1'b0, OWNER_SAMPLES, "burst with START and RELEASE while capturing");
      expect_reg(BURST_COUNT, 32'd2048, "burst with START and RELEASE while capturing");
      clear_irq(CAPTURED);

      // a second burst before the search is dropped and the first one kept
      write_enable(OVERRUN | CAPTURED, 1'b0);
      send_burst_background("tests/cases/burst_doppler.hex");
      wait_irq(4000, "OVERRUN of a burst over stored samples");
      expect_reg(IRQ_STATUS, OVERRUN, "burst over stored samples");
      expect_status(1'b0, OWNER_SAMPLES, "burst over stored samples");
      wait_sent();
      ahb.idle(20);
      expect_reg(IRQ_STATUS, OVERRUN, "after a burst over stored samples");
      expect_status(1'b0, OWNER_SAMPLES, "after a burst over stored samples");
      expect_reg(BURST_COUNT, 32'd2048, "after a burst over stored samples");
      clear_irq(OVERRUN);
      run_search(0, START, 0);

      // START with RELEASE starts a search on the spectra; while it runs
      // START is rejected and RELEASE ignored
      write_enable(ALL_CAUSES, 1'b0);
      write_reg(CTRL, START | RELEASE);
      expect_status(1'b1, OWNER_SPECTRA, "START with RELEASE");
      write_reg(CTRL, START);
      expect_reg(IRQ_STATUS, START_REJECTED, "START while busy");
      expect_status(1'b1, OWNER_SPECTRA, "START while busy");
      clear_irq(START_REJECTED);
      write_reg(CTRL, RELEASE);
      expect_status(1'b1, OWNER_SPECTRA, "RELEASE while busy");
      run_search(1, 32'h0, 0);

      // RELEASE empties stored spectra and stored samples
      write_reg(CTRL, RELEASE);
      expect_status(1'b0, OWNER_EMPTY, "RELEASE of spectra");
      expect_reg(IRQ_STATUS, 32'h0, "RELEASE of spectra");
      write_enable(CAPTURED, 1'b0);
      capture("tests/cases/burst_doppler.hex");
      write_reg(CTRL, RELEASE);
      expect_status(1'b0, OWNER_EMPTY, "RELEASE of samples");
      expect_reg(IRQ_STATUS, 32'h0, "RELEASE of samples");
      capture("tests/cases/burst_capture.hex");
      run_search(0, START, 0);

      start_burst_sweep();
    endtask

    // The next clk_smp edge, at least 200 ns ahead of any drive point that
    // the trial needs, that lies 4 to 6 ns after a core edge and has an hclk
    // edge within 2.5 ns of offset from it
    task find_trial_edges(input real offset, output realtime smp_edge, output realtime start_edge);
      realtime earliest;
      real     phase;
      real     distance;

      earliest = $realtime + 200.0 + (offset < 0.0 ? -offset : 0.0);
      smp_edge = smp.vif.edge_time;
      forever begin
        smp_edge += SMP_PERIOD;
        phase    = (smp_edge - ctl.core_edge_time) - ctl.period_ns * $floor((smp_edge - ctl.core_edge_time) / ctl.period_ns);
        distance = smp_edge + offset - 2.5 - ahb.vif.edge_time;
        start_edge = ahb.vif.edge_time + HCLK_PERIOD * $ceil(distance / HCLK_PERIOD);
        if (smp_edge >= earliest && phase >= 4.0 && phase <= 6.0 && start_edge < smp_edge + offset + 2.5)
          break;
      end
    endtask

    // START is accepted on hclk edges from 150 ns before to 150 ns after the
    // clk_smp edge that takes smp_start, in steps of 5 ns, with owner spectra.
    // That clk_smp edge lies 5 +- 1 ns after a core edge in every trial, so
    // smp_start reaches the core in the same cycle of its trial each time,
    // while the cycle that START reaches moves by at most one per step. One
    // trial therefore brings both into one core cycle. Up to it the search
    // must start and the burst be dropped with OVERRUN, after it the burst
    // replaces the spectra and START is rejected; the sweep stops there.
    task start_burst_sweep();
      realtime     smp_edge;
      realtime     start_edge;
      real         offset;
      logic [31:0] status;
      logic [31:0] causes;
      int          searches;
      bit          captured;

      smp.load("tests/cases/burst_capture.hex");
      write_enable(32'h0, 1'b0);
      searches = 0;
      captured = 0;
      for (int step = 0; step <= 60 && !captured; step++) begin
        offset = -150.0 + 5.0 * step;
        find_trial_edges(offset, smp_edge, start_edge);
        fork
          begin
            while ($realtime + HCLK_PERIOD - 1.0 < start_edge - 0.5)
              ahb.step();
            write_reg(CTRL, START);
            if (ahb.accept_time - start_edge > 0.001 || start_edge - ahb.accept_time > 0.001)
              fail($sformatf("START taken at %0.3f ns, planned for %0.3f ns", ahb.accept_time, start_edge));
          end
          begin
            smp.align();
            while ($realtime + SMP_PERIOD - 1.0 < smp_edge - 0.5)
              smp.step();
            for (int n = 0; n < 8; n++) begin
              smp.drive_sample(n, n == 0);
              smp.step();
            end
            smp.drive_idle();
          end
        join
        ahb.idle(20);
        read_status(status);
        read_reg(IRQ_STATUS, causes);
        if (status[0] === 1'b1 && status[2:1] === OWNER_SPECTRA && causes === OVERRUN) begin
          searches++;
          write_reg(CTRL, START | ABORT);
          wait_idle(2000, "START with ABORT in a sweep trial");
          expect_reg(IRQ_STATUS, OVERRUN | SEARCH_DONE, "START with ABORT in a sweep trial");
          expect_status(1'b0, OWNER_SPECTRA, "abort in a sweep trial");
          write_reg(IRQ_STATUS, ALL_CAUSES);
        end else if (status[0] === 1'b0 && status[2:1] === OWNER_CAPTURING && causes === START_REJECTED) begin
          captured = 1;
        end else begin
          fail($sformatf("START %0.1f ns after the smp_start edge leaves STATUS 0x%08h, IRQ_STATUS 0x%02h",
                         start_edge - smp_edge, status, causes));
        end
      end
      if (searches == 0 || !captured)
        fail($sformatf("START and smp_start sweep: %0d searches, capture %0d", searches, captured));
      $display("START and smp_start: search up to %0.1f ns, capture from %0.1f ns",
               start_edge - smp_edge - 5.0, start_edge - smp_edge);

      // the rest of the burst completes the capture that replaced the spectra
      clear_irq(START_REJECTED);
      write_enable(CAPTURED, 1'b0);
      sending = 1;
      fork
        begin
          smp.align();
          smp.send(8, 2047, 0, 1);
          sending = 0;
        end
      join_none
      wait_irq(16000, "CAPTURED after the sweep");
      wait_sent();
      expect_reg(IRQ_STATUS, CAPTURED, "burst that replaced the spectra");
      expect_status(1'b0, OWNER_SAMPLES, "burst that replaced the spectra");
      expect_reg(BURST_COUNT, 32'd2048, "burst that replaced the spectra");
      clear_irq(CAPTURED);
      run_search(0, START, 0);
    endtask

    // -----------------------------------------------------------------------
    // Resets in test mode
    // -----------------------------------------------------------------------

    task set_test_mode(input bit level);
      test_mode_level = level;
      ahb.idle(2);
    endtask

    task test_test_mode_reset();
      logic [31:0] count_before;

      load_expect("tests/cases/capture_expect.hex");
      power_on();
      set_test_mode(1'b1);

      // rst_core_n alone, ERROR from the third hclk edge after it falls and
      // OKAY from the third after it rises
      write_reg(DOPPLER_START, 32'h1234_5678);
      write_reg(GRID_COUNT, 32'd5);
      write_enable(CAPTURED, 1'b0);
      ctl.rst_core_n = 1'b0;
      ahb.idle(2);
      expect_error(1'b0, ID, 3'd2, "third hclk edge after rst_core_n fell in test mode");
      expect_error(1'b1, DOPPLER_START, 3'd2, "rst_core_n low in test mode");
      ahb.idle(3);
      ctl.rst_core_n = 1'b1;
      ahb.idle(2);
      expect_reg(ID, ID_VALUE, "third hclk edge after rst_core_n rose in test mode");
      expect_reg(DOPPLER_START, 32'h0, "after rst_core_n in test mode");
      expect_reg(GRID_COUNT, 32'h0, "after rst_core_n in test mode");
      expect_reg(IRQ_ENABLE, 32'h0, "after rst_core_n in test mode");
      expect_reg(STATUS, 32'h0, "after rst_core_n in test mode");
      if (ahb.vif.seen_irq)
        fail("irq high after rst_core_n in test mode");

      // rst_core_n at sample 1000 of a burst, the rest of it ignored
      smp.load("tests/cases/burst_doppler.hex");
      sending = 1;
      fork
        begin
          smp.align();
          smp.send(0, 2047, 1, 0);
          sending = 0;
        end
      join_none
      while (smp.sent < 1000)
        ahb.step();
      ctl.rst_core_n = 1'b0;
      ahb.idle(2);
      expect_error(1'b0, BURST_COUNT, 3'd2, "rst_core_n in mid-burst in test mode");
      ahb.idle(3);
      ctl.rst_core_n = 1'b1;
      ahb.idle(2);
      expect_status(1'b0, OWNER_EMPTY, "rst_core_n in mid-burst in test mode");
      write_enable(CAPTURED, 1'b0);
      wait_sent();
      ahb.idle(20);
      expect_reg(BURST_COUNT, 32'h0, "rest of a burst after rst_core_n in test mode");
      expect_reg(IRQ_STATUS, 32'h0, "rest of a burst after rst_core_n in test mode");

      // samples from the third clk_smp edge after rst_core_n rises
      reset_then_burst(1'b1, 4, 2, 64);
      ahb.idle(40);
      expect_status(1'b0, OWNER_EMPTY, "burst started on the second edge after rst_core_n in test mode");
      expect_reg(BURST_COUNT, 32'h0, "burst started on the second edge after rst_core_n in test mode");
      smp.load("tests/cases/burst_capture.hex");
      sending = 1;
      fork
        begin
          reset_then_burst(1'b1, 4, 3, 2048);
          sending = 0;
        end
      join_none
      while (ctl.rst_core_n)
        ahb.step();
      while (!ctl.rst_core_n)
        ahb.step();
      ahb.idle(2);
      write_enable(CAPTURED | CAPTURE_LOST, 1'b0);
      wait_irq(16000, "CAPTURED of a burst started on the third edge after rst_core_n in test mode");
      wait_sent();
      expect_reg(IRQ_STATUS, CAPTURED, "burst started on the third edge after rst_core_n in test mode");
      expect_status(1'b0, OWNER_SAMPLES, "burst started on the third edge after rst_core_n in test mode");
      expect_reg(BURST_COUNT, 32'd2048, "burst started on the third edge after rst_core_n in test mode");
      clear_irq(CAPTURED);
      write_reg(CTRL, RELEASE);

      // rst_smp_n alone at sample 920 ends the burst with CAPTURE_LOST
      smp.load("tests/cases/burst_doppler.hex");
      sending = 1;
      fork
        begin
          smp.align();
          smp.send(0, 899, 1, 1);
          smp_stream(900, 960, -1, -1, 920, 959);
          sending = 0;
        end
      join_none
      wait_irq(16000, "CAPTURE_LOST in test mode");
      if (ctl.rst_smp_n)
        fail("interrupt before rst_smp_n fell in test mode");
      expect_reg(IRQ_STATUS, CAPTURE_LOST, "rst_smp_n in mid-burst in test mode");
      expect_status(1'b0, OWNER_EMPTY, "rst_smp_n in mid-burst in test mode");
      read_reg(BURST_COUNT, count_before);
      if (count_before[11:0] < 12'd900 || count_before[11:0] > 12'd920)
        fail($sformatf("BURST_COUNT %0d after rst_smp_n at sample 920 in test mode", count_before[11:0]));
      wait_sent();
      ahb.idle(20);
      expect_reg(BURST_COUNT, count_before, "no word written after rst_smp_n in test mode");
      clear_irq(CAPTURE_LOST);

      // samples from the first clk_smp edge after rst_smp_n rises
      smp.load("tests/cases/burst_capture.hex");
      sending = 1;
      fork
        begin
          reset_then_burst(1'b0, 4, 1, 2048);
          sending = 0;
        end
      join_none
      wait_irq(16000, "CAPTURED of a burst started on the first edge after rst_smp_n in test mode");
      wait_sent();
      expect_reg(IRQ_STATUS, CAPTURED, "burst started on the first edge after rst_smp_n in test mode");
      expect_status(1'b0, OWNER_SAMPLES, "burst started on the first edge after rst_smp_n in test mode");
      expect_reg(BURST_COUNT, 32'd2048, "burst started on the first edge after rst_smp_n in test mode");
      clear_irq(CAPTURED);
      write_reg(CTRL, RELEASE);

      // hresetn alone across register accesses while a burst is captured
      first_waits_min = 1000;
      first_waits_max = 0;
      send_burst_background("tests/cases/burst_capture.hex");
      for (int k = 0; k < 12; k++)
        bus_reset_case(k, 1'b1, 17.3 * k, DOPPLER_START, 32'hffff_ffff, DOPPLER_STEP);
      for (int k = 0; k < 4; k++)
        bus_reset_case(k, 1'b0, 2.1 + 48.6 * k, DOPPLER_START, 32'hffff_ffff, DOPPLER_STEP);
      if (first_waits_max > 11)
        fail($sformatf("first access after hresetn in test mode took %0d wait states", first_waits_max));
      wait_sent();
      ahb.idle(10);
      expect_reg(IRQ_STATUS, CAPTURED, "burst captured during bus resets in test mode");
      expect_status(1'b0, OWNER_SAMPLES, "burst captured during bus resets in test mode");
      expect_reg(BURST_COUNT, 32'd2048, "burst captured during bus resets in test mode");
      clear_irq(CAPTURED);

      // test_mode back to 0: the synchronizers ignore a burst started on the
      // second clk_smp edge after rst_smp_n, and the stored burst is searched
      set_test_mode(1'b0);
      smp.load("tests/cases/burst_doppler.hex");
      reset_then_burst(1'b0, 4, 2, 64);
      ahb.idle(40);
      expect_reg(IRQ_STATUS, 32'h0, "burst started on the second edge after rst_smp_n with test_mode 0");
      expect_status(1'b0, OWNER_SAMPLES, "burst started on the second edge after rst_smp_n with test_mode 0");
      expect_reg(BURST_COUNT, 32'd2048, "burst started on the second edge after rst_smp_n with test_mode 0");
      configure(0);
      run_search(0, START, 0);
      $display("first access after hresetn in test mode: %0d to %0d wait states", first_waits_min, first_waits_max);
    endtask

    // -----------------------------------------------------------------------
    // Run selection
    // -----------------------------------------------------------------------

    task run();
      case (test_name)
        "workload":           test_workload();
        "exponent_order":     test_exponent_order();
        "full_scale":         test_full_scale();
        "registers":          test_registers();
        "core_reset_bus":     test_core_reset_bus();
        "bus_reset":          test_bus_reset();
        "smp_reset_capture":  test_smp_reset_capture();
        "core_reset_capture": test_core_reset_capture();
        "burst_owner":        test_burst_owner();
        "test_mode_reset":    test_test_mode_reset();
        default:              fail("unknown +test name");
      endcase
      ahb.idle(4);
    endtask

  endclass

endpackage
