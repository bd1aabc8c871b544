diff -ruN a/model/datca/block.py b/model/datca/block.py
--- a/model/datca/block.py
+++ b/model/datca/block.py
@@ -12,7 +12,7 @@
 from collections import defaultdict
 
 from . import registers as reg
-from .casefile import DmBeat, dm_data, OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET
+from .casefile import DmBeat, dm_data, unity, OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET
 from .casefile import OP_READY, OP_FIGURE, OP_ERASED_READ, OP_LOAD, OP_END, READY_HIGH, READY_TOGGLE, READY_STRETCH
 from .estimate import estimate, passes, PASS_CYCLES
 from .extract import extract, unpack_tone
@@ -29,6 +29,8 @@
 RESET_SYNC = 2
 WRITE_CYCLES = 8
 READ_CYCLES = 8
+# Elements issued this close to a change of BYPASS may leave with either value.
+BYPASS_WINDOW = 150
 
 EXTRACTING = "extracting"
 EXTRACTED = "extracted"
@@ -75,7 +77,8 @@
 
 
 class Entry:
-    __slots__ = ("segment", "tone", "data", "hit", "port", "m", "first", "write_t", "issue_t", "dm")
+    __slots__ = ("segment", "tone", "data", "hit", "port", "m", "first", "write_t", "issue_t", "dm", "weighted",
+                 "output_t")
 
     def __init__(self, segment, tone, data, first, t):
         self.segment = segment
@@ -88,6 +91,8 @@
         self.m = 0
         self.issue_t = None
         self.dm = None
+        self.weighted = None
+        self.output_t = None
 
 
 class Ready:
@@ -125,6 +130,8 @@
         self.events = defaultdict(list)
         self.dm = []
         self.reads = []
+        self.emitted = []
+        self.bypass_changes = []
         self.core_reset(0)
 
     # core reset
@@ -314,7 +321,7 @@
             "record": record,
             "start": t,
             "done": t + self.est_length,
-            "shift": self.regs.control,
+            "shift": self.regs.control & reg.SHIFT_MASK,
             "uncertainty": uncertainty,
         }
         self.events["est_start"].append(t)
@@ -377,7 +384,9 @@
             gain = entry.data >> 96 & 0xFF
             weights = element_weights(gain, total, snap["invn"], snap["erase"])
         subframe, symbol = tag_fields(segment.tag)
-        entry.dm = DmBeat(entry.first, segment.carrier, subframe, symbol, entry.tone, dm_data(entry.data, weights))
+        entry.weighted = dm_data(entry.data, weights)
+        data = unity(entry.weighted) if self.regs.bypass else entry.weighted
+        entry.dm = DmBeat(entry.first, segment.carrier, subframe, symbol, entry.tone, data)
 
     def emit(self, t):
         if self.output == self.issued:
@@ -385,6 +394,8 @@
         entry = self.stream[self.output]
         if entry.issue_t + PIPE <= t and self.ready(t):
             self.dm.append(entry.dm)
+            self.emitted.append(entry)
+            entry.output_t = t
             self.output += 1
             self.events["output"].append(t)
             if entry.dm.erased:
@@ -395,7 +406,10 @@
     def run_op(self, op, t):
         """Carry out an operation at cycle t; returns the cycle from which the next may start."""
         if op.op == OP_WRITE:
+            bypass = self.regs.bypass
             self.regs.write(op.address, op.data, op.mask & 0xF or 0xF)
+            if self.regs.bypass != bypass:
+                self.bypass_changes.append((t, self.ready.uncertainty))
             if op.address == reg.MAP_CLEAR:
                 self.events["clear_request"].append(t)
             elif op.address == reg.CONTROL:
@@ -426,6 +440,8 @@
                 self.events["counter %03x" % address].append(t)
             return t + op.data
         if op.op == OP_AXI_RESET:
+            if self.regs.bypass:
+                self.bypass_changes.append((t, self.ready.uncertainty))
             self.regs.reset()
             self.events["config"].append(t)
             self.events["control"].append(t)
