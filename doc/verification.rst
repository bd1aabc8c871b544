Verification
============

The top-level testbench, ``tb/datca_cim_tb.sv``, drives ``datca_cim`` through
its ports only, with the default lane count. It replays one test case, which
the model writes into ``tests/cases/NAME/``, and compares every element that
leaves on ``dm_*`` with the model's expected beats. It was written from
the specification and the interface specification, not from the RTL. The same source runs in
Verilator (two-state) and in the project's four-state simulator, and the last
line it prints is ``BENCH PASS`` or ``BENCH FAIL``.

Every run names its case folder with ``+cases=``, ``tests/cases`` for the
repository's own runs and the copy's folder for a metal-only change, whose
copy of ``design.json`` points there. Without the plusarg the testbench
reads ``build/metal/tests/cases``, a default left from release 1.3.1.

Timing of a run
---------------

``clk`` runs at the period given by ``+period_ns``. The make targets use
0.625 ns, the 1.6 GHz grade, while the testbench's own default is
0.6779 ns. The rules below count cycles, so the period changes no result.

``axi_clk`` is ``clk`` divided by two, and every one of its rising edges falls
on a rising edge of ``clk``. Both reset pins are low from time 0 and are
released together just after the 16th rising edge of ``clk``, at which
``axi_clk`` falls. The synchronizer releases the core reset two edges later,
so the registers of the core leave reset at the 19th rising edge. That edge is
cycle 0, and every cycle number in a case counts ``clk`` rising edges from it.
The ready outputs are registers, so they are first seen high at cycle 1.
``axi_clk`` rises on the even cycles, and the AXI readies are first seen high
at cycle 4.

A beat or operation with cycle ``n`` is first presented for the edge of cycle
``n``, never earlier. Inputs change just after a rising edge of their clock.

Case files
----------

A case is four files of hex lines for ``$readmemh``, one value a line, plus
``case.txt``, which records what the case is and is read by nobody in
simulation. A line of all ones ends a file early. Each file may hold up to
262,144 lines (4,096 for ``axi.hex``).

==========  ======  ===================================================================
file        digits  fields, from the top bit down
==========  ======  ===================================================================
fft.hex     43      cycle (32), ``{0, 0, first, carrier}``, subframe (4), symbol (4), data (128)
eq.hex      40      cycle (32), ``{0, first, empty, carrier}``, subframe (4), symbol (4),
                    ``{0, tone}`` (12), data (104)
axi.hex     28      cycle (32), operation (4), address (12), data (32), mask (32)
dm.hex      38      ``{0, 0, first, carrier}``, subframe (4), symbol (4), ``{0, tone}`` (12),
                    data (128)
==========  ======  ===================================================================

FFT and equalizer beats are offered in file order, each no earlier than its
cycle, and held until taken. The expected ``dm_*`` beats carry no cycle, since
only their order is specified. AXI operations run in order, each no earlier
than its cycle and only after the previous one has finished:

=========  ==================================================================
operation  action
=========  ==================================================================
0          end of the list
1          write ``data`` to ``address``, with the strobes in ``mask[3:0]``, or every
           strobe when those bits are 0
2          read ``address`` and check that ``(rdata & mask) == (data & mask)``
3          hold ``rst_n`` low for ``data`` cycles of ``clk``
4          hold ``axi_rst_n`` low for ``data`` cycles of ``axi_clk``
5          set the ``dm_ready`` pattern to ``data`` (below)
6          read ``address`` and print ``FIGURE estimate_cycles`` with its value
7          read ``address``, which must be 0x030 (``ERASED``), in mid-traffic,
           and check it against the testbench's own count only
8          load ``data`` into the counter at ``address`` (0x028 ``ERRORS`` or
           0x030 ``ERASED``), to hold from the next ``clk`` edge, which only
           the boundary top carries out (see The boundary run)
=========  ==================================================================

Operations 3, 5 and 8 start on a ``clk`` edge, the others on an ``axi_clk``
edge. The status counters are checked by reads at the end of ``axi.hex``.

===========  ===============================================================
pattern      ``dm_ready`` at cycle ``n``
===========  ===============================================================
0            high (also the pattern before any operation 5)
1            high when ``n`` is even
2            high when ``n mod 400`` is below 200
3            bit 0 of a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1), seeded
             with 0xACE1 by the operation and stepped once a cycle
===========  ===============================================================

The AXI handshakes vary from one operation to the next, so that both
orders and a held response are seen in every case. Writes rotate through
address and data together, address one ``axi_clk`` cycle before data, and
data one cycle before address. Every second response (writes and reads
counted together) is met with its ready low until ``bvalid`` or ``rvalid``
has been seen at one edge. Otherwise ``s_axi_bready`` and ``s_axi_rready``
stay high.

