.. ---------------------------------------------------------------------------
.. design_review.rst  Sinope-XCOR design review findings
.. ---------------------------------------------------------------------------

=====================================
Sinope-XCOR design review
=====================================

1 Review
========

The design was reviewed on the Sinope-XCOR requirements and the plan by
reviewers who had no part in the plan. They worked concrete cases through it
step by step, recomputed its budgets, and reported only faults that they
could show, each with its failing case. The plan was fixed before design
work began, and no requirement was eased. Later changes to the architecture
get the same review.

2 Findings
==========

The findings are listed below. Bench runs are named by their ``+test``
argument of the top-level testbench, and a covering test marked planned
belongs to a later stage of the flow.

+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| Id    | Failing case                             | Severity | Fix                                | Covered by                     |
+=======+==========================================+==========+====================================+================================+
| DR-01 | The fused first stage takes samples n    | high     | The NCO keeps two states, for      | Bench run ``workload``, whose  |
|       | and n+256 at half rate. A single NCO     |          | samples n and n+256. At each block | channel B carries a Doppler    |
|       | stepping forward gives the phases of     |          | start the lower state takes the    | offset and rate, with results  |
|       | samples 512, 513, 514 where 512, 768,    |          | upper one, and the upper one jumps | equal to the model's. Rotator  |
|       | 513, 769 are needed, so every B sample   |          | 256 samples in closed form.        | unit bench against the         |
|       | after the first is rotated by the wrong  |          |                                    | closed-form phase over a whole |
|       | phase and the coherent sum loses the     |          |                                    | burst of four blocks.          |
|       | signal.                                  |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-02 | Block scaling leaves every inverse       | high     | Every shift along the path is      | Bench run ``exponent_order``,  |
|       | output near full scale. A true           |          | summed. The peak is reported as    | in which the correct           |
|       | hypothesis with a total shift of 22 and  |          | mantissa and exponent, and the     | hypothesis has the smaller     |
|       | a peak of 2.0e8 loses to a wrong one     |          | best hypothesis is chosen by       | mantissa and the larger        |
|       | with a shift of 18 and a peak of 6.0e8,  |          | exponent first.                    | exponent and must win.         |
|       | although it is 85 times stronger.        |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-03 | Spectra with peaks of 25,000 to 30,000   | high     | Aligned products are shifted right | Bench run ``full_scale`` with  |
|       | at the matched Doppler add 6.25e8 to     |          | by 3 more before accumulation, and | identical full-scale channels  |
|       | 9.0e8 per block, so four blocks pass     |          | the exponent carries the shift.    | at zero Doppler, and the       |
|       | 2^31 and the peak bin wraps negative.    |          |                                    | combiner assertion that no sum |
|       | The corner bin (-32768, -32768)          |          |                                    | wraps. Block scaling caps a    |
|       | overflows in a single block.             |          |                                    | bin near 23,170, so this run   |
|       |                                          |          |                                    | reaches 0.96 times 2^31 and    |
|       |                                          |          |                                    | would not wrap without the     |
|       |                                          |          |                                    | extra shift either. The        |
|       |                                          |          |                                    | finding rests on the assertion |
|       |                                          |          |                                    | and on the model bound.        |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-04 | The last block's final accumulator       | medium   | Combiner drain hold term           | Issue and hold trace of every  |
|       | writes land about 16 cycles after its    |          | (``comb_busy``). An accumulator    | bench run compared with the    |
|       | last issue, but the first inverse reads  |          | read is requested only for a       | model (``make trace``).        |
|       | use port B from about 9 cycles after it, |          | butterfly that issues, and the     | Combiner assertions that no    |
|       | and the normalization needs the maximum  |          | inverse load is held while the     | accumulator port reads and     |
|       | of all 512 sums. A final write is lost   |          | drain runs.                        | writes in one cycle and that   |
|       | or a read returns the old value.         |          |                                    | no inverse load meets the      |
|       |                                          |          |                                    | drain.                         |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-05 | The write that clears the done cause     | low      | A write to ``IRQ_STATUS`` or       | Bench run ``registers``, which |
|       | completes at cycle N, but ``irq`` falls  |          | ``IRQ_ENABLE`` completes only when | checks ``irq`` in the first    |
|       | at N+1 or N+2 through separate           |          | ``irq`` already shows the          | ``hclk`` cycle after the data  |
|       | synchronizers, so a level-sensitive      |          | resulting level.                   | phase.                         |
|       | controller takes a second interrupt.     |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-06 | ``hresetn`` asserted after the request   | high     | The handshake flops are reset by   | Bench runs ``core_reset_bus``  |
|       | toggle flipped and before the            |          | either domain's reset in both      | and ``bus_reset``, each reset  |
|       | acknowledge returned makes the core see  |          | domains. The core reset state      | at 52 handshake phases and an  |
|       | a new request and repeat the write. With |          | reaches ``hclk`` asserted          | access in the first cycle      |
|       | ``rst_core_n`` alone the bridge accepts  |          | asynchronously, so ERROR is        | after release.                 |
|       | a transfer for two ``hclk`` cycles,      |          | answered from the first cycle.     |                                |
|       | answers ERROR, and the core executes it  |          |                                    |                                |
|       | later.                                   |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-07 | ``rst_smp_n`` alone in mid-burst clears  | high     | The FIFO pointers and the          | Bench runs                     |
|       | the Gray write pointer by three bits at  |          | core-side burst state are reset by | ``smp_reset_capture`` and      |
|       | once into a running synchronizer, and    |          | either reset. ``rst_smp_n``        | ``core_reset_capture``, each   |
|       | the core writes eleven stale words into  |          | reaches ``clk_core`` asserted      | reset alone in mid-burst and   |
|       | the burst store. ``rst_core_n`` alone    |          | asynchronously and ends the burst  | the next burst checked by a    |
|       | lets the sample side keep writing after  |          | with ``CAPTURE_LOST``.             | full search.                   |
|       | the read pointer was cleared.            |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-08 | A burst start during hypothesis 5 of 32  | high     | Burst store owner state (empty,    | Bench run ``exponent_order``,  |
|       | lets capture overwrite A spectra and B   |          | capturing, samples, spectra). A    | with a burst start in          |
|       | samples, and hypotheses 6 to 31 are      |          | burst start during a search is     | mid-search and a second search |
|       | wrong with no flag. A restart on the     |          | dropped with ``OVERRUN``, and a    | on the same burst.             |
|       | same burst transforms the stored spectra |          | start in the spectra state skips   |                                |
|       | again.                                   |          | the A passes.                      |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-09 | Block scaling puts every peak between    | medium   | Revision A forms and reports an    | Bench run ``early_exit`` of    |
|       | 2^26 and 2^31, so an 8-bit threshold on  |          | 8-bit floating peak code. The ECO  | revision B: thresholds 191,    |
|       | the top bits of the peak fires on noise  |          | adds only the comparator, skip,    | 192 and 193 against code 192,  |
|       | as readily as on signal. Forming a code  |          | stop flop and status bit, and the  | exits on the first and last    |
|       | in the ECO would use most of its 200     |          | next start clears the stop.        | grid point, then a new start.  |
|       | cells.                                   |          |                                    | ECO of run 22: 61 cells added. |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-10 | Macro inputs need 1.05 ns of hold at the | high     | The macro clock pins are clocked   | Clock tree report of macro pin |
|       | slow corner and 0.41 ns at the fast      |          | early, by about 0.7 ns at the slow | against register arrival at    |
|       | corner, and a nearby launching flop      |          | corner, on their own branch. This  | every corner (``make           |
|       | gives 0.41 ns and 0.19 ns. All 774 used  |          | is a stated clock tree target, and | clock-report``; run 22: 0.60   |
|       | macro inputs fail hold and need about    |          | it raises the DOUT setup margin to | to 0.86 ns at the slow corner, |
|       | 770 delay cells.                         |          | about 1.6 ns.                      | at least 0.272 ns at the fast  |
|       |                                          |          |                                    | corner, met), and sign-off     |
|       |                                          |          |                                    | hold at the slow and fast      |
|       |                                          |          |                                    | corners (run 22: met).         |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-11 | A 220 um butterfly channel holds 140,600 | medium   | The channel is sized from the      | Run 08 (width trial) and the   |
|       | um2 of rows. The butterfly and issue     |          | engine's trial synthesis at        | placement run of the CI flow   |
|       | stage fill about 87% of it at            |          | ``FFT_WIDTH`` 18 for no more than  | with the floorplan check.      |
|       | ``FFT_WIDTH`` 16 and overflow it at 18.  |          | 65% density. The engine then takes |                                |
|       |                                          |          | 171,941 um2, so the channel is 400 |                                |
|       |                                          |          | um.                                |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-12 | With one chain group per domain the      | low      | The balance target applies to the  | Shift simulation through every |
|       | ``hclk`` chain has about 90 flops and    |          | six ``clk_core`` chains. The other | chain (``make scan-sim``; run  |
|       | the core chains 580 or more, so eight    |          | two are shorter.                   | 17: six core chains of 682 or  |
|       | chains cannot be balanced within 10%.    |          |                                    | 683 flops, 467 and 107), and   |
|       |                                          |          |                                    | the floorplan and scan check.  |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-13 | About 1,590 tied macro inputs and about  | low      | The core is derived from the scan  | Synthesis and placement        |
|       | 700 clock buffers and hold cells are     |          | netlist's area, and the final      | records in the run log (run    |
|       | missing from the estimates of 32,000     |          | utilization is reported. The first | 07: 0.73 mm2 of cells at 56%   |
|       | cells and 0.60 mm2.                      |          | synthesis gave 0.73 mm2 of cells   | starting utilization).         |
|       |                                          |          | against the 0.63 mm2 estimate.     |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+


