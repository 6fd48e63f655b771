diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-22 11:47:31.000000000 +0000
+++ b/model/README.rst	2026-12-22 16:46:12.750272424 +0000
@@ -4,8 +4,10 @@
 The model computes what ``dab_sync`` sends and reports for a record of
 samples, bit for bit, at the level of sample slots. It follows the arithmetic
 of the design specification and stops short of cycle timing: it gives the
-sequence of soft-bit beats and the end values of STATUS, LOOP, PEAK,
-PEAK_PWR0 to PEAK_PWR3 and CARRIERS, and not when each beat leaves. It needs
+sequence of soft-bit beats and the end values of ID, STATUS, LOOP, PEAK,
+PEAK_PWR0 to PEAK_PWR3, CARRIERS, CLIP01 and CLIP23, and not when each beat
+leaves. The clip counts take every valid sample of the record, whatever the
+state and ``branch_mask``, and wrap at 65,536. It needs
 Python 3.11 with NumPy, and pytest for its tests.
 
 ==================== ==============================================================
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-22 11:47:31.000000000 +0000
+++ b/model/gen_cases.py	2026-12-22 15:16:57.021636955 +0000
@@ -43,6 +43,8 @@
     (0x30, 0xFFFFFFFF),
     (0x34, 0xFFFFFFFF),
     (0x38, 0x000007FF),
+    (0x3C, 0xFFFFFFFF),
+    (0x40, 0xFFFFFFFF),
 ]
 
 
diff -ruN a/model/receiver.py b/model/receiver.py
--- a/model/receiver.py	2026-12-22 11:47:31.000000000 +0000
+++ b/model/receiver.py	2026-12-22 15:16:57.021463841 +0000
@@ -19,6 +19,8 @@
 CONFIRM_RANGE = 64
 MISS_T = 4000
 BLOCK = 64
+BLOCK_ID = 0xDAB50002
+FULL_SCALE = (-2048, 2047)
 
 IDLE, SEARCH, ACQ, FINE, TRACK = range(5)
 STATE_NAMES = ["IDLE", "SEARCH", "ACQ", "FINE", "TRACK"]
@@ -97,6 +99,12 @@
     return out_re, out_im
 
 
+def clip_counts(re, im, valid):
+    """Valid samples of each branch with either part at full scale."""
+    full = np.isin(re, FULL_SCALE) | np.isin(im, FULL_SCALE)
+    return [int(np.count_nonzero(full[b] & valid[b])) for b in range(4)]
+
+
 class NullDetector:
     def __init__(self):
         self.mean = None
@@ -256,6 +264,7 @@
         self.windows = []
         self.slot = 0
         self.frame_zero = []
+        self.clips = [0, 0, 0, 0]
 
     # frame control
 
@@ -465,6 +474,7 @@
 
     def run(self, re, im, valid):
         slots = re.shape[1]
+        self.clips = [(c + n) % 65536 for c, n in zip(self.clips, clip_counts(re, im, valid))]
         re = np.where(valid, re, 0).astype(np.int64)
         im = np.where(valid, im, 0).astype(np.int64)
         blocks = slots // BLOCK
@@ -580,10 +590,13 @@
         status |= self.missed << 6
         status |= self.peak_count << 12
         regs = {
+            0x00: BLOCK_ID,
             0x18: status,
             0x1C: self.loop & 0xFFFFFF,
             0x20: (self.shared_peak & 0x7FF) | ((self.move & 0x1FF) << 16),
             0x38: self.carriers,
+            0x3C: self.clips[0] | self.clips[1] << 16,
+            0x40: self.clips[2] | self.clips[3] << 16,
         }
         for b in range(4):
             regs[0x28 + 4 * b] = self.branches[b].peak_pwr
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 11:47:31.000000000 +0000
+++ b/model/test_model.py	2026-12-22 15:30:28.945521153 +0000
@@ -310,3 +310,33 @@
     stages = {key: count for key, count in tally.items() if key.startswith(("forward", "inverse"))}
     assert len(stages) == 22 and sum(stages.values()) == 0
     assert tally["weighting"] > 0
