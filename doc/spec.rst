.. ---------------------------------------------------------------------------
.. spec.rst  Sinope-XCOR block specification
.. ---------------------------------------------------------------------------

=====================================
Sinope-XCOR specification
=====================================

1 Design
========

Sinope-XCOR is the burst cross-correlator of a LEO satellite positioning
receiver. It captures a burst of 2,048 sample pairs from two channels and
transforms channel A once. For each Doppler hypothesis of a programmed grid it
then rotates channel B, transforms it in four blocks of 512 samples,
multiplies each B spectrum by the conjugate A spectrum, accumulates the four
products coherently and transforms the sum back. Each hypothesis reports its
correlation peak, the lag of the peak and the leading edge before it, and the
strongest hypothesis of the grid is kept for software.

The block ``xcor`` is flat and is built in IHP SG13G2 from standard cells and
eight SRAM macros. Software controls it through a 32-bit AHB-Lite slave with
one interrupt. The ports and registers are specified in the Sinope-XCOR
interface document and the signals between the units in the Sinope-XCOR
microarchitecture document. The targets come from the Sinope-XCOR
requirements. The main figures are listed below.

=========================  ================================================
Item                       Value
=========================  ================================================
Core clock ``clk_core``    118 MHz (8.474 ns)
Sample clock ``clk_smp``   40 MHz
AHB clock ``hclk``         50 MHz, all three clocks mutually asynchronous
Burst                      2,048 sample pairs of 12-bit I/Q per channel
Transform                  512 points, radix 2, block-scaled 16-bit I/Q
Hypothesis                 13,916 ``clk_core`` cycles at ``WINDOW`` 40,
                           limit 16,000
32-point grid              3.87 ms at ``WINDOW`` 40, limit 5 ms
SRAM macros                eight, 1.094 mm2
Core                       2,183.0 x 1,455.3 um, fixed (section 10.1)
Size                       about 41,000 logic cells and 4,700 scan flops
Timing corners             slow 1.08 V 125 C with 5% OCV, hold also fast
=========================  ================================================

2 Function
==========

The units are listed below in data-flow order. Every unit has its own clock
gate (``xcor_clock_gate``, test enable from ``scan_en``) whose enable is the
unit's busy or valid state.

==============  ====================================  ==========================
Unit            Module                                Clock
==============  ====================================  ==========================
Capture         ``xcor_capture``                      ``clk_smp``, ``clk_core``
Burst store     ``xcor_burst_store``                  ``clk_core``
Compensation    ``xcor_nco``, ``xcor_rotator``        ``clk_core``
FFT engine      ``xcor_fft``, ``xcor_fft_issue``,     ``clk_core``
                ``xcor_fft_butterfly``,
                ``xcor_fft_twiddle``
Combiner        ``xcor_combiner``                     ``clk_core``
Detector        ``xcor_detector``                     ``clk_core``
Sequencer       ``xcor_sequencer``                    ``clk_core``
Registers       ``xcor_regs``                         ``clk_core``
AHB bridge      ``xcor_ahb_bridge``                   ``hclk``, ``clk_core``
==============  ====================================  ==========================

Every kit cell that the RTL names sits behind one of these wrappers:
``xcor_sram_sp512x64``, ``xcor_sram_tp256x32``, ``xcor_sram_tp512x32``,
``xcor_clock_gate`` (``sg13g2_slgcp_1``), ``xcor_sync`` (two-stage
synchronizer) and ``xcor_reset_sync``.

2.1 Capture
-----------

The sample bus is registered right behind the pins on the rising edge of
``clk_smp``. Every valid sample pair enters an 8-entry asynchronous FIFO with
its start flag. The FIFO pointers are Gray coded. The core side frames bursts
on the start flag, sign-extends each component to 16 bits and writes sample n
of the burst to row n[8:0] of burst store macro n[10:9]. Framing and its
conflicts are specified in the Sinope-XCOR interface, section 2.

The FIFO drops a word when it is full. This cannot happen at the specified
clocks, because the core side takes one word per ``clk_core`` cycle and
118 MHz is well above the 40 MHz of the writes.

2.2 Burst store
---------------

Four single-port 512x64 macros hold one block of 512 samples each, channel A
in the upper half of the word and channel B in the lower half. The A pass
replaces every A sample by the A spectrum bin of the same index, written with
a bit mask that keeps the B half. The store therefore holds the B samples for
every hypothesis and the A spectra from the first hypothesis on. Read data
appears three cycles after the request.

The passes run one at a time, and the first and last stage of a pass never
overlap, so no two requesters address one macro in the same cycle. Ownership
of the store is given in section 7.

2.3 Compensation
----------------

The rotator multiplies every B sample by the conjugate of the phasor of a
second-order NCO. The phase, frequency and rate words are 32 bits and one
turn is 2^32. For hypothesis h the NCO starts at phase 0 on sample 0 of the
burst with frequency f and rate r, and each sample adds the frequency to the
phase and the rate to the frequency. Sample n of the burst is therefore
rotated by

.. math::

   \varphi(n) = n f + r \, n (n-1) / 2 \quad (\mathrm{mod}\ 2^{32})

The fused first stage of the transform takes samples n and n+256 of a block
in one butterfly, so the NCO keeps two states, one for each half of the
block. Both step once per butterfly after their phases are used. At the start
of each B pass the lower state takes the upper one and the upper one jumps
256 samples ahead in closed form:

.. math::

   \varphi' = \varphi + 256 f + 32640 \, r, \qquad f' = f + 256 r

The constant 32,640 is 256 x 255 / 2. The two states share one phase adder
and one frequency adder, which is possible because the sources are paced at
half rate. The phasor and the rotation are defined in section 4.2. For 12-bit
inputs every rotated component stays at or below 5,793 in magnitude, below
the 2^13 that the unscaled first transform stage requires. In the A pass the
same source path delivers the sign-extended channel A samples unchanged, with
no rotation and no gain.

2.4 FFT engine
--------------

One engine performs every transform. It is a 512-point radix-2 FFT with
decimation in frequency and nine stages, and it computes one butterfly per
cycle in place in two two-port 256x32 macros. The inverse uses the conjugate
twiddles and no 1/512 factor, since the exponent carries the scale. The
twiddle and multiplier operand width is the parameter ``FFT_WIDTH``, which
is 14. Trial synthesis at 14, 16 and 18 gave 41,282, 42,966 and 45,390 logic
cells (run 08), and 14 comes nearest the planned count.

The requirements plan about 32,000 standard cells. Trial synthesis at every
accepted width shows that about 41,000 logic cells at width 14 is the size
of the function as specified, since the rotator, combiner and detector
alone are larger than the plan allowed for. The planned count is therefore
corrected to about 41,000 logic cells, buffers and tie cells aside. No
function was cut and no logic added to reach a count. The memory word
stays 16-bit I/Q at every setting, so throughput does not depend on it. The
arithmetic of a stage is defined in section 4.1.

Stage 1 is fused with the source and stage 9 with the sink, so neither the
input nor the output of a pass takes an extra trip through the FFT memory.
The sources and sinks of the three pass kinds are listed below. Half rate is
one butterfly every other cycle, set by the single burst store port and by
the combiner's one accumulation per cycle.

=========  ======================================  =================================
Pass       Stage 1 source                          Stage 9 sink
=========  ======================================  =================================
A forward  burst store A half, half rate           A bins into the burst store A
                                                   half by bit mask, half rate