Checks
------

Every failed check prints a line with ``ERROR`` and its cycle, and the run
ends in ``$error`` and ``BENCH FAIL``. Note that Verilator stops at the
``$error``, so its log ends with that line instead.

=========================  ================================================================
rule                       how it is checked
=========================  ================================================================
demapper output            every transfer matches the next line of ``dm.hex`` in data,
                           ``dm_first``, tag and tone; a beat beyond the list, or any left
                           over at the end, fails
``dm_*`` hold              while ``dm_valid`` is high and ``dm_ready`` low, nothing on
                           ``dm_*`` changes at the next edge (not across a core reset)
``fft_ready``              high at every edge at which ``rst_n`` was high three edges
                           before
core reset                 ``fft_ready``, ``eq_ready`` and ``dm_valid`` low at every edge
                           at which ``rst_n`` was low three edges before
AXI reset                  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low at
                           every ``axi_clk`` edge at which ``axi_rst_n`` was low three
                           ``axi_clk`` edges before
unknown values             no X or Z on ``fft_ready``, ``eq_ready``, ``dm_valid`` or the
                           AXI ready and valid outputs once their domain has been reset
                           (only the four-state simulator can see this)
AXI readiness              ``s_axi_awready`` and ``s_axi_wready`` high at every edge with no
                           write held or answered, and ``s_axi_arready`` with no read
                           answered, when ``axi_rst_n`` was high three edges before
one write at a time        ``s_axi_awready`` low at every edge after the address handshake
                           of a write until its response is taken, and ``s_axi_wready``
                           likewise after the data handshake
AXI responses              ``bresp`` and ``rresp`` OKAY; ``bvalid`` and ``rvalid`` only for
                           an outstanding request, low at the first ``axi_clk`` edge after
                           the completing handshake and high at the second, and held with
                           their payload until taken
AXI reads                  operation 2 compares the masked data
``ERASED`` reads           every read of 0x030 equals the testbench's own count in all 32
                           bits (see below)
unity latency              see below
progress                   the run fails if no transfer, operation step or reset happens
                           for 200,000 cycles, or if it passes its cycle limit
=========================  ================================================================

Each reset pin passes two synchronizer flops and then the register of the
port, so the ports follow the pin exactly three edges of their domain later.
The ``dm_*`` hold rule is not applied at an edge whose value that reset may
have changed.

The cycle limit is the latest cycle named in any file, plus two symbol times
(2 x 105,315 cycles), plus four cycles for every equalizer and demapper beat,
plus twice the length of every reset pulse. A run that meets every line of its
files ends 64 cycles after the last expected beat, and a ``dm_valid`` in those
cycles is an extra beat.

Unity latency
~~~~~~~~~~~~~

An element of a non-CRS symbol that enters an empty block must leave within
15 cycles, counted from the edge at which ``eq_*`` takes it to the edge at
which ``dm_*`` passes it on. The bound is the weighting limit of 10 cycles
from read issue to the ``dm_data`` register, plus four steps on the write side
(the input register, the hit decode, the buffer write and the release pointer
that lets weighting issue the read), plus the transfer edge. It applies when
every earlier element has already left, the core has been out of reset since,
and ``dm_ready`` stays high until the element leaves.
For example, an element taken at cycle 34,000 must pass at cycle 34,015 at
the latest.

An estimation may also start near the element. The sequencer then stops
releasing while it hands the power map over, and the specification does not
time that. So an element is not checked when it enters within 16 cycles of the
last tone of a CRS carrier symbol on the FFT side, or of an equalizer segment
whose tag is later than a CRS symbol that no earlier segment has passed. The
worst latency seen is printed as ``FIGURE unity_latency_cycles``.

The ERASED count
~~~~~~~~~~~~~~~~

The testbench keeps its own count of the transfers on ``dm_*`` that carry a
weight of 0 in at least one layer, by the rule of the interface
specification. It takes the core to be in reset at every ``clk`` edge at
which ``rst_n`` was low two edges before, one edge ahead of the ports. At the
address handshake of any read of 0x030 it takes the value that the count will
have after the next edge, and all 32 bits of the read data must equal it. An
AXI reset leaves the count alone. Every case ends with an operation-2 read of
0x030, which is checked against the model's final count and against the
testbench's own.

==============  ===========================================================
run             ``ERASED`` reads in mid-traffic
==============  ===========================================================
workload        120 through the release of symbol 0 with ``dm_ready`` high
backpressure    120 with ``dm_ready`` toggling every cycle, 100 with it low
                for 200 cycles in every 400
