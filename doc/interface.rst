Datca-CIM interface
===================

This is what the ports and registers of ``datca_cim`` do, in enough detail to
verify the block from outside. The arithmetic behind the weights is in
the specification. All ``fft_*``, ``eq_*`` and ``dm_*`` signals are sampled and driven
on the rising edge of ``clk``; ``s_axi_*`` on the rising edge of ``axi_clk``.

Ports
-----

=================  =====  =====  ========  ==================================================
port               dir    width  clock     meaning
=================  =====  =====  ========  ==================================================
``clk``            in     1                core clock, 677.9 ps
``rst_n``          in     1                core reset, active low, asynchronous at the pin
``axi_clk``        in     1                ``clk`` divided by two, rising with ``clk``
``axi_rst_n``      in     1                AXI reset, active low, asynchronous at the pin
``fft_valid``      in     1      clk       a tone is offered
``fft_ready``      out    1      clk       high whenever the core is out of reset
``fft_data``       in     128    clk       antenna ``a`` in bits ``32a+31:32a``, I low, Q high, signed
``fft_first``      in     1      clk       first tone (LTE index 0) of a carrier symbol
``fft_carrier``    in     1      clk       carrier of the symbol, read with ``fft_first``
``fft_subframe``   in     4      clk       subframe 0 to 9, read with ``fft_first``
``fft_symbol``     in     4      clk       NR symbol 0 to 13, read with ``fft_first``
``eq_valid``       in     1      clk       an element or an empty marker is offered
``eq_ready``       out    1      clk       registered
``eq_data``        in     104    clk       layer ``y`` in bits ``24y+23:24y`` (I low, Q high, 12-bit signed), gain in 103:96
``eq_first``       in     1      clk       first beat of a carrier symbol
``eq_empty``       in     1      clk       with ``eq_first``: the carrier symbol has no elements
``eq_carrier``     in     1      clk       tag, read with ``eq_first``
``eq_subframe``    in     4      clk       tag, read with ``eq_first``
``eq_symbol``      in     4      clk       tag, read with ``eq_first``
``eq_tone``        in     11     clk       NR subcarrier 0 to 1271, ascending within a symbol
``dm_valid``       out    1      clk       an element is offered
``dm_ready``       in     1      clk       the demapper takes it
``dm_data``        out    128    clk       layer ``y`` in bits ``32y+31:32y``: I (11:0), Q (23:12), weight (31:24)
``dm_first``       out    1      clk       first element of a carrier symbol's run
``dm_carrier``     out    1      clk       tag of the element
``dm_subframe``    out    4      clk       tag of the element
``dm_symbol``      out    4      clk       tag of the element
``dm_tone``        out    11     clk       the element's ``eq_tone``
``s_axi_*``                      axi_clk   AXI4-Lite, 12-bit address, 32-bit data, no prot
``scan_en``        in     1                scan shift enable; low in functional mode
``scan_in``        in     12               scan chain inputs
``scan_out``       out    12               scan chain outputs
=================  =====  =====  ========  ==================================================

FFT stream
~~~~~~~~~~

A transfer happens in each cycle with ``fft_valid`` and ``fft_ready`` high.
Each carrier symbol is 1200 tones in LTE index order, opened by a beat with
``fft_first``. Carrier 0 of a symbol comes before carrier 1. The block never
lowers ``fft_ready`` outside reset, so the FFT never waits. A carrier symbol
cut short by a new ``fft_first`` is incomplete. A first tone of the tag of a
CRS record still extracting starts that carrier afresh. A record still
extracting whose two carriers have not both completed is skipped at the next
first tone of another tag. Tones after a core
reset, before the next ``fft_first``, are ignored.

Equalizer stream
~~~~~~~~~~~~~~~~

A transfer happens in each cycle with ``eq_valid`` and ``eq_ready`` high. Each
carrier symbol starts with a beat that has ``eq_first`` high. If the symbol has
no elements for the demapper, that beat has ``eq_empty`` high too and is the
only beat of the symbol; it produces no ``dm_*`` element. The equalizer sends
carrier symbols in the order of the FFT stream and should send an empty
marker for every carrier symbol it skips, because a CRS symbol's record is
only retired once a later tag is seen.

A beat offered while ``eq_ready`` is low is not taken; the source holds it
until a cycle with ``eq_ready`` high. ``eq_ready`` is a register, and it is low
while the buffer is full, for one cycle each time a read and a write meet on
one bank, during a core reset, and while a first beat with elements waits because
16 carrier symbols with elements are already in the block. A carrier symbol
stays in that count until all its elements are released and weighting has
read its first one. With the oldest carrier symbol held and nothing read, the
block takes 3077 beats with elements before ``eq_ready`` stays low: 3072
entries, two in the write stage, one in the decode stage, the input register
and the skid entry. These span at least three carrier symbols, since one has
at most 1272 elements. The first beat of a 17th carrier symbol with elements
waits in the input stages. A read and a write meet only while the fill is a
multiple of 12. Once the fill sits there, as it does while ``dm_ready``
toggles, every read holds a write, and the equalizer side then runs at the
read rate.

