diff -ruN a/rtl/top/clip_counts.sv b/rtl/top/clip_counts.sv
--- a/rtl/top/clip_counts.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/top/clip_counts.sv	2026-12-22 07:22:14.567011548 +0000
@@ -0,0 +1,29 @@
+// Clip counters
+
+module clip_counts (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // clip strobes from the sample ports
+  input  logic [3:0]  strobe,
+
+  // register fields
+  output logic [15:0] count [4]
+);
+
+  // advance each branch's count, wrapping at 16 bits
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int b = 0; b < 4; b++) begin
+        count[b] <= '0;
+      end
+    end else begin
+      for (int b = 0; b < 4; b++) begin
+        if (strobe[b]) begin
+          count[b] <= count[b] + 16'd1;
+        end
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/config_regs.sv b/rtl/top/config_regs.sv
--- a/rtl/top/config_regs.sv	2026-12-22 07:20:45.160901597 +0000
+++ b/rtl/top/config_regs.sv	2026-12-22 07:23:22.588862582 +0000
@@ -28,6 +28,7 @@
   input  logic [15:0]        prs_cycles,
   input  logic [31:0]        peak_pwr [4],
   input  logic [10:0]        carriers,
+  input  logic [15:0]        clip_count [4],
 
   // status clear request to the core
   output logic               clear_toggle,
@@ -59,8 +60,11 @@
   localparam logic [5:0] WORD_PEAK_PWR2  = 6'd12;
   localparam logic [5:0] WORD_PEAK_PWR3  = 6'd13;
   localparam logic [5:0] WORD_CARRIERS   = 6'd14;
+  localparam logic [5:0] WORD_CLIP01     = 6'd15;
+  localparam logic [5:0] WORD_CLIP23     = 6'd16;
 
-  localparam logic [31:0] BLOCK_ID = 32'hDAB5_0001;
+  localparam logic [23:0] BLOCK_CODE = 24'hDAB500;
+  localparam logic [7:0]  REVISION   = 8'h02;
 
   // reset values of the configuration fields
   localparam logic        RESET_RUN    = 1'b0;
@@ -101,8 +105,8 @@
   logic        pending_now;
   logic        shadow_load;
 
-  assign write_mapped = write_word <= WORD_CARRIERS;
-  assign read_mapped  = read_word <= WORD_CARRIERS;
+  assign write_mapped = write_word <= WORD_CLIP23;
+  assign read_mapped  = read_word <= WORD_CLIP23;
 
   assign commit_write = write_enable & (write_word == WORD_COMMIT) & write_strobe[0] & write_data[0];
   assign status_write = write_enable & (write_word == WORD_STATUS);
@@ -228,7 +232,7 @@
   always_comb begin
     read_data = '0;
     case (read_word)
-      WORD_ID:         read_data = BLOCK_ID;
+      WORD_ID:         read_data = {BLOCK_CODE, REVISION};
       WORD_CTRL:       read_data = {22'd0, host_track, host_acq_gi, host_mask, 3'd0, host_run};
       WORD_FREQ:       read_data = {8'd0, host_freq};
       WORD_SOFT:       read_data = {27'd0, host_shift};
@@ -243,6 +247,8 @@
       WORD_PEAK_PWR2:  read_data = peak_pwr[2];
       WORD_PEAK_PWR3:  read_data = peak_pwr[3];
       WORD_CARRIERS:   read_data = {21'd0, carriers};
+      WORD_CLIP01:     read_data = {clip_count[1], clip_count[0]};
+      WORD_CLIP23:     read_data = {clip_count[3], clip_count[2]};
       default:         read_data = '0;
     endcase
   end
diff -ruN a/rtl/top/dab_sync.sv b/rtl/top/dab_sync.sv
--- a/rtl/top/dab_sync.sv	2026-12-22 07:20:45.160976367 +0000
+++ b/rtl/top/dab_sync.sv	2026-12-22 07:22:14.534122332 +0000
@@ -137,6 +137,8 @@
   logic [3:0]         missed;
   logic [31:0]        peak_pwr [4];
   logic [10:0]        carriers;
+  logic [3:0]         clip_strobe;
+  logic [15:0]        clip_count [4];
 
   // register access
   logic        write_enable;
@@ -169,14 +171,15 @@
   assign pin_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
 
   sample_ports u_sample_ports (
-    .clk       (core_clock),
-    .rst_n     (core_reset_n),
-    .pin_i     (pin_i),
-    .pin_q     (pin_q),
-    .pin_valid (pin_valid),
-    .smp_i     (smp_i),
-    .smp_q     (smp_q),
-    .smp_valid (smp_valid)
+    .clk         (core_clock),
+    .rst_n       (core_reset_n),
+    .pin_i       (pin_i),
+    .pin_q       (pin_q),
+    .pin_valid   (pin_valid),
+    .clip_strobe (clip_strobe),
+    .smp_i       (smp_i),
+    .smp_q       (smp_q),
+    .smp_valid   (smp_valid)
   );
 
   // branch partitions
@@ -505,6 +508,7 @@
     .prs_cycles     (prs_cycles),
     .peak_pwr       (peak_pwr),
     .carriers       (carriers),
+    .clip_count     (clip_count),
     .clear_toggle   (clear_toggle),
     .clear_bits     (clear_bits),
     .shadow_load_ok (shadow_load_ok),
@@ -533,6 +537,14 @@
     .peak_pwr     (peak_pwr)
   );
 
+  // count clipped samples per branch
+  clip_counts u_clip_counts (
+    .clk    (core_clock),
+    .rst_n  (core_reset_n),
+    .strobe (clip_strobe),
+    .count  (clip_count)
+  );
+
   // Chains are stitched after placement, so the scan output is tied low here.
   assign scan_out = '0;
 
diff -ruN a/rtl/top/sample_ports.sv b/rtl/top/sample_ports.sv
--- a/rtl/top/sample_ports.sv	2026-12-22 07:20:45.161244741 +0000
+++ b/rtl/top/sample_ports.sv	2026-12-22 07:21:37.855013281 +0000
@@ -9,6 +9,9 @@
   input  logic [11:0] pin_q [4],
   input  logic [3:0]  pin_valid,
 
+  // clip strobes to the counters
+  output logic [3:0]  clip_strobe,
+
   // feed of the partition pins
   output logic [11:0] smp_i [4],
   output logic [11:0] smp_q [4],
@@ -42,4 +45,17 @@
     end
   end
 
+  // flag a valid sample at either full-scale code
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_strobe <= '0;
+    end else begin
+      for (int b = 0; b < 4; b++) begin
+        clip_strobe[b] <= port_valid[b] &
+                          (port_i[b] == 12'h800 | port_i[b] == 12'h7FF |
+                           port_q[b] == 12'h800 | port_q[b] == 12'h7FF);
+      end
+    end
+  end
+
 endmodule
