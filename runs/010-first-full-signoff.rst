Run 010: first full sign-off
============================

``signoff run signoff/datca_cim.toml -j 4`` ran on the layout of run 009
(commit e5f64e4), from a separate checkout of that commit with its own build
folder, so that layout work could go on beside it. It took 91 minutes. That
checkout had no locked limits beside it, so ``lock`` was not applicable there;
the main checkout passes it.

Most groups passed on the first try: ``design``, ``bench`` (11 of 11),
``coverage`` (3 of 3), ``mutants``, ``size``, ``placement``, ``grid``,
``macros``, ``routing``, ``lvs``, ``corners``, ``slack`` (36 of 36),
``electrical``, ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and
``goals``. Eight failed:

===============================  =============================================  ============================
check                            cause                                          fix
===============================  =============================================  ============================
rtl, structure, crossings,       a clock buffer and its output net shared a     distinct net names (f6369db)
equiv, power, ir, gatesim        name, which the netlist reader refuses
(final netlist), parasitics
drc                              332 markers of M6.W.2 (M6 wider than 640 nm)   grid rework (run 012)
                                 and 45 of V7.M7.EN.1 at the M5-to-M8 via
                                 stacks of the power grid
record                           no recorded figures yet                        listed as open
===============================  =============================================  ============================

The reader's message::

   ERROR: Cannot add cell `\axi_clock_delay_1' because a signal with the same
   name was already created

and the figures of the run::

   bench_estimate_cycles=25618 bench_release_cycles=28183
   bench_release_gap_cycles=0 synth_cells=76863 die_area_um2=76150
   core_area_um2=73164 setup_slack_ns=0.01376 hold_slack_ns=0.002559

The project's own four-state reset check found ``scan_out`` unknown in
functional mode on the same netlist, since each chain ends on a data register
without reset; commit f6369db also gates each ``scan_out`` with ``scan_en``.
