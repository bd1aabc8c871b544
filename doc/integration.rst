Integration notes
=================

Datca-CIM is delivered as one hard block, ``datca_cim``, 349.056 x 218.160 um,
with its GDS, LEF, Liberty at the slow and fast corners, the scan-inserted
netlist, SPEF, stand-alone constraints by mode, the pin order, the scan chains
and the clock report. This page lists the views and what the chip has to
provide around the block. Port behaviour is in the interface specification.
The figures here come from run 023, the whole sign-off of the release 1.1
layout rebuilt from a clean checkout, from run 028 for release 1.2, and
from runs 032 and 033 for releases 1.3 and 1.3.1.

Release 1.2
-----------

Release 1.2 is release 1.1 with one more status register, ``ERASED`` at
0x030, added as a functional ECO on the routed layout. Its views have the
same names and come from ``make eco-handoff`` into
``build/patched/flow/handoff``. The outline, the pins, the pin order, the
placement of every cell of release 1.1 and the clock tree are those of
release 1.1; 467 cells were added and 241 removed. For the chip, the
differences are:

* the register map (``ERASED`` reads the count instead of 0);
* the timing views, netlists and SPEF of the new layout, whose worst setup
  slack at SS is +21.1 ps and hold at FF +4.0 ps (run 028);
* the scan chains, which now hold 1,630 to 1,646 flops (the 33 new flops
  are in chains 4, 5 and 6), listed in ``scan_chains.txt``;
* clock arrivals at SS of 292.1 to 346.0 ps for ``clk`` (53.9 ps spread) and
  337.3 to 344.1 ps for ``axi_clk`` (6.8 ps), with 3,768 hold buffers, 1.80%
  of the cell area.

* the reference pins of the delivered SDC, chosen anew near the mean
  arrivals: ``u_delay_estimator.lane[3].u_cmac_lane.tap[2].value[20]$_DFF_P_/CLK``
  for ``clk`` and ``u_axi_regs.g_carrier[1].g_neighbor[1].pci[0]$_DFFE_PP_/CLK``
  for ``axi_clk``.

The IR drop is release 1.1's (VDD 1.28%, VSS 1.08%), and the power at TT is
225.09 mW against 225.08 mW (estimates).

Releases 1.3 and 1.3.1
----------------------

Release 1.3 is release 1.2's layout with 90 groups of spare cells (2,070
cells) in free sites, and nothing else changed for the chip: the ports, the
register map, the timing and the clock tree are release 1.2's (run 032). The
spares' inputs are tied low and their outputs open, and their registers'
clocks are tied, so they draw leakage only. The scan chains leave the 90
spare registers out. Its views come from ``make spare-handoff`` into
``build/spare/flow/handoff``.

Release 1.3.1 is release 1.3 with a change in metal and vias alone: 33
spares are rewired and 87 nets routed again, and every cell, fill included,
stays where it was (run 033). Its views come from ``make metal-handoff``
into ``build/metal/flow/handoff``, and they are the ones to integrate. For the
chip, the differences from release 1.2 are:

* the register map: ``PARAM`` reads 0x00000108 at 8 lanes (layout revision 1
  in bits 11:8), and ``ERRORS`` holds at 0xFFFFFFFF (interface
  specification);
* the timing views, netlists and SPEF of the new layout;
* the spare cells in the netlists, the GDS and the LEF's blockages, which a
  later metal-only change can use;
* the clock arrivals of the clock report in ``build/metal/flow/handoff``.

The scan chains, the pin order, the outline and the supply pins are release
1.2's.

Hand-off views
--------------

``make handoff`` writes every view from the final (ECO) layout into
``build/flow/handoff``, and ``make signoff`` builds them on its way to the
sign-off run. None of them is kept in the repository.

============================  ====================================================
file                          content
============================  ====================================================
``datca_cim.gds``             the layout, cells and SRAMs merged
``datca_cim.lef``             abstract: signal pins on M4/M5, VDD and VSS on the
                              16 M9 straps of each rail, M1 to M9 blocked over the
                              die
``datca_cim_ss.lib``          timing view at SS (0.63 V, 100 C), setup side
``datca_cim_ff.lib``          timing view at FF, hold side
``datca_cim.v``               scan-inserted netlist without fill cells
``datca_cim_physical.v``      the same with supply pins, for LVS
``datca_cim.spef``            extracted parasitics of the final layout
``func.sdc``, ``shift.sdc``   stand-alone constraints of each mode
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
domain's flops (326.7 ps for ``clk`` and 339.3 ps for ``axi_clk`` at SS in the
clock report of run 023):

