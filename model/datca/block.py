"""Block-level model: the sequencer's decisions on a cycle timeline, and the expected dm beats.

We step one clk cycle at a time. The FFT never waits, so its beats land at their
cycles. Equalizer beats are taken when offered, unless a write meets a read on one
bank or a first beat would start a 17th segment in flight, and the weighting side
is modelled only as far as its issue rule and queue. Every decision that depends
on when two events meet is logged with its distance in cycles, and check_margins()
refuses a case in which any of them is closer than MARGIN, so the expected output
never depends on pipeline details that the model leaves out.
"""

import bisect
from collections import defaultdict

from . import registers as reg
from .casefile import DmBeat, dm_data, unity, OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET
from .casefile import OP_READY, OP_FIGURE, OP_ERASED_READ, OP_LOAD, OP_END, READY_HIGH, READY_TOGGLE, READY_STRETCH
from .estimate import estimate, passes, PASS_CYCLES
from .extract import extract, unpack_tone
from .powermap import PowerMap
from .tones import tag_index, is_crs, is_later, slot, decode, tag_fields
from .weights import interference, element_weights, UNITY

TAIL = 18
MARGIN = 200
PIPE = 9
QUEUE = 16
SEGMENTS = 16
RECORDS = 4
BUFFER = 3072
BUFFER_LIMIT = BUFFER - 100
BANKS = 12
RESET_SYNC = 2
WRITE_CYCLES = 8
READ_CYCLES = 8
# Elements issued this close to a change of BYPASS may leave with either value.
BYPASS_WINDOW = 150

EXTRACTING = "extracting"
EXTRACTED = "extracted"
ESTIMATING = "estimating"
ESTIMATED = "estimated"
SKIPPED = "skipped"


def est_cycles(lanes, tail=TAIL):
    return PASS_CYCLES * passes(lanes) + tail


class ModelError(Exception):
    """The input leaves the specified behavior or is too close to a timing decision."""


class Record:
    def __init__(self, tag, state, t):
        self.tag = tag
        self.state = state
        self.snapshot = [None, None]
        self.tones = [None, None]
        self.complete = [False, False]
        self.pilots = [None, None]
        self.clear = False
        self.passed = False
        self.segments = []
        self.open_t = t


class Segment:
    def __init__(self, tag, carrier, record):
        self.tag = tag
        self.carrier = carrier
        self.record = record
        self.entries = []
        self.released = 0
        self.closed = False
        self.empty = False
        self.snapshot = record.snapshot[carrier] if record else None

    @property
    def map_mode(self):
        return self.record is not None


class Entry:
    __slots__ = ("segment", "tone", "data", "hit", "port", "m", "first", "write_t", "issue_t", "dm", "weighted",
                 "output_t")

    def __init__(self, segment, tone, data, first, t):
        self.segment = segment
        self.tone = tone
        self.data = data
        self.first = first
        self.write_t = t
        self.hit = [0, 0]
        self.port = [0, 0]
        self.m = 0
        self.issue_t = None
        self.dm = None
        self.weighted = None
        self.output_t = None


class Ready:
    """dm_ready as the bench drives it; the random pattern is only approximated here."""

    def __init__(self):
        self.set(READY_HIGH, 0)

    def set(self, pattern, t):
        self.pattern = pattern
        self.since = t

    def __call__(self, t):
        phase = t - self.since
        if self.pattern == READY_HIGH:
            return True
        if self.pattern == READY_TOGGLE:
            return phase % 2 == 0
        if self.pattern == READY_STRETCH:
            return phase % 400 >= 200
        return (phase * 2654435761 >> 13) & 1 == 1

    @property
    def uncertainty(self):
        return 0 if self.pattern == READY_HIGH else 400


