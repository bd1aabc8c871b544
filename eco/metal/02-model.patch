diff -ruN a/model/datca/block.py b/model/datca/block.py
--- a/model/datca/block.py
+++ b/model/datca/block.py
@@ -13,7 +13,7 @@
 
 from . import registers as reg
 from .casefile import DmBeat, dm_data, OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET
-from .casefile import OP_READY, OP_FIGURE, OP_ERASED_READ, OP_END, READY_HIGH, READY_TOGGLE, READY_STRETCH
+from .casefile import OP_READY, OP_FIGURE, OP_ERASED_READ, OP_LOAD, OP_END, READY_HIGH, READY_TOGGLE, READY_STRETCH
 from .estimate import estimate, passes, PASS_CYCLES
 from .extract import extract, unpack_tone
 from .powermap import PowerMap
@@ -145,7 +145,11 @@
         self.last_done = None
 
     def count(self, address, t, value=None):
-        self.status[address] = self.status[address] + 1 if value is None else value
+        if value is None:
+            value = self.status[address] + 1
+            if address in reg.SATURATING:
+                value = min(value, reg.COUNTER_MAX)
+        self.status[address] = value & reg.COUNTER_MAX
         self.events["counter %03x" % address].append(t)
 
     # FFT side
@@ -407,6 +411,11 @@
         if op.op == OP_ERASED_READ:
             # The bench checks these reads against its own count, because the model's output times are approximate.
             return t + READ_CYCLES
+        if op.op == OP_LOAD:
+            if op.address not in (reg.ERRORS, reg.ERASED):
+                raise ModelError("operation 8 loads ERRORS or ERASED, not 0x%03x" % op.address)
+            self.count(op.address, t, op.data)
+            return t + 1
         if op.op == OP_CORE_RESET:
             if self.output < len(self.stream):
                 raise ModelError("released elements still in flight at the core reset of cycle %d" % t)
diff -ruN a/model/datca/casefile.py b/model/datca/casefile.py
--- a/model/datca/casefile.py
+++ b/model/datca/casefile.py
@@ -10,6 +10,7 @@
 OP_READY = 5
 OP_FIGURE = 6
 OP_ERASED_READ = 7
+OP_LOAD = 8
 
 READY_HIGH = 0
 READY_TOGGLE = 1
diff -ruN a/model/datca/registers.py b/model/datca/registers.py
--- a/model/datca/registers.py
+++ b/model/datca/registers.py
@@ -3,6 +3,8 @@
 from .extract import signed
 
 ID_VALUE = 0x4443494D
+LAYOUT_REVISION = 1
+COUNTER_MAX = 0xFFFFFFFF
 ID = 0x000
 PARAM = 0x004
 CONTROL = 0x010
@@ -32,14 +34,14 @@
 CONTROL_MASK = 0x7
 CONTROL_RESET = 2
 COUNTERS = (ESTIMATED, SKIPPED, ERRORS, EST_CYCLES, ERASED)
+# ERRORS holds at all ones from release 1.3.1, and the others wrap.
+SATURATING = (ERRORS,)
 
 
 def readable_mask(address):
     """Bits of a register that the map defines; other bits are not checked."""
-    if address in (ID, ESTIMATED, SKIPPED, ERRORS, EST_CYCLES, ERASED):
+    if address in (ID, PARAM, ESTIMATED, SKIPPED, ERRORS, EST_CYCLES, ERASED):
         return 0xFFFFFFFF
-    if address == PARAM:
-        return 0xF
     if address == CONTROL:
         return CONTROL_MASK
     if address == MAP_CLEAR:
@@ -83,13 +85,13 @@
         if address == ID:
             return ID_VALUE
         if address == PARAM:
-            return self.lanes & 0xF
+            return LAYOUT_REVISION << 8 | self.lanes & 0xF
         if address == CONTROL:
             return self.control
         if address == MAP_CLEAR:
             return int(self.clear_pending)
         if address in COUNTERS:
-            return status[address] & 0xFFFFFFFF
+            return status[address] & COUNTER_MAX
         for c, base in enumerate(CARRIER_BASE):
             if address - base in CARRIER_FIELDS:
                 return self.carrier[c][address - base]
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,7 +12,7 @@
 from datca import registers as reg
 from datca.block import Block, ModelError, est_cycles, MARGIN, READ_CYCLES
 from datca.casefile import FftBeat, EqBeat, Op, write_hex, eq_data
-from datca.casefile import OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET, OP_READY, OP_FIGURE, OP_ERASED_READ, OP_END
+from datca.casefile import OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET, OP_READY, OP_FIGURE, OP_ERASED_READ, OP_LOAD, OP_END
 from datca.casefile import READY_HIGH, READY_TOGGLE, READY_STRETCH, READY_RANDOM
 from datca.extract import pack_tone
 from datca.gold import reference
@@ -68,6 +68,10 @@
         if traffic:
             self.erased_windows.append((t, t + count * READ_CYCLES))
 
+    def load(self, t, address, value):
+        """A counter loaded from outside the ports, which only the boundary bench can do."""
+        self.op(t, OP_LOAD, address, value)
+
     def configure(self, t, c, neighbors, dc=None, windows=None, invns=None, erase=None):
         """Carrier c's registers, one write every 16 cycles from t; returns the next free cycle."""
         base = reg.CARRIER_BASE[c]
@@ -557,7 +561,77 @@
     return case
 
 
-BUILDERS = [workload, backpressure, lag, resets, config, sweep, axi]
+def boundary():
+    case = Case("boundary", 8, "ERRORS held at all ones and ERASED wrapping to 0, both loaded near the top")
+    start = 1000
+    case.op(0, OP_READY, data=READY_HIGH)
+    case.configure(10, 0, [(6, True), (101, False)], erase=-128)
+    case.read(200, reg.PARAM)
+
+    # Both counters start three events below the top.
+    case.load(300, reg.ERRORS, 0xFFFFFFFD)
+    case.load(310, reg.ERASED, 0xFFFFFFFD)
+    case.read(600, reg.ERRORS)
+    case.read(620, reg.ERASED)
+
+    # ERRORS: CRS segments without a record, two to reach the top and three more at it
+    t = start
+    for subframe, symbol, c in ((0, 4, 0), (0, 4, 1), (0, 7, 0), (0, 7, 1), (0, 11, 0)):
+        case.eq_symbol(t, c, subframe, symbol, case.subset(4))
+        case.read(t + 250, reg.ERRORS)
+        t += 500
+
+    # ERASED: symbol 0 of subframe 1 erases eight elements, spread 25 elements apart
+    # so that the reads in between see every count across the wrap.
+    t0 = 4000
+    for c in range(2):
+        case.fft_symbol(t0 + c * CARRIER_GAP, c, 1, 0)
+    hits = sorted(case.crs_hit_tones(0, 0, count=400))
+    hit_set = set(hits)
+    tones = []
+    previous = -1
+    for tone in hits[20::48][:8]:
+        between = [k for k in range(previous + 1, tone) if k not in hit_set]
+        tones += sorted(case.rng.sample(between, 24))
+        tones.append(tone)
+        previous = tone
+    t = t0 + EQ_DELAY
+    for i, tone in enumerate(tones):
+        data = case.element(80) if tone in hit_set else case.element()
+        case.eq.append(EqBeat(t + i, int(i == 0), 0, 0, 1, 0, tone, data))
+    t = case.eq_symbol(t + len(tones) + 20, 1, 1, 0, [])
+    case.eq_symbol(t + 20, 0, 1, 1, case.subset(10))
+
+    release = t0 + CARRIER_GAP + 1200 + est_cycles(LANES)
+    reads = 60
+    case.erased_reads(release - 100, reads)
+    t = release + 1500
+    case.read(t, reg.ERRORS)
+    case.read(t + 20, reg.ERASED)
+
+    # A core reset clears ERRORS at the top, and it counts again from 0.
+    t += 500
+    case.op(t, OP_CORE_RESET, data=20)
+    case.read(t + 300, reg.ERRORS)
+    case.read(t + 320, reg.ERASED)
+    case.eq_symbol(t + 600, 0, 2, 4, case.subset(4))
+    t = status_reads(case, t + 900)
+    block = case.run(t + 100)
+    expect(block, 0, 0, 1)
+
+    erased = block.events["erased"]
+    if len(erased) != 8:
+        raise ModelError("the boundary case erases %d elements, not 8" % len(erased))
+    window = (release - 100, release - 100 + reads * READ_CYCLES)
+    if erased[0] < window[0] + 50 or erased[-1] > window[1] - 50:
+        raise ModelError("the erasing transfers at cycles %d to %d leave the ERASED reads" % (erased[0], erased[-1]))
+    case.notes.append("ERRORS loaded with 0xFFFFFFFD, five error segments, then a core reset and one more")
+    case.notes.append("ERASED loaded with 0xFFFFFFFD, eight erasing transfers from cycle %d to %d"
+                      % (erased[0], erased[-1]))
+    return case
+
+
+BUILDERS = [workload, backpressure, lag, resets, config, sweep, axi, boundary]
 
 
 def main(names):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,11 +2,11 @@
 import math
 
 from datca.block import Block, ModelError, est_cycles
