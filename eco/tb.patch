diff -ruN base/design.json patched/design.json
--- base/design.json
+++ patched/design.json
@@ -70,8 +70,8 @@
       "+test=ring",
       "+test=b2b",
       "+test=echo",
-      "+test=mix",
-      "+test=line_rate"
+      "+test=line_rate",
+      "+test=cut"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN base/tb/bench.mk patched/tb/bench.mk
--- base/tb/bench.mk
+++ patched/tb/bench.mk
@@ -4,7 +4,7 @@
 BENCH_BINARY  := $(BENCH_DIR)/Vcckd_tb
 BENCH_FILES   := tb/kit_cells.sv tb/cckd_tb.sv
 BENCH_RTL     := $(shell sed -e 's/\#.*//' -e '/^[+-]/d' rtl/files.f 2>/dev/null)
-BENCH_RUNS    := workload burst two_chain idle stalls core_reset ring_reset ring b2b echo mix line_rate
+BENCH_RUNS    := workload burst two_chain idle stalls core_reset ring_reset ring b2b echo line_rate cut
 BENCH_PERIOD  := 1
 
 .PHONY: bench-build bench
diff -ruN base/tb/cckd_tb.sv patched/tb/cckd_tb.sv
--- base/tb/cckd_tb.sv
+++ patched/tb/cckd_tb.sv
@@ -1726,12 +1726,12 @@
     case_with_frames("ties", 0, PACE_LINE, 0, READY_RANDOM);
   endtask
 
-  // Interleaved chains, then a two-chain frame whose masked-out chain ends 500 cycles late
+  // Interleaved chains, then a two-chain frame whose masked-out chain ends 500 cycles late. It
+  // follows the echo cases in their run, since the bench has room for twelve runs.
   task automatic test_mix();
     int ascending [4];
     int descending [4];
-    watchdog_cycles = 50000;
-    bring_up();
+    watchdog_cycles = cycle + 50000;
     case_with_frames("mix", 10, PACE_RANDOM, 50, READY_RANDOM);
 
     load_case("two2");
@@ -1759,6 +1759,328 @@
     note($sformatf("case two2: %0d decisions match", decision_index));
   endtask
 