resets          10 before and 10 right after an AXI reset while a symbol
                leaves, one before and the first after each core reset, and
                40 through the release of symbol 7
==============  ===========================================================

At the end of a run the testbench prints how many reads of ``ERASED`` it
checked, at how many address handshakes an erasing transfer took place, and
at how many edges just after one. The first count shows that a transfer at
the handshake edge was counted, the second that one at the next edge was
not. In the workload run 121 reads are checked, 14 with an erasing transfer
at the handshake and 16 with one at the next edge. Backpressure has 221 (18
and 10) and resets 64 (2 and 7).

No erasing transfer meets the edges at which a core reset takes hold or
ends, because the model refuses a core reset with elements in flight. The
lag, config, neighbors and sweep runs read ``ERASED`` only at their end.

Figures
-------

=========================  ==============================================================
figure                     meaning
=========================  ==============================================================
``release_cycles``         largest, over CRS tags, of the cycles from the last FFT tone of
                           the tag to the last ``dm_*`` element with that tag
``release_gap_cycles``     cycles between the first and last ``dm_*`` element of each CRS
                           tag with ``dm_ready`` high and ``dm_valid`` low, summed over tags
``estimate_cycles``        the register read by operation 6
``unity_latency_cycles``   worst latency of the elements that the latency rule covers
=========================  ==============================================================

The specification bounds the release at 105,315 cycles and requires no gap in
a release. Both figures come from the workload run, where ``dm_ready`` stays
high.

Runs
----

=============  ===================================================================
run            what it covers
=============  ===================================================================
workload       two subframes of sustained traffic on both carriers with full CRS
               symbols, the release and estimation figures, and the activity for
               power
backpressure   ``dm_ready`` toggling every cycle, held low for 200 cycles at a time,
               and random
lag            the equalizer more than one CRS symbol behind the FFT
resets         each reset alone in mid-traffic, with an access in the first cycle
               after it ends
config         configuration writes, an AXI reset between the FFT and equalizer
               sides of a symbol, map clear, skipped and mistagged symbols, and a
               CRS symbol cut short by the next one
neighbors      a neighbor of each carrier disabled for one CRS symbol and enabled
               again with a new PCI, and a skipped symbol with a neighbor disabled
               while that neighbor's maps are valid
sweep          a single path moved across the tap window and just outside it
axi            register defaults, ``PARAM`` in all 32 bits (0x00003008), strobes,
               ``ERASED`` as a read-only register, unmapped addresses and the
               handshakes
segments       equalizer beats dropped after a core reset in mid-symbol and after
               an empty marker; then 40 one-element carrier symbols with
               ``dm_ready`` low, and 20 behind a held CRS symbol, so that a first
               beat waits for a free segment
records        a passed record retired with its elements released but unread,
               skipped records retired while an older one estimates, and a
               skipped symbol held by an estimation that fell due; then, after
               a core reset, a CRS symbol refused by a full table, counted once,
               and again with a slot freed between its two first tones; then,
               after another core reset, a skipped CRS symbol whose record
               retires between its two first tones, opened and counted once
=============  ===================================================================

The last two runs joined with the repairs of release 3.1. Each of their four
parts ran first as a case of its own (runs 059 and 061), and each failed on
release 3.0's RTL in both simulators and passes on the repaired RTL: the
dropped beats at demapper beat 120, whose carrier 0 leftover left under the
old tag; the segment wait at beat 32, merged into the segment before it;
retirement at beat 2175, whose symbol found no record and left with weight
255; and the full table at its first read of ``SKIPPED`` (4 for 3). The
joined runs fail on release 3.0's RTL at the first of these. The testbench
counts every equalizer beat but an empty marker as an element when it times
unity elements, so ``segments`` lowers ``dm_ready`` for a few cycles after
its dropped beats, which keeps that pairing off them.

The third part of ``records``, ``retired_between``, joined with the repair
of release 3.2, from cycle 328,000 behind a core reset. A skipped record is
passed and retires between its symbol's two first tones while the symbol
before it estimates. On release 3.1's RTL the run fails in both simulators
at its first read of ``SKIPPED`` after the second first tone, at cycle
336,006 (2 for 1), and at the closing status read; it passes on release
3.2's RTL (run 065).

The neighbors run joined in run 043, because no earlier run estimated with a
neighbor disabled. It was seen to fail on two bad copies of the RTL, each of
which passes the other seven runs:

* Every map's valid bit set at the end of an estimation, a disabled
  neighbor's too: 126 failed checks, the first at demapper beat 1219
  (symbol 7, carrier 0, tone 98), whose weight came from a map averaged with
  the words of symbol 0 instead of one started afresh.