@@ -477,8 +493,32 @@
         if last is not None and last.released < len(last.entries):
             raise ModelError("case ends at cycle %d with elements still held" % end)
         self.end = end
+        self.mark_bypass_windows()
         return self.dm
 
+    def mark_bypass_windows(self):
+        """Elements near a change of BYPASS carry their weights with the bit clear and a flag."""
+        spans = [(t - BYPASS_WINDOW - slack, t + BYPASS_WINDOW + slack) for t, slack in self.bypass_changes]
+        inside = [[entry for entry in self.emitted if low <= entry.issue_t <= high] for low, high in spans]
+        for k in range(len(spans) - 1):
+            if (inside[k] or inside[k + 1]) and spans[k + 1][0] - spans[k][1] < MARGIN:
+                raise ModelError("BYPASS changes at cycles %d and %d are too close with elements in flight"
+                                 % (self.bypass_changes[k][0], self.bypass_changes[k + 1][0]))
+
+        self.uncertain_erased = []
+        for entry in set().union(*inside):
+            entry.dm.bypass_window = 1
+            entry.dm.data = entry.weighted
+            if entry.dm.erased:
+                self.uncertain_erased.append(entry.output_t)
+
+        # An erasing element in a window may or may not count, so ERASED is not known after it.
+        resets = [start for start, _ in self.events["core_reset"]]
+        for t in self.events["read %03x" % reg.ERASED]:
+            cleared = max([start for start in resets if start <= t], default=-1)
+            if any(cleared < erased <= t + MARGIN for erased in self.uncertain_erased):
+                raise ModelError("ERASED read at cycle %d after erasing elements near a change of BYPASS" % t)
+
     # timing margins
     def margins(self):
         """Closest distance, in cycles, of each kind of timing-dependent decision."""
diff -ruN a/model/datca/casefile.py b/model/datca/casefile.py
--- a/model/datca/casefile.py
+++ b/model/datca/casefile.py
@@ -71,6 +71,9 @@
     symbol: int
     tone: int
     data: int
+    # Near a change of BYPASS the element may leave either way, so data holds
+    # its weights with the bit clear and the bench takes 255 as the other value.
+    bypass_window: int = 0
 
     @property
     def erased(self):
@@ -78,7 +81,8 @@
         return any(self.data >> (32 * y + 24) & 0xFF == 0 for y in range(4))
 
     def hex(self):
-        word = (self.first << 1 | self.carrier) << 148 | self.subframe << 144 | self.symbol << 140
+        word = (self.bypass_window << 2 | self.first << 1 | self.carrier) << 148
+        word |= self.subframe << 144 | self.symbol << 140
         word |= self.tone << 128 | self.data
         return "%038x" % word
 
@@ -108,3 +112,8 @@
     for y in range(4):
         data |= ((eq >> (24 * y)) & 0xFFFFFF | weights[y] << 24) << (32 * y)
     return data
+
+
+def unity(data):
+    """dm_data with weight 255 in every layer."""
+    return data | sum(0xFF << (32 * y + 24) for y in range(4))
diff -ruN a/model/datca/registers.py b/model/datca/registers.py
--- a/model/datca/registers.py
+++ b/model/datca/registers.py
@@ -4,7 +4,7 @@
 
 ID_VALUE = 0x4443494D
 MAJOR_RELEASE = 2
-LAYOUT_REVISION = 0
+LAYOUT_REVISION = 1
 COUNTER_MAX = 0xFFFFFFFF
 ID = 0x000
 PARAM = 0x004
@@ -32,8 +32,10 @@
     INVN: (0xFFFFFFFF, 0),
     ERASE: (0xFF, 0x40),
 }
-CONTROL_MASK = 0x7
+CONTROL_MASK = 0xF
 CONTROL_RESET = 2
+SHIFT_MASK = 0x7
+BYPASS = 0x8
 COUNTERS = (ESTIMATED, SKIPPED, ERRORS, EST_CYCLES, ERASED)
 # ERRORS holds at all ones from release 1.3.1, and the others wrap.
 SATURATING = (ERRORS,)
