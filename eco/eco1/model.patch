diff -ruN pristine/model/cps_model.py work/model/cps_model.py
--- pristine/model/cps_model.py	2026-12-25 08:31:00.278623508 +0000
+++ work/model/cps_model.py	2026-12-25 08:35:25.475243347 +0000
@@ -8,6 +8,7 @@
 COMMAND_BIT = 79
 
 # Register addresses
+ELIGIBLE = 0x008
 COMMIT = 0x010
 BOOST = 0x014
 DRX_LENGTH = 0x018
@@ -90,6 +91,11 @@
     return key
 
 
+def eligible_count(keys):
+    """Users of a scan whose key is not 0, the value that ELIGIBLE takes for it."""
+    return sum(1 for key in keys if key != 0)
+
+
 def rank_value(user, key):
     return (key << 12) | (~user & 0xFFF)
 
@@ -126,6 +132,8 @@
         self.staging = {address: 0 for address in STAGING_ADDRESSES}
         self.committed = dict(self.staging)
         self.lists = []
+        self.counts = []
+        self.eligible = 0
 
     def clear(self):
         self.records = [Record(0) for _ in range(USERS)]
@@ -145,6 +153,21 @@
         elif address == COMMIT and data & 1:
             self.committed = dict(self.staging)
 
+    def axi_read(self, address):
+        address &= 0xFFC
+        if address != ELIGIBLE:
+            raise ValueError(f"reads of {address:03x} are not modelled")
+        return self.eligible
+
+    # A core reset clears the count. An AXI reset clears only the AXI copy, which takes the
+    # core's count again before the slave can answer a read, so a read never shows it.
+    def core_reset(self):
+        self.eligible = 0
+
+    def axi_reset(self):
+        self.staging = {address: 0 for address in STAGING_ADDRESSES}
+        self.committed = dict(self.staging)
+
     def command(self, slot, mask):
         # Take the copy at acceptance, so a later COMMIT is not seen by this scan
         settings = Settings(self.committed)
@@ -154,11 +177,14 @@
         keys = [key_of(record, slot, mask, settings) for record in self.records]
         entries = top_list(keys)
         self.lists.append(entries)
+        self.counts.append(eligible_count(keys))
+        self.eligible = self.counts[-1]
         return list_beats(entries)
 
 
 def run(operations):
-    """Apply ('ingest', word), ('write', address, data) and ('clear',) in order, return the beats."""
+    """Apply ('ingest', word), ('write', address, data), ('clear',), ('core_reset',) and
+    ('axi_reset',) in order, return the beats."""
     engine = Engine()
     beats = []
     for operation in operations:
@@ -169,6 +195,10 @@
             engine.axi_write(operation[1], operation[2])
         elif kind == "clear":
             engine.clear()
+        elif kind == "core_reset":
+            engine.core_reset()
+        elif kind == "axi_reset":
+            engine.axi_reset()
         else:
             raise ValueError(f"unknown operation {kind}")
     return beats
diff -ruN pristine/model/test_model.py work/model/test_model.py
--- pristine/model/test_model.py	2026-12-25 08:31:00.278791212 +0000
+++ work/model/test_model.py	2026-12-25 08:35:34.737339933 +0000
@@ -72,6 +72,48 @@
         engine.axi_write(model.COMMIT, 1)
         self.assertEqual(command(engine, slot=0, mask=1)[0], (5, 1324))
 
+    def test_eligible_count(self):
+        print("\neligible count: 100 keyed users past the list of 32, gated users left out")
+        records = {user: dict(log_rate=300 + user, eligible=0x01) for user in range(100)}
+        records[200] = dict(log_rate=900, eligible=0x02)
+        records[201] = dict(eligible=0x01, drx_enable=1, drx_on_slot=40)
+        records[202] = dict(eligible=0x01, gap_enable=1, gap_slot=5)
+        records[203] = dict(log_average=1023, eligible=0x01)
+        engine = engine_with(records, {model.DRX_LENGTH: 8, model.GAP_LENGTH: 8})
+        entries = command(engine, slot=10, mask=0x01)
+        self.assertEqual(len([entry for entry in entries if entry is not None]), 32)
+        self.assertEqual(engine.axi_read(model.ELIGIBLE), 101)
+        command(engine, slot=45, mask=0x03)
+        self.assertEqual(engine.axi_read(model.ELIGIBLE), 104)
+        command(engine, slot=0, mask=0x00)
+        self.assertEqual(engine.axi_read(model.ELIGIBLE), 0)
+
+    def test_eligible_register(self):
+        print("\nELIGIBLE: 0 at first, the last scan's count, kept by an AXI reset, 0 after a core reset")
+        engine = engine_with({user: dict(log_rate=user % 1024, eligible=1 << (user % 8)) for user in range(4096)})
+        self.assertEqual(engine.axi_read(model.ELIGIBLE), 0)
+        command(engine, slot=0, mask=0x03)
+        self.assertEqual(engine.axi_read(model.ELIGIBLE), 1024)
+
+        # Take the table and the records of the next scan at its command
+        engine.axi_write(model.DRX_LENGTH, 1)
+        engine.axi_write(model.COMMIT, 1)
+        engine.ingest(model.record_word(7, model.pack_record(eligible=0x80, drx_enable=1, drx_on_slot=9)))
+        command(engine, slot=9, mask=0x80)
+        self.assertEqual(engine.axi_read(model.ELIGIBLE), 512)
+        command(engine, slot=10, mask=0x80)
+        self.assertEqual(engine.axi_read(model.ELIGIBLE), 511)
+
+        # A write changes nothing, and only a core reset clears the count
+        engine.axi_write(model.ELIGIBLE, 0xFFFFFFFF)
+        engine.axi_write(model.ELIGIBLE | 3, 0)
+        self.assertEqual(engine.axi_read(model.ELIGIBLE), 511)
+        engine.axi_reset()
+        self.assertEqual(engine.axi_read(model.ELIGIBLE | 2), 511)
+        engine.core_reset()
+        self.assertEqual(engine.axi_read(model.ELIGIBLE), 0)
+        self.assertEqual(engine.counts, [1024, 512, 511])
+
 
 if __name__ == "__main__":
     unittest.main(verbosity=2)
