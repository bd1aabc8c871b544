Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan and requirements
alone. Each row is a failing case that was worked through the plan, the fix
that the specification now carries, and the test or run that covers it. Runs
named ``test=...`` are runs of the top-level testbench (the verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 32 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The basis kept every fifth DFT bin with the wrong sign, so a single
       path at 55.6 ns put none of its power in the map.
     - high
     - Sixteen adjacent bins ``exp(-j 2 pi m d / 200)`` from a window start per
       carrier and neighbor; mod-200 phase index and a quarter-wave table.
     - Model test of a single-path sweep inside and outside the window;
       ``test=sweep``.
   * - The map address was only known after the bank mux, so weighting took 11
       to 13 cycles.
     - high
     - The write side stores ``m`` and the hit flags in the entry; weights are
       formed in logs without multipliers. Nine stages.
     - Latency check in the testbench (every element within the bound at the
       ports); placed timing of the weighting pipeline.
   * - The LTE-to-NR tone map ignored the LTE DC subcarrier.
     - high
     - Register with the NR index of the LTE DC; two-segment map; the DC tone
       is never hit.
     - ``test=config`` with hits at LTE 599 and 600, an element on the DC
       tone and a non-default DC.
   * - The Gold sequence start was ambiguous (1620 or 1640 steps).
     - medium
     - ``x2`` advanced 1620 steps, ``x1`` from its advanced state.
     - Model test of ``c(n)`` against values worked out from TS 36.211,
       section 7.2; extractor unit bench; ``test=sweep`` with a known PCI and slot.
   * - Registered ready inputs lost, repeated or halved beats.
     - high
     - ``dm_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive their output
       registers' load enables; ``eq_ready`` is registered with a skid entry.
     - ``test=backpressure`` (``dm_ready`` toggling every cycle and held low),
       ``test=axi`` with the readies held high; ``release_gap_cycles`` of 0.
   * - Synchronous resets behind closed clock gates never took effect.
     - high
     - Every clock gate is held open while its domain's reset is asserted.
     - Four-state run with no control output unknown after reset;
       ``test=resets`` reads the configuration back after an AXI reset.
   * - Release and estimation collided on the single-port power map.
     - high
     - One user at a time: estimation waits for earlier symbols' release,
       map-reading releases wait for the estimation.
     - ``test=lag``; assertion in the power map that no macro sees both users
       in one cycle.
   * - Lane counts 9 and 10 were refused, and 5 to 7 aliased combinations.
     - high
     - The RTL accepts 4 to 10 lanes; slots of 32 or more do nothing.
     - Estimator unit bench at 4, 8 and 10 lanes against the reference
       arithmetic.
   * - Configuration was not tied to its symbol, and a short map clear could
       be missed.
     - medium
     - Each record keeps a snapshot; map clear is a sticky request.
     - ``test=config`` (PCI write and AXI reset between a symbol's two sides,
       map clear between symbols).
   * - Clock trunk taps were unbalanced (84 ps spread against 60 ps skew).
     - high
     - Delay-matched trunk, taps within 10 ps, the tree built below the taps.
       Built and measured, it left the gated branches unbalanced (276 ps of
       spread), so the tree is built from the pins instead (run 007).
     - Clock report after the clock tree and after routing: insertion 290 to
       344 ps, spread 54 ps with the SRAM pins (run 012); sign-off ``clocks``
       group (runs 009 and 011).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 32 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A core reset inside carrier 0 of a CRS symbol left a record that was
       never complete, so the block held the symbol's elements for good.
     - high
     - A record still extracting when an ``fft_first`` of another tag arrives
       becomes skipped and frees the pilot store.
     - Sequencer unit bench; ``test=resets`` with a reset inside carrier 0.
   * - With the equalizer silent for a subframe, estimation stalled and
       records piled up until tags wrapped.
     - high
     - The equalizer sends a tag-only beat (``eq_empty``) for a carrier symbol
       without elements; a record is retired once a later tag is seen.
     - ``test=lag`` with empty markers; sequencer unit bench.
   * - A map clear could be used up by a symbol extracted with the old
       neighbor.
     - medium
     - The request moves into the record at the first tone of the next CRS
       symbol that is not skipped and applies at that symbol's estimation.
     - ``test=config`` with a clear written while an estimation is pending.
   * - The weights of a skipped CRS symbol were undefined.
     - medium
     - A skipped symbol keeps its snapshot and is weighted from the latest
       averaged map, with unity where the map is not valid.
     - ``test=config`` and ``test=lag`` with skipped symbols, against the model.

Review of the ERASED ECO plan
-----------------------------

The plan of release 1.2 (the ``ERASED`` counter and the ECO that adds it to
release 1.1's layout) went to a reviewer who had only the requirements, the
specification and that plan, and who worked cases through it.

.. list-table::
   :header-rows: 1
   :widths: 28 8 32 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The ``clk`` spread was 53.9 ps against 60 ps. A clock gate hung by
       distance on any leaf, with 32 flops straight on its output, could land
       the counter's flops past 346 ps or leave their clock slew unchecked.
     - high
     - The gate joins the clock net of the nearest existing gate that drives
       one leaf buffer with 16 flops or more, takes its cell, and gets a leaf
       buffer of the same cell, as the tree built every other gate.
     - ECO layout report and sign-off ``clocks`` (runs 027 and 028).
   * - ``erased_event`` on a gated leaf would miss transfers while that gate
       is closed.
     - medium
     - Only flops clocked by a tree buffer, not by a gate, are candidates for
       its leaf.
     - The plan (``scripts/eco_patch.py``); ``equiv`` and the bench on the
       patched design (run 028).
   * - The weight bits and ``dm_valid`` drive output ports with about 72 ps to
       spare; new loads on those nets could break the port budget, and the
       ``dm_ready`` net gains a load.
     - medium
     - The cone inputs never join a net that drives an output port; the nets
       that gain loads count as touched, so repair may buffer them. The port
       budgets are checked at both corners.
     - Sign-off ``slack`` with the port budgets (run 028).
   * - A read whose address handshake comes one edge before the core reset
       takes hold returns 0, where "the count up to the handshake" promised
       the old value.
     - medium
     - The interface specification gives the value after the edge that
       follows the handshake, cleared at every edge at which the core is in
       reset.
     - ``test=resets`` reads before and after each core reset, checked
       against the bench's own count.
   * - Every flop has only an inverted output, so synthesis may flip a
       register's polarity, and a cone joined by name would then read it
       inverted.
     - medium
     - The plan stops if any register's polarity differs between the two
       synthesis records. ``equiv`` compares with the resynthesized patched
       netlist and ``rtl`` with the patched RTL.
     - Plan stage (run 027); ``equiv`` and ``rtl`` (run 028).
   * - The wrap from 0xFFFFFFFF and the upper counter bits are out of reach
       of any test that counts transfers.
     - medium
     - None in the bench: the count cannot be loaded from the ports. The
       model test covers the wrap.
     - Model test only; listed as open.
   * - Balancing 33 flops over 12 chains would put a hop across a gate into
       every chain and send the chains far out of their way.
     - low
     - The counter's flops follow each other in two runs of 16, each in one
       chain, and ``erased_event`` goes to a third: 1,630 to 1,646 flops a
       chain, within the 2% that the floorplan check allows.
     - ECO floorplan check and scan shift (run 028).
   * - Address 0x030 read 0, so one OR term per bit and an address decode
       would do, where the plan rebuilds the read multiplexer.
     - low
     - Not taken: the cones come from the synthesized patched RTL, so that the
       layout follows what synthesis makes of it. Reusing existing cells of the
       same function and inputs keeps the patch to 416 new cells (235 reused),
       and 241 old cells are swept.
     - The plan's estimate and the ``frozen`` figures (runs 027 and 028).
   * - The ECO's sign-off list left out LVS, crossings, the clock report,
       the four-state simulation and the floorplan and scan check.
     - low
     - The ECO has a full block configuration with the block's limits, a
       ``[frozen]`` table and goals of its own, and the own checks run on
       its layout too (``make eco-own-checks``).
     - Runs 028 and 029.

Review of the spare-cell and metal-only plan
--------------------------------------------

The plan of releases 1.3 and 1.3.1 (the specification's sections on spare
cells and on the first metal-only change, before the estimate was added)
went to a reviewer who had only the requirements, the specification and the
task, and who worked cases through it. A fix marked "not taken" leaves the
case open, and the README lists it.

.. list-table::
   :header-rows: 1
   :widths: 28 8 32 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The all-ones detect of the 32-bit ``ERRORS`` count needs more AND4 and
       NAND2 cells than the nearest groups hold, and the mapper had no way on.
     - high
     - Only the clock gate enable changes. The mapper takes layout nets that
       already equal a net of the patched cone as inputs, and when the groups
       within 60 um run out of a kind the patch is synthesized again without
       that kind.
     - The plan stage of run 033 (no ``OR4x1`` left within reach, so the
       patch was built from NOR2 and AND4 cells), ``equiv`` and ``rtl``
       (run 033).
   * - Spare registers and clock gates with a tied clock may show as
       unconstrained endpoints or unclocked crossings.
     - high
     - The clock stays tied. The timer sees a constant clock pin, so no path
       starts or ends there, and the constraints need no line.
     - Sign-off ``constrained``, ``crossings`` and ``clocks`` on release
       1.3 (run 032).
   * - A used spare register loads a leaf net sized for its flops, and a used
       spare clock gate has no leaf buffer of its own.
     - high
     - Not taken. The plan stops when the patched netlist has a register that
       the layout lacks, so no spare register or clock gate is used yet.
     - Open (README).
   * - A used spare register needs its scan enable, a place in a chain, a
       hold check on the new hops and a reset.
     - high
     - Not taken, as above.
     - Open (README).
   * - Random simulation misses rare differences, and a net that is 0 on
       every low-biased draw can match a tie or constant net.
     - high
     - Seven draws set each register output and input to 1 with chances from
       1/64 to 63/64, so an all-ones term takes both values. Constant and tie
       nets never match. Equivalence of the final netlist proves the result.
       A formal proof of each match before it is used was not taken.
     - Plan stage (the ``ERRORS`` enable found as a changed point); ``equiv``
       and ``rtl`` (run 033).
   * - Without functional mode, the scan chains make every scan flop look
       changed.
     - medium
     - ``scan_en`` is held at 0 in the comparison, and scan pins of the
       layout's flops are not compared.
     - Plan stage of run 033 (two changed points).
   * - The ``PARAM`` change meets a multiplexer whose bit 8 has no
       ``PARAM`` term, so the walk may rebuild the whole bit.
     - medium
     - The walk stops at any net that equals a layout net, so only the part
       of the bit 8 tree above the new term is rebuilt. A patch that reads
       the old D net as an input was not tried.
     - Estimate in the specification (33 spares for both changes).
   * - A group has no tie-high, so a constant 1 has no source.
     - medium
     - The plan stops on a constant 1. Synthesis of the patch gave none for
       this change. No tie-high was added to the group.
     - Plan stage of run 033; open for other changes.
   * - The 60 um limit is taken from the mean of a gate's pins, so a single
       reconnection can be longer.
     - medium
     - The plan reports the farthest spare from its pins' mean (41.0 um).
       A bound on each pin and on each path's new wire was not taken.
     - Estimate in the specification; sign-off ``slack`` and
       ``electrical`` on release 1.3.1 (run 033).
   * - Extra groups could pile onto the densest points, legalization could
       spread a group too far, and a spare could land under a routed wire.
     - high
     - Extra groups keep one reach (24 um) from every chosen center. The
       reach of every register is measured on the final layout. The router
       and the sign-off DRC judge the shapes.
     - ``make spare-check`` (worst register 27.05 um from a complete group,
       run 032); router DRC 0 and sign-off ``routing`` and ``drc`` (run 032).
   * - Tie nets with about 50 pins each are routed between wires that may
       not move.
     - low
     - A group starts in three rows. The incremental route reports overflow
       and DRC.
     - Spare stage report (overflow 0, router DRC 0, run 032).
   * - Long reconnections may break antenna rules, and no diode can be
       added.
     - medium
     - The sign-off antenna check judges the layout. The kit has no
       antenna rules, so that check has nothing to judge.
     - Sign-off ``antenna`` (N/A for the kit, runs 032 and 033).
   * - A hold fix in metal only may need a long detour to a hold cell.
     - medium
     - Not taken as a scripted repair. The metal change met hold without
       one.
     - Sign-off ``slack`` at FF (run 033); open for other changes.
   * - What ``base_layers`` compares was not stated, the metal configuration
       had no frozen table, and release 1.3 refills the layout.
     - medium
     - The metal configuration keeps base layers, ports, pins, pin order,
       outline and clock tree with nothing under ``except``. Placement
       leaves fill out of its comparison, and ``base_layers`` counts fill.
     - Sign-off ``frozen`` (runs 032 and 033).
   * - Equivalence may fail on spare registers that release 1.2 lacks.
     - medium
     - Spare registers have no fan-out and a tied clock, and sign-off's
       equivalence passed with them in.
     - Sign-off ``equiv`` and ``rtl`` (run 032).
   * - The clock report may count tied spare registers as sinks, and the
       spare hold cells may count as hold buffers.
     - medium
     - The clock report leaves registers whose clock is on a spare tie net
       out of its sinks and prints their count. Hold buffers are counted by
       name (``hold*``), so spares are not among them.
     - Hand-off clock report of release 1.3 (90 tied, run 032).
   * - A patch input may join a net that drives an output port, and a
       register held in the other polarity looks changed.
     - medium
     - Nets that drive an output port are never patch inputs. Synthesis keeps
       every register's polarity, and a register held inverted would show
       as a changed point in the plan's output.
     - Plan stage of run 033 (two changed points only).
   * - The mix has no counts behind it, and a change like release 1.2's
       would need about 33 groups.
     - medium
     - Not taken. The mix follows the kinds that release 1.2's ECO used,
       not its counts.
     - Open (README).
   * - No estimate of release 1.3.1 before the first run.
     - medium
     - The plan stage writes it, and the specification gives it.
     - Release history, release 1.3.1 (commit before run 033).
   * - No leakage figure, and no power target for release 1.3.1.
     - low
     - Power at TT is compared with release 1.2's by a script of our own.
       Release 1.3.1's power is compared with release 1.3's in the same way.
     - ``make spare-power-check`` and ``make metal-power-check``
       (runs 032 and 033).
   * - The bench cannot count to the boundary of a 32-bit counter.
     - medium
     - The bench loads the counter to just below the boundary and counts
       across it with real events.
     - Bench runs of the patched copy (run 033).
   * - The 30 um rule does not say which points it measures, and ignores
       macros in the way.
     - low
     - Cell centers are used in the plan and the check. Macros are not
       taken into account.
     - ``make spare-check``; macros open.
   * - A spare freed by a swap is not put back on its tie.
     - low
     - No swap is done by the metal stage, so no spare is freed.
     - Open for later changes.

Review of the 1.6 GHz grade
---------------------------

A fresh reviewer with only the requirements, the specification and its
section on the 1.6 GHz grade worked seven cases through the plan: an SRAM
read at the far corner, a lane's accumulator at SS with OCV, hold from SRAM
outputs at FF, the port paths at 625 ps, the IR drop at the scaled SRAM
loads, the AXI clock's phase at the pins, and both grades read from one
layout. Four held on the reviewer's own figures: the SRAM read keeps over
300 ps on the far corner's wire, a lane's loop built from kit cells takes
593 ps in LVT and 485 ps in SLVT against 605 ps, hold from an SRAM output
keeps about 90 ps even with a faster FF access, and the IR drop scales to
1.39%.

.. list-table::
   :header-rows: 1
   :widths: 28 8 32 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The budget table gives an output 625 - budget - 20 ps less the
       insertion, so ``dm_*`` keeps 19 ps for a 59 ps clock-to-output and
       ``fft_ready`` reads -86 ps, against the +80.8 ps measured.
     - high
     - The formula was wrong, not the design. Port delays count from the
       mean clock arrival at the port registers, which the constraints set
       and the hand-off's reference pins carry, so the insertion cancels.
       The table now says so, and the integration notes ask the chip to
       clock its side of each interface from the same edge.
     - Sign-off ``slack`` and ``clocks`` at both grades (port paths and
       port skew, run 039).
   * - The phase of ``axi_clk`` at the pins is bounded nowhere, and a
       late edge comes off the AXI-to-core paths, already the tightest
       class.
     - high
     - The constraints give ``axi_clk`` 20 ps either side of ``clk`` at the
       pins, as inter-clock uncertainty on paths between the two. The
       residue PCI mod 6 moved into the AXI write (run 038 left 2.48 ps on
       that crossing). The integration notes state the window.
     - Run 039: AXI-to-core setup +17.4 ps and hold +23.4 ps beyond the
       window at 625 ps; sign-off ``slack`` at both grades.
   * - SRAM address setup (+5.6 ps in run 036) rests on the view's
       typical-only 50 ps setup. Scaled like the kit's flops to SS it
       would fail by 19 ps.
     - medium
     - Not taken beyond the 10% derate that the constraints put on the
       SRAM views. No SS view exists, so every SRAM figure stays an
       estimate. Mirroring the northern banks was not tried, because the
       outline and pin placement of release 1.1 are fixed.
     - Run 039: the tightest SRAM input keeps +38.5 ps of setup at 625 ps,
       which would cover that case; open while no SS view exists (README).
   * - The spare groups add about 2,100 LVT cells, which dilutes the SLVT
       and hold-buffer shares.
     - medium
     - The SLVT check also takes the share without the spares, and both
       must be under 25%. The hold-buffer share is quoted with the spares
       in the area; without them it is 0.02 points higher.
     - ``make vt-share`` (19.52% without spares, run 039), seen to fail on
       a DEF whose spares hide a 33% share.
   * - Only the core period follows ``CORE_PERIOD``; an AXI period left at
       1250 ps would put the two clocks 0.1 ps apart at 677.9 ps.
     - low
     - The AXI period is twice ``CORE_PERIOD`` in the constraints, so both
       grades keep the divide-by-two.
     - Sign-off ``sdc`` and ``slack`` of the 1.475 GHz configuration
       (run 039).
   * - Figures are given twice or for one grade only: the names table's
       periods, hold buffers under 7% or 3%, the ready-input budget (341 ps
       at 625 ps, not 365 ps), the scaled SRAM loads, and the throughput
       bound in cycles.
     - low
     - The specification gives each once, per grade where it differs.
     - Specification, section on the 1.6 GHz grade.

Review of the weighting bypass (release 2.0.1)
----------------------------------------------

A fresh reviewer with only the requirements, the specification and the plan
(the specification's sections on metal-only changes and on release 2.0.1, and
the interface specification's sections Registers, Weighting bypass, Resets
and AXI4-Lite) worked the bypass through the spare flop's clock, the
AXI-to-core path at 625 ps with the ``axi_clk`` phase window, both resets in
mid-traffic, a write of ``BYPASS`` with elements in flight and in the first
cycle after each reset, scan, and the read-back of the registers. Cell delays
come from the ASAP7 LVT Liberty views, and FF clock arrivals were scaled from
SS by the cells' own ratio of about 0.55.

Several cases held. Even if ``u_control_gate`` is an ``ICGx1``, the added
clock pin and about 12 um of wire delay the leaf ``u_axi_regs._0069_`` by at
most about 15 ps at SS, so the spare and the three ``cfg_avg_shift`` flops
land near 345 ps against ``axi_clk`` sinks of 326.9 to 333.3 ps. That is a
spread under 20 ps of the 60 ps, far inside the 450 ps insertion. Hold into
the spare from the write registers keeps about 20 ps at FF. Setup from
``cfg_bypass`` to ``s7_no_power`` keeps about 230 ps at SS even with the
inverter driving the whole net of about 125 um, and the paths on ``axi_clk``
keep over 900 ps of 1250 ps. An AXI reset clears the spare at the third
``axi_clk`` edge through the held-open gate, the edge at which the readies
fall, and a core reset leaves it. The deciding edge agrees with the ten-stage
pipeline when the read is counted from the edge that starts the cycle of
``rd_issue`` (``s7_no_power`` at the seventh edge, ``dm_data`` at the
tenth). The port rules rest only on the three edges from ``s7_no_power`` to
``dm_data``, so an element with the new value is first offered at ``w + 4``
and they hold. The bound of 16 old elements after ``w + 4`` is safe, and it
is 15 when the element being issued at ``w`` is counted as in flight, because the
queue's head at ``w + 3`` has already been offered. A ``CONTROL`` write in
the first cycle after either reset is served and takes effect at its
``s_axi_bvalid`` edge. Shift is unaffected, because the spare is on no chain
and drives only functional data pins. ``CONTROL`` bit 3 read 0 before, so the
``AO21x1`` adds the bit without disturbing the other registers, ``PARAM``
reads 0x00002108, and ``ERASED``, release and the order of the stream do not
depend on the bit. The fixes below bring the spares to eight, which is still
under 1.5 times the estimate.

.. list-table::
   :header-rows: 1
   :widths: 28 8 32 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - In shift, ``scan_en`` opens ``u_control_gate`` through its test
       enable, and the spare, with its scan enable tied low, loads its
       functional data at every shift edge. That data comes from shifted
       write strobe and data bits and, through the hold term, from its
       unknown power-up state. At capture ``cfg_bypass`` is therefore not 0,
       so ``s7_no_power`` and ``s_axi_rdata[3]`` capture a 1 where release
       2.0's patterns expect the old cone. Good parts then fail, or the test
       program must mask both flops and loses the stage 6 ``no_power`` cone.
     - high
     - Join the spare's scan enable to the ``scan_en`` net of the
       ``cfg_avg_shift`` flops 11.3 um away and keep its scan input on the
       tie-low, so every shift edge loads 0 and capture sees 0. The spare
       stays out of every chain, and the plan's coverage note (the flop,
       its data gate and the stuck-at-0 faults of the two bypass inputs)
       then holds. The estimate gains one net.
     - Taken: the spare's scan enable is on ``net463`` (run 046). The scan
       shift check of the metal netlist holds the spare at 0 from the
       first shift edge to the last (``make metal-scan-shift``, run 047),
       and fails with the scan enable tied low (X in 1,614 cycles).
   * - The plan gives no hold figure from ``cfg_bypass`` to
       ``s7_no_power``. At FF the path is 36 ps of ``SDFHx1`` clock to
       output, 11 ps of ``INVx1`` and 16 ps of ``OR2x2``, against 28 ps of
       uncertainty, a 4 ps hold and about 19 ps of OCV on two trees that
       share nothing inside the block. That leaves about 9 ps with both
       clocks landing together, and it fails once ``s7_no_power``'s clock
       lands about 15 ps after the spare's at SS, which the ``clk`` spread
       allows. Timing repair is not scripted, and falling back to 1.475 GHz
       does nothing for hold.
     - medium
     - Put a spare ``HB2xp67`` of ``spare_g001`` ahead of the OR's bypass
       input. It adds about 26 ps at FF and 46 ps at SS and still leaves
       about 180 ps of setup. The estimate gives ``s7_no_power``'s clock
       arrival, and the plan drops the grade fallback, because the change
       keeps the targets of both grades.
     - Not taken, since the layout met it: the path keeps +27.8 ps of hold
       at FF by the flow's extraction (run 046), and sign-off's worst hold
       is +3.84 ps elsewhere at both grades (run 047). The plan keeps the
       fallback to 1.475 GHz for a setup miss. A hold repair
       with that spare delay cell was tried as a probe (+48.1 ps, run 046).
   * - The path table budgets only the new input of each changed point. The
       old inputs gain a cell and a detour to its group. Stage 6 reaches
       ``s7_no_power`` through the ``OR2x2`` of ``spare_g001`` (about 27 to
       57 ps at SS) on a 605 ps stage that the ten-cycle limit can't
       deepen. The status counters reach ``s_axi_rdata[3]`` and ``[8]``
       through the new ``AO21x1`` and ``OR2x2`` cells on a path of one
       ``clk`` period less 40 ps, on which the ``ERASED`` read rule rests.
       Release 2.0 closed with +7.32 ps of worst setup (run 039), so any of
       these paths within about 50 ps of that fails.
     - medium
     - The plan reads release 2.0's slack on the old input of every changed
       point and lists each one with less margin than the added cell and
       wire, with a spare ``BUFx2`` or a nearer spare of the same kind
       where it is short.
     - Taken: the layout stage reports every path through a net that the
       change creates, which holds both inputs of every changed point
       (``change_paths.txt``). The worst is the read of
       ``s_axi_rdata[3]`` from the status counters, +111.5 ps (run 046),
       and sign-off passed at both grades (run 047).
   * - The port rule for a write in flight is a window of 17 elements, but
       the model is exact per element, not per cycle, and only an element
       whose weight would differ from 255 shows which value it carried. The
       plan says neither how the model learns where the stream changes over
       nor that the bench writes the bit while hit elements are in flight.
       A bench that compares element by element then fails a correct design
       or never checks a write in flight. ``ERASED`` can also count up to
       16 transfers after a set, which a check of ``ERASED`` against the
       bit would flag.
     - medium
     - The model takes a bypass flag per element. The bench takes the
       changeover as the first element whose weights fit only the new
       value, checks that it lies in the window (none before ``w + 4``, at
       most 16 old ones after) and then compares every element with the
       model. The bench sets and clears the bit while elements of an
       estimated symbol with hits are in flight, with ``dm_ready`` toggling
       so that the output queue fills.
     - ``test=bypass`` and ``test=bypass_resets`` (runs 044 and 045). The
       model flags elements near a change, the bench finds the change-over
       and checks the rules, with ``dm_ready`` high, toggling, low with the
       queue full and random.
   * - The Resets table lets elements see ``BYPASS`` cleared "from the
       third ``axi_clk`` edge", which by the write rule means from the next
       ``clk`` edge, and it does not say what a ``CONTROL`` write does whose
       handshake came one or two ``axi_clk`` edges before the readies fall.
       Such a write can set ``BYPASS`` for one ``axi_clk`` cycle before the
       clear, which shows at ``dm_*`` as up to two bypassed elements.
     - low
     - State the AXI reset as a change at ``w``, the third ``axi_clk`` edge
       after the pin falls, with the port rules of a write, and say which
       writes in flight at that edge take effect and which are dropped
       without a response.
     - The interface specification now states both (section Resets). The
       bench covers an AXI reset with the bit set and elements in flight
       (``test=bypass``), but has no ``CONTROL`` write that close to an AXI
       reset: open, listed in the README.
   * - The ``[frozen]`` table keeps the clock tree, yet the change adds a
       sink to ``u_axi_regs._0069_`` and routes that net again as a signal
       net, which moves the three ``cfg_avg_shift`` flops with it. With an
       ``ICGx1`` the leaf comes up to about 15 ps later at SS, not a few ps.
     - low
     - List ``u_axi_regs._0069_`` in the ``[frozen]`` table as the one
       changed clock net with its reason, route it with the rule of the
       other clock nets, and estimate the arrival of all four sinks from
       the gate's size and load.
     - The spare flop is listed under ``except`` of both metal
       configurations with its reason, and the frozen check passed (run
       047). The net keeps the plain routing it had, as the gated nets of
       release 2.0 have no rule of their own. The clock report gives the new
       pin 339.9 ps against the plan's 329.2 ps (run 046).
   * - The estimate gives no farthest spare, which the section on
       metal-only changes asks for and from which the goals are set. The
       60 um bound is taken from the mean place of a gate's pins, so
       ``cfg_bypass`` alone runs about 25 um to ``spare_g001`` and 100 um to
       the read-data flops, and reconnections are not as short as that
       section says.
     - low
     - Give the farthest spare and the longest new net (about 125 um for
       ``cfg_bypass``) in the estimate and set the goals from them.
     - The plan's report gives the farthest spare (29.5 um) and the longest
       new net (103.4 um, run 046); the goals hold cells changed at 0 and
       nets rerouted at twice the plan's 21, and ``make
       metal-release-spare-check`` holds spares used at 1.5 times its 7.
   * - Twelve chains of 1,630 or 1,631 flops hold at most 19,572 flops, but
       the coverage note counts one flop of 19,615.
     - low
     - Give release 2.0's chain lengths and flop count once, from the
       final netlist.
     - The specification gives 19,609 scanned flops in chains of 1,634 or
       1,635, from the scan shift check of the metal netlist (run 047).

Review of the compact floorplan (release 3.0)
---------------------------------------------

A fresh reviewer with only the requirements, the specification (with the
plan in its section on release 3.0) and the kit's LEF and Liberty views
worked the plan through before its layout counted: area and pin counts
against the outline, channel congestion between facing pairs, the SRAM read
paths and hold into the SRAMs, insertion and spread from the corner, IR drop
and spare reach. No layout result was shown to the reviewer.

Several cases held. The largest die at 1.6:1 is 321.8 x 201.1 um, and the
plan's die of 321.408 x 200.880 um (64,564 um2, 84.8% of release 2.0's) is the
largest on the row and site grid; one row step taller is over the limit even
at 1.59:1. Utilization (73.5%), the free area (28,109 um2), the column
widths (12 x 16.72 um and a lanes field of 56.6 um) and the heights (27.16
um under the pilot store and 28.56 um for the band) add up. Macros flush with
the core edge keep their pins on M4 tracks, the north pins stand 1.15 and
1.26 um apart on M5, and the SRAMs block only M1 to M4. The SRAM read budget
of 677.9 ps less 20 ps and 1.1 times the 218 ps access leaves 418 ps, ample
for a capture flop in the channel. The channel arithmetic per micron of
height and the pin counts per macro are right.

