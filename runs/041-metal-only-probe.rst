Run 041: metal-only flow on release 2.0's layout, a probe
=========================================================

The metal-only flow had only run on release 1.3's layout. To see that it
still works from release 2.0's final layout, a scratch patch that sets
``LAYOUT_REVISION`` to 1 in ``rtl/axi_regs.sv`` was put in ``eco/metal/``
for this run alone and removed after it; it is not part of the repository,
and no sign-off configuration was written for it.

``make metal-layout`` on the development build (run 039's layout, 4 threads,
13 seconds for the layout stage):

.. code-block:: text

   changed_points: u_axi_regs.s_axi_rdata[8]$_DFF_P_/D
   spares_used 2 (OR2x2), groups_used 2, nets_touched 8, farthest_spare_um 29.5
   cells added 0, removed 0, start cells moved 0, resized 0
   nets routed again 8, global route overflow 0, router drc 0, unrouted nets 0
   worst slack max 7.32, worst slack min 6.08

``make metal-spare-check METAL_SPARES_MAX=3`` passed (worst register
40.37 um from a complete group afterwards, 76 registers beyond 30 um, which
that check only reports after a change). The patch needed no constant 1,
so the plan's new use of the tie-high, already in the script that ran, was
not reached in a layout; it was tried on a hand-made plan only, where a spare's constant
input went to its own group's tie-high and a changed point's to the nearest
free one, passing over a tie-high already in use.
