.. ---------------------------------------------------------------------------
.. microarchitecture.rst  Sinope-XCOR unit interfaces and datapath formats
.. ---------------------------------------------------------------------------

=====================================
Sinope-XCOR microarchitecture
=====================================

1 Scope
=======

This document fixes the signals between the units of ``xcor``, the number
formats at each of them and the fixed latencies that the cycle model
depends on. Every unit runs on ``clk_core`` unless stated, resets with the
synchronized active-low ``rst_n`` of its domain, and contains its own
``xcor_clock_gate`` whose test enable is ``scan_en``. Pulses last one cycle.

2 Number formats
================

The following formats are used throughout.

=====================  ====================================================
Item                   Format
=====================  ====================================================
Complex word           ``{I[15:0], Q[15:0]}``, two's complement, I high
Burst store word       ``[63:32]`` channel A, ``[31:0]`` channel B, each a
                       complex word; samples are sign-extended from 12 bits
A spectrum bin         complex word in ``[63:32]`` at row k of macro b
FFT memory word        complex word; bank = parity of the 9-bit index,
                       row = index[8:1]
Accumulator word       32-bit two's complement, real in ``u_acc_re``,
                       imaginary in ``u_acc_im``, row = bin k
NCO phase, frequency   32-bit unsigned, one turn = 2^32
NCO rate               32-bit two's complement, added to the frequency
=====================  ====================================================

Every scaled quantity is a mantissa times two to the power of an exponent.
A right shift by s adds s to the exponent, a left shift subtracts it. Right
shifts are arithmetic and round toward minus infinity unless a unit states
otherwise.

3 Block scaling in the FFT
==========================

Each stage s = 2..9 shifts its inputs right by ``shift[s]`` in 0..2, chosen
from the largest output component magnitude M written by stage s-1
(``|-32768|`` counts as 32768): 0 when M < 2^13, 1 when M < 2^14, else 2.
Stage 1 inputs are never shifted, because every source delivers components
below 2^13 in magnitude. The pass exponent is the sum of ``shift[2..9]``.
The butterfly, twiddle rounding and the use of ``FFT_WIDTH`` are defined by
``model/fft.py``.

4 Passes and schedule
=====================

The sequencer runs one pass at a time on the FFT engine.

========  ===========  =====================================================
Kind      Code         Source (stage 1) and sink (stage 9)
========  ===========  =====================================================
A fwd     2'd0         Burst store A half, half rate; sink writes A bins to
                       the burst store A half, half rate
B fwd     2'd1         Burst store B half through the rotator, half rate;
                       sink feeds the combiner, half rate
Inverse   2'd2         Accumulators through the normalizer, full rate; sink
                       feeds the detector at full rate and the FFT memory
========  ===========  =====================================================

A search runs the A pass of blocks 0 to 3 unless the burst store already
holds spectra, then for each hypothesis h the B passes of blocks 0 to 3, the
inverse pass and the leading-edge search. A pass starts with
``pass_start`` and ends with ``pass_done`` once its last write has landed.

5 Fixed latencies
=================

The cycle model of issue and hold relies on these figures, in
``clk_core`` cycles. A unit must meet them exactly.

===============================  =====  ===================================
Path                             Value  From and to
===============================  =====  ===================================
Source latency                   6      ``src_req`` to ``src_valid``, every
                                        kind
Burst store read                 3      request cycle to data on
                                        ``bs_*_rdata``
Combiner drain                   n/a    ``comb_busy`` stays high from the
                                        first sink bin until the last
                                        accumulator write and the maximum
                                        are done
Leading-edge search              n/a    ``search_cycles(window)`` in
                                        ``model/detector.py``, independent
                                        of the data
===============================  =====  ===================================

6 Unit ports
============

6.1 Sequencer to registers
--------------------------

