diff -ruN a/tb/dab_sync_tb.sv b/tb/dab_sync_tb.sv
--- a/tb/dab_sync_tb.sv	2026-12-22 11:47:30.000000000 +0000
+++ b/tb/dab_sync_tb.sv	2026-12-22 21:01:47.456415651 +0000
@@ -19,7 +19,7 @@
   localparam int SOFT_DEPTH = 1 << 18;
   localparam int EXPECT_DEPTH = 64;
   localparam int SYMBOL_DEPTH = 256;
-  localparam int ERROR_LIMIT = 40;
+  localparam int CLIP_HISTORY = 256;
   localparam int PRINTED_MISMATCHES = 10;
 
   // register offsets
@@ -35,7 +35,9 @@
   localparam logic [7:0] REG_PRS_CYCLES = 8'h24;
   localparam logic [7:0] REG_PEAK_PWR0 = 8'h28;
   localparam logic [7:0] REG_CARRIERS = 8'h38;
-  localparam logic [31:0] ID_VALUE = 32'hDAB50001;
+  localparam logic [7:0] REG_CLIP01 = 8'h3C;
+  localparam logic [7:0] REG_CLIP23 = 8'h40;
+  localparam logic [31:0] ID_VALUE = 32'hDAB50002;
 
   // STATUS fields
   localparam int STATUS_LOAD_PENDING = 4;
@@ -144,11 +146,13 @@
   string test_name;
   string case_name;
   string case_dir;
+  string case_root;
   string restart_case;
   int unsigned seed;
   int unsigned random_state;
   real period_ns;
   int errors = 0;
+  int error_limit = 40;
   int beat_mismatches = 0;
   longint cycle = 0;
   longint watchdog_limit = 64'h7FFFFFFFFFFFFFFF;
@@ -178,6 +182,11 @@
   logic [99:0] tail_line;
   int drop_branch = -1;
   int drop_slot;
+  int clip_from [4] = '{-1, -1, -1, -1};
+  logic [99:0] clip_lines [int];
+  longint burst_from = 0;
+  longint burst_to = -1;
+  logic [99:0] burst_line;
 
   // sink and scoreboard
   int sink_mode;
@@ -233,12 +242,12 @@
 
   function automatic void report_error(input string message);
     errors++;
-    if (errors <= ERROR_LIMIT)
+    if (errors <= error_limit)
       $display("ERROR cycle %0d: %s", cycle, message);
   endfunction
 
   always @(negedge clk_core) begin
-    if (errors >= ERROR_LIMIT) begin
+    if (errors >= error_limit) begin
       $display("error limit reached");
       finish_bench();
     end
@@ -304,6 +313,20 @@
     {smp3_valid, smp3_i, smp3_q} = line[99:75];
   endtask
 
