Integration notes
=================

Datca-CIM is delivered as one hard block, ``datca_cim``, with its GDS, LEF,
Liberty at the slow and fast corners, the scan-inserted netlist, SPEF, the
constraints by mode and the pin order. This page lists what the chip has to
provide around it. Port behaviour is in the interface specification.

Hand-off views
--------------

``make handoff`` writes them from the final (ECO) layout into
``build/flow/handoff``:

============================  ====================================================
file                          content
============================  ====================================================
``datca_cim.gds``             the layout, cells and SRAMs merged
``datca_cim.lef``             abstract: signal pins on M4/M5, VDD and VSS on the
                              M9 straps, M1 to M9 blocked over the die
``datca_cim_ss.lib``          timing view at SS (0.63 V, 100 C), setup side
``datca_cim_ff.lib``          timing view at FF, hold side
``datca_cim.v``               scan-inserted netlist without fill cells
``datca_cim_physical.v``      the same with supply pins, for LVS
``datca_cim.spef``            extracted parasitics of the final layout
``func.sdc``, ``shift.sdc``   the constraints by mode
``pin_order.csv``             each signal pin's edge, layer and centre, in order
                              along each edge
``scan_chains.txt``           the twelve chains, flop by flop
============================  ====================================================

Each Liberty view is written in a session with only its own corner loaded,
from the functional constraints without their ``set_driving_cell`` line, so
the input arcs hold no driver of ours. Their SRAM delays rest on the
typical-only SRAM views, so the figures inside are estimates.

Clocks and resets
-----------------

Both clocks come from the modem's clock controller, which sits beside the
southwest corner where the ``clk`` and ``axi_clk`` pins are. ``axi_clk`` must be
``clk`` divided by two with its rising edges on every other rising edge of
``clk`` at the pins, because paths between the two domains are timed as
ordinary synchronous paths. Skew between the two pins counts against those
paths: keep it under 10 ps at the block's edge.

``rst_n`` and ``axi_rst_n`` may be asserted and released at any time. Each goes
through a two-flop synchronizer inside, so the block leaves reset two cycles
of its domain after the pin rises. Either reset may be used alone.

Boundary timing
---------------

The block's budgets assume these external delays against the mean clock
arrival at the port registers:

==============  ===========================
interface       external delay (in and out)
==============  ===========================
``fft_*``       340 ps of 677.9 ps
``eq_*``        270 ps of 677.9 ps
``dm_*``        240 ps of 677.9 ps
``s_axi_*``     680 ps of 1355.8 ps
==============  ===========================

``dm_ready``, ``s_axi_bready`` and ``s_axi_rready`` are used inside the same
cycle, so the chip must deliver them within the stated delay.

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
at as many points along them as its bumps allow. The
static drop limit is 2% per rail for the block and its feed together: the
block's own share is measured from its supply pins, and the chip's drop down
to those pins adds to it.

Test
----

Scan shift runs at 200 MHz on twelve chains (``scan_in[11:0]`` to
``scan_out[11:0]``) with ``scan_en`` high. The chain order is in the
scan-inserted netlist and in ``scan_chains.txt`` among the hand-off views.
``scan_en`` must be low in functional mode.
