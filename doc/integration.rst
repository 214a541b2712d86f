.. ---------------------------------------------------------------------------
.. integration.rst  Sinope-XCOR notes for chip integration
.. ---------------------------------------------------------------------------

=====================================
Sinope-XCOR integration notes
=====================================

1 Block
=======

``xcor`` is a flat hard block in IHP SG13G2. It takes two channels of
samples from the converter interface on its west edge, is controlled through
an AHB-Lite slave on its north edge and raises one interrupt. It contains
three mutually asynchronous clock domains and one supply domain. Revisions A
and B have the same footprint and pins, and differ only in the early-exit
function of revision B (Sinope-XCOR specification, section 13).
The function, floorplan and budgets are given in the Sinope-XCOR
specification, and the ports and registers in the Sinope-XCOR interface.

2 Pins
======

The pin groups, their edges and their timing are listed below. Every input
is captured and every output launched on the rising edge of its clock.

+------------------------------+-------+-------------+----------------------------------------+
| Pins                         | Edge  | Clock       | Timing at the pin                      |
+==============================+=======+=============+========================================+
| ``smp_a_i``, ``smp_a_q``,    | west  | ``clk_smp`` | input valid at most 10 ns after the    |
| ``smp_b_i``, ``smp_b_q``,    |       |             | edge and held at least until the edge, |
| ``smp_valid``, ``smp_start`` |       |             | driven by ``sg13g2_buf_2`` or stronger |
+------------------------------+-------+-------------+----------------------------------------+
| ``clk_smp``, ``rst_smp_n``   | west  | none        | clock and asynchronous reset           |
+------------------------------+-------+-------------+----------------------------------------+
| AHB-Lite inputs              | north | ``hclk``    | input valid at most 11 ns after the    |
|                              |       |             | edge, driven by ``sg13g2_buf_4`` or    |
|                              |       |             | stronger                               |
+------------------------------+-------+-------------+----------------------------------------+
| ``hreadyout``, ``hresp``,    | north | ``hclk``    | from flops, leaving 11 ns to the       |
| ``hrdata``, ``irq``          |       |             | fabric, 30 fF load                     |
+------------------------------+-------+-------------+----------------------------------------+
| ``hresetn``                  | north | ``hclk``    | asserted at any time, released at most |
|                              |       |             | 11 ns after an ``hclk`` edge           |
+------------------------------+-------+-------------+----------------------------------------+
| ``hclk``, ``clk_core``,      | north | none        | clocks and asynchronous reset          |
| ``rst_core_n``               |       |             |                                        |
+------------------------------+-------+-------------+----------------------------------------+
| ``scan_en``, ``test_mode``,  | south | none        | test only (section 8)                  |
| ``scan_in``, ``scan_out``    |       |             |                                        |
+------------------------------+-------+-------------+----------------------------------------+
| ``VDD``, ``VSS``             | top   | none        | TopMetal1 straps (section 7)           |
+------------------------------+-------+-------------+----------------------------------------+

Pins on the west edge are on Metal3, and pins on the north and south edges
on Metal2 or Metal4. The test pins lie between the two macro towers. The
pin coordinates are given in the LEF of the release views.

The port delays count from the mean arrival of the clock at the block's port
registers, not from the clock pin. The chip must therefore balance its clock
tree to the block's clock insertion delay, which is given in the Liberty view
for each corner.

3 Clocks
========

The three clocks are listed below. They are mutually asynchronous, so no
phase or frequency relation between them is required.

============  =========  =========================  ==============================
Clock         Function   Frequency                  Scan shift
============  =========  =========================  ==============================
``clk_core``  core       118 MHz                    25 MHz
``clk_smp``   samples    40 MHz                     25 MHz
``hclk``      AHB-Lite   50 MHz                     25 MHz
============  =========  =========================  ==============================

Every crossing inside the block is synchronized. The capture FIFO is drained
at ``clk_core`` and has eight entries, so ``clk_core`` must stay faster than
the rate of valid samples. No clock is divided or forwarded.

4 Resets
========

