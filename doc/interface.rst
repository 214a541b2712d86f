.. ---------------------------------------------------------------------------
.. interface.rst  Sinope-XCOR ports, registers and interface behaviour
.. ---------------------------------------------------------------------------

=====================================
Sinope-XCOR interface
=====================================

1 Ports
=======

``xcor`` has three mutually asynchronous clock domains. Each has an
active-low reset that is asserted asynchronously and released through a
two-stage synchronizer in its own domain. The ports are listed below.

================  =====  ======  ========  ==================================
Port              Dir    Width   Domain    Function
================  =====  ======  ========  ==================================
``clk_core``      in     1       n/a       core clock, 118 MHz
``rst_core_n``    in     1       async     core reset
``clk_smp``       in     1       n/a       sample clock, 40 MHz
``rst_smp_n``     in     1       async     sample reset
``smp_a_i``       in     12      clk_smp   channel A in-phase sample
``smp_a_q``       in     12      clk_smp   channel A quadrature sample
``smp_b_i``       in     12      clk_smp   channel B in-phase sample
``smp_b_q``       in     12      clk_smp   channel B quadrature sample
``smp_valid``     in     1       clk_smp   sample qualifier
``smp_start``     in     1       clk_smp   first sample of a burst, with
                                           ``smp_valid``
``hclk``          in     1       n/a       AHB clock, 50 MHz
``hresetn``       in     1       async     AHB reset
``hsel``          in     1       hclk      slave select
``haddr``         in     12      hclk      byte address
``htrans``        in     2       hclk      transfer type
``hwrite``        in     1       hclk      write
``hsize``         in     3       hclk      transfer size
``hburst``        in     3       hclk      burst type, not used
``hprot``         in     4       hclk      protection, not used
``hwdata``        in     32      hclk      write data
``hready``        in     1       hclk      bus ready
``hreadyout``     out    1       hclk      slave ready
``hresp``         out    1       hclk      response, 1 is ERROR
``hrdata``        out    32      hclk      read data
``irq``           out    1       hclk      interrupt, active high level
``scan_en``       in     1       n/a       scan shift enable
``test_mode``     in     1       n/a       test mode, bypasses reset
                                           synchronizers
``scan_in``       in     8       n/a       scan chain inputs
``scan_out``      out    8       n/a       scan chain outputs
================  =====  ======  ========  ==================================

In functional operation ``scan_en`` and ``test_mode`` are 0.

2 Sample interface
==================

2.1 Normal operation
--------------------

Samples are registered on the rising edge of ``clk_smp`` when ``smp_valid``
is 1. Each 12-bit component is two's complement. A sample with both
``smp_valid`` and ``smp_start`` set is sample 0 of a burst, and the next
2,047 valid samples complete it. Invalid cycles may fall anywhere inside a
burst. When the 2,048th sample has been written the burst store holds
samples and the ``CAPTURED`` cause is set. Valid samples outside a burst are
ignored.

2.2 Conflicts
-------------

The outcome of each conflict on the sample interface is fixed. A burst
whose capture has completed but which has not been searched (owner samples)
is kept until a search starts or ``CTRL.RELEASE`` is written. Once a search
has started on it (owner spectra), the burst store is free for the next
burst.

+----------------------------------+--------------------------------------------+
| Case                             | Outcome                                    |
+==================================+============================================+
| ``smp_start`` during a capture   | capture restarts at sample 0 with this     |
|                                  | sample                                     |
+----------------------------------+--------------------------------------------+
| ``smp_start`` during a search    | the burst is dropped, ``OVERRUN`` is set,  |
|                                  | the burst store is untouched               |
+----------------------------------+--------------------------------------------+
| ``smp_start`` with owner samples | the burst is dropped, ``OVERRUN`` is set,  |
| and no search                    | the stored burst is kept                   |
+----------------------------------+--------------------------------------------+
| ``smp_start`` with owner spectra | the spectra are replaced, the owner        |
| and no search                    | becomes capturing                          |
+----------------------------------+--------------------------------------------+
| ``smp_start`` reaching the core  | the search starts, the burst is dropped    |
| in the cycle of an accepted      | and ``OVERRUN`` is set                     |
| ``CTRL.START``                   |                                            |
+----------------------------------+--------------------------------------------+
| ``smp_start`` reaching the core  | the burst is dropped, ``OVERRUN`` is set   |
| in the cycle of a                | and the owner becomes empty                |
| ``CTRL.RELEASE`` with owner      |                                            |
| samples                          |                                            |
+----------------------------------+--------------------------------------------+
| ``rst_smp_n`` during a capture   | the core sees the reset within 3           |
|                                  | ``clk_core`` cycles; words that reached    |
|                                  | the core before that may still be written; |
|                                  | the burst then ends, the owner becomes     |
|                                  | empty and ``CAPTURE_LOST`` is set; no      |
|                                  | later word is written                      |
+----------------------------------+--------------------------------------------+
| ``rst_smp_n`` outside a capture  | owner and burst store unchanged            |
+----------------------------------+--------------------------------------------+
| ``rst_core_n`` during a capture  | the burst is lost, the burst store is      |
|                                  | empty after the core reset; the sample     |
|                                  | side sees the reset within 3 ``clk_smp``   |
|                                  | cycles and takes no sample until it sees   |
|                                  | it end                                     |
+----------------------------------+--------------------------------------------+
| Samples after ``rst_smp_n``      | ignored in the first 2 ``clk_smp`` cycles  |
| rises                            | after the rising edge, accepted from the   |
|                                  | third                                      |
+----------------------------------+--------------------------------------------+
| Samples after ``rst_core_n``     | ignored in the first 4 ``clk_smp`` cycles  |
| rises                            | after the rising edge, accepted from the   |
|                                  | fifth                                      |
+----------------------------------+--------------------------------------------+

