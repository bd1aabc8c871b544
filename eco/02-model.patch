diff -ruN a/model/datca/block.py b/model/datca/block.py
--- a/model/datca/block.py
+++ b/model/datca/block.py
@@ -13,7 +13,7 @@
 
 from . import registers as reg
 from .casefile import DmBeat, dm_data, OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET
-from .casefile import OP_READY, OP_FIGURE, OP_END, READY_HIGH, READY_TOGGLE, READY_STRETCH
+from .casefile import OP_READY, OP_FIGURE, OP_ERASED_READ, OP_END, READY_HIGH, READY_TOGGLE, READY_STRETCH
 from .estimate import estimate, passes, PASS_CYCLES
 from .extract import extract, unpack_tone
 from .powermap import PowerMap
@@ -383,6 +383,9 @@
             self.dm.append(entry.dm)
             self.output += 1
             self.events["output"].append(t)
+            if entry.dm.erased:
+                self.count(reg.ERASED, t)
+                self.events["erased"].append(t)
 
     # operations
     def run_op(self, op, t):
@@ -401,6 +404,9 @@
             self.reads.append((op, value))
             self.events["read %03x" % op.address].append(t)
             return t + READ_CYCLES
+        if op.op == OP_ERASED_READ:
+            # The bench checks these reads against its own count, because the model's output times are approximate.
+            return t + READ_CYCLES
         if op.op == OP_CORE_RESET:
             if self.output < len(self.stream):
                 raise ModelError("released elements still in flight at the core reset of cycle %d" % t)
diff -ruN a/model/datca/casefile.py b/model/datca/casefile.py
--- a/model/datca/casefile.py
+++ b/model/datca/casefile.py
@@ -9,6 +9,7 @@
 OP_AXI_RESET = 4
 OP_READY = 5
 OP_FIGURE = 6
+OP_ERASED_READ = 7
 
 READY_HIGH = 0
 READY_TOGGLE = 1
@@ -70,6 +71,11 @@
     tone: int
     data: int
 
+    @property
+    def erased(self):
+        """At least one layer leaves with weight 0."""
+        return any(self.data >> (32 * y + 24) & 0xFF == 0 for y in range(4))
+
     def hex(self):
         word = (self.first << 1 | self.carrier) << 148 | self.subframe << 144 | self.symbol << 140
         word |= self.tone << 128 | self.data
diff -ruN a/model/datca/registers.py b/model/datca/registers.py
--- a/model/datca/registers.py
+++ b/model/datca/registers.py
@@ -11,6 +11,7 @@
 SKIPPED = 0x024
 ERRORS = 0x028
 EST_CYCLES = 0x02C
+ERASED = 0x030
 CARRIER_BASE = (0x100, 0x140)
 NEIGHBOR0 = 0x00
 NEIGHBOR1 = 0x04
@@ -30,12 +31,12 @@
 }
 CONTROL_MASK = 0x7
 CONTROL_RESET = 2
-COUNTERS = (ESTIMATED, SKIPPED, ERRORS, EST_CYCLES)
+COUNTERS = (ESTIMATED, SKIPPED, ERRORS, EST_CYCLES, ERASED)
 
 
 def readable_mask(address):
     """Bits of a register that the map defines; other bits are not checked."""
-    if address in (ID, ESTIMATED, SKIPPED, ERRORS, EST_CYCLES):
+    if address in (ID, ESTIMATED, SKIPPED, ERRORS, EST_CYCLES, ERASED):
         return 0xFFFFFFFF
     if address == PARAM:
         return 0xF
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,9 +10,9 @@
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
 from datca import registers as reg
-from datca.block import Block, est_cycles, MARGIN
+from datca.block import Block, ModelError, est_cycles, MARGIN, READ_CYCLES
 from datca.casefile import FftBeat, EqBeat, Op, write_hex, eq_data
-from datca.casefile import OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET, OP_READY, OP_FIGURE, OP_END
+from datca.casefile import OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET, OP_READY, OP_FIGURE, OP_ERASED_READ, OP_END
 from datca.casefile import READY_HIGH, READY_TOGGLE, READY_STRETCH, READY_RANDOM
 from datca.extract import pack_tone
 from datca.gold import reference
@@ -49,6 +49,7 @@
         self.channels = {}
         self.noise = 60
         self.notes = []
+        self.erased_windows = []
 
     # operations
     def op(self, t, code, address=0, data=0, mask=0):
