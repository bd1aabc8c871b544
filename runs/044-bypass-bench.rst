Run 044: tests of the weighting bypass on the patched copy
===========================================================

Release 2.0.1 adds ``BYPASS`` (``CONTROL`` bit 3) as a metal-only change, so
its tests are patches in ``eco/metal/`` beside the RTL patch: the model and
case generator (``02-model.patch``), the testbench, both unit benches and two
new runs in ``design.json`` (``03-tb.patch``), and the generated cases
(``04-cases.patch``). They were written from the interface specification,
section Weighting bypass, and the verification plan describes them in its
section "Weighting bypass (release 2.0.1)".

The patched copy was run with a scratch configuration that includes the
1.6 GHz limits and names the copy's ``design.json`` (not committed):

.. code-block:: text

   PASS  bench        14 of 14 items passed (10 runs, 21 s of simulation)
   PASS  mutants      general 30/30, control 18/20
         survivors 96 and 104 (as in run 043); 100 and 105 set aside by rule

Every run also passed in the four-state simulator, and the boundary run
and all five unit benches passed. No drawn mutant touches the bypass.

Where the stream changed over, by the bench's report of each change:

==========================  ============  ==================  ====================
change                      ``dm_ready``  old elements after  first new element
                                          ``w + 4``           offered at
==========================  ============  ==================  ====================
set by a write              high          0                   ``w + 4``
cleared by a write          high          0                   ``w + 4``
set by a write              toggling      10                  ``w + 24``
cleared by a write          low, queue    15                  ``w + 111``
                            full
set by a write              high phase    5                   ``w + 9``
cleared by a write          random        9                   ``w + 28``
cleared by an AXI reset     high          0                   ``w + 4``
==========================  ============  ==================  ====================

Fourteen bad copies of the patched RTL were run, and every one failed a
check: the bit taken one or two stages late, taken at each segment start,
taken through 12 more flops, taken four edges later on odd tones, kept by
an AXI reset, held clear after one, cleared by a core reset (in weighting
or in ``axi_regs``), bypassed elements counted in ``ERASED``, ``PARAM``
still 0x00002008, bit 3 reading 0, bit 4 reading write data, and bit 3
written without its byte strobe. The bit taken one stage early failed only
the weighting unit bench, which the sign-off bench does not run; run 045
tightened the rules so that the top-level bench catches it.

Not run here: the sign-off command's coverage and gate-level checks on the
copy, and a ``CONTROL`` write whose response falls within two ``axi_clk``
edges of an AXI reset, which the bench has no operation for. The bypass run
checks ``ERASED`` against the bench's own count only, because an erasing
element near a change may count either way.