@@ -41,10 +43,8 @@
 
 def readable_mask(address):
     """Bits of a register that the map defines; other bits are not checked."""
-    if address in (ID, PARAM, ESTIMATED, SKIPPED, ERRORS, EST_CYCLES, ERASED):
+    if address in (ID, PARAM, CONTROL, ESTIMATED, SKIPPED, ERRORS, EST_CYCLES, ERASED):
         return 0xFFFFFFFF
-    if address == CONTROL:
-        return CONTROL_MASK
     if address == MAP_CLEAR:
         return 1
     for base in CARRIER_BASE:
@@ -67,6 +67,10 @@
         self.clear_pending = False
         self.carrier = [{offset: value for offset, (_, value) in CARRIER_FIELDS.items()} for _ in range(2)]
 
+    @property
+    def bypass(self):
+        return bool(self.control & BYPASS)
+
     def write(self, address, value, strobes=0xF):
         """strobes holds one bit per byte lane, as s_axi_wstrb."""
         lanes = sum(0xFF << (8 * b) for b in range(4) if strobes >> b & 1)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -50,13 +50,17 @@
         self.noise = 60
         self.notes = []
         self.erased_windows = []
+        self.whole_writes = []
 
     # operations
     def op(self, t, code, address=0, data=0, mask=0):
         self.ops.append(Op(t, code, address, data, mask))
 
-    def write(self, t, address, value, strobes=0):
+    def write(self, t, address, value, strobes=0, whole=False):
+        """whole: the bench must offer address and data in one cycle, which it does for every third write."""
         self.op(t, OP_WRITE, address, value, strobes)
+        if whole:
+            self.whole_writes.append(self.ops[-1])
 
     def read(self, t, address, mask=None):
         self.op(t, OP_READ, address, 0, reg.readable_mask(address) if mask is None else mask)
@@ -175,6 +179,11 @@
         self.fft.sort(key=lambda beat: beat.cycle)
         self.eq.sort(key=lambda beat: beat.cycle)
         self.ops.sort(key=lambda op: op.cycle)
+        writes = [op for op in self.ops if op.op == OP_WRITE]
+        for op in self.whole_writes:
+            if writes.index(op) % 3 != 0:
+                raise ModelError("the write at cycle %d is write %d, so the bench offers its address and data apart"
+                                 % (op.cycle, writes.index(op)))
         block = Block(LANES)
         self.dm = block.run(self.fft, self.eq, self.ops)
         self.margins = block.check_margins()
@@ -672,7 +681,177 @@
     return case
 
 
