Integration notes
=================

Datca-CIM is delivered as one hard block, ``datca_cim``, 321.408 x 200.880 um
in releases 3.0 to 3.2, with its GDS, LEF, Liberty at the slow and fast corners, the
scan-inserted netlist, SPEF, stand-alone constraints by mode, the pin order,
the scan chains and the clock report. This page lists the views and what the
chip has to provide around the block. Port behaviour is in the interface
specification.

Release 3.0 is a new layout of every layer in a smaller outline, for the
statement of work's 1.475 GHz (``clk`` at 677.9 ps) alone, release 3.1 a
new layout of every layer in the same outline with repairs of the sequencer
and buffer, and release 3.2 a new layout with release 3.1's pins and one
more repair of the sequencer. Where a figure below comes from an earlier release, it names
that release and its run.

Release 3.2 for the chip
------------------------

Against release 3.1, the chip must change the following:

* Nothing in the abstract: the outline, the supply straps and every pin
  stand where release 3.1 put them, and the LEF is byte for byte release
  3.1's. ``pin_order.csv`` is the same file.
* A CRS symbol counts once in ``SKIPPED`` and opens at most one record, also
  when its record retires between its two first tones (the interface
  specification, Demapper stream). Release 3.1 could count such a symbol
  twice; data was not affected.
* ``PARAM`` still reads 0x00003008, as in releases 3.0 and 3.1; software
  cannot tell the three layouts apart from it.
* Every other view is new: the netlists, SPEF, GDS, Liberty views and
  constraints, whose reference pins differ (see Constraints), and test
  patterns must be generated from release 3.2's ``scan_chains.txt`` (12
  chains of 1,689 or 1,690 flops). The netlists and the GDS hold 91 spare
  groups.
* Power at TT with the workload is 225.79 mW, 0.21 mW under the 226.0 mW
  limit, and the block's static drop is 1.57% on VDD and 1.30% on VSS (see
  Power), which leaves the chip 0.43% on VDD.

Release 3.1 for the chip
------------------------

Against release 3.0, the chip must change the following:

* The outline, the supply straps and every pin's edge stay, and each port
  group keeps its stretch of edge, but the pins stand at new positions and
  in a new order along each edge, up to 66 um from release 3.0's, because
  the pin placer ran on the new netlist. ``pin_order.csv`` of release 3.1
  gives every position.
* ``eq_ready`` is also low while a first beat with elements waits for one of
  the 16 segments, and beats outside a carrier symbol are taken and dropped
  (the interface specification, Equalizer stream). A CRS symbol that finds
  the record table full counts once in ``SKIPPED``, and records retire in
  any order, so fewer symbols lose mitigation when the demapper stalls.
* ``scan_en`` is timed in shift mode: it may change up to 2 ns after a shift
  clock edge (see Test).
* ``PARAM`` still reads 0x00003008, as in release 3.0; software cannot tell
  the two layouts apart from it.
* Every view is new, and test patterns must be generated from release 3.1's
  ``scan_chains.txt`` (12 chains of 1,689 or 1,690 flops). The netlists and
  the GDS hold 91 spare groups.
* Power at TT with the workload is 224.92 mW, and the block's static drop is
  1.85% on VDD and 1.29% on VSS (see Power), which leaves the chip 0.15% on
  VDD.

Release 3.0 for the chip
------------------------

Against release 2.0.1, the chip must change the following:

* The outline is 321.408 x 200.880 um (64,564 um2), 84.8% of release 2.0's
  349.056 x 218.160 um, still 1.6:1. The slot in the chip's floorplan can
  shrink by 27.648 um in width and 17.280 um in height.
* Every pin keeps its edge, layer and order along the edge, but the pins
  stand at new positions, because the edges are shorter. The clock pins stay
  at the southwest corner (4.0 and 5.0 um from the west edge on the south
  edge), ``fft_*`` on the north edge's west half, ``eq_*`` on its east half,
  ``dm_*`` on the east edge between the buffer's groups (86.2 to 113.4 um),
  ``s_axi_*`` on the south edge's west half, and resets and scan on the west
  edge under the pilot store. ``pin_order.csv`` gives every position.
* The supply pins are the M9 straps, now 14 of VDD and 15 of VSS.
* Only the 1.475 GHz grade is offered: ``clk`` at 677.9 ps and ``axi_clk`` at
  1355.8 ps. ``func.sdc`` times that grade, and there is no
  ``func_1475.sdc``. The 1.6 GHz grade of releases 2.0 and 2.0.1 is not
  signed off on this layout.
