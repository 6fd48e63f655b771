diff -ruN a/mk/regress.mk b/mk/regress.mk
--- a/mk/regress.mk	2026-12-22 11:47:31.000000000 +0000
+++ b/mk/regress.mk	2026-12-22 16:46:12.751581255 +0000
@@ -5,9 +5,10 @@
 
 # Testbench cases that sign-off's runs leave out, and the model's long runs,
 # longest first. window_move is too long for the 40 s budget, the runs take
-# gi_branch3 only at full scale (full_scale), and full_scale_data clips all
-# four branches through two data symbols.
-REGRESS_BENCH_RUNS = window_move gi_branch3
+# gi_branch3 only at full scale (full_scale), full_scale_data clips all four
+# branches through two data symbols, and clip_wrap clips every sample of
+# every branch until each clip count has wrapped at 65,536 (3.8 million cycles).
+REGRESS_BENCH_RUNS = window_move gi_branch3 clip_wrap
 REGRESS_CASE_RUNS = full_scale_data
 REGRESS_PULL_IN_RUNS = doppler gi150 plus60 minus90
 REGRESS_RUNS = $(REGRESS_BENCH_RUNS) $(REGRESS_CASE_RUNS) window_move_vectors \