3 AHB-Lite slave
================

3.1 Transfers
-------------

The slave accepts single 32-bit transfers (``hsize`` = 2) at word-aligned
addresses. ``hburst`` and ``hprot`` are ignored, so bursts are taken as
single transfers. IDLE and BUSY transfers get a zero-wait OKAY response.
Every register access crosses into ``clk_core``, so a NONSEQ or SEQ
transfer is answered after 6 to 8 wait states at the rated clocks (118 and
50 MHz), depending on the clock phases. Read data is valid in the last
cycle of the data phase.

The following transfers get a two-cycle ERROR response and have no effect.
Transfers refused for their size, their alignment or a core in reset get it
at once, and those refused for their address or for a configuration write
while busy get it after the same wait states as an accepted transfer.

- ``hsize`` other than 2, or ``haddr[1:0]`` not zero
- an address outside the register map
- a write to ``GRID_COUNT`` to ``DETECT`` while ``STATUS.BUSY`` is 1
- any transfer while the core is in reset, as seen by ``hclk`` (3.2)

3.2 Resets
----------

The behaviour around each reset is given below. Each reset must be held low
for at least 100 ns, four ``clk_smp`` periods, so that every other domain
sees it before it ends. A reset of one domain clears the state that other
domains share with it only on their own clock edges, after a two-stage
synchronizer, so the domains that keep running never see an asynchronous
change.

================================  ============================================
Case                              Outcome
================================  ============================================
``rst_core_n`` low                the bridge sees the reset within 3 ``hclk``
                                  cycles; from then on every NONSEQ or SEQ
                                  transfer gets ERROR, and a transfer in its
                                  data phase ends with ERROR and has no
                                  effect; the core registers take their reset
                                  values
``rst_core_n`` rises              transfers get ERROR until the bridge sees
                                  the core out of reset, at most 5 ``hclk``
                                  cycles later, and OKAY after that
``hresetn`` low                   the core keeps running; ``hreadyout`` is 1,
                                  ``hresp`` OKAY and ``hrdata`` 0 from the
                                  first cycle of the reset; a register access
                                  whose request reached the core before the
                                  core saw the reset (within 3 ``clk_core``
                                  cycles) is performed in full, and any other
                                  is dropped and never executed later; no
                                  register is ever partly written
``hresetn`` rises                 a transfer presented in the first ``hclk``
                                  cycles after the rising edge is accepted and
                                  takes at most 3 more wait states than usual,
                                  because its data phase waits for the
                                  handshake to leave reset
``hresetn`` rises, core in reset  while ``rst_core_n`` is low, every transfer
                                  gets ERROR and has no effect, after at most
                                  4 wait states in the first ``hclk`` cycles
================================  ============================================

