.. ---------------------------------------------------------------------------
.. microarchitecture.rst  Sinope-XCOR unit interfaces and datapath formats
.. ---------------------------------------------------------------------------

=====================================
Sinope-XCOR microarchitecture
=====================================

1 Scope
=======

The units of ``xcor`` exchange the signals, number formats and fixed
latencies given here, and the cycle model of issue and hold depends on them.
Every unit runs on ``clk_core`` unless stated, resets with the synchronized
active-low ``rst_n`` of its domain, and contains its own ``xcor_clock_gate``
whose test enable is ``scan_en``. Pulses last one cycle.

2 Number formats
================

The following formats are used throughout.

=======================  ====================================================
Item                     Format
=======================  ====================================================
Complex word             ``{I[15:0], Q[15:0]}``, two's complement, I high
Burst store word         ``[63:32]`` channel A, ``[31:0]`` channel B, each a
                         complex word. Samples are sign-extended from 12 bits
A spectrum bin           complex word in ``[63:32]`` at row k of macro b
FFT memory word          complex word. Bank is the parity of the 9-bit
                         index, row is index[8:1]
Accumulator word         32-bit two's complement, real in ``u_acc_re``,
                         imaginary in ``u_acc_im``, row is bin k
NCO phase, frequency     32-bit unsigned, one turn is 2^32
NCO rate                 32-bit two's complement, added to the frequency
Phasor                   16-bit signed cos and sin, amplitude 32767
Rotated sample           complex word, components at most 5,793 in magnitude
Cross product            33-bit two's complement real and imaginary
Pass exponent            5-bit unsigned, 0 to 16
``norm_exponent``        8-bit signed, E_n of the inverse inputs
Detector exponent        9-bit signed, E_t = ``norm_exponent`` + pass
                         exponent of the inverse
``det_peak_exp``         16-bit signed, 0x8000 for zero power
=======================  ====================================================

Every scaled quantity is a mantissa times two to the power of an exponent.
The arithmetic of every unit, with its shifts and rounding, is defined in the
Sinope-XCOR specification, section 4.

3 Block scaling in the FFT
==========================

The shift of a stage is chosen one cycle ahead, when the first butterfly of
the stage enters the pre-add registers. Two flags are collected from every
write of the stage before (a component reaching 2^13 and one reaching 2^14
in magnitude), and the pre-add then sees only flops. The stage 9 writes are
not collected. ``pass_exponent`` is cleared by ``pass_start`` and takes the
shift of each stage as that stage's first butterfly enters the pre-add, so it
is final three cycles after the first stage-9 issue, before the first sink
output, and holds until the next ``pass_start``.

4 Passes and schedule
=====================

The sequencer runs one pass at a time on the FFT engine. The pass kinds are
listed below.

========  ===========  =====================================================
Kind      Code         Source (stage 1) and sink (stage 9)
========  ===========  =====================================================
A fwd     2'd0         Burst store A half, half rate. The engine writes the
                       A bins to the burst store A half, half rate
B fwd     2'd1         Burst store B half through the rotator, half rate.
                       The sink feeds the combiner, half rate
Inverse   2'd2         Accumulators through the normalizer, full rate. The
                       sink feeds the detector at full rate and the FFT
                       memory
========  ===========  =====================================================

A search runs the A pass of blocks 0 to 3 unless the burst store already
holds spectra, then for each hypothesis h the B passes of blocks 0 to 3, the
inverse pass and the leading-edge search. A pass starts with
``pass_start`` and ends with ``pass_done`` once its last write has landed.

5 Fixed latencies
=================

The engine latencies below are counted in ``clk_core`` cycles from the issue
cycle of a butterfly unless another start is named. A unit must meet them
exactly.

===========================================  =====  ==================================
Path                                         Value  Notes
===========================================  =====  ==================================
``pass_start`` to first issue                1      later when a hold term is set
Issue to ``src_req``                         1      from a flop, ``src_index`` = n
``src_req`` to ``src_valid``                 7      every source
Issue to write, stages 2 to 9                7      read-to-write latency 8
Issue to write, stage 1                      12     waits for the source
Last stage 1 issue to first stage 2 issue    12
Last issue to first issue of the next stage  7      stages 2 to 9
Issue to ``snk_valid``                       7      stage 9 of kinds B and inverse
Issue to ``bs_abin_wr``                      7, 8   kind A, bins bitrev9(2m), then
                                                    bitrev9(2m) + 256
Last stage 9 issue to ``pass_done``          9
First ``seq_stop`` cycle to ``pass_done``    12     pass still issuing
``det_rd_en`` to ``det_rd_data0/1``          2
Burst store request to ``bs_rdata``          3
Last B ``snk_valid`` to ``comb_busy`` low    12     ``DRAIN_CYCLES``
``det_search_start`` to ``det_search_done``         (``WINDOW`` + 1) / 2 + 10, rounded
                                                    down
