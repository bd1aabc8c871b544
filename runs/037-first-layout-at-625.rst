Run 037: first layout at 625 ps
===============================

The first attempt built release 2.0 for 625 ps with the RTL as rolled in and
the flow of release 1.1, read at the new period through ``CORE_PERIOD``.

Synthesis with the old 60 ps of extra setup margin put 28.8% of the cells
into SLVT and stopped on the synthesis script's 25% guard (worst path by the
estimate -145 ps, the sequencer's ``pci % 6`` into a record snapshot). The
same margin at high effort still gave 25.9%. High effort with 30 ps of extra
margin gave 77,121 cells at 21.4% SLVT, and that went to layout (commit
a822aa2). The whole layout took 2.5 minutes on 8 threads.

.. code-block:: text

   worst slack max 0.20
   worst slack min 2.13
   slvt share 19.5%
   hold buffers 3214, 216.5 um2, 1.45% of cell area
   insertion clk flop 19321 284.7 309.9 335.2 50.5
   insertion clk sram 36 270.5 289.2 301.5 31.0
   insertion clk all 19357 270.5 309.8 335.2 64.7
   clock_report: FAIL

Setup and hold closed at 625 ps by the flow's own extraction (worst
endpoint ``u_eq_buffer.w_second[126]``), with no overflow and no router
markers, but the clock report failed: ``clk`` spread over 64.9 ps against
60. The flops alone spread over 50.5 ps, and the nine SRAMs whose leaf
buffers the tree stage had fed from one level higher landed up to 14 ps
ahead of the earliest flop. At 677.9 ps the flops spread over 39 ps, which
left room for that.

The fix (commit 180031f) lifts only SRAMs that the placement estimate puts
more than 15 ps after the flop mean, so that an SRAM lands inside the flops'
spread. Nothing else changed for run 038.