* The hit decode without the neighbor enable: 201 failed checks, the first
  at beat 1809 (the skipped symbol 11, carrier 0, tone 59), which took
  weights from the disabled neighbor's map.

Weighting bypass
~~~~~~~~~~~~~~~~

Release 2.0.1 added ``BYPASS`` (``CONTROL`` bit 3) as a metal-only change,
with its model, testbench, unit bench and case changes kept as patches beside
the RTL patch. Release 3.0 carries all of them in the tree: the model and the
case generator, the testbench (which is the patched one, byte for byte), both
unit benches, the two runs of ``design.json`` and the generated cases.
``PARAM`` reads 0x00003008, and every check of it expects that value: the
axi, boundary and bypass_resets cases and the ``axi_regs`` unit bench.
``CONTROL`` reads are checked in all 32 bits, since bits 31:4 read 0. The
cases were generated again with the model for the new ``PARAM``; only the
axi, boundary and resets cases changed, in their ``PARAM`` reads.

=============  ===================================================================
run            what it covers
=============  ===================================================================
bypass         ``BYPASS`` set and cleared while hit elements of an estimated CRS
               symbol leave, about one in five of them erasing, with
               ``dm_ready`` high, toggling, low for 200 cycles in every 400
               (written once while it is low and the queue is full, once while
               it is high) and random; an AXI reset with the bit set while a
               symbol leaves, and ``CONTROL`` read in the first cycle after it
bypass_resets  ``PARAM``; ``CONTROL`` after writes of all ones and with byte
               strobes; a core reset with the bit set in mid-traffic, with
               ``CONTROL`` read in the first cycle after it, and one with
               ``CONTROL`` written in the first cycle after it; an AXI reset with
               the bit set in mid-traffic and ``CONTROL`` written in the first
               cycle after it; ``ERASED`` before, across and after bypassed CRS
               symbols
=============  ===================================================================

The model decides the bit at each element's read issue, but its times are a
few cycles off, so it cannot say which element in flight is the first to
carry a new value. Each element issued within 150 cycles of a change (550
cycles while ``dm_ready`` is not held high) gets bit 150 of its ``dm.hex``
line set, and that line holds the weights the element gets with the bit
clear. The testbench follows ``BYPASS`` itself and takes each change at edge
``w``: the edge at which ``s_axi_bvalid`` rises for a ``CONTROL`` write whose
byte 0 is strobed, or the third ``axi_clk`` edge after ``axi_rst_n`` falls.
It counts an element as offered at the edge that loads it onto ``dm_*``, one
edge before the testbench first sees it, the same way the interface
specification counts the edges at which the ready outputs fall. A flagged
element must then carry either the line's weights or 255 in every layer, and
the rules of the interface specification (section Weighting bypass) apply
exactly:

* an element offered before ``w + 4`` carries the old value;
* from ``w + 4`` on, no element carries the old value once one has carried
  the new value;
* no element later than the 15th offered from ``w + 4`` on carries the old
  value;
* with ``dm_ready`` high at every edge from the end of the last core reset to
  ``w + 5``, no element offered from ``w + 4`` on carries the old value. The
  rule needs ``dm_ready`` high only to ``w + 3``, and the testbench takes
  two edges more to stay clear of its own sampling.

An element whose weights are 255 either way fits both values and moves
nothing. The cases send only hit elements with gains of 48 to 160 around
each change, so that none of the 3,075 flagged elements of the bypass run
fits both. Every element outside a window is compared with its line as
before. At the end of each window the testbench prints where the stream
changed over. In run 044:

==========================  ============  ==================  ====================
change                      ``dm_ready``  old elements after  first new element
                                          ``w + 4``           offered at
==========================  ============  ==================  ====================
set by a write              high          0                   ``w + 4``
cleared by a write          high          0                   ``w + 4``
set by a write              toggling      10                  ``w + 24``
cleared by a write          low, queue    15                  ``w + 111``
                            full
set by a write              high phase    5                   ``w + 9``
                            of 400
cleared by a write          random        9                   ``w + 28``
cleared by an AXI reset     high          0                   ``w + 4``
==========================  ============  ==================  ====================

The write made while the queue is full reaches the bound of 15, because the
element on ``dm_*`` at ``w`` was offered before it and the 15 behind it after
``w + 4``. The bound was 16 in the first version of the rules (run 044), and
the exact rule for ``dm_ready`` held high was added after a bit taken one
stage early passed them (run 045). The design's change-overs in the table
are the same under both versions, and the bad inputs below were run again
under the second.

