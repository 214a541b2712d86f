.. ---------------------------------------------------------------------------
.. verification.rst  Sinope-XCOR verification status
.. ---------------------------------------------------------------------------

=====================================
Sinope-XCOR verification
=====================================

1 Approach
==========

The reference model in ``model/`` is bit-accurate for every result register
and cycle-accurate for the FFT issue and hold. The top-level testbench was
written from the interface and specification documents, sees only the ports
of ``xcor``, and compares results with the model through the files that
``tests/cases/gen_cases.py`` writes. Unit benches compare each datapath unit
with its model function bit for bit. The sign-off command judges the
testbench and its mutants.

2 Top-level testbench
=====================

The eight runs of the testbench are listed below. Each ends with
``BENCH PASS`` on the current RTL, and together they take about 30 seconds
under the sign-off command.

=======================  =====================================================
Run                      Scenarios
=======================  =====================================================
``workload``             one burst, two hypotheses, interrupt driven, with a
                         Doppler offset and rate on channel B (DR-01); prints
                         ``FIGURE hypothesis_cycles`` and
                         ``FIGURE reference_cycles``
``exponent_order``       correct hypothesis with the smaller mantissa and the
                         larger exponent (DR-02); burst start in mid-search
                         and a second search on the stored spectra (DR-08)
``full_scale``           identical full-scale channels at zero Doppler
                         (DR-03); start while capturing
``registers``            ERROR and wait-state cases, ``irq`` after a clearing
                         write (DR-05), aborts with the exact ``SEARCH_DONE``
                         cycle, start with an empty burst store
``core_reset_bus``       ``rst_core_n`` at 52 handshake phases, then an access
                         in the first cycle after release (DR-06)
``bus_reset``            ``hresetn`` at 52 handshake phases and repeated-write
                         detection (DR-06)
``smp_reset_capture``    ``rst_smp_n`` alone in mid-burst, next burst searched
                         in full (DR-07)
``core_reset_capture``   ``rst_core_n`` alone in mid-burst, next burst searched
                         in full (DR-07)
=======================  =====================================================

The workload run measures 13,904 cycles per hypothesis and 11,515 reference
cycles at the ports. ``CYCLES_HYP`` and ``CYCLES_REF`` read 13,903 and 11,505,
equal to the model.

3 Other checks
==============

The project's own checks are listed below with the bad input on which each
was seen to fail.

==========================  ===============================  ===========================================
Check                       Command                          Seen to fail on
==========================  ===============================  ===========================================
Issue and hold trace        ``make trace``                   a trace line changed from issue to hold, a
                                                             run with no search traced
FFT engine against model    ``tests/unit/fft_run.py``        a wrong model width, a corrupted trace
                                                             line, a shifted done cycle
Rotator and NCO             ``tests/unit/rot_check.py``      a one-state NCO (4,096 mismatches)
Combiner                    ``tests/unit/comb_check.py``     corrupted sums, sums preloaded near 2^31
                                                             (wrap assertion)
Detector                    ``tests/unit/det_check.py``      the model exponent offset by one
Top-level smoke search      ``tests/unit/top_smoke.py``      the combiner's A word taken from the
                                                             wrong block (found and fixed)
Capture, store, registers,  ``tests/unit/cap_tb.sv`` and     core-side state reset by one reset only,
bridge                      others                           irq from the current state, clear winning
                                                             over set
Floorplan and scan targets  ``scripts/check_floorplan.py``   a macro turned R180, a sample pin moved
                                                             south, a cell inside a halo (7 failures)
Constraints read cleanly    ``flow/check_sdc.tcl``           a misspelled port, a missing clock
Four-state reset            ``make reset-check``             ``hrdata`` left without reset (147 cycles
                                                             with an unknown output), the sequencer
                                                             without enum casts, no Icarus 13
Scan shift                  ``make scan-sim``                two flops of chain 5 swapped in the chain
                                                             table, a changed chain length, a flop on
                                                             the wrong clock, a chain ending on a
                                                             synchronizer's first stage
Clock tree and utilization  ``make clock-report``            one macro clock pin moved onto a gated
                                                             register leaf (lead -0.217 ns), a stock
                                                             tree, a corner or macro missing
