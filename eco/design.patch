--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "irx",
   "files": [
-    "rtl/irx_sync.v",
-    "rtl/irx_reset_sync.v",
-    "rtl/irx_fifo_flush.v",
-    "rtl/irx_clock_gate.v",
-    "rtl/irx_sram_512x32.v",
-    "rtl/irx_sram_256x32.v",
-    "rtl/irx_ingress.v",
-    "rtl/irx_egress.v",
-    "rtl/irx_apb.v",
-    "rtl/irx_decode.v",
-    "rtl/irx_window.v",
-    "rtl/irx_order.v",
-    "rtl/irx_payload.v",
-    "rtl/irx_dispatch.v",
-    "rtl/irx_bank.v",
-    "rtl/irx_fabric.v",
-    "rtl/irx_respond.v",
-    "rtl/irx.v"
+    "build/irx_wp/src/rtl/irx_sync.v",
+    "build/irx_wp/src/rtl/irx_reset_sync.v",
+    "build/irx_wp/src/rtl/irx_fifo_flush.v",
+    "build/irx_wp/src/rtl/irx_clock_gate.v",
+    "build/irx_wp/src/rtl/irx_sram_512x32.v",
+    "build/irx_wp/src/rtl/irx_sram_256x32.v",
+    "build/irx_wp/src/rtl/irx_ingress.v",
+    "build/irx_wp/src/rtl/irx_egress.v",
+    "build/irx_wp/src/rtl/irx_apb.v",
+    "build/irx_wp/src/rtl/irx_decode.v",
+    "build/irx_wp/src/rtl/irx_window.v",
+    "build/irx_wp/src/rtl/irx_order.v",
+    "build/irx_wp/src/rtl/irx_payload.v",
+    "build/irx_wp/src/rtl/irx_dispatch.v",
+    "build/irx_wp/src/rtl/irx_bank.v",
+    "build/irx_wp/src/rtl/irx_fabric.v",
+    "build/irx_wp/src/rtl/irx_respond.v",
+    "build/irx_wp/src/rtl/irx.v"
   ],
   "inc": [],
   "clocks": [
@@ -58,8 +58,8 @@
   "bench": {
     "top": "irx_tb",
     "files": [
-      "tb/irx_model.sv",
-      "tb/irx_tb.sv"
+      "build/irx_wp/src/tb/irx_model.sv",
+      "build/irx_wp/src/tb/irx_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -71,7 +71,7 @@
                  "+test=arbitration", "+test=release", "+test=held_bank"]
   },
   "spec": "doc/spec.rst",
-  "model": "tb/irx_model.sv",
+  "model": "build/irx_wp/src/tb/irx_model.sv",
   "macros": [
     "sky130_sram_2kbyte_1rw1r_32x512_8",
     "sky130_sram_1kbyte_1rw1r_32x256_8"
