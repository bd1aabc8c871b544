Datca-CIM specification
=======================

Datca-CIM is the CRS interference-mitigation unit of the DSS receiver. On
carriers shared with LTE, NR data elements that sit on a neighbor LTE cell's
CRS tones see strong interference. For each LTE CRS symbol the block takes the
raw FFT output, estimates the channel of every neighbor CRS port on every
antenna, turns it into an interference power per pilot tone, and scales down or
erases the LLR weights of the NR elements that those tones hit. Elements of
other symbols pass with unity weight.

The block is one flat level, ``datca_cim``, in ASAP7 with 36 SRAM macros.
Release 3.0 is built and signed off at the statement of work's 677.9 ps
(1.475 GHz) in a compact outline (section Release 3.0: compact derivative).
Releases 2.0 and 2.0.1 were built for 625.0 ps (1.6 GHz) and also signed off
at 677.9 ps. One instance serves two 20 MHz carriers, four receive
antennas, four layers and up to two neighbor cells with two CRS ports each.
Ports and registers are specified in the interface specification. This document is the
plan: function, arithmetic, units, floorplan and clocking. The Python model in
``model/`` implements every rule below bit for bit, and the testbench compares
the RTL against it.

Names
-----

=============================  ==============================================
item                           name
=============================  ==============================================
level and top module           ``datca_cim``
core clock                     ``clk``, 677.9 ps (625.0 ps in releases 2.0 and 2.0.1)
AXI clock                      ``axi_clk``, ``clk`` divided by two
resets (active low)            ``rst_n`` (core), ``axi_rst_n`` (AXI)
modes                          ``func`` (``scan_en`` low), ``shift``
lane count parameter           ``LANES``, default 8, accepted 4 to 10
=============================  ==============================================

Release 3.0's layout is built for 677.9 ps, which is 1.475 GHz rounded so
that the clock is never slower. Releases 2.0 and 2.0.1 were built for
625.0 ps (1.6 GHz) and also signed off at 677.9 ps.

Data flow
---------

.. code-block:: text

   fft_* --> pilot_extractor --> pilot store (16 x 256x64)
                                      |
                                      v
                            delay_estimator (LANES x cmac_lane, basis_gen)
                                      |
                                      v
   eq_* ---> eq_buffer (12 x 256x128)   power map (8 x 256x64)
                  |                           |
                  +-------> weighting <-------+
                                |
                                v
                              dm_*

The ``sequencer`` keeps one record per CRS symbol and decides when a symbol is
estimated and when buffered elements are released. ``axi_regs`` holds the
configuration in the AXI domain and reads the status counters of the core
domain.

Symbols and tones
-----------------

A carrier symbol is tagged by carrier (0 or 1), subframe (0 to 9) and NR symbol
(0 to 13). The tag index is ``s = 14 * subframe + symbol`` (0 to 139). Tag ``a``
is later than tag ``b`` when ``(a - b) mod 140`` lies in 1 to 69.

LTE CRS symbols are NR symbols 0, 4, 7 and 11. The LTE slot is
``ns = 2 * subframe + (symbol >= 7)`` and the symbol in the slot is
``l = symbol mod 7`` (0 or 4).

The FFT stream carries the 1200 LTE subcarriers ``k = 0 .. 1199`` of a carrier
symbol in ascending order, carrier 0 before carrier 1. ``fft_first`` marks
``k = 0``. The equalizer stream carries any ascending subset of the NR
subcarriers ``t = 0 .. 1271``.

With ``DC`` the NR index of the LTE DC subcarrier (register, default 636), an
NR tone maps to the LTE index

* ``k = t - DC + 600`` for ``t < DC``, a hit candidate when ``0 <= k <= 599``,
* none for ``t = DC`` (the DC tone is never hit),
* ``k = t - DC + 599`` for ``t > DC``, a hit candidate when ``600 <= k <= 1199``.

The pilot index is ``m = k div 6`` and the offset ``o = k mod 6``.

CRS positions
-------------

Neighbor ``j`` (0 or 1) of a carrier has a physical cell identity ``PCI_j`` and
``vshift_j = PCI_j mod 6``. Port ``p`` of neighbor ``j`` sits at offset
``(v_p + vshift_j) mod 6`` where ``v_0 = 0, v_1 = 3`` for ``l = 0`` and
``v_0 = 3, v_1 = 0`` for ``l = 4`` (TS 36.211, section 6.10.1.2). The two ports of
one neighbor are three tones apart, so an element is hit by at most one port
of each neighbor. A disabled neighbor hits nothing and is not estimated.

Pilot extraction
----------------

The reference signal is ``r(m) = (1 - 2 c(2m')) + j (1 - 2 c(2m'+1))`` with
``m' = m + 10`` (the 1/sqrt(2) scale is dropped), from the Gold sequence of
TS 36.211, section 7.2, with ``Nc = 1600`` and

``c_init = 1024 * (7 * (ns + 1) + l + 1) * (2 * PCI + 1) + 2 * PCI + 1``

(normal cyclic prefix). Pilot ``m = 0`` uses ``c(20)`` and ``c(21)``, that is
``x1`` and ``x2`` advanced by 1620 steps. The hardware seeds ``x2`` from
``c_init`` through a constant GF(2) matrix for the 1620-step advance, starts
``x1`` from its constant advanced state, and steps both by two for each pilot
index. Both ports of a neighbor use the same ``r(m)``. The model is checked
against values of ``c(n)`` typed in from the standard's definition.