B forward  burst store B half through the          combiner, half rate
           rotator, half rate
Inverse    both accumulators through the           detector and FFT memory, full
           normalizer, two bins per cycle          rate
=========  ======================================  =================================

A butterfly passes through eight pipeline cycles from issue to write, listed
below. This is the read-to-write latency of 8. A stage 1 butterfly spends
five more cycles waiting for its source data, which arrive seven cycles after
the request.

=====  =========  ==========================================================
Cycle  Step       Work
=====  =========  ==========================================================
0      issue      addresses, bank swap and twiddle index formed, issue or
                  hold decided
1      address    read address and enable registered at the macro port A
2      macro      read access, DOUT captured by the flops at the pins
3      pre-add    input scaling, sum and difference
4      multiply   first half of the twiddle product
5      multiply   second half and rounding constant
6      round      output rounding and bypass select
7      write      write on port B or sink output
=====  =========  ==========================================================

The stage 1 butterfly of an A or B pass takes its source path through the
burst store and the rotator, listed below. The rotator registers the selected
sample, and its word select uses its own registered copies of ``pass_block``
and the pass kind. The word select from the burst store capture flops and the
complex multiplier are therefore in different cycles. The sample of row n+256
follows one cycle behind that of row n. The inverse source reads both
accumulators three cycles after the request, so that its data arrive in the
same cycle.

=====  =========  ==========================================================
Cycle  Step       Work
=====  =========  ==========================================================
0      issue      as above
1      request    ``src_req``, read of row n sent to the burst store
2      macro      read access of row n, row n+256 requested
3      capture    DOUT of row n captured by the flops at the pins
4      select     block and half selected into the sample register
5      multiply   Booth rows and carry-save sums of the rotation
6      add        rotated sample n held
7      output     rotated samples n and n+256 registered as the source
8      pre-add    ``src_valid``, then cycles 3 to 7 above with the write
                  at cycle 12
=====  =========  ==========================================================

Butterflies within a stage never depend on each other, so the engine holds
only at stage boundaries. The first butterfly of a stage depends on every
write of the stage before, because its shift is set by all of them, so it
waits until the last of those writes has landed. A hold stops every
issue-side register in the same cycle: the butterfly and stage counters, the
twiddle address, the pass state and the valid bit entering the pipeline.
Butterflies already issued always drain. The macros may be read while held,
because the valid bit and not the read enable carries the decision. The hold
is the OR of four registered terms:

- the wait after the last butterfly of a stage, 11 cycles after stage 1 and
  6 cycles after stages 2 to 8.
- the pacing of the fused stages of the A and B passes, which holds the
  cycle after every issue.
- ``comb_busy`` as registered in the cycle before, for the first inverse
  butterfly only. It keeps the inverse pass from reading the accumulators
  before the last accumulator write and the bit length of the sums are
  done.
- ``seq_stop`` from the sequencer, raised by an abort and in revision B by
  early exit.

Source requests are sent only for a butterfly that issues, so no source is
read for a held one and no accumulator read meets a write on port B.

The reference model is cycle-accurate for issue and hold, and the issue and
hold trace of the RTL must match it cycle for cycle across the full
regression, including the two-hypothesis workload. Every cycle added to the
read-to-write latency costs one bubble at each of the 40 stage boundaries of
a hypothesis.

2.5 Combiner
------------

For each stage-9 butterfly of a B pass the combiner reads the two A bins of
the same index from the burst store, multiplies each B bin by the conjugate
of its A bin into 33-bit real and imaginary products, aligns them (section
4.3) and adds them by read-modify-write into the 32-bit sums of ``u_acc_re``
and ``u_acc_im``, one bin per cycle. Block 0 starts a new sum. During block 3
the combiner keeps the bit length of the largest component magnitude of the
sums it writes, which sets the normalization of the inverse pass. The OR of
the magnitudes serves for this, since it has the same bit length as their
maximum. The combiner stays busy (``comb_busy``) until its last write of a
pass and this bit length are done, 12 cycles after the last sink output.

2.6 Inverse transform and detector
----------------------------------

The inverse pass reads bins n and n+256 of both accumulators in one cycle,
normalizes them below 2^13 and transforms them at full rate. The detector
takes both outputs of every stage-9 butterfly, forms the power I^2 + Q^2 and
keeps the peak and its lag. The outputs arrive in butterfly order, m = 0 to
255, with the output at lag bitrev9(2m) before the one at bitrev9(2m) + 256.
Only a strictly greater power replaces the peak, so the first in this order
wins a tie. The peak is reported as a mantissa with its MSB at bit 31 and a
signed exponent, so that hypotheses scaled differently compare correctly. The
detector also forms an 8-bit peak code, monotonic in the peak power, which
revision B compares with the early-exit threshold. Both are defined in
section 4.4.

The leading-edge rule follows the UWB localization dissertation, section
9.3, which sets the threshold at a fraction of the peak and takes the leading
edge as the earliest sample before the peak that reaches it. The threshold is
(P x ``FRACTION``) >> 8, where P is the peak power as the detector holds it.
The edge is the earliest sample, in time order, from the peak lag minus
``WINDOW`` up to the peak lag (circular modulo 512) whose power is at least
the threshold.
The peak itself always qualifies. Note that the dissertation's threshold of
a quarter of the peak magnitude is ``FRACTION`` = 16 here, because the
detector compares power.

The search reads two time samples per cycle from the FFT memory while no
pass runs. It takes (``WINDOW`` + 1) / 2 + 10 cycles, rounded down, from
``det_search_start`` to ``det_search_done`` whatever the data, which is
at most 138 cycles.

2.7 Sequencer and Doppler grid
------------------------------

A search runs when ``CTRL.START`` is written while the burst store holds
samples or spectra (Sinope-XCOR interface, section 4.2). From samples the
sequencer first runs the A passes of blocks 0 to 3 and keeps the four A
exponents. From spectra it goes straight to the hypotheses. Hypothesis h
uses

.. math::

   f_h = \mathrm{DOPPLER\_START} + h \cdot \mathrm{DOPPLER\_STEP}, \qquad
   r_h = \mathrm{RATE\_START} + h \cdot \mathrm{RATE\_STEP} \quad (\mathrm{mod}\ 2^{32})

both formed by accumulation. For each hypothesis the sequencer loads the NCO,
runs the B passes of blocks 0 to 3, the inverse pass and the leading-edge
search, then loads the ``LAST_*`` registers and sets ``HYP_DONE``. Every step
starts one cycle after the event that ends the step before, and the cycle
relations are given in the Sinope-XCOR microarchitecture, section 5. The
first hypothesis of a search always enters ``BEST_*``, and a later one
replaces it when its exponent, compared as a signed number, is larger, or when the exponents are equal and its mantissa is
larger. A tie keeps the earlier hypothesis. ``SEARCH_DONE`` is set after the
last hypothesis.

An abort sets the stop flop in the next cycle, and the flop drives
``seq_stop``. Issue stops at once, the butterflies in flight drain, and a
pass that is still issuing ends 12 cycles after the first cycle of
``seq_stop``. Every pass start, NCO load or search start that would follow
the stop is dropped, and the sequencer ends the search with ``ABORTED`` and
``SEARCH_DONE``. A
hypothesis whose leading-edge search ends after the stop is not recorded in
``LAST_*`` or ``BEST_*`` and does not set ``HYP_DONE``. When an abort cuts
the A passes short, ``A_EXPONENT`` of the blocks that were not transformed is
not defined.