An erasing element near a change may or may not count in ``ERASED``, so the
model refuses an operation-2 read of ``ERASED`` after one, until the next core
reset, and the bypass run reads ``ERASED`` only with operation 7. The
bypass_resets run makes every change with no element in flight, so its reads
of ``ERASED`` expect the model's count in all 32 bits: 76 after symbol 0, still
76 after symbol 4 has left bypassed (with 40 operation-7 reads during its
release), 0 after the core reset, 0 after symbol 11 has left bypassed, and
96 after the bit has been cleared and symbol 4 of subframe 1 has left, which
stays 96 to the end while symbol 11 of subframe 1 leaves bypassed.

A write in the first cycle after a reset must offer address and data
together, which the testbench does for every third write, so the generator
checks the place of each such write in the list.

The weighting unit bench toggles ``cfg_bypass`` at random while elements pass
at full and half rate, and checks every element against the bit as it stood
at the seventh edge after the edge that issued its read. It sees
``rd_issue`` high one edge after that edge, so it looks six edges on from
there. In run 044, 725 elements were bypassed, 119 of them next to a change of
the bit. The ``axi_regs`` unit bench expects 0x00003008 from ``PARAM`` (0x00002108
in release 2.0.1's copy) and checks ``cfg_bypass`` after every write and reset.

In run 044 the patched copy passed every run of the sign-off bench (10 runs,
21 s of simulation), every run in the four-state simulator, the boundary run
in Verilator and all five unit benches. The mutant check on the copy caught
30 of 30, and 18 of 20 control mutants: 96 and 104 survive, as in run 043,
and 100 and 105 were set aside by the check's rule. No drawn mutant touches
the bypass. Each new check was seen to fail on a bad copy of the patched
RTL:

==========================================  =========================================
bad input                                   what failed
==========================================  =========================================
bit taken one stage late (stage 8)          bypass: an element offered at ``w + 3``
                                            with the new value; weighting unit bench
bit taken two stages late (stage 9)         bypass, the same at ``w + 2``; weighting
                                            unit bench
bit taken one stage early (stage 6)         bypass: an element offered at ``w + 4``
                                            with the old value while ``dm_ready``
                                            stayed high ; weighting unit bench
bit taken at the start of each segment      bypass: an element offered at ``w + 4``
                                            with the old value while ``dm_ready``
                                            stayed high
bit through 12 more flops                   bypass: an element offered at ``w + 4``
                                            with the old value while ``dm_ready``
                                            stayed high
odd tones take the bit four edges later     bypass: an element offered at ``w + 4``
                                            with the old value while ``dm_ready``
                                            stayed high; weighting unit bench
bit kept by an AXI reset                    bypass: ``CONTROL`` read 0x0000000A after
                                            the reset, 16th element with the old
                                            value; ``axi_regs`` unit bench
bit held clear for four ``axi_clk``         bypass_resets: the write in the first
cycles after an AXI reset                   cycle lost, ``CONTROL`` read 0x00000002
bit cleared by a core reset, as seen by     bypass_resets: symbol 11 weighted after
weighting only                              the core reset
bit cleared by a core reset in              bypass_resets: ``CONTROL`` read in the
``axi_regs``                                first cycle after it, then symbol 11
bypassed erasing elements counted in        bypass and bypass_resets: reads of
``ERASED``                                  ``ERASED`` above the testbench's count
``PARAM`` still 0x00002008                  axi, bypass_resets, boundary run,
                                            ``axi_regs`` unit bench
bit 3 of ``CONTROL`` reading 0              axi, bypass, bypass_resets, ``axi_regs``
                                            unit bench
bit 4 of ``CONTROL`` reading write data     axi, bypass_resets, ``axi_regs`` unit
                                            bench
bit 3 written without byte 0's strobe       axi, bypass_resets, ``axi_regs`` unit
                                            bench
==========================================  =========================================

The port rules can't see a bit taken one stage early. That only moves the
change-over one element later, and even with a full queue no more than 16
elements after ``w + 4`` carry the old value, so only the unit bench, which
knows the read issue, catches it. A ``CONTROL`` write whose response falls
within two ``axi_clk`` edges of an AXI reset's clear (interface
specification, section Resets) is not tested, because the testbench starts
an AXI reset only after the previous operation has finished.

The boundary run
----------------

The ``ERRORS`` saturation and the ``ERASED`` wrap need 2\ :sup:`32` events,
about 2.9 s of the block's time, so a run starts both counters just below
the top. No port can load them, and the sign-off command's design check
refuses a testbench that reaches inside the design, so the loading is left
to a second top, ``tb/datca_cim_boundary_tb.sv``. It holds the top-level
testbench as it is and carries out operation 8.

