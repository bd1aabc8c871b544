Runs 003 and 004: synthesis margin for the scan flops
=====================================================

Synthesis met 677.9 ps by its own estimate in run 001, but placement missed by
78 ps, partly because the scan flops swapped in after the floorplan are slower
than the plain flops that synthesis sized against. Both runs add 60 ps to the
setup uncertainty during synthesis only (80 ps in all), on the RTL of commit
cee788a, and place with the scripts of that commit.

=======  ==============  =======  ======  ======  =========  =========
run      synthesis       cells    SLVT    WNS     TNS        hold
=======  ==============  =======  ======  ======  =========  =========
002      plain           72,262   17.4%   -77.7   -1,566     +7.1
003      +60 ps margin   77,048   24.2%   -23.3   -357       +5.5
004      margin, high    75,809   21.2%   -49.4   -619       +7.1
=======  ==============  =======  ======  ======  =========  =========

The margin moves the worst paths out of weighting and into the lanes'
multiplier and product-sum stages, which are now the whole list. The high
effort setting did not help the placed result. The margin costs 5,000 cells
and brings SLVT to 24.2%, too close to the 25% limit for the repair steps
that follow, so the lanes are being pipelined further in the RTL before the
margin is settled. Placement noise of tens of picoseconds (run 002) applies
here too.