3 Memories
==========

The eight macros, their words and the use of their ports are listed below.
The word formats are defined in the Sinope-XCOR microarchitecture, section 2.

==========================  ==================================  ================================  ===================================
Instances                   Macro                               Word                              Port use
==========================  ==================================  ================================  ===================================
``u_bs0`` to ``u_bs3``      RM_IHPSG13_1P_512x64_c2_bm_bist     [63:32] A sample, then A bin,     one port: capture write, A sample
                                                                [31:0] B sample                   read, A bin write by mask, B sample
                                                                                                  read, A bin read by the combiner
``u_fft0``, ``u_fft1``      RM_IHPSG13_2P_256x32_c2_bm_bist     16-bit I and Q                    port A read (engine, detector),
                                                                                                  port B write
``u_acc_re``, ``u_acc_im``  RM_IHPSG13_2P_512x32_c2_bm_bist     32-bit real or imaginary sum of   accumulation: A read, B write.
                                                                bin k at row k                    Inverse load: A and B read
==========================  ==================================  ================================  ===================================

In the FFT memory, element i of the 9-bit index space lies in bank
parity(i) at row i[8:1]. The two operands of a butterfly differ in exactly
one index bit, so they always lie in different banks and are read in one
cycle. During the inverse load, port A of each accumulator reads bin n and
port B reads bin n+256.

The SRAM wrappers tie the ``*_DLY`` inputs to 1 and hold the BIST inputs
inactive. Every DOUT bit is captured by a flop next to its pin with no logic
in between, and every macro input is driven from a flop through at most a
small mux (section 12).

4 Arithmetic and exponents
==========================

Every scaled quantity is a mantissa times a power of two. A right shift by s
adds s to the exponent. Right shifts are arithmetic and round toward minus
infinity. Where a result is rounded, half of its last kept bit is added
before the shift, which rounds half up. The rules below are bit-exact, and
the reference model follows them.

4.1 Transform stage
-------------------

Each stage s = 2 to 9 scales its inputs by shift[s]. The shift is 0 when
M < 2^13, 1 when M < 2^14 and 2 otherwise, where M is the largest output
component magnitude written by stage s-1 (a component of -8192 counts as
8192). Stage 1 uses shift 0, because every source delivers components below
2^13. The pass exponent is the sum of shift[2..9] and lies between 0 and 16.

Butterfly b (0 to 255) of stage s pairs the memory indices i0 and
i0 + 2^(9-s), where i0 is b with a zero inserted at bit 9-s. Its twiddle
index is k = (b mod 2^(9-s)) x 2^(s-1), taken modulo 256. After stage 9,
memory index i holds bin bitrev9(i), the 9-bit reversal of i.

The butterfly computes its two outputs as listed below, with W =
``FFT_WIDTH``. Each step applies to the I and Q components alike, and the
products are complex.

===================  ========================================================
Step                 Operation
===================  ========================================================
Input scaling        a = x0 << (2 - shift), b = x1 << (2 - shift), 18 bits
Pre-add              sum = a + b, diff = a - b, 18 bits
Upper output         y0 = (sum + 2) >> 2
Multiplier input     d = diff >> (18 - W)
Product, forward     P = d x (cos - j sin), so P_I = d_I cos + d_Q sin and
                     P_Q = d_Q cos - d_I sin
Product, inverse     P = d x (cos + j sin), so P_I = d_I cos - d_Q sin and
                     P_Q = d_Q cos + d_I sin
Lower output         y1 = (P + 2^(2W-18)) >> (2W - 17)
Twiddle index 0      y1 = (diff + 2) >> 2, bypassing the multiplier
===================  ========================================================

The outputs are 16-bit, and the shift rule keeps them in range. The twiddles
come from an 18-bit quarter wave with 129 entries,

.. math::

   T_{18}[k] = \lfloor 2^{17} \cos(2 \pi k / 512) + 1/2 \rfloor, \qquad k = 0 \ldots 128

which is rounded to W bits and clamped:

.. math::

   T[k] = \min\left( (T_{18}[k] + 2^{17-W}) \gg (18 - W), \; 2^{W-1} - 1 \right)

At W = 18 the rounding step is left out. The clamp only affects k = 0, which
reaches the multiplier as the sine of index 128. Twiddle index k gives
(cos, sin) = (T[k], T[128-k]) for k up to 128 and (-T[256-k], T[k-128])
above.

4.2 Phasor and rotation
-----------------------

The phasor of a phase word is formed from its top 18 bits p = phase[31:14],
taken at the middle of the last bit. The octant is o = p[17:15] and the
position is u = p[14:0], replaced by its ones' complement in the odd
octants. Because of the half-bit offset this folds the angle into the first
octant without error. The row i = u[14:9] addresses a 64-row table, and the
fine bits u[8:0] give the odd offset d = 2 u[8:0] - 511 from the centre of
the row. The columns of the table are listed below, with the row centre
a_i = (i + 0.5) pi / 256.

======  =============================================  =======================
Column  Entry i                                        Use
======  =============================================  =======================
C       round(32767 cos a_i)                           base value
S       round(32767 sin a_i)                           base value
C'      round(32767 x 16 x (pi / 256) x cos a_i)       slope
S'      round(32767 x 16 x (pi / 256) x sin a_i)       slope
======  =============================================  =======================

Each output is its base value B with the octant sign plus a rounded
first-order correction from the slope term M:

.. math::

   \cos = \sigma_c B_c + ((\sigma_c M_c d + 2^{13}) \gg 14), \qquad
   \sin = \sigma_s B_s + ((\sigma_s M_s d + 2^{13}) \gg 14)

The sign is applied to the offset, which is exact because d is odd, and not
to the rounded sum. The selection by octant is listed below.

=======  ======  =======  ======  =======  ==========  ==========
Octant   B_c     M_c      B_s     M_s      sigma_c     sigma_s
=======  ======  =======  ======  =======  ==========  ==========
0        C[i]    -S'[i]   S[i]    C'[i]    +1          +1
1        S[i]    C'[i]    C[i]    -S'[i]   +1          +1
2        S[i]    C'[i]    C[i]    -S'[i]   -1          +1
3        C[i]    -S'[i]   S[i]    C'[i]    -1          +1
4        C[i]    -S'[i]   S[i]    C'[i]    -1          -1
5        S[i]    C'[i]    C[i]    -S'[i]   -1          -1
6        S[i]    C'[i]    C[i]    -S'[i]   +1          -1
7        C[i]    -S'[i]   S[i]    C'[i]    +1          -1
=======  ======  =======  ======  =======  ==========  ==========

The worst phasor error is -85 dB against the amplitude of 32767, and the
spurs stay at or below -94 dBc.

The rotator forms B times the conjugate phasor and rounds after a shift by
14, a gain of 2:

.. math::

   I' = (I \cos + Q \sin + 2^{13}) \gg 14, \qquad
   Q' = (Q \cos - I \sin + 2^{13}) \gg 14

4.3 Exponents along the path
----------------------------

The exponent of a result is the sum of every shift along the path. The steps
are listed below, with e_A[b] and e_B[b] the pass exponents of the A and B
passes of block b and e_I that of the inverse pass.

