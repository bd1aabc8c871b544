Run 060: scan_en timed in shift mode, and the last repair stage's router count
==============================================================================

Two checks were weaker than the requirements ask. ``scan_en`` was held at 0
by case analysis in functional mode and at 1 in shift mode, with no delay in
either, so its tree to 19,610 scan flop SE pins, 298 clock gate test enables
and the ``scan_out`` gates was bounded by nothing. And the ECO stage, when it
made no repair, deleted its own router report and then counted it, so its
report read ``router drc 0`` whatever the spare stage had left.

``shift.sdc`` now gives ``scan_en`` the shift budget of every port (2 ns
maximum and 0 minimum from the mean ``clk`` arrival) in place of the case
analysis. Sign-off timing of release 3.0's layout (run 053's database) with
the new constraint, on 8 threads:

==========================================  ===========  ===========
from ``scan_en``, shift mode                SS           FF
==========================================  ===========  ===========
setup, worst (to ``scan_out[11]``)          +746.1 ps    +825.1 ps
setup to SE pins and test enables           +1517.8 ps   +2104.5 ps
hold                                        +6.7 ps      -4.85 ps
==========================================  ===========  ===========

The hold miss is the SE pin of
``u_delay_estimator.lane[6].u_cmac_lane.ic_low[12]$_DFF_P_``, about 6 um
from the ``scan_en`` port buffer on the west edge. The buffer (22 ps and
8.7 ps of wire) feeds it directly, and its clock arrives 24 ps after the
reference register's. The layout flow timed ``func.sdc`` alone, so no stage
saw the path. ``constraints/flow_scan_en.sdc`` is now read after
``func.sdc`` once the tree is built: it lifts the case analysis and gives
``scan_en`` the same 0 ps minimum with no maximum, so hold repair covers
the tree while setup stays with shift mode. A trial layout of release 3.0's
netlist with it gave hold from ``scan_en`` +22.75 ps at FF and functional
hold +5.47 ps at FF, and every check of the timing group passed. In that
trial the stitch stage's ``repair_design`` treated the ``scan_en`` tree as
a live net and added 17 buffers where it had added 4.

The ECO stage's branch without repair now copies the spare stage's router
report into its own folder and stops if it is missing. On release 3.0's
layout with the hold margin at 0, so that this branch ran, one marker put
into the spare stage's report gave:

.. code-block:: text

   old script:  router drc 0        slack check: pass
   new script:  router drc 1        slack check: FAIL (router DRC markers,
                                    and signoff/pending does not list them)
   report removed: the stage stops ("the spare stage left no router report")
   report restored: router drc 0    slack check: pass

With the usual margin the repair branch ran and the final DEF, netlist and
report were byte for byte as before. Not checked: whether the repair
branch's incremental detailed route reports markers outside the regions it
routes again. Every stage's router count now also stops on a missing
report instead of reading 0 (commit ff724ee).

The first full layout with these constraints stopped in the stitch stage
after 27 minutes: with ``scan_en`` timed, every scan input that the stage
connected sent the timer through the scan paths again. The stage now holds
``scan_en`` at 0 while it orders the chains by clock arrival, takes 1.5
minutes, and writes the same chains (run 061).
