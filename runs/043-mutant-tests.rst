Run 043: bench and mutants with the neighbors run
=================================================

Release 2.0's sign-off (run 040) caught 30 of 30 mutants of the general
draw and 17 of 20 control mutants at both grades. Mutants 96, 104 and 105
survived: ``read_pending`` of pilot store bank 11 stuck at 1, bit 0 of the
estimator's ``update_pass`` inverted outside ``est_start``, and the core
reset held inactive in the sequencer's ``settle`` counter. Before changing
the bench we ran the mutant check alone on the 1.6 GHz configuration, with
the same RTL and bench:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 300 s
         note: control: set aside by rule, without proof, and redrawn: 100, 105.
         note: survivor 96 (control): rtl/pilot_store.sv:33: u_pilot_store.g_bank[11].read_pending stuck at 1
         note: survivor 104 (control): rtl/delay_estimator.sv:238: bit 0 of the value after
               'end else if (back_last_stage[9]) begin' inverted in 'if (est_start) begin', ...

So mutant 105 is set aside in some runs and survives in others, depending
on whether the command's analysis of it finishes in time.

We worked each mutant through against the ports and the AXI registers,
after resets, clears, disabled neighbors and back-pressure, with scratch
copies of the RTL that count what the mutated logic feeds. None of the
three changes an output under any input, and the verification document
gives each case in "Mutants that no test can catch". Mutant 96 does feed
lanes 6 and 7 other words when neighbor 0 of carrier 1 is disabled, but no
run estimated with any neighbor disabled. We added the run ``neighbors``
(``model/gen_cases.py``, listed in ``design.json``): one neighbor of each
carrier is off for CRS symbol 4 and back with a new PCI for symbol 7, and
symbol 11 is skipped with neighbor 1 of carrier 0 off while that neighbor's
maps are valid. It takes about 1.3 s in the two-state simulator and passes
in the four-state one. The RTL is unchanged.

The new run was seen to fail on two bad copies of the RTL, which pass the
other seven runs. Two more copies pass it, as the worked cases predict:

==============================================  ===============================================
copy of the RTL                                 neighbors run
==============================================  ===============================================
every map valid at the end of an estimation     126 failed checks, first at beat 1219 (symbol 7)
hit decode without the neighbor enable          201 failed checks, first at beat 1809 (symbol 11)
update mask without the neighbor enable         pass
mutant 96                                       pass (also workload, resets, config)
==============================================  ===============================================

Then both configurations ran ``--only bench,mutants -j 6`` at commit
f8f0208, one after the other, 4 min 8 s and 4 min 10 s:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 43 s
   PASS  mutants      2 of 2 items passed, 246 s
         note: survivor 96 (control): rtl/pilot_store.sv:33: ...
         note: survivor 104 (control): rtl/delay_estimator.sv:238: ...
         note: survivor 105 (control): rtl/sequencer.sv:316: u_core_rst_sync.rst_n_out stuck at 1
               as the condition of 'settle <= 3'd0;', in the logic of u_sequencer.settle

==============================  ===================  ===================
figure                          run 040              run 043
==============================  ===================  ===================
bench runs                      7                    8
RTL simulation, all runs        8.4 s (1.6 GHz)      11.2 s (1.6 GHz)
general draw                    30 of 30             30 of 30
control draw, 1.6 GHz           17 of 20             17 of 20
control draw, 1.475 GHz         17 of 20             17 of 20
surviving control mutants       96, 104, 105         96, 104, 105
==============================  ===================  ===================

Every figure is the same at both grades except the simulation time (11.1 s
at 1.475 GHz). The bench figures did not move: release 28,183 cycles with
no gap, estimation 25,618 cycles, unity latency 15. ``make unit``, ``make
boundary-bench`` (both simulators) and ``make model-test`` (18 tests)
pass, and regenerating every case left the other eight byte for byte.

Not checked: the new run on the synthesized and final netlists (the
sign-off command's gatesim), coverage, and the lock and design checks,
which these runs left out. Only the neighbors run ran in the four-state
simulator; the other runs and the bench did not change. The scratch counts
behind the worked cases come from the runs of ``design.json``, and the
arguments, not the runs, cover the other inputs.