================  ===============================================  ===========================================
Step              Operation                                        Exponent after the step
================  ===============================================  ===========================================
A pass            block scaling, kept per block (``A_EXPONENT``)   e_A[b]
B pass            block scaling                                    e_B[b]
Product           B bin times conjugate A bin, 33 bits             e_A[b] + e_B[b]
Guard shift       right by 3                                       e_b = e_A[b] + e_B[b] + 3
Alignment         block 0 is written as it is. Later blocks shift  E = e_0 after block 0,
                  the running sum or the product, whichever has    then E = max(E, e_b)
                  the smaller exponent, right to the larger one,
                  by at most 31
Normalization     shift by L - 13, where L is the bit length of    E_n = E + L - 13
                  the largest sum component magnitude (negative
                  means a left shift)
Inverse pass      block scaling                                    E_t = E_n + e_I
Peak power        I^2 + Q^2 with its MSB at bit p, mantissa        ``EXP`` = 2 E_t + p
                  shifted up to bit 31
================  ===============================================  ===========================================

The guard shift is needed because the corner bin (-32768, -32768) gives a
product component of 2^31 and four coherent full-scale blocks reach 2^33.
After the shift four such blocks stay within 2^30, so a sum never wraps. A
normalized component of -8192 is raised to -8191, so every inverse input
stays below 2^13 in magnitude. When every sum is zero, L is 0.

4.4 Peak and peak code
----------------------

The peak power is ``MANT`` x 2^(``EXP`` - 31). A zero peak power reports
``MANT`` = 0 and ``EXP`` = -32768 (0x8000). The 8-bit peak code holds six
exponent bits above an offset of 32 and the two mantissa bits after the
leading one:

.. math::

   \mathrm{CODE} = 4 \, (\mathrm{EXP} - 32) + \mathrm{MANT}[30:29]

The code is 0 for a zero peak power and for ``EXP`` below 32, and 255 for
``EXP`` above 95.

5 Schedule and cycle budget
===========================

The engine runs one pass at a time, and the sequencer starts each step one
cycle after the step before has ended. The cycles of an unhindered pass,
counted from its ``pass_start``, are listed below. The A and B passes have
the same timing.

============================  ==========  ==========
Event                         A or B      Inverse
============================  ==========  ==========
First stage 1 issue           1           1
Last stage 1 issue            511         256
First stage 2 issue           523         268
First stage 9 issue           2,357       2,102
Last stage 9 issue            2,867       2,357
``pass_done``                 2,876       2,366
Next step starts              2,877       2,367
============================  ==========  ==========

The fused stages of the A and B passes issue every other cycle and span 511
cycles each, and the seven inner stages take 256 cycles each. The stage
gaps of section 2.4 (12 cycles from the last issue of stage 1 to the first
of stage 2, 7 between later stages) and the 9 cycles from the last issue to
``pass_done`` make up the rest.

In a hypothesis the first inverse butterfly also waits for the combiner. The
last sink output of block 3 comes 2,874 cycles after its ``pass_start``, and
``comb_busy`` falls 12 cycles later. The first inverse issue is therefore the
10th cycle of the inverse pass instead of the first, and the pass takes 2,375
cycles. The steps of one hypothesis are listed below.

======================================  ==============================
Step                                    Cycles
======================================  ==============================
``hyp_load`` to first ``pass_start``    1
Four B passes                           4 x 2,877 = 11,508
Inverse pass to ``pass_done``           2,375
To ``det_search_start``                 1
Leading-edge search                     (``WINDOW`` + 1) / 2 + 10,
                                        30 at ``WINDOW`` 40
To ``hyp_done``                         1
Hypothesis                              13,916 at ``WINDOW`` 40,
                                        14,024 at ``WINDOW`` 255
======================================  ==============================

A hypothesis is counted from its ``hyp_load`` cycle to its ``hyp_done``
cycle (``CYCLES_HYP``). A search from samples is accepted in cycle 0, runs
its four A passes from cycle 1 and loads the first hypothesis in cycle
1 + 4 x 2,877 = 11,509 (``CYCLES_REF``). A search from spectra loads it in
cycle 1. A 32-point grid from samples then takes

.. math::

   11{,}509 + 32 \times 13{,}916 = 456{,}821 \ \text{cycles}

or 3.87 ms at 118 MHz, against 5 ms (590,000 cycles). At ``WINDOW`` 255 it
takes 460,277 cycles (3.90 ms), and at the hypothesis limit of 16,000 cycles
523,509 cycles (4.44 ms). The reference model gives ``CYCLES_REF`` 11,509 and
``CYCLES_HYP`` 13,916 for a two-hypothesis search at ``WINDOW`` 40, and an RTL
trace run gave the same figures.

The workload run of the testbench captures one burst, searches a grid of two
hypotheses and prints ``FIGURE hypothesis_cycles`` (the largest cycles of
one hypothesis) and ``FIGURE reference_cycles`` (from the search start to the
first hypothesis start). Sign-off requires reference_cycles + 32 x
hypothesis_cycles to stay within 590,000.

6 Clocks and crossings
======================

The three clocks are mutually asynchronous. Their periods are listed below.
Setup uncertainty is 3% of each period and hold uncertainty is 50 ps.

============  ============  ==========  =================  ===========================
Clock         ``func``      ``shift``   Setup uncertainty  Logic
============  ============  ==========  =================  ===========================
``clk_core``  8.474 ns      40 ns       0.254 ns           every unit, core side of
                                                           capture and bridge
``clk_smp``   25 ns         40 ns       0.75 ns            sample registers, FIFO
                                                           write side
``hclk``      20 ns         40 ns       0.6 ns             bus side of the bridge,
                                                           ``irq``
============  ============  ==========  =================  ===========================

The crossings are listed below. Each is bounded by a maximum delay of the
shorter of the source and destination periods, measured without clock
latency, and has no hold check. A Gray pointer can step on consecutive
source edges, so the spread between its bits must stay within one source
period, or the destination could sample a code that is neither of two
successive values. Held data is bounded the same way against its toggle, so
it settles before its qualifier arrives, which takes at least two
destination periods through the synchronizer.

=============================================  ============  ============  ==========================  =========
Signal                                         From          To            Scheme                      Bound
=============================================  ============  ============  ==========================  =========
Capture FIFO write pointer (Gray)              ``clk_smp``   ``clk_core``  three-stage synchronizer    8.474 ns
Capture FIFO read pointer (Gray)               ``clk_core``  ``clk_smp``   three-stage synchronizer    8.474 ns
Capture FIFO words                             ``clk_smp``   ``clk_core``  qualified by the            8.474 ns
                                                                           synchronized write pointer
Bridge request toggle, address and write data  ``hclk``      ``clk_core``  three-stage toggle          8.474 ns
                                                                           synchronizer, data
                                                                           qualified
Bridge acknowledge toggle, read data           ``clk_core``  ``hclk``      three-stage toggle          8.474 ns
                                                                           synchronizer, data
                                                                           qualified
Interrupt level                                ``clk_core``  ``hclk``      two-stage synchronizer      8.474 ns
``rst_core_n``                                 port          ``hclk``,     reset flag: catch and       8.474 ns
                                                             ``clk_smp``   two-stage synchronizer
``rst_smp_n``                                  port          ``clk_core``  reset flag                  8.474 ns
``hresetn``                                    ``hclk``      ``clk_core``  reset flag                  19.474 ns
                                               port                                                    from the
                                                                                                       port