+
+
+def test_clip_counts_take_valid_samples_at_full_scale():
+    re = np.array([[-2048, 2047, 2046, -2047, 0, -2048],
+                   [0, 0, 0, 0, 0, 0],
+                   [-2048, 0, 5, 2047, 0, 0],
+                   [0, 0, 0, 0, 0, 0]])
+    im = np.array([[0, 0, 0, 0, 2047, 0],
+                   [-2048, 2047, -2047, 2046, 0, 0],
+                   [2047, 0, 0, 0, 0, 0],
+                   [0, 0, 0, 0, 0, 0]])
+    valid = np.ones((4, 6), dtype=bool)
+    valid[0, 5] = False
+    valid[2, 3] = False
+    assert rx.clip_counts(re, im, valid) == [3, 2, 1, 0]
+
+
+def test_clip_counts_in_idle_and_disabled_branches_wrap():
+    # branch b is at full scale from slot 1000 * b, so each count wraps at its own slot
+    slots = 65536 + 3000
+    start = 1000 * np.arange(4)[:, None]
+    clipped = np.arange(slots)[None, :] >= start
+    re = np.where(clipped, -2048, 0)
+    im = np.where(clipped, 2047, 0)
+    valid = np.ones((4, slots), dtype=bool)
+    for ctrl in (0x10, 0x11):
+        registers = rx.Receiver(rx.Config(ctrl=ctrl)).run(re, im, valid).registers
+        assert registers[0x3C] == 3000 | 2000 << 16
+        assert registers[0x40] == 1000 | 0 << 16
+        assert registers[0x00] == 0xDAB50002
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/README.rst	2026-12-22 16:46:12.751086830 +0000
@@ -47,7 +47,9 @@
 beat has left the block by then (without an overrun) and no estimate of the
 loop is due until long after. The masks compare STATUS ``frame_lock``, ``state``,
 ``load_pending``, ``overrun`` and ``peak_count``, LOOP, PEAK (``s`` and ``D``),
-PEAK_PWR0 to PEAK_PWR3 and CARRIERS. The ``missed`` bits of STATUS are masked,
+PEAK_PWR0 to PEAK_PWR3, CARRIERS, CLIP01 and CLIP23. The clip counts cover
+the whole case, because the testbench strobes only zero samples after its last
+line. The ``missed`` bits of STATUS are masked,
 because every slot after the last line lacks its strobe. The value they must
 hold at the last line is given in the table below.
 
diff -ruN a/tests/cases/freq_offset/expect.hex b/tests/cases/freq_offset/expect.hex
--- a/tests/cases/freq_offset/expect.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/freq_offset/expect.hex	2026-12-22 15:28:30.746411232 +0000
@@ -6,3 +6,5 @@
 3000000be2
 3400001355
 3800000600
+3c00000001
+4000000000
diff -ruN a/tests/cases/freq_offset/mask.hex b/tests/cases/freq_offset/mask.hex
--- a/tests/cases/freq_offset/mask.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/freq_offset/mask.hex	2026-12-22 15:28:30.746759524 +0000
@@ -6,3 +6,5 @@
 ffffffff
 ffffffff
 000007ff
+ffffffff
+ffffffff
diff -ruN a/tests/cases/full_scale/expect.hex b/tests/cases/full_scale/expect.hex
--- a/tests/cases/full_scale/expect.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/full_scale/expect.hex	2026-12-22 15:28:29.821642696 +0000
@@ -6,3 +6,5 @@
 3000000000
 3400011920
 3800000000
+3c183b1c6f
+401aa911be
diff -ruN a/tests/cases/full_scale/mask.hex b/tests/cases/full_scale/mask.hex
--- a/tests/cases/full_scale/mask.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/full_scale/mask.hex	2026-12-22 15:28:29.821864612 +0000
@@ -6,3 +6,5 @@
 ffffffff
 ffffffff
 000007ff
+ffffffff
+ffffffff
diff -ruN a/tests/cases/full_scale_data/expect.hex b/tests/cases/full_scale_data/expect.hex
--- a/tests/cases/full_scale_data/expect.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/full_scale_data/expect.hex	2026-12-22 15:28:30.435231519 +0000
@@ -6,3 +6,5 @@
 300000e7f4
 3400014225
 3800000600
+3c131c1653
+4015090e2a
diff -ruN a/tests/cases/full_scale_data/mask.hex b/tests/cases/full_scale_data/mask.hex
--- a/tests/cases/full_scale_data/mask.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/full_scale_data/mask.hex	2026-12-22 15:28:30.435489061 +0000
@@ -6,3 +6,5 @@
 ffffffff
 ffffffff
 000007ff
+ffffffff
+ffffffff
diff -ruN a/tests/cases/gi_acq/expect.hex b/tests/cases/gi_acq/expect.hex
--- a/tests/cases/gi_acq/expect.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/gi_acq/expect.hex	2026-12-22 15:28:29.901167188 +0000
@@ -6,3 +6,5 @@
 3000000b25
 3400001144
 3800000000
+3c00000000
+4000000000
diff -ruN a/tests/cases/gi_acq/mask.hex b/tests/cases/gi_acq/mask.hex
--- a/tests/cases/gi_acq/mask.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/gi_acq/mask.hex	2026-12-22 15:28:29.901574972 +0000
@@ -6,3 +6,5 @@
 ffffffff
 ffffffff
 000007ff
