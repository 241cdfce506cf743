Release 1.2: the block revision 0x12 in bits 23:16 of INFO

diff -u a/model/hdp_model.py b/model/hdp_model.py
--- a/model/hdp_model.py
+++ b/model/hdp_model.py
@@ -34,6 +34,9 @@
 ADDRESS_INFO = 0x052
 ADDRESS_WALK = 0x400
 
+# Block revision in INFO: release 1.2
+REVISION = 0x12
+
 RESET_TEMPLATE = 0x10
 RESET_CFAR_RANK = 0xC
 RESET_CFAR_SCALE = 0x20
@@ -314,7 +317,7 @@
     # Access registers
 
     def info(self):
-        return (0x01 << 16) | (self.taps << 8) | self.guard
+        return (REVISION << 16) | (self.taps << 8) | self.guard
 
     def read_register(self, address):
         if address < 0x040:
diff -u a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -73,7 +73,7 @@
         0x040: 0xC, 0x041: 0x20, 0x042: 0x003000,
         0x044: 0x001000, 0x045: 0x004000, 0x046: 0x010000,
         0x048: 0x02000, 0x04B: 0x02000, 0x04C: 0xB,
-        0x050: 0xF, 0x051: 0x0, 0x052: 0x010803,
+        0x050: 0xF, 0x051: 0x0, 0x052: 0x120803,
         0x400: 0, 0x7FF: 0,
     }
     for address, value in expected.items():
@@ -83,7 +83,7 @@
 
 
 def test_info_follows_parameters():
-    for taps, guard, value in ((6, 0, 0x010600), (12, 3, 0x010C03)):
+    for taps, guard, value in ((6, 0, 0x120600), (12, 3, 0x120C03)):
         model = hdp.HdpModel(taps, guard)
         assert read(model, 0x052) == (0, value)
         assert read(model, taps - 1) == (0, 0x10)
@@ -105,7 +105,7 @@
     model = hdp.HdpModel(8, 3)
     assert write(model, 0x008, 0x55) == (0, 0)
     assert model.template[0] == [0x10] * 8
-    assert write(model, 0x052, 0x123456) == (0, 0x010803)
+    assert write(model, 0x052, 0x123456) == (0, 0x120803)
     before = copy.deepcopy(vars(model))
     assert write(model, 0x043, 0x1) == (1, 0)
     assert write(model, 0x900, 0x1) == (1, 0)
diff -u a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -39,7 +39,10 @@
   output reg [3:0] irq
 );
 
-  localparam [23:0] INFO = {8'h01, TAPS[7:0], GUARD[7:0]};
+  // Block revision, major release in the high nibble and minor in the low one. Releases
+  // 1.0 and 1.1 read 0x01, which predates that scheme.
+  localparam [7:0] REVISION = 8'h12;
+  localparam [23:0] INFO = {REVISION, TAPS[7:0], GUARD[7:0]};
 
   // The reset gain matches the flat reset template: 2^24 / (T * 16^2)
   localparam [19:0] RESET_GAIN = 65536 / TAPS;
diff -u a/tb/rainfall_hdp_tb.sv b/tb/rainfall_hdp_tb.sv
--- a/tb/rainfall_hdp_tb.sv
+++ b/tb/rainfall_hdp_tb.sv
@@ -63,6 +63,9 @@
   localparam int REG_INFO = 4;
   localparam int REG_WALK = 5;
 
+  // Block revision in INFO, release 1.2
+  localparam logic [7:0] REVISION = 8'h12;
+
   // Control register slots, address minus 0x040
   localparam int SLOT_MIN_LEVEL = 2;
   localparam int SLOT_RATE = 4;
@@ -667,7 +670,9 @@
     int guard;
     taps = int'(value[15:8]);
     guard = int'(value[7:0]);
-    if (value[23:16] != 8'h01 || taps < 6 || taps > 12 || guard > 3)
+    if (value[23:16] != REVISION)
+      fail($sformatf("%s shows INFO = %06h, whose revision is not %02h", name, value, REVISION));
+    if (taps < 6 || taps > 12 || guard > 3)
       fail($sformatf("%s shows INFO = %06h, outside the allowed sizes", name, value));
     if (known_taps != 0 && taps != known_taps)
       fail($sformatf("%s shows INFO with T = %0d after T = %0d", name, taps, known_taps));
