// Transform engine testbench

module fft_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_VECTORS = 16;
  localparam int WORDS = 1024;
  localparam int TIMEOUT_CYCLES = 40000;
  localparam int WATCHDOG_CYCLES = 3000000;

  // A phase reference runs two transforms, the product pass (2 x 1,536 + 512
  // cycles), the first-path scan of 512 taps and the copy of 128 taps within
  // the 28,728 cycles of a guard interval, which leaves 12,252 cycles for
  // each transform.
  localparam int CYCLE_LIMIT = 12252;

  localparam realtime HALF_PERIOD = 4.283ns;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // hold the vectors of the reference model
  logic [7:0]  count_mem [1];
  logic [63:0] input_mem [MAX_VECTORS * WORDS];
  logic [63:0] forward_mem [MAX_VECTORS * WORDS];
  logic [63:0] inverse_mem [MAX_VECTORS * WORDS];
  logic [63:0] roundtrip_mem [MAX_VECTORS * WORDS];
  logic [42:0] peak_mem [2 * MAX_VECTORS];

  // drive both units' banks from the testbench while the engines are idle
  logic        start;
  logic        inverse;
  logic [1:0]  abort;
  logic [1:0]  tb_cs;
  logic [1:0]  tb_we;
  logic [8:0]  tb_addr [2];
  logic [63:0] tb_wdata [2];

  // collect what each unit shows
  logic [1:0]  unit_busy;
  logic [1:0]  unit_done;
  logic [1:0]  unit_stray;
  logic [1:0]  unit_access;
  logic [1:0]  unit_write;
  logic [10:0] unit_peak_pos [2];
  logic [31:0] unit_peak_pwr [2];
  logic [63:0] unit_rdata [2][2];

  logic out_of_reset;
  int errors;
  int stray_errors;
  int cycle;

  always @(posedge clk) cycle <= cycle + 1;

  // place two engines side by side, each on its own pair of banks
  for (genvar e = 0; e < 2; e++) begin : g_unit
    logic [1:0]  bank_cs;
    logic [1:0]  bank_we;
    logic [8:0]  bank_addr [2];
    logic [63:0] bank_wdata [2];
    logic [63:0] bank_rdata [2];
    logic        busy;
    logic        done;
    logic [10:0] peak_pos;
    logic [31:0] peak_pwr;

    fft_engine #(
      .BFLY_COUNT (e + 1)
    ) u_engine (
      .clk        (clk),
      .rst_n      (rst_n),
      .start      (start),
      .inverse    (inverse),
      .abort      (abort[e]),
      .busy       (busy),
      .done       (done),
      .bank_cs    (bank_cs),
      .bank_we    (bank_we),
      .bank_addr  (bank_addr),
      .bank_wdata (bank_wdata),
      .bank_rdata (bank_rdata),
      .peak_pos   (peak_pos),
      .peak_pwr   (peak_pwr)
    );

    // The engine drives the banks only while busy, as its port list states, so
    // the testbench hands them over on busy and counts any other access as an error.
    for (genvar k = 0; k < 2; k++) begin : g_bank
      sram_512x64 u_bank (
        .clk     (clk),
        .scan_en (1'b0),
        .cs      (busy ? bank_cs[k] : tb_cs[k]),
        .we      (busy ? bank_we[k] : tb_we[k]),
        .addr    (busy ? bank_addr[k] : tb_addr[k]),
        .wdata   (busy ? bank_wdata[k] : tb_wdata[k]),
        .wmask   ({64{1'b1}}),
        .rdata   (bank_rdata[k])
      );

      assign unit_rdata[e][k] = bank_rdata[k];
    end

    assign unit_busy[e] = busy;
    assign unit_done[e] = done;
    assign unit_stray[e] = out_of_reset && !busy && (bank_cs != 2'b00);
    assign unit_access[e] = bank_cs != 2'b00;
    assign unit_write[e] = bank_we != 2'b00;
    assign unit_peak_pos[e] = peak_pos;
    assign unit_peak_pwr[e] = peak_pwr;
  end

  // flag accesses outside busy
  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (unit_stray[e]) begin
        $display("ERROR: BFLY_COUNT=%0d accesses a bank while busy is low (cycle %0d)", e + 1, cycle);
        stray_errors <= stray_errors + 1;
      end
    end
  end

  // load one input into the banks of both units
  task automatic load_banks(input int vector);
    for (int address = 0; address < 512; address++) begin
      @(negedge clk);
      for (int k = 0; k < 2; k++) begin
        int word;
        word = 2 * address + (k ^ $countones(address[8:0]) % 2);
        tb_cs[k] = 1'b1;
        tb_we[k] = 1'b1;
        tb_addr[k] = address[8:0];
        tb_wdata[k] = input_mem[vector * WORDS + word];
      end
    end
    @(negedge clk);
    tb_cs = '0;
    tb_we = '0;
  endtask

  // pick the expected word: 0 forward, 1 round trip, 2 inverse
  function automatic logic [63:0] expected_word(input int result, input logic [13:0] index);
    case (result)
      0:       return forward_mem[index];
      1:       return roundtrip_mem[index];
      default: return inverse_mem[index];
    endcase
  endfunction

  // read both units' banks back and compare word by word
  task automatic check_banks(input int vector, input string what, input int result);
    int shown = 0;
    int bad = 0;
    for (int step = 0; step < 514; step++) begin
      @(negedge clk);
      if (step >= 2) begin
        int address;
        address = step - 2;
        for (int k = 0; k < 2; k++) begin
          int word;
          logic [63:0] expected;
          word = 2 * address + (k ^ $countones(address[8:0]) % 2);
          expected = expected_word(result, 14'(vector * WORDS + word));
          for (int e = 0; e < 2; e++) begin
            if (unit_rdata[e][k] !== expected) begin
              bad++;
              if (shown < 4) begin
                $display("ERROR: vector %0d %s BFLY_COUNT=%0d word %0d: got %016h, expected %016h",
                         vector + 1, what, e + 1, word, unit_rdata[e][k], expected);
                shown++;
              end
            end
          end
        end
      end
      tb_we = '0;
      tb_cs = (step < 512) ? 2'b11 : 2'b00;
      tb_addr[0] = step[8:0];
      tb_addr[1] = step[8:0];
    end
    if (bad != 0) begin
      $display("ERROR: vector %0d %s: %0d word mismatches", vector + 1, what, bad);
      errors += bad;
    end
  endtask

  // start both engines together and wait for both done pulses
  task automatic transform(input int vector, input logic inverse_run, input string what,
                           input logic check_peak, input logic [42:0] expected_peak);
    int cycles [2];
    logic [1:0] finished;
    int elapsed;
    @(negedge clk);
    start = 1'b1;
    inverse = inverse_run;
    @(negedge clk);
    start = 1'b0;
    finished = '0;
    cycles[0] = 0;
    cycles[1] = 0;
    elapsed = 1;
    while (finished != 2'b11 && elapsed < TIMEOUT_CYCLES) begin
      for (int e = 0; e < 2; e++) begin
        if (unit_done[e]) begin
          if (finished[e]) begin
            $display("ERROR: vector %0d %s BFLY_COUNT=%0d: second done pulse", vector + 1, what, e + 1);
            errors++;
          end
          finished[e] = 1'b1;
          cycles[e] = elapsed;
          if (check_peak && {unit_peak_pos[e], unit_peak_pwr[e]} !== expected_peak) begin
            $display("ERROR: vector %0d %s BFLY_COUNT=%0d peak tap %0d power %0d, expected tap %0d power %0d",
                     vector + 1, what, e + 1, unit_peak_pos[e], unit_peak_pwr[e],
                     expected_peak[42:32], expected_peak[31:0]);
            errors++;
          end
        end
      end
      @(negedge clk);
      elapsed++;
    end
    if (finished != 2'b11) begin
      $display("ERROR: vector %0d %s: no done within %0d cycles (units done %b)", vector + 1, what,
               TIMEOUT_CYCLES, finished);
      $display("BENCH FAIL");
      $finish;
    end

    // wait for both busy flags to fall
    while (unit_busy != 2'b00 && elapsed < TIMEOUT_CYCLES) begin
      @(negedge clk);
      elapsed++;
    end
    for (int e = 0; e < 2; e++) begin
      if (cycles[e] > CYCLE_LIMIT) begin
        $display("ERROR: vector %0d %s BFLY_COUNT=%0d took %0d cycles, limit %0d", vector + 1, what, e + 1,
                 cycles[e], CYCLE_LIMIT);
        errors++;
      end
    end
    $display("  %s cycles: BFLY_COUNT=1 %0d, BFLY_COUNT=2 %0d", what, cycles[0], cycles[1]);
  endtask

  // start a run and end it in each unit at its own cycle (0 ends it with the
  // start), then watch that the unit drops busy, gives no bank access and no
  // done, and holds its peak from the next cycle on
  task automatic end_run(input logic inverse_run, input string what, input int end_cycle [2],
                         input int watch);
    int last;
    int bad;
    logic [42:0] held_peak [2];
    last = ((end_cycle[0] > end_cycle[1]) ? end_cycle[0] : end_cycle[1]) + watch;
    bad = 0;
    for (int elapsed = 0; elapsed <= last; elapsed++) begin
      start = (elapsed == 0);
      inverse = inverse_run;
      for (int e = 0; e < 2; e++) begin
        abort[e] = (elapsed == end_cycle[e]);
        if (elapsed > 0 && elapsed <= end_cycle[e] && (unit_done[e] || !unit_busy[e])) begin
          $display("ERROR: %s BFLY_COUNT=%0d: run over before its abort at cycle %0d", what, e + 1,
                   end_cycle[e]);
          bad++;
        end
        if (elapsed == end_cycle[e] + 1) begin
          held_peak[e] = {unit_peak_pos[e], unit_peak_pwr[e]};
        end
        if (elapsed > end_cycle[e] && (unit_busy[e] || unit_access[e] || unit_done[e] ||
                                       {unit_peak_pos[e], unit_peak_pwr[e]} !== held_peak[e])) begin
          if (bad < 4) begin
            $display("ERROR: %s BFLY_COUNT=%0d: busy %b, bank access %b, done %b, peak %0d %0d at %0d cycles after the abort",
                     what, e + 1, unit_busy[e], unit_access[e], unit_done[e], unit_peak_pos[e], unit_peak_pwr[e],
                     elapsed - end_cycle[e]);
          end
          bad++;
        end
      end
      @(negedge clk);
    end
    start = 1'b0;
    abort = '0;
    if (bad != 0) begin
      $display("ERROR: %s: %0d cycles break the abort", what, bad);
      errors += bad;
    end
    $display("  %s: ended at cycles %0d and %0d, quiet for %0d cycles", what, end_cycle[0], end_cycle[1],
             watch);
  endtask

  // run an inverse transform and note the cycle at which each unit's peak
  // output takes its final value
  task automatic peak_cycles(input int vector, output int update [2]);
    logic [1:0] finished;
    load_banks(vector);
    update[0] = 0;
    update[1] = 0;
    finished = '0;
    for (int elapsed = 0; finished != 2'b11 && elapsed < TIMEOUT_CYCLES; elapsed++) begin
      start = (elapsed == 0);
      inverse = 1'b1;
      for (int e = 0; e < 2; e++) begin
        if (elapsed > 0 && update[e] == 0 && {unit_peak_pos[e], unit_peak_pwr[e]} === peak_mem[2 * vector]) begin
          update[e] = elapsed;
        end
        if (unit_done[e]) begin
          finished[e] = 1'b1;
        end
      end
      @(negedge clk);
    end
    start = 1'b0;
    $display("  peak of vector %0d final at cycles %0d and %0d", vector + 1, update[0], update[1]);
  endtask

  // end a forward run before its first write and start the next one at once,
  // which must not take the butterflies still in flight from the ended run
  task automatic restart_run(input int vector, input int end_cycle);
    load_banks(vector);
    for (int elapsed = 0; elapsed <= end_cycle; elapsed++) begin
      start = (elapsed == 0);
      inverse = 1'b0;
      abort = (elapsed == end_cycle) ? 2'b11 : 2'b00;
      if (unit_write != 2'b00) begin
        $display("ERROR: restart: a bank write %0d cycles after the start, before the abort", elapsed);
        errors++;
      end
      @(negedge clk);
    end
    start = 1'b0;
    abort = '0;
    transform(vector, 1'b0, "forward after an abort", 1'b0, '0);
    check_banks(vector, "forward after an abort", 0);
  endtask

  // stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string folder;
    int vectors;
    int peak_update [2];

    rst_n = 1'b0;
    out_of_reset = 1'b0;
    if (!$value$plusargs("vectors=%s", folder)) folder = "tests/cases/fft";
    // fill with a marker so that a short file shows
    count_mem[0] = '0;
    for (int i = 0; i < MAX_VECTORS * WORDS; i++) begin
      input_mem[i] = '1;
      forward_mem[i] = '1;
      inverse_mem[i] = '1;
      roundtrip_mem[i] = '1;
    end
    for (int i = 0; i < 2 * MAX_VECTORS; i++) peak_mem[i] = '1;
    $readmemh({folder, "/count.hex"}, count_mem);
    $readmemh({folder, "/input.hex"}, input_mem);
    $readmemh({folder, "/forward.hex"}, forward_mem);
    $readmemh({folder, "/inverse.hex"}, inverse_mem);
    $readmemh({folder, "/roundtrip.hex"}, roundtrip_mem);
    $readmemh({folder, "/peak.hex"}, peak_mem);
    if (count_mem[0] == 0 || int'(count_mem[0]) > MAX_VECTORS) begin
      $display("ERROR: no vector count in %s/count.hex", folder);
      $display("BENCH FAIL");
      $finish;
    end
    vectors = int'(count_mem[0]);
    if (peak_mem[2 * vectors - 1] == '1 || input_mem[vectors * WORDS - 1] == '1 ||
        forward_mem[vectors * WORDS - 1] == '1 || inverse_mem[vectors * WORDS - 1] == '1 ||
        roundtrip_mem[vectors * WORDS - 1] == '1) begin
      $display("ERROR: vector files in %s are shorter than %0d vectors", folder, vectors);
      $display("BENCH FAIL");
      $finish;
    end
    $display("fft_engine_tb: %0d vectors from %s", vectors, folder);

    // reset both engines
    start = 1'b0;
    inverse = 1'b0;
    abort = '0;
    tb_cs = '0;
    tb_we = '0;
    tb_addr[0] = '0;
    tb_addr[1] = '0;
    tb_wdata[0] = '0;
    tb_wdata[1] = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    out_of_reset = 1'b1;

    for (int vector = 0; vector < vectors; vector++) begin
      $display("vector %0d of %0d", vector + 1, vectors);

      // run forward, then inverse on the result in place
      load_banks(vector);
      transform(vector, 1'b0, "forward", 1'b0, '0);
      check_banks(vector, "forward", 0);
      transform(vector, 1'b1, "roundtrip", 1'b1, peak_mem[2 * vector + 1]);
      check_banks(vector, "roundtrip", 1);

      // run the inverse of the input itself
      load_banks(vector);
      transform(vector, 1'b1, "inverse", 1'b1, peak_mem[2 * vector]);
      check_banks(vector, "inverse", 2);
    end

    // end runs at the start, in mid-transform and in the peak search, then
    // check that the next run is exact. The times fall in pass 4 and in the
    // last pass of each unit.
    $display("aborted runs");
    end_run(1'b0, "forward ended with its start", '{0, 0}, 100);
    end_run(1'b0, "forward ended in pass 4", '{4200, 4200}, 13000);
    load_banks(0);
    transform(0, 1'b0, "forward after an abort", 1'b0, '0);
    check_banks(0, "forward after an abort", 0);
    end_run(1'b1, "inverse ended in its peak search", '{10900, 5700}, 13000);
    load_banks(0);
    transform(0, 1'b1, "inverse after an abort", 1'b1, peak_mem[0]);
    check_banks(0, "inverse after an abort", 2);
    restart_run(0, 7);

    // end an inverse run while its peak tap is inside the butterfly, so that
    // the peak output must keep the value of the taps before it
    peak_cycles(0, peak_update);
    load_banks(0);
    end_run(1'b1, "inverse ended with its peak in flight", '{peak_update[0] - 5, peak_update[1] - 5}, 2000);

    errors += stray_errors;
    if (errors == 0) begin
      $display("%0d vectors, forward, inverse and round trip match at BFLY_COUNT 1 and 2", vectors);
      $display("aborted runs stay quiet, and the runs after them match");
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
