Run 026: the stages after the tree share their opening
======================================================

After release 1.1, the stitch, repair, route and ECO stages open their
database through one procedure of the flow settings (``open_built_tree``)
in place of seven lines each, the stitch stage picks its next flop and its
next branch through one nearest-item procedure in place of two loops, and
the hold-buffer class script and the flow count standard cells through one
test (commit 8c8c0a8). A second commit (6a84f7d) made setup and hold repair,
and the tree and path sections of a stage's report, one procedure each,
shared by the repair, route and ECO stages. None of this is meant to change
the layout.

To see that it does not, a clean clone holding each commit's files, with an
empty build folder ran ``make gds THREADS=8`` (3 to 5 minutes), and the
first also ``make hold-classes``:

- the final DEF equals run 023's byte for byte (SHA-256
  ``2738b1cf56cc79834b1aa35e3c0eaf5186127551e00cfd38d0721823ae1228a7``);
- so do the stitch stage's chain file, the repair stage's DEF, the final
  SPEF and the repair, route and ECO stages' reports (the second commit's
  build; the first's was compared on the chain file, the repair DEF and
  the route and ECO reports);
- the hold-buffer classes and the table of each hold buffer equal run 023's.

The sign-off of release 1.1 (runs 023 and 024) therefore holds for the
layout that these commits build; the sign-off command was not run again.

A third commit made the shared opening stop on a clock-wire setting other
than ``estimated`` or ``routed``, where it had taken any other word for
routed. Rebuilt the same way, the final DEF and the ECO report are again
equal byte for byte to run 023's; the ECO stage given ``routd`` stopped
with ``open_built_tree: clock wires 'routd', not estimated or routed``.
