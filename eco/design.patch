--- a/design.json	2026-12-22 07:20:45.161417996 +0000
+++ b/design.json	2026-12-22 07:22:14.906401184 +0000
@@ -23,6 +23,7 @@
     "rtl/branch/symbol_writer.sv",
     "rtl/top/alignment.sv",
     "rtl/top/axi_slave.sv",
+    "rtl/top/clip_counts.sv",
     "rtl/top/clock_reset.sv",
     "rtl/top/combiner.sv",
     "rtl/top/config_regs.sv",