===========================================  =====  ==================================

The issue stage registers ``comb_busy`` once, and the first inverse
butterfly holds while the registered copy is high. The sequencer steps are
tied to the events listed below.

+---------------------------------------+----------------------------------------+
| Event                                 | Cycle                                  |
+=======================================+========================================+
| ``search_start`` accepted             | 0                                      |
+---------------------------------------+----------------------------------------+
| First ``pass_start`` (from samples)   | 1                                      |
| or ``hyp_load`` (from spectra)        |                                        |
+---------------------------------------+----------------------------------------+
| ``pass_start`` of the first B pass    | one after ``hyp_load``                 |
+---------------------------------------+----------------------------------------+
| Every later ``pass_start``            | one after the previous ``pass_done``   |
+---------------------------------------+----------------------------------------+
| ``det_search_start``                  | one after the inverse ``pass_done``    |
+---------------------------------------+----------------------------------------+
| ``hyp_done``, ``last_*`` loaded, next | one after ``det_search_done``          |
| ``hyp_load``                          |                                        |
+---------------------------------------+----------------------------------------+
| ``pass_kind``, ``pass_block``,        | change one after ``pass_done``         |
| ``a_exponent``                        |                                        |
+---------------------------------------+----------------------------------------+
| ``search_done``                       | one after the last ``det_search_done`` |
+---------------------------------------+----------------------------------------+
| ``seq_stop``                          | one after ``search_abort``             |
+---------------------------------------+----------------------------------------+
| ``search_done`` after a stop          | one after the pass or search in        |
|                                       | progress ends, or one after the start  |
|                                       | or load step that it drops             |
+---------------------------------------+----------------------------------------+
| ``busy`` low, ``search_aborted`` set  | one after ``search_done``              |
+---------------------------------------+----------------------------------------+

``ref_cycles`` is the cycle of the first ``hyp_load``. The cycles of a
hypothesis are its ``hyp_done`` cycle minus its ``hyp_load`` cycle, and
``hyp_cycles_max`` keeps the largest. After a stop no ``pass_start``,
``hyp_load`` or ``det_search_start`` is sent, and a hypothesis whose
``det_search_done`` comes after the stop is not recorded. The A exponents are
stored only for A passes that end without a stop.

The units rely on the following timing rules, and assertions check the
first three:

- ``src_req`` of kinds A and B comes at most every other cycle and never in
  the cycle after a B ``pass_start``. The NCO shares one phase adder and one
  frequency adder between its two states, and its 256-sample jump at
  ``pass_start`` takes two cycles.
- The inverse ``src_req`` never comes while ``comb_busy`` is high, and no
  accumulator port reads and writes in one cycle.
- ``pass_kind`` and ``pass_block`` do not change from a rotator read
  request until its word has been selected three cycles later. The rotator
  selects the word with its own copies of both, taken one cycle late.
- ``det_search_start`` comes at least one cycle after the last inverse
  ``snk_valid``. The sequencer gives three.
- The detector reads the FFT memory only while no pass runs.
- The combiner selects the A word and block of each request by the block of
  that request, not by the current ``pass_block``, because the next B pass
  starts while the previous one drains.

6 Unit ports
============

6.1 Sequencer to registers
--------------------------

The sequencer exchanges the following signals with ``xcor_regs``.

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
``busy``                  out   high from the cycle after an accepted
                                start through the ``search_done`` cycle
``spectra_valid``         out   pulse one cycle after the ``pass_done`` of
                                the A pass of block 3
``hyp_done``              out   pulse after each recorded hypothesis
``search_done``           out   pulse at the end of the search
``start_rejected``        out   pulse, a ``search_start`` that started
                                nothing (busy, or owner empty or
                                capturing); sets ``START_REJECTED``
``search_aborted``        out   level, last search ended by abort
``hyp_index[5:0]``        out   current hypothesis
``last_*``, ``best_*``    out   index[5:0], peak_mant[31:0],
                                peak_exp[15:0], peak_code[7:0],
                                peak_lag[8:0], edge_lag[8:0]
``ref_cycles[19:0]``      out   cycle of the first ``hyp_load``
``hyp_cycles_max[15:0]``  out   largest cycles of one hypothesis
``a_exponents[19:0]``     out   A exponents of blocks 0 to 3, 5 bits each
========================  ====  ==========================================

6.2 Pass control, broadcast by the sequencer
--------------------------------------------

The pass control signals are listed below.

===========================  ============  ====================================
Signal                       From          Meaning
===========================  ============  ====================================
``pass_start``               sequencer     pulse, starts a pass
``pass_kind[1:0]``           sequencer     held for the pass
``pass_block[1:0]``          sequencer     held for the pass
``pass_done``                ``xcor_fft``  pulse, the last write has landed
``pass_exponent[4:0]``       ``xcor_fft``  sum of the stage shifts (section 3)
``seq_stop``                 sequencer     level, joins the issue hold
``a_exponent[4:0]``          sequencer     stored exponent of A block
                                           ``pass_block``
