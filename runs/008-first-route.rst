Run 008: first routed layouts
=============================

The clock tree of run 007 went through global routing, repair on the global
routes, detailed routing with 8 threads, fill and extraction, on the netlist
of run 001 (commit 34992b8). Each stage takes about a minute.

The first detailed route stopped with eight markers that no wiring could
clear, all between SRAMs standing back to back::

   violation type: Metal Spacing
     srcs: inst:u_eq_buffer.g_bank\[7\].u_ram.u_ram inst:u_eq_buffer.g_bank\[8\].u_ram.u_ram
     bbox = (247.0840, 2.1600) - (247.1040, 86.1600) on Layer M4

Rounded to the site alone the pairs stood 0.02 um apart, under the 0.024 um
M4 spacing of their obstructions. The floorplan now leaves 0.216 um between
them, and detailed routing finishes with no marker.

Hold repair then took 15,176 buffers, 8.1% of the cell area, over the 7%
limit. Two thirds of them sat on scan chain hops into ``SI``. The kit's hold
buffers (``HB1xp67`` to ``HB4xp67``) are barred with the other weak cells by
``*xp*``; freed for hold repair alone they brought the share to 5.8%.

Extraction alone left the timer in the layout session with no wire
capacitance, which showed a false 25 ps hold miss at the SRAM data inputs
(slack -25.3 ps, TNS -11,231 ps). Read back as a SPEF for each corner, the
same layout gave setup +12.3 ps and hold +1.7 ps. Sign-off's own extraction
came within 4 ps of that, setup +15.7 ps at SS and hold +0.5 ps at FF, and
its ``slack`` group passed all 36 items (setup, hold, gating and pulse width
at SS, TT and FF in both modes). Its ``electrical`` group failed
on one item, ``port_buffers: axi_rst_n``, because setup repair had taken off
the buffer at that port. Placement now holds the buffers that stand at the
ports with ``set_dont_touch``.

=================================  ======  =====
figure                             before  after
=================================  ======  =====
router markers                     8       0
hold buffers, share of cell area   8.1%    5.8%
worst hold at FF, flow's reading   -25.3   +1.7
=================================  ======  =====

Each column is a routed layout of the run 001 netlist before and after the
change named in its row. The last layout, with the scripts of commit
ce0ccf6, had no global route overflow, setup +12.3 ps and hold +1.7 ps.
Sign-off's ``clocks`` group passed all 16 items after 34 minutes, with these
figures::

   clock_arrival_clk_func_SS_ns      0.279
   clock_arrival_axi_clk_func_SS_ns  0.279
   clock_skew_ns                     0.031
   port_skew_ns                      0.012
   clock_slew_ps                     26.7
