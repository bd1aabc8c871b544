Run 007: clock tree
===================

These runs built the clock tree on the placement of run 006 (netlist of commit
34992b8) and decided how the tree is made. Insertion is the late arrival at SS
(with the 5% derate) from the clock pin, with placement wire estimates, and
spread is the maximum less the minimum.

The first try followed the plan: a repeated trunk from the clock pin to a tap
near the middle of each macro field (pilot store, lanes, power map, buffer),
with padding on the near taps, and the tree builder run below the taps with
``-clk_nets`` on the tap nets and every gated net. The taps came out at 119,
119, 151 and 185 ps and were padded to 179 to 198 ps. Below them the tree
builder does not balance the branches behind the 294 clock gates against the
rest once it is given nets, and the flops spread over 276 ps::

   insertion clk flop 18643 238.0 418.8 513.8 275.8

The tree builder alone, from the clock pins, balanced the gated branches and
put each SRAM on a leaf buffer of its own within the spread of the flops. It
needed no trunk to stay under 380 ps once its buffers were SLVT (x8 to x24),
which cut about 60 ps against LVT (x4 to x12). Holding the SRAM clock pins off
the tree and hanging them on it afterwards, as is done where the builder makes
a separate macro tree, gave a worse result here: the nearest leaf buffers of
ungated flops are far from most SRAM pins, and the SRAMs spread over 117 ps.
So the SRAM pins stay in the tree, and an SRAM that lands later than 10 ps
before the mean of the flops has its leaf buffer fed from one level higher
(8 of 36). axi_clk gets three or four buffers at its root.

==========================  ========  ===========  ==========  ========
figure                      trunk     LVT, SRAMs   SLVT,       kept
                                      hung after   SRAMs kept  (c3d6537)
==========================  ========  ===========  ==========  ========
clk flops, min to max       238-514   416-453      350-383     326-356
clk flops, mean             419       432          365         342
clk SRAM pins, min to max   263-362   355-473      323-364     302-342
clk spread, SRAMs included  276       117          60          55
axi_clk mean                410       429          374         332
WNS setup, SS               -56.2     -56.2        -26.3       -7.4
worst hold, FF              -58.5     +5.1         +5.2        +5.1
hold buffers, cell area     10.0%     6.5%         5.3%        4.0%
==========================  ========  ===========  ==========  ========

The last column is the committed stage on the floorplan with the back-to-back
SRAM gap (run 008), with the kit's hold buffers freed for hold repair, which
took the hold buffer share from 6.2% to 4.0% at the same margin. The spec's
trunk is not built; making it pay needs the gated branches balanced below the
taps, which the tree builder does not do with ``-clk_nets``.

The remaining setup miss at this stage is the input ``fft_valid`` into the
enable of the pilot extractor's pin clock gate. The gate is clocked about
190 ps ahead of its registers, so the 340 ps input budget, counted from the
mean register arrival, leaves about 77 ps for that path.
