Run 014: whole sign-off of the final layout, SIGNOFF PASS
=========================================================

With the stale pending row of run 013 removed, ``signoff run
signoff/datca_cim.toml -j 8`` ran every check again on the same layout
(the final DEF and GDS of commit 47bc547's flow, rebuilt at 3f04c2e) at
commit 621077f, in 60 minutes. Its last lines::

   PASS  drc          3 of 3 items passed, 3571 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS datca_cim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both modes (``func`` and ``shift``) were timed at SS, TT and FF. The
figures equal those of run 013 to the last digit (setup +23.0 ps at SS, hold
+3.7 ps at FF, 225.09 mW, 786,290 um of wire), and ``record`` found all 19
within 2% of ``runs/signoff.csv``.

After this run the flow's library reading was shared with the hand-off
script (af03ec6). The whole flow ran again on that commit and wrote a final
DEF equal byte for byte to the one signed off here.

What the command left out or estimated
--------------------------------------

These are the run's own notes, and they stand beside the verdict:

* ``drc``: the deck ran on 154 of the die's 770 windows, which the command
  draws; the rest of the die was not checked by it. The GDS was checked
  whole for its wires and cells against the database, and run 012 ran the
  kit's deck on the whole die for the grid rules M5 to V9 only. 72,292
  markers fall in 15 rules that stock blocks break too, and are not judged.
* ``lvs``: the kit has no LVS deck; the GDS's metal and vias were traced to
  the cells' pins, and no device was extracted.
* ``rtl``: with ``scan_en`` held at 0 and the scan outputs left out, 2,150
  of its 62,366 compare points (registers of the lane multiply-accumulate,
  such as ``cross_i``) rest on 20,000 random cycles, not on a proof. The
  equivalence checker's proof of the final netlist against the RTL
  (``make equivalence``) is separate and is recorded below.
* ``slack`` and ``corners``: one set of RC rules serves the slow and the fast
  corner, and paths through the SRAMs rest on their typical-only views.
* ``power`` and ``ir``: SRAM power is what their views state, activity comes
  from a run without cell delays (no glitch power), and the drop is static
  with ideal supplies at the 16 M9 pin shapes of each rail. Both are
  estimates.
* ``mutants``: survivors 96, 103 and 111 of this draw are among the four
  that the verification plan shows to change nothing at the ports.

Equivalence of the final netlist
--------------------------------

``make equivalence THREADS=4`` at af03ec6 proved the final (ECO) netlist,
which the ECO stage left as routed since setup and hold needed no repair,
equal to the RTL in 43 s. The proof holds ``scan_en`` at 0, leaves the scan
outputs out, compares the 36 SRAMs at their pins, and does not look for
glitches on clocks and resets.
