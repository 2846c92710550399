--- a/model/dsv_model.py
+++ b/model/dsv_model.py
@@ -190,6 +190,7 @@
     counters: list = field(default_factory=lambda: [0] * COUNTERS)
     invalidate_pending: bool = False
     drain_pending: bool = False
+    freeze: bool = False
 
     def write(self, paddr, pwdata, core_in_reset=False):
         """APB write with any drain it starts taken as done. Returns pslverr."""
@@ -203,6 +204,8 @@
             self.staging[index] = pwdata & STAGE_MASKS[index]
         elif name == "COMMIT":
             self.descriptors[pwdata & 7] = descriptor_from_words(*self.staging)
+        elif name == "CONTROL":
+            self.freeze = bool(pwdata & 2)
         return 0
 
     def read(self, paddr, core_in_reset=False, idle=True):
@@ -218,17 +221,23 @@
         if name == "STAGE":
             return self.staging[index], 0
         if name == "CONTROL":
-            return int(self.invalidate_pending), 0
+            return int(self.invalidate_pending) | (int(self.freeze) << 1), 0
         if name == "STATUS":
             return int(idle) | (int(self.drain_pending) << 1), 0
         if name == "COUNTER":
             return self.counters[index] & MASK32, 0
         return 0, 1
 
+    def count(self, increments):
+        """One cycle's additions to the counters, which freeze discards."""
+        if not self.freeze:
+            self.counters = [(c + n) & MASK32 for c, n in zip(self.counters, increments)]
+
     def core_reset(self):
         self.counters = [0] * COUNTERS
         self.invalidate_pending = False
         self.drain_pending = False
+        self.freeze = False
 
     def apb_reset(self):
         self.descriptors = [Descriptor() for _ in range(VIEWS)]
@@ -712,6 +721,20 @@
     return (0, True) if allowed else (1, False)
 
 
+def frozen_in(cycle, control_writes):
+    """Freeze in a core cycle, given the (cycle performed, pwdata) of the CONTROL writes since the core reset."""
+    freeze = False
+    for performed, pwdata in sorted(control_writes):
+        if performed < cycle:
+            freeze = bool(pwdata & 2)
+    return freeze
+
+
+def event_counted(cycle, control_writes):
+    """An event of core cycle t is sampled at the end of t and added at the end of t + 1, unless frozen then."""
+    return not frozen_in(cycle + 1, control_writes)
+
+
 def apb_overlap_outcome(acknowledged_first, core_acted):
     """(pslverr, takes_effect) of an APB transfer that overlaps the assertion of core_rst_n."""
     if acknowledged_first:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -561,3 +561,41 @@
     assert regs.descriptors[2] == m.Descriptor()
     assert regs.staging == [0] * 5
     assert regs.counters[3] == 9
+
+
+def test_freeze_register():
+    regs = m.Registers()
+    assert regs.read(0x200) == (0, 0)
+    assert regs.write(0x200, 2) == 0
+    assert regs.read(0x200) == (2, 0)
+    assert not regs.invalidate_pending
+    regs.count([1] * 8)
+    assert regs.counters == [0] * 8
+    assert regs.write(0x220, 0) == 1 and regs.write(0x204, 0) == 1
+    assert regs.freeze
+    regs.write(0x200, 1)
+    assert not regs.freeze
+    regs.count([1, 1, 1, 0, 0, 0, 0, 2])
+    assert regs.counters == [1, 1, 1, 0, 0, 0, 0, 2]
+    regs.write(0x200, 0xFFFFFFFF)
+    regs.count([1] * 8)
+    assert regs.counters == [1, 1, 1, 0, 0, 0, 0, 2]
+    regs.apb_reset()
+    assert regs.freeze
+    regs.core_reset()
+    assert not regs.freeze and regs.read(0x200) == (0, 0)
+    regs.counters[0] = m.MASK32
+    regs.count([1] + [0] * 7)
+    assert regs.counters[0] == 0
+
+
+def test_freeze_cycles():
+    freeze_write, clear_write = 100, 140
+    writes = [(freeze_write, 2), (clear_write, 0)]
+    counted = [t for t in range(90, 150) if m.event_counted(t, writes)]
+    assert not m.frozen_in(freeze_write, writes) and m.frozen_in(freeze_write + 1, writes)
+    assert m.frozen_in(clear_write, writes) and not m.frozen_in(clear_write + 1, writes)
+    assert counted == list(range(90, freeze_write)) + list(range(clear_write, 150))
+    # bit 0 alone clears the freeze too
+    assert m.event_counted(clear_write, [(freeze_write, 2), (clear_write, 1)])
+    assert m.event_counted(5, [])