* ``PARAM`` reads 0x00003008 (release 3, layout revision 0). ``BYPASS``
  (``CONTROL`` bit 3) behaves as in release 2.0.1, and its register is now in
  a scan chain like every other, so test patterns must be generated from
  release 3.0's ``scan_chains.txt``.
* Power at TT with the workload is 224.56 mW, against 225.94 mW for release
  2.0 and 2.0.1 at 1.475 GHz, and the block's static drop is 1.33% on VDD and
  1.18% on VSS (see Power).
* Every view is new: GDS, LEF, timing views, netlists, SPEF, scan chains and
  clock report. The netlists and the GDS hold 89 groups of spare cells for a
  later change in metal alone, with inputs tied low, outputs open and the
  spare registers' clocks tied.

These stay as they were: the function and the registers, the clock
relation and ``axi_clk`` phase window, the port budgets in picoseconds, the
input driver and the output load, and the reset behaviour.

Earlier releases
----------------

Release 2.0 and its change in metal, release 2.0.1, are the 1.6 GHz layout
of 349.056 x 218.160 um, signed off at both grades. They are built from their
release commit (the release history, section Rebuilding a release). What
those parts need from the chip is kept below.

Release 2.0 for the chip
~~~~~~~~~~~~~~~~~~~~~~~~

Against release 1.3.1, the chip must change the following:

* The clock controller runs ``clk`` at 1.6 GHz (625.0 ps) and ``axi_clk`` at
  800 MHz (1250.0 ps). ``axi_clk`` is still ``clk`` divided by two, with its
  rising edges on every other rising edge of ``clk``, and its phase at the
  block's boundary must keep that relation (see Clocks).
* ``PARAM`` reads 0x00002008 at 8 lanes, with the release (2) in bits 15:12
  and the layout revision back at 0. ``ERASED`` and the saturating
  ``ERRORS`` behave as in release 1.3.1 (interface specification).
* Every view of the layout is new. ``func.sdc`` times the 1.6 GHz grade, and
  ``func_1475.sdc`` holds the functional constraints at 1.475 GHz.
* The netlists and the GDS hold 89 groups of spare cells.

Release 2.0.1 for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.1 is release 2.0's layout changed in metal and vias alone, to add
the weighting bypass (``BYPASS``, ``CONTROL`` bit 3). ``make metal-handoff``
writes its views into ``build/metal/flow/handoff``, with the same files and
names as release 2.0's, and both grades' functional constraints.

The change is made on M2 to M7 and the vias V1 to V6. Against release 2.0's
GDS, these twelve layers differ and every other layer is the same, M1, V0 and
the cell layers below them included, and the M8/M9 grid (``make
metal-mask-diff``, run 045). So a part of release 2.0.1 needs new masks for
those twelve layers only.

Software sees two things. ``PARAM`` reads 0x00002108 (layout revision 1 on
release 2.0), and ``CONTROL`` bit 3 is ``BYPASS``, read-write and 0 after an
AXI reset. With it set, every element leaves with weight 255 in every layer
and ``ERASED`` does not count, as the interface specification states
(section Weighting bypass). Release 2.0 reads 0 in that bit and ignores a
write to it.

The chip keeps everything else of release 2.0: the outline, pins, pin order
and supply pins, the clock periods at both grades, the ``axi_clk`` phase
window, the port budgets, the resets and the scan chains. The new register
is one of the spare flops, clocked by the ``CONTROL`` register's clock gate.
It is in no scan chain, and shift leaves it at 0, so release 2.0's
``scan_chains.txt`` still holds. The timing views, netlists, SPEF and clock
report are new, since 21 nets were routed again.

Hand-off views
--------------

``make handoff`` writes every view from the final layout (``build/flow/eco``,
after the last timing repair) into ``build/flow/handoff``, and
``make signoff`` builds them on its way to the sign-off runs. None of them is
kept in the repository.

============================  ====================================================
file                          content
============================  ====================================================
``datca_cim.gds``             the layout, cells and SRAMs merged
``datca_cim.lef``             abstract: signal pins on M4/M5, VDD and VSS on the
                              M9 straps (14 and 15), M1 to M9 blocked over the
                              die
``datca_cim_ss.lib``          timing view at SS (0.63 V, 100 C), setup side
``datca_cim_ff.lib``          timing view at FF, hold side
``datca_cim.v``               scan-inserted netlist without fill cells
``datca_cim_physical.v``      the same with supply pins, for LVS
``datca_cim.spef``            extracted parasitics of the final layout
``func.sdc``                  functional mode at 1.475 GHz (677.9 ps)
``shift.sdc``                 scan shift mode
``pin_order.csv``             each signal pin's edge, layer and centre, in order
                              along each edge