.. list-table::
   :header-rows: 1
   :widths: 28 8 32 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The ``dm_*`` field is 28.56 um, 595 M4 tracks, and holds 151 pins,
       not 152. At four tracks each they need 28.85 um, and only 138 fit
       clear of the halos. The plan's 0.19 um is off the four-track grid.
     - high
     - Three tracks a pin, or some pins on M6 over the buffer.
     - Not taken. The pin placer put the 151 pins between 86.22 and
       113.39 um at steps of two to four M4 tracks (0.096 to 0.192 um), and
       the floorplan check holds every pin on its edge and layer. Global
       routing had no overflow and the router left no violation (runs 051
       to 053). The plan now counts 151 pins.
   * - The weighting band has 40% less row area than release 2.0's, and
       the output queue, the 12:1 mux and weighting's stages must fit with
       the 1,524 captured bits of six channel mouths crossing it. The strip
       under the pilot store loses 39% of its rows.
     - high
     - Slice the 12:1 mux by bit or pre-mux at each channel mouth.
     - Not taken. The placed cells fill 38% to 55% of the band's 20 um
       bins and 40% to 60% of the south strip's. After routing the band's
       bins use at most 25% of the horizontal tracks (release 2.0: 24%),
       with no overflow (run 053, ``scripts/wire_density.py``).
   * - Capture flops sit at the ``rd_out`` pins, which cover 18.4 of 42 um
       and 36.9 of 84 um, so locally 6.9 flops a micron fill 66% of the
       channel's rows, and 92% with the spare plan's 2 um margin. About
       390 vertical nets run along a south buffer channel.
     - medium
     - Check the channels at global route and the capture flops'
       displacement.
     - No overflow at global route and none after the last repair, and
       the vertical tracks of the busiest 20 um bin, in the power map's
       channel, are 40% used (release 2.0: 44%) (run 053). The count of
       180 M5 tracks in a channel took the M3 pitch. M5's pitch is 0.048
       um, so the plan's 135 stands.
   * - The channel rows have no tap plan, and rows under 14 um beside a
       macro get no tap from the spacing alone.
     - medium
     - Tap each row piece in a channel.
     - The tap stage puts a tap at both ends of every row piece, as since
       release 1.0, and the plan now says so. The sign-off placement check
       holds taps where the kit needs them (run 053).
   * - The SRAMs' 50 ps hold is the same at FF, and an ``SDFHx1`` launches
       in 29 to 36 ps there, so each of 3,432 SRAM inputs may need two
       hold buffers, 2.8% of the cell area, near the 3% limit.
     - medium
     - Count hold buffers and SRAM input hold at FF on the routed layout.
     - The flow's routed layout left the tightest SRAM input at +0.9 ps
       (run 051), and the last repair now keeps 5 ps: the worst hold is
       +8.95 ps at FF and hold buffers are 5,167 cells, 2.41% of the
       standard-cell area (run 053).
   * - The drop was scaled by average area, but the cells outside the
       macros are 34% denser, and up to 65% in the band and the south
       strip, which gives 1.74% to 2.15%. VSS is not estimated.
     - medium
     - Read the sign-off drop on both rails.
     - Sign-off's static drop at the workload's power is 1.33% on VDD,
       below the plan's 1.53%, and 1.18% on VSS, which rose most against
       release 2.0's 0.81%, as the finding expected (run 053).
   * - Insertion was scaled by wire alone, and there is no spread estimate
       with the SRAM pins counted.
     - low
     - Read the clock report.
     - ``clk`` 288.6 to 332.1 ps with a spread of 43.5 ps, SRAM pins
       included, and ``axi_clk`` 303.9 to 312.5 ps (run 053).
   * - A group reaches about 20 um along a channel, so the three long
       pilot store and power map channels need 15 groups in rows that are
       well filled, and legalization may spread a group.
     - low
     - Check reach per register on the final layout.
     - The spare check passes: 2,136 spare cells in 89 groups, 1.52% of
       the standard-cell area, the worst register 28.19 um from a complete
       group and none beyond 30 um (run 053).
   * - Smaller faults: three back-to-back gaps, not four; the stack gap
       should be a whole number of M4 tracks; 140 ``fft_*`` and 106
       ``s_axi_*`` pins; no power estimate.
     - low
     - Correct the plan.
     - The plan now gives three gaps, the 0.48 um stack gap (ten tracks),
       the pin counts and a power estimate. Sign-off reads 224.56 mW with
       the workload, 31.37 mW of it in the standard cells (run 052).

