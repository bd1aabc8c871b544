Run 058: the metal-only flow on release 3.0's layout, a probe
=============================================================

The metal-only flow stays for the next change on release 3.0, and
``eco/metal/`` is empty. To see that it still runs on the compact layout,
a patch that sets ``PARAM``'s layout revision to 1 (one constant in
``rtl/axi_regs.sv``) was put into ``eco/metal/`` of run 057's clean clone,
outside the repository, and ``make metal-layout metal-slack-check
metal-equivalence THREADS=8`` ran on run 057's final layout:

.. code-block:: text

   changed points
     u_axi_regs.s_axi_rdata\[8\]$_DFF_P_/D
   spares used 1 in 1 groups, nets touched 4, new nets 1, farthest spare 1.8 um

   cells added 0
   cells removed 0
   start cells moved 0
   start cells resized 0
   nets routed again 4
   global route overflow 0
   router drc 0

The plan took one ``OR2x2`` of ``spare_g008``, the layout stage routed four
nets again with no repair round, the changed path keeps +323.6 ps of setup
(``axi_clk``), the slack check passed at +17.79 / +8.95 ps, and the proof
against the patched RTL was EQUIVALENT. The plan and layout took under two
minutes. No sign-off, bench or hand-off ran on the probe, and the patch was
not kept.
