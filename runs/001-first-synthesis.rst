Run 001: first full synthesis and the lane count
================================================

The whole RTL was synthesized at its planned size with ``LANES = 8``, at the
slow corner with LVT and SLVT cells and the 677.9 ps clock. It ran from the
RTL of commit 34992b8 (the sequencer then still took the averaging shift at
record open, which does not change its size).

=====================  =======
unit                   cells
=====================  =======
``u_delay_estimator``  44,093
``u_weighting``        7,997
``u_power_map``        4,745
``u_eq_buffer``        4,687
``u_pilot_extractor``  4,319
``u_sequencer``        3,254
``u_pilot_store``      1,536
``u_axi_regs``         878
top and synchronizers  753
total                  72,262
=====================  =======

The total includes the 36 macros. Cell area is 10,776 um2 of standard cells and
33,708 um2 of macros. SLVT is 17.4% of the cells.

The count is 7% under the planned 78,000. Eight lanes is the largest count
that shortens estimation (9 and 10 keep four passes), so ``LANES`` stays at 8
and the planned size is corrected to the measured one rather than padded.
The estimator is larger than the plan's 6,000 cells a lane would suggest in
total (5,400 a lane plus 656 for ``basis_gen``), and the sequencer larger than
its 1,500 (snapshots of four records and a 16-entry segment queue), while
the weighting and AXI units came out smaller.
