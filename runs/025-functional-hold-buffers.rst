Run 025: why the functional hold buffers rose in release 1.1
=============================================================

Release 1.1 carries 2,992 hold buffers on functional paths, against 2,556
in release 1.0.1 (runs 020 and 022). The classifier counts a chain of hold
buffers that drives pins of several classes in the first class that it
drives, scan hops first, so one possible cause was that buffers which served
both an ``SI`` pin and a functional pin in release 1.0.1 were counted as scan
hops there and as functional once the scan order changed. This run tests
that.

What ran
--------

Release 1.0.1 was rebuilt from its tag (``v1.0.1``) in a clean clone with an
empty build folder (``make gds THREADS=4``, 4 minutes); its final DEF holds
12,692 hold buffers, as in run 017. ``scripts/hold_classes.tcl`` of this
commit was run on that build with the same settings as ``make
hold-classes``, and gave run 020's classes (9,432 across gates, 17 within a
gate, 650 SRAM inputs, 37 ports, 2,556 functional). The run 023 build had
its own tables from the same script. ``scripts/compare_hold_classes.py``
then set the two builds' tables side by side::

   functional hold buffers: 2556 before, 2992 after
   after, by what the same driver pin carried before:
        2435  driver had functional buffers before too
         557  driver had no hold buffer before
   before, on drivers with no functional buffer after: 154
   scan flops in both: 19564; moved 4414; on the same leaf net 19564
   clock arrival change at FF, ps: mean 0.27, sd 1.14, min -3.73, max 4.02; over 1 ps 9229, over 2 ps 1275

What it decided
---------------

The rise is not a change of class: no functional hold buffer of release 1.1
hangs on a driver pin that carried scan-hop buffers in release 1.0.1. Of the
2,992, 2,435 sit on drivers that had functional buffers before, and 557 on
drivers that had none; 154 of release 1.0.1's functional buffers sit on
drivers that have none now. The functional hold repair itself changed.

Every scan flop stayed on its leaf net, but 4,414 of the 19,564 moved in
legalization, and their clock arrivals at FF moved by up to 4 ps either way
(standard deviation 1.1 ps). Hold at FF is met with a few ps of slack, so
shifts of that size may make and unmake hold misses; the stitch stage's
repair of slew and capacitance may also change the nets that the repair
stage then sees. Neither was traced path by path to the 557 new buffers, so
the cause stays open.

``scripts/compare_hold_classes.py`` given a folder without tables stopped
with ``compare_hold_classes: FAIL, missing input /nonexistent/buffers.csv``
(exit 1). It is a diagnosis and judges nothing.

The routed wire
---------------

Release 1.1's routed wire is 4,172 um longer than release 1.0.1's although
its scan hops are 6,841 um shorter (run 022). ``scripts/wire_by_class.py``
summed each final DEF's routed segments by net class, each net in the first
class that it fits: clock nets (``USE CLOCK``), nets that touch a hold
buffer, nets into a scan flop's ``SI`` pin, and all others. Its totals equal
the sign-off's wire figures of runs 017 and 023::

   class         release 1.0.1             release 1.1               change
   clock          51,854 um,  1,354 nets    52,204 um,  1,354 nets      +350 um
   hold buffer   111,587 um, 22,753 nets    72,324 um,  6,276 nets   -39,263 um
   scan hop      128,279 um, 11,495 nets   169,114 um, 19,339 nets   +40,835 um
   other         494,569 um, 68,688 nets   496,819 um, 68,574 nets    +2,250 um
   all           786,290 um                790,462 um                 +4,172 um

A flop's output net carries its functional loads and the next flop's
``SI`` pin in one, so the hold-buffer and scan-hop classes trade nets as the
buffers leave: together they grew by 1,572 um. The rest of the rise lies in
the clock nets (+350 um) and in functional nets that touch neither an
``SI`` pin nor a hold buffer (+2,250 um), which the 4,414 scan flops moved in
legalization may account for; that, and why the nets with ``SI`` pins grew
while their hops shrank, was not traced net by net. The script given a DEF
that does not exist stopped with ``wire_by_class: FAIL, missing input
/nonexistent.def`` (exit 1); it judges nothing.
