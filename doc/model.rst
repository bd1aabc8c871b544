Reference model and test cases
==============================

The Python package ``model/datca`` follows the Datca-CIM specification bit for
bit and was written from it and from the interface specification, without the RTL. The
testbench compares ``dm_*`` and the AXI reads of the RTL against the files that
the model writes. The constant tables come from ``model/tables.py``, as for the
RTL.

Units
-----

=================  ============================================================
module             contents
=================  ============================================================
``gold.py``        ``c(n)`` by direct iteration of ``x1`` and ``x2``, ``c_init``,
                   the 1620-step register start and ``r(m)`` with ``m' = m + 10``
``tones.py``       tags, tag order, the two-segment tone map beside ``DC``, CRS
                   offsets per port and ``l``, and the hit decode of an entry
``extract.py``     least-squares estimates ``Y conj(r) / 2`` and pilot store words
``estimate.py``    forward and back projection with the shifts, saturation and
                   ``pw`` of the specification, lane and pass order
``powermap.py``    valid bits, the averaging update and the antenna mean
``weights.py``     ``LOG``, the weight per layer, erasure and the table lookup
``registers.py``   the register map, reset values, byte strobes and the configuration snapshot
``block.py``       the sequencer and the buffer on a cycle timeline
``casefile.py``    the four hex line formats
=================  ============================================================

The block model
---------------

``Block.run`` steps one ``clk`` cycle at a time. The FFT never waits, so every
tone lands at its cycle. Weighting is modelled by its issue rule (one entry a
cycle while the 16-entry queue has room) and a nine-cycle pipeline, with
``dm_ready`` as the bench drives it. Records, skips, passed and retired
records, estimation order and start, release, map clear capture, snapshots and
both resets follow the Sequencer and Resets sections of the specification. An
estimation takes ``6400 * ceil(32 / LANES) + TAIL`` cycles, with ``TAIL = 18``,
the pipeline tail and last map write of the specification. The power map is
updated at the end of an estimation, which is the same as updating it during
one, because no map segment is released while an estimation runs.

An equalizer beat is taken when it is offered, except in two cases:

* A first beat with elements waits while 16 segments with elements are in
  flight. A segment counts from its first beat until the next first beat or
  empty marker has closed it, all its entries are released and weighting has
  issued its first one.
* A beat that writes an entry waits one cycle when weighting issues a read in
  the same cycle and the fill is a multiple of 12, since both then want one
  bank. Once the fill sits on a multiple of 12, every read holds a write, so
  with ``dm_ready`` toggling the equalizer side runs at the read rate. Unread
  entries only pile up while reads stop altogether.

Beats without ``eq_first`` after a core reset or an empty marker are taken and
dropped. The model raises if the buffer comes within 100 entries of full,
because no case is meant to fill it.

A CRS tag whose first tone finds four records in use counts in ``SKIPPED``
and gets no record, and its non-empty segments count in ``ERRORS`` and leave
with unity weights. Only the first ``fft_first`` of a tag opens a record or
counts: later first tones of the same tag, before a first tone of another
tag, do neither, even if the symbol's record has retired or a slot has freed.

Timing margins
~~~~~~~~~~~~~~

The model does not follow the RTL's pipelines, so its times can be a few tens
of cycles off. Every decision that depends on two events meeting is therefore
logged with its distance in cycles, and ``check_margins`` refuses a case in
which any distance is below 200 cycles. The decisions are:

* a new CRS tag against the end of the estimation that frees the pilot store,
* a configuration write or AXI reset against any first tone on either side,
* a ``CONTROL`` write against the start of an estimation,
* a map clear request against a new CRS tag,
* a skipped record's release, and the first element of each of its segments,
  against an earlier record's estimation becoming due,
* a new CRS tag that finds three or four records in use against the retiring
  of a record, which decides whether the table is full,
* a core reset against first tones, equalizer beats, ``dm`` beats, completed
  carriers and finished estimations,
