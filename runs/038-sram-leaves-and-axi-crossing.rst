Run 038: SRAM leaves within the flops, and the AXI crossing
===========================================================

With the SRAM lift limited to SRAMs 15 ps after the flop mean, none was
lifted, and the spread came back within 60 ps:

=======================  ===========  ===========
figure                   run 037      run 038
=======================  ===========  ===========
setup at SS (ps)         +0.20        +2.48
hold at FF (ps)          +2.13        +1.81
``clk`` insertion (ps)   270.5-335.2  281.4-338.0
``clk`` spread (ps)      64.7         56.6
``axi_clk`` (ps)         340.2-347.0  341.2-348.0
hold buffers             1.45%        1.49%
SLVT                     19.5%        20.1%
=======================  ===========  ===========

The worst setup path at 625 ps was now a crossing from ``axi_clk`` into
``clk``. It starts at a PCI register of the AXI block and runs through the
residue ``pci % 6`` (three full adders among 14 cells) into the pilot extractor's
context register:

.. code-block:: text

   Startpoint: u_axi_regs.g_carrier[0].g_neighbor[1].pci[5]$_DFFE_PP_ (axi_clk)
   Endpoint: u_pilot_extractor.context_port0[5]$_DFF_P_ (clk)
     345.02   clock network delay (propagated), launch
     842.69   data arrival time
     258.76   clock network delay (propagated), capture
     845.17   data required time
       2.48   slack (MET)

The AXI tree lands 36 ps after the mean ``clk`` arrival (345.6 against
309.8 ps), and the tree stage only delays ``axi_clk`` when it is early. The
capture register sits behind the extractor's context clock gate, early in
the tree. Between the two clocks the layout left:

=======================  ===========  ===========
crossing                 setup (SS)   hold (FF)
=======================  ===========  ===========
``axi_clk`` to ``clk``   +2.48 ps     +32.11 ps
``clk`` to ``axi_clk``   +159.92 ps   +27.06 ps
=======================  ===========  ===========

``axi_clk`` is divided outside the block, so its edge at the pins moves
against ``clk`` by whatever the chip's divider and clock routing leave, and
a later edge takes its margin straight from the first line. The design
review of the plan showed the same case. 2.5 ps is no margin to hand to
the chip, and the flow cannot create more: the path is logic that the
residue needs in one cycle plus 86 ps of clock difference. This is the path
and reason for the RTL change of run 039, which the plan had held back.

A sign-off of this layout was started at both grades and stopped when run
039's layout was ready. The checks that had finished passed (lock, size,
design, structure, bench, placement, coverage, crossings, equiv, lvs, grid);
power and IR stopped at the workload's name, which no longer matched the
bench's run name once the runs carried ``+cases`` (fixed in commit 94c0504).