=============================================  ============  ============  ==========================  =========

No combinational logic lies between a launching flop and the first stage of
a synchronizer, and no two synchronizers are chained. The pointers and
toggles take one stage more than the reset flags, so that a pointer or
toggle changed by a reset never arrives before the flag that clears the
state it feeds (section 8).

6.1 Clock trees
---------------

Each clock gets its own tree, with the unit clock gates as branch points.
Liberty's fanout limit of 8 also binds the clock nets, so the leaves drive
at most 8 sinks within 60 um. The tree buffers are ``sg13g2_buf_4`` to
``sg13g2_buf_16``.

The macros block Metal1 to Metal4, so a net between two channels of one
tower is routed round through the middle column. A unit clock gate whose
registers lie in more than one channel is therefore cloned before the tree
is built, one gate for each channel, placed among its registers. Each tree
then stays in its channel and is entered through the mouth. The clones share
the gate's enable and test enable, so the unit still has one gating
condition.

The macro clock pins are held out of the ``clk_core`` tree while it is
built. Each macro then gets a buffer of its own beside its clock pins, fed
from the tree net that brings its arrival nearest 0.7 ns ahead of the mean
register arrival at the slow corner. The offset comes from the macro input
hold derived in section 12. It is measured at every corner by ``make
clock-report``, on that corner's extracted capacitance as sign-off scales
it, and held between 0.5 and 0.9 ns at the slow corner and above 0.27 ns at
the fast corner. Eight tree nets are tried for each macro
buffer. Global route then measures each lead on the routed estimate and puts
delay buffers in front of a macro that leads by more than 0.85 ns. That
estimate differs from the routed leads by up to 0.2 ns, which is as wide as
the band that both targets leave, so the leads are trimmed once more after
routing. The timing ECO stage runs the clock report of the slow and fast
corners on a copy of the routed database, on nominal capacitance, and moves
each macro whose slow lead is over 0.88 ns or whose fast lead is under
0.27 ns, by a delay cell, a clock buffer size, one delay cell less or
another tree net, and measures again after the reroute. In run 29 the leads
are 0.62 to 0.87 ns at the slow corner and 0.278 to 0.354 ns at the fast
corner, and sign-off hold passes at every corner. ``u_acc_re`` keeps the
least margin, because its branch has more wire and less cell delay than the
others, so its fast lead falls furthest from the slow one.

7 Burst store ownership
=======================

The burst store has one owner at a time, shown in ``STATUS.OWNER``. The
states and their transitions are listed below. Capture writes only while no
search runs, and a captured burst that has not been searched is never
overwritten.

==============  =====  ===================================================
State           Code   Entered and left
==============  =====  ===================================================
empty           0      after reset, after a lost capture, after an abort
                       before the A spectra are complete and after
                       ``CTRL.RELEASE``. A burst start moves it to
                       capturing
capturing       1      a burst start. The 2,048th sample moves it to
                       samples and sets ``CAPTURED``. A further burst start
                       restarts the capture at sample 0
samples         2      a completed capture. A search start runs the A
                       passes and moves it to spectra. A burst start is
                       dropped with ``OVERRUN``. ``CTRL.RELEASE`` empties it
spectra         3      the end of the A pass of block 3. A search start
                       skips the A passes. A burst start with no search
                       running replaces the spectra and moves it to
                       capturing. ``CTRL.RELEASE`` empties it
==============  =====  ===================================================

A search start is accepted only in the samples and spectra states with no
search running. Any other ``CTRL.START`` sets ``START_REJECTED`` and starts
nothing, so software always learns whether its search began. A burst start
during a search is dropped, sets ``OVERRUN`` and leaves the store
untouched. When a burst start reaches the core in the cycle of an accepted
search start, the search wins and the burst is dropped with ``OVERRUN``.
A burst start in the cycle of a release with samples stored is dropped with
``OVERRUN``, and the store becomes empty.

The owner becomes samples and ``CAPTURED`` is set when the write of the last
sample is issued, two cycles before it lands in the macro. A search started
at once reads the store later than that. An abort before the end of the A
pass of block 3 returns the owner to empty when ``BUSY`` falls, because the
A half of the store may then hold samples and bins mixed. The owner changes
one cycle after ``BUSY`` falls. A START reaches the sequencer one cycle after
the register write that carries it, so it always sees the owner already
empty and is rejected.

8 Resets
========

Each reset is asserted asynchronously and released through
``xcor_reset_sync`` in its own domain. The one exception is the bus side of
the bridge, whose bus-facing flops take ``hresetn`` directly. The fabric
releases ``hresetn`` on an ``hclk`` edge, and its recovery and removal are
timed like any AHB input, so a transfer in the first cycle after the reset
is recorded.

A domain that keeps running never sees another domain's reset
asynchronously. It catches the reset in a reset flag (``xcor_reset_flag``: a
reset synchronizer set by the foreign reset, followed by a two-stage
synchronizer), and the flag clears the state that the two domains share on
the running domain's own edges. The flag rises on the second or third edge
after the foreign reset falls and stays up for two to four edges after the
reset rises. Each reset must therefore be held low for at least 100 ns, four
``clk_smp`` periods, so that every other domain sees it before it ends. The
pointers and toggles that cross between the domains take three stages, one
more than the flag, so a value changed by the reset never arrives before the
flag that clears the state it feeds. The bridge's holding registers are not
reset. The reset synchronizers and flags are listed below.

====================  ============  ================  ====================================
Instance              Clock         Input             Resets or clears
====================  ============  ================  ====================================
``u_rst_core``        ``clk_core``  ``rst_core_n``    every core unit and register, the
                                                      core side of capture and bridge,
                                                      owner, ``BURST_COUNT``
``u_rst_smp``         ``clk_smp``   ``rst_smp_n``     sample registers, FIFO write side
``u_rst_link_ahb``    ``hclk``      ``hresetn``       bridge handshake, bus side
(none)                ``hclk``      ``hresetn``       bus-facing flops of the bridge,
                                                      ``irq`` synchronizer
``u_ahb_reset_core``  ``clk_core``  ``hresetn``       flag: clears the bridge handshake,
                                                      core side
``u_smp_reset_core``  ``clk_core``  ``rst_smp_n``     flag: clears the FIFO read side and
                                                      the burst framing, sets
                                                      ``CAPTURE_LOST`` during a capture
``u_core_reset_ahb``  ``hclk``      ``rst_core_n``    flag: clears the bridge handshake,
                                                      bus side, and turns transfers into
                                                      ERROR
``u_core_reset_smp``  ``clk_smp``   ``rst_core_n``    flag: clears the FIFO write side and
                                                      drops samples
====================  ============  ================  ====================================

The outcome of a reset of one domain alone is listed below, consistent with
the Sinope-XCOR interface, sections 2.2 and 3.2.

==============  ==========================================  ===================================
Reset alone     While asserted                              After release
==============  ==========================================  ===================================
``rst_core_n``  Core registers take their reset values,     ERROR until the bridge sees the
                the owner is empty and a search or capture  core out of reset, at most 5
                in progress is lost. Capture drops samples  ``hclk`` cycles, then OKAY.
                once ``clk_smp`` sees the flag. The bridge  Samples in the first 4 ``clk_smp``
                answers ERROR once ``hclk`` sees the flag,  cycles are ignored, the fifth and
                within 3 cycles, including a transfer in    later are accepted
                its data phase, which then has no effect
