Runs 061, 062 and 064: release 3.1's layout, signed off
=======================================================

The layout of release 3.1 is the repaired RTL (run 059) with the constraint
repairs of run 060, built in the project's own build from commit ff724ee on
8 threads in 6 minutes. Its first layout run had stopped in the stitch stage
after 27 minutes, with ``scan_en`` timed there; the stage now holds it at 0
while it orders the chains and writes the same chains as without those
constraints. The flow's final report:

.. code-block:: text

   worst slack max 22.40
   worst slack min 8.39
   global route overflow 0
   router drc 0
   unrouted nets 0
   supply faults 0
   hold buffers 5191, 367.0 um2, 2.43% of cell area

Run 061, ``signoff run signoff/datca_cim_compact.toml --record`` on 12
threads, failed its design check and was stopped after nine other groups
had passed:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 88 s
           fail bench/runs: 14 runs (at most 12)

The four repair cases were then joined into two runs, ``segments`` and
``records`` (commit e433806), each refused by the generator unless it gives
its parts' outputs in order. Both fail on release 3.0's RTL and pass on the
repaired RTL in both simulators. The layout did not change. Run 062 repeated
the recorded sign-off at e433806 in 37 minutes:

.. code-block:: text

   SIGNOFF PASS datca_cim_compact: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

===============================  =====================  =====================
figure                           release 3.1 (062)      release 3.0 (053)
===============================  =====================  =====================
setup at SS, functional          +26.0 ps               +23.7 ps
setup at SS, shift               +349.6 ps              +556.2 ps
hold at FF, both modes           +8.3 ps                +8.8 ps
timed endpoints                  109,398                86,180
``clk`` insertion, spread        256.0 to 310.2 ps,     288.7 to 332.2 ps,
                                 54.3 ps                43.5 ps
``axi_clk`` insertion, spread    280.4 to 289.3 ps,     304.0 to 312.6 ps,
                                 8.9 ps                 8.6 ps
hold buffers                     5,191, 2.43%           5,167, 2.41%
SLVT (without spares)            14.18% (14.53%)        13.08% (13.41%)
static IR drop, VDD / VSS        1.85% / 1.29%          1.33% / 1.18%
power at TT, workload            224.92 mW              224.56 mW
standard-cell power              31.74 mW               31.37 mW
synthesized standard cells       74,378                 73,295
routed wire                      765,041 um             769,234 um
spares                           2,184 in 91 groups,    2,136 in 89 groups,
                                 1.517%, 27.92 um       1.519%, 28.19 um
scan                             12 chains of 1,689     12 chains of 1,634
                                 or 1,690 flops         or 1,635 flops
mutants, all / control           30 of 30, 17 of 20     30 of 30, 18 of 20
coverage, lines / branches       100% / 99.1%           100% / 99.1%
congestion, worst 20 um bin H/V  24.7% / 38.5%          25.1% / 39.7%
===============================  =====================  =====================

Shift setup falls because ``scan_en`` is now timed there with its 2 ns
budget, and the timed endpoints rise by the 19,908 scan enable and test
enable pins and the paths through them. The ``clk`` spread grew as the SRAM
clock pins came earlier (256.0 to 290.8 ps against flops at 273.7 to 310.2
ps); it is within the 60 ps limit. The worst VDD drop, 12.9 mV, sits at
(251.6, 197.4) um, in a cluster of hold and rebuffer cells at the north end
of a buffer channel beside the equalizer pins; the next worst 20 um bins
read 8.6 mV and less. It is within the 2% limit but leaves the chip 0.15%
on VDD. Control mutants 96, 103 and 111 survive and 100 was set aside
(the verification document, section Mutants that no test can catch).

``make power-check`` read 31.735 mW of standard-cell power against release
2.0's 32.740 mW (-3.1%), and ``make own-checks`` passed: scan shift through
all 12 chains (20,272 flops, 3,080 bits), the four-state reset check on
the RTL and the final netlist, the clock report, the SLVT share, the
floorplan, the physical netlist, the spare check and the boundary bench in
both simulators. The hand-off views were written and read back. The DRC
deck ran on 139 of the die's 693 windows, the kit has no LVS deck beyond
the sign-off command's, and SRAM timing, power and drop rest on the SRAMs'
typical-only views.

Run 064, ``signoff run signoff/datca_cim_compact.toml --release`` on 12
threads at ec6d863 (the same layout, with the README and records of runs
061 to 063), took 41 minutes:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS datca_cim_compact: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
