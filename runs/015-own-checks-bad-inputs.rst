Run 015: the project's own checks on bad inputs
===============================================

Each own check was run once by hand on a copy of a final-layout file (run
013's build) with one fault put in, to see it fail. The copies were made
with ``sed`` outside the repository; nothing in the design changed.

==================  ==========================================  ==========
check               bad input                                   result
==================  ==========================================  ==========
check_slack         the ECO report with setup slack -5.00 ps    FAIL, 1
check_slack         with ``--routed``, the route report with 3  FAIL, 1
                    router markers and 1 unrouted net
unrouted_nets       the routed database with the wire of        1 counted
                    ``fft_ready`` destroyed
supply_faults       the routed database with the VDD pin of     1 counted
                    one flop disconnected
vt_share            the final DEF with every LVT cell renamed   FAIL, 1
                    to its SLVT twin (100%)
check_floorplan     the placed DEF with pilot-store SRAM 0 at   FAIL, 1
                    R90 and ``fft_data[0]`` on the south edge
scan_shift          the final netlist with the SI pin of the    FAIL, 1
                    100th flop of chain 0 tied to 0
scan_shift          the chain file with two neighbouring flops  pass, 0,
                    of chain 0 in swapped order                 then FAIL
reset_xcheck        the final netlist with the ``dm_valid``     FAIL, 1
                    output buffer fed by an undriven net
clock_report        the placed DEF, before the clock tree       FAIL, 1
==================  ==========================================  ==========

The failing runs printed::

   setup: worst slack -5.00 ps is negative and signoff/pending does not list flow_slack
   router drc: 3 router DRC markers, and signoff/pending does not list flow_routing
   unrouted nets: 1 signal nets without a wire, and signoff/pending does not list flow_routing
   vt_share: FAIL, SLVT share 100.00% is over 25%
   FAIL orientation: u_pilot_store.g_bank\[0\].u_sram.u_ram is R90, only R0 (N) and MY (FN) are allowed
   FAIL pins: fft_data[0] is on the south edge, not the north
   chain  0: 1631 flops, 0 lockup latches, inverting, 256 bits checked, 141 mismatches, first at cycle 1631
   XCHECK FAIL cycle 8 dm_valid z
   FIGURE clk_all_insertion_max_ps 16950.7
   clock_report: FAIL

Weakness found and mended
-------------------------

The scan shift check first passed with two flops of a chain swapped in the
chain file. It read each chain's ports, flop count and lockup latches from
the file, shifted a pattern from ``scan_in`` to ``scan_out`` through the
netlist, and checked that each chain delayed it by its length with the
expected inversion; nothing held the netlist to the order of the flops inside
a chain, which is what a pattern generator loads its bits by. The check now
also traces each link in the netlist: the scan input of every flop (the D of
the lockup latch) must be driven, through buffers and inverters alone, by the
element before it in the file. On the same swapped file it now fails before
the simulation::

   scan_shift: FAIL, chain 0: u_weighting.u_output_queue.g_entry[11].entry[36]$_DFF_P_ shifts from u_weighting.u_output_queue.g_entry[14].entry[36]$_DFF_P_, not from u_pilot_store.g_bank[3].capture[11]$_DFF_P_ as the chain file says

and on the final layout's own file it passes, with 19,553 links checked
(19,564 flops and one lockup latch in 12 chains)::

   FIGURE scan_order_links 19553
   scan_shift: pass

Routing counts in CI
--------------------

The same pass found that CI's slack check read only the slack lines of the
route report, so router markers and unrouted nets would not have failed it.
Nor did any CI step look for an unconnected supply after placement. The
route and ECO reports now also count signal nets without a wire and supply
faults (instance supply pins on no net, and a supply grid that the
connectivity check of the place-and-route tool finds broken), and with
``--routed`` (which ``make slack-check`` gives once the layout is routed)
the check fails on overflow, router markers, unrouted nets or supply faults
that ``signoff/pending`` does not list as ``flow_routing``, and on a report
that lacks any of the four lines. The grid half of the supply count was not
given a broken grid; the disconnected pin above was counted by the pin
half. The flow run again with the counts added wrote a final DEF equal byte
for byte to the one of runs 013 and 014.