``scan_chains.txt``           the twelve chains, flop by flop, in the order
                              that the stitch stage set on the clock tree
``clock_report.txt``          clock arrival by domain and sink kind at SS, and
                              the hold-buffer share
============================  ====================================================

The same target then reads the views back as the chip would. Each mode's SDC
is read with the delivered netlist and SPEF and the kit's Liberty in a fresh
timer session at SS and at FF, and any warning or error from the SPEF or SDC
reader fails the target, as does an SDC that reads another file. Each Liberty
view is read alone, and the ports of the netlist, the LEF, both Liberty views
and the pin order must agree by name and direction. The logs stay in the
hand-off folder as ``read_back_*.log``.

Constraints
-----------

The delivered SDC files are written by the timer from the final layout with
its SPEF, after the clock tree, so they need no other file. Both clocks are
propagated. Port delays count from the clock's arrival at a reference pin,
the clock pin of the register whose arrival lies nearest the mean of its
domain's flops. In release 3.2 these means are 312.7 ps for ``clk`` and
302.8 ps for ``axi_clk`` at SS (clock report of run 066), and the reference
pins are:

============  ======================================================================
clock         reference pin (release 3.2, run 066)
============  ======================================================================
``clk``       ``u_weighting.u_output_queue.g_entry[3].entry[10]$_DFF_P_/CLK``
``axi_clk``   ``u_axi_regs.g_carrier[1].invn[24]$_DFFE_PP_/CLK``
============  ======================================================================

Each file names its own references in its header, since every layout
chooses them again. A chip that times the block from its Liberty views
needs no reference, because the views' arcs already hold the clock
insertion.

Timing views
------------

Each Liberty view is written in a session with only its own corner loaded,
from the functional constraints without their ``set_driving_cell``
line, so the input arcs hold no driver of ours. The clock-to-output arcs
include the block's clock insertion. The views have these limits:

* SRAM paths rest on the SRAMs' typical-only views, derated by 10% each way,
  so every arc through an SRAM is an estimate.
* One set of RC rules serves both corners.
* Only the functional mode is modelled. Scan shift is timed in the block with
  ``shift.sdc`` and is not in the views.
* The block's clock insertion is given as a clock-tree path, so the views
  must be timed with propagated clocks. With ideal clocks the timer takes it
  out of every arc. In release 1.0.1, ``clk`` to ``dm_data[0]`` at SS then
  read 78 ps instead of 385 ps (run 018).

Clocks
------

Both clocks come from the modem's clock controller, which sits beside the
southwest corner where the ``clk`` and ``axi_clk`` pins are. Inside the block,
the clock report gives these arrivals at SS from the pins:

============  ===============  ==================  =======  ======
clock         insertion limit  flops and SRAMs     spread   limit
                               (release 3.2, run
                               066)
============  ===============  ==================  =======  ======
``clk``       380 ps           287.5 to 331.0 ps   43.5 ps  60 ps
``axi_clk``   450 ps           299.0 to 304.5 ps   5.5 ps   60 ps
============  ===============  ==================  =======  ======

Release 3.1's were 256.0 to 310.2 ps and 280.4 to 289.3 ps (run 062),
release 3.0's 288.7 to 332.2 ps and 304.0 to 312.6 ps (run 053), and
release 2.0's were 299.2 to 346.7 ps and 326.9 to 333.3 ps (run 039). The
chip's clock controller must deliver ``clk`` at 677.9 ps and ``axi_clk`` at
1355.8 ps, as follows:

* ``axi_clk`` is ``clk`` divided by two, with its rising edges on every other
  rising edge of ``clk``. The phase at the block's boundary is the one that
  counts. A rising edge of ``axi_clk`` may stand at most 20 ps before or
  after the ``clk`` edge that it belongs to, at the pins. Paths between the
  domains are timed as ordinary synchronous paths, and the functional
  constraints add those 20 ps to their uncertainty, which is 40 ps for setup
  and 28 ps for hold in place of 20 ps and 8 ps.
* The transition at each pin must be no slower than a BUFx4 cell driving the
  pin, which is the driver that the block was signed off with.
* Chip registers that exchange data with the block must be clocked near the
  pin arrival plus the block's insertion above (about 313 ps for ``clk``
  and 303 ps for ``axi_clk`` at SS in release 3.2, run 066), or the
  difference must be taken from the external delays below.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted and released at any time. Each goes