``rst_smp_n``   Capture accepts nothing. Once the core      Samples in the first two
                sees the flag, within 3 cycles, a burst     ``clk_smp`` cycles are ignored,
                being captured ends with ``CAPTURE_LOST``,  the third and later are accepted
                the owner becomes empty and no later word
                is written. ``BURST_COUNT`` keeps the
                count reached. A search and register
                accesses go on
``hresetn``     The core keeps running. ``hreadyout`` is    A transfer in the first cycle is
                1, ``hresp`` OKAY, ``hrdata`` and ``irq``   accepted and waits at most 3 more
                0 at once. An access whose request reached  cycles than usual for the
                the core before the core saw the flag is    handshake
                performed in full, any other is dropped,
                and no register is ever partly written
==============  ==========================================  ===================================

In ``test_mode`` the reset synchronizers and flag catches are bypassed, so
the reset pins control every flop directly. Each domain then leaves its own
reset when its pin rises and sees another domain's reset begin and end within
two of its own clock edges, so samples are accepted from the first
``clk_smp`` edge after ``rst_smp_n`` rises and from the third after
``rst_core_n`` rises, and a transfer accepted from the third ``hclk`` edge
after ``rst_core_n`` rises is answered OKAY.

9 Test
======

The design has full scan. The test modes are listed below.

=========  ===========  =============  ============================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ============================================
``func``   0            0              8.474, 25 and 20 ns
``shift``  1            1              40 ns each (25 MHz)
=========  ===========  =============  ============================================

There is one chain group per clock domain and no chain crosses a domain, so
no lockup latch is needed. The eight chains are listed below.

======  ============  =====================================  ===================
Chains  Domain        Ports                                  Length
======  ============  =====================================  ===================
6       ``clk_core``  ``scan_in[5:0]``, ``scan_out[5:0]``    balanced within 10%
1       ``clk_smp``   ``scan_in[6]``, ``scan_out[6]``        shorter
1       ``hclk``      ``scan_in[7]``, ``scan_out[7]``        shorter
======  ============  =====================================  ===================

The ``clk_smp`` and ``hclk`` chains are shorter than the core chains and do
not set the shift time. No chain ends on the first stage of a synchronizer.
The macros are not scanned. Synthesis maps every flop to a scan flop with
asynchronous reset and its scan enable on ``scan_en``. The scan ports are
declared in the RTL with ``scan_out`` tied low, and the chains are stitched
after global placement. Each domain's flops are ordered along a serpentine
over horizontal bands of 40 um and cut into equal parts, so that neighbours
in a chain are neighbours on the die. The chain lengths of run 22, with the
20 spare flops, are listed below.

======  ============  ==========  ============================
Chain   Domain        Flops       Shift cycles at 25 MHz
======  ============  ==========  ============================
0 to 5  ``clk_core``  696 or 697  697 (27.9 us)
6       ``clk_smp``   467         467
7       ``hclk``      107         107
======  ============  ==========  ============================

Each chain output leaves through a port buffer. A shift simulation through
every chain checks the stitched netlist.

10 Floorplan
============

10.1 Size
---------

The macros are the eight largest objects. Their sizes are listed below.

==========================  ==================  ================  =============
Instances                   Macro               Size (um)         Area (mm2)
==========================  ==================  ================  =============
``u_bs0`` to ``u_bs3``      1P 512x64           784.5 x 191.3     4 x 0.1501
``u_fft0``, ``u_fft1``      2P 256x32           702.8 x 137.0     2 x 0.0963
``u_acc_re``, ``u_acc_im``  2P 512x32           685.5 x 219.8     2 x 0.1507
Total                                                             1.094
==========================  ==================  ================  =============

Utilization counts cells plus macros over the core. The outline was set at
RTL freeze from the synthesized netlist of run 17, which already holds the
scan flops and tie cells: 56% starting utilization at 1.5:1, wider than
tall, rounded up to whole rows and sites. It is now fixed at a core of
2,183.04 x 1,455.30 um (4,548 sites by 385 rows) in a die of 2,206.08 x
1,477.98 um (3,260,544 um2, limit 3,261,000 um2). Utilization is measured
in every run, and later cells such as the spare clusters and repair buffers
raise it above 56%. The figures of run 10 at ``FFT_WIDTH`` 14, and those of
run 22, are listed below.

==============================  ======================  ======================
Figure                          Run 10                  Run 22
==============================  ======================  ======================
Cell area after synthesis       670,758 um2             681,217 um2
Core area                       (1.094 + 0.671) / 0.56  3.177 mm2, fixed
                                = 3.15 mm2
Core                            2,177.3 x 1,451.5 um    2,183.0 x 1,455.3 um
Die                             2,200.3 x 1,474.2 um    2,206.1 x 1,478.0 um
Cell area after placement       711,640 um2             722,456 um2
Cell area routed                n/a                     799,477 um2
Utilization                     0.571 (placed)          0.596 (routed)
==============================  ======================  ======================

The routed cell area holds the clock trees, the clock gate clones, the hold
and repair buffers and the antenna diodes, but no fill.

10.2 Macro placement
--------------------

The macros block Metal1 to Metal4 and only Metal5 crosses them, in one
direction, so a row of macros stops all vertical signal routing. Their pins
are on one edge. The macros are therefore stacked in two towers at the west
and east edges, with each pin edge facing a logic channel. The towers are
listed below from the south edge upward. Orientation R0 puts the pins down
and MX puts them up, and no other orientation is used. Channel widths are
measured between macro edges.

==========  ==================================  ===================================
Tower       Stack from south                    Size
==========  ==================================  ===================================
West        BS0 (MX), 180 um channel, BS1       784.5 um wide,
            (R0), BS2 (MX), 180 um channel,     4 x 191.3 + 2 x 180 = 1,125 um high
            BS3 (R0)
East        FFT0 (MX), 400 um channel, FFT1     702.8 um wide,
            (R0), ACC_RE (MX), 200 um channel,  2 x 137.0 + 2 x 219.8 + 400 + 200
            ACC_IM (R0)                         = 1,314 um high
==========  ==================================  ===================================

Each west channel holds the capture flops and write muxes of the two macros
that face it. Its nets can leave only through its mouth, on Metal3 and
Metal5, and at 130 um the mouths overflowed in global routing (run 11), so
the channels are 180 um. The accumulator channel was widened from 150 to
200 um for the same reason. The east 400 um channel holds the butterfly datapath and the
issue stage. The engine alone at ``FFT_WIDTH`` 18 takes 0.172 mm2 of cells
(run 08), which at 65% density needs 376 um of rows over the tower width,
so with the two 10 um halos the channel is 400 um. At the chosen width of 14
the engine fills 49% of those rows. The 200 um channel holds the accumulation.

The remaining 690 um between the towers holds the rotator and NCO by the
mouths of the burst store channels, the combiner multiply by the accumulator
channel and the detector between them. The band above the towers holds the
capture at its west end next to the sample pins, and the sequencer,
registers and AHB bridge under the AHB pins in the middle. Every macro has a
10 um halo, and partial placement blockages keep the cells under the channel
mouths below 70% density. The floorplan script finds the macros by master
name and derives every coordinate from the die size and the macro sizes.

10.3 Pins
---------

The pins are placed by edge as listed below. Pins on the west edge are on
Metal3, and pins on the north and south edges are on Metal2 or Metal4.