* an AXI read against a change of the counter or flag that it reads,
* a CRS segment against the opening or retiring of its record.

Where ``dm_ready`` is not held high, the start of an estimation that had to
wait for weighting is taken as 400 cycles uncertain, and that is added to the
margin. The random ``dm_ready`` pattern is approximated, so no case relies on
it.

A first beat that waited for a segment is taken when weighting frees one,
which the model times only roughly. The model therefore refuses a case in
which such a beat passes a record or starts a CRS segment.

Rules chosen where the specification is silent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A record that is cut short while extracting counts in ``SKIPPED``, as one
  that opens skipped does.
* ``LOG`` fills the missing mantissa bits with zeros below the existing ones,
  so ``LOG(3) = 12``.
* A gain or interference of 0 gives 255 before the erasure compare, since
  ``L`` is not defined then.
* The estimation uses ``CONTROL`` as it stands when the estimation starts.
* Bits of a register that the map does not define are not checked.

The model raises, and no case contains, a segment of a carrier whose first
tone was lost and a record carrying a map clear that is then skipped.

Test cases
----------

``model/gen_cases.py`` writes every case into ``tests/cases/<name>/`` as
``fft.hex``, ``eq.hex``, ``axi.hex`` and ``dm.hex``, each closed by a line of
all ones, and a ``case.txt`` with the counts, the final counters and the
closest timing decision. Symbols are compressed to one every 10,000 cycles,
carrier 1 starts 1,300 cycles after carrier 0, and the equalizer side starts
3,000 cycles after the FFT side. CRS symbols carry each enabled neighbor's
pilots through channels of a few paths plus a little noise. Other FFT symbols
carry zeros, and outside the workload they are cut to 16 tones. Equalizer
symbols carry a random subset of tones that always includes CRS hits, except
in the workload, where CRS symbols are full.

===================  ==============================================================
case                 what it covers
===================  ==============================================================
``workload``         two subframes at 8 lanes, both carriers, two neighbors with
                     different vshifts, full CRS symbols, ``dm_ready`` high, and the
                     ``EST_CYCLES`` figure
``backpressure``     ``dm_ready`` toggling every cycle, then low for 200 cycles in
                     every 400
``lag``              the equalizer 45,000 cycles behind the FFT, records held, two
                     symbols skipped, empty markers
``resets``           a core reset inside carrier 0 of a CRS symbol, a core reset
                     that ends with a first tone offered, and an AXI reset with the
                     configuration read back and written again
``config``           a PCI write and an AXI reset between the two sides of a symbol,
                     two map clears, a skipped symbol, a mistagged segment, hits at
                     LTE 599 and 600 and the DC tone, ``DC`` of 640 on carrier 1,
                     and the fifth CRS record cut short by the next CRS symbol,
                     which then opens and is estimated
``sweep``            single paths at every bin of each window and one bin either
                     side, with ``CONTROL`` at 0, and PCI 101 at slot 1
``axi``              register defaults, writes and read back, two partial writes to
                     every writable register, read-only and unmapped addresses, map
                     clear with and without byte 0, and an AXI reset
``neighbors``        a neighbor of each carrier disabled for one CRS symbol, enabled
                     with a new PCI, and disabled in a skipped symbol
``bypass``           ``BYPASS`` set and cleared while hit and erasing elements leave,
                     under each ``dm_ready`` pattern, and cleared by an AXI reset
                     in mid-release
``bypass_resets``    ``BYPASS`` through a core reset and an AXI reset, accesses in
                     the first cycle after each, ``ERASED`` across a bypassed
                     stretch, and the bits of ``CONTROL``
``segments``         two parts. A core reset 120 elements into a carrier symbol of
                     400, whose other 280 beats are offered during the reset and
                     dropped, with carrier 1 right behind them, and 10 beats
                     dropped after an empty marker. Then, from cycle 6000, 40
                     one-element carrier symbols while ``dm_ready`` is low for 200
                     cycles, so that the 33rd first beat waits, and 20 behind a
                     CRS symbol held for its estimation with ``dm_ready`` high, so
                     that the 17th segment waits
