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

The ten runs of the testbench are listed below. Each ends with
``BENCH PASS`` on the current RTL, and together they take about 26 seconds
under the sign-off command. The bus model drives ``hready`` as a fabric does,
from the block's ``hreadyout`` only during its own data phases and at 1
otherwise, so a transfer can be presented in the first cycle after a reset.
Every reset pulse is at least 100 ns long. A bench monitor requires
``hreadyout`` 1, OKAY and ``hrdata`` 0 throughout ``hresetn``.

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
                         (DR-03); start while capturing; a burst over stored
                         samples dropped with ``OVERRUN``
``registers``            ERROR and wait-state cases, ``irq`` after a clearing
                         write (DR-05), aborts with the exact ``SEARCH_DONE``
                         cycle, start with an empty burst store,
                         ``START_REJECTED`` and ``RELEASE``
``core_reset_bus``       ``rst_core_n`` at 52 handshake phases, ERROR from the
                         fourth ``hclk`` edge, then an access in the first
                         cycle after release (DR-06)
``bus_reset``            ``hresetn`` at 52 handshake phases with written values
                         that differ in every bit, each register old or new in
                         full; a write and a read in the first cycle after
                         each pulse; 43 pulses during a search that must end
                         with the model's results (DR-06, DR-15, DR-16)
``smp_reset_capture``    ``rst_smp_n`` alone in mid-burst and with samples
                         stored, the burst started on the second and third
                         edge after release, next burst searched in full
                         (DR-07, DR-15)
``core_reset_capture``   ``rst_core_n`` alone in mid-burst, bursts started on
                         the fourth and fifth ``clk_smp`` edge after release,
                         next burst searched in full (DR-07, DR-15)
``burst_owner``          START and RELEASE with the store empty, capturing,
                         holding samples or spectra and while busy; a second
                         burst before START dropped and the first searched;
                         START swept across a burst start in 5 ns steps
                         (DR-17)
``test_mode_reset``      ``test_mode`` set: ``rst_core_n`` alone while idle
                         and in mid-burst, ERROR from the third ``hclk`` edge
                         after it falls and OKAY from the third after it
                         rises, reset values, bursts started on the second
                         and third ``clk_smp`` edge after it; ``rst_smp_n``
                         alone in mid-burst and a burst from the first edge
                         after it; 16 ``hresetn`` pulses across accesses
                         during a capture; then ``test_mode`` 0, a burst on
                         the second edge after ``rst_smp_n`` ignored and the
                         stored burst searched
=======================  =====================================================

The workload run measures 13,908 cycles per hypothesis and 11,517 reference
cycles at the ports. ``CYCLES_HYP`` and ``CYCLES_REF`` read 13,908 and 11,509,
equal to the model.

