Run 016: hand-off read-back and the grid count on bad inputs
============================================================

The hand-off constraints were copies of the project's SDC files, which
source the sign-off command's helper from its install folder, so a chip
timer elsewhere could not read them. ``make handoff`` now writes each mode's
SDC from the final layout after the tree, with the SPEF read first, and reads
every view back in fresh timer sessions (``scripts/check_handoff.py``). This
run saw that read-back fail on bad inputs, and gave the grid half of the
supply-fault count its first broken grid. All of it ran on run 013's layout,
in this build, with the scripts of commits 6d93be3 (hand-off) and a351b83
(grid count). The bad copies were made with
``sed`` and a short Python edit outside the repository.

First read-back
---------------

The first SDC written by the timer passed at SS and stopped at FF::

   miss: read_back_func_ff.log: Error: read_sdc stopped: Error 115: func.sdc line 1334, library 'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' not found.

The timer, with both corners loaded, names the slow library in each of the
349 ``set_driving_cell`` lines. The hand-off script now drops that option and
keeps the cell name, which each corner's library has. After the change all
four sessions and both Liberty reads pass::

   read_back: func ss worst max slack 18.70 ps
   read_back: func ff worst min slack 3.99 ps
   read_back: shift ss worst max slack 559.22 ps
   read_back: shift ff worst min slack 10.66 ps
   FIGURE handoff_ports 554
   check_handoff: pass

These slacks come from the delivered files alone and are not sign-off
figures (sign-off gave +23.0 ps and +3.7 ps in run 014).

Bad inputs
----------

====================  ===================================================  ===============
check                 bad input                                            result
====================  ===================================================  ===============
check_handoff         ``func.sdc`` with one reference pin renamed          FAIL, 1
                      (``value[30]`` to ``value[99]``)
check_handoff         the project's own ``constraints/func.sdc``, which    FAIL, 1
                      sources the helper
check_handoff         the LEF with pin ``dm_ready`` renamed                FAIL, 1
check_handoff         the SDC written with ``-library``, read at FF        FAIL, 1
supply_faults         the routed database with one VDD via array from M1   stage error,
                      to M2 removed                                        then 1 counted
supply_faults         the routed database with one of the 16 VDD M9        0 counted
                      straps removed
====================  ===================================================  ===============

The failing runs printed::

   miss: read_back_func_ss.log: Warning 363: func.sdc line 22, pin 'u_delay_estimator.lane[7].u_cmac_lane.tap[14].value[99]$_DFF_P_/CLK' not found.
   miss: func.sdc line 38 reads another file: source /opt/signoff/sdc.tcl
   miss: datca_cim.lef lacks 1 ports of the netlist, such as dm_ready
   miss: datca_cim.lef has 1 ports that the netlist lacks, such as dm_readyx

The project's own SDC read without error on this machine, where the helper
is installed, and the read-back failed it only on its ``source`` line. It
also timed differently (hold +2.67 ps at FF), because in a fresh session the
helper sees no built tree and gives plain clock options.

The grid count
--------------

With one M1-to-M2 via array of VDD removed, 204 cells on the top row were
cut off from the grid. The connectivity check stopped the session with an
error instead of returning a result::

   Cut off from the main part of net VDD: 1 part(s) with 204 cell and 0 block pins.
   Check connectivity failed on VDD.

So the route and ECO stages would have stopped without their report, and CI
would have failed on the missing report rather than on the count. The
procedure now catches the error and counts a fault, and the same copy gives
``supply faults 1``.

One M9 strap removed was not counted, because the other 15 straps of VDD
keep every shape connected. A lost strap shows up only as a higher drop in
the sign-off's IR check, and that was not run on this copy.