The three resets are active low and asserted asynchronously, so each acts
without its clock running. ``rst_core_n`` and ``rst_smp_n`` are released
through a two-stage synchronizer in their own domain. ``hresetn`` must be
released on an ``hclk`` edge, as the AHB fabric does, because the bridge's
bus-facing flops take it directly. Each reset must be held low for at least
100 ns, so that the other domains see it before it ends. No order between
the resets is required, and each domain may be reset alone. The outcome of a
reset of one domain is given in the Sinope-XCOR specification, section 8.
The delays after release are listed below.

==============  ==================================================================
Reset           After release
==============  ==================================================================
``rst_core_n``  transfers get ERROR until the bridge sees the core out of reset,
                at most 5 ``hclk`` cycles, then OKAY; samples in the first 4
                ``clk_smp`` cycles are ignored
``rst_smp_n``   samples in the first two ``clk_smp`` cycles are ignored
``hresetn``     a transfer in the first ``hclk`` cycles is accepted and takes at
                most 3 more wait states than usual
==============  ==================================================================

5 Interrupt
===========

``irq`` is an active-high level from a flop on ``hclk``. It is the OR of the
enabled causes (``SEARCH_DONE``, ``HYP_DONE``, ``CAPTURED``, ``OVERRUN``,
``CAPTURE_LOST`` and ``START_REJECTED``) and is meant for a level-sensitive
interrupt input. A write that clears a cause or an enable completes only
when ``irq`` already shows the resulting level, so an interrupt handler can
return right after the write without a second read. ``irq`` is 0 while
``hresetn`` is asserted.

6 AHB-Lite slave
================

The slave decodes a 4 KB window on ``haddr[11:0]`` and accepts single 32-bit
transfers at word-aligned addresses. ``hburst`` and ``hprot`` are ignored,
so a burst is taken as a sequence of single transfers. IDLE and BUSY
transfers get a zero-wait OKAY. Every register access crosses into
``clk_core``, so a NONSEQ or SEQ transfer is answered after a number of wait
states that depends on the clock phases, 6 to 8 ``hclk`` cycles at the rated
clocks (118 and 50 MHz).
A wrong size or alignment, an unmapped address, a configuration write during
a search and any transfer while the core is in reset get a two-cycle ERROR
response and have no effect. The register map is given in the Sinope-XCOR
interface, section 4.

7 Supplies
==========

The block has one supply domain, ``VDD`` and ``VSS``, which also feeds the
macro arrays. Its supply pins are its vertical TopMetal1 straps. The block
uses Metal1 to Metal5 and TopMetal1, and TopMetal2 over the block belongs to
the chip. The chip's horizontal TopMetal2 straps feed the block through vias
where they cross its TopMetal1 straps.

The block's static IR drop is computed with the block fed only at those
crossings. The chip's straps are taken as horizontal, VDD and VSS
alternating, at a pitch of 200 um per net with each VSS strap halfway
between two VDD straps. The first VDD strap lies 50 um and the first VSS
strap 150 um above the lower edge of the block. A strap feeds only the
block's straps of its own net, which gives the feed points listed below.

=====  ================  ================  ===========
Net    TopMetal1 straps  TopMetal2 straps  Feed points
=====  ================  ================  ===========
VDD    29                8                 232
VSS    29                7                 203
=====  ================  ================  ===========

The chip must keep a TopMetal2 pitch of 200 um per net or finer. The points
are written to ``signoff/xcor_power.toml`` by ``make feed-points``. The
limit is 3% per rail. The Sinope-XCOR requirements set no split of that limit
between the block and the chip, so the block's own drop, from its TopMetal1
pins to the cells and macros, is reported against the full 3%. Because the
drops of the two levels add, the chip must budget its own part on top of the
block's figure.

8 Test
======

The block has full scan with eight chains and two modes, listed below. The
macros are not scanned, and their BIST inputs are tied inactive inside the
block.

=========  ===========  =============  =====================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  =====================================
``func``   0            0              118, 40 and 50 MHz
``shift``  1            1              25 MHz each
=========  ===========  =============  =====================================