+  // CUT FLAG
+
+  localparam logic [31:0] CUT_FLAG = 32'h10;
+  localparam int SAMPLE_GAP = 12;               // cycles between samples, just below line rate
+  localparam int TRIAL_SAMPLES = 72;            // each trial frame closes one symbol and opens the next
+  localparam int FIRST_OFFSET = 19;             // core edges after the request's fourth byte
+  localparam int TRIAL_OFFSETS = 16;
+
+  bit feeding = 1'b0;
+
+  task automatic expect_none();
+    expect_frames(0, -1);
+    expected_total = 0;
+    expected_frames = 0;
+  endtask
+
+  // Appends a frame's first decisions; a frame that is cut shows no dec_eof
+  task automatic expect_decisions(input int frame, input int count);
+    for (int n = 0; n < count; n++) begin
+      expected_decision[expected_total] = case_decision[case_frame_decision[frame] + n];
+      if (count < case_frame_decision[frame + 1] - case_frame_decision[frame])
+        expected_decision[expected_total][8] = 1'b0;
+      expected_total++;
+    end
+  endtask
+
+  function automatic int symbols_closed(input logic [27:0] words [$], input int count, input logic [3:0] mask);
+    int counts [4];
+    int closed;
+    counts = '{0, 0, 0, 0};
+    for (int n = 0; n < count; n++) begin
+      if (mask[words[n][21:20]])
+        counts[words[n][21:20]]++;
+    end
+    closed = SAMPLE_MAX;
+    for (int c = 0; c < 4; c++) begin
+      if (mask[c] && counts[c] / 16 < closed)
+        closed = counts[c] / 16;
+    end
+    return closed;
+  endfunction
+
+  function automatic void frame_words(input int frame, ref logic [27:0] words [$]);
+    words.delete();
+    for (int n = case_frame_sample[frame]; n < case_frame_sample[frame + 1]; n++)
+      words.push_back(case_sample[n]);
+  endfunction
+
+  // Offers one sample from the next drive point until it is taken, and returns the cycle
+  task automatic send_sample(input logic [27:0] word, output longint taken);
+    longint start;
+    clk_drive_point();
+    smp_offer(word);
+    start = cycle;
+    clk_sample_point();
+    while (!(smp_ready && !core_in_reset)) begin
+      if (cycle - start > 20000) begin
+        fail("a sample was not taken within 20000 cycles");
+        $finish;
+      end
+      clk_sample_point();
+    end
+    taken = cycle;
+    samples_taken++;
+  endtask
+
+  task automatic feed(input logic [27:0] words [$], input int first, input int count, input int gap);
+    longint taken;
+    feeding = 1'b1;
+    for (int n = first; n < first + count && n < words.size(); n++) begin
+      send_sample(words[n], taken);
+      for (int g = 1; g < gap; g++) begin
+        clk_drive_point();
+        smp_idle();
+      end
+    end
+    clk_drive_point();
+    smp_idle();
+    feeding = 1'b0;
+  endtask
+
+  task automatic cut_expect(input logic [31:0] expected, input logic [31:0] compared, input string what);
+    logic [31:0] value;
+    ring_read(CORE_STATUS, value, what);
+    if ((value & compared) !== (expected & compared))
+      fail($sformatf("%s: CORE_STATUS 0x%08x, expected 0x%08x in bits 0x%08x", what, value, expected, compared));
+  endtask
+
+  // Sends a CORE_STATUS access and has a sof sample taken on the given core edge after the
+  // request's fourth byte is on the ring
+  task automatic access_with_sof(input bit write, input logic [31:0] data, input logic [27:0] sof_word, input int offset,
+                                 output logic [31:0] value, output logic [7:0] status);
+    int sent;
+    longint target;
+    sent = ring_bytes_sent + ring_queue.size();
+    fork
+      ring_send({write, CORE_STATUS}, data, 5, 1'b1);
+    join_none
+    wait (ring_bytes_sent == sent + 4);
+    target = cycle + offset;
+    do clk_drive_point(); while (cycle < target);
+    smp_offer(sof_word);
+    clk_sample_point();
+    if (!smp_ready || cycle != target)
+      fail($sformatf("sof sample not taken on cycle %0d (smp_ready %0b at cycle %0d)", target, smp_ready, cycle));
+    samples_taken++;
+    clk_drive_point();
+    smp_idle();
+    wait (ring_bytes_sent == sent + 5);
+    ring_await(write, CORE_STATUS, data, value, status);
+  endtask
+
+  task automatic wait_status_idle();
+    logic [31:0] value;
+    for (int poll = 0; poll < 40; poll++) begin
+      ring_read(CORE_STATUS, value, "CORE_STATUS");
+      if (value[3:0] == 4'h0)
+        return;
+      repeat (20) @(posedge ring_clk);
+    end
+    fail($sformatf("CORE_STATUS still 0x%08x after the last decision", value));
+  endtask
+
+  // The cut flag of CORE_STATUS: sweeps, the register's access rules, masks, MBIST and both resets
+  task automatic test_cut();
+    logic [27:0] words [$];
+    logic [27:0] other [$];
+    logic [31:0] value;
+    logic [7:0] status;
+    bit after_clear [TRIAL_OFFSETS];
+    bit read_before [TRIAL_OFFSETS];
+    bit seen_clear [2];
+    bit seen_read [2];
+    longint last_taken;
+    longint sof_taken;
+    int closed;
+    int taken;
+    int sent;
+    int offset;
+    int descending [4];
+    watchdog_cycles = 150000;
+    bring_up();
+    load_case("full4");
+    write_frame_cfg(case_cfg_written);
+    load_coefficients(0);
+    cut_expect(32'h0, 32'hFFFF_FFFF, "CORE_STATUS after reset");
+    dec_ready_mode = READY_RANDOM;
+    dec_ready_pct = 70;
+
+    // the first frame after reset, then the next sof on the cycle after its last symbol closes
+    expect_none();
+    expect_decisions(0, case_frame_decision[1]);
+    expect_decisions(1, case_frame_decision[2] - case_frame_decision[1]);
+    frame_words(0, words);
+    feed(words, 0, words.size() - 1, SAMPLE_GAP);
+    frame_words(1, other);
+    send_sample(words[words.size() - 1], last_taken);
+    send_sample(other[0], sof_taken);
+    if (sof_taken != last_taken + 1)
+      fail($sformatf("eof sample taken on cycle %0d and the next sof on %0d", last_taken, sof_taken));
+    feed(other, 1, other.size() - 1, SAMPLE_GAP);
+    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, "full4 frames 0 and 1");
+    cut_expect(32'h0, CUT_FLAG, "cut flag after frames that follow a reset and a closed frame");
+
+    // Sweep of a sof around a clearing write and around a read. At each offset the sof meets both
+    // requests on the same core edge, so exactly one of the two sees the flag. Where neither sees
+    // it, the cut that met the clearing write was lost.
+    frame_words(0, words);
+    closed = symbols_closed(words, TRIAL_SAMPLES, case_cfg[3:0]);
+    expect_decisions(0, closed);
+    feed(words, 0, TRIAL_SAMPLES, SAMPLE_GAP);
+    seen_clear = '{0, 0};
+    seen_read = '{0, 0};
+    for (int trial = 0; trial < TRIAL_OFFSETS; trial++) begin
+      offset = FIRST_OFFSET + trial;
+      access_with_sof(1'b1, CUT_FLAG, words[0], offset, value, status);
+      if (status !== DONE)
+        fail($sformatf("CORE_STATUS clear with a sof at offset %0d answered 0x%02x", offset, status));
+      expect_decisions(0, closed);
+      feed(words, 1, TRIAL_SAMPLES - 1, SAMPLE_GAP);
+      ring_read(CORE_STATUS, value, "CORE_STATUS after a clear that met a cut");
+      if (!value[0] || value[31:5] !== '0)
+        fail($sformatf("CORE_STATUS 0x%08x inside a frame", value));
+      after_clear[trial] = value[4];
+      seen_clear[value[4]] = 1'b1;
+      ring_write_expect(CORE_STATUS, CUT_FLAG, "CORE_STATUS clear");
+      cut_expect(32'h1, CUT_FLAG | 32'h1, "cut flag after a clear inside a frame");
+
+      access_with_sof(1'b0, 32'($urandom()), words[0], offset, value, status);
+      if (status !== DONE)
+        fail($sformatf("CORE_STATUS read with a sof at offset %0d answered 0x%02x", offset, status));
+      read_before[trial] = value[4];
+      seen_read[value[4]] = 1'b1;
+      // the last trial frame runs to its end, so that the core can go idle
+      if (trial < TRIAL_OFFSETS - 1) begin
+        expect_decisions(0, closed);
+        feed(words, 1, TRIAL_SAMPLES - 1, SAMPLE_GAP);
+      end else begin
+        expect_decisions(0, case_frame_decision[1]);
+        feed(words, 1, words.size() - 1, SAMPLE_GAP);
+      end
+      cut_expect(CUT_FLAG, CUT_FLAG, "cut flag after a cut during a read");
+      if (after_clear[trial] == read_before[trial])
+        fail($sformatf("sof at offset %0d: flag %0b after the clearing write and %0b in the read",
+                       offset, after_clear[trial], read_before[trial]));
+    end
+    note($sformatf("offsets %0d to %0d: flag after the clearing write %p, in the read %p", FIRST_OFFSET,
+                   FIRST_OFFSET + TRIAL_OFFSETS - 1, after_clear, read_before));
+    if (!(seen_clear[0] && seen_clear[1] && seen_read[0] && seen_read[1]))
+      fail("the sweep did not reach the core edge of the requests");
+
+    // register rules on a set flag, with the frame's last decisions out
+    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, "sweep frames");
+    wait_status_idle();
+    cut_expect(CUT_FLAG, 32'hFFFF_FFFF, "cut flag after the sweep");
+    ring_write_expect(CORE_STATUS, 32'h0, "CORE_STATUS write of 0");
+    cut_expect(CUT_FLAG, 32'hFFFF_FFFF, "cut flag after a write of 0");
+    ring_write_expect(CORE_STATUS, ~CUT_FLAG, "CORE_STATUS write of ones but the flag");
+    cut_expect(CUT_FLAG, 32'hFFFF_FFFF, "CORE_STATUS after a write of ones but the flag");
+    ring_write_expect(CORE_STATUS, 32'hFFFF_FFFF, "CORE_STATUS write of ones");
+    cut_expect(32'h0, 32'hFFFF_FFFF, "CORE_STATUS after a write of ones");
+    ring_write_expect(CORE_STATUS, 32'hFFFF_FFFF, "CORE_STATUS write of ones on a clear flag");
+    cut_expect(32'h0, 32'hFFFF_FFFF, "CORE_STATUS after a second write of ones");
+
+    // a sof on chain 3, outside the old and the new mask, cuts a two-chain frame and starts the next
+    load_case("two2");
+    write_frame_cfg(case_cfg_written);
+    load_coefficients(0);
+    expect_none();
+    frame_words(0, words);
+    closed = symbols_closed(words, 150, case_cfg[3:0]);
+    expect_decisions(0, closed);
+    expect_decisions(1, case_frame_decision[2] - case_frame_decision[1]);
+    descending = '{3, 2, 1, 0};
+    offer_word.delete();
+    offer_pause.delete();
+    offer_frame_grouped(1, descending, 0);
+    if (offer_word[0][21:20] != 2'd3 || case_cfg[3] || !offer_word[0][SOF_BIT])
+      fail("regrouped two2 frame 1 does not open with a sof on a chain outside the mask");
+    feed(words, 0, 150, SAMPLE_GAP);
+    if (closed == 0 || decision_index >= expected_total)
+      fail("no decision in flight when the chain-3 sof arrived");
+    cut_expect(32'h1, CUT_FLAG | 32'h1, "CORE_STATUS in the two-chain frame");
+    feed(offer_word, 0, offer_word.size(), SAMPLE_GAP);
+    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, "two2 after the chain-3 sof");
+    cut_expect(CUT_FLAG, CUT_FLAG, "cut flag after a sof outside the mask");
+
+    // MBIST keeps the flag
+    wait_status_idle();
+    ring_write_expect(MBIST_CTRL, 32'h1, "MBIST start with the cut flag set");
+    for (int poll = 0; poll < 100; poll++) begin
+      ring_read(MBIST_CTRL, value, "MBIST_CTRL");
+      if (!value[0])
+        break;
+    end
+    if (value !== 32'h6)
+      fail($sformatf("MBIST_CTRL 0x%08x after MBIST, expected 0x6", value));
+    cut_expect(CUT_FLAG, 32'hFFFF_FFFF, "CORE_STATUS after MBIST");
+    ring_write_expect(MBIST_CTRL, 32'h4, "MBIST_CTRL clear reload request");
+    load_case("full4");
+    write_frame_cfg(case_cfg_written);
+    load_coefficients(0);
+
+    // Core reset in a frame, with a decision in flight and a CORE_STATUS write of 0 whose last byte
+    // arrives in reset. The sof offered in reset is the first sample after it and sets nothing.
+    // FRAME_CFG is back at its reset value for that frame, so it closes no symbol.
+    expect_none();
+    frame_words(0, words);
+    expect_decisions(0, symbols_closed(words, 100, case_cfg[3:0]));
+    feed(words, 0, 100, SAMPLE_GAP);
+    if (decision_index >= expected_total)
+      fail("no decision in flight at the core reset");
+    sent = ring_bytes_sent + ring_queue.size();
+    fork
+      ring_send({1'b1, CORE_STATUS}, 32'h0, 5, 1'b1);
+    join_none
+    wait (ring_bytes_sent == sent + 3);
+    core_reset_fall();
+    wait (core_in_reset);
+    expected_total = decision_index;
+    taken = samples_taken;
+    fork
+      feed(words, 0, 40, SAMPLE_GAP);
+    join_none
+    wait (ring_bytes_sent == sent + 5);
+    ring_await(1'b1, CORE_STATUS, 32'h0, value, status);
+    if (status !== REFUSED)
+      fail($sformatf("CORE_STATUS write whose last byte met the core reset answered 0x%02x", status));
+    repeat (20) @(posedge clk);
+    core_reset_rise();
+    wait (!core_in_reset);
+    ring_access(1'b0, CORE_STATUS, 32'h0, value, status);
+    if (!(status == REFUSED || (status == DONE && value[31:4] == '0)))
+      fail($sformatf("CORE_STATUS read just after the core reset answered 0x%02x with 0x%08x", status, value));
+    wait (!feeding);
+    if (symbols_closed(words, 40, 4'hF) != 0)
+      fail("the frame after the core reset closed a symbol");
+    repeat (HANDSHAKE_SETTLE) @(posedge ring_clk);
+    cut_expect(32'h1, CUT_FLAG | 32'h1, "CORE_STATUS after the core reset and its first sof");
+    ring_read_expect(RING_STATUS, 32'h2, "RING_STATUS after the refused write");
+    ring_write_expect(RING_STATUS, 32'h2, "RING_STATUS clear");
+    write_frame_cfg(case_cfg_written);
+
+    // A ring reset with the flag set and a frame running; the first request after it reads the
+    // flag. The frame's sof cuts the one that followed the core reset.
+    expect_decisions(0, case_frame_decision[1]);
+    fork
+      feed(words, 0, words.size(), SAMPLE_GAP);
+    join_none
+    wait (feeding);
+    wait (samples_taken >= taken + 150);
+    cut_expect(CUT_FLAG, CUT_FLAG, "cut flag before the ring reset");
+    ring_reset_in_frame(5);
+    cut_expect(CUT_FLAG, CUT_FLAG, "cut flag on the third edge after the ring reset");
+    ring_write_expect(CORE_STATUS, CUT_FLAG, "CORE_STATUS clear after the ring reset");
+    cut_expect(32'h0, CUT_FLAG, "cut flag cleared after the ring reset");
+    if (!feeding)
+      fail("the frame ended before the ring reset");
+    wait (!feeding);
+    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, "full4 frame 0 across the ring reset");
+  endtask
+
   // MAIN
 
   initial begin
@@ -1781,9 +2103,12 @@
       "ring_reset": test_ring_reset();
       "ring": test_ring();
       "b2b": test_b2b();
-      "echo": test_echo();
-      "mix": test_mix();
+      "echo": begin
+        test_echo();
+        test_mix();
+      end
       "line_rate": test_skewed_bursts();
+      "cut": test_cut();
       default: fail({"unknown test ", test_name});
     endcase
 