Review of the sequencer repairs (release 3.1)
---------------------------------------------

The repairs of release 3.1 change four rules of the sequencer and the buffer:
beats outside a carrier symbol are dropped, a first beat waits while all 16
segments are in use, records retire in any order once their entries are
released, and a symbol that finds the table full counts once. A fresh
reviewer with only the requirements and the specification (the interface
included) worked cases through these rules, cycle by cycle where it
mattered. The reviewer found the dropped beats sound (a marker followed by
stray beats, a reset in mid-symbol, a dropped beat while 16 segments are in
use), the segment count and its skid entry sound, slot reuse safe because
each segment carries its own ``invN`` and threshold, and the table-full rule
sound apart from its wording. Rows marked "not taken" stay open in the
README.

.. list-table::
   :header-rows: 1
   :widths: 28 8 32 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A mistagged FFT symbol with a far tag (28 in place of 3) opens a
       record, is cut short and skipped, and the next CRS record waits for
       it to retire. No equalizer tag passes it, the held record fills the
       buffer or the 16 segments, and the block stalls until a core reset.
       The same held before the repairs, with retirement in table order.
     - high
     - Also pass a record when a segment of a record opened after it
       starts.
     - Not taken: the repairs add no other change. Open in the README.
   * - Each CRS symbol's estimation waits until the equalizer passes the
       CRS symbol before it, so at a lag of more than about 5.7 symbol
       times half the CRS symbols are skipped. No document gave the bound.
     - medium
     - State the bound.
     - The interface (Demapper stream) now gives it. It is derived from
       the rules and not run.
   * - The specification said a segment's last entry is released only once
       a later segment starts, while unity entries are released as they
       are written. Ten elements of a non-CRS symbol followed by an idle
       equalizer would wait.
     - medium
     - The rule is about freeing a segment, not releasing its entries.
     - Wording corrected (Segments and release). ``test=segments``
       releases one-element symbols as they come.
   * - "A first tone of the record's own tag starts that carrier afresh"
       had no state limit: during estimation it would restart extraction
       into the pilot store that the lanes read.
     - medium
     - Only a record still extracting restarts; others ignore the tone.
     - Wording corrected (Records, FFT stream); the design restarts only
       a record still extracting.
   * - A record opened skipped and then cut short would read as skipped
       twice, and "later first tones of the same tag" had no end.
     - low
     - "A record still extracting" and "before a first tone of another
       tag".
     - Wording corrected. ``test=records`` counts one skip for a
       refused symbol.
   * - A record's slot freed at the edge that takes a CRS first tone had
       no stated outcome.
     - low
     - An ordering rule.
     - The interface's Ordering rules now say the tone finds the slot free.
   * - "3077 beats of one carrier symbol" cannot happen, since a carrier
       symbol has at most 1272 elements, and the interface's retirement
       sentence read as three alternatives.
     - low
     - Count over several symbols with the oldest held; copy the
       specification's retirement wording.
     - Wording corrected (Equalizer stream, Demapper stream).