Chains 0 to 5 run on ``clk_core``, chain 6 on ``clk_smp`` and chain 7 on
``hclk``, each from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` bypasses
the reset synchronizers and connects the reset pins to every flop, so the
three resets must be held high during shift. In functional operation
``scan_en`` and ``test_mode`` must be tied to 0.

9 Views
=======

The views delivered for each revision are listed below. They are built by
``make views`` from a clean checkout with the installed tools, and ``make
signoff`` builds them for every level.

===========  ===========================================================
View         Content
===========  ===========================================================
GDS          layout of the block
LEF          abstract with size, pins and obstructions
Liberty      timing model of the ports at the slow, typical and fast
             corners, each built on its own corner's parasitics
Netlist      Verilog netlist after scan insertion
SPEF         extracted parasitics at the slow and fast corners
SDC          constraints of the ``func`` and ``shift`` modes at each
             corner, ``xcor_MODE_CORNER.sdc``
===========  ===========================================================

Each corner's views carry the wire capacitance that sign-off times at that
corner: the nominal extraction scaled by 1.12 at the slow corner and by 0.88
at the fast corner, and unscaled at the typical corner. The slow and fast
SPEF hold the same numbers and differ in their ``*C_UNIT`` line (``1.12 PF``
and ``0.88 PF``), so a reader must apply that unit.

An SDC view is read with ``read_sdc`` after the netlist is linked with the
kit's Liberty of its corner and the SPEF of the same corner is read, and
needs no other file. It then times the block alone as sign-off does. The
typical corner has no SPEF view, and ``make views`` leaves its nominal
extraction in the build folder (``xcor_typ.spef``). The port delays are the
budgets of section 2 plus the arrival of the clock at the register nearest
the mean register arrival, on the early and late path at that corner. Those
arrivals are given as numbers in the file, so each corner has its own file.
A ``-max`` delay holds the late arrival and a ``-min`` delay the early one,
added to an input delay and subtracted from an output delay. At the chip
the Liberty view stands for the block, and the SDC views give the block's
exceptions and case analysis for flat timing.

The figures that later runs produce are given with the release views: the
block size and pin coordinates, the clock insertion delay, the TopMetal2
pitch assumed and the static IR drop measured, and the sign-off status of
each revision.

The clock insertion delay of revision A is listed below as the mean arrival
at the registers from the clock pin, with the spread from the earliest to
the latest register (``make clock-report`` on run 29's final database, each
corner on its own parasitics). Revision B keeps revision A's clock tree.

============  ====================  ====================  ====================
Clock         Slow (ns)             Typical (ns)          Fast (ns)
============  ====================  ====================  ====================
``clk_core``  2.180 (1.851-2.659)   1.391 (1.183-1.765)   0.947 (0.806-1.246)
``clk_smp``   1.161 (1.143-1.171)   0.739 (0.723-0.747)   0.495 (0.488-0.504)
``hclk``      1.063 (1.015-1.084)   0.676 (0.641-0.692)   0.455 (0.435-0.466)
============  ====================  ====================  ====================

10 Revisions
============

Revisions A and B have the same outline, pins, macro placement, clock tree
and supply grid, so one floorplan slot and one clock budget serve both. The
differences seen by the chip are listed below.

=======================  ====================================  ====================================
Item                     Revision A                            Revision B
=======================  ====================================  ====================================
``ID``                   0x58430001                            0x58430002
``EARLY_EXIT`` (0x02C)   reads 0, writes ignored               ENABLE [0] and THRESHOLD [15:8],
                                                               read and write
``STATUS[4]``            0                                     EARLY_EXIT
Search with ENABLE 0     as specified                          cycle for cycle as revision A
Port timing              met at every corner (run 29)          met at every corner (run 29)
Power, workload run      35.4 mW (run 29)                      35.4 mW (run 29)
Sign-off command         SIGNOFF PASS (run 29)                 SIGNOFF PASS (run 29)
Clock report             every target met (run 29)             every target met (run 29)
=======================  ====================================  ====================================

Software that never writes ``EARLY_EXIT`` sees the two revisions alike
except for ``ID``.

11 Macro clock margins
======================

Every macro clock pin is clocked ahead of the registers on a branch of its
own (Sinope-XCOR specification, section 6.1). Its lead over the mean
``clk_core`` register arrival must stay between 0.5 and 0.9 ns at the slow
corner and at least 0.27 ns at the fast corner. The leads of revision A and
the margin left inside that window are listed below (``make clock-report``
on run 29's final database, each corner on its own parasitics). Revision B
keeps revision A's tree, and its ``u_acc_re`` pins lead by 0.279 ns
(``A_CLK``) and 0.278 ns (``B_CLK``) at the fast corner.

=============  ========  ===========  =============  ===========  =============
Macro          Pin       Slow (ns)    Slow margin    Fast (ns)    Fast margin
=============  ========  ===========  =============  ===========  =============
``u_bs0``      A_CLK     0.796        0.104          0.354        0.084
``u_bs1``      A_CLK     0.692        0.192          0.285        0.015
``u_bs2``      A_CLK     0.647        0.147          0.320        0.050
``u_bs3``      A_CLK     0.648        0.148          0.321        0.051
``u_fft0``     A_CLK     0.856        0.044          0.335        0.065
``u_fft0``     B_CLK     0.856        0.044          0.335        0.065
``u_fft1``     A_CLK     0.865        0.035          0.340        0.070
``u_fft1``     B_CLK     0.865        0.035          0.340        0.070
``u_acc_re``   A_CLK     0.735        0.165          0.278        0.008
``u_acc_re``   B_CLK     0.734        0.166          0.278        0.008
``u_acc_im``   A_CLK     0.622        0.122          0.286        0.016
``u_acc_im``   B_CLK     0.621        0.121          0.286        0.016
=============  ========  ===========  =============  ===========  =============

The fast-corner margins of ``u_acc_re`` (8 ps), ``u_bs1`` (15 ps) and
``u_acc_im`` (16 ps) are the smallest. The leads are measured inside the
block, from the clock pin, so they do not depend on the chip's tree. They
change if the block's clock tree, its parasitics or the macro clock branches
change, and a later ECO on revision A or B must keep them inside the window.
The compact derivative keeps every lead at least 20 ps inside its window at
both corners (section 12).

12 Compact derivative
=====================

The compact derivative ``xcor_compact`` is revision A's function in a
smaller die (Sinope-XCOR specification, section 14). Its pins, ports,
timing at the pins, clocks, resets, test modes and supplies are those of
sections 2 to 8, and its views are built like revision A's by ``make views
LEVEL=xcor_compact``. It is not a drop-in replacement for revision A, since
its size, pin coordinates and feed points differ. They are listed below.

=========================  =================================================
Item                       Derivative
=========================  =================================================
Die                        2,030.40 x 1,360.80 um (2,762,968 um2)
Core                       2,007.36 x 1,338.12 um (354 rows by 4,182 sites)
Supply pins                53 TopMetal1 straps, 5 um wide, every 37.8 um
=========================  =================================================

The pins keep their edges and order, and their centres span the ranges
below, measured along the edge from the lower left corner of the die. The
LEF view gives each pin's coordinates.

=======  ========  =====  ======================  ==========
Edge     Layer     Pins   Span (um)               Pitch (um)
=======  ========  =====  ======================  ==========
West     Metal3    52     1,159.62 to 1,347.78    3.69
North    Metal4    98     808.32 to 1,303.20      5.10
South    Metal4    18     819.84 to 1,291.68      27.76
=======  ========  =====  ======================  ==========

The static IR drop is computed with the TopMetal2 straps of section 7, at
the same pitch and offsets, which cross the derivative's straps at the feed
points below (``signoff/xcor_compact_power.toml``, written by ``make
feed-points LEVEL=xcor_compact``).

=====  ================  ================  ===========
Net    TopMetal1 straps  TopMetal2 straps  Feed points
=====  ================  ================  ===========
VDD    26                7                 182
VSS    27                7                 180
=====  ================  ================  ===========

The derivative's clock insertion delay of run 29 is listed below, as in
section 9, and its macro clock leads lie between 0.715 and 0.858 ns at the
slow corner and at 0.306 ns or more at the fast corner, each at least 36 ps
inside its window. Its status is SIGNOFF PASS (run 29, release 1.3).

============  ====================  ====================  ====================
Clock         Slow (ns)             Typical (ns)          Fast (ns)
============  ====================  ====================  ====================
``clk_core``  2.099 (1.849-2.368)   1.340 (1.183-1.536)   0.914 (0.810-1.062)
``clk_smp``   1.147 (1.052-1.176)   0.730 (0.667-0.752)   0.489 (0.454-0.505)
``hclk``      1.058 (1.048-1.078)   0.674 (0.668-0.684)   0.456 (0.449-0.469)
============  ====================  ====================  ====================
