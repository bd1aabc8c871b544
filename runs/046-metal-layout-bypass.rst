Run 046: the weighting bypass in metal on release 2.0's layout
===============================================================

The plan (``make metal-plan``) compares the synthesized patched copy with
release 2.0's final layout (run 039's, final DEF SHA-256 a9cf5fdd...). Its
first version rebuilt each changed point's whole cone and needed 40 spares
in 12 groups and 122 nets, most of them for the read multiplexer of
``s_axi_rdata[3]``. A point's new function is the old one with one term
added, so the plan now keeps the old input and rebuilds only the term where
that is smaller: 33 spares with single-net terms, 7 with terms of two nets.
With two-net terms the random values first found two layout nets whose AND
agreed with the new term of ``s_axi_rdata[3]`` on every draw, although that
term reads the new register and no layout net can. The ``CONTROL`` decode is
true in only a few of the draws. A net that reads a new register now never
matches a layout net, and a term must read every new register that its
point reads. The plan that the layout uses:

.. code-block:: text

   new register u_axi_regs.cfg_bypass$_DFF_P_
     spare flop spare_g029_sdfh_0, clock net u_axi_regs._0069_ (3 sinks)
     11.3 um from the sinks' center, sinks at 329.2 ps at SS (the estimate)
     scan enable on net463, scan input on the group's tie-low
   changed points: s_axi_rdata[3]/D, s_axi_rdata[8]/D, s7_no_power/D, the spare's D
   spares used 7 in 3 groups, nets touched 21, new nets 6, farthest spare 29.5 um
   longest new net metal_net_0, 103.4 um across its cells' places

The first layout had the scan enable on the tie-low, as the plan then said.
The design review found that shift would then leave the flop holding
shifted data at capture, and the second layout takes the scan enable of
the nearest ``cfg_avg_shift`` flop. Both were laid out by ``make
metal-layout`` at 8 threads in about 90 s, with the flow's extraction (layout
2's final DEF has SHA-256 02893f36...):

======================================  ===================  ===================
figure                                  layout 1             layout 2 (release)
======================================  ===================  ===================
nets routed again                       20                   21
cells added, removed, moved, resized    0                    0
overflow, router DRC, unrouted nets     0                    0
worst setup at SS, 625 ps               +7.31 ps             +7.30 ps
worst hold at FF                        +6.08 ps             +6.08 ps
new clock pin arrival at SS             340.5 ps             339.9 ps
``axi_clk`` insertion, spread           326.9-340.5, 13.6    326.9-339.9, 13.0
``cfg_bypass`` to ``s7_no_power``       +256.18 / +29.03 ps  +256.23 / +27.76 ps
``s_axi_rdata[3]``, setup / hold        +111.68 / +80.49 ps  +111.52 / +78.89 ps
``s_axi_rdata[8]``, setup / hold        +245.17 / +47.54 ps  +248.58 / +46.34 ps
spare flop data, setup / hold           +812.20 / +58.61 ps  +817.75 / +58.79 ps
======================================  ===================  ===================

Release 2.0's worst paths stay where they were (``fft_data`` into the
pilot extractor at setup, SRAM write data at hold). The new clock pin lands
10.7 ps after the plan's estimate, since the gate's ``ICGx1`` drives about
12 um more wire, and the ``axi_clk`` spread rises from 6.4 to 13.0 ps. The
worst path of the change is the read of ``s_axi_rdata[3]`` from the status
counters, through a hold buffer of release 2.0 and the new ``AO21x1``.

The proof of the metal netlist (``make metal-equivalence``) ended
EQUIVALENT on both layouts, with the spare flop named
``u_axi_regs.cfg_bypass$_DFF_P_`` in the proof's copy of the netlist, so that
its output is a common free variable of both designs (19,942 register
outputs, none one-sided). The same job on the netlist as the layout writes
it, with the spare's own name, ended without an answer:

.. code-block:: text

   diagnosis: 3 points rest on registers without partner and were not compared in full
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

``make metal-mask-diff`` compared the two GDS files layer by layer: M2 to M7
and V1 to V6 changed, every other layer (M1, V0, the cell layers, M8, V7,
V8, M9 and the pin layers) is the same.

Repair rounds, as probes in their own folders (not the release layout):

* ``METAL_HOLD_MARGIN=40``: the hold of 27.76 ps into ``s7_no_power`` took
  ``spare_g001_hb2_1``, 6.7 um away, and read +48.14 ps in round 2 (setup
  +210.99 ps), which then needed nothing more.
* ``METAL_SETUP_MARGIN=120``: the 111.52 ps into ``s_axi_rdata[3]`` took
  ``spare_g036_buf_1``, and the next round read 87.96 ps, so the stage
  stopped. Before that guard existed, three more buffers took the path to
  66.15 and then 28.44 ps. A spare buffer does not help this path, whose
  delay is in its cells, and no setup repair in metal is known to work on
  it.

The sign-off command's checks of structure, crossings, equivalence with the
synthesized netlist and the RTL passed on layout 2 (``--only``), and its
frozen check failed only on the spare flop's clock pin, which the
configurations now list under ``except`` with the reason.