The testbench takes operation 8 at a ``clk`` edge and sets its own
``ERASED`` count to the value. The boundary top then forces the counter
register (``stat_errors`` of the sequencer or ``stat_erased`` of
``erased_counter``) at the falling edge that follows and releases it at
once, so the register keeps the value until its own next edge, and an event
at the edge of the request is still counted on top of it. Force and release
behave the same in Verilator and in the four-state simulator. If nothing
loads the counter by the next edge, the testbench fails, so the ``boundary``
case cannot pass on the plain testbench, and it is not one of the runs in
``design.json``.

==========  =================================================================
run         what it covers
==========  =================================================================
boundary    ``PARAM``; ``ERRORS`` from 0xFFFFFFFD through five segments
            without a record, read 0xFFFFFFFE after the first and
            0xFFFFFFFF after each of the others and before a core reset,
            then 0 after that reset and 1 after one more segment;
            ``ERASED`` from 0xFFFFFFFD through eight erasing transfers 25
            elements apart, with 64 reads checked against the testbench's
            own count at every edge, across the wrap to 0
==========  =================================================================

``make boundary-bench`` runs it in both simulators. It is one of the own
checks and a step of CI. Each run takes 35,186 cycles, below a second, and
prints::

   ERASED reads 64, an erasing transfer at 0 of their address handshakes and at 1 edges after one
   ERASED wrapped from 0xFFFFFFFF to 0 at 1 edges, and 3 reads returned 0xFFFFFFFF
   BENCH PASS

The boundary run stays outside the sign-off command. Its mutant check
builds each mutant from a flattened copy of the RTL, in which the boundary
top's hierarchical names do not exist, so a trial with it as an extra
testbench did not build. A mutant that keeps ``ERRORS`` wrapping changes
nothing below the top and would survive the sign-off runs, and the boundary
run catches it.

Unit benches
------------

The ``axi_regs`` unit bench expects 0x00003008 from ``PARAM``, reads 0x030
and checks that a write there is ignored. The sequencer unit bench forces its
counter to 0xFFFFFFFD and sends four segments without a record. It checks
that the count reaches 0xFFFFFFFF and holds there, that a core reset clears
it, and that one more segment gives 1.

When the ``ERASED`` and ``ERRORS`` checks were added (releases 1.2 and
1.3.1), each was seen to fail on a bad input:

* RTL that counts a transfer one edge early or one edge late, is cleared by
  the AXI reset instead of the core reset, is never cleared, or counts
  weight 255.
* An operation-7 line with another address, and the testbench's address
  constant changed.
* The model's final count off by one, and, in the model tests, a saturating
  ``ERASED``, a count that a core reset keeps, and a test of weight 255 for 0.
* An ``ERRORS`` that wraps to 0, 1 and 2, in the boundary run in both
  simulators, in the sequencer unit bench and in the model tests.
* A gate enable that a core reset cannot open at the top,
  ``(error_event | ~rst_n) & ~&stat_errors``, in the boundary run.
* The boundary top without its force lines, and the plain testbench on the
  ``boundary`` case.

Mutants that no test can catch
------------------------------

The sign-off mutant check draws the same mutants as long as the RTL stays
the same, and the bench catches all 30 of its general draw. Of the 20
control mutants, three survived release 2.0's sign-off (run 040)
and survive again with the neighbors run added (run 043): 96, 104 and 105.
None of them changes a port or a register that AXI can read, under any input,
so each is worked through below and stays a miss. The RTL is left as it is.

======  =======================================================  =======================
mutant  change                                                   run 043
======  =======================================================  =======================
96      ``read_pending`` of pilot store bank 11 stuck at 1       survives at both grades
104     bit 0 of ``update_pass`` inverted outside ``est_start``  survives at both grades
105     the core reset held inactive in the ``settle`` counter   survives at both grades
======  =======================================================  =======================

Mutant 96 (``rtl/pilot_store.sv``)
   The capture flop behind SRAM 11 then loads in every cycle, not only after
   a read. Only lanes 6 and 7 use it, in the forward half of pass 2. While
   neighbor 0 of carrier 1 is enabled, the forward half reads the SRAM in
   every cycle, and the lanes take each word at the edge right after the flop
   loaded it, so the extra loads are never seen. A scratch copy of the RTL
   with a counter added saw this in every run that estimates (all but axi):
   3,200 uses of the flop in each estimation with the neighbor enabled, every
   one at the edge after a load. With the neighbor disabled there are no
   reads, and the two designs do feed the lanes different words (in the
   neighbors run's symbol 4, the two lanes' accumulators of pass 2 summed to
   239,454 in the design and to 0 in the mutant). In pass 2 those results can
   only go to antennas 2 and 3 of map 5, whose update mask is off for a
   disabled neighbor. The end of the estimation clears the map's valid bit,
   so weighting treats the map as unity until an estimation with the
   neighbor enabled writes every entry afresh. The mutant passes the
   neighbors run, which covers this case, and so does a copy of the RTL that
   writes the disabled neighbor's maps as well (the update mask without the
   enable). What these lanes compute for a disabled neighbor cannot reach a
   port.