-BUILDERS = [workload, backpressure, lag, resets, config, neighbors, sweep, axi, boundary]
+def bypass_symbol(case, start, period, subframe, symbol, count=600, long=False):
+    """One symbol on both sides. A CRS symbol sends count hit elements a carrier, with gains that weight
+    nearly all of them and erase some; other symbols are short and unity, unless long gives carrier 0 all
+    its tones on the FFT side."""
+    t0 = symbol_time(start, period, subframe, symbol)
+    for c in range(2):
+        case.fft_symbol(t0 + c * CARRIER_GAP, c, subframe, symbol, 1200 if is_crs(symbol) or long and c == 0 else 16)
+    t = t0 + EQ_DELAY
+    for c in range(2):
+        if not is_crs(symbol):
+            t = case.eq_symbol(t, c, subframe, symbol, case.subset(40))
+            continue
+        for i, tone in enumerate(sorted(case.crs_hit_tones(c, symbol, count=count))):
+            data = case.element(case.rng.randint(48, 160))
+            case.eq.append(EqBeat(t, int(i == 0), 0, c, subframe, symbol, tone, data))
+            t += 1
+
+
+def bypass_config(case, t):
+    """Thresholds low enough that about one hit element in five erases."""
+    t = case.configure(t, 0, [(6, True), (101, True)], invns=(-100, -96, -92, -104), erase=0x10)
+    return case.configure(t, 1, [(61, True), (2, True)], invns=(-98, -94, -90, -102), erase=0x14)
+
+
+def control_write(case, t, bypass, strobes=0, whole=False):
+    case.write(t, reg.CONTROL, 2 | (reg.BYPASS if bypass else 0), strobes, whole)
+
+
+def bypass():
+    case = Case("bypass", 10, "BYPASS set and cleared while hit and erasing elements leave, under each dm_ready "
+                              "pattern, and cleared by an AXI reset in mid-release")
+    period = 10000
+    start = 1000
+    case.op(0, OP_READY, data=READY_HIGH)
+    bypass_config(case, 10)
+    plan = [(0, 0), (0, 1), (0, 4), (0, 5), (0, 7), (0, 8), (0, 11), (0, 12), (1, 0), (1, 1), (1, 4), (1, 5)]
+    for subframe, symbol in plan:
+        bypass_symbol(case, start, period, subframe, symbol)
+
+    # set and cleared inside one release, each change with the elements of one carrier around it
+    release = release_time(start, period, 0, 0)
+    case.erased_reads(release + 150, 18)
+    control_write(case, release + 300, True)
+    case.erased_reads(release + 300, 10, traffic=False)
+    case.erased_reads(release + 820, 10, traffic=False)
+    control_write(case, release + 900, False)
+    case.erased_reads(release + 900, 20)
+
+    # dm_ready toggling: set halfway through the release
+    release = release_time(start, period, 0, 4)
+    case.op(release - 2000, OP_READY, data=READY_TOGGLE)
+    control_write(case, release + 1200, True)
+
+    # Low for 200 of every 400 cycles: cleared while dm_ready is low and weighting holds a full queue,
+    # so the first elements offered after the change all carry the old value.
+    release = release_time(start, period, 0, 7)
+    case.op(release - 2000, OP_READY, data=READY_STRETCH)
+    t = release + 1200
+    control_write(case, t - t % 400 + 300, False)
+
+    # the same pattern, set while dm_ready is high
+    release = release_time(start, period, 0, 11)
+    t = release + 1200
+    control_write(case, t - t % 400 + 60, True)
+
+    # random dm_ready, cleared
+    release = release_time(start, period, 1, 0)
+    case.op(release - 2000, OP_READY, data=READY_RANDOM)
+    control_write(case, release + 1200, False)
+
+    # AXI reset with the bit set while a symbol leaves, CONTROL read in the first cycle after it
+    release = release_time(start, period, 1, 4)
+    case.op(release - 2000, OP_READY, data=READY_HIGH)
+    control_write(case, release - 1000, True)
+    case.read(release - 900, reg.CONTROL)
+    case.op(release + 600, OP_AXI_RESET, data=8)
+    case.read(release + 600, reg.CONTROL)
+    case.erased_reads(release + 620, 10)
+    bypass_config(case, release + 800)
+
+    case.notes.append("BYPASS changes in the releases of CRS symbols 0, 4, 7, 11 of subframe 0 and 0, 4 of subframe 1")
+    t = symbol_time(start, period, 1, 5) + 32000
+    case.read(t, reg.ESTIMATED)
+    case.read(t + 20, reg.SKIPPED)
+    case.read(t + 40, reg.ERRORS)
+    case.read(t + 60, reg.CONTROL)
+    case.erased_reads(t + 80, traffic=False)
+    block = case.run(t + 200)
+    expect(block, 6, 0, 0)
+    case.notes.append("%d erasing elements near a change may leave either way, so ERASED is read against the "
+                      "bench's own count" % len(block.uncertain_erased))
+    return case
+
+
+def bypass_resets():
+    case = Case("bypass_resets", 11, "BYPASS through a core reset and an AXI reset, accesses in the first cycle "
+                                     "after each, ERASED across a bypassed stretch, and the bits of CONTROL")
+    period = 10000
+    start = 1000
+    case.op(0, OP_READY, data=READY_HIGH)
+    t = bypass_config(case, 10)
+
+    # bits 31:4 read 0, and byte 0 alone writes both fields
+    case.read(t, reg.PARAM)
+    case.read(t + 16, reg.CONTROL)
+    t += 32
+    for value, strobes in ((0xFFFFFFFF, 0), (0x00000000, 0b1110), (0xFFFFFFF2, 0b0001), (0xFFFFFF0A, 0b1110),
+                           (0x0000000A, 0b0001), (0x00000002, 0)):
+        case.write(t, reg.CONTROL, value, strobes)
+        case.read(t + 16, reg.CONTROL)
+        t += 32
+
+    plan = [(0, 0), (0, 1), (0, 4), (0, 5), (0, 8), (0, 11), (0, 12), (1, 1), (1, 4), (1, 5), (1, 8), (1, 11)]
+    for subframe, symbol in plan:
+        bypass_symbol(case, start, period, subframe, symbol, 300, long=symbol == 8 or (subframe, symbol) == (1, 1))
+
+    # symbol 0 counts, symbol 4 leaves bypassed and does not
+    release = release_time(start, period, 0, 0)
+    case.read(release + 2000, reg.ERASED)
+    control_write(case, release + 3000, True)
+    release = release_time(start, period, 0, 4)
+    case.erased_reads(release + 100, 40, traffic=False)
+    case.read(release + 2000, reg.ERASED)
+
+    # core reset in carrier 0 of symbol 8 with the bit set, CONTROL read in the first cycle after it
+    t = symbol_time(start, period, 0, 8) + 600
+    case.op(t, OP_CORE_RESET, data=20)
+    case.read(t, reg.CONTROL)
+    case.read(t + 300, reg.ERASED)
+
+    # Symbol 11 is the first CRS symbol after the reset, and it leaves bypassed.
+    release = release_time(start, period, 0, 11)
+    case.erased_reads(release + 100, 40, traffic=False)
+    case.read(release + 2000, reg.ERASED)
+
+    # core reset in carrier 0 of symbol 1 of subframe 1, CONTROL written in the first cycle after it
+    t = symbol_time(start, period, 1, 1) + 600
+    case.op(t, OP_CORE_RESET, data=20)
+    control_write(case, t, False, whole=True)
+    case.read(t + 40, reg.CONTROL)
+
+    # symbol 4 of subframe 1 counts again
+    release = release_time(start, period, 1, 4)
+    case.erased_reads(release + 100, 40)
+    case.read(release + 2000, reg.ERASED)
+
+    # set, and kept by a write without byte 0
+    control_write(case, release + 2500, True)
+    case.write(release + 2520, reg.CONTROL, 0, 0b1110)
+    case.read(release + 2540, reg.CONTROL)
+
+    # AXI reset in carrier 0 of symbol 8 with the bit set, CONTROL written in the first cycle after it
+    t = symbol_time(start, period, 1, 8) + 600
+    case.op(t, OP_AXI_RESET, data=8)
+    control_write(case, t, True, whole=True)
+    case.read(t, reg.CONTROL)
+    bypass_config(case, t + CARRIER_GAP + 300)
+
+    # symbol 11 of subframe 1 leaves bypassed, so ERASED keeps its count
+    release = release_time(start, period, 1, 11)
+    case.erased_reads(release + 100, 40, traffic=False)
+    case.notes.append("core resets at cycles %d and %d, AXI reset at cycle %d"
+                      % (symbol_time(start, period, 0, 8) + 600, symbol_time(start, period, 1, 1) + 600, t))
+    t = status_reads(case, release + 3000)
+    case.read(t, reg.CONTROL)
+    block = case.run(t + 100)
+    expect(block, 2, 0, 0)
+    return case
+
+
+BUILDERS = [workload, backpressure, lag, resets, config, neighbors, sweep, axi, boundary, bypass, bypass_resets]
 
 
 def main(names):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,11 +2,12 @@
 import math
 
 from datca.block import Block, ModelError, est_cycles
