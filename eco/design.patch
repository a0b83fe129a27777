--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "beam_decoder",
   "files": [
-    "rtl/beam_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sram_64x256.sv",
-    "rtl/sram_128x64.sv",
-    "rtl/sram_256x256.sv",
-    "rtl/regfile_128x64.sv",
-    "rtl/score_loader.sv",
-    "rtl/step_sequencer.sv",
-    "rtl/expansion.sv",
-    "rtl/candidate_sort.sv",
-    "rtl/survivor_list.sv",
-    "rtl/shadow_bank.sv",
-    "rtl/traceback.sv",
-    "rtl/base_packer.sv",
-    "rtl/register_port.sv",
-    "rtl/register_block.sv",
-    "rtl/beam_decoder.sv"
+    "build/r11/src/rtl/beam_pkg.sv",
+    "build/r11/src/rtl/clock_gate.sv",
+    "build/r11/src/rtl/sync_2ff.sv",
+    "build/r11/src/rtl/reset_sync.sv",
+    "build/r11/src/rtl/sram_64x256.sv",
+    "build/r11/src/rtl/sram_128x64.sv",
+    "build/r11/src/rtl/sram_256x256.sv",
+    "build/r11/src/rtl/regfile_128x64.sv",
+    "build/r11/src/rtl/score_loader.sv",
+    "build/r11/src/rtl/step_sequencer.sv",
+    "build/r11/src/rtl/expansion.sv",
+    "build/r11/src/rtl/candidate_sort.sv",
+    "build/r11/src/rtl/survivor_list.sv",
+    "build/r11/src/rtl/shadow_bank.sv",
+    "build/r11/src/rtl/traceback.sv",
+    "build/r11/src/rtl/base_packer.sv",
+    "build/r11/src/rtl/register_port.sv",
+    "build/r11/src/rtl/register_block.sv",
+    "build/r11/src/rtl/beam_decoder.sv"
   ],
   "inc": [],
   "clocks": [
@@ -49,11 +49,11 @@
   "bench": {
     "top": "tb_beam_decoder",
     "files": [
-      "tb/tb_beam_decoder.sv"
+      "build/r11/src/tb/tb_beam_decoder.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/r11/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -66,11 +66,12 @@
       "+test=core_reset",
       "+test=reg_reset",
       "+test=regs",
-      "+test=xstate"
+      "+test=xstate",
+      "+test=drop_flags"
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/beam_model.py",
+  "model": "build/r11/src/model/beam_model.py",
   "macros": [
     "fakeram7_64x256",
     "fakeram7_128x64",