3 Second review
===============

A second review of the plan worked four more cases through it. Each was
turned into a directed test or a netlist check and run on the design as it
stood. Three failed and were fixed at their cause, and one was already
handled by the design. The results are listed below.

+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-14 | The inverse output is block-scaled, so a | high     | Already in the design. The         | Detector unit check with the   |
|       | peak's exponent alone does not order     |          | detector shifts the peak power up  | case's figures: EXP 47 against |
|       | hypotheses. Hypothesis 1 reaches         |          | to bit 31 and reports EXP = 2 E_t  | 46, codes 0x3e against 0x39,   |
|       | amplitude 15,000 with a shift sum of 10  |          | + p, so a larger EXP always means  | and the power exact to 2^EXP.  |
|       | and hypothesis 2 amplitude 5,000 with    |          | a larger power, and the peak code  | Bench run ``exponent_order``.  |
|       | 11. On a common scale 1 is stronger, but |          | is formed from the same pair       |                                |
|       | a comparison of exponents first picks 2  |          | (specification, sections 4.3 and   |                                |
|       | unless the peak is normalized, and a     |          | 4.4).                              |                                |
|       | squared magnitude counts each shift      |          |                                    |                                |
|       | twice.                                   |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-15 | ``hresetn`` falls just before a          | high     | A domain that keeps running        | ``make reset-domains``: no     |
|       | ``clk_core`` edge while a register write |          | catches a foreign reset in a reset | flop cleared by another        |
|       | is pending. It cleared the core-side     |          | flag and clears the shared state   | domain's reset (74 such flops  |
|       | handshake flops asynchronously, so the   |          | on its own edges (section 8).      | in the previous netlist).      |
|       | write enable changed inside the setup    |          | Pointers and toggles take three    | Bench runs ``bus_reset``,      |
|       | window of running registers. Likewise    |          | stages, one more than the flag,    | ``smp_reset_capture``,         |
|       | ``rst_smp_n`` cleared the core-side      |          | and each reset is held for at      | ``core_reset_capture`` and     |
|       | burst state at once, so the capture      |          | least 100 ns.                      | ``core_reset_bus``; bridge     |
|       | status could not be derived from it.     |          |                                    | unit bench at 77 phases.       |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-16 | A transfer in the first ``hclk`` cycle   | high     | The bus-facing flops take          | Bench run ``bus_reset`` with   |
|       | after ``hresetn`` rises is accepted by   |          | ``hresetn`` directly, timed as an  | the fabric's ``hready``: a     |
|       | the fabric, but the bridge's flops are   |          | AHB input with recovery and        | write and a read in the first  |
|       | still held by the reset synchronizer, so |          | removal. A transfer is recorded    | cycle after each pulse (both   |
|       | the address phase is not recorded and    |          | from the first cycle and waits     | failed on the previous         |
|       | the write is lost.                       |          | with ``hreadyout`` low until the   | design). Sign-off recovery and |
|       |                                          |          | handshake leaves reset.            | removal on ``hresetn``.        |
|       |                                          |          | ``hreadyout`` is 1 during the      |                                |
|       |                                          |          | reset.                             |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| DR-17 | Burst 1 is captured and a burst start    | medium   | A captured burst that has not been | Bench run ``burst_owner``      |
|       | arrives before software starts the       |          | searched is kept until a search or | (failed on the previous        |
|       | search. Burst 2 overwrote burst 1        |          | ``CTRL.RELEASE``, and later bursts | design: the second burst       |
|       | without a flag, a START during the       |          | are dropped with ``OVERRUN``. A    | replaced the first). Capture   |
|       | capture was ignored without a response,  |          | START that starts nothing sets     | and sequencer unit benches for |
|       | and a later START searched burst 2 as if |          | ``START_REJECTED``. The search     | the same-cycle cases.          |
|       | it were burst 1.                         |          | wins over a burst start in the     |                                |
|       |                                          |          | same cycle (section 7).            |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+