Beats that belong to no carrier symbol are taken and dropped. These are the
beats without ``eq_first`` after a core reset or after an empty marker, up to
the next ``eq_first``.

Demapper stream
~~~~~~~~~~~~~~~

Every element of the equalizer stream comes out once, in the order it came
in, with the same data bits, tag and tone, and with a weight in each layer.
``dm_first`` marks the first element of each carrier symbol. A transfer
happens in each cycle with ``dm_valid`` and ``dm_ready`` high; ``dm_*`` holds
while ``dm_valid`` is high and ``dm_ready`` low. ``dm_ready`` may toggle every
cycle; with ``dm_ready`` held high and elements released, one element leaves
every cycle.

Elements of non-CRS symbols leave as soon as they pass the pipeline, with
weight 255 in every layer. Elements of a CRS symbol with a record wait until
the symbol is estimated or skipped; hit elements then get the weights of
the specification, and the others 255. Elements of a CRS symbol without a record
leave at once with weight 255 and count in ``ERRORS``.

A CRS symbol whose first tone finds all four records in use gets no record and
counts in ``SKIPPED``. Only the first ``fft_first`` of a CRS tag opens a
record or counts in ``SKIPPED``: later first tones of the same tag, before a
first tone of another tag, do neither, even if the symbol's record has
retired or a slot has freed. A record is retired, in any order, once it is passed, is
estimated or skipped, and has no unreleased elements, so elements that wait
for the demapper hold no record.

A CRS symbol is estimated only after the equalizer has passed the CRS symbol
before it, so the equalizer's lag decides whether the pilot store is free for
the next one. At 8 lanes, with the lag counted from the FFT's first tone of a
tag to the equalizer's first beat of the same tag, every CRS symbol is
estimated while the lag stays under about 5.7 symbol times (600,000 cycles).
At a longer lag some CRS symbols find the pilot store busy and are skipped.

Weighting bypass
~~~~~~~~~~~~~~~~

``BYPASS`` (``CONTROL`` bit 3) lets the demapper's results be compared with
and without interference mitigation on the same part. While it is set,
weighting takes every element as not hit: each element leaves with weight 255
in every layer, as an element of a non-CRS symbol does, and so never counts in
``ERASED``. Release, holding, estimation, the map, the other counters and the
order and timing of the stream are the same with the bit set or clear.

Release 2.0.1 added the bit in metal only, on a spare flop that is in no scan
chain. From release 3.0 on it is an ordinary register in a scan chain like
every other. The rules below hold for both releases.

An element takes the bit as it stands at one ``clk`` edge of its way through
weighting, the seventh edge after the edge that starts the cycle in which its
buffer read is issued. Numbering ``clk`` edges, a write of ``CONTROL`` takes
effect at the edge ``w`` at which ``s_axi_bvalid`` rises for it, and an
element whose deciding edge is ``w`` or earlier keeps the old value. An
element is offered at the edge that loads it into the ``dm_*`` registers,
after which ``dm_valid`` is high with it. Seen at the ports:

* every element offered before edge ``w + 4`` carries the old value;
* the stream changes over once: from some element on, every element carries
  the new value and none before it does;
* at most 15 elements offered at ``w + 4`` or later carry the old value,
  because weighting holds at most 16 elements between buffer read and
  transfer and one of them is already on ``dm_*``;
* if ``dm_ready`` has been high at every edge from the end of the last core
  reset to ``w + 3``, the output queue holds nothing behind its head and the
  change is exact: every element offered at ``w + 4`` or later carries the
  new value.

These rules are for one change at a time. Two changes less than 16 elements
apart may overlap, and then only the internal rule of the deciding edge
holds.

A bypassed element of a map-reading symbol still waits for its symbol's
estimation, since holding and release do not change. An element that carries
the old value when the bit is cleared is weighted as usual, and may count in
``ERASED``.

Ordering rules
~~~~~~~~~~~~~~

=================================================  =========================================================
requests that meet                                 outcome
=================================================  =========================================================
buffer read and write on one bank                  the read goes first; the write waits one cycle
power map: estimation and weighting                never in one cycle; weighting of map-reading symbols waits
                                                   for the estimation, and an estimation waits until every
                                                   released element has been read