through a two-flop synchronizer inside, so the block leaves reset two cycles
of its domain after the pin rises. Either reset may be used alone. A reset
pin is bounded at one core period from the pin to its synchronizer without
clock latency (677.9 ps), and has no hold check.

Boundary timing
---------------

The block's budgets assume these external delays against the reference pins
above, the same in picoseconds as in every earlier release:

==============  ==============  ===================
interface       external delay  period
                (in and out)
==============  ==============  ===================
``fft_*``       340 ps          677.9 ps
``eq_*``        270 ps          677.9 ps
``dm_*``        240 ps          677.9 ps
``s_axi_*``     680 ps          1355.8 ps
==============  ==============  ===================

Inputs are driven by a BUFx4 cell and outputs carry 4 fF. ``dm_ready``,
``s_axi_bready`` and ``s_axi_rready`` are used inside the same cycle, so the
chip must deliver them within the stated delay.

Equalizer protocol
------------------

The equalizer must send a carrier symbol's tag even when it has no elements
for the demapper, as one beat with ``eq_first`` and ``eq_empty`` high. A CRS
symbol's record is retired only once a later tag arrives, and estimation of
the next CRS symbol waits for that.

Power
-----

VDD and VSS are on the M8/M9 mesh, whose M9 straps are the block's supply
pins. The abstract blocks M1 to M9 over the whole die apart from the pins, so
the chip routes nothing over the block and joins its supply on those straps,
at as many points along them as its bumps allow.

The static drop limit is 2% per rail for the block and its feed together.
The block's own drop is measured from its supply pins with ideal sources at
the M9 pin shapes, and the chip's drop down to those pins must stay within
the rest:

======  ======================  ======================  =======================
rail    block's drop, release   release 3.1 (run 062)   left to the chip,
        3.2 (run 066)                                   release 3.2
======  ======================  ======================  =======================
VDD     1.57% (estimate)        1.85% (estimate)        0.43%
VSS     1.30% (estimate)        1.29% (estimate)        0.70%
======  ======================  ======================  =======================

The block's drop is an estimate, because SRAM power rests on the SRAMs' own
figures and the activity comes from a simulation without cell delays. At
full load those figures are 1.0 mW per 256x64 and 1.8 mW per 256x128 macro
at 1.475 GHz. In release 3.2 the worst VDD drop sits at a clock leaf buffer
at the north edge, at (209.6, 196.8) um; outside that 20 um bin the block's
VDD drop is at most 1.52%, at (252.2, 197.4) um, where release 3.1's worst
stood. A chip feed that cannot stay within 0.43% along the north edge needs
its bumps or straps near those points.

Test
----

Scan shift runs at 200 MHz on twelve chains (``scan_in[11:0]`` to
``scan_out[11:0]``), with ``scan_en`` high and both clock pins toggling in
phase. Release 3.2's chains hold 1,689 or 1,690 flops, ``BYPASS`` among them
(run 066). The kit's
scan flop has only an inverted output, so a chain of odd length delivers its
bits inverted and one of even length as they went in. The last chain passes
from ``clk`` to ``axi_clk`` flops through a lockup latch. The order is in the
scan-inserted netlist and in ``scan_chains.txt``. The spare registers are
left out of the chains.

``scan_en`` must be low in functional mode, and it also opens every clock
gate during shift. In shift mode it is timed like the other ports and may
change from 0 to 2 ns after a shift clock edge, counted from the mean clock
arrival. In release 3.2 the sign-off command's worst shift-mode slack over
all paths is +568.3 ps of setup and +4.6 ps of hold (run 066); the paths
from ``scan_en`` alone were not reported for release 3.2. In release 3.1
the layout flow's timer, on run 062's database with ``shift.sdc``, read
298.6 ps of setup slack from ``scan_en`` at SS (to ``scan_out[11]`` through
its gate) and 49.7 ps of hold slack at FF (into a scan enable in lane 7),
and the sign-off command's worst shift-mode slack was +349.6 ps of setup
and +8.3 ps of hold (run 062). Release 3.0 was signed
off with ``scan_en`` held by case analysis, and a timing probe of its layout
with these constraints read -4.85 ps of hold at FF into the scan enable of a
flop beside the scan pins (run 060). The reset synchronizers are not in the chains, so
``rst_n`` and ``axi_rst_n`` should be held high through shift and capture,
and the block must be reset before functional use after a test.