4 Review of run 17
==================

A review of the routed layout of run 17 and its documents found three more
faults. Each was fixed in the flow or the documents, and the fix is shown by
a run. The results are listed below.

+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| Id    | Failing case                             | Severity | Fix                                | Covered by                     |
+=======+==========================================+==========+====================================+================================+
| RV-01 | The capture FIFO read pointer steps on   | high     | Every crossing that leaves         | Sign-off ``constrained`` and   |
|       | consecutive ``clk_core`` edges, 8.474 ns |          | ``clk_core`` is bounded by one     | ``exceptions`` on run 18 at    |
|       | apart, but its Gray bits into            |          | ``clk_core`` period, the source    | the 8.474 ns bound             |
|       | ``clk_smp`` were bounded by 25 ns. With  |          | period, with its reason in the     | (``runs/r18_correlation.rst``) |
|       | up to 25 ns between its bits the sample  |          | constraints. The same holds for    |                                |
|       | side can see a code that is neither of   |          | the acknowledge toggle, held read  |                                |
|       | two successive values, and decide full   |          | data and interrupt level into      |                                |
|       | or overrun wrongly.                      |          | ``hclk`` (specification, 6).       |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| RV-02 | The specification promises spare-cell    | medium   | ``flow/spares.tcl`` places four    | Placement of run 18: 160 spare |
|       | clusters for revision B and 0.5 ns of    |          | clusters after global placement,   | and tie cells, 20 flops in the |
|       | setup slack on the hold network, but no  |          | found by query beside the          | chains and on clock leaves;    |
|       | script placed a spare cell and no run    |          | registers, sequencer, detector and | hold-network slack in every    |
|       | reported that slack. New flops of        |          | issue stage, with flops on the     | stage summary of run 18        |
|       | revision B would have added sinks to a   |          | ungated clock and in the chains.   |                                |
|       | frozen clock tree.                       |          | Every stage summary reports the    |                                |
|       |                                          |          | slack of the hold network.         |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| RV-03 | The README and the run table gave        | low      | The run table names the commit     | ``runs/index.rst``, README     |
|       | figures without the commit they came     |          | that recorded each run, and the    |                                |
|       | from.                                    |          | README names the run and commit of |                                |
|       |                                          |          | every figure.                      |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+