The ``test_mode_reset`` run was seen to fail on copies of the RTL in which
one instance takes ``test_mode`` as 0: ``u_rst_smp`` (no ``CAPTURED`` for
the burst started on the first ``clk_smp`` edge after ``rst_smp_n``),
``u_core_reset_smp`` (no ``CAPTURED`` for the burst started on the third
edge after ``rst_core_n``) and ``u_core_reset_ahb`` ("read of ID answered
ERROR" on the third ``hclk`` edge after ``rst_core_n`` rose). It passes with
``test_mode`` tied to 0 at ``u_ahb_reset_core``, ``u_rst_core``,
``u_rst_link_ahb`` or ``u_smp_reset_core``. Each of these keeps the
functional delay at the end of one reset, which every outcome stated for
``test_mode`` still allows at the specified clocks. At ``u_ahb_reset_core``,
for example, the core sees the end of ``hresetn`` two ``clk_core`` edges
later, but the first request after ``hresetn`` reaches the core only after
two ``hclk`` and three ``clk_core`` edges and finds the flag clear either
way.

Revision B adds three runs, which the test patch ``eco/xcor_revb_tb.patch``
puts into the copy of the testbench that ``make revb-src`` builds. The first
nine runs above also run on revision B, with ``ID`` 0x58430002 and
``EARLY_EXIT`` read and written as a register. The ``test_mode_reset`` run is
compiled into revision B's testbench but is not among its runs, because the
sign-off command takes at most twelve runs of a bench. The three runs are
listed below. Each fails on revision A with "SEARCH_DONE not set with the
HYP_DONE of hypothesis 0".

=======================  =====================================================
Run                      Scenarios
=======================  =====================================================
``early_exit``           thresholds 191, 192 and 193 against a peak code of
                         192 (DR-09), 255 never and 0 always; exit on the
                         first and on the last grid point; ENABLE clear gives
                         revision A's results and cycles; ABORT, RELEASE, a
                         rejected START and a new capture after an exit; the
                         next accepted START clears ``STATUS.EARLY_EXIT``
``early_exit_control``   ENABLE written during a search, before a comparison
                         and between hypotheses; ABORT one cycle before and
                         in the comparison cycle
``early_exit_reset``     ``rst_smp_n`` and ``hresetn`` across an exit, with a
                         STATUS read in the first ``hclk`` cycle after
                         release; ``rst_core_n`` two cycles before a
                         comparison and while idle after an exit
=======================  =====================================================

A monitor of the issue stage (``tb/xcor_exit_mon.sv`` in the copy), compiled
by ``make trace-revb`` beside the trace monitor, requires that no butterfly
issues and no pass starts after a stop. It was seen to fail with
``seq_stop`` taken out of the issue hold, on the ``registers`` abort. The
exit runs cannot show that case, because the engine is already idle when an
exit's stop rises.

With early exit disabled, revision B's workload run printed 11,520 reference
cycles against revision A's 11,517 up to release 1.0 (runs 18 to 20),
although its RTL takes the same number of cycles. The figure is measured at
the ports, from the end of the START write to the end of the first STATUS
read that shows the spectra owner, so it depends on the phase of ``hclk``
against ``clk_core`` at both ends. The revision B testbench read
``EARLY_EXIT`` once after power-on, so every later bus access came nine
``hclk`` cycles later than in revision A. The offsets are listed below, from
a monitor of the bus and sequencer compiled beside the workload run of each
revision.

=========================================  ==========  ==========
Core cycles                                Revision A  Revision B
=========================================  ==========  ==========
START accepted to end of the CTRL write    10          11
START accepted to spectra owner            11,510      11,510
Spectra owner to end of the STATUS read    17          21
Reference cycles at the ports              11,517      11,520
``CYCLES_REF``                             11,509      11,509
=========================================  ==========  ==========

Every sequencer state change fell on the same cycle after START was
accepted. The workload run printed these lines in revision A and revision B:

::

   measured reference 11517 hypotheses 13897 13908, CYCLES_REF 11509 CYCLES_HYP 13908
   measured reference 11520 hypotheses 13892 13908, CYCLES_REF 11509 CYCLES_HYP 13908

The ``EARLY_EXIT`` read now follows the cycle counter reads at the end of the
workload run. Revision B's workload then prints revision A's lines, with
11,517 reference cycles, and every bus access, interrupt edge and sequencer
state change falls on the same core cycle as in revision A.

3 Other checks
==============

The project's own checks are listed below with the bad input on which each
was seen to fail.

=================================  ===============================  ===========================================
Check                              Command                          Seen to fail on
=================================  ===============================  ===========================================
Issue and hold trace               ``make trace``                   a trace line changed from issue to hold, a
                                                                    run with no search traced
Revision B trace and exit          ``make trace-revb``              ``>=`` in place of ``>``, ENABLE ignored,
                                                                    grid points not skipped, the status bit
                                                                    kept at START
FFT engine against model           ``tests/unit/fft_run.py``        a wrong model width, a corrupted trace
                                                                    line, a shifted done cycle
Rotator and NCO                    ``tests/unit/rot_check.py``      a one-state NCO (4,096 mismatches)
Combiner                           ``tests/unit/comb_check.py``     corrupted sums, sums preloaded near 2^31
                                                                    (wrap assertion)
Detector                           ``tests/unit/det_check.py``      the model exponent offset by one, the
                                                                    stronger peak's exponent lowered by one
                                                                    (DR-14 case)
Top-level smoke search             ``tests/unit/top_smoke.py``      the combiner's A word taken from the wrong
                                                                    block (found and fixed)
Burst store ownership              ``tests/unit/owner_check.py``    the model with the previous rule that a
                                                                    burst replaces stored samples (540
                                                                    differences), two altered capture units
Capture, store, registers, bridge  ``tests/unit/cap_tb.sv`` and     core-side state reset by one reset only,
                                   others                           irq from the current state, clear winning
                                                                    over set
Floorplan and scan targets         ``scripts/check_floorplan.py``   a macro turned R180, a sample pin moved
                                                                    south, a cell inside a halo (7 failures)
Constraints read cleanly           ``flow/check_sdc.tcl``           a misspelled port, a missing clock
Reset domains                      ``make reset-domains``           the netlist before the reset flags (74
                                                                    flops cleared by another domain's reset), a
                                                                    hand-written bad netlist
Four-state reset                   ``make reset-check``             ``hrdata`` left without reset (147 cycles
                                                                    with an unknown output), the sequencer
                                                                    without enum casts, no Icarus 13
Scan shift                         ``make scan-sim``                two flops of chain 5 swapped in the chain
                                                                    table, a changed chain length, a flop on
                                                                    the wrong clock, a chain ending on a
                                                                    synchronizer's first stage
Clock tree and utilization         ``make clock-report``            one macro clock pin moved onto a gated
                                                                    register leaf (lead -0.217 ns), a stock
                                                                    tree, a corner or macro missing, a slow
                                                                    corner report on nominal capacitance
Stream-out                         ``make gds``                     a macro GDS swapped for another, Via2
                                                                    removed
Antenna ratios, layer by layer     ``make antenna-strict``          release 1.3's GDS of revision A (a macro
                                                                    address pin at 244.6), a kit deck that
                                                                    the edits no longer match, a missing GDS,
                                                                    a report that KLayout could not save
                                                                    (run 31)
Hand-off views                     ``make views``                   a fast view that was the slow one, a sample
                                                                    pin on the north edge, a missing SDC, views
                                                                    of release 1.2 (slow and fast SPEF at
                                                                    nominal capacitance, no SDC by corner), an
                                                                    SDC that sources a file, an input delay 0.1
                                                                    ns off
=================================  ===============================  ===========================================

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

The antenna check runs the kit's antenna deck on the final GDS, macros
included, with each diode or driver counted only from the layer that joins
it, and fails if one of the deck's edits no longer matches. A gate whose
cumulative metal ratio lies between the limit of 200 and 220 may stand and
is listed with its ratio. Any other item fails.

The views check reads every view back in a fresh session. It holds the slow
and fast SPEF to sign-off's capacitance scale against the nominal extraction
of the typical corner. It then times the block in sta from the views alone
(netlist, SPEF and the SDC of each mode and corner, with the kit's
Liberty), and every port's worst setup and hold slack and the block's worst
slack must equal, within 2 ps, what the project's constraints give on the
final database with the same parasitics.

4 Gate level, coverage and mutants
==================================

Every run passes on the synthesized netlist and on the final netlist of
run 22, from three random starts and from all ones (``signoff run
signoff/xcor.toml``, ``gatesim``, 20 of 20 items), and every revision B run
on revision B's netlists (``signoff/xcor_eco.toml``, 24 of 24 items). All
runs together reach 98.9% of the RTL's lines and 96.9% of its branches,
against a bar of 90% (``coverage``, 3 of 3 items, run 22). Coverage and mutants run in ``make ci`` from
the RTL freeze on.

The register comparison of the routed netlist of run 13 with the RTL
(``rtl``) failed on 42 of 4,783 registers, and listed 13 registers that exist
only in the RTL. Each of the 13 is a bit that always loads a constant or the
same value as another bit of its register (bit 8 of the odd bin index, bit 0
of the rounding offsets, the low bits of the compressors' carry rows), which
synthesis ties or merges. They are listed under ``[[retimed]]`` in
``signoff/xcor.toml``, so that what they feed rests on the check's random
runs. The check then passed on the placed netlist of the previous RTL, with
50 of 16,694 compare points resting on 20,000 random cycles, and on the
routed netlist of run 17 and the final netlists of runs 18, 20 and 22 (7 of 7 items).

The sign-off command's mutant check passes its bars on the RTL of run 22
with the ten runs above (``make mutants``, 4 threads, and ``make ci``): 28 of 30 mutants are
caught over all modules (bar 26) and 16 of 20 in control logic (bar 14),
against 27 of 30 and 16 of 20 with the first nine runs. The
``test_mode_reset`` run catches mutant 14, which the command lists as
``u_ahb_reset_core.u_catch.test_mode`` stuck at 0 "in the logic of
``u_capture.u_read_sync.rst_n``". That name is one alias of the top-level
``test_mode`` net. The multiplexer that the mutant changes is the bypass of
``u_rst_smp``, and the run fails on it exactly as on the copy with
``test_mode`` tied to 0 at ``u_rst_smp``.
The survivors are listed below with the reason no test at the ports can
catch them.

+------------------------------------------+----------------------------------------------+
| Survivor                                 | Reason                                       |
+==========================================+==============================================+
| ``u_combiner.dout_valid`` never reset    | every ``clk_core`` edge in reset loads it    |
|                                          | with 0, and every reset spans such edges     |
|                                          | (two more from the synchronizer, and at      |
|                                          | least 11 in a 100 ns pulse in ``test_mode``) |
+------------------------------------------+----------------------------------------------+
| ``u_ahb_bridge.reg_valid`` stuck at 1    | the extra load is overwritten on the edge    |
| for the read data register               | that toggles the acknowledge                 |
+------------------------------------------+----------------------------------------------+
| ``u_combiner.acc_b_ren`` stuck at 1      | port B read data is used only during the     |
|                                          | inverse load, when nothing is written        |
+------------------------------------------+----------------------------------------------+
| ``u_ahb_bridge.hold_write`` stuck at 0   | ``hrdata`` outside a read data phase is not  |
| for ``hrdata``                           | specified                                    |
+------------------------------------------+----------------------------------------------+
| ``u_sequencer`` clear of ``stop`` on     | ``stop`` is already 0 whenever ``accept``    |
| ``accept`` inverted                      | can be 1, so the clear is redundant          |
+------------------------------------------+----------------------------------------------+
| ``u_rotator.req_pipe[3]`` left out of    | stage-1 requests come every other cycle, so  |
| the rotator's clock gate enable          | another pipeline bit keeps the gate open;    |
|                                          | the rotator unit bench with random request   |
|                                          | gaps catches it (411 mismatches)             |
+------------------------------------------+----------------------------------------------+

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
- Simulation has no metastability model. The third stage of the pointer
  and toggle synchronizers, the reset flag in the bridge's core clock gate
  enable and the bridge's mask of the acknowledge during a core reset flag
  change no result in simulation, and mutants that remove them survive the
  unit benches. ``make reset-domains`` checks the reset structure, and the
  sign-off command's crossing check counts the synchronizer stages.
- Accesses showed 6 and 7 wait states in simulation, so 8 is not exercised.
- Burst store ownership is compared with the model cycle by cycle in the
  unit check ``tests/unit/owner_check.py`` (capture and sequencer with random
  bursts, starts, releases and aborts, 81,684 cycles, no difference). It
  leaves out the register block, ``rst_core_n`` and the store's contents. At
  unit level a START in the first cycle after an aborted A pass is still
  accepted on the mixed store, because the owner empties one cycle after
  ``BUSY`` falls. At the top the register block delays every START by one
  cycle, which hides it, and no bench run aims at that cycle.
- A burst start and ``CTRL.START`` in the same core cycle cannot be aimed at
  from the ports, because neither path has a fixed latency there. The
  ``burst_owner`` run sweeps across the boundary, and the rule that the
  search wins is checked in the capture unit bench.
- The abort timing check of the ``registers`` run relies on the exact periods
  of 8.474 ns and 20 ns.
- The antenna check lets a cumulative metal ratio from 200 to 220 stand.
  The derivative of release 1.4 has one such gate, an input of an
  ``sg13g2_and3_2`` in the capture area at 201.0 (``runs/r31_release.rst``).
  The flow's own ``check_antennas`` did not report it.
- A macro input counts as protected by a diode on its net within 40 um of
  the pin. In release 1.4 four byte mask inputs of revisions A and B and
  five of the derivative share a net with other byte mask pins and have
  their nearest diode 40 to 48 um away, so the final summary counts them as
  without a diode. The antenna check lists none of their gates.