=======  ======================================================================
Edge     Ports
=======  ======================================================================
West     ``smp_*``, ``clk_smp``, ``rst_smp_n``, beside the capture
North    AHB-Lite ports, ``irq``, ``hclk``, ``hresetn``, ``clk_core``,
         ``rst_core_n``
South    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, between the
         towers
East     none
=======  ======================================================================

10.4 Antenna diodes
-------------------

Every macro input that logic drives has an antenna diode
(``sg13g2_antennanp``) on its net in the first row in front of its pin. The
macro's own wiring of an address pin reaches 41% of the cumulative ratio
limit of 200 before any routed metal. The router's antenna check does not
see the metal and gates inside the macros, and the kit's antenna deck
counts a driver for a net on every layer once any layer joins it, so a macro
input net routed over Metal4 and Metal5 can break the limit in the GDS while
both checks pass. A diode next to the pin joins the net on the lowest
layers, and the metal above no longer counts against the macro's gate. A
tied input needs no diode, because its tie cell stands beside the pin.

The diodes are placed before global routing. Global routing and the timing
ECO stage place them again for any input that their repairs have moved to a
net without one. The final summary counts the inputs with no diode within
40 um of the pin, where legalization may leave one a few microns further
away. The GDS of every level is checked with the kit's antenna deck changed
so that a diode or driver counts only from the layer that joins it
(``make antenna-strict``).

11 Power grid
=============

The grid uses the layers listed below. Signals use Metal1 to Metal5.

============  ===========  ==============================================
Layer         Direction    Use
============  ===========  ==============================================
Metal1        horizontal   standard cell rails
Metal5        horizontal   straps, and straps across the Metal4 power pins
                           of every macro
TopMetal1     vertical     straps, which are the block's ``VDD`` and
                           ``VSS`` pins
TopMetal2     none         not used, left to the chip
============  ===========  ==============================================

The macro pins ``VDD!`` and ``VDDARRAY!`` connect to ``VDD`` and ``VSS!``
to ``VSS``. Over the macro bodies Metal5 straps are left out where the
channels' horizontal buses need the tracks.

The static IR drop must stay within 3% per rail. It is computed with the
block fed only where the chip's TopMetal2 straps cross its TopMetal1 straps,
and not with every strap fed along its length. The TopMetal2 pitch assumed is
given with the release views (Sinope-XCOR integration notes, section 7).

12 Timing budgets
=================

The budgets to watch are listed below. All are at the slow corner unless
stated.

==============================  =============================================
Path or figure                  Budget
==============================  =============================================
FFT issue hold loop             single cycle, at least 0.5 ns setup slack
                                after routing
Macro DOUT to capture flop      about 1.0 ns, about 1.6 ns with the early
                                macro clock
Macro input hold                1.05 ns slow, 0.41 ns fast, met by the early
                                macro clock and not by buffers
``smp_*`` input to first flop   25 - 10 - 0.75 = 14.25 ns, flop directly
                                behind the pin
AHB inputs and outputs          20 - 11 - 0.6 = 8.4 ns, registered at the
                                pin side
Hypothesis                      16,000 cycles
Static IR drop                  3% per rail
Cells                           sign-off ceiling 64,000
==============================  =============================================

Each cycle the issue hold must reach every issue-side enable in the same
cycle. The hold is the OR of four flops, so it settles one gate level after
the clock and leaves the rest of the cycle to its fanout. The 0.5 ns of
slack is kept for the stop term of revision B.

The macro outputs are late. Their slow-corner clock-to-output is 5.25 to
5.39 ns (256x32), 6.42 to 6.56 ns (512x64) and 6.56 to 6.70 ns (512x32). The
DOUT margin of the slowest output of each macro is derived below with the
5% late derate and 0.254 ns of uncertainty.

======================================  =========  =========  =========
Step (ns)                               512x32     512x64     256x32
======================================  =========  =========  =========
Clock-to-output                         6.70       6.56       5.39
With 5% late derate                     7.04       6.89       5.66
Plus uncertainty                        7.29       7.14       5.91
Left in 8.474 ns                        1.19       1.33       2.56
Left with the macro clock 0.7 ns early  1.89       2.03       3.26
======================================  =========  =========  =========

The capture flop's setup and the wire to it come out of what is left, which
leaves about 1.0 ns on the 512x32 macros, and about 1.6 ns with the early
clock once the derate on the longer register branch is counted.

The macro inputs need 0.85 to 1.05 ns of hold at the slow corner and 0.34 to
0.41 ns at the fast corner, against a flop clock-to-output of about 0.4 ns
and 0.19 ns. Meeting that with delay cells would take about 770 of them.
Instead every macro clock pin is clocked early, on a branch of its own, by
about 0.7 ns at the slow corner (1.05 - 0.4 + 0.05) and at least 0.27 ns at
the fast corner (0.41 - 0.19 + 0.05), where 0.05 ns is the hold
uncertainty. This offset is a stated target of the clock
tree and is measured by the project's own script at every corner. The macro
inputs lose the same time on setup, so MEN and WEN setup (0.46 ns) is
rechecked with it.

13 Early exit in revision B
===========================

Revision B adds early exit as a functional ECO on the frozen revision A
database. It awaits the ground operator's acquisition qualification, so both
revisions are delivered. With early exit enabled, a hypothesis whose peak
code exceeds the programmed threshold ends the search. The register that
revision A reserves becomes the one listed below, and ``ID`` reads
0x58430002.

======  ==============  ====  =====  ===========================================
Offset  Name            Type  Reset  Fields
======  ==============  ====  =====  ===========================================
0x02C   ``EARLY_EXIT``  RW    0      [0] ENABLE, [15:8] THRESHOLD
======  ==============  ====  =====  ===========================================

13.1 Comparison and stop
------------------------

The comparison is made once the peak search and the leading-edge search of a
hypothesis have ended, in the cycle of ``det_search_done`` in which the
sequencer records the hypothesis. It takes the peak code that is loaded into
``LAST_CODE`` and the ``EARLY_EXIT`` value of that cycle. When ``ENABLE`` is
1 and the code is greater than ``THRESHOLD``, both unsigned, a stop flop is
set at the end of the cycle. It joins the issue hold through ``seq_stop``, so
issue stops the next cycle and no butterfly of a later hypothesis issues.
In normal operation the engine is already idle at that point, and the stop
only guarantees that no pass can follow. A ``THRESHOLD`` of 255 never exits.

The exiting hypothesis loads ``LAST_*``, enters ``BEST_*`` by the usual rule
and sets ``HYP_DONE``. The sequencer skips the remaining grid points and goes
straight to its end state, so ``SEARCH_DONE`` is set in the same cycle as
``HYP_DONE`` and ``BUSY`` falls one cycle later. ``STATUS.EARLY_EXIT`` reads
the stop flop, so it is 1 from the cycle after the comparison.
``STATUS.HYP_INDEX`` keeps the index of the exiting hypothesis, and
``CYCLES_REF`` and ``CYCLES_HYP`` cover the hypotheses that ran. A search
that exits on hypothesis h therefore has the cycles of a grid of h + 1
hypotheses (section 5). An exit on the last hypothesis of the grid sets
``STATUS.EARLY_EXIT`` as well, although nothing is left to skip.