5 Review of release 1.0
=======================

A review of release 1.0 (run 20) and a second build of it from a clean
checkout found seven more faults, in the flow, its records and the
testbench. None changes the architecture. The results are listed below.

+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| Id    | Failing case                             | Severity | Fix                                | Covered by                     |
+=======+==========================================+==========+====================================+================================+
| RV-04 | The timing ECO stage took the wires off  | medium   | Only nets whose pins changed lose  | Run 21: 308 nets rerouted,     |
|       | all 56,166 signal nets before its first  |          | their wires, as in revision B's    | router violations 755, 341,    |
|       | detailed route, so every round was a     |          | ECO stage. Each round checks and   | 326, 2, 0 by iteration, about  |
|       | full reroute (61 minutes in run 20), and |          | repairs in one session and routes  | 22 minutes for the stage; run  |
|       | its comment still gave DRT-1010 as the   |          | in the next, which reads the       | 22 (runs/r21_closure.rst,      |
|       | reason, which the run 18 record had      |          | edited database. A net that the    | r22_release.rst).              |
|       | withdrawn.                               |          | router cannot read back is still   |                                |
|       |                                          |          | rerouted whole.                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| RV-05 | Run 20 signed off with 296 fF against a  | medium   | The timing ECO stage repairs every | Sign-off electrical of runs 21 |
|       | 300 fF capacitance limit and 0.555 ns    |          | pin within 7% of its limit on      | and 22: worst slew 0.503 of    |
|       | against a 0.595 ns slew limit, so any    |          | extracted parasitics: far loads    | 0.595 ns, worst capacitance    |
|       | change at integration or in a later ECO  |          | get a buffer half-way, a driver    | 52.1 of 64 fF at the slow      |
|       | breaks it.                               |          | with only near loads the next      | corner (runs/r21_closure.rst). |
|       |                                          |          | size. Electrical repair runs in    |                                |
|       |                                          |          | every round.                       |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| RV-06 | The records of runs 19 and 20 gave no    | low      | Each routed run's record lists the | runs/r21_closure.rst,          |
|       | paths, so what limits setup and hold     |          | three worst setup paths at the     | r22_release.rst.               |
|       | could not be seen.                       |          | slow corner and the three worst    |                                |
|       |                                          |          | hold paths at the fast corner in   |                                |
|       |                                          |          | both modes, from the sign-off      |                                |
|       |                                          |          | timing reports                     |                                |
|       |                                          |          | (scripts/worst_paths.py).          |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| RV-07 | Detailed routing started at -0.896 ns    | medium   | Global routing repairs slew,       | Run 21 global route: WNS       |
|       | global-route WNS. Antenna repair, after  |          | capacitance, setup and hold again  | -0.896 to +0.054 ns, TNS       |
|       | the last electrical repair, left two 490 |          | after antenna repair, routes the   | -1.775 to 0, 6 slew and 2      |
|       | um combiner nets at 4.7 ns of slew.      |          | changes incrementally and repairs  | capacitance pins to 0, fast    |
|       |                                          |          | new antenna faults.                | hold -0.080 to +0.080 ns.      |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| RV-08 | Mutant 14, listed as test_mode stuck at  | medium   | Bench run test_mode_reset drives   | make mutants: 28 of 30 caught, |
|       | 0 in the catch of the bus reset flag,    |          | each reset port alone with         | 16 of 20 in control            |
|       | survived because no bench run set        |          | test_mode set. The mutant is the   | (doc/verification.rst).        |
|       | test_mode.                               |          | bypass of the sample reset         |                                |
|       |                                          |          | synchronizer, and the run catches  |                                |
|       |                                          |          | it.                                |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| RV-09 | With early exit disabled, revision B's   | low      | The testbench of revision B read   | Revision B bench: 11,517       |
|       | workload read 11,520 reference cycles    |          | EARLY_EXIT before the              | reference cycles, every bus    |
|       | against revision A's 11,517.             |          | configuration, which moved every   | access and state change on     |
|       |                                          |          | later bus access by nine hclk      | revision A's cycle             |
|       |                                          |          | cycles and the measured phases at  | (doc/verification.rst).        |
|       |                                          |          | both ends. The RTL took the same   |                                |
|       |                                          |          | cycles. The read now follows the   |                                |
|       |                                          |          | cycle counters.                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| RV-10 | Revision B did not repeat at a fixed     | medium   | Loops over nets in the ECO and     | Two builds of each stage at 8  |
|       | thread count: two runs from equal        |          | timing ECO stages were sorted by   | threads on one input: equal    |
|       | revision A figures gave hold +0.077999   |          | object handles, which follow       | MD5 (runs/r21_closure.rst);    |
|       | and +0.07745 ns.                         |          | memory addresses. They now go in   | fingerprints of both revisions |
|       |                                          |          | name order. Routing ran in the     | of release 1.1 in              |
|       |                                          |          | session that made the edits, and   | runs/r22_release.rst.          |
|       |                                          |          | the track assignment differed from |                                |
|       |                                          |          | run to run there. It now runs in a |                                |
|       |                                          |          | session that reads the edited      |                                |
|       |                                          |          | database.                          |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+