-from datca.casefile import FftBeat, EqBeat, Op, OP_END, OP_WRITE, OP_READ, OP_CORE_RESET, OP_LOAD, eq_data
+from datca.casefile import FftBeat, EqBeat, Op, OP_END, OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET, OP_LOAD
+from datca.casefile import eq_data, unity
 from datca.estimate import project, forward, TAPS
 from datca.gold import gold, register_start, reference, crs_c_init
 from datca.powermap import PowerMap
-from datca.registers import Registers, CONTROL, MAP_CLEAR, ERASED, ERRORS, PARAM
+from datca.registers import Registers, CONTROL, MAP_CLEAR, ERASED, ERRORS, PARAM, readable_mask
 from datca.tones import lte_index, decode, port_offset, is_later
 from datca.weights import log8, layer_weight
 from gen_cases import Case
@@ -223,8 +224,8 @@
 
 
 def test_param_reads_lanes_release_and_layout_revision():
-    assert Registers(8).read(PARAM, {}) == 0x2008
-    assert Registers(4).read(PARAM, {}) == 0x2004
+    assert Registers(8).read(PARAM, {}) == 0x2108
+    assert Registers(4).read(PARAM, {}) == 0x2104
 
 
 def error_segments(t, tags):
@@ -253,3 +254,60 @@
     block = Block(8)
     with pytest.raises(ModelError):
         block.run([], [], [Op(100, OP_LOAD, CONTROL, 1), Op(200, OP_END)])