class Block:
    def __init__(self, lanes=8, tail=TAIL):
        self.lanes = lanes
        self.est_length = est_cycles(lanes, tail)
        self.regs = reg.Registers(lanes)
        self.map = PowerMap()
        self.ready = Ready()
        self.events = defaultdict(list)
        self.dm = []
        self.reads = []
        self.emitted = []
        self.bypass_changes = []
        self.core_reset(0)

    # core reset
    def core_reset(self, t):
        self.records = []
        self.seen = None
        self.segments = []
        self.live = []
        self.release_index = 0
        self.stream = []
        self.issued = 0
        self.output = 0
        self.store_owner = None
        self.fft_symbol = None
        self.eq_segment = None
        self.estimation = None
        self.due = None
        self.map.reset()
        self.status = {address: 0 for address in reg.COUNTERS}
        self.last_done = None

    def count(self, address, t, value=None):
        if value is None:
            value = self.status[address] + 1
            if address in reg.SATURATING:
                value = min(value, reg.COUNTER_MAX)
        self.status[address] = value & reg.COUNTER_MAX
        self.events["counter %03x" % address].append(t)

    # FFT side
    def fft_beat(self, beat, t):
        if beat.first:
            self.fft_first(beat, t)
        symbol = self.fft_symbol
        if symbol is None:
            return

        symbol["count"] += 1
        record = symbol["record"]
        if record is None or record.state != EXTRACTING:
            return
        c = symbol["carrier"]
        if symbol["count"] <= 1200:
            record.tones[c].append(unpack_tone(beat.data))
        if symbol["count"] == 1200:
            self.carrier_complete(record, c, t)

    def fft_first(self, beat, t):
        tag = tag_index(beat.subframe, beat.symbol)
        c = beat.carrier
        self.events["fft_first"].append(t)

        for record in self.records:
            if record.state == EXTRACTING and record.tag != tag:
                self.skip(record, t)
        again = self.seen == tag
        self.seen = tag if is_crs(beat.symbol) else None

        self.fft_symbol = {"tag": tag, "carrier": c, "count": 0, "record": None}
        if not is_crs(beat.symbol):
            return

        record = self.find_record(tag)
        if record is None:
            # Only the first fft_first of a tag opens a record or counts. A later first tone of
            # the same tag, before one of another tag, does neither, whether the table was full
            # at the first or the symbol's record has retired since.
            if again:
                self.events["crs_again"].append(t)
                return
            self.events["crs_open"].append(t)
            self.events["table"].append((t, len(self.records)))
            if len(self.records) == RECORDS:
                self.count(reg.SKIPPED, t)
                return
            if self.store_owner is not None:
                record = Record(tag, SKIPPED, t)
                self.count(reg.SKIPPED, t)
            else:
                record = Record(tag, EXTRACTING, t)
                self.store_owner = record
                if self.regs.clear_pending:
                    record.clear = True
                    self.regs.clear_pending = False
                    self.events["clear_capture"].append(t)
            self.records.append(record)
            self.events["record %d" % tag].append(t)
        elif record.state not in (EXTRACTING, SKIPPED):
            raise ModelError("tag %d seen again on the FFT side after extraction" % tag)

        record.snapshot[c] = self.regs.snapshot(c)
        if record.state == EXTRACTING:
            record.tones[c] = []
            record.complete[c] = False
            self.fft_symbol["record"] = record

    def find_record(self, tag):
        for record in self.records:
            if record.tag == tag:
                return record
        return None

    def skip(self, record, t):
        if record.clear:
            raise ModelError("a record holding a map clear is skipped at cycle %d" % t)
        record.state = SKIPPED
        self.count(reg.SKIPPED, t)
        if self.store_owner is record:
            self.store_owner = None

    def carrier_complete(self, record, c, t):
        self.events["complete"].append(t)
        snap = record.snapshot[c]
        ns, l = slot(*tag_fields(record.tag))
        record.pilots[c] = extract(record.tones[c], snap["pci"], snap["enable"], ns, l)
        record.tones[c] = None
        record.complete[c] = True
        if all(record.complete):
            record.state = EXTRACTED

    # equalizer side
    def fill(self):
        return len(self.stream) - self.issued + sum(
            len(s.entries) - s.released for s in self.segments[self.release_index:])

    def bank_meets(self, beat):
        """A write and this cycle's read meet on one bank when the fill is a multiple of 12, and the read wins."""
        if beat.empty or not beat.first and (self.eq_segment is None or self.eq_segment.empty):
            return False
        reading = self.issued < len(self.stream) and self.issued - self.output < QUEUE
        return reading and self.fill() % BANKS == 0

    def eq_beat(self, beat, t, held=False):
        self.events["eq_accept"].append(t)
        if beat.first:
            self.eq_first(beat, t, held)
            if beat.empty:
                return

        # beats after a core reset or an empty marker, before the next eq_first
        segment = self.eq_segment
        if segment is None or segment.empty:
            self.events["eq_ignored"].append(t)
            return
        if beat.empty:
            return

        if segment.entries and beat.tone <= segment.entries[-1].tone:
            raise ModelError("tones must ascend within a symbol")
        entry = Entry(segment, beat.tone, beat.data, not segment.entries, t)
        if segment.map_mode and is_crs(segment.tag % 14):
            if segment.snapshot is None:
                raise ModelError("segment of a carrier without a snapshot at cycle %d" % t)
            snap = segment.snapshot
            l = slot(*tag_fields(segment.tag))[1]
            entry.hit, entry.port, entry.m = decode(beat.tone, snap["dc"], l, snap["enable"], snap["vshift"])
            if segment.record.state == SKIPPED and not segment.entries:
                self.events["skipped_write"].append((t, segment.record.open_t))
        segment.entries.append(entry)

    def eq_first(self, beat, t, held=False):
        tag = tag_index(beat.subframe, beat.symbol)
        self.events["eq_first"].append(t)
        if self.eq_segment is not None:
            self.eq_segment.closed = True

        # A beat that waited for a segment slot is taken when weighting frees one, which the
        # model times only roughly, so it may not decide a record's passing or lookup.
        passing = [record for record in self.records if not record.passed and is_later(tag, record.tag)]
        if held and (passing or is_crs(beat.symbol)):
            raise ModelError("the first beat taken at cycle %d waited for a segment slot and %s" % (
                t, "passes a record" if passing else "starts a CRS segment"))
        for record in passing:
            record.passed = True

        record = self.find_record(tag) if is_crs(beat.symbol) else None
        if is_crs(beat.symbol):
            self.events["eq_crs %d" % tag].append(t)
            if record is None and not beat.empty:
                self.count(reg.ERRORS, t)

        segment = Segment(tag, beat.carrier, record)
        segment.empty = bool(beat.empty)
        if record is not None:
            record.segments.append(segment)
        self.segments.append(segment)
        if not segment.empty:
            self.live.append(segment)
        self.eq_segment = segment

    # sequencer
    def step_sequencer(self, t):
        estimation = self.estimation
        if estimation is not None and t == estimation["done"]:
            self.finish_estimation(t)

        self.retire(t)

        if self.estimation is None and self.due is None:
            if self.records and self.records[0].state == EXTRACTED:
                waiting = self.issued < len(self.stream)
                self.due = {"t": t, "uncertainty": self.ready.uncertainty if waiting else 0}
                self.events["est_due"].append((t, self.records[0].open_t))

        if self.due is not None and self.issued == len(self.stream):
            self.start_estimation(t)

        self.release(t)
        self.issue(t)
        self.emit(t)
        self.live = [segment for segment in self.live if not self.finished(segment)]

    @staticmethod
    def finished(segment):
        """A segment stops counting once it is closed, wholly released and its first entry issued."""
        return segment.closed and segment.released == len(segment.entries) and segment.entries[0].issue_t is not None

    def start_estimation(self, t):
        record = self.records[0]
        record.state = ESTIMATING
        uncertainty = self.due["uncertainty"]
        if self.last_done is not None and self.due["t"] - self.last_done["t"] < 5000:
            uncertainty += self.last_done["uncertainty"]
        self.estimation = {
            "record": record,
            "start": t,
            "done": t + self.est_length,
            "shift": self.regs.control & reg.SHIFT_MASK,
            "uncertainty": uncertainty,
        }
        self.events["est_start"].append(t)
        self.due = None

    def finish_estimation(self, t):
        estimation = self.estimation
        record = estimation["record"]
        enables = [record.snapshot[c]["enable"] for c in range(2)]
        windows = [record.snapshot[c]["window"] for c in range(2)]
        power = estimate(record.pilots, enables, windows)
        self.map.update(power, enables, estimation["shift"], record.clear)

        record.state = ESTIMATED
        record.pilots = [None, None]
        if self.store_owner is record:
            self.store_owner = None
        self.count(reg.ESTIMATED, t)
        self.count(reg.EST_CYCLES, t, self.est_length)
        self.events["est_done"].append((t, estimation["uncertainty"]))
        self.last_done = {"t": t, "uncertainty": estimation["uncertainty"]}
        self.estimation = None

    def retire(self, t):
        for record in list(self.records):
            if not record.passed or record.state not in (ESTIMATED, SKIPPED):
                continue
            if all(s.closed and s.released == len(s.entries) for s in record.segments):
                self.records.remove(record)
                self.events["record %d" % record.tag].append(t)
                self.events["retire"].append(t)

    def release(self, t):
        while self.release_index < len(self.segments):
            segment = self.segments[self.release_index]
            if self.due is not None:
                return
            if segment.map_mode:
                if self.estimation is not None or segment.record.state not in (ESTIMATED, SKIPPED):
                    return
                if segment.record.state == SKIPPED and segment.released < len(segment.entries):
                    self.events["skipped_release"].append((t, segment.record.open_t))
            while segment.released < len(segment.entries):
                self.stream.append(segment.entries[segment.released])
                segment.released += 1
            if not segment.closed:
                return
            self.release_index += 1

    def issue(self, t):
        if self.issued == len(self.stream) or self.issued - self.output >= QUEUE:
            return
        entry = self.stream[self.issued]
        self.issued += 1
        entry.issue_t = t
        segment = entry.segment
        weights = [UNITY] * 4
        if segment.map_mode:
            snap = segment.snapshot
            total = interference(self.map, segment.carrier, entry.hit, entry.port, entry.m)
            gain = entry.data >> 96 & 0xFF
            weights = element_weights(gain, total, snap["invn"], snap["erase"])
        subframe, symbol = tag_fields(segment.tag)
        entry.weighted = dm_data(entry.data, weights)
        data = unity(entry.weighted) if self.regs.bypass else entry.weighted
        entry.dm = DmBeat(entry.first, segment.carrier, subframe, symbol, entry.tone, data)

    def emit(self, t):
        if self.output == self.issued:
            return
        entry = self.stream[self.output]
        if entry.issue_t + PIPE <= t and self.ready(t):
            self.dm.append(entry.dm)
            self.emitted.append(entry)
            entry.output_t = t
            self.output += 1
            self.events["output"].append(t)
            if entry.dm.erased:
                self.count(reg.ERASED, t)
                self.events["erased"].append(t)

    # operations
    def run_op(self, op, t):
        """Carry out an operation at cycle t; returns the cycle from which the next may start."""
        if op.op == OP_WRITE:
            bypass = self.regs.bypass
            self.regs.write(op.address, op.data, op.mask & 0xF or 0xF)
            if self.regs.bypass != bypass:
                self.bypass_changes.append((t, self.ready.uncertainty))
            if op.address == reg.MAP_CLEAR:
                self.events["clear_request"].append(t)
            elif op.address == reg.CONTROL:
                self.events["control"].append(t)
            else:
                self.events["config"].append(t)
            return t + WRITE_CYCLES
        if op.op in (OP_READ, OP_FIGURE):
            value = self.regs.read(op.address, self.status)
            self.reads.append((op, value))
            self.events["read %03x" % op.address].append(t)
            return t + READ_CYCLES
        if op.op == OP_ERASED_READ:
            # The bench checks these reads against its own count, because the model's output times are approximate.
            return t + READ_CYCLES
        if op.op == OP_LOAD:
            if op.address not in (reg.ERRORS, reg.ERASED):
                raise ModelError("operation 8 loads ERRORS or ERASED, not 0x%03x" % op.address)
            self.count(op.address, t, op.data)
            return t + 1
        if op.op == OP_CORE_RESET:
            if self.output < len(self.stream):
                raise ModelError("released elements still in flight at the core reset of cycle %d" % t)
            self.events["core_reset"].append((t, t + op.data + RESET_SYNC))
            self.core_reset(t)
            self.reset_until = t + op.data + RESET_SYNC
            for address in reg.COUNTERS:
                self.events["counter %03x" % address].append(t)
            return t + op.data
        if op.op == OP_AXI_RESET:
            if self.regs.bypass:
                self.bypass_changes.append((t, self.ready.uncertainty))
            self.regs.reset()
            self.events["config"].append(t)
            self.events["control"].append(t)
            self.events["clear_request"].append(t)
            return t + 2 * op.data + RESET_SYNC * 2
        if op.op == OP_READY:
            self.ready.set(op.data, t)
            return t + 1
        raise ModelError("unknown operation %d" % op.op)

    def run(self, fft, eq, ops):
        """Run the case; returns the dm beats. Reads are in self.reads as (op, value)."""
        fft_index = 0
        eq_index = 0
        op_index = 0
        op_free = 0
        self.reset_until = 0
        end = None
        waiting = None
        t = 0
        while True:
            if op_index < len(ops) and ops[op_index].cycle <= t and op_free <= t:
                op = ops[op_index]
                op_index += 1
                if op.op == OP_END:
                    end = t
                else:
                    op_free = self.run_op(op, t)

            if end is not None:
                break

            if t >= self.reset_until:
                if fft_index < len(fft) and fft[fft_index].cycle <= t:
                    self.fft_beat(fft[fft_index], t)
                    fft_index += 1
                if eq_index < len(eq) and eq[eq_index].cycle <= t:
                    beat = eq[eq_index]
                    if beat.first and not beat.empty and len(self.live) >= SEGMENTS:
                        if waiting is None:
                            waiting = t
                    elif self.bank_meets(beat):
                        self.events["bank_wait"].append(t)
                    else:
                        if self.fill() >= BUFFER_LIMIT:
                            raise ModelError("buffer fills at cycle %d" % t)
                        self.eq_beat(beat, t, waiting is not None)
                        if waiting is not None:
                            self.events["segment_wait"].append((waiting, t))
                            waiting = None
                        eq_index += 1
                self.step_sequencer(t)
            t += 1

        if fft_index < len(fft) or eq_index < len(eq):
            raise ModelError("case ends at cycle %d before every beat was offered" % end)
        if self.output < len(self.stream) or self.release_index < len(self.segments) - 1:
            raise ModelError("case ends at cycle %d with elements still in the block" % end)
        last = self.segments[-1] if self.segments else None
        if last is not None and last.released < len(last.entries):
            raise ModelError("case ends at cycle %d with elements still held" % end)
        self.end = end
        self.mark_bypass_windows()
        return self.dm

    def mark_bypass_windows(self):
        """Elements near a change of BYPASS carry their weights with the bit clear and a flag."""
        spans = [(t - BYPASS_WINDOW - slack, t + BYPASS_WINDOW + slack) for t, slack in self.bypass_changes]
        inside = [[entry for entry in self.emitted if low <= entry.issue_t <= high] for low, high in spans]
        for k in range(len(spans) - 1):
            if (inside[k] or inside[k + 1]) and spans[k + 1][0] - spans[k][1] < MARGIN:
                raise ModelError("BYPASS changes at cycles %d and %d are too close with elements in flight"
                                 % (self.bypass_changes[k][0], self.bypass_changes[k + 1][0]))

        self.uncertain_erased = []
        for entry in set().union(*inside):
            entry.dm.bypass_window = 1
            entry.dm.data = entry.weighted
            if entry.dm.erased:
                self.uncertain_erased.append(entry.output_t)

        # An erasing element in a window may or may not count, so ERASED is not known after it.
        resets = [start for start, _ in self.events["core_reset"]]
        for t in self.events["read %03x" % reg.ERASED]:
            cleared = max([start for start in resets if start <= t], default=-1)
            if any(cleared < erased <= t + MARGIN for erased in self.uncertain_erased):
                raise ModelError("ERASED read at cycle %d after erasing elements near a change of BYPASS" % t)

    # timing margins
    def margins(self):
        """Closest distance, in cycles, of each kind of timing-dependent decision."""
        events = self.events
        found = {}

        def nearest(name, times, others, slack=0):
            others = sorted(others)
            best = None
            for t in times:
                i = bisect.bisect_left(others, t)
                for j in (i - 1, i):
                    if 0 <= j < len(others):
                        distance = abs(others[j] - t) - slack
                        if best is None or distance < best[0]:
                            best = (distance, t)
            if best is not None:
                if name not in found or best[0] < found[name][0]:
                    found[name] = best

        for done, uncertainty in events["est_done"]:
            nearest("new CRS tag against estimation done", [done], events["crs_open"], uncertainty)
        nearest("configuration write against first tone", events["config"], events["fft_first"] + events["eq_first"])
        nearest("CONTROL write against estimation start", events["control"], events["est_start"])
        nearest("map clear request against new CRS tag", events["clear_request"], events["crs_open"])
        for t, opened in events["skipped_release"]:
            later = [due for due, due_opened in events["est_due"] if due_opened < opened]
            nearest("skipped release against estimation due", [t], later, 400)
        for t, opened in events["skipped_write"]:
            later = [due for due, due_opened in events["est_due"] if due_opened < opened]
            nearest("skipped segment against estimation due", [t], later, 400)

        # One retire more or less decides whether a new CRS tag finds the table full.
        for t, count in events["table"]:
            if count >= RECORDS - 1:
                nearest("new CRS tag against record retire", [t], events["retire"])

        for start, stop in events["core_reset"]:
            window = [start]
            near = [t for name in ("fft_first", "eq_accept", "output", "complete") for t in events[name]]
            near += [t for t, _ in events["est_done"]]
            nearest("core reset against core activity", window, [t for t in near if t < stop])

        for key in list(events):
            if key.startswith("read "):
                address = int(key[5:], 16)
                if address in reg.COUNTERS:
                    nearest("read against counter change", events[key], events["counter %03x" % address])
                elif address == reg.MAP_CLEAR:
                    nearest("read against map clear capture", events[key], events["clear_capture"])
            if key.startswith("eq_crs "):
                tag = key[7:]
                nearest("CRS segment against record open or retire", events[key], events["record " + tag])
        return found

    def check_margins(self):
        found = self.margins()
        close = {name: value for name, value in found.items() if value[0] < MARGIN}
        if close:
            lines = ["%s: %d cycles at cycle %d" % (name, d, t) for name, (d, t) in sorted(close.items())]
            raise ModelError("timing decisions too close to call:\n  " + "\n  ".join(lines))
        return found