``hyp_load``                 sequencer     pulse, loads the NCO
``hyp_freq``, ``hyp_rate``   sequencer     32-bit words of the hypothesis
===========================  ============  ====================================

6.3 FFT engine source and sink
------------------------------

The engine's source, sink and detector read ports are listed below.

==================================  ====  =====================================
Signal                              Dir   Meaning
==================================  ====  =====================================
``src_req``, ``src_index[7:0]``     out   pair n and n+256 of the block
``src_valid``                       in    seven cycles after ``src_req``
``src_x0[31:0]``, ``src_x1[31:0]``  in    samples n and n+256 (kind A, B) or
                                          bins n and n+256 (inverse)
``snk_valid``                       out   one stage-9 butterfly of kind B or
                                          inverse
``snk_k0[8:0]``, ``snk_k1[8:0]``    out   natural indices bitrev9(2m) and
                                          bitrev9(2m+1)
``snk_x0[31:0]``, ``snk_x1[31:0]``  out   complex outputs
``comb_busy``                       in    hold term before the first inverse
                                          butterfly
``det_rd_en``, ``det_rd_row0/1``    in    detector reads of bank 0 and 1
``det_rd_data0/1[31:0]``            out   two cycles after ``det_rd_en``
==================================  ====  =====================================

Both sources drive zero outside their own pass kinds and are ORed at the
top, so they must have the same latency. The registers that each source loads
at the end of a cycle, counted from the ``src_req`` cycle, are listed below.

=====  ========================================  =================================
Cycle  Rotator, kinds A and B                    Combiner, inverse
=====  ========================================  =================================
0      burst store read of row n, NCO phase      request index
       of n (``phase``)
1      read of row n+256, phasor stage 1         index delay
2      ``bs_rdata`` of row n, phasor stage 2     index delay
3      ``sample_i``, ``sample_q`` of row n,      accumulator read enables and
       ``cos_p3``, ``sin_p3``                    addresses
4      ``partial_i``, ``partial_q`` of row n     macro access, bins n and n+256
5      ``low_result``                            read data at the macro pins
6      ``src_x0``, ``src_x1``                    ``src_x0``, ``src_x1`` normalized
=====  ========================================  =================================

``src_valid`` is high in cycle 7. The rotator's word select, driven by the
local registers ``select_block`` and ``rotate_off``, sits between the burst
store capture flops and ``sample_i`` and ``sample_q``, and the Booth rows of
the multiplier start from these two registers.

The engine writes the A bins itself through ``bs_abin_wr``,
``bs_abin_block[1:0]``, ``bs_abin_addr[8:0]`` and ``bs_abin_data[31:0]``,
one bin per cycle. The detector read enable and rows reach the macros through
a 2:1 mux, and the data come from the capture flops at the macro pins.

6.4 Burst store requesters
--------------------------

Each requester drives its own request, and the schedule never points two at
one macro in the same cycle. Read data of macro b appears on ``bs_rdata[b]``
three cycles after the request. The requesters are listed below.

========================  ======================================================
Requester                 Signals
========================  ======================================================
Capture                   ``cap_wr``, ``cap_addr[10:0]``, ``cap_data[63:0]``
Rotator (A and B source)  ``rot_rd``, ``rot_block[1:0]``, ``rot_addr[8:0]``
Combiner (A bins)         ``comb_rd``, ``comb_block[1:0]``, ``comb_addr[8:0]``
FFT engine (A bins)       ``bs_abin_*`` as above, written with the A half mask
========================  ======================================================

6.5 Combiner and detector
-------------------------

The signals between the combiner, the detector and the sequencer are listed
below.

============================  ===========  ======================================
Signal                        From         Meaning
============================  ===========  ======================================
``comb_busy``                 combiner     high from the first sink bin of a B
                                           pass until its last write and the
                                           bit length of the sums are done
``norm_exponent[7:0]``        combiner     E_n, valid before the inverse pass
``det_search_start``          sequencer    pulse, starts the leading-edge search
``det_search_done``           detector     pulse, result valid
``det_peak_mant[31:0]``       detector     peak power mantissa, MSB at bit 31
``det_peak_exp[15:0]``        detector     peak power exponent
``det_peak_code[7:0]``        detector     peak code
``det_peak_lag[8:0]``         detector     lag of the peak
``det_edge_lag[8:0]``         detector     lag of the leading edge
============================  ===========  ======================================

7 Trace
=======

``xcor_fft_issue`` keeps the signals ``issue_fire`` (a butterfly enters the
pipeline), ``issue_hold`` (a butterfly is ready to be formed but held),
``issue_stage[3:0]`` (1 to 9) and ``issue_bfly[7:0]``. The trace bench
prints one line per cycle in which either is high, with the cycle counted
from the acceptance of ``search_start``.