+
+
+def test_control_holds_bypass_in_bit_3():
+    regs = Registers(8)
+    regs.write(CONTROL, 0xFFFFFFFF)
+    assert regs.read(CONTROL, {}) == 0xF
+    assert regs.bypass
+    regs.write(CONTROL, 0, 0b1110)
+    assert regs.read(CONTROL, {}) == 0xF
+    regs.write(CONTROL, 0xFFFFFFF2, 0b0001)
+    assert regs.read(CONTROL, {}) == 2
+    assert not regs.bypass
+    regs.write(CONTROL, 0xA)
+    regs.reset()
+    assert regs.read(CONTROL, {}) == 2
+    assert readable_mask(CONTROL) == 0xFFFFFFFF
+
+
+def run_erasing(ops):
+    case = erasing_symbol()
+    case.ops += ops
+    case.ops.sort(key=lambda op: op.cycle)
+    block = Block(8)
+    dm = block.run(case.fft, case.eq, case.ops)
+    block.check_margins()
+    return block, dm
+
+
+def test_bypass_gives_unity_and_no_erased_count():
+    plain, plain_dm = run_erasing([Op(40000, OP_READ, ERASED), Op(40100, OP_END)])
+    block, dm = run_erasing([Op(1000, OP_WRITE, CONTROL, 0xA), Op(40000, OP_READ, ERASED), Op(40100, OP_END)])
+    assert any(beat.erased for beat in plain_dm)
+    assert [beat.data for beat in dm] == [unity(beat.data) for beat in plain_dm]
+    assert not any(beat.bypass_window for beat in dm)
+    assert [value for op, value in block.reads] == [0]
+    # the averaging shift is bits 2:0 alone
+    assert block.map.words == plain.map.words
+
+
+def test_core_reset_keeps_bypass_and_axi_reset_clears_it():
+    ops = [Op(100, OP_WRITE, CONTROL, 0xA), Op(200, OP_CORE_RESET, data=20), Op(500, OP_READ, CONTROL),
+           Op(600, OP_AXI_RESET, data=8), Op(800, OP_READ, CONTROL), Op(900, OP_END)]
+    block = Block(8)
+    block.run([], [], ops)
+    assert [value for op, value in block.reads] == [0xA, 0x2]
+
+
+def test_change_in_flight_marks_the_elements_near_it():
+    plain, plain_dm = run_erasing([Op(40100, OP_END)])
+    change = plain.events["output"][0] + 20
+    block, dm = run_erasing([Op(change, OP_WRITE, CONTROL, 0xA), Op(40100, OP_END)])
+    assert all(beat.bypass_window for beat in dm)
+    assert [beat.data for beat in dm] == [beat.data for beat in plain_dm]
+
+    # ERASED is not known after erasing elements near the change
+    with pytest.raises(ModelError):
+        run_erasing([Op(change, OP_WRITE, CONTROL, 0xA), Op(40000, OP_READ, ERASED), Op(40100, OP_END)])