When ``THRESHOLD`` is not changed during the search, every earlier
hypothesis had a code at or below it. The code rises with the peak power, so
the exiting hypothesis then has the largest peak so far and is the one kept
in ``BEST_*``.

The stop flop stays set after the search and is cleared by the next accepted
start, together with ``STATUS.EARLY_EXIT``. A rejected start leaves both
set. While the block is idle the stop holds nothing, because no pass is
issuing, and it is clear again before the first pass start of the next
search. The outcome of an abort, a reset or a register write that meets an
exit is given in the Sinope-XCOR interface, section 4.4.

13.2 Implementation
-------------------

The change is confined to the register block, the sequencer and the top
level. The signals it adds are listed below.

========================  ==================  ==================  ==========================
Signal                    From                To                  Function
========================  ==================  ==================  ==========================
``cfg_exit_enable``       ``xcor_regs``       ``xcor_sequencer``  ``EARLY_EXIT.ENABLE``
``cfg_exit_threshold``    ``xcor_regs``       ``xcor_sequencer``  ``EARLY_EXIT.THRESHOLD``
``early_exit``            ``xcor_sequencer``  ``xcor_regs``       stop flop, read as
                                                                  ``STATUS.EARLY_EXIT``
========================  ==================  ==================  ==========================

The nine register bits are written on the register block's gated clock like
the other configuration registers, but also while ``BUSY`` is 1. The stop
flop is on the sequencer's gated clock. Both gates are already enabled for
every register access and every search, so no clock gate is added. The
comparator is 8 bits wide. ``seq_stop`` becomes the OR of the abort stop and
the exit stop, one gate more on the hold network, which the 0.5 ns of setup
slack of section 12 is kept for. Synthesis of both revisions from the same
sources gave the figures below. The logic cells exclude buffers and ties,
and their difference also holds remapping elsewhere in the netlist.

===============================  ============  ============  ==========
Figure                           Revision A    Revision B    Change
===============================  ============  ============  ==========
Logic cells                      41,424        41,489        +65
Flops                            4,732         4,742         +10
===============================  ============  ============  ==========

The reference model has early exit as an option that is off for revision A.
The trace comparison of revision B (``make trace-revb``) also places every
comparison and the first cycle of the exit stop against the model.

The ECO keeps the clock tree, macro placement and pins as they are. At most
200 cells are added or moved, new flops join existing clock leaves and scan
chains, and the result is proved equivalent to the changed RTL. The RTL
change is a patch that the build applies to a copy, so the revision A
database is still rebuilt from its own sources. Revision B has its own
sign-off level (``xcor_eco``) with the same limits.

Revision A provides for the change in two ways. Spare-cell clusters of gates
and flops, with their inputs tied and their flops on the nearest clock leaf
and in a scan chain, are placed beside the registers, the sequencer, the
detector and the issue stage. The hold network keeps at least 0.5 ns of
setup slack at the slow corner, so that one more term fits in the cycle.

14 Compact derivative
=====================

The compact derivative ``xcor_compact`` is the same block in a smaller die,
for die cost. It has revision A's RTL, testbench, macros, clocks, modes,
ports, pin edges and every timing, power and test target of this
specification, and only its outline and utilization differ. It is a sign-off
level of its own (``signoff/xcor_compact.toml``, with the die goal of the
derivative's locked limits) and is built by ``make LEVEL=xcor_compact`` in
``build/xcor_compact``. Its flow settings are those of revision A, changed
stage by stage in ``flow/levels/xcor_compact.tcl``. The scripts are the
same, so every coordinate is still derived from the die and the macro sizes.
Revisions A and B are not changed by it.

14.1 Outline
------------

The towers keep the stacks of section 10.2, so they set the smallest core.
The east stack is the tallest: ``u_acc_im`` ends 1,327.3 um above the
core's south edge, so with its 10 um halo the core needs 1,337.3 um, which
is 354 rows (1,338.12 um). At 1.5:1 the core is then 2,007.2 um wide, which
is 4,182 sites (2,007.36 um). With the core margins of revision A the die is
2,030.40 x 1,360.80 um, or 2,762,968 um2. That is 1.3% below the die goal of
2,800,000 um2 and 15.3% below revision A's 3,260,544 um2. The outline was
chosen from placement and global-route trials of this outline and of the
largest one within the goal (``runs/r23_compact_trials.rst``). Both routed
globally without overflow, so the smallest was kept. The regions outside the
towers are compared below, measured between the tower halos over the full
core height.

===============================  ====================  ====================
Figure                           Revision A            Derivative
===============================  ====================  ====================
Core                             2,183.0 x 1,455.3 um  2,007.4 x 1,338.1 um
Die                              2,206.1 x 1,478.0 um  2,030.4 x 1,360.8 um
Die area                         3,260,544 um2         2,762,968 um2
Middle column width              675.4 um              499.7 um
North band over the west tower   309.0 um high         191.8 um high
Band over the east tower         118.0 um high         none (halo only)
Utilization at floorplan         0.559                 0.661
===============================  ====================  ====================

Utilization is planned at 66% at floorplan for the derivative. This is a
departure from the 56% starting utilization of this specification, made for
die cost, and the floorplan check holds each level to its own plan. The
middle column keeps no spare width. At a fixed 1.5:1 it widens only with the
die, by about 2,700 um2 of die per um, and the goal leaves about 13 um.
Trimming the 400 um butterfly channel would shorten the east stack but add
no vertical track, so it was not tried.

14.2 Pins and grid
------------------

The pins keep their edges and order (section 10.3), and their positions are
derived from the new die as in revision A. The spans are listed below, as
pin centres along the edge.

=======  ========  =====  ======================  =========
Edge     Layer     Pins   Span (um)               Pitch (um)
=======  ========  =====  ======================  =========
West     Metal3    52     1,159.62 to 1,347.78    3.69
North    Metal4    98     808.32 to 1,303.20      5.10
South    Metal4    18     819.84 to 1,291.68      27.76
=======  ========  =====  ======================  =========

The grid is that of section 11 at the same widths and pitches, with Metal1
rails, Metal5 and TopMetal1 straps and no TopMetal2. The block has 53
TopMetal1 straps. The static IR drop is computed with the same TopMetal2
feed pitch as revision A (Sinope-XCOR integration notes, section 7), which
gives 182 ``VDD`` and 180 ``VSS`` feed points.

14.3 Timing changes
-------------------

Two settings of the derivative differ from revision A's flow. Revision A's
worst setup path starts at ``u_combiner.delay_block[0][6]``, which hung on a
gate clone of six registers in a burst store channel and was clocked about
0.5 ns after the combiner's main tree in the first trial. In the derivative
a unit's region with fewer than 16 registers gets no gate clone of its own.
Each of its registers joins the region where most of its loads lie, among
those that keep a gate, or else the unit's main tree, which the capturing
registers share. The macro clock trim after routing keeps every lead 20 ps
inside its window at both corners (0.52 to 0.88 ns slow, at least 0.29 ns
fast), so that a small change at integration does not break it. It may move
a macro's branch to another tree net and add a delay cell in one step, and
it runs up to three rounds.

The burst store read multiplexer still sets the derivative's setup slack.
Its ``sg13g2_o21ai_1``, which has no stronger size, drives 112 fF out of the
west channel (``runs/r27_release.rst``). The slack was +0.197 ns in the
trial build and +0.278 ns in release 1.2, against revision A's +0.235 ns.