``records``          three parts. Four records in use, the oldest passed with its
                     elements still unread and retired, so that a symbol 500
                     cycles later opens a skipped record; three skipped records
                     retired while the oldest estimates; a skipped symbol whose
                     elements wait for the estimation that fell due when the
                     record before it was passed with elements unread. Then a
                     core reset and, from cycle 184,000, a CRS symbol that finds
                     four records in use, counted once in ``SKIPPED``, its
                     elements in ``ERRORS`` with unity weights and its empty
                     marker not counted, and again with a slot freed between its
                     two first tones and the next CRS symbol after it. Then
                     another core reset and, from cycle 328,000, a skipped CRS
                     symbol whose record is passed and retires between its two
                     first tones, while the symbol before it estimates, opened
                     and counted once
===================  ==============================================================

The bench counts every equalizer beat but an empty marker as an element, and
times a unity element from the beat that it takes to be the same element.
After the dropped beats of ``segments`` that pairing is off, so the case lowers
``dm_ready`` for a few cycles while the block is empty, which keeps the latency
rule off the dropped beats. ``records`` leaves elements unread with ``dm_ready``
low for 200 cycles in every 400, since toggling would hold the equalizer side
to the read rate. Where a record is passed with elements unread, its first
carrier is long and its second short, so that the second carrier's first entry
is still far from being read when the marker comes.

The sign-off command allows twelve bench runs, so ``segments`` and
``records`` each join two parts (``joined`` in the generator). Each part is
run alone first, and the joined run must give the parts' outputs in order,
with the same dropped beats and waits, so no part depends on what the one
before left behind.

A write carries its byte strobes in the mask field of its line, and
``registers.py`` merges the strobed bytes into the register.

An element that leaves with a weight of 0 in any layer counts in
``ERASED``, and operation 7 takes the time of a read but gets no expected
value, because the bench checks it against its own count and the model's
output times are only approximate. Every case ends with a read of ``ERASED``
that expects the model's count. The generator refuses a run of ``ERASED``
reads meant for traffic that meets no erasing element, and ``case.txt`` notes
how many it meets. The model tests also check the count against the weights
that leave, its wrap from 0xFFFFFFFF to 0, and its clearing by a core reset.

``PARAM`` reads the release (3) in bits 15:12 and the layout revision (0) in
bits 11:8 beside the lane count, and every bit of it is checked. ``ERRORS``
stops at 0xFFFFFFFF, while the other counters wrap. Operation 8 loads ``ERRORS`` or ``ERASED``
with the line's data at its cycle. No port can do that, so only the boundary
bench carries it out (the verification plan, "The boundary run"),
and only the ``boundary`` case uses it:

============  ==============================================================
case          what it covers
============  ==============================================================
``boundary``  ``PARAM``; ``ERRORS`` loaded with 0xFFFFFFFD and read after
              each of five segments without a record, two that take it to
              the top and three at the top; ``ERASED`` loaded with
              0xFFFFFFFD and read 60 times while eight erasing elements,
              25 elements apart, leave and take it across the wrap; a core
              reset with ``ERRORS`` at the top, and one more error after it
============  ==============================================================

The generator checks that the boundary case erases exactly eight elements
and that all of them leave inside the run of ``ERASED`` reads. The patched
model tests also check the ``PARAM`` value, that ``ERRORS`` holds at the top
and clears at a core reset, and that operation 8 refuses any other address.

The model tests run with ``python3 -m pytest model -q``. They check ``c(n)``
against values worked out separately from the recurrences of TS 36.211,
section 7.2 (the standard prints no table), the 1620-step start, the tone map
beside the DC, the byte strobes, and that a single path inside the window
keeps its power while one just outside is rejected.
