Run 039: residue in the AXI domain, phase window, sign-off at both grades
=========================================================================

Run 038 left 2.48 ps on the AXI-to-core crossing through ``pci % 6``, with
86 ps between the late AXI launch and the early, gated capture. Three
changes went into this run:

* The residue is taken on the AXI write and held in a 3-bit register beside
  each PCI (commit 0036403). The sequencer's snapshots and the pilot
  extractor's context registers read it directly. No cycle count and nothing
  at the ports or registers changes; the unit benches of the three units
  follow the new port.
* The functional constraints let ``axi_clk`` stand 20 ps either side of
  ``clk`` at the pins, as inter-clock uncertainty of 40 ps (setup) and 28 ps
  (hold) on paths between the two clocks (commit 14a6aa4).
* The last stage writes its routing overflow, and the SLVT check also takes
  the share without the spares (commit 94c0504).

Synthesis gave 77,345 standard cells at 21.4% SLVT. The layout took 4 minutes
on 8 threads beside two sign-off runs, and the tree stage now put the AXI
tree level with ``clk`` (mean 330.5 against 330.2 ps).

=========================  ==============  ==============
figure, flow's extraction  run 038         run 039
=========================  ==============  ==============
setup at SS, 625 ps        +2.48 ps        +7.32 ps
hold at FF                 +1.81 ps        +6.08 ps
AXI-to-core setup (SS)     +2.48 ps        +17.43 ps
AXI-to-core hold (FF)      +32.11 ps       +23.42 ps
core-to-AXI setup (SS)     +159.92 ps      +142.41 ps
core-to-AXI hold (FF)      +27.06 ps       +29.04 ps
``clk`` insertion          281.4-338.0 ps  299.2-346.7 ps
``clk`` spread             56.6 ps         47.5 ps
``axi_clk`` insertion      341.2-348.0 ps  326.9-333.3 ps
hold buffers               1.49%           1.48%
SLVT (without spares)      20.1%           19.1% (19.5%)
=========================  ==============  ==============

Run 039's crossing figures already carry the 20 ps window. The worst
AXI-to-core path now starts at the new residue register and ends at the
extractor's context register (launch 329.0 ps, capture 298.0 ps). The worst
path at 625 ps is an ``fft_*`` input into ``u_pilot_extractor.pin_data``.

The 1.6 GHz configuration was signed off with ``--record`` on this layout:

.. code-block:: text

   SIGNOFF PASS datca_cim_fast: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   setup_slack_ns=0.0037 hold_slack_ns=0.003845 power_mw=244.66
   wire_length_um=7.8391e+05 synth_cells=77345

Sign-off reads setup 3.6 ps lower than the flow's own extraction at 625 ps,
where release 1.3.1 had read 3.8 ps higher. The 1.475 GHz configuration ran
on the same layout beside it and failed power and IR (its workload ran the
bench at 625 ps while the mode signs off at 677.9 ps) and sdc (no mode met
the design's target of 625 ps); every other check passed, with setup
+56.6 ps and hold +3.845 ps. The workload now names its period in each
configuration, and ``design.json`` targets the statement of work's 677.9 ps
(commit fd175db). The own checks all passed on this layout (scan shift
through 12 chains of 1,634 or 1,635 flops, four-state reset, clock report,
SLVT, floorplan, physical netlist, spares 1.514% with the worst register
27.11 um from a complete group, boundary bench in both simulators).

The checks changed for this release were each seen to fail on a bad input:
the clock report on run 037's layout (spread 64.9 ps), the SLVT check on a
DEF whose spares hide a 33% share, the spare check on a copy of this
layout's DEF with every tie-high swapped for a tie-low (none of 89 groups
complete), and the power check with a bound of -1%. The clock report's new
3% hold-buffer bound itself was not driven over its limit.
