Run 052: hold margin in the last repair, and a sign-off preview
===============================================================

The last repair now keeps ``ECO_HOLD_MARGIN`` = 5 ps. It rerouted 410 nets
around the new hold buffers and left hold at +8.95 ps and setup at +17.79
ps (flow's extraction), with 5,167 hold buffers, 2.41% of the standard-cell
area, and no router violation.

A ``signoff run --only slack,clocks,electrical,power,ir,goals`` (own
``--out``) on that layout:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst hold30712/Y 0.3361 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=224.56 period_ns=0.6779 setup_slack_ns=0.023704 hold_slack_ns=0.008769

``hold30712`` is an ``HB1xp67`` that the repair put ahead of
``wd_in[49]`` of pilot store banks 1 and 9, which share write data and
stand in different columns, so the weak cell drives both pins. The last
repair now mends slew and load after the hold repair, before the nets are
routed again (run 053). Goals failed only because ``--only`` left out the
checks that give their figures.

========================  ==========
figure (sign-off)         value
========================  ==========
setup at SS               +23.7 ps
hold at FF                +8.8 ps
power at TT, workload     224.56 mW
SRAM macros               193.19 mW
standard cells            31.37 mW
static IR drop, worst     1.33%
========================  ==========