On a pilot tone of neighbor ``j``, port ``p``, the received value of antenna
``a`` is ``Y = yI + j yQ`` (16-bit signed each). With ``rI = 1 - 2 c(2m')``
and ``rQ = 1 - 2 c(2m'+1)``, the least-squares estimate is ``Y * conj(r) / 2``:

* ``hI = (rI * yI + rQ * yQ) >>> 1``
* ``hQ = (rI * yQ - rQ * yI) >>> 1``

with ``>>>`` an arithmetic shift (rounding toward minus infinity), giving the
low 16 bits of each shifted sum, so only ``yI = yQ = -32768`` overflows, to
-32768. The estimate is written to the pilot store at address ``m``.

The pilot store has 16 SRAMs of 256x64, one for each carrier ``c``, neighbor
``j``, port ``p`` and antenna pair ``q``, numbered ``s = 8c + 4j + 2p + q``. A
word holds antenna ``2q`` in bits 31:0 and antenna ``2q + 1`` in bits 63:32,
each as ``{hQ, hI}`` (I in the low half).

Delay-domain estimation
-----------------------

There are 32 combinations ``n = 16c + 8j + 4p + a``. Each symbol is estimated
in ``ceil(32 / LANES)`` passes; lane ``l`` of pass ``q`` takes combination
``q * LANES + l``. A lane whose combination is 32 or more, or whose neighbor
is disabled in the symbol's snapshot, reads no pilot and writes no map entry.

The basis bins are ``d = d0 + t``, ``t = 0 .. 15``, with the window start
``d0`` a signed 8-bit register per carrier and neighbor (default -2, which
covers -111 ns to 722 ns at 55.6 ns a bin). The phase index of pilot ``m`` and
bin ``d`` is ``x = (m * d) mod 200``. The coefficient is
``C(x) + j S(x)`` with ``C(x) = T(x)`` and ``S(x) = T((x - 50) mod 200)`` for the
cosine table ``T(x) = round(16384 * cos(2 pi x / 200))``, built from a 50-entry
quarter wave (``x = 0 .. 49``) and its symmetries (``T(50) = T(150) = 0``).
Note that ``C + jS = exp(j 2 pi x / 200)``.

Forward projection, for each ``t`` (outer) and ``m = 0 .. 199`` (inner), with
the estimate ``h`` of pilot ``m``::

   fI = (hI * C - hQ * S) >>> 15
   fQ = (hI * S + hQ * C) >>> 15
   accI += fI ; accQ += fQ          (24-bit signed)
   tap[t] = acc >>> 8               (16-bit signed, per component)

Back projection, for each ``m`` (outer) and ``t = 0 .. 15`` (inner), with
``C, S`` at ``x = (m * d) mod 200`` again::

   gI = (tapI * C + tapQ * S) >>> 15
   gQ = (tapQ * C - tapI * S) >>> 15
   bI += gI ; bQ += gQ              (24-bit signed)

The forward sum uses ``exp(+j ...)``, the conjugate basis, and the back sum uses
``exp(-j ...)``. After the 16 bins of pilot ``m``, each component is saturated to
16-bit signed (``b`` clipped to -32768 .. 32767), and the power is::

   pw = min((bI^2 + bQ^2) >> 6, 65535)

No accumulator overflows: ``|f| <= 2^15`` gives ``|acc| < 200 * 2^15 < 2^23``,
and ``|g| <= 2^15`` gives ``|b| < 2^19``.

The lanes share the phase index generator ``basis_gen``: one pair of mod-200
accumulators for each (carrier, neighbor) group present in the pass (at most
two for any ``LANES`` from 4 to 10) and the quarter-wave table.

A pass takes 6400 cycles: 3200 forward (one pilot store read a cycle, the
same address in every SRAM) and 3200 back (one estimate for every lane every
16 cycles). A symbol takes ``6400 * ceil(32 / LANES) + 18`` cycles from ``est_start`` to
``est_done``, 25,618 cycles at 8 lanes; the 18 are the pipeline tail and the
last map write. At 9 and 10 lanes the pass count stays at 4,
so sizing picks a count from 4 to 8.

Power map
---------

Eight SRAMs of 256x64, one for each carrier, neighbor and port, numbered
``u = 4c + 2j + p``. Word ``m`` holds antenna ``a`` in bits
``16a + 15 .. 16a``, unsigned.

Each map has a valid bit. For each map written in an estimation the update of
entry ``(m, a)`` is::

   P = pw                         if the map is not valid
   P = P + ((pw - P) >>> k)       otherwise

with ``k`` the averaging shift (0 to 7) and the difference taken as 17-bit
signed. Updates are read-modify-write of the whole word, with the other
antennas written back unchanged. At the end of an estimation the valid bit of
every map of an enabled neighbor is set, and that of every map of a disabled
neighbor is cleared. An estimation that carries a map clear (see Sequencer)
treats every map as not valid, so its first write sets each entry; the valid
bits themselves change only at its end, so elements still in flight when it
starts read the map as it was. A core reset clears the valid bits; the
SRAM contents are never reset.

Buffer
------

The buffer is a circular queue of 3072 entries in 12 single-port SRAMs of
256x128. Entry ``e`` lives in bank ``e mod 12`` at address ``e div 12``.
Pointers are held as (wrap, address, bank). A read and a write meet on one
bank only when the fill is a multiple of 12; the read wins and the write
waits one cycle.

An entry holds, from bit 0 up: the 104 equalizer data bits, the tone (11
bits), ``m`` (8 bits), ``hit`` (2 bits, one per neighbor) and ``port`` (2 bits,
the port of each hitting neighbor): 127 bits, bit 127 unused and written 0.

The write side decodes each element with the snapshot of its symbol's record
(neighbor enables, vshifts, ``DC`` and the symbol's ``l``). Elements of a
symbol without a record, or of a non-CRS symbol, get ``hit = 0``.

``eq_ready`` is a registered output. The input stage has one skid entry for
the beat taken at the edge at which ``eq_ready`` falls. A first beat with
elements also waits there while the segment queue is full (see Segments and
release).

Weighting
---------

Weighting reads one entry a cycle once it is released, and forms one output
element from it. For an element of carrier ``c`` with a hit on neighbor ``j``
at port ``p`` whose map ``u = 4c + 2j + p`` is valid, the antenna mean is
``(P0 + P1 + P2 + P3) >> 2``. ``I`` is the sum of the means over the hitting
neighbors (17 bits). With no such hit, or in a unity segment, every weight is
255.

Logarithms are kept in eighths of an octave. For an unsigned ``v > 0`` with
its leading one at bit ``e``, ``LOG(v) = 8e + f`` where ``f`` is the three bits
below the leading one, padded with zeros below where ``e < 3`` (so
``LOG(3) = 12``). The gain ``g`` (8 bits) counts
in 1/64, and ``invN`` is a signed 8-bit register per carrier and layer holding
``log2(1/N)`` in eighths. For layer ``y``::

   L = LOG(g) - 48 + LOG(I) + invN[c][y]          (signed)
   weight = 255            if g = 0 or I = 0
   weight = 0              else if L >= erase[c]   (signed 8-bit threshold)
   weight = 255            else if L < -32
   weight = W[min(L + 32, 63)]   otherwise

with ``W[i] = round(255 / (1 + 2^((i - 32) / 8)))``, so the table covers ``x``
from 1/16 to about 14. A zero gain or a zero ``I`` leaves the layer at unity,
since its logarithm is undefined. The table
and the cosine table are generated by ``model/tables.py`` into
``rtl/datca_tables_pkg.sv``.

Each layer of ``dm_data`` carries the equalizer's I and Q unchanged and the
weight.

The pipeline from read issue to the ``dm_data`` register takes ten cycles,
the most the requirements allow: read issue, bank capture, 12:1 mux register,
map address, map capture, antenna means, neighbor sum and ``LOG(I)``, log sum
and threshold compare, table, ``dm_data``. The map SRAM is addressed from the
mux register, so its access takes a cycle of its own; the plan's count of nine
did not give it one. A read is
issued only while the 16-entry output queue, whose head is the ``dm_data``
register, has room for every element in flight, so the pipeline never stalls.
``dm_ready`` drives the load enable of the ``dm_*`` registers directly.

Sequencer
---------

Records
~~~~~~~

The FFT side opens a record at the first ``fft_first`` of a CRS tag (either
carrier), if the pilot store is free and the table (four records) has room.
Only the first ``fft_first`` of a tag opens a record or counts in
``SKIPPED``. Later first tones of the same tag, before a first tone of
another tag, do neither, even if the symbol's record has retired or a slot
has freed.
The record keeps the tag, a state and, for each carrier, a snapshot of the
configuration taken at that carrier's ``fft_first``: neighbor enables and
vshifts, ``DC``, window starts, ``invN`` and the erasure threshold. The
extractor writes the pilot store only for carrier symbols of the open record.

========== ==========================================================
state      meaning
========== ==========================================================
extracting first tone seen, not both carriers complete
extracted  both carriers' 1200 tones written
estimating estimation running
estimated  estimation done, the pilot store is free again
skipped    no estimate for this symbol
========== ==========================================================

* A carrier is complete when 1200 tones follow its ``fft_first`` with no other
  ``fft_first`` between. A first tone of the tag of a record still extracting
  starts that carrier afresh. A record in any other state ignores it, except
  that a skipped record takes the new snapshot.
* A CRS tag whose first tone arrives while the pilot store holds a symbol that
  is not yet estimated opens a record in state skipped, and counts in
  ``SKIPPED``. When the table is full the symbol gets no record at all and
  counts in ``SKIPPED``, and its elements find no record.
* A record still extracting whose two carriers have not both completed is
  skipped at the next first tone of another tag. It counts in ``SKIPPED``, and the pilot store is
  free. This covers a core reset or a lost tone in the middle of a carrier.
* A record that never saw one carrier's ``fft_first`` has no snapshot for that
  carrier, and that carrier's elements are not hit.
* A skipped record still keeps its snapshot, so its elements are decoded for
  hits.

Estimation
~~~~~~~~~~

The oldest extracted record is estimated once every earlier record is
retired. When an estimation is due the sequencer stops releasing, waits until
weighting has issued every released entry, and starts it. The first map access
of an estimation comes 3200 cycles after its start, so the few entries still
in the weighting pipeline are long done by then. While an estimation runs only
unity segments are released. So the map has one user at a time, which the
power map asserts in simulation.

Map clear is a sticky request from the AXI side. The FFT side moves it into the
record at the first tone of a CRS symbol that is not skipped, and the request
is acknowledged then. The estimation of that record starts the maps afresh. A request made later waits for the next such symbol. If the record
that took the request becomes skipped, the core keeps the request and hands it
to the next CRS symbol that is not skipped.

The averaging shift ``k`` is read from ``CONTROL`` when an estimation starts.

Segments and release
~~~~~~~~~~~~~~~~~~~~

The equalizer side starts a segment at each ``eq_first`` beat. A beat with
``eq_empty`` high carries only a tag (a carrier symbol without elements) and
writes no entry. The segment's mode is

* map, for a CRS tag that has a record (in any state),
* unity, for any other tag. A non-empty segment of a CRS tag without a record
  counts in ``ERRORS``; an empty marker never counts.

Equalizer beats after a core reset, or after an empty marker, are ignored
until the next ``eq_first``. They belong to no segment and are not written.

The sequencer keeps up to 16 segments with elements. A segment holds its tag,
its mode, its record's slot, and the ``invN`` and erasure threshold of its
record's snapshot, so weighting needs no record. It is freed once all its
entries are released and weighting has read its first one. A first beat with
elements waits in the input stage, with ``eq_ready`` low, while all 16 are in
use. A segment can be freed only once a later segment or an empty marker has
started, and with 16 in use the oldest always has one behind it.

Entries of a unity segment are released as they are written. Entries of a map
segment are released once the record is estimated or skipped and no
estimation runs. Release is in order: a later segment never overtakes a
held one.

A record is *passed* once the equalizer side starts a segment (or an empty
marker) whose tag is later than the record's. It is retired, and its slot
freed, once it is passed, is estimated or skipped, and has no segment with
unreleased entries. Released entries that weighting has not yet read do not
hold a record. Records retire in any order, and a new record takes any free
slot. The table keeps the order in which records opened, for the estimation
rule above.

An estimated or skipped record's elements are weighted from the map as it is
at release: the latest averaged map, and unity where a map is not valid. For
a skipped record that is the previous symbol's estimate.

Status
~~~~~~

``ESTIMATED`` and ``SKIPPED`` are 32-bit counters that wrap, and ``ERRORS``
holds at 0xFFFFFFFF. ``EST_CYCLES`` holds the cycles of the last estimation
from start to done. The interface specification gives the value that each
read returns.

``ERRORS`` is ``stat_errors``, 32 flops behind the clock gate
``u_errors_gate`` with the enable ``(error_event & ~&stat_errors) | ~rst_n``.
At all ones an error event leaves the gate shut, so the count stays there,
and a core reset opens the gate whatever the count is and loads 0. A segment
without a record is registered in ``error_event`` and counted at the next
``clk`` edge.

``ERASED`` is kept by a unit of its own, ``erased_counter``, which watches the
demapper port. ``dm_valid`` and ``dm_data`` are registers of the output queue
and ``dm_ready`` is the input pin, so the test for a transfer with a weight of
0 in any layer is a few gates from register outputs. It is registered in
``erased_event``, which the core reset clears. The counter, ``stat_erased``,
is 32 flops behind its own clock gate with the enable
``erased_event | ~rst_n``, so it steps at the edge after the transfer, loads
0 in reset like the sequencer's counters, and wraps. Counting edges, a transfer at the edge
``a`` of a read's address handshake is registered at ``a`` and counted at
``a+1``, and the read data register takes the count at the ``axi_clk`` edge
after ``a``, which is ``a+2``. Each of these paths takes one ``clk`` period:
from the output queue's registers and ``dm_ready`` (240 ps outside) to
``erased_event``, through the gate enable and the adder to the counter, and
from the counter through the read multiplexer to ``s_axi_rdata``.

Timing of a symbol
~~~~~~~~~~~~~~~~~~

From the last FFT tone of a CRS symbol to its last element at ``dm_*`` takes
at most one symbol time, 71.4 us (105,315 cycles at 677.9 ps, 114,240 at
625.0 ps; the testbench holds the smaller count), with the demapper ready and
the equalizer keeping pace. At 8 lanes the estimation takes 25,600 cycles of
that, and the release of 2 x 1272 elements one cycle each.

Resets
------

Each reset pin goes through a two-flop synchronizer of its own domain, and
every register that needs a reset uses the synchronized reset synchronously,
because ASAP7 scan flops have no asynchronous reset. Datapath registers are
not reset.

A core reset clears the stream state, the buffer pointers, the segments, the
records, the map valid bits and the counters, and holds ``fft_ready``,
``eq_ready`` and ``dm_valid`` low until it ends. Configuration survives it.

An AXI reset returns the configuration to its defaults and holds the
``s_axi_*ready`` outputs low. The core keeps running and takes the defaults at
its next carrier symbol. Records keep their snapshots.

Every ``clock_gate`` is held open while its domain's reset is asserted, so
that a synchronous reset reaches the registers behind it.

Clocking and test
-----------------

``axi_clk`` is ``clk`` divided by two outside the block, with its rising edges
on every other rising edge of ``clk``. The two clocks are timed together and
paths between them are ordinary synchronous paths. Configuration goes from
the AXI domain to the core, status from the core to the AXI domain, both as
plain synchronous data.

Every register bank with an enable is clock-gated through ``clock_gate``, an
ICG cell with its test enable on ``scan_en``. Lanes are gated off outside
estimation, the extractor outside CRS symbols, and weighting when it is idle.

Twelve scan chains of 1,634 or 1,635 flops (19,609 in release 2.0) are
ordered on the built clock tree, after the tree and before timing repair.
Each chain walks the tree
depth first: the flops of one leaf net follow each other, then the other
leaves and branches below the same tree cell, each the nearest to where the
chain stands, so that consecutive flops share their clock path down to the
leaf, or to the last tree cell above it. A hop from one leaf net to another
goes to a leaf at most 3 ps later, and mostly to an earlier one, which
helps hold. Placement stitches a first order by location, which only serves
until the tree exists; its end flops, next to the scan pins on the west
edge, stay. A chain changes clock only at its end, through a lockup latch.
The reset synchronizers are not scanned.

Ordered so, 18,786 of the 19,551 hops between two scan flops join flops of
one leaf net, and 110 hops need a hold buffer, where the snake order by
location needed 9,449 buffers on 7,964 hops (runs 020 and 022): the flops at
the two ends of a hop across clock gates share little of their clock path,
and the timer's on-chip variation on the rest takes the hop's margin.

Timing budgets
--------------

These are the budgets of the 1.475 GHz grade; the section on the 1.6 GHz
grade gives them at 625 ps. At SS (0.63 V, 100 C) with 5% OCV, 20 ps setup
uncertainty and a 10% late derate on the typical-only SRAM views, an SRAM
read leaves 677.9 - 20 - 1.1 x 218 = about 418 ps for the wire, a mux and
the capture setup. Every SRAM output is captured in a flop in its own channel before any
mux wider than 4:1. Multipliers take two pipeline stages, and every
accumulator loop holds a single carry-propagate adder of at most 24 bits.

The external delays are 340 ps on ``fft_*``, 270 ps on ``eq_*``, 240 ps on
``dm_*`` and 680 ps on ``s_axi_*``. They count from the mean clock arrival at
the block's port registers, so the chip clocks its side of each interface
from that edge and the block's insertion does not come off the budget. Every input goes to a flop at the pin
through at most an enable mux, and every output comes straight from a flop.
The ready inputs (``dm_ready``, ``s_axi_bready``, ``s_axi_rready``) drive the
load enables of their own output registers directly, which leaves about
677.9 - 240 - 20 - 24 = 390 ps for that fanout.

Unit interfaces
---------------

Every unit runs on ``clk`` (``axi_regs`` on ``axi_clk``) with the synchronized
active-low reset ``rst_n`` and ``scan_en`` for its clock gates. Buffer
pointers are 13 bits, ``{wrap, address[7:0], bank[3:0]}`` with bank 0 to 11;
only equality is ever tested on them. ``rtl/datca_cim.sv`` holds the wiring.

FFT side (``pilot_extractor`` to ``sequencer``)
   ``sym_start`` pulses for each accepted ``fft_first`` beat, with
   ``sym_carrier``, ``sym_subframe`` and ``sym_symbol``; configuration is sampled
   in that cycle by both units. ``sym_complete`` pulses when the 1200th tone
   after it is accepted. ``extract_en`` is valid from the cycle after
   ``sym_start`` until the cycle after the next one, and allows the extractor to
   write that carrier symbol's pilots.

Pilot store (``pilot_extractor`` and ``delay_estimator`` to ``pilot_store``)
   ``wr_en[s]`` writes SRAM ``s`` at ``wr_addr`` with
   ``wr_data[j][64q+63:64q]``. ``rd_en[s]`` reads SRAM ``s`` at ``rd_addr``;
   ``rd_data[s]`` is the capture flop in the SRAM's channel and holds the word
   two cycles after the request. Reads and writes never overlap in time.

Estimation (``sequencer`` to ``delay_estimator`` and ``power_map``)
   ``est_start`` pulses with ``est_enable[c][j]``, ``est_window[c][j]``,
   ``est_clear`` and ``est_shift``, which stay stable until ``est_done``
   pulses. ``est_busy`` is high from the cycle after ``est_start`` through the
   ``est_done`` cycle.

Map update (``delay_estimator`` to ``power_map``)
   ``upd_valid[u]`` pulses with ``upd_addr`` (the pilot index), ``upd_mask[u]``
   (antennas) and ``upd_power[u]`` (four 16-bit powers). The power map
   completes the read-modify-write within eight cycles. Two updates of one map
   are at least 16 cycles apart. ``est_done`` comes after the last write.

Map read (``weighting`` to ``power_map``)
   ``rd_en[u]`` reads map ``u`` at ``rd_addr``; ``rd_data[u]`` is the SRAM output
   in the next cycle. ``map_valid[u]`` is the valid bit.

Buffer write side (``eq_buffer`` to ``sequencer``)
   ``seg_start`` pulses for each ``eq_first`` beat on its way into the buffer,
   with its tag, ``seg_empty`` and ``seg_ptr`` (the entry that the beat will
   occupy, or the next one for an empty marker). From the next cycle
   ``decode_map``, ``decode_enable``, ``decode_vshift``, ``decode_dc`` and
   ``decode_l4`` (the symbol's ``l`` is 4) hold that segment's snapshot, until
   the cycle after the next ``seg_start``. ``tail_ptr`` is the next entry to be
   written; every entry before it is in its SRAM. ``seg_hold`` is high while
   all 16 segments are in use, and a first beat with elements then stays in
   the input stage, without ``seg_start``.

Release (``sequencer`` to ``weighting`` and ``eq_buffer``)
   Entries from ``head_ptr`` up to ``rel_ptr`` are released. ``rd_issue``
   reads the entry at ``head_ptr`` and advances it; the 12:1 mux register
   ``rd_entry`` holds it three cycles later with ``rd_valid``. The sequencer
   presents the oldest segment that the read side has not started
   (``rd_seg_valid``, ``rd_seg_start``, tag, ``rd_seg_map``, ``rd_seg_invn``,
   ``rd_seg_erase``). When weighting issues the entry at
   ``head_ptr == rd_seg_start`` it pulses ``rd_seg_take`` in that cycle, and
   that element is the first of the segment.

Floorplan
---------

The core holds cells and macros together at 63% starting utilization and an
aspect ratio of 1.6:1 (width to height). The macros are fixed by the plan:

======================  =====  ============  ==========
macro                   count  size (um)     area (um2)
======================  =====  ============  ==========
``fakeram_256x64``      24     16.72 x 42.0  16,854
``fakeram_256x128``     12     16.72 x 84.0  16,854
======================  =====  ============  ==========

With about 12,000 um2 of standard cells the core is
(12,000 + 33,708) / 0.63 = 72,550 um2, or 341 x 213 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that fixes the outline in the flow settings.
The frozen netlist has 76,959 cells (36 of them macros) with 12,059 um2 of
standard cells, so 63% utilization at 1.6:1 gives a core of 72,646 um2. Rounded
to 8 rows and 45 M4 tracks in height and to the site in width, the outline is:

==========  ============  ============  ==========
outline     width (um)    height (um)   area (um2)
==========  ============  ============  ==========
core        342.144       213.840       73,164
die         349.056       218.160       76,150
==========  ============  ============  ==========

which is 62.6% utilization at the floorplan. From here on the outline stays
fixed, and an RTL change needs a reason from a report, a review or a failing
test.

The planned size was about 78,000 cells at 8 lanes. The frozen count is
1% under it at 77,000, and 8 lanes is the largest count that shortens the
estimation, so the planned size stands corrected to 77,000.

Data moves west to east, so the macro fields follow it:

.. code-block:: text

    north:  fft_* (west half)                    eq_* (east half)
   +-----------------------------------------------------------------+
   | pilot store      | lanes and  | power | buffer, 6 x 256x128      |
   | 16 x 256x64      | basis_gen  | map   | (3 facing pairs)         |
   | 4 columns of 4   |            | 8 x   |--------------------------| east:
   | (2 facing pairs) |            |256x64 | weighting, output queue  | dm_*
   |                  |            |       |--------------------------|
   | extractor        | sequencer  |       | buffer, 6 x 256x128      |
   +--clk/axi_clk----------------------------------------------------+
    southwest corner     south: s_axi_* (west half)

Every macro is unrotated (R0, pins on the west edge) or mirrored (MY, pins
east), and stands in a pair whose pin edges face a channel of at least 12 um,
where the capture flops of that pair sit. Columns touch the core edge where
they reach it, because rows shorter than 14 um beside a macro get no tap.
Scan and reset pins are on the west edge.

Power grid
----------

M1 and M2 carry the row rails, M5 straps run over the rows and over the
macros' M4 supply pins, and an M8/M9 mesh carries the block's supply pins.
Signals stay on M1 to M7. The static drop limit is 2% per rail with 1.0 mW per
256x64 and 1.8 mW per 256x128 macro at full load, which are estimates.

Clock tree
----------

The clock pins sit at the southwest corner and the farthest sinks (the
buffer macros and the ``dm_*`` registers) are about 550 um of wire away. The
plan was a delay-matched trunk on M6/M7 from the pin to a tap in each macro
field, with the tree builder working only below the taps. That was built and
measured first (run 007): the taps matched within 20 ps, but below them the
tree builder does not balance the branches behind the 294 clock gates once it
is handed tap nets, and the flops spread over 276 ps. The tree is therefore
built by the tree builder from the pins, with SLVT buffers of x8 to x24, and
it stays within budget without a trunk.

============================  ==============  ========================
budget at SS                  limit           release 1.1 (run 023)
============================  ==============  ========================
insertion, ``clk``            at most 380 ps  292 to 346 ps
insertion, ``axi_clk``        at most 450 ps  336 to 343 ps
skew in each domain           at most 60 ps   53.9 ps (``clk``), 6.9 ps
                                              (``axi_clk``), SRAM pins
                                              included
hold buffers                  under 3% of     1.80% of cell area (5.44%
                              the standard-   in release 1.0.1, run
                              cell area       017)
============================  ==============  ========================

The statement of work allows hold buffers up to 7% of the cell area. Release
2.0 is held to under 3% of the standard-cell area, as every release from 1.1
on was.

The figures are the clock report's (``make clock-report``) on the final
layout, late arrivals at SS with the 5% derate. The SRAM views carry no
internal clock latency (no clock-tree path inside the macro), so an SRAM's
clock latency is its pin's arrival, and that is what the skew counts.

Each SRAM clock pin hangs on a leaf buffer of its own inside the tree. An SRAM
whose pin lands, by the placement estimate after the tree is built, more than
15 ps after the mean of the flops has its leaf buffer fed from one level
higher, which brings it back toward the flops and keeps the spread within
budget. SRAM input hold is not relaxed by this, and hold repair covers it.
``axi_clk`` gets a few buffers at its root so
that it lands near the mean ``clk`` arrival, because configuration and status
paths cross between the two.

The 1.6 GHz grade
-----------------

Releases 2.0 and 2.0.1 are built for a 1.6 GHz grade: ``clk`` at 625.0 ps
and ``axi_clk`` at 1250.0 ps, still divided by two outside the block and
synchronous. Outline, pins, layers, port budgets, uncertainty, insertion,
skew, hold buffers, SLVT, IR drop, the weighting latency and the throughput
stay as at 1.475 GHz. One layout is signed off at both grades. The
functional constraints took the core period from ``CORE_PERIOD`` (625.0 ps
unless it was set), and the 1.475 GHz configuration read the same layout with
677.9 ps. From release 3.0 the default is 677.9 ps, and the grade is not
offered.

Budgets at 625 ps
~~~~~~~~~~~~~~~~~

We worked the budgets out on release 1.3.1's routed layout, re-timed at
625.0 ps with its own parasitics (run 036, a timer run, not a sign-off). At SS
it misses setup by 35.7 ps on 700 endpoints (TNS -6,457 ps). Hold at FF does
not depend on the period and stays at +4.9 ps. Each register-to-register path
has 625 - 20 = 605 ps less its clock-to-output, setup and the clock skew that
on-chip variation leaves between launch and capture.

=====================  ===========================  ======================  ==========================
path class             budget at 625.0 ps           release 1.3.1 (run      change for release 2.0
                                                    036), worst slack
=====================  ===========================  ======================  ==========================
SRAM read              605 - 1.1 x 218 = 365 ps     +169.9 ps (power map    none
                       for wire, bank mux and       read word)
                       capture setup (418 ps at
                       677.9)
SRAM address and       605 ps less the launch's     +5.6 ps (buffer bank    none, watched
write data             clock-to-output and the      7 address)
                       macro's setup
estimator              about 490 ps for operand     -33.0 ps, 601           synthesis at 625 ps
accumulators           select, carry-save stage     endpoints
                       and one adder of at most
                       24 bits
sequencer              605 ps less 58 ps by which   -35.7 ps (record        synthesis at 625 ps, then
configuration          ``axi_clk`` reaches the      snapshot ``vshift``),   the RTL change below if a
arithmetic             ``pci`` registers later      -20.4 ps, -15.0 ps      placed run still misses
                       than ``clk`` reaches the
                       snapshots
weighting              605 ps a stage, ten stages   -5.9 ps (``s8_erase``,  synthesis at 625 ps; the
                       from buffer read to output   ``s6_mean``)            stage count stays
                       register, which stay fixed
other core logic       605 ps                       -20.7 ps (buffer        synthesis at 625 ps
                                                    write head), -18.4 ps
                                                    (pilot write data),
                                                    -14.9 ps (power map)
inputs                 625 - budget - 20 from the   +3.5 ps (``dm_ready``   none, watched
                       mean arrival: 265 ps         to an output-queue
                       (``fft_*``), 335 ps          gate), +10.3 ps
                       (``eq_*``), 365 ps           (``fft_*``)
                       (``dm_*``), 550 ps of
                       1250 (``s_axi_*``); ready
                       inputs 341 ps after the
                       enable's 24 ps setup
outputs                625 - budget - 20 from the   +80.8 ps                none
                       mean arrival, less the       (``fft_ready``)
                       register's offset from the
                       mean and clock-to-output
clock insertion        independent of the period:   292 to 346 ps, spread   none
                       at most 380 ps, 450 ps on    54.1 ps; ``axi_clk``
                       ``axi_clk``, spread 60 ps    337 to 344 ps
hold at FF             independent of the period    +4.9 ps; SRAM outputs   hold buffers under 3% of
                                                    +145.5 ps               the cell area
=====================  ===========================  ======================  ==========================

The sequencer's worst path runs from a ``pci`` register in the AXI domain
through ``pci % 6`` into a record's ``vshift`` snapshot. The residue is a chain
of full adders, about 500 ps of cells at SS, and the path also loses 58 ps
because the AXI tree is matched to the mean ``clk`` arrival (340 ps) while the
snapshots sit behind a clock gate at 282 ps. The planned RTL change, taken only
if a placed run shows that the flow cannot close it, is to compute the residue
in the AXI domain when ``NEIGHBOR0`` or ``NEIGHBOR1`` is written, in a register
beside ``pci``, so that the crossing carries three bits from register to
register. Nothing visible at the ports or registers changes, and no cycle
count changes. The pilot extractor takes the same residue for its context
registers, and the change serves both.

The estimator's lanes hold most of the failing endpoints. Their loop is
already one adder deep, so the first attempt leaves the RTL alone and builds
the logic for 625 ps. A lane pipeline change would add a cycle to every
multiply-accumulate pass, and the plan keeps that in reserve.

What changes
~~~~~~~~~~~~

* Synthesis builds for 625 ps at high effort. Its extra setup margin for scan
  flops and wire drops from 60 to 30 ps, because with 60 ps it put 26 to 29%
  of the cells into SLVT, over the 25% limit; the layout's sizing finds the
  rest.
* The layout's repair stages read the same constraints, so they repair to
  625 ps. Threshold swaps stay off in repair, because they took SLVT past 25%
  at 677.9 ps already.
* Floorplan, pins and power grid stay as in release 1.1, since the outline and
  pins are fixed. The IR drop scales with the SRAM loads and the clock, from
  1.28% in release 1.3.1 to about 1.39% (an estimate, limit 2%).
* The clock tree is built as before. Its insertion does not depend on the
  period, but each picosecond of skew is now a larger part of the period.
* Spare groups are placed into the routed layout ahead of the last timing
  repair, which then sees them. Each group gets a tie-high beside its tie-low.
* The IR-drop check takes the SRAM loads scaled by 1.6/1.475, 1.085 mW per
  256x64 and 1.953 mW per 256x128 macro.

How it closed
~~~~~~~~~~~~~

The first layout (run 037) met setup and hold at 625 ps, but nine SRAMs that
the tree stage had moved one level up landed ahead of every flop, and the
``clk`` spread read 64.9 ps. With only SRAMs more than 15 ps after the flop
mean moved up, none was, and the spread fell to 56.6 ps (run 038). That
layout's worst path was a crossing from ``axi_clk``, a PCI register through
the residue into the pilot extractor, at +2.48 ps. ``axi_clk`` is divided
outside the block, so its edge at the pins can stand a little before or
after the ``clk`` edge, and 2.5 ps is no room for that. We therefore took the
residue change, and the functional constraints now give ``axi_clk`` 20 ps
either side of ``clk`` at the pins as extra uncertainty on paths between the
two clocks (40 ps for setup, 28 ps for hold). The estimator's lanes closed
without a pipeline change.

===========================  =========  =========  =========
figure, flow's extraction    run 037    run 038    run 039
===========================  =========  =========  =========
setup at SS, 625 ps          +0.20 ps   +2.48 ps   +7.32 ps
hold at FF                   +2.13 ps   +1.81 ps   +6.08 ps
``clk`` spread               64.7 ps    56.6 ps    47.5 ps
AXI-to-core setup            not read   +2.48 ps   +17.43 ps
SLVT                         19.5%      20.1%      19.1%
hold buffers                 1.45%      1.49%      1.48%
===========================  =========  =========  =========

Run 039's AXI-to-core slack is beyond the 20 ps window, which the
constraints already take off.

Spare cells
-----------

The layout holds groups of spare cells, so that a change after tape-out can
be made in metal and vias alone. The spare stage (``flow/spare.tcl``) places
them into the routed layout, between routing and the last timing repair
(``flow/eco.tcl``), which then sees them. No RTL describes them.

The group
~~~~~~~~~

The mix follows what changes to this block are likely to need: counter and
compare logic (the status counters), read-data terms and multiplexers (the
AXI read path), buffers for hold and delay, a register and a clock gate.
When ``ERASED`` was added as an ECO (release 1.2), its counter, gate and
read-data cones came mostly from AND, OR, AO/AOI and XOR cells and
inverters, with hold delay cells and one clock gate, and the mix covers each
of those functions. The cells are the LVT flavors that synthesis and repair
already use, so a spare drives and loads like the logic around it. The
``xp`` sizes, which synthesis bars, are not used, apart from the hold delay
cell that hold repair uses.

=====================  =====  ==============================================
cell (LVT)             count  for
=====================  =====  ==============================================
``SDFHx1``             1      a register, with scan pins like the design's
``ICGx1``              1      a clock gate
``NAND2x1``            2      decode and compare terms
``NOR2x1``             2      decode and compare terms
``INVx1``              2      polarity
``AND2x2``             2      enable and compare terms
``OR2x2``              2      read-data and enable terms
``AOI22x1``            1      a read-data term
``AO22x1``             1      a two-way multiplexer, with an inverter
``AO21x1``             1      an enable with a clear or set
``XOR2x2``             1      a counter bit or a bit compare
``AND4x1``             1      a wide compare
``OR4x1``              1      a wide compare or read-data OR
``BUFx2``              2      a buffer for slew or a long wire
``HB2xp67``            2      hold delay
``TIELOx1``            1      the tie of every spare input
``TIEHIx1``            1      a constant 1 for a change that needs one
=====================  =====  ==============================================

A group is 22 spare cells and its two tie cells, 9.34 um of row and
2.52 um2. The mix is set in ``flow/spare.mk``.

Every input of a spare cell, the register's clock and scan pins and the
clock gate's clock and test enable included, is tied low to the group's
tie-low through the net ``spare_gNNN_low``, and outputs are left open. The
tie-high is placed unconnected. A spare register's clock is tied, not hung
on the tree, so it has no clock power and the tree and its skew stay as
built. Since no clock reaches a spare register and its data is constant,
the constraints need no line for it, and it is no endpoint of a timed path.
A change that uses the register joins its clock pin to the nearest leaf net
of the right clock in metal, which then shows as a change of the clock tree,
listed with its reason.

Number and places
~~~~~~~~~~~~~~~~~

Every register of the design must lie within 30 um (Manhattan) of a complete
group, that is within 30 um of each cell of one group. ``scripts/spare_plan.py``
chooses group centers greedily from a 5 um grid over the core of the routed
DEF, outside the macros, each time the point that brings the most registers
not yet covered within 24 um, which leaves 6 um for the spread of a group's
cells after legalization. Where registers are dense, a point covers many and
is chosen first. Once every register is covered, further groups go to the
points with the most registers within 24 um, until the spare cells reach
1.5% of the standard-cell area, in the middle of the 1.0% to 2.0% target. At
about 14,400 um2 of standard cells that is about 86 groups, or 1,900 spare
cells.

The stage takes the fill out, puts the cells of each group in three rows at
their center and legalizes them into the nearest free sites with every start
cell locked. The tie nets are the only new nets. They are routed
incrementally, so that every other net keeps its wires, and fill goes back
in the remaining gaps. The last timing repair then runs on a layout that
already holds the spares.

==========================================  ==============================
target                                      limit
==========================================  ==============================
spare cells, of the standard-cell area      1.0% to 2.0%
register to a complete group                at most 30 um, every register
==========================================  ==============================

Both are measured by ``scripts/check_spares.py`` (``make spare-check``) on
the final DEF. The standard-cell area counts every placed cell but fill,
spares included. A group is complete while its tie-low drives its tie net,
its tie-high is free and every spare of the mix still sits on the tie net.
Spare cells leak but never switch.

Metal-only changes
------------------

A change to release 2.0 after tape-out is made in metal and vias only. No
cell is added, removed, moved or resized, fill included, and M1 to M7 with
their vias may change, while M8 and M9 carry only the grid and stay. Each
such change steps the layout revision of ``PARAM`` by one (the interface
specification, section Registers). In ``axi_regs`` the revision is a
constant beside the lane count and the release in the read multiplexer's
term for 0x004, so a step changes a few constant bits of that term.

The change's RTL, model, testbench and case edits are patches in
``eco/metal/``, which ``make metal-patched`` applies to a copy in
``build/metal``. The copy is synthesized with the same script
(``make metal-synth``), and a plan (``scripts/metal_patch.py``,
``make metal-plan``) compares it with the final layout of release 2.0
(``build/flow/eco``) and maps what differs onto spare cells:

* The registers of the patched netlist are matched by name with the layout's.
  A register, clock gate enable or output port whose next-state function
  differs is a changed point. Points are compared by simulating both
  netlists from random values on every register and input, in several
  draws with the ones biased high and low, so that a wide AND or OR is
  exercised. The final netlist is proved by equivalence, so a difference
  that the simulation misses shows there and stops the release.
* Each changed point's cone in the patched netlist is walked back from the
  point until it reaches nets whose simulated values equal a net of the
  layout. Those layout nets are the patch's inputs. The logic between them
  and the point is synthesized again with only the spare kinds allowed.
* Each new gate is mapped, in order from the inputs, onto the nearest free
  spare of its kind, measured from the mean place of the pins it joins. If
  the nearest groups have run out of that kind, the next nearest group
  with a free one serves. When a gate finds no spare of its kind within
  60 um, the logic is synthesized again without that kind, and the plan
  stops once no kind is left, so that a long reconnection never goes in
  unseen.
* A used spare's inputs leave the tie net for the patch's nets and its
  output drives the changed point's pin, which leaves the old driver's
  output, or the next new gate. An old cone that is left without a load
  stays in place, driving nothing, since cells may not be removed.

The layout stage (``flow/metal.tcl``, ``make metal-layout``) starts from the
final database, rewires the spares of the plan, and takes the wires off
every net whose pins change and routes it again, with the router free on M1
to M7. Antenna rules are met by the router's layer choice alone, because no
diode can be added. Reconnections stay short, because a used spare is at
most 60 um from what it joins. ``make metal-handoff`` writes the views of
the changed layout into ``build/metal/flow/handoff``, and
``make metal-spare-check`` holds the spares used to ``METAL_SPARES_MAX``,
1.5 times the plan's estimate.

The plan gives its estimate (spares, groups, nets whose pins change,
farthest spare) before the first layout run. The change then gets its own
sign-off configuration with the limits of the grade, its own goals from that
estimate, and a ``[frozen]`` table that starts from
``build/flow/eco/datca_cim.def`` and keeps the base layers, ports, pins, pin
order, outline and clock tree.

A constant 1 in the patch comes from the tie-high of the group that holds
the spare reading it, or, where a changed point itself is driven by a
constant 1, from the nearest free tie-high. Its output gets a new net,
``spare_gNNN_high``.

A new register in the patched netlist takes a spare flop (``SDFHx1``). The
plan follows the new flop's clock back to its driver in the patched netlist,
which is a clock gate of the layout or the clock pin, and collects the nets
of the built tree below that driver that clock registers. It then picks the
free spare flop and leaf net with the least sum of two distances: from the
spare to the center of the leaf's sinks, which must be within 60 um, and
from the spare to the changed points that read the register. The spare's
clock pin leaves the tie net for that leaf, its output gets a new net
(``metal_register_N``), and the register's data pin becomes a changed point
like any other. Its scan enable joins the scan enable net of the nearest
sink on the same leaf and its scan input stays on the tie-low. Shift then
loads 0 into it at every edge, since the leaf's clock runs in shift, so
capture sees a known 0 and the register is in no chain. The plan reads the arrival of every sink of the
start layout from the clock report and gives the leaf's arrivals as the
estimate for the new clock pin, and the layout stage reports the pin's
arrival after routing.

A changed point's new function is often the old one with a term added, such
as a register bit ORed in or a decode ANDed in. For each point the plan also
tries ``old | t``, ``old & t`` and ``old ^ t``, with ``t`` a net of the
patched cone or the AND or OR of two such nets, and keeps the old input
where that takes fewer cells than rebuilding the cone. Random values can't
tell a rare term apart from a layout net that happens to agree with it, so a
net that reads a new register never matches a layout net, and a term must
read every new register that the point reads. The equivalence proof of the
final netlist settles what the random values only suggest.

The layout stage reports every path through a net that the change creates,
with its setup slack at SS and hold slack at FF, and repairs in rounds
(``scripts/metal_repair.py``). Each round lays the change out again from the
start layout with the repairs so far. A hold miss gets the nearest free
spare ``HB2xp67`` in front of its endpoint. A setup miss gets a free spare
``BUFx2`` halfway along the net into its endpoint, but only where that net
runs 40 um or more from its driver, since on a shorter net the buffer's own
delay and detour cost more than it saves. A miss with no such repair, a
repair that lowered its endpoint's slack, or a miss left after three rounds
stops the stage. The margins are ``METAL_SETUP_MARGIN`` and
``METAL_HOLD_MARGIN`` (0 ps unless set). No cell is resized, since that would
change the base layers, and a gate is not moved onto a nearer spare of its
kind, which is left to the plan.

Release 2.0.1: weighting bypass
-------------------------------

Release 2.0.1 adds ``BYPASS``, bit 3 of ``CONTROL``, in metal only on release
2.0's layout. While it is set, every element leaves with weight 255 in every
layer, so the demapper's results can be compared with and without
mitigation on one part. The interface specification (sections Registers,
Weighting bypass and Resets) gives what is seen at the ports. ``PARAM`` reads
0x00002108, layout revision 1 on release 2.0.

RTL
~~~

``cfg_bypass`` is a register in ``axi_regs`` beside ``cfg_avg_shift``, behind
the same clock gate ``u_control_gate`` and written by the same strobe, and
the synchronized AXI reset clears it. It reaches weighting as synchronous
data, like the rest of the configuration, and is ORed into ``no_power``
ahead of the stage 7 register ``s7_no_power``. An element with
``no_power`` set takes unity weight in every layer and never an erasure, as
an element that read no power does. That is the seventh ``clk`` edge after
the element's buffer read is issued, so the bit is taken per element and not
per symbol. Read data bit 3 of ``CONTROL`` gets the register, and the
layout revision constant in the ``PARAM`` term steps to 1.

The change in metal
~~~~~~~~~~~~~~~~~~~

The plan of the change on release 2.0's final layout (the first plan run,
before any layout of it) finds four changed points and uses seven spares in
three groups:

==========================================  =========================================
changed point                               new logic, on spares
==========================================  =========================================
new register ``cfg_bypass``                 ``spare_g029_sdfh_0``, clock pin on
                                            ``u_axi_regs._0069_``, the output of
                                            ``u_control_gate``; data from an
                                            ``AO21x1`` (hold, write, reset) and an
                                            ``INVx1`` for the flop's inverted output,
                                            both in ``spare_g029``
``s7_no_power`` data                        ``OR2x2`` of the old input and the bit
                                            (``spare_g001``)
``s_axi_rdata[3]`` data                     ``AO21x1`` of the old input and the bit
                                            with the ``CONTROL`` decode
                                            (``spare_g069``)
``s_axi_rdata[8]`` data                     two ``OR2x2`` for the revision bit in the
                                            ``PARAM`` term (``spare_g029``,
                                            ``spare_g069``)
==========================================  =========================================

The three flops of ``cfg_avg_shift`` are the only sinks of
``u_axi_regs._0069_``, which has no buffer below the clock gate, and the spare
flop stands 11.3 um from their center. Their arrival at SS is 329.2 ps, and
the plan gives that as the estimate for the new pin, against ``axi_clk``
sinks at 326.9 to 333.3 ps and the 60 ps spread. The ``ICGx1`` of the gate
then drives about 12 um more wire, and the routed pin lands at 339.9 ps
(run 046), so the estimate was 10.7 ps short. The spare flop's scan enable
joins ``net463``, the scan enable of the nearest ``cfg_avg_shift`` flop, as
the design review asked. The plan touches 21 nets, 6 of them new; the
longest new net, the bypass bit from the inverter, spans 103 um from
``spare_g029`` to the read-data flops at the south edge and to ``spare_g001``.

The paths of the change and their budgets at 625 ps, with ``axi_clk`` 20 ps
either side of ``clk`` at the pins (40 ps setup and 28 ps hold uncertainty
between the clocks):

======================================  =========================================
path                                    budget
======================================  =========================================
``cfg_bypass`` to ``s7_no_power``       ``axi_clk`` to ``clk``, one ``clk`` period:
                                        625 less 40 ps, the launch's clock to
                                        output, an inverter, an OR and about 25 um
                                        of wire; hold at FF needs the same cells
                                        to outlast 28 ps and the clock difference
``cfg_bypass`` to ``s_axi_rdata[3]``    ``axi_clk``, 1250 ps, about 100 um of
                                        wire to the read-data flops at the south
                                        edge
write data and strobe to                ``axi_clk``, 1250 ps, as for
``cfg_bypass``                          ``cfg_avg_shift``
``PARAM`` term to ``s_axi_rdata[8]``    ``axi_clk``, 1250 ps
======================================  =========================================

A miss would be repaired in metal by a spare delay cell or buffer from the
groups along the path. The first layout met every path of the change with
room at both corners (run 046): ``cfg_bypass`` to ``s7_no_power`` +256 ps
setup at SS and +27.8 ps hold at FF, and the read-data paths +111.5 ps and
+248.6 ps setup, +78.9 ps and +46.3 ps hold, by the flow's extraction.

Resets and scan
~~~~~~~~~~~~~~~

The control gate is held open while the AXI reset is asserted, so the spare
flop loads 0 at the third ``axi_clk`` edge after ``axi_rst_n`` falls, as
``cfg_avg_shift`` loads its default. A core reset does not reach it. The
spare flop is in no scan chain. Its scan enable is on ``scan_en`` and its
scan input on the tie-low, so every shift edge loads 0 into it and capture
starts from a known 0 (the first plan left the scan enable tied low, and
the design review found that capture would then start from shifted data).
Scan can't set it to 1, so a stuck-at-0 fault on its output or on the
bypass inputs of the three gates that read it, and the faults of its own
data logic, are not covered by scan. That is one flop beside the 19,609
scanned ones and the few pins of its data gate and inverter.

Targets
~~~~~~~

The targets are release 2.0's at both grades, with the new register
counted: setup and hold in both modes at SS and FF, ``clk`` and
``axi_clk`` insertion at most 380 and 450 ps with a spread within 60 ps,
hold buffers under 3%, SLVT at most 25%, IR drop under 2%, and the spare
share and reach reported against release 2.0's. No cell is added, removed,
moved or resized, fill included, and the spares and rerouted nets are held
to the plan's estimate.

Release 3.0: compact derivative
-------------------------------

Release 3.0 is the same function, eight lanes and throughput in a smaller
slot of the chip's floorplan: a die of at most 64,727 um2, 85% of release
2.0's 76,150 um2, still 1.6:1 with the clock pins at the southwest corner and
every port group on its old side. It is built and signed off at the
statement of work's 677.9 ps alone, with the weighting bypass of release
2.0.1 in the RTL, so ``BYPASS`` is a scan flop in a chain like every other
register and ``PARAM`` reads 0x00003008. The targets are release 2.0's at
1.475 GHz, with standard-cell power at most release 2.0's 32.74 mW with the
workload and total power at most 226.0 mW.

Release 2.0's layout holds its standard cells at about 38% of the core area
outside the macros, and most of the rest is channels of 14.04 um and a field
gap of 12.96 um. The area is found by a new floorplan with narrower
channels, not by settings. Release 2.0's outline comes from the same
scripts (``OUTLINE = release-2.0``), and each outline's settings stand in a
file of their own under ``flow/outline``.

Compact outline
~~~~~~~~~~~~~~~

At 1.6:1 a die of 64,727 um2 is 321.8 x 201.1 um at most. The core height is
a multiple of 2.16 um (8 rows and 45 M4 tracks) so that macros flush with
the north edge keep their pins on track, and the core width a multiple of the
0.054 um site. With release 2.0's margins of 3.456 and 2.16 um:

==========  ============  ============  ==========
outline     width (um)    height (um)   area (um2)
==========  ============  ============  ==========
core        314.496       196.560       61,817
die         321.408       200.880       64,564
==========  ============  ============  ==========

That is 84.8% of release 2.0's die, 11,586 um2 less. One row step taller
(198.72 um core) would give a die of 65,960 um2, over the limit. The
rolled-in netlist synthesized at 677.9 ps has 73,295 cells with 11,752 um2
of standard cells and 33,708 um2 of macros, so the starting utilization is
73.5% (62.1% in release 2.0's outline). Outside the macros 28,110 um2 are
left. The standard cells start at 42% of that and, with release 2.0's growth
through scan, the tree, repair and spares (22%), end near 51%.

Macro fields
~~~~~~~~~~~~

The fields keep release 2.0's data-flow order, west to east: pilot store,
lanes, power map, buffer. Every column is as tall as before, 169.4 um for
four 256x64 macros and 168.0 um for the buffer's north and south 256x128
macros, so the core height leaves 27.1 um under the pilot store and the
power map and 28.6 um between the buffer's groups for weighting, the
output queue and the ``dm_*`` pins. The twelve columns take 200.6 um of the
314.5 um width. Six channels, three back-to-back gaps, the gap behind the
pilot store's east column and the field gap take 57.3 um, which leaves
56.6 um for the lanes (43.6 um in release 2.0). Stacked macros stand
0.48 um apart, ten M4 tracks, so every pin of a column stays on track.

=======================  ============  ==============  ===================
field                    columns       x (um)          orientation
=======================  ============  ==============  ===================
pilot store, 16 macros   4 of 4        3.5 to 88.1     MY R0 MY R0
lanes, ``basis_gen``     cells         88.1 to 144.7
power map, 8 macros      2 of 4        144.7 to 186.8  MY R0
field gap                              4.32 um
buffer, 12 macros        6 of 2        191.2 to 318.0  MY R0 MY R0 MY R0
=======================  ============  ==============  ===================

Channels
~~~~~~~~

A facing pair puts both pin edges on one channel. The SRAMs block M1 to M4
only, so each M4 pin steps up to M5 in the channel and the wire leaves over
the macros on M5 to M7. The channel then has to hold the pins' escapes and
the cells that must sit at the pins:

=====================  ==================  ======================  ================
pair                   signal pins per um  capture flops per um    hold buffers per
                       of channel height   of channel height       um, one an input
=====================  ==================  ======================  ================
pilot store, 256x64    2 x 139 / 42 = 6.6  2 x 64 / 42 = 3.0       2 x 74 / 42 = 3.5
buffer, 256x128        2 x 267 / 84 = 6.4  2 x 127 / 84 = 3.0      2 x 138 / 84 = 3.3
=====================  ==================  ======================  ================

Three scan flops (0.365 um2 each) and four hold buffers (0.058 um2 each) a
micron of height are 1.33 um2, which fills 2.2 um of row width at 60%. The
channel is two halos of 1.08 um and 6.48 um of rows, three times that, so
the capture gates, the SRAM control logic and the 135 M5 tracks for the
escapes fit beside them. That is a channel of 8.64 um, against 14.04 um in
release 2.0. The field gap between the power map and the buffer faces no
pins and shrinks from 12.96 to 4.32 um (two halos and two rows of 1.08 um).
Every row piece in a channel gets a tap at both ends, as in release 2.0,
because rows shorter than 14 um beside a macro get none from the tap
spacing alone.

Pins
~~~~

The port groups keep their sides. The north edge is 27.6 um shorter:
``fft_*`` (140 pins) on its west half and ``eq_*`` (128 pins) on its east
half stand 1.15 and 1.26 um apart on M5, whose pitch is 0.048 um. The
``dm_*`` pins (151) stay on the east edge between the buffer's groups, now
28.56 um, so they stand 0.19 um apart on average, 3.9 M4 tracks, against
0.30 um in release 2.0. The pin placer mixes steps of two and four tracks
to fit them. That is the densest pin field and the first place to look for
congestion. ``s_axi_*`` (106 pins) take the south edge's west half from the
clock pins on, and the 27 reset and scan pins the west edge under the pilot
store (29.3 um).

From release 3.2 on, the compact outline holds every pin at the position
that release 3.1's pin placer gave it (the pin order of release 3.1), so a
new layout in this outline keeps the chip's pins.

Clock tree
~~~~~~~~~~

The tree is built as in release 2.0 from the pins at the southwest corner.
The farthest sinks, the clock pins of the buffer's northeast macros, are
about 310 + 190 = 500 um of Manhattan wire from the pins, against about
550 um in release 2.0, whose routed tree gave 299 to 347 ps. Scaled by the
wire, the compact tree should give about 275 to 320 ps for ``clk``, under
the 380 ps limit, and the same 60 ps spread target with the SRAM pins
counted. ``axi_clk`` is delayed at its root to the mean ``clk`` arrival as
before.

Power grid
~~~~~~~~~~

The grid is release 2.0's (M1/M2 rails, M5 straps every 5.4 um, M8 every
8.64 um and M9 pins every 21.6 um). The same power in 15% less area draws
18% more current per square micron, so the static drop should rise from
release 2.0's 1.30% to about 1.53% on VDD at 1.475 GHz, under the 2% limit.

Spare cells
~~~~~~~~~~~

Spare groups are planned as in release 2.0 from the routed layout, 1.5% of
the standard-cell area with every register within 24 um of a group center,
so that the group's cells stay within 30 um once legalized. The candidate
centers lie on a 2.5 um grid, finer than the 4.64 um of free width in a
channel once the 2 um margin around each macro is taken off, so registers
deep in the long pilot store channels are reached by groups placed in the
channel. About 89 groups are expected, as in release 2.0.

Power
~~~~~

The SRAMs draw the same with the same workload (193.2 mW in release 2.0 at
1.475 GHz). The standard cells are synthesized at 677.9 ps instead of 625.0
ps, with fewer and smaller cells (73,295 against 77,345) and fewer SLVT
cells, and the clock tree spans a smaller die, so their 32.74 mW of release
2.0 should drop by a few percent, and the total stay under 226.0 mW.

Risks for the review
~~~~~~~~~~~~~~~~~~~~

The plan leaves these for the review to work through: the ``dm_*`` pins and
the weighting band between the buffer's groups (28.6 um, where release 2.0
had 45.8 um), routing at the mouths of the 8.64 um channels, hold into the
SRAM inputs with less room for hold buffers at the pins, the spread of the
tree with SRAMs that now sit closer to the pins, the drop, and spare reach
in the channels.