============  ======================================================================
clock         reference pin
============  ======================================================================
``clk``       ``u_delay_estimator.lane[3].u_cmac_lane.tap[2].value[23]$_DFF_P_/CLK``
``axi_clk``   ``u_axi_regs.g_carrier[1].g_neighbor[0].enable$_DFF_P_/CLK``
============  ======================================================================

Each file names its own references in its header, since a new layout
chooses them again. A chip that times the block from its Liberty views
needs no reference, because the views' arcs already hold the clock
insertion.

Timing views
------------

Each Liberty view is written in a session with only its own corner loaded,
from the functional constraints without their ``set_driving_cell`` line, so
the input arcs hold no driver of ours. The clock-to-output arcs include the
block's clock insertion. The views have these limits:

* SRAM paths rest on the SRAMs' typical-only views, derated by 10% each way,
  so every arc through an SRAM is an estimate.
* One set of RC rules serves both corners.
* Only the functional mode is modelled. Scan shift is timed in the block with
  ``shift.sdc`` and is not in the views.
* The block's clock insertion is given as a clock-tree path, so the views
  must be timed with propagated clocks. With ideal clocks the timer takes it
  out of every arc, and ``clk`` to ``dm_data[0]`` at SS then reads 78 ps
  instead of 385 ps.

Clocks
------

Both clocks come from the modem's clock controller, which sits beside the
southwest corner where the ``clk`` and ``axi_clk`` pins are. Inside the block,
the clock report (run 023) gives these arrivals at SS from the pins:

============  ===============  ==================  =======  ======
clock         insertion limit  flops and SRAMs     spread   limit
============  ===============  ==================  =======  ======
``clk``       380 ps           292.1 to 346.0 ps   53.9 ps  60 ps
``axi_clk``   450 ps           335.9 to 342.9 ps   6.9 ps   60 ps
============  ===============  ==================  =======  ======

The chip's clock controller must deliver the two pins as follows:

* ``axi_clk`` is ``clk`` divided by two, with its rising edges on every other
  rising edge of ``clk``. The phase at the block's boundary is the one that
  counts: the two pins must rise together within 10 ps, because paths between
  the domains are timed as ordinary synchronous paths with 20 ps of setup
  uncertainty and 8 ps of hold.
* The transition at each pin must be no slower than a BUFx4 cell driving the
  pin, which is the driver that the block was signed off with.
* Chip registers that exchange data with the block must be clocked near the
  pin arrival plus the block's insertion above (about 326 ps for ``clk``
  and 340 ps for ``axi_clk`` at SS), or the difference must be taken from
  the external delays below.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted and released at any time. Each goes
through a two-flop synchronizer inside, so the block leaves reset two cycles
of its domain after the pin rises. Either reset may be used alone. A reset
pin is bounded at 677.9 ps from the pin to its synchronizer without clock
latency, and has no hold check.

Boundary timing
---------------

The block's budgets assume these external delays against the reference pins
above:

==============  ===========================
interface       external delay (in and out)
==============  ===========================
``fft_*``       340 ps of 677.9 ps
``eq_*``        270 ps of 677.9 ps
``dm_*``        240 ps of 677.9 ps
``s_axi_*``     680 ps of 1355.8 ps
==============  ===========================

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

======  ===========================  ===================
rail    block's drop (run 023)       left to the chip
======  ===========================  ===================
VDD     1.28% (estimate)             0.72%
VSS     1.08% (estimate)             0.92%
======  ===========================  ===================

The block's drop is an estimate, because SRAM power rests on the SRAMs' own
figures (1.0 mW per 256x64 and 1.8 mW per 256x128 at full load) and the
activity comes from a simulation without cell delays.

Test
----

Scan shift runs at 200 MHz on twelve chains (``scan_in[11:0]`` to
``scan_out[11:0]``) of 1,630 to 1,631 flops, with ``scan_en`` high and both
clock pins toggling in phase. The kit's scan flop has only an inverted
output, so a chain of odd length delivers its bits inverted and one of even
length as they went in. The last chain passes from ``clk`` to ``axi_clk``
flops through a lockup latch. The order is in the scan-inserted
netlist and in ``scan_chains.txt``. Release 1.1 ordered the flops between
each chain's two end flops anew, on the clock tree; the ports, the end
flops, the chain lengths and the lockup latch's place in the last chain are
those of release 1.0.1, but patterns must be generated from this release's
``scan_chains.txt``.

``scan_en`` must be low in functional mode, and it also opens every clock
gate during shift. The reset synchronizers are not in the chains, so
``rst_n`` and ``axi_rst_n`` should be held high through shift and capture,
and the block must be reset before functional use after a test.