+ffffffff
+ffffffff
diff -ruN a/tests/cases/gi_branch3/expect.hex b/tests/cases/gi_branch3/expect.hex
--- a/tests/cases/gi_branch3/expect.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/gi_branch3/expect.hex	2026-12-22 15:28:30.372230379 +0000
@@ -6,3 +6,5 @@
 3000000000
 3400001b48
 3800000000
+3c00000000
+4000000000
diff -ruN a/tests/cases/gi_branch3/mask.hex b/tests/cases/gi_branch3/mask.hex
--- a/tests/cases/gi_branch3/mask.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/gi_branch3/mask.hex	2026-12-22 15:28:30.372548164 +0000
@@ -6,3 +6,5 @@
 ffffffff
 ffffffff
 000007ff
+ffffffff
+ffffffff
diff -ruN a/tests/cases/missed_strobe/expect.hex b/tests/cases/missed_strobe/expect.hex
--- a/tests/cases/missed_strobe/expect.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/missed_strobe/expect.hex	2026-12-22 15:28:31.288291820 +0000
@@ -6,3 +6,5 @@
 30000007fd
 34000018a1
 3800000600
+3c00000000
+4000000000
diff -ruN a/tests/cases/missed_strobe/mask.hex b/tests/cases/missed_strobe/mask.hex
--- a/tests/cases/missed_strobe/mask.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/missed_strobe/mask.hex	2026-12-22 15:28:31.288581562 +0000
@@ -6,3 +6,5 @@
 ffffffff
 ffffffff
 000007ff
+ffffffff
+ffffffff
diff -ruN a/tests/cases/prs_freq/expect.hex b/tests/cases/prs_freq/expect.hex
--- a/tests/cases/prs_freq/expect.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/prs_freq/expect.hex	2026-12-22 15:28:30.836789270 +0000
@@ -6,3 +6,5 @@
 3000000000
 34000026d9
 3800000000
+3c00000000
+4000000000
diff -ruN a/tests/cases/prs_freq/mask.hex b/tests/cases/prs_freq/mask.hex
--- a/tests/cases/prs_freq/mask.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/prs_freq/mask.hex	2026-12-22 15:28:30.837078461 +0000
@@ -6,3 +6,5 @@
 ffffffff
 ffffffff
 000007ff
+ffffffff
+ffffffff
diff -ruN a/tests/cases/readout_limit/expect.hex b/tests/cases/readout_limit/expect.hex
--- a/tests/cases/readout_limit/expect.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/readout_limit/expect.hex	2026-12-22 15:28:31.380720978 +0000
@@ -6,3 +6,5 @@
 3000000000
 3400000000
 3800000600
+3c00000000
+4000000000
diff -ruN a/tests/cases/readout_limit/mask.hex b/tests/cases/readout_limit/mask.hex
--- a/tests/cases/readout_limit/mask.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/readout_limit/mask.hex	2026-12-22 15:28:31.380968351 +0000
@@ -6,3 +6,5 @@
 ffffffff
 ffffffff
 000007ff
+ffffffff
+ffffffff
diff -ruN a/tests/cases/window_move/expect.hex b/tests/cases/window_move/expect.hex
--- a/tests/cases/window_move/expect.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/window_move/expect.hex	2026-12-22 15:28:35.003641873 +0000
@@ -6,3 +6,5 @@
 3000000c89
 3400001a00
 3800000600
+3c00000003
+4000000000
diff -ruN a/tests/cases/window_move/mask.hex b/tests/cases/window_move/mask.hex
--- a/tests/cases/window_move/mask.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/window_move/mask.hex	2026-12-22 15:28:35.003883656 +0000
@@ -6,3 +6,5 @@
 ffffffff
 ffffffff
 000007ff
+ffffffff
+ffffffff
diff -ruN a/tests/cases/workload/expect.hex b/tests/cases/workload/expect.hex
--- a/tests/cases/workload/expect.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/workload/expect.hex	2026-12-22 15:28:30.408765126 +0000
@@ -6,3 +6,5 @@
 3000000c05
 3400001c12
 3800000600
+3c00000000
+4000000000
diff -ruN a/tests/cases/workload/mask.hex b/tests/cases/workload/mask.hex
--- a/tests/cases/workload/mask.hex	2026-12-22 11:47:31.000000000 +0000
+++ b/tests/cases/workload/mask.hex	2026-12-22 15:28:30.409003743 +0000
@@ -6,3 +6,5 @@
 ffffffff
 ffffffff
 000007ff
+ffffffff
+ffffffff
