.. ---------------------------------------------------------------------------
.. index.rst  Implementation runs of Sinope-XCOR
.. ---------------------------------------------------------------------------

=====================
Sinope-XCOR runs
=====================

1 Runs
======

Every run below went through synthesis, floorplan, power grid and
placement, at ``FFT_WIDTH`` 16 up to run 07 and 14 from run 08, timed at the slow corner (1.08 V, 125 C)
with 5% derates, 3% setup uncertainty and ideal clocks. Hold is measured
before the clock tree, so it shows the macro input hold that the early
macro clock is to remove. No run has been routed. Runs 05 to 07 were given
a trial global route without timing, whose overflow is shown, and router
violations are not available. Cell area excludes the macros (1,094,243 um2).

The table gives the stage that each run reached and its figures there.

=====  =====================  =========  ========  ========  ========  ==========  =====  =========  =====
Run    Change                 Stage      Setup     Setup     Hold      Overflow    DRC    Cell area  Util.
                                         WNS (ns)  TNS (ns)  WNS (ns)                      (um2)
=====  =====================  =========  ========  ========  ========  ==========  =====  =========  =====
01     grid and mouths        placement  n/a       n/a       n/a       not routed  n/a    n/a        n/a
02     first full RTL         placement  -1.904    -150.390  -0.634    not routed  n/a    883,537    0.590
03     second RTL             placement  -1.374    -616.248  -0.636    not routed  n/a    741,032    0.581
04     no scan enable budget  placement  -0.384    -0.764    -0.633    not routed  n/a    740,763    0.581
05     prefix adders          placement  -0.407    -5.449    -0.635    0 (trial)   n/a    752,165    0.578
06     density 0.70           placement  -0.364    -2.023    -0.640    0 (trial)   n/a    734,562    0.573
07     integrated top         placement  0.239     0.000     -0.641    0 (trial)   n/a    733,870    0.572
08     FFT_WIDTH 14           placement  -0.307    -0.307    -0.641    not routed  n/a    717,717    0.573
09     negation registered    placement  -0.658    -2.095    -0.642    not routed  n/a    725,941    0.573
10     carry-free magnitude   placement  -0.142    -0.426    -0.642    not routed  n/a    711,640    0.571
=====  =====================  =========  ========  ========  ========  ==========  =====  =========  =====

Run 01 placed a bring-up netlist with stand-in logic, so its figures are not
recorded. Run 07 is the integrated RTL with the settings of run 06. Run 10
is the current design, with a 400 um butterfly channel, and its worst path
is the first stage of the detector's power units at -0.142 ns.

2 Records
=========

The runs that decided something have a record of their own:

- ``r01_grid_and_mouths.rst``: rails joined from TopMetal1, Metal5 strap
  offset, channel mouths held by blocked rows, exact macro origins.
- ``r02_first_placement.rst``: multiplier stages behind the burst store
  word select.
- ``r03_scan_enable_budget.rst``: no clk_core budget on the test controls
  during placement (run 04 is its result).
- ``r05_prefix_adders.rst``: Kogge-Stone carry chains in synthesis.
- ``r08_fft_width.rst``: cell counts at ``FFT_WIDTH`` 14, 16 and 18, the
  choice of 14 and the butterfly channel of 400 um.
- ``r10_magnitude_and_channel.rst``: the combiner magnitude path, runs 08 to
  10.
- ``r06_place_density.rst``: global placement at a target density of 0.70.

The placed layout of run 10 is shown in ``r10_place.png``.