========================  ====  ==========================================
Signal                    Dir   Meaning
========================  ====  ==========================================
``cfg_grid_count[5:0]``   in    hypotheses per search, 0 runs one
``cfg_doppler_start``     in    32-bit frequency word of hypothesis 0
``cfg_doppler_step``      in    32-bit increment per hypothesis
``cfg_rate_start``        in    32-bit rate word of hypothesis 0
``cfg_rate_step``         in    32-bit increment per hypothesis
``cfg_fraction[7:0]``     in    leading-edge threshold, power x f/256
``cfg_window[7:0]``       in    samples searched before the peak
``search_start``          in    pulse, accepted only when idle and the
                                burst store holds samples or spectra
``search_abort``          in    pulse, stops issue and ends the search
``owner[1:0]``            in    burst store owner (0 empty, 1 capturing,
                                2 samples, 3 spectra)
``busy``                  out   high from an accepted start to the end
``spectra_valid``         out   pulse after the A pass of block 3
``hyp_done``              out   pulse after each hypothesis's result
``search_done``           out   pulse at the end of the search
``search_aborted``        out   level, last search ended by abort
``last_*``, ``best_*``    out   index[5:0], peak_mant[31:0],
                                peak_exp[15:0], peak_code[7:0],
                                peak_lag[8:0], edge_lag[8:0]
``ref_cycles[19:0]``      out   cycles from start to the first B pass
``hyp_cycles_max[15:0]``  out   largest cycles of one hypothesis
========================  ====  ==========================================

6.2 Pass control, broadcast by the sequencer
--------------------------------------------

``pass_start`` (pulse), ``pass_kind[1:0]``, ``pass_block[1:0]`` (held for the
pass), ``pass_done`` (pulse from ``xcor_fft``), ``pass_exponent[4:0]`` (from
``xcor_fft``, the sum of shifts, valid from the first butterfly of stage 9
until the next ``pass_start``), ``seq_stop`` (level, joins the issue hold),
``a_exponent[4:0]`` (the stored exponent of A block ``pass_block``).

6.3 FFT engine source and sink
------------------------------

==================================  ====  =====================================
Signal                              Dir   Meaning
==================================  ====  =====================================
``src_req``, ``src_index[7:0]``     out   pair n and n+256 of the block
``src_valid``                       in    six cycles after ``src_req``
``src_x0[31:0]``, ``src_x1[31:0]``  in    samples n and n+256 (kind A, B) or
                                          bins n and n+256 (inverse)
``snk_valid``                       out   one stage-9 butterfly
``snk_k0[8:0]``, ``snk_k1[8:0]``    out   natural indices, bit-reversed 2m
                                          and 2m+1
``snk_x0[31:0]``, ``snk_x1[31:0]``  out   complex outputs
``comb_busy``                       in    hold term before the first inverse
                                          butterfly
``det_rd_en``, ``det_rd_row0/1``    in    detector reads of bank 0 and 1
``det_rd_data0/1[31:0]``            out   two cycles after ``det_rd_en``
==================================  ====  =====================================

The engine writes A bins itself: ``bs_abin_wr``, ``bs_abin_block[1:0]``,
``bs_abin_addr[8:0]``, ``bs_abin_data[31:0]``, one bin per cycle.

6.4 Burst store requesters
--------------------------

Each requester drives its own request; the schedule never points two at one
macro in the same cycle. Read data of macro b appears on ``bs_rdata[b]``
three cycles after the request.

========================  ======================================================
Requester                 Signals
========================  ======================================================
Capture                   ``cap_wr``, ``cap_addr[10:0]``, ``cap_data[63:0]``
Rotator (A and B source)  ``rot_rd``, ``rot_block[1:0]``, ``rot_addr[8:0]``
Combiner (A bins)         ``comb_rd``, ``comb_block[1:0]``, ``comb_addr[8:0]``
FFT engine (A bins)       ``bs_abin_*`` as above, written with the A half mask
========================  ======================================================

7 Trace
=======

``xcor_fft_issue`` keeps the signals ``issue_fire`` (a butterfly enters the
pipeline), ``issue_hold`` (a butterfly is ready to be formed but held),
``issue_stage[3:0]`` (1 to 9) and ``issue_bfly[7:0]``. The trace bench
prints one line per cycle in which either is high, with the cycle counted
from the acceptance of ``search_start``.