3.3 Interrupt
-------------

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, synchronized to ``hclk``. A
write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` completes only when ``irq``
already shows the level that results from it, so ``irq`` is valid in the
first ``hclk`` cycle after the data phase ends. When a cause is set in the
same core cycle as a write clears it, the cause stays set.

4 Registers
===========

Addresses are byte offsets. Reserved bits read as zero and ignore writes.
Reset values apply after ``rst_core_n``.

=======  =================  ====  ============  ===================================
Offset   Name               Type  Reset         Fields
=======  =================  ====  ============  ===================================
0x000    ``ID``             RO    0x58430001    block identifier and revision,
                                                0x58430002 in revision B
0x004    ``CTRL``           WO    n/a           [0] START, [1] ABORT, [2] RELEASE;
                                                reads 0
0x008    ``STATUS``         RO    0             [0] BUSY, [2:1] OWNER, [3] ABORTED,
                                                [4] EARLY_EXIT (revision B),
                                                [21:16] HYP_INDEX. ABORTED is set
                                                when a search ends by an abort
                                                and cleared at the next accepted
                                                ``CTRL.START``. HYP_INDEX is set
                                                to 0 at an accepted
                                                ``CTRL.START``, adds one after
                                                each recorded hypothesis except
                                                the last of the grid (in
                                                revision B also an exiting one)
                                                and is kept after the search
0x00C    ``IRQ_STATUS``     W1C   0             [0] SEARCH_DONE, [1] HYP_DONE,
                                                [2] CAPTURED, [3] OVERRUN,
                                                [4] CAPTURE_LOST, [5] START_REJECTED
0x010    ``IRQ_ENABLE``     RW    0             same bits as ``IRQ_STATUS``
0x014    ``GRID_COUNT``     RW    0             [5:0] hypotheses, 0 runs one
0x018    ``DOPPLER_START``  RW    0             frequency word of hypothesis 0
0x01C    ``DOPPLER_STEP``   RW    0             frequency increment per hypothesis
0x020    ``RATE_START``     RW    0             rate word of hypothesis 0
0x024    ``RATE_STEP``      RW    0             rate increment per hypothesis
0x028    ``DETECT``         RW    0             [7:0] FRACTION, [15:8] WINDOW
0x02C    ``EARLY_EXIT``     RO    0             reserved in revision A, RW in
                                                revision B with [0] ENABLE
                                                and [15:8] THRESHOLD (4.4)
0x030    ``CYCLES_REF``     RO    0             [19:0] cycles from start to the
                                                first hypothesis, cleared at an
                                                accepted ``CTRL.START`` and
                                                loaded at the first hypothesis
                                                load
0x034    ``CYCLES_HYP``     RO    0             [15:0] largest cycles of one
                                                hypothesis in the last search,
                                                cleared at an accepted
                                                ``CTRL.START`` and raised at
                                                each recorded hypothesis to the
                                                largest so far
0x038    ``BURST_COUNT``    RO    0             [11:0] samples written of the
                                                current or last burst
0x040    ``BEST_INDEX``     RO    0             [5:0] best hypothesis
0x044    ``BEST_MANT``      RO    0             normalized peak power mantissa
0x048    ``BEST_EXP``       RO    0             [15:0] signed peak power exponent,
                                                sign-extended to 32 bits
0x04C    ``BEST_LAG``       RO    0             [8:0] peak lag, [24:16] leading
                                                edge lag
0x050    ``BEST_CODE``      RO    0             [7:0] peak code
0x060    ``LAST_INDEX``     RO    0             as ``BEST_INDEX``, last hypothesis
0x064    ``LAST_MANT``      RO    0             as ``BEST_MANT``
0x068    ``LAST_EXP``       RO    0             as ``BEST_EXP``
0x06C    ``LAST_LAG``       RO    0             as ``BEST_LAG``
0x070    ``LAST_CODE``      RO    0             as ``BEST_CODE``
0x080    ``A_EXPONENT``     RO    0             [4:0], [12:8], [20:16], [28:24]
                                                A spectrum exponents of blocks
                                                0 to 3
=======  =================  ====  ============  ===================================

Writes to read-only registers are ignored and answered OKAY.

4.1 Owner states
----------------

``STATUS.OWNER`` gives the burst store owner: 0 empty, 1 capturing,
2 samples, 3 spectra.

4.2 Search control
------------------

Writing ``CTRL.START`` starts a search when ``BUSY`` is 0 and the owner is
samples or spectra. From samples the search first transforms channel A and
the owner becomes spectra; from spectra it goes straight to the hypotheses.
``BEST_*`` is cleared at the start. A ``CTRL.START`` write that finds
``BUSY`` at 1 or the owner empty or capturing starts nothing and sets
``START_REJECTED``. Writing START and ABORT together is an abort when busy,
which sets no ``START_REJECTED``, and a START when idle.

``CTRL.ABORT`` during a search stops the FFT issue at once, lets the
butterflies in flight drain and ends the search with ``ABORTED`` and
``SEARCH_DONE`` set. An abort before the owner became spectra leaves the
owner empty. An ABORT that reaches the core in the cycle in which
``SEARCH_DONE`` is set, or later, has no effect.

``CTRL.RELEASE`` empties the burst store when ``BUSY`` is 0 and the owner is
samples or spectra, so that the next burst is captured. It has no effect
while busy or capturing, or when written together with START.

4.3 Results
-----------

After each hypothesis ``LAST_*`` is loaded and ``HYP_DONE`` is set. The
first hypothesis of a search always enters ``BEST_*``, and a later one
replaces it when its exponent is larger, or equal with a larger mantissa; a
tie keeps the earlier one. The peak power is ``MANT / 2^31 * 2^EXP``. The
lags are circular sample offsets of channel B against channel A within a
512-sample block.

All ``LAST_*`` and ``BEST_*`` registers change in one core cycle, so a read
returns either the values before or after that cycle. Reads during a search
are always answered OKAY, and a set of ``LAST_*`` registers read after
``HYP_DONE`` belongs to one hypothesis as long as the reads end before the
next hypothesis ends, at least 13,800 core cycles later. ``IRQ_ENABLE`` and
``IRQ_STATUS`` may be written during a search.

4.4 Early exit (revision B)
---------------------------

In revision B a search can end before the last grid point. The comparison
is made in the core cycle in which a hypothesis is recorded. When
``EARLY_EXIT.ENABLE`` is 1 in that cycle and the hypothesis's peak code
(``LAST_CODE``) is greater than ``EARLY_EXIT.THRESHOLD``, the remaining grid
points are skipped. The hypothesis still loads ``LAST_*``, enters ``BEST_*``
by the rule of 4.3 and sets ``HYP_DONE``, and ``SEARCH_DONE`` is set in the
same core cycle as ``HYP_DONE``. ``STATUS.EARLY_EXIT`` is 1 from then until
the next accepted ``CTRL.START``, and ``STATUS.HYP_INDEX`` keeps the index of
the exiting hypothesis. The comparison and the stop that it sets are
specified in the Sinope-XCOR specification, section 13.

``EARLY_EXIT`` lies outside the range ``GRID_COUNT`` to ``DETECT`` of 3.1,
so a write to it during a search is answered OKAY. The outcomes where an exit
meets another request or a reset are listed below. The abort's own timing is
given in the Sinope-XCOR specification, section 2.7.

+------------------------------------+--------------------------------------------+
| Case                               | Outcome                                    |
+====================================+============================================+
| ``ENABLE`` 0, or every code at or  | the search runs the whole grid and         |
| below ``THRESHOLD``                | ``STATUS.EARLY_EXIT`` stays 0              |
+------------------------------------+--------------------------------------------+
| Exit on the last grid point        | as any exit, ``STATUS.EARLY_EXIT`` is set  |
+------------------------------------+--------------------------------------------+
| ``EARLY_EXIT`` written during a    | the new value applies from the next        |
| search                             | comparison. A comparison in the core cycle |
|                                    | in which the write completes uses the old  |
|                                    | value                                      |
+------------------------------------+--------------------------------------------+
| Abort whose stop flop is set       | the hypothesis is not recorded, the search |
| before the comparison cycle        | ends with ``ABORTED`` and ``SEARCH_DONE``, |
|                                    | ``STATUS.EARLY_EXIT`` stays 0              |
+------------------------------------+--------------------------------------------+
| Abort whose stop flop is set at    | the hypothesis is recorded with            |
| the end of the comparison cycle    | ``HYP_DONE``, and the search ends with     |
|                                    | both ``ABORTED`` and ``STATUS.EARLY_EXIT`` |
|                                    | set                                        |
+------------------------------------+--------------------------------------------+
| ``CTRL.ABORT`` after an exit       | no effect, ``STATUS.EARLY_EXIT`` stays 1   |
+------------------------------------+--------------------------------------------+
| ``CTRL.START`` accepted            | ``STATUS.EARLY_EXIT`` is cleared and       |
|                                    | ``EARLY_EXIT`` is kept                     |
+------------------------------------+--------------------------------------------+
| ``CTRL.START`` rejected            | ``STATUS.EARLY_EXIT`` is kept              |
+------------------------------------+--------------------------------------------+
| ``rst_core_n``                     | ``EARLY_EXIT`` and ``STATUS.EARLY_EXIT``   |
|                                    | take their reset value 0, and a search in  |
|                                    | progress is lost as in revision A          |
+------------------------------------+--------------------------------------------+
| ``hresetn`` or ``rst_smp_n`` alone | no effect on an exit. A write to           |
|                                    | ``EARLY_EXIT`` follows the rule of 3.2     |
+------------------------------------+--------------------------------------------+