Stream-out                  ``make gds``                     a macro GDS swapped for another, Via2
                                                             removed
Hand-off views              ``make views``                   a fast view that was the slow one, a
                                                             sample pin on the north edge, a missing
                                                             SDC
==========================  ===============================  ===========================================

The four-state reset check runs the RTL under Icarus with every flop
unknown at time 0. It asserts the three resets together, then each alone in
mid-traffic (``rst_smp_n`` in mid-burst, ``hresetn`` with a transfer in
flight, ``rst_core_n`` during a search), and requires every output port to
be known at every ``hclk`` cycle and every register to read its reset value.
It looks at the outputs once per ``hclk`` cycle, not at every change.

The scan shift simulation runs the stitched netlist under Icarus with the
kit's cell models, in the ``shift`` mode, and compares every flop with a
model of its chain on every cycle. It checks order and connectivity, not
shift timing, which sign-off times in the ``shift`` mode.

4 Gate level, coverage and mutants
==================================

Every run passes on the synthesized netlist and on the routed netlist of
run 13, from three random starts and from all ones (``signoff run
signoff/xcor.toml``, ``gatesim``, 16 of 16 items). All runs together reach
99.1% of the RTL's lines and 96.6% of its branches, against a bar of 90%
(``coverage``, 3 of 3 items). Coverage and mutants run in ``make ci`` from
the RTL freeze on.

The register comparison of the routed netlist with the RTL (``rtl``) fails
on 42 of 4,783 registers, among them bit 8 of each burst store address
and the upper bits of the rotator's phasor products. The same report lists
13 registers that exist only in the RTL, which synthesis removed (for example
``u_rotator.partial_i[0]`` and ``u_detector.k1_p1[8]``). The likely cause is
that the registers that differ are fed by these, so that a comparison from
an arbitrary start state differs, but this has not been shown register by
register. The equivalence of the routed netlist with the synthesized one
(``equiv``) passes, and so does every testbench run on the routed netlist.
The item is listed in ``signoff/pending``.

The sign-off command's mutant check passes its bars: 29 of 30 mutants are
caught over all modules (bar 26) and 16 of 20 in control logic (bar 14).
The survivors are listed below with the reason no test at the ports can
catch them.

========================================================  ============================================
Survivor                                                  Reason
========================================================  ============================================
``u_combiner.dout_valid`` never reset                     the reset synchronizer holds the combiner in
                                                          reset for two more edges, which load it with
                                                          0 before reset ends
``u_ahb_bridge.reg_valid`` stuck at 1 for the read data   the extra load is overwritten on the edge
register                                                  that toggles the acknowledge
``u_combiner.acc_b_ren`` stuck at 1                       port B read data is used only during the
                                                          inverse load, when nothing is written
``u_ahb_bridge.hold_write`` stuck at 0 for ``hrdata``     ``hrdata`` outside a read data phase is not
                                                          specified
``u_sequencer`` clear of ``stop`` on ``accept`` inverted  ``stop`` is already 0 whenever ``accept``
                                                          can be 1, so the clear is redundant
========================================================  ============================================

5 Known weaknesses
==================

The following gaps are known and not yet closed.

- DR-03: block scaling keeps a bin near 23,170 at most, so the full-scale run
  reaches 0.96 x 2^31 and would not wrap even without the extra shift of 3.
  The finding rests on the combiner's wrap assertion and the model bound.
- The combiner assertion that no inverse load meets the drain has not been
  seen to fire.
- A cause set in the same core cycle as the write that clears it is checked
  only in the register unit bench, because the bus cannot aim at one core
  cycle.
- FFT memory reads issued while held can hit the row written in the same
  cycle. The data is discarded, but the macro's behaviour in that case is not
  checked.
- The capture FIFO drops a word when full, with no flag. It cannot fill at
  the specified clocks.
- ``CAPTURE_LOST`` and the bridge's ERROR on a core reset sample an
  asynchronously asserted reset as data, through one flop. Reset-domain
  crossings are not judged by the sign-off command and have no test of their
  own.
- Every access showed 5 wait states in simulation, which has no
  metastability model, so 6 and 7 are not exercised.
- The abort timing check of the ``registers`` run relies on the exact periods
  of 8.474 ns and 20 ns.
