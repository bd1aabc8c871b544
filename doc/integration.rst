Integration notes
=================

Datca-CIM is delivered as one hard block, ``datca_cim``, with its GDS, LEF,
Liberty at the slow and fast corners, the scan-inserted netlist, SPEF, the
constraints by mode and the pin order. This page lists what the chip has to
provide around it. Port behaviour is in the interface specification.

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

VDD and VSS are on the M8/M9 mesh, whose straps are the block's supply pins.
The chip's grid should join them from above at every crossing it can. The
static drop limit is 2% per rail for the block and its feed together: the
block's own share is measured from its supply pins, and the chip's drop down
to those pins adds to it.

Test
----

Scan shift runs at 200 MHz on twelve chains (``scan_in[11:0]`` to
``scan_out[11:0]``) with ``scan_en`` high. The chain order is in the
scan-inserted netlist and the chain definition file that the flow writes.
``scan_en`` must be low in functional mode.
