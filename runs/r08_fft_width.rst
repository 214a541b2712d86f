.. ---------------------------------------------------------------------------
.. r08_fft_width.rst  FFT word width trial
.. ---------------------------------------------------------------------------

==============================
Run 08: FFT word width trial
==============================

1 Cause
=======

The requirements plan about 32,000 standard cells and accept an FFT word
width of 14 to 18 bits after trial synthesis, chosen to come nearest that
count. The butterfly channel of the east tower is sized from the engine at
the widest setting.

2 Trial
=======

The whole block was synthesized at each width with the flow's own script,
and the engine alone at each width for the channel:

.. code-block:: text

   make synth FFT_WIDTH=W BUILD_DIR=build/widthW
   make synth FFT_WIDTH=W BUILD_DIR=build/fft_widthW FLOW_TOP=xcor_fft

Logic cells are the synthesized cells less buffers and tie cells, counting
the eight macros, the scan flops and the clock gates. The engine's cell area
leaves out its two 702.83 x 136.97 um macros.

3 Figures
=========

The table gives the counts at each width.

=========  ===========  ===========  ==========  ================  ============
Width      Logic cells  All cells    Scan flops  Engine cells      Engine area
                                                                   (um2)
=========  ===========  ===========  ==========  ================  ============
14         41,282       85,899       4,632       8,963             130,770
16         42,966       89,273       4,660       10,597            147,438
18         45,390       94,151       4,690       12,879            171,941
=========  ===========  ===========  ==========  ================  ============

4 Outcome
=========

``FFT_WIDTH`` is 14, the count nearest 32,000. The block stays 29% above the
planned count at every width, because the rotator, combiner and detector
came out larger than planned, and that miss is listed as open.

The butterfly channel holds the engine at the widest setting at 65%
density: 171,941 um2 / 0.65 over the 702.83 um tower width is 376 um of
rows, and with the two 10 um halos the channel is 400 um, against the 320 um
first planned. At width 14 the engine fills 49% of those rows.

5 Not checked
=============

The engine's share of the channel is an upper bound, since the placer is
free to put part of the issue stage and the twiddle table outside it.