new CRS symbol while the pilot store is in use     the new symbol is skipped (``SKIPPED`` counts). With
                                                   nothing to wait for, an estimation uses ``k`` as written at
                                                   or before the 8th ``clk`` edge after the edge that takes its
                                                   symbol's last tone, and a CRS first tone taken at least
                                                   ``EST_CYCLES`` + 9 edges after that edge finds the pilot
                                                   store free
``fft_first`` of another tag while extracting      the symbol being extracted is skipped
record retirement and a CRS first tone             a first tone taken at the edge at which a record's slot is
                                                   freed finds that slot free
configuration write during a symbol                takes effect at the next ``fft_first`` or ``eq_first``;
                                                   a CRS symbol keeps the snapshot of its own first tones;
                                                   a write whose ``s_axi_bvalid`` rises at or before the
                                                   ``clk`` edge that takes a carrier's ``fft_first`` beat is in
                                                   that carrier's snapshot, and a later one is not
``BYPASS`` write while elements are in weighting   each element takes the bit at its own deciding edge, not
                                                   at a symbol boundary (section Weighting bypass)
map clear while an estimation is pending           applied by the next CRS symbol that starts extraction
                                                   after the request, not by one extracted earlier
AXI read and write of one register in one cycle    the read returns the value before the write
``ERASED`` read and an erasing transfer            a transfer at the edge of the read's address handshake is
                                                   counted, one at the next ``clk`` edge is not
AXI write address before data, or data first       either order; the write happens when both are held
=================================================  =========================================================

AXI4-Lite
---------