-from datca.casefile import FftBeat, EqBeat, Op, OP_END, OP_WRITE, OP_READ, OP_CORE_RESET, eq_data
+from datca.casefile import FftBeat, EqBeat, Op, OP_END, OP_WRITE, OP_READ, OP_CORE_RESET, OP_LOAD, eq_data
 from datca.estimate import project, forward, TAPS
 from datca.gold import gold, register_start, reference, crs_c_init
 from datca.powermap import PowerMap
-from datca.registers import Registers, CONTROL, MAP_CLEAR, ERASED
+from datca.registers import Registers, CONTROL, MAP_CLEAR, ERASED, ERRORS, PARAM
 from datca.tones import lte_index, decode, port_offset, is_later
 from datca.weights import log8, layer_weight
 from gen_cases import Case
@@ -220,3 +220,36 @@
     erased = sum(1 for beat in dm if beat.erased)
     assert erased > 2
     assert [value for op, value in block.reads] == [erased - 2, 0]
+
+
+def test_param_reads_lanes_and_layout_revision():
+    assert Registers(8).read(PARAM, {}) == 0x108
+    assert Registers(4).read(PARAM, {}) == 0x104
+
+
+def error_segments(t, tags):
+    """One CRS segment of four elements for each (carrier, subframe, symbol), none with a record."""
+    data = eq_data([(1, 2), (3, 4), (5, 6), (7, 8)], 64)
+    beats = []
+    for c, subframe, symbol in tags:
+        beats += [EqBeat(t + k, int(k == 0), 0, c, subframe, symbol, 36 + k, data) for k in range(4)]
+        t += 500
+    return beats
+
+
+def test_errors_holds_at_the_top_and_clears_at_core_reset():
+    eq = error_segments(1000, [(0, 0, 4), (1, 0, 4), (0, 0, 7), (1, 0, 7)])
+    eq += error_segments(4000, [(0, 1, 4)])
+    ops = [Op(100, OP_LOAD, ERRORS, 0xFFFFFFFD)]
+    ops += [Op(1250 + 500 * n, OP_READ, ERRORS) for n in range(4)]
+    ops += [Op(3000, OP_CORE_RESET, data=20), Op(3300, OP_READ, ERRORS), Op(4300, OP_READ, ERRORS), Op(4400, OP_END)]
+    block = Block(8)
+    block.run([], eq, ops)
+    block.check_margins()
+    assert [value for op, value in block.reads] == [0xFFFFFFFE, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0, 1]
+
+
+def test_load_takes_only_the_boundary_counters():
+    block = Block(8)
+    with pytest.raises(ModelError):
+        block.run([], [], [Op(100, OP_LOAD, CONTROL, 1), Op(200, OP_END)])