6 Review of release 1.1
=======================

A review of release 1.1 found three more faults, in the records and in the
margins that the clock plan and the worst path leave. Revision A stays as
released, so the fixes are in the documents and in the compact derivative.
The results are listed below.

+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| Id    | Failing case                             | Severity | Fix                                | Covered by                     |
+=======+==========================================+==========+====================================+================================+
| RV-11 | The README and the record of run 20      | low      | The records say only whether the   | README, runs/r20_release.rst,  |
|       | named the folder of the locked limits by |          | locked limits were present for the | runs/r22_release.rst.          |
|       | a path outside the repository.           |          | clone that a run was built in.     |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| RV-12 | ``u_acc_re`` meets its fast-corner clock | medium   | The integration notes give every   | Integration notes, section 11; |
|       | lead by 2 ps (``B_CLK`` 0.272 ns against |          | macro clock pin's margin at both   | ``make clock-report`` on the   |
|       | at least 0.27 ns), so a change of a few  |          | corners for revision A. The        | derivative with a 20 ps margin |
|       | picoseconds at integration breaks it.    |          | derivative's trim keeps every lead | (runs/r26_compact.rst).        |
|       |                                          |          | 20 ps inside its window at both    |                                |
|       |                                          |          | corners, and its clock report is   |                                |
|       |                                          |          | judged with that margin.           |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| RV-13 | Revision A's worst setup path (+0.235    | medium   | In the derivative a unit's region  | Runs 26 and 27: the register   |
|       | ns) starts at                            |          | with fewer than 16 registers gets  | launches from the combiner's   |
|       | ``u_combiner.delay_block[0][6]``,        |          | no gate clone, and its registers   | main tree, 0.19 ns after the   |
|       | clocked about 0.2 ns late from a gate    |          | join the region of their loads or  | capturing register (0.5 ns in  |
|       | clone in a burst store channel, and a    |          | the unit's main tree. The split of | run 23); setup +0.278 ns in    |
|       | ``sg13g2_buf_2`` drives 216 fF across    |          | every long net was tried (run 25)  | run 27. Open in part: a        |
|       | the combiner in 0.60 ns ahead of 23      |          | and dropped, since it added area   | ``sg13g2_o21ai_1`` of the read |
|       | levels of the partial-product tree.      |          | in the busiest channels. Revision  | multiplexer, which has no      |
|       |                                          |          | A keeps its flow, so that its      | stronger size, still drives    |
|       |                                          |          | released database stays as it is.  | 112 fF unsplit                 |
|       |                                          |          |                                    | (runs/r27_release.rst).        |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+

7 Review of the compact derivative
==================================

The compact derivative (specification, section 14) was reviewed on the
requirements and its plan alone. The review found no timing, clock, grid,
scan, spare-cell or pin-pitch fault that it could show. Its four findings are
listed below.

+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| Id    | Failing case                             | Severity | Fix                                | Covered by                     |
+=======+==========================================+==========+====================================+================================+
| CD-1  | The towers keep their size, so the whole | high     | The density of the middle column   | Runs 23 to 25: density of the  |
|       | cut comes out of the middle column and   |          | and the north band is measured in  | middle column and the north    |
|       | the north band. Revision A places        |          | every trial                        | band, congestion map and       |
|       | 476,100 um2 of cells outside the towers, |          | (``make density``), and the        | overflow                       |
|       | which in the smallest outline's 0.821    |          | outline is chosen from placement   | (runs/r23_compact_trials.rst). |
|       | mm2 would be 58% placed and about 64%    |          | and global-route trials under a    |                                |
|       | routed, against 42% and 25%.             |          | die goal of 2,800,000 um2.         |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| CD-2  | Revision A's netlist starts at 66% in    | medium   | The derivative's utilization is    | Floorplan check of each level  |
|       | the compact core, so a floorplan check   |          | planned at 66%, stated as a        | in CI and in ``make signoff``. |
|       | held to 56% fails on its first landing,  |          | departure for die cost, and the    |                                |
|       | while the plan claimed revision A's      |          | floorplan check holds each level   |                                |
|       | targets unchanged.                       |          | to its own plan and die limit.     |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| CD-3  | A 320 um butterfly channel, the plan's   | medium   | The column widens only with the    | Runs 23 and 24: both outlines  |
|       | remedy for a congested column, frees     |          | die, and the outline is chosen     | route globally without         |
|       | area above the east tower but adds no    |          | from global-route trials. The      | overflow                       |
|       | vertical track, and narrows the          |          | butterfly channel keeps 400 um.    | (runs/r23_compact_trials.rst). |
|       | butterfly mouth by 21%.                  |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| CD-4  | The plan gave revision A's middle column | low      | Figures taken from the floorplans: | ``make density`` on run 22's   |
|       | as 690 um and the derivative's as 474    |          | 675.4 um in revision A and 499.7   | placement rebuilt and on the   |
|       | um, and the halo area as 0.148 mm2.      |          | um in the derivative.              | trials (specification, 14.1).  |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+

8 Review of the hand-off views
==============================

A review of release 1.2's hand-off views found two faults. Neither needs a
layout change, and the released databases stay as they are. The results
are listed below.

+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| Id    | Failing case                             | Severity | Fix                                | Covered by                     |
+=======+==========================================+==========+====================================+================================+
| RV-14 | The slow and fast SPEF views were one    | high     | Each corner's SPEF, Liberty and    | ``make views`` and its check,  |
|       | nominal extraction, and the slow and     |          | clock figures rest on that         | seen to fail on release 1.2's  |
|       | fast Liberty were built on it, while     |          | corner's capacitance, scaled as    | views; ``make clock-report``   |
|       | sign-off scales the capacitance by 1.12  |          | sign-off scales it. The views      | with the scale checked         |
|       | and 0.88. The slow views were optimistic |          | check holds the SPEF to that scale | (runs/r28_corner_views.rst,    |
|       | for the chip's setup, the fast ones for  |          | and the clock report states it.    | runs/r29_release.rst).         |
|       | its hold, and the clock report's corner  |          | The timing ECO stage's trim keeps  |                                |
|       | figures rested on nominal wires too      |          | its nominal leads, since on scaled |                                |
|       | (``clk_core`` 2.116 ns slow against      |          | ones it left two leads of revision |                                |
|       | 2.180 ns).                               |          | A under the floor.                 |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
| RV-15 | The SDC views sourced the sign-off       | high     | The SDC views are written for each | The views check times every    |
|       | command's procedure file, read the       |          | mode and corner with every port    | port in sta from the views     |
|       | layout's database for every port delay   |          | delay as a number that includes    | alone against the project's    |
|       | and propagated the clocks only when a    |          | the reference register's arrival,  | constraints: equal within 2    |
|       | flow variable was set, so a chip timer   |          | with no procedure or flow          | ps, and seen to fail on a      |
|       | stopped at the first line, and the port  |          | variable; the integration notes    | delay 0.1 ns off.              |
|       | budgets' reference moved by the          |          | say how they are read.             |                                |
|       | insertion delay.                         |          |                                    |                                |
+-------+------------------------------------------+----------+------------------------------------+--------------------------------+