+  function automatic bit full_scale(input logic [11:0] part);
+    return part === 12'h800 || part === 12'h7FF;
+  endfunction
+
+  // step through the four full-scale codes, one part at a time
+  function automatic logic [24:0] full_scale_field(input int line);
+    case (line % 4)
+      0: return {1'b1, 12'h800, 12'h000};
+      1: return {1'b1, 12'h7FF, 12'h000};
+      2: return {1'b1, 12'h000, 12'h800};
+      default: return {1'b1, 12'h000, 12'h7FF};
+    endcase
+  endfunction
+
   // stream one line of samples a slot
   /* verilator lint_off BLKSEQ */
   always @(negedge clk_core) begin : stream
@@ -315,11 +338,18 @@
         line = tail_line;
       else
         line = '0;
+      for (int b = 0; b < 4; b++)
+        if (clip_from[b] >= 0 && stream_line >= clip_from[b])
+          line[25 * b +: 25] = full_scale_field(stream_line);
+      if (clip_lines.exists(stream_line))
+        line = clip_lines[stream_line];
       if (stream_line == drop_slot && drop_branch >= 0)
         line[25 * drop_branch + 24] = 1'b0;
       drive_samples(line);
       stream_line++;
       stream_next_edge += longint'(SLOT_CYCLES);
+    end else if (cycle + 1 >= burst_from && cycle + 1 <= burst_to) begin
+      drive_samples(burst_line);
     end else begin
       smp0_valid = 1'b0;
       smp1_valid = 1'b0;
@@ -433,6 +463,59 @@
   end
   /* verilator lint_on BLKSEQ */
 
+  // Follow the clip counts from the pins. A sample taken at edge n counts at
+  // edge n + 2, and the core domain is in reset from the second edge that
+  // samples rst_core_n low to the second that samples it high, which clears
+  // the pipeline and holds it through that last edge.
+  logic [1:0] clip_reset_sync = 2'b00;
+  logic [3:0] clip_taken_ref = 4'b0;
+  logic [3:0] clip_strobe_ref = 4'b0;
+  logic [3:0][15:0] clip_count_ref = '0;
+  logic [63:0] clip_history [0:CLIP_HISTORY-1];
+
+  /* verilator lint_off BLKSEQ */
+  always @(posedge clk_core) begin : clip_reference
+    logic [3:0] taken;
+    taken[0] = smp0_valid === 1'b1 && (full_scale(smp0_i) || full_scale(smp0_q));
+    taken[1] = smp1_valid === 1'b1 && (full_scale(smp1_i) || full_scale(smp1_q));
+    taken[2] = smp2_valid === 1'b1 && (full_scale(smp2_i) || full_scale(smp2_q));
+    taken[3] = smp3_valid === 1'b1 && (full_scale(smp3_i) || full_scale(smp3_q));
+    if (clip_reset_sync[1] === 1'b1) begin
+      for (int b = 0; b < 4; b++)
+        clip_count_ref[b] = clip_count_ref[b] + 16'(clip_strobe_ref[b]);
+      clip_strobe_ref = clip_taken_ref;
+      clip_taken_ref = taken;
+    end
+    clip_reset_sync = {clip_reset_sync[0], rst_core_n === 1'b1};
+    if (clip_reset_sync[1] !== 1'b1) begin
+      clip_taken_ref = 4'b0;
+      clip_strobe_ref = 4'b0;
+      clip_count_ref = '0;
+    end
+    clip_history[int'((cycle + 1) % CLIP_HISTORY)] = clip_count_ref;
+  end
+  /* verilator lint_on BLKSEQ */
+
+  // register value that a read sampled at an edge must return
+  function automatic logic [31:0] clip_expected(input logic [7:0] address, input longint sample_edge);
+    logic [63:0] counts;
+    counts = clip_history[int'((sample_edge - 1) % CLIP_HISTORY)];
+    return address[7:2] == REG_CLIP01[7:2] ? counts[31:0] : counts[63:32];
+  endfunction
+
+  function automatic bit clip_address(input logic [7:0] address);
+    return address[7:2] == REG_CLIP01[7:2] || address[7:2] == REG_CLIP23[7:2];
+  endfunction
+
+  function automatic void check_clip_read(input logic [7:0] address, input logic [31:0] data,
+                                          input longint sample_edge);
+    if (cycle - sample_edge >= CLIP_HISTORY - 4)
+      report_error($sformatf("read of 0x%02h sampled at edge %0d is too old to check", address, sample_edge));
+    else
+      check_value($sformatf("0x%02h sampled at edge %0d against the samples at the pins", address, sample_edge), data,
+                  clip_expected(address, sample_edge), 32'hFFFFFFFF);
+  endfunction
+
   // Check every output of a domain at its reset value from the edge at which
   // the domain enters reset up to the first edge after R.
   always @(negedge clk_core) begin
@@ -702,6 +785,8 @@
     response = read_response;
     read_request = 1'b0;
     wait (!read_done);
+    if (clip_address(address) && response === 2'b00)
+      check_clip_read(address, data, read_sample_edge);
   endtask
 
   task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
@@ -907,13 +992,20 @@
     return -1;
   endfunction
 
-  // Reset both domains at the start. The pins are low from time zero, so
-  // both domains are in reset from the second edge of their clocks.
+  // Reset both domains at the start. The pins are high for the first two
+  // AXI edges and then fall, so that each synchronized reset falls at a clock
+  // edge. From a random power-up state a synchronized reset can start low,
+  // and a two-state simulator then never applies the asynchronous reset of a
+  // register whose clock gate is closed.
   task automatic reset_both();
+    rst_core_n = 1'b1;
+    rst_axi_n = 1'b1;
+    repeat (2) @(posedge clk_axi);
+    axi_point();
     rst_core_n = 1'b0;
     rst_axi_n = 1'b0;
-    core_reset_from = 2;
-    axi_quiet_from = 3;
+    core_reset_from = cycle + 2;
+    axi_quiet_from = cycle + 3;
     axi_quiet_to = 64'h7FFFFFFFFFFFFFFF;
     core_reset_to = 64'h7FFFFFFFFFFFFFFF;
     repeat (8) axi_point();
@@ -1133,6 +1225,7 @@
     int fewest;
     run_case();
     measure_prs();
+    check_clip_interval();
     wait_case_done();
     check_expect_regs();
     check_symbol_beats(-1);
@@ -1362,6 +1455,8 @@
     expect_reg("NULL after the AXI reset", REG_NULL, 32'h4);
     expect_reg("COMMIT after the AXI reset", REG_COMMIT, 32'h0);
     expect_reg("STATUS after the AXI reset", REG_STATUS, 32'h4, (32'h1 << STATUS_LOAD_PENDING) | 32'hE);
+    read_reg(REG_CLIP01, status);
+    read_reg(REG_CLIP23, status);
 
     // check the acquisition before the core reset
     wait_beat(symbol, first + 800, watchdog_limit);
@@ -1392,9 +1487,11 @@
     for (int b = 0; b < 4; b++)
       expect_reg($sformatf("PEAK_PWR%0d during the core reset", b), REG_PEAK_PWR0 + 8'(4 * b), 32'h0);
     expect_reg("CARRIERS during the core reset", REG_CARRIERS, 32'h0);
+    expect_reg("CLIP01 during the core reset", REG_CLIP01, 32'h0);
+    expect_reg("CLIP23 during the core reset", REG_CLIP23, 32'h0);
 
     // write the next case during the core reset
-    case_dir = {"tests/cases/", restart_case};
+    case_dir = {case_root, "/", restart_case};
     load_case();
     watchdog_limit = cycle + longint'(SLOT_CYCLES) * (longint'(sample_count) + 3000);
     axi_write(REG_CTRL, config_ctrl, 4'hF, response);
@@ -1429,11 +1526,68 @@
     check_symbol_beats(-1);
   endtask
 
+  // count the case's clipped samples of two branches taken at edges in (first, last]
+  function automatic logic [31:0] case_clips(input int low_branch, input longint first_edge, input longint last_edge);
+    logic [15:0] counts [2];
+    logic [24:0] field;
+    longint edge_number;
+    counts[0] = 16'h0;
+    counts[1] = 16'h0;
+    for (int line = 0; line < sample_count; line++) begin
+      edge_number = line_edge(line);
+      if (edge_number <= first_edge || edge_number > last_edge)
+        continue;
+      for (int k = 0; k < 2; k++) begin
+        field = sample_mem[line][25 * (low_branch + k) +: 25];
+        if (field[24] === 1'b1 && (full_scale(field[23:12]) || full_scale(field[11:0])))
+          counts[k]++;
+      end
+    end
+    return {counts[1], counts[0]};
+  endfunction
+
+  // Read both clip registers twice while the case streams, and check each
+  // difference against the clipped samples of the case taken in between. A
+  // read sampled at edge E holds the samples taken up to edge E - 3.
+  task automatic check_clip_interval();
+    logic [31:0] first [2];
+    logic [31:0] last [2];
+    longint first_edge [2];
+    longint last_edge [2];
+    logic [31:0] difference;
+    logic [31:0] expected;
+    int first_line;
+    int last_line;
+    first_line = sample_count / 3 > stream_line + 2 ? sample_count / 3 : stream_line + 2;
+    last_line = 2 * sample_count / 3 > first_line + 100 ? 2 * sample_count / 3 : first_line + 100;
+    if (last_line >= sample_count - 2) begin
+      report_error($sformatf("line %0d is too late for the clip interval in a case of %0d lines", last_line, sample_count));
+      return;
+    end
+    wait_slot(first_line);
+    for (int r = 0; r < 2; r++) begin
+      read_reg(r == 0 ? REG_CLIP01 : REG_CLIP23, first[r]);
+      first_edge[r] = read_sample_edge;
+    end
+    wait_slot(last_line);
+    for (int r = 0; r < 2; r++) begin
+      read_reg(r == 0 ? REG_CLIP01 : REG_CLIP23, last[r]);
+      last_edge[r] = read_sample_edge;
+      difference = {last[r][31:16] - first[r][31:16], last[r][15:0] - first[r][15:0]};
+      expected = case_clips(2 * r, first_edge[r] - 3, last_edge[r] - 3);
+      $display("clip counts of branches %0d and %0d from edge %0d to %0d: 0x%08h to 0x%08h, difference 0x%08h, case 0x%08h",
+               2 * r, 2 * r + 1, first_edge[r], last_edge[r], first[r], last[r], difference, expected);
+      check_value($sformatf("difference of two reads of 0x%02h in the case", r == 0 ? REG_CLIP01 : REG_CLIP23), difference,
+                  expected, 32'hFFFFFFFF);
+    end
+  endtask
+
   // run a case with sb_ready high
   task automatic test_case_only();
     run_case();
     if (case_drops_strobe())
       check_missed();
+    check_clip_interval();
     wait_case_done();
     check_expect_regs();
     check_symbol_beats(-1);
@@ -1543,9 +1697,9 @@
     rw_reset[1] = 32'h0;
     rw_reset[2] = 32'h8;
     rw_reset[3] = 32'h4;
-    unmapped[0] = 8'h3C;
-    unmapped[1] = 8'h40;
-    unmapped[2] = 8'h44;
+    unmapped[0] = 8'h44;
+    unmapped[1] = 8'h47;
+    unmapped[2] = 8'h48;
     unmapped[3] = 8'h7C;
     unmapped[4] = 8'hC4;
     unmapped[5] = 8'hFC;
@@ -1563,6 +1717,8 @@
     for (int b = 0; b < 4; b++)
       expect_reg($sformatf("PEAK_PWR%0d", b), REG_PEAK_PWR0 + 8'(4 * b), 32'h0);
     expect_reg("CARRIERS", REG_CARRIERS, 32'h0);
+    expect_reg("CLIP01", REG_CLIP01, 32'h0);
+    expect_reg("CLIP23", REG_CLIP23, 32'h0);
 
     // check read-write registers and byte strobes
     $display("cycle %0d: checking read-write registers", cycle);
@@ -1588,7 +1744,7 @@
     $display("cycle %0d: checking read-only registers", cycle);
     write_reg(REG_ID, 32'h0);
     expect_reg("ID after a write", REG_ID, ID_VALUE);
-    for (int offset = 'h1C; offset <= 'h38; offset += 4) begin
+    for (int offset = 'h1C; offset <= 'h40; offset += 4) begin
       write_reg(8'(offset), 32'hFFFFFFFF);
       expect_reg($sformatf("0x%02h after a write", offset), 8'(offset), 32'h0);
     end
@@ -1696,6 +1852,317 @@
     write_reg(REG_COMMIT, 32'h1);
     wait_load_done(4);
     expect_reg("STATUS.state after run cleared", REG_STATUS, 32'h0, 32'hE);
+
+    check_clip_counts();
+  endtask
+
+  // take edge of a stream line
+  function automatic longint line_edge(input int line);
+    return stream_base + longint'(SLOT_CYCLES) * longint'(line);
+  endfunction
+
+  // one line with every strobe, zero samples and the given fields
+  function automatic logic [99:0] clip_line(input logic [24:0] field0, input logic [24:0] field1,
+                                             input logic [24:0] field2, input logic [24:0] field3);
+    return {field3, field2, field1, field0};
+  endfunction
+
+  // Chosen clipped samples in IDLE and in SEARCH with three branches
+  // disabled, a read at each side of the edge at which a count advances,
+  // counts past 49,152, writes to both registers, and each reset alone with
+  // samples at full scale on every slot.
+  task automatic check_clip_counts();
+    localparam logic [24:0] ZERO = {1'b1, 24'h0};
+    int base;
+    int parity;
+    int line;
+    longint target;
+    logic [31:0] earlier;
+    logic [31:0] clip01;
+    logic [31:0] clip23;
+    logic [7:0] address;
+    $display("cycle %0d: checking the clip counts in IDLE", cycle);
+    expect_reg("CLIP01 before any clipped sample", REG_CLIP01, 32'h0);
+    expect_reg("CLIP23 before any clipped sample", REG_CLIP23, 32'h0);
+
+    // place a few clipped samples, near misses and a clipped sample without
+    // its strobe; the stream leaves each line at the pins between strobes
+    base = stream_line + 4;
+    clip_lines[base] = clip_line({1'b1, 12'h800, 12'h000}, ZERO, ZERO, ZERO);
+    clip_lines[base + 1] = clip_line(ZERO, ZERO, {1'b1, 12'h000, 12'h800}, ZERO);
+    clip_lines[base + 2] = clip_line(ZERO, {1'b1, 12'h000, 12'h7FF}, ZERO, ZERO);
+    clip_lines[base + 3] = clip_line(ZERO, {1'b1, 12'h7FF, 12'h800}, ZERO, ZERO);
+    clip_lines[base + 4] = clip_line(ZERO, ZERO, ZERO, {1'b1, 12'h7FF, 12'h001});
+    clip_lines[base + 5] = clip_line(ZERO, ZERO, {1'b1, 12'h123, 12'h800}, ZERO);
+    clip_lines[base + 6] = clip_line({1'b1, 12'h7FE, 12'h801}, {1'b1, 12'h801, 12'h7FE}, {1'b1, 12'hFFF, 12'h001},
+                                     {1'b1, 12'h7FE, 12'h801});
+    clip_lines[base + 7] = clip_line({1'b1, 12'h001, 12'hFFF}, {1'b0, 12'h800, 12'h7FF}, ZERO,
+                                     {1'b0, 12'h7FF, 12'h7FF});
+    clip_lines[base + 8] = clip_line({1'b1, 12'h7FF, 12'h7FF}, ZERO, {1'b1, 12'h800, 12'h000}, ZERO);
+
+    // add two more strobes inside one slot, both clipped on branch 0
+    burst_line = clip_line({1'b1, 12'h000, 12'h800}, ZERO, ZERO, ZERO);
+    burst_from = line_edge(base + 8) + 20;
+    burst_to = burst_from + 1;
+    wait_slot(base + 2);
+    read_reg(REG_CLIP01, clip01);
+    read_reg(REG_CLIP23, clip23);
+    wait_slot(base + 10);
+    expect_reg("CLIP01 after the chosen samples in IDLE", REG_CLIP01, 32'h0002_0004);
+    expect_reg("CLIP23 after the chosen samples in IDLE", REG_CLIP23, 32'h0001_0003);
+    clip_lines.delete();
+
+    // read at the edge at which a count advances and one edge later
+    $display("cycle %0d: checking reads that meet a count as it advances", cycle);
+    for (int trial = 0; trial < 4; trial++) begin
+      address = trial % 2 == 0 ? REG_CLIP01 : REG_CLIP23;
+      read_reg(address, earlier);
+      axi_point();
+      parity = int'((cycle + 1) % 2);
+      line = stream_line + 2;
+      if ((line_edge(line) + 2 + longint'(trial / 2)) % 2 != longint'(parity))
+        line++;
+      target = line_edge(line) + 2 + longint'(trial / 2);
+      clip_lines[line] = clip_line(full_scale_field(trial), full_scale_field(trial + 1), full_scale_field(trial + 2),
+                                   full_scale_field(trial + 3));
+      wait_point_before(target - 2);
+      read_reg(address, clip01);
+      if (read_sample_edge != target)
+        report_error($sformatf("bench read sampled at edge %0d, planned %0d", read_sample_edge, target));
+      check_value($sformatf("0x%02h read %0d edges after a clipped sample is taken", address, target - line_edge(line)),
+                  clip01, trial / 2 == 0 ? earlier : earlier + 32'h0001_0001, 32'hFFFFFFFF);
+      wait_slot(line + 1);
+      clip_lines.delete();
+      expect_reg($sformatf("0x%02h after the sample that met a read", address), address, earlier + 32'h0001_0001);
+    end
+
+    // take every count past 49,152
+    clip_long_burst();
+
+    // write both registers, which must keep their counts
+    $display("cycle %0d: checking writes to the clip counts", cycle);
+    read_reg(REG_CLIP01, clip01);
+    read_reg(REG_CLIP23, clip23);
+    write_reg(REG_CLIP01, 32'h0);
+    write_reg(REG_CLIP23, 32'hFFFFFFFF);
+    write_reg(REG_CLIP01, 32'h12345678, 4'h3);
+    write_reg(REG_CLIP23, 32'h0, 4'hC);
+    expect_reg("CLIP01 after writes", REG_CLIP01, clip01);
+    expect_reg("CLIP23 after writes", REG_CLIP23, clip23);
+
+    // run with branch 0 alone enabled, the others still counted
+    $display("cycle %0d: checking the clip counts with branches 1 to 3 disabled", cycle);
+    write_reg(REG_CTRL, 32'h11);
+    write_reg(REG_COMMIT, 32'h1);
+    wait_load_done(4);
+    expect_reg("STATUS.state with branch 0 alone", REG_STATUS, 32'h2, 32'hE);
+    base = stream_line + 2;
+    for (int n = 0; n < 5; n++)
+      clip_lines[base + n] = clip_line(full_scale_field(n), full_scale_field(n + 1), full_scale_field(n + 2),
+                                       full_scale_field(n + 3));
+    wait_slot(base + 6);
+    clip_lines.delete();
+    expect_reg("CLIP01 with branch 1 disabled", REG_CLIP01, clip01 + 32'h0005_0005);
+    expect_reg("CLIP23 with branches 2 and 3 disabled", REG_CLIP23, clip23 + 32'h0005_0005);
+
+    // clip every line from here on, one part at a time
+    for (int b = 0; b < 4; b++)
+      clip_from[b] = stream_line + 1;
+    wait_slot(stream_line + 2);
+    for (int r = 0; r < 2; r++)
+      clip_reset_axi(r == 0 ? REG_CLIP01 : REG_CLIP23);
+    for (int r = 0; r < 2; r++)
+      clip_reset_core(r == 0 ? REG_CLIP01 : REG_CLIP23, r);
+    for (int b = 0; b < 4; b++)
+      clip_from[b] = -1;
+    stream_on = 1'b0;
+  endtask
+
+  // Strobe clipped samples on every branch at every edge between the
+  // stream's own strobes, so that bits 14 and 15 of each count rise within a
+  // short run. Each extra strobe in a slot counts, and the zero samples of
+  // the stream's strobes must not.
+  task automatic clip_long_burst();
+    localparam int SEGMENT_EDGES = 4096;
+    localparam int SEGMENTS = 13;
+    logic [31:0] start [2];
+    logic [31:0] data;
+    logic [15:0] added;
+    logic [31:0] expected [2];
+    longint slot_edges;
+    read_reg(REG_CLIP01, start[0]);
+    read_reg(REG_CLIP23, start[1]);
+    @(negedge clk_core);
+    burst_line = clip_line(full_scale_field(0), full_scale_field(1), full_scale_field(2), full_scale_field(3));
+    burst_from = cycle + 2;
+    burst_to = burst_from + longint'(SEGMENT_EDGES * SEGMENTS) - 1;
+    $display("cycle %0d: clipped samples on every branch at edges %0d to %0d", cycle, burst_from, burst_to);
+
+    // read both counts near the end of each segment, then step the codes
+    for (int s = 1; s <= SEGMENTS; s++) begin
+      skip_cycles(int'(burst_from + longint'(SEGMENT_EDGES * s) - 48 - cycle));
+      read_reg(REG_CLIP01, data);
+      $display("cycle %0d: CLIP01 = 0x%08h sampled at edge %0d", cycle, data, read_sample_edge);
+      read_reg(REG_CLIP23, data);
+      $display("cycle %0d: CLIP23 = 0x%08h sampled at edge %0d", cycle, data, read_sample_edge);
+      burst_line = clip_line(full_scale_field(s), full_scale_field(s + 1), full_scale_field(s + 2),
+                             full_scale_field(s + 3));
+    end
+    while (cycle <= burst_to)
+      @(negedge clk_core);
+
+    // count every burst edge but the stream's
+    slot_edges = (burst_to - stream_base) / longint'(SLOT_CYCLES)
+                 - (burst_from - 1 - stream_base) / longint'(SLOT_CYCLES);
+    added = 16'(burst_to - burst_from + 1 - slot_edges);
+    for (int r = 0; r < 2; r++) begin
+      expected[r] = {start[r][31:16] + added, start[r][15:0] + added};
+      if (expected[r][31:30] != 2'b11 || expected[r][15:14] != 2'b11)
+        report_error($sformatf("burst of %0d clipped samples leaves 0x%08h, short of bits 14 and 15", added,
+                               expected[r]));
+    end
+    expect_reg($sformatf("CLIP01 after %0d clipped samples", added), REG_CLIP01, expected[0]);
+    expect_reg($sformatf("CLIP23 after %0d clipped samples", added), REG_CLIP23, expected[1]);
+  endtask
+
+  // Reset the AXI domain alone while clipped samples arrive, with a read of
+  // one clip register held through the reset, which completes its handshake
+  // at the second edge after R.
+  task automatic clip_reset_axi(input logic [7:0] address);
+    logic [31:0] earlier;
+    longint sample_edge;
+    read_reg(address, earlier);
+    axi_point();
+    rst_axi_n = 1'b0;
+    axi_quiet_from = cycle + 3;
+    axi_quiet_to = 64'h7FFFFFFFFFFFFFFF;
+    $display("cycle %0d: rst_axi_n low with every sample clipped, 0x%02h at 0x%08h", cycle, address, earlier);
+    axi_point();
+    axi_point();
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b1;
+    repeat (64) axi_point();
+
+    // release and expect the read in the first cycle after R
+    rst_axi_n = 1'b1;
+    axi_quiet_to = cycle + 4;
+    axi_point();
+    axi_point();
+    axi_point();
+    axi_point();
+    s_axi_arvalid = 1'b0;
+    axi_point();
+    sample_edge = cycle - 1;
+    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00) begin
+      report_error($sformatf("read of 0x%02h in the first cycle after the AXI reset: rvalid %b rresp %b", address,
+                             s_axi_rvalid, s_axi_rresp));
+    end else begin
+      check_clip_read(address, s_axi_rdata, sample_edge);
+      if (s_axi_rdata[15:0] - earlier[15:0] < 16'd2 || s_axi_rdata[31:16] - earlier[31:16] < 16'd2)
+        report_error($sformatf("0x%02h went from 0x%08h to 0x%08h over an AXI reset of 128 cycles", address, earlier,
+                               s_axi_rdata));
+    end
+    axi_point();
+    s_axi_rready = 1'b0;
+    s_axi_araddr = 8'h00;
+  endtask
+
+  // Reset the core alone while clipped samples arrive, strobe clipped samples
+  // at every edge up to R, then restart the stream at the first edge after R
+  // and read one clip register in the first cycle after R. The release moves
+  // by `shift` edges, so that the read samples at R + 3 or R + 4.
+  task automatic clip_reset_core(input logic [7:0] address, input int shift);
+    logic [31:0] data;
+    longint low_edge;
+    longint release_edge;
+    read_reg(REG_CLIP01, data);
+    read_reg(REG_CLIP23, data);
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    low_edge = cycle + 1;
+    core_reset_from = low_edge + 1;
+    core_reset_to = 64'h7FFFFFFFFFFFFFFF;
+    $display("cycle %0d: rst_core_n low with every sample clipped, first sampled at edge %0d", cycle, low_edge);
+    wait_cycles(3);
+    while (cycle < low_edge + 2 * SLOT_CYCLES) begin
+      expect_reg("CLIP01 during the core reset", REG_CLIP01, 32'h0);
+      expect_reg("CLIP23 during the core reset", REG_CLIP23, 32'h0);
+    end
+
+    // plan the release four edges ahead, with strobes on the last edges in reset
+    @(negedge clk_core);
+    release_edge = cycle + 6 + longint'(shift);
+    stream_on = 1'b0;
+    burst_line = clip_line(full_scale_field(0), full_scale_field(1), full_scale_field(2), full_scale_field(3));
+    burst_from = release_edge - 3;
+    burst_to = release_edge;
+    for (int b = 0; b < 4; b++)
+      clip_from[b] = 0;
+    start_stream(release_edge + 1);
+    while (cycle < release_edge - 2)
+      @(negedge clk_core);
+    rst_core_n = 1'b1;
+    core_reset_to = release_edge;
+    $display("cycle %0d: rst_core_n high, R at edge %0d", cycle, release_edge);
+    wait_cycles(2);
+    read_reg(address, data);
+    $display("0x%02h = 0x%08h sampled at edge %0d, R + %0d", address, data, read_sample_edge,
+             read_sample_edge - release_edge);
+    check_value($sformatf("0x%02h read in the first cycle after the core reset", address), data,
+                read_sample_edge >= release_edge + 4 ? 32'h0001_0001 : 32'h0, 32'hFFFFFFFF);
+    expect_reg("CLIP01 after the first sample after the core reset", REG_CLIP01, 32'h0001_0001);
+    expect_reg("CLIP23 after the first sample after the core reset", REG_CLIP23, 32'h0001_0001);
+    while (cycle < line_edge(2) + 8)
+      @(negedge clk_core);
+    expect_reg("CLIP01 three samples after the core reset", REG_CLIP01, 32'h0003_0003);
+    expect_reg("CLIP23 three samples after the core reset", REG_CLIP23, 32'h0003_0003);
+  endtask
+
+  // Clip every sample of every branch past the wrap of its count. Branch b
+  // starts 300 lines after branch b - 1, so the four counts wrap apart, and
+  // each read is checked against the lines clipped up to its edge.
+  task automatic test_clip_wrap();
+    localparam int LAST_LINE = 66800;
+    longint taken;
+    logic [15:0] expected;
+    logic [31:0] data;
+    int point;
+    axi_strict = 1'b1;
+    watchdog_limit = cycle + longint'(SLOT_CYCLES) * longint'(LAST_LINE + 100);
+    sample_count = 0;
+    tail_line = '0;
+    for (int b = 0; b < 4; b++) begin
+      tail_line[25 * b + 24] = 1'b1;
+      clip_from[b] = 1 + 300 * b;
+    end
+    stream_tail = 1'b1;
+    axi_point();
+    start_stream(cycle + 2);
+    $display("cycle %0d: every branch clipped from line %0d on, 300 lines apart", cycle, clip_from[0]);
+    point = 0;
+    while (point < LAST_LINE) begin
+      if (point < 65536 - 4096)
+        point += 4096;
+      else if (point < 65536 + 1200)
+        point += 100;
+      else
+        point = LAST_LINE;
+      wait_slot(point);
+      for (int r = 0; r < 2; r++) begin
+        read_reg(r == 0 ? REG_CLIP01 : REG_CLIP23, data);
+        taken = (read_sample_edge - 3 - stream_base) / longint'(SLOT_CYCLES) + 1;
+        for (int k = 0; k < 2; k++) begin
+          expected = taken > longint'(clip_from[2 * r + k]) ? 16'(taken - longint'(clip_from[2 * r + k])) : 16'h0;
+          if (data[16 * k +: 16] !== expected)
+            report_error($sformatf("clip count of branch %0d at line %0d: read %0d, expected %0d", 2 * r + k, point,
+                                   data[16 * k +: 16], expected));
+        end
+        if (point % 4096 == 0 || point == LAST_LINE)
+          $display("cycle %0d: line %0d, 0x%02h = 0x%08h", cycle, point, r == 0 ? REG_CLIP01 : REG_CLIP23, data);
+      end
+    end
+    stream_on = 1'b0;
   endtask
 
   // write over AXI on scan_clk, with every channel ready at once
@@ -1844,6 +2311,10 @@
     tail_line = '0;
     drop_branch = -1;
     drop_slot = -1;
+    for (int b = 0; b < 4; b++)
+      clip_from[b] = -1;
+    burst_from = 0;
+    burst_to = -1;
     sink_mode = SINK_HIGH;
     sink_checks = 1'b0;
     sink_hold = 1'b0;
@@ -1881,6 +2352,8 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if ($value$plusargs("error_limit=%d", error_limit))
+      $display("note: error limit %0d", error_limit);
     random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
     if (random_state == 0)
       random_state = 1;
@@ -1893,7 +2366,10 @@
       restart_case = "gi_acq";
     if ($value$plusargs("case=%s", case_name))
       $display("note: case %s chosen by plusarg", case_name);
-    case_dir = {"tests/cases/", case_name};
+    // a patched copy of the tree keeps its cases below the build folder
+    if (!$value$plusargs("case_root=%s", case_root))
+      case_root = "tests/cases";
+    case_dir = {case_root, "/", case_name};
     if ($value$plusargs("case_dir=%s", case_dir))
       $display("note: vectors read from %s", case_dir);
     $display("test %s, seed %0d, clk_core period %f ns", test_name, seed, period_ns);
@@ -1906,6 +2382,7 @@
       "resets": test_resets();
       "axi_regs": test_axi_regs();
       "scan_mode": test_scan_mode();
+      "clip_wrap": test_clip_wrap();
       "freq_offset", "gi_acq", "gi_branch3", "full_scale", "missed_strobe", "window_move", "prs_freq",
       "readout_limit":
         test_case_only();
