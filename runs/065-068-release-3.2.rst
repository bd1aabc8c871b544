Runs 065 to 068: a CRS symbol opened once, laid out as release 3.2
=================================================================

Release 3.1's sequencer remembered a CRS tag between its two first tones
only when the first had found the record table full. Records retire in any
order, so a skipped record can be passed and retire between its symbol's
carrier 0 and carrier 1 first tones; the carrier 1 first tone then found no
record of the tag, opened a second one and counted the symbol again in
``SKIPPED``. Commit 4f85cdd keeps ``fft_seen`` in place of ``fft_denied``:
every CRS first tone sets it for its tag, so a later first tone of the same
tag, before a first tone of another tag, neither opens a record nor counts,
whatever became of the record.

Run 065: the mend on the bench, and a first layout
--------------------------------------------------

The top-level run ``records`` got a third part, ``retired_between``, from
cycle 328,000 behind a core reset: tag 32 (subframe 2, symbol 4) estimating,
tag 130's carrier 0 opening a skipped record at cycle 331,583, the
equalizer's tag 32 passing and retiring it, and tag 130's carrier 1 first
tone at cycle 335,001. The generator refuses the part unless the model
retires the record before that first tone, during the estimation.

===================  ===========================================  ==========
run ``records``      release 3.1's RTL (v3.1)                     mended RTL
===================  ===========================================  ==========
Verilator            2 checks failed: ``SKIPPED`` read 2 for 1 at  pass
                     cycles 336,006 and 360,224
four-state           the same two checks                          pass
===================  ===========================================  ==========

With the mend, ``make bench`` passed all 12 runs in both simulators and
``make unit`` all five unit benches. The model test
``test_record_retired_between_its_first_tones_is_not_opened_again`` fails on
the old model (``SKIPPED`` 2 for 1) and passes; the model tests number 32.
Only the ``records`` case files changed when every case was generated again.

The first layout of the mended RTL ran from commit 4f85cdd on 8 threads:
synthesis gave 74,004 standard cells and 20,276 registers (74,378 and 20,276
for release 3.1). The pin placer moved 478 of the 554 signal pins from
release 3.1's positions. Its final report read setup +10.78 ps, hold +9.38
ps, no overflow and no router marker, 4,257 hold buffers (1.92%) and a
``clk`` spread of 45.8 ps. It was not signed off: the floorplan now holds
release 3.1's pins (commit f184b41), and run 066 is that layout.

The floorplan's pin file was seen to fail on two bad copies: with the line
of ``dm_data[5]`` removed the stage stops with "1 signal pins have no
position ... {dm_data[5]}", and with that pin renamed to ``dm_dato[5]`` it
stops with "the pin file names dm_dato[5], which the netlist does not
have".

Run 066: release 3.2's layout, signed off
-----------------------------------------

The layout with release 3.1's pins ran from commit f184b41 on 6 threads in
a separate build folder, in 9 minutes to the last repair stage and 18 with
the GDS and the hand-off views, and was moved into the project's build, where
every stage then read "inputs unchanged". All 554 pins stand at release
3.1's centres with the same shapes, and the hand-off LEF is byte for byte
release 3.1's. The flow's final report:

.. code-block:: text

   worst slack max 21.66
   worst slack min 5.69
   global route overflow 0
   router drc 0
   unrouted nets 0
   supply faults 0
   hold buffers 4191, 289.6 um2, 1.92% of cell area

``signoff run signoff/datca_cim_compact.toml --record`` on 12 threads at
f184b41 took 46 minutes:

.. code-block:: text

   SIGNOFF PASS datca_cim_compact: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

===============================  =====================  =====================
figure                           release 3.2 (066)      release 3.1 (062)
===============================  =====================  =====================
setup at SS, functional          +28.1 ps               +26.0 ps
setup at SS, shift               +568.3 ps              +349.6 ps
hold at FF, both modes           +4.6 ps                +8.3 ps
timed endpoints                  109,398                109,398
``clk`` insertion, spread        287.5 to 331.0 ps,     256.0 to 310.2 ps,
                                 43.5 ps                54.3 ps
``axi_clk`` insertion, spread    299.0 to 304.5 ps,     280.4 to 289.3 ps,
                                 5.5 ps                 8.9 ps
hold buffers                     4,191, 1.92%           5,191, 2.43%
SLVT (without spares)            13.74% (14.09%)        14.18% (14.53%)
static IR drop, VDD / VSS        1.57% / 1.30%          1.85% / 1.29%
power at TT, workload            225.79 mW              224.92 mW
standard-cell power              32.60 mW               31.74 mW
synthesized standard cells       74,004                 74,378
routed wire                      776,023 um             765,041 um
spares                           2,184 in 91 groups,    2,184 in 91 groups,
                                 1.524%, 28.27 um       1.517%, 27.92 um
scan                             12 chains of 1,689     12 chains of 1,689
                                 or 1,690 flops         or 1,690 flops
mutants, all / control           30 of 30, 17 of 20     30 of 30, 17 of 20
coverage, lines / branches       100% / 99.1%           100% / 99.1%
congestion, worst 20 um bin H/V  24.5% / 38.8%          24.7% / 38.5%
===============================  =====================  =====================

The worst hold path at FF ends on a pilot-store SRAM's write data pin
(``u_pilot_extractor.ps_wr_data[74]`` into bank 11), at +4.6 ps. The worst
VDD drop, 11.0 mV, sits at a clock leaf buffer at (209.6, 196.8) um, at the
north edge. Standard-cell power rose by 0.86 mW against release 3.1 and is
now 0.14 mW (0.4%) under its bound, release 2.0's 32.74 mW; total power is
0.21 mW under the 226.0 mW limit. The sign-off's split gives 8.28 mW to the
clock network, 10.17 mW to registers and 14.15 mW to other logic. The final
DEF holds 1,377 clock buffers against release 3.1's 1,198; release 3.1's
split was not kept, so the rise was not traced to a part. Control mutants
96, 103 and 111 survive and 100 was set aside, as in release 3.1 (the
verification document, section Mutants that no test can catch).

``make power-check`` passed (32.601 mW against 32.740 mW), and ``make
own-checks`` passed: scan shift through all 12 chains (20,272 flops, 3,080
bits), the four-state reset check on the RTL and the final netlist, the
clock report, the SLVT share, the floorplan (554 pins checked for edge, half
and layer), the physical netlist, the spare check and the boundary bench in
both simulators. The hand-off views were written and read back. The DRC
deck ran on 139 of the die's 693 windows, the kit has no LVS deck beyond the
sign-off command's, and SRAM timing, power and drop rest on the SRAMs'
typical-only views.

Run 067: CI from a fresh clone
------------------------------

``.ci/run`` in a fresh clone of f184b41, with an empty home folder and
``THREADS=4``, passed 11 of 11 steps in 32 minutes (the mutant check 694 s).
Its layout's final report read setup +21.66 ps and hold +5.69 ps, and its
final DEF equalled run 066's (sha256 7df7cdeb2b5b...), built on 6 threads.
The equivalence proof of the final netlist passed. The lock check was not
applicable there, since the clone has no lock beside it.

Run 068: the release run
------------------------

``signoff run signoff/datca_cim_compact.toml --release`` on 12 threads at
1a68af3 (tag v3.2: run 066's layout with the README and records of runs
065 to 067) took 33 minutes:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS datca_cim_compact: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