Mutant 104 (``rtl/delay_estimator.sv``)
   The bit then toggles at every edge of the estimator's control clock, which
   runs without a break from ``est_start`` through ``est_done``, since its
   enable holds ``est_busy``. The register is read only at the edges that
   load a map update, into ``upd_mask`` and ``upd_valid``, and by its own
   increment at the same edges. The updates are loaded at edges
   6400q + 3225 + 16m after ``est_start`` (pass q, pilot m), from the value
   after edge 6400q + 3224 + 16m, an even count. So at every update, and at
   every carry into bit 1, the bit has its true value. The scratch copy saw
   800 updates in each estimation, the first at edge 3,225 and the last at
   25,609, all at odd edges. No input moves them: the pass count is 4 at
   every configuration, a disabled neighbor changes only the reads and the
   masks, and a core reset ends the estimation, after which ``est_start``
   loads the register again.

Mutant 105 (``rtl/sequencer.sv``)
   Only the start of an estimation reads ``settle``, together with a flag that
   needs the oldest record to be valid and extracted. A core reset clears the
   valid bit of every record, and a record becomes extracted only at an edge
   that also loads the counter with 7. So from a reset until the first
   extraction the counter is never read, and from that edge on the two
   designs hold the same count. In the four-state reset run the counter stays
   unknown until that first extraction, but the start of an estimation is
   known to be 0 there, so no output of the reset x-check is unknown. A
   check of the counter itself would need its hierarchical name, and would
   hold the RTL to its own choice of reset rather than to the
   specification, so none was added. A scratch copy with the mutant passed
   the reset x-check, with the counter still unknown 250 ns into the run.
   The mutant check sets this mutant aside by rule when its analysis finishes
   in time, as in a run on the same RTL just before run 043, and otherwise
   counts it as a survivor.

``~rst_n`` stuck at 0 in a tap's clock-gate enable (``rtl/cmac_lane.sv``)
   This one is not in the present draw, but survived in earlier ones. The
   tap registers are datapath registers without reset, and a reset only
   loads them with whatever the accumulator holds. Every pass writes all 16
   taps in its forward half before its back half reads any of them, and the
   taps feed nothing else, so the value a tap keeps through a reset is never
   used.

The misses are therefore mutants 96, 104 and 105 of the draw, and the tap
gate mutant of earlier draws. The control bar is 14 of 20, and run 043
caught 17 of 20 at both grades, with 30 of 30 in the general draw.

Release 3.0's rolled-in RTL changes only ``axi_regs``, ``weighting`` and the
top, none of the lines above. Its sign-off (run 053) caught 30 of 30 and
18 of 20 control mutants: 96 and 104 survive, and 100 and 105 were set aside
by the check's rule, as on release 2.0.1's patched copy (run 047). The
reasoning above holds unchanged for the three, so they stay misses.

Release 3.1's repairs change ``sequencer`` and ``eq_buffer``, so the draw
changed with them. Its sign-off (run 062) caught 30 of 30 and 17 of 20
control mutants (85%, one proved equivalent). The survivors are 96 (the
same ``read_pending`` stuck at 1), 103 (bit 0 of ``update_pass`` inverted
outside ``est_start``, mutant 104 of the earlier draw) and 111 (``~rst_n``
stuck at 0 in the gate of tap 8 of lane 7, the tap gate mutant above), and
100 was set aside by the check's rule. The reasoning above covers all
three, and none touches the repaired units, so they stay misses. It was
worked through from the RTL; no scratch copy was run for this draw.

Release 3.2's sign-off (run 066) drew the same control mutants: 30 of 30
and 17 of 20 caught, with 96, 103 and 111 surviving, 100 set aside and 104
proved equivalent, as in run 062. Release 3.2 changes only the sequencer's
first-tone rule, which none of the three touches, so they stay misses on
the same reasoning.

Own checks on the layout
------------------------

The sign-off command does not flush scan chains, look for unknown outputs
after reset, split clock arrival into flops and SRAM pins, count the SLVT
share, hold the floorplan to its targets, read the hand-off's physical
netlist, measure the spare cells or load the status counters, so
``make own-checks`` does:

================  ============================================================
check             what it holds
================  ============================================================
scan shift        every link of each chain traced in the netlist against the
                  chain file of the same stage (placement's up to the clock
                  tree, the stitch stage's after it), then a pattern shifted
                  through all twelve chains of the final netlist, with their
                  length and inversion
reset x-check     no control output unknown once each reset has acted, on the
                  RTL and on the final netlist, from an unknown start
clock report      insertion and spread per domain at flops and SRAM clock
                  pins, and the hold-buffer share of cell area
SLVT share        SLVT cells over all standard cells, taps and fill left out,
                  and again with the spare cells left out, each at most 25%
floorplan         outline, utilization, keep-outs, pin sides, macro
                  orientation and channels, chains and routing layers
physical netlist  the hand-off's physical netlist against the final DEF and
                  the cell LEFs: the same instances with the same masters,
                  every supply pin on its rail, the same signal ports (a
                  comparison of two views, not an LVS: nothing is extracted
                  from the GDS)
spare cells       the spare cells' share of the standard-cell area (1.0% to
                  2.0%) and every register within 30 um of a complete group,
                  on the final DEF
boundary run      the boundary run above, in both simulators
================  ============================================================

The first five were each seen to fail once on a copy of a final-layout
file with one fault in it (run 015). That run also found that the scan shift check did not hold
the flop order inside a chain, which it now does. The physical netlist
check joined later and was seen to fail in run 023 on five damaged copies of
the delivered netlist: a flop removed, a flop's VSS pin on VDD, a flop's VDD
pin left out, another drive strength of one flop, and the ``scan_en`` port
removed; and on a missing input. The spare check was seen to fail in run
032 on a layout without groups, on a copy with 20 groups moved to one
corner, and on copies with one cell of a group removed or one spare input
off its tie.

The make targets are ``scan-shift``, ``reset-check``, ``clock-report``,
``vt-share``, ``floorplan-check``, ``physical-check``, ``spare-check`` and
``boundary-bench``, in that order. ``make signoff`` runs the sign-off of
both grades, then ``power-check`` and the own checks. ``power-check`` reads
the 1.475 GHz sign-off report and fails when the standard cells draw more
than 10% above release 1.3.1's 31.894 mW at TT with the workload (225.094 mW
in all, less 193.199 mW in the SRAMs, run 035). CI runs the boundary run
and the spare check as well.

``make handoff`` ends with a read-back of the hand-off views
(``scripts/check_handoff.py``): each mode's delivered SDC with the delivered
netlist and SPEF in a fresh timer session at SS and FF, each Liberty view
alone, and the ports of netlist, LEF, Liberty and pin order against each
other. It fails on any warning or error of the SPEF or SDC reader and on an
SDC that reads another file. Run 016 saw it fail on a renamed reference pin,
on the project's own SDC, on a renamed LEF pin and on an SDC that named the
slow library at FF, and gave the grid half of CI's supply-fault count a
broken grid.

``make hold-classes`` is a report, not a check: it fails only on missing
inputs. It reads a routed database at FF with its SPEF (``HOLD_DB``,
``HOLD_SPEF``, ``HOLD_CHAINS`` and ``HOLD_OUT`` override the final layout's
files) and sorts each hold buffer by the pins that its chain of hold buffers
drives and the pin that drives the chain: a scan hop (split into hops within
one leaf net, between leaves of one clock gate, and between gates), an SRAM
input, an SRAM output, a port, or functional logic. A chain that drives
pins of several classes counts once, in the first class of that list. The
tables beside the report hold each hop, each buffer and each scan flop with
its leaf net, gate and clock arrival. Run 020 explains why the classes
matter.

Running by hand
---------------

From the project's root, the design's files in ``design.json``, the
simulation models in ``tb/models/`` and the testbench make one build:

.. code-block:: sh

   files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
   verilator --binary --timing -Wno-fatal -j 4 --top-module datca_cim_tb \
       -Mdir build/bench/verilator $files tb/models/*.sv tb/datca_cim_tb.sv
   build/bench/verilator/Vdatca_cim_tb +test=workload +cases=tests/cases +period_ns=0.625

Each run is one ``+test=NAME``. The four-state run takes the same files and
plusargs, and its command is in ``tools/README.rst``. The sign-off bench runs
every case listed in ``design.json`` with the kit's SRAM models.

The boundary run is built in the same way, with
``tb/datca_cim_boundary_tb.sv`` after the testbench and
``datca_cim_boundary_tb`` as the top in both simulators, and runs with
``+test=boundary +cases=tests/cases +period_ns=0.625``.