@@ -60,6 +61,13 @@
     def read(self, t, address, mask=None):
         self.op(t, OP_READ, address, 0, reg.readable_mask(address) if mask is None else mask)
 
+    def erased_reads(self, t, count=1, traffic=True):
+        """ERASED read count times in a row from cycle t, for the bench to check against its own count."""
+        for _ in range(count):
+            self.op(t, OP_ERASED_READ, reg.ERASED)
+        if traffic:
+            self.erased_windows.append((t, t + count * READ_CYCLES))
+
     def configure(self, t, c, neighbors, dc=None, windows=None, invns=None, erase=None):
         """Carrier c's registers, one write every 16 cycles from t; returns the next free cycle."""
         base = reg.CARRIER_BASE[c]
@@ -169,6 +177,14 @@
         for op, value in block.reads:
             if op.op == OP_READ:
                 op.data = value
+
+        # Reads placed in traffic must meet erasing transfers, or they test nothing new.
+        for start, stop in self.erased_windows:
+            erased = sum(1 for t in block.events["erased"] if start <= t < stop)
+            if erased == 0:
+                raise ModelError("the ERASED reads at cycle %d meet no erasing transfer" % start)
+            self.notes.append("ERASED read %d times from cycle %d, across %d erasing transfers"
+                              % ((stop - start) // READ_CYCLES, start, erased))
         self.block = block
         return block
 
@@ -196,6 +212,7 @@
             "estimated %d" % status[reg.ESTIMATED],
             "skipped %d" % status[reg.SKIPPED],
             "errors %d" % status[reg.ERRORS],
+            "erased %d" % status[reg.ERASED],
         ]
         margin = min((value[0] for value in self.margins.values()), default=None)
         lines.append("closest_decision_cycles %s" % margin)
@@ -209,13 +226,19 @@
     case.read(t + 40, reg.ERRORS)
     case.read(t + 60, reg.EST_CYCLES)
     case.read(t + 80, reg.MAP_CLEAR)
-    return t + 100
+    case.read(t + 100, reg.ERASED)
+    return t + 120
 
 
 def symbol_time(start, period, subframe, symbol):
     return start + tag_index(subframe, symbol) * period
 
 
+def release_time(start, period, subframe, symbol):
+    """When a held CRS symbol starts to leave, its estimation having started at its last tone."""
+    return symbol_time(start, period, subframe, symbol) + CARRIER_GAP + 1200 + est_cycles(LANES)
+
+
 def expect(block, estimated, skipped, errors):
     found = (block.status[reg.ESTIMATED], block.status[reg.SKIPPED], block.status[reg.ERRORS])
     if found != (estimated, skipped, errors):
@@ -240,6 +263,9 @@
                 tones = list(range(NR_TONES)) if is_crs(symbol) else case.subset(80)
                 t = case.eq_symbol(t, c, subframe, symbol, tones)
 
+    # Carrier 0 keeps the default threshold and erases nothing, so these start in carrier 1's half.
+    case.erased_reads(release_time(start, period, 0, 0) + 1400, 120)
+
     t = symbol_time(start, period, 1, 13) + 23000
     case.op(t, OP_FIGURE, reg.EST_CYCLES)
     t = status_reads(case, t + 20)
@@ -277,6 +303,10 @@
     standard_config(case, 10)
     subframe_traffic(case, start, period, 0, range(14), crs_count=400, other_count=60)
     case.op(symbol_time(start, period, 0, 5) + 5000, OP_READY, data=READY_STRETCH)
+
+    # ERASED read through a release under each pattern
+    case.erased_reads(release_time(start, period, 0, 0) + 100, 120)
+    case.erased_reads(release_time(start, period, 0, 4) + 30, 100)
     t = status_reads(case, symbol_time(start, period, 0, 13) + 23000)
     block = case.run(t + 100)
     expect(block, 4, 0, 0)
@@ -331,17 +361,30 @@
                 tones = case.subset(40)
             t = case.eq_symbol(t, c, 0, symbol, tones)
 
+    # AXI reset while symbol 0 leaves, with ERASED read before it and first after it
+    t = release_time(start, period, 0, 0) + 30
+    case.erased_reads(t, 10)
+    case.op(t + 150, OP_AXI_RESET, data=8)
+    case.erased_reads(t + 150, 10)
+    standard_config(case, t + 500)
+
     # The first reset cuts carrier 0 of symbol 4, so symbol 4 opens on carrier 1 and is
     # skipped at symbol 5. Its carrier 0 sends an empty marker, because no snapshot exists.
     t = symbol_time(start, period, 0, 4) + 600
+    case.erased_reads(t - 100, traffic=False)
     case.op(t, OP_CORE_RESET, data=20)
+    case.erased_reads(t, traffic=False)
     case.read(t + 300, reg.ESTIMATED)
 
     # The second reset ends while the first tone of symbol 7 is offered.
     t = symbol_time(start, period, 0, 7) - 10
     case.op(t, OP_CORE_RESET, data=20)
+    case.erased_reads(t, traffic=False)
     case.read(t + 400, reg.SKIPPED)
 
+    # Symbol 7 is the first to erase after the second reset.
+    case.erased_reads(release_time(start, period, 0, 7) + 50, 40)
+
     t = symbol_time(start, period, 0, 9) + 5000
     case.op(t, OP_AXI_RESET, data=8)
     case.read(t, reg.CARRIER_BASE[0] + reg.NEIGHBOR0)
@@ -469,7 +512,7 @@
     case = Case("axi", 7, "register defaults, write and read back, byte strobes, read-only and unmapped addresses")
     addresses = [reg.ID, reg.PARAM, reg.CONTROL, reg.MAP_CLEAR] + list(reg.COUNTERS)
     addresses += [base + offset for base in reg.CARRIER_BASE for offset in sorted(reg.CARRIER_FIELDS)]
-    unmapped = [0x008, 0x018, 0x030, 0x0FC, 0x118, 0x13C, 0x158, 0x180, 0x800, 0xFFC]
+    unmapped = [0x008, 0x018, 0x034, 0x0FC, 0x118, 0x13C, 0x158, 0x180, 0x800, 0xFFC]
     t = 20
     for address in addresses + unmapped:
         case.read(t, address, 0xFFFFFFFF if address in unmapped else None)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,13 +2,14 @@
 import math
 
 from datca.block import Block, ModelError, est_cycles
-from datca.casefile import FftBeat, EqBeat, Op, OP_END, OP_WRITE, eq_data
+from datca.casefile import FftBeat, EqBeat, Op, OP_END, OP_WRITE, OP_READ, OP_CORE_RESET, eq_data
 from datca.estimate import project, forward, TAPS
 from datca.gold import gold, register_start, reference, crs_c_init
 from datca.powermap import PowerMap
-from datca.registers import Registers, CONTROL, MAP_CLEAR
+from datca.registers import Registers, CONTROL, MAP_CLEAR, ERASED
 from datca.tones import lte_index, decode, port_offset, is_later
 from datca.weights import log8, layer_weight
+from gen_cases import Case
 from tables import WEIGHT
 
 import pytest
@@ -182,3 +183,40 @@
     block.run(fft, [], ops)
     with pytest.raises(ModelError):
         block.check_margins()
+
+
+def erasing_symbol():
+    """CRS symbol 0 with neighbor 0 of carrier 0 erasing every hit element that has a gain."""
+    case = Case("erasing", 11, "")
+    case.configure(10, 0, [(6, True), (101, False)], erase=-128)
+    for c in range(2):
+        case.fft_symbol(400 + c * 1300, c, 0, 0)
+    case.eq_symbol(3000, 0, 0, 0, case.subset(60, case.crs_hit_tones(0, 0, count=30)))
+    case.eq_symbol(3100, 1, 0, 0, [])
+    case.eq_symbol(3200, 0, 0, 1, case.subset(10))
+    return case
+
+
+def test_erased_counts_elements_with_a_zero_weight():
+    case = erasing_symbol()
+    case.op(40000, OP_READ, ERASED)
+    case.op(40100, OP_END)
+    block = Block(8)
+    dm = block.run(case.fft, case.eq, case.ops)
+    erased = [beat for beat in dm if any(beat.data >> (32 * y + 24) & 0xFF == 0 for y in range(4))]
+    assert 0 < len(erased) < len(dm)
+    assert [value for op, value in block.reads] == [len(erased)]
+
+
+def test_erased_wraps_and_clears_at_core_reset():
+    case = erasing_symbol()
+    case.op(40000, OP_READ, ERASED)
+    case.op(40100, OP_CORE_RESET, data=20)
+    case.op(40200, OP_READ, ERASED)
+    case.op(40300, OP_END)
+    block = Block(8)
+    block.status[ERASED] = 0xFFFFFFFE
+    dm = block.run(case.fft, case.eq, case.ops)
+    erased = sum(1 for beat in dm if beat.erased)
+    assert erased > 2
+    assert [value for op, value in block.reads] == [erased - 2, 0]