The slave takes one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` are high while no write is held or being answered, and each
channel's beat is held until both have arrived. Each of the two readies falls
in the cycle after its own handshake and stays low until the write response
has been taken. The write then takes effect
and ``s_axi_bvalid`` rises two cycles after the handshake that completed it,
with ``s_axi_bresp`` OKAY. ``s_axi_arready`` is high while no read is being
answered; the read data comes with ``s_axi_rvalid`` two cycles after the
address handshake, ``s_axi_rresp`` OKAY. A write therefore takes three
``axi_clk`` cycles with the response ready held high. ``s_axi_bready``
and ``s_axi_rready`` may be held high. Byte strobes apply to every writable
register. An address that is not in the table, or whose bits 1:0 are not 0,
reads 0 and ignores writes.
The reset pins go through synchronous two-flop synchronizers, so every ready
output is low from the third ``axi_clk`` edge after ``axi_rst_n`` falls to the
third edge after it rises.

Registers
---------

Addresses are byte addresses of 32-bit words. Per-carrier registers repeat at
``0x100`` for carrier 0 and ``0x140`` for carrier 1.

=========  ============  ====  ============  ============================================================
address    name          type  reset         fields
=========  ============  ====  ============  ============================================================
0x000      ID            RO    0x4443494D    identification
0x004      PARAM         RO    see below     3:0 lane count, 11:8 layout revision, 15:12 release
0x010      CONTROL       RW    0x00000002    2:0 averaging shift ``k``, 3 ``BYPASS`` (from release 2.0.1)
0x014      MAP_CLEAR     RW1S  0             0: write 1 to request a map clear; reads 1 until a CRS symbol takes the request at its first tone
0x020      ESTIMATED     RO    0             CRS symbols estimated
0x024      SKIPPED       RO    0             CRS symbols skipped
0x028      ERRORS        RO    0             CRS segments that found no record
0x02C      EST_CYCLES    RO    0             cycles of the last estimation
0x030      ERASED        RO    0             elements that left on ``dm_*`` with a layer's weight 0
+0x00      NEIGHBOR0     RW    0             8:0 PCI, 16 enable
+0x04      NEIGHBOR1     RW    0             8:0 PCI, 16 enable
+0x08      DC            RW    636           10:0 NR index of the LTE DC subcarrier
+0x0C      WINDOW        RW    0x0000FEFE    7:0 window start of neighbor 0, 15:8 of neighbor 1 (signed)
+0x10      INVN          RW    0             ``8y+7:8y`` log2(1/N) of layer ``y`` in eighths (signed)
+0x14      ERASE         RW    0x40          7:0 erasure threshold on log2 x in eighths (signed)
=========  ============  ====  ============  ============================================================

Bits of ``PARAM`` outside its three fields read 0. The release field holds
the major release of the layout, 3 in releases 3.0 to 3.2 and 2 in releases
2.0 and 2.0.1. It reads 0 in every 1.x release, where the field was not yet
defined. The layout revision counts the changes made on a released layout in
metal only and starts from 0 on each new layout. At the planned 8 lanes,
releases 3.0, 3.1 and 3.2 read 0x00003008, release 2.0.1 reads 0x00002108,
release 2.0 reads 0x00002008, release 1.3.1 reads 0x00000108, and releases
1.0 to 1.3 read 0x00000008, so software tells every layout apart except
those of releases 3.0, 3.1 and 3.2.

Bits 31:4 of ``CONTROL`` read 0 and ignore writes. Bit 3, ``BYPASS``, exists
from release 2.0.1 on and reads 0 in release 2.0 and earlier. Both fields
are written with byte strobe 0.

The status counters live in the core domain and are read as synchronous data.
A core reset clears them and ``EST_CYCLES``; an AXI reset does not. A map-clear
request survives a core reset and is dropped by an AXI reset unless a CRS
symbol has already taken it.

A segment without a record counts in ``ERRORS`` before its first element
leaves on ``dm_*``; while the input is held that can be many cycles after its
first beat. ``ESTIMATED`` and ``SKIPPED`` wrap from 0xFFFFFFFF to 0.
``ERRORS`` holds at 0xFFFFFFFF instead (releases up to 1.3 let it wrap). A segment that finds no record at that value is not
counted, reads return 0xFFFFFFFF until the next core reset, and that reset
clears it to 0 as usual. For example, with ``ERRORS`` at 0xFFFFFFFE, three
such segments leave it at 0xFFFFFFFF, and after a core reset one more gives 1.

ERASED is new in release 1.2; release 1.1 reads 0 at its address. It counts
the transfers on the demapper stream whose ``dm_data`` holds a weight of 0 in
at least one of its four layers, and wraps from 0xFFFFFFFF to 0. A read of
ERASED returns the count of such transfers at ``clk`` edges up to and
including the edge of its own address handshake, and none after it. For
example, a transfer at the very edge that takes ``s_axi_araddr`` is counted,
and one at the next ``clk`` edge is not.

Exactly, with ``clk`` edges numbered and the address handshake at edge
``a``, the read returns ``E(a+1)``, the value after edge ``a+1``, where

* ``E(e) = 0`` if the core is in reset at edge ``e``;
* otherwise ``E(e) = E(e-1) + 1`` (modulo 2\ :sup:`32`) if an erasing transfer
  took place at edge ``e-1`` and the core was not in reset at edge ``e-1``,
  and ``E(e) = E(e-1)`` if not.

The core is in reset at the edges from the third after ``rst_n`` falls to the
second after it rises, the edges at which the ready outputs and ``dm_valid``
are loaded low. A read whose address handshake comes at the second edge after
``rst_n`` falls or later therefore sees the count cleared: it returns 0 until
transfers follow the reset, and then counts only those. An AXI reset does not change
ERASED: the first read after it returns the count kept through it, transfers
during the AXI reset included. As for the other status counters, the value is
defined from the first core reset on.

Resets
------

=====================  ================================================================
reset                  effect
=====================  ================================================================
``rst_n`` alone        stream state, buffer, segments, records, map valid bits and
                       status counters cleared; ``fft_ready``, ``eq_ready`` and
                       ``dm_valid`` low from the third ``clk`` edge after the pin
                       falls to the third edge after it rises;
                       configuration and AXI traffic unaffected
``axi_rst_n`` alone    configuration back to its defaults, pending map clear dropped,
                       every ``s_axi_*ready`` low; ``s_axi_bvalid`` and
                       ``s_axi_rvalid`` low over the same edges as the readies, and a
                       request not yet answered dropped; the core keeps running and takes
                       the defaults at its next carrier symbol; records keep their
                       snapshots; ``BYPASS`` cleared (see below)
=====================  ================================================================

The first beat after a reset ends is taken normally: an ``fft_first`` beat in
the first cycle with ``fft_ready`` high opens its symbol, and an AXI request in
the first cycle with its ready high is served.

An AXI reset clears ``BYPASS`` at the third ``axi_clk`` edge after
``axi_rst_n`` falls, the edge at which the readies fall, and elements see the
clear as they see a write that takes effect at that edge (``w`` in the
section Weighting bypass). A ``CONTROL`` write whose ``s_axi_bvalid`` would
rise before that edge takes effect and holds until the clear. One whose
response would come at that edge or later is dropped with its response.

``BYPASS`` is kept through a core reset. An element that enters weighting
after the core reset takes the bit as any other element does. A ``CONTROL``
write offered while an AXI reset holds the readies low waits, and one offered
in the first cycle with ``s_axi_awready`` and ``s_axi_wready`` high is taken,
so ``BYPASS`` follows it at the edge at which ``s_axi_bvalid`` rises, three
``axi_clk`` cycles later with ``s_axi_bready`` high. A ``CONTROL`` write in
the first cycle after a core reset ends is served as at any other time.
