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
