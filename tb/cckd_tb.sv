`timescale 1ns/1ps

module cckd_tb;

  // REGISTER MAP

  localparam logic [6:0] RING_ID        = 7'h00;
  localparam logic [6:0] RING_STATUS    = 7'h01;
  localparam logic [6:0] RING_SCRATCH   = 7'h02;
  localparam logic [6:0] FRAME_CFG      = 7'h40;
  localparam logic [6:0] MBIST_CTRL     = 7'h41;
  localparam logic [6:0] ACCESS_COUNT   = 7'h42;
  localparam logic [6:0] DECISION_COUNT = 7'h43;
  localparam logic [6:0] CORE_STATUS    = 7'h44;

  localparam logic [31:0] RING_ID_VALUE = 32'h434B_4431;
  localparam logic [6:0] FRAME_CFG_RESET = 7'h0F;

  localparam logic [7:0] DONE        = 8'h00;
  localparam logic [7:0] REFUSED     = 8'h01;
  localparam logic [7:0] BUSY        = 8'h02;
  localparam logic [7:0] NO_REGISTER = 8'h03;

  // LIMITS OF THE SPECIFICATION

  localparam int SYMBOL_PERIOD = 727;
  localparam int SYMBOL_SAMPLES = 64;
  localparam longint BURST_INTERVAL_LIMIT = 654;    // 16 n P + 14 at four chains and the block's 7 lanes (P = 10)
  localparam longint FIRST_DECISION_LIMIT = 1000;
  localparam int MBIST_LIMIT = 3000;
  localparam longint RESPONSE_LIMIT = 16;
  localparam int FIFO_DEPTH = 4;
  localparam int SKEW_LIMIT = 32;               // lead of a chain that has completed the next symbol
  localparam int HANDSHAKE_SETTLE = 14;         // ring cycles after rst_n rises, past the 12 that may refuse
  localparam int IDLE_CYCLES = 10000;
  localparam int RESET_AHEAD_FIRST = 1;         // E1 before the first decision of a one-chain frame
  localparam int RESET_AHEAD_LAST = 11;

  // CASE FILE LAYOUT

  localparam int COEF_MAX = 4096;
  localparam int SAMPLE_MAX = 4096;
  localparam int DECISION_MAX = 256;
  localparam int FRAME_MAX = 16;
  localparam int SOF_BIT = 22;

  // STIMULUS MODES

  localparam int PACE_LINE = 0;
  localparam int PACE_BURST = 1;
  localparam int PACE_RANDOM = 2;
  localparam int PACE_PERIOD = 3;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // CLOCKS

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock has a fractional offset, so its edges never meet those of clk
  initial begin
    #3.37;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // DRIVE AND SAMPLE POINTS

  // Inputs change a quarter period after the rising edge and everything is sampled on the falling
  // edge, so the bench never shares a time step with an edge that the design samples.
  task automatic clk_drive_point();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic clk_sample_point();
    @(negedge clk);
  endtask

  task automatic ring_drive_point();
    @(posedge ring_clk);
    #2.5;
  endtask

  task automatic ring_sample_point();
    @(negedge ring_clk);
  endtask

  // Read on a falling edge, a counter gives the index of the rising edge that follows
  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // DESIGN

  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic [1:0]  smp_chain = '0;
  logic        smp_sof = 1'b0;
  logic        smp_eof = 1'b0;
  logic        cof_valid = 1'b0;
  logic        cof_ready;
  logic [11:0] cof_addr = '0;
  logic [63:0] cof_data = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [7:0]  dec_data;
  logic        dec_eof;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cckd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_chain      (smp_chain),
    .smp_sof        (smp_sof),
    .smp_eof        (smp_eof),
    .cof_valid      (cof_valid),
    .cof_ready      (cof_ready),
    .cof_addr       (cof_addr),
    .cof_data       (cof_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_eof        (dec_eof),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESET AS SEEN BEHIND THE SYNCHRONISERS

  // Two flops per domain, as the specification describes. Read on a falling edge, in_reset says that
  // the logic is in reset at the next rising edge, so it leaves reset on the second edge after the
  // pin rises.
  logic [1:0] core_sync = 2'b00;
  logic [1:0] ring_sync = 2'b00;

  always @(posedge clk)
    core_sync <= {core_sync[0], rst_n};

  always @(posedge ring_clk)
    ring_sync <= {ring_sync[0], ring_rst_n};

  wire core_in_reset = !core_sync[1];
  wire ring_in_reset = !ring_sync[1];

  // RUN CONTROL

  string test_name = "workload";
  int errors = 0;
  bit keep_going = 1'b0;
  bit armed = 1'b0;
  bit ring_armed = 1'b0;
  longint watchdog_cycles = 100000;

  function automatic void fail(input string reason);
    errors = errors + 1;
    $display("BENCH FAIL %s: %s (%0.1f ns)", test_name, reason, $realtime);
    if (!keep_going)
      $finish;
  endfunction

  function automatic void note(input string text);
    $display("%s: %s (%0.1f ns)", test_name, text, $realtime);
  endfunction

  // Outputs are judged only once the power-up reset has flushed both synchronisers
  initial begin
    repeat (4) @(posedge clk);
    armed = 1'b1;
  end

  initial begin
    repeat (4) @(posedge ring_clk);
    ring_armed = 1'b1;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      $finish;
    end
  end

  // CASE DATA

  string case_name = "";
  logic [31:0] case_count [0:5];
  logic [75:0] case_coef [0:COEF_MAX-1];
  logic [27:0] case_sample [0:SAMPLE_MAX-1];
  logic [8:0]  case_decision [0:DECISION_MAX-1];
  logic [8:0]  case_word [0:DECISION_MAX-1];
  int case_coefs = 0;
  int case_samples = 0;
  int case_decisions = 0;
  int case_frames = 0;
  int case_frame_sample [0:FRAME_MAX];          // sof sample of each frame, then the sample count
  int case_frame_decision [0:FRAME_MAX];        // first decision of each frame, then the decision count
  logic [6:0] case_cfg_written = FRAME_CFG_RESET;
  logic [6:0] case_cfg = FRAME_CFG_RESET;
  int case_coef_accesses = 0;
  int case_symbol_accesses = 0;

  function automatic logic [6:0] cfg_stored(input logic [6:0] written);
    return {written[6:4], (written[3:0] == 4'h0) ? 4'hF : written[3:0]};
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  logic [31:0] peek_count [0:5];

  function automatic logic [6:0] cfg_of_case(input string name);
    $readmemh({"tests/cases/", name, "/count.hex"}, peek_count);
    return peek_count[3][6:0];
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [5];
    int frame;
    int symbol_total;

    folder = {"tests/cases/", name, "/"};
    files = '{"count.hex", "coef.hex", "samples.hex", "decisions.hex", "words.hex"};
    foreach (files[n]) begin
      if (!file_exists({folder, files[n]})) begin
        fail({"missing case file ", folder, files[n]});
        $finish;
      end
    end
    foreach (case_count[n])
      case_count[n] = '0;
    $readmemh({folder, "count.hex"}, case_count);
    $readmemh({folder, "coef.hex"}, case_coef);
    $readmemh({folder, "samples.hex"}, case_sample);
    $readmemh({folder, "decisions.hex"}, case_decision);
    $readmemh({folder, "words.hex"}, case_word);
    case_name = name;
    case_coefs = int'(case_count[0]);
    case_samples = int'(case_count[1]);
    case_decisions = int'(case_count[2]);
    if (case_coefs > COEF_MAX || case_samples > SAMPLE_MAX || case_decisions > DECISION_MAX || case_count[4] > FRAME_MAX
        || case_decisions == 0 || case_samples == 0) begin
      fail($sformatf("case %s has counts out of range", name));
      $finish;
    end

    // frames by smp_sof
    case_frames = 0;
    for (int n = 0; n < case_samples; n++) begin
      if (case_sample[n][SOF_BIT] && case_frames < FRAME_MAX) begin
        case_frame_sample[case_frames] = n;
        case_frames++;
      end
    end
    case_frame_sample[case_frames] = case_samples;
    if (case_frames != int'(case_count[4]) || case_frame_sample[0] != 0)
      fail($sformatf("case %s: %0d frames by smp_sof, %0d in count.hex", name, case_frames, case_count[4]));

    // frames by dec_eof
    frame = 0;
    case_frame_decision[0] = 0;
    for (int n = 0; n < case_decisions; n++) begin
      if (case_decision[n][8] && frame < FRAME_MAX) begin
        frame++;
        case_frame_decision[frame] = n + 1;
      end
    end
    if (frame != case_frames || !case_decision[case_decisions - 1][8])
      fail($sformatf("case %s: %0d decisions with dec_eof for %0d frames", name, frame, case_frames));

    case_cfg_written = case_count[3][6:0];
    case_cfg = cfg_stored(case_cfg_written);

    // accesses: one per codeword or tail write, the rest per symbol
    case_coef_accesses = 0;
    for (int n = 0; n < case_coefs; n++) begin
      if (case_coef[n][75:74] < 2'd2)
        case_coef_accesses++;
    end
    symbol_total = int'(case_count[5]) - case_coef_accesses;
    case_symbol_accesses = symbol_total / case_decisions;
    if (symbol_total % case_decisions != 0)
      fail($sformatf("case %s: %0d symbol accesses do not divide by %0d symbols", name, symbol_total, case_decisions));
    note($sformatf("case %s: %0d coefficient writes, %0d samples, %0d frames, %0d decisions, FRAME_CFG 0x%02x",
                   name, case_coefs, case_samples, case_frames, case_decisions, case_cfg_written));
  endtask

  // DECISION SCOREBOARD

  logic [8:0] expected_decision [0:DECISION_MAX-1];
  int expected_total = 0;
  int expected_frames = 0;
  int expected_frame_end [0:FRAME_MAX-1];       // one past the frame's last decision
  int decision_index = 0;
  int decision_frame = 0;
  bit decision_opens_frame = 1'b1;
  bit check_latency [0:FRAME_MAX-1];
  longint first_symbol_done [0:FRAME_MAX-1];
  longint sof_taken_cycle [0:FRAME_MAX-1];
  longint last_decision_cycle = -1;
  longint max_interval = 0;
  longint max_first_latency = 0;
  real last_decision_ns = 0.0;

  task automatic expect_frames(input int first, input int last);
    int base;
    base = case_frame_decision[first];
    expected_total = case_frame_decision[last + 1] - base;
    expected_frames = last - first + 1;
    for (int n = 0; n < expected_total; n++)
      expected_decision[n] = case_decision[base + n];
    for (int f = 0; f < FRAME_MAX; f++) begin
      expected_frame_end[f] = (f < expected_frames) ? case_frame_decision[first + f + 1] - base : 0;
      check_latency[f] = 1'b0;
      first_symbol_done[f] = -1;
      sof_taken_cycle[f] = -1;
    end
    decision_index = 0;
    decision_frame = 0;
    decision_opens_frame = 1'b1;
    last_decision_cycle = -1;
    max_interval = 0;
    max_first_latency = 0;
  endtask

  always @(negedge clk) begin
    longint latency;
    if (armed && !core_in_reset && dec_valid && dec_ready) begin
      if (decision_index >= expected_total) begin
        fail($sformatf("extra decision 0x%03x after the %0d expected of case %s", {dec_eof, dec_data}, expected_total, case_name));
      end else begin
        if ({dec_eof, dec_data} !== expected_decision[decision_index])
          fail($sformatf("decision %0d of case %s is 0x%03x, expected 0x%03x ({dec_eof, quadrant, word})",
                         decision_index, case_name, {dec_eof, dec_data}, expected_decision[decision_index]));
        if (decision_opens_frame && decision_frame < FRAME_MAX && check_latency[decision_frame]) begin
          latency = cycle - first_symbol_done[decision_frame];
          if (first_symbol_done[decision_frame] < 0 || latency > FIRST_DECISION_LIMIT)
            fail($sformatf("first decision of frame %0d left %0d cycles after its first symbol, limit %0d",
                           decision_frame, latency, FIRST_DECISION_LIMIT));
          if (latency > max_first_latency)
            max_first_latency = latency;
        end
        if (last_decision_cycle >= 0 && cycle - last_decision_cycle > max_interval)
          max_interval = cycle - last_decision_cycle;
        last_decision_cycle = cycle;
        last_decision_ns = $realtime;
        decision_opens_frame = expected_decision[decision_index][8];
        if (expected_decision[decision_index][8])
          decision_frame++;
        decision_index++;
      end
    end
  end

  // PORT RULES

  bit mbist_watch = 1'b0;
  real mbist_ready_high_ns = -1.0;
  bit watch_smp_ready = 1'b0;
  int smp_ready_low_cycles = 0;
  bit watch_idle = 1'b0;
  bit dec_waiting = 1'b0;
  logic [8:0] dec_held = '0;
  int cof_taken = 0;
  int smp_stalled_cycles = 0;

  always @(negedge clk) begin
    if (armed) begin
      if (core_in_reset && smp_ready)
        fail("smp_ready high while the core is in reset");
      if (core_in_reset && cof_ready)
        fail("cof_ready high while the core is in reset");
      if (core_in_reset && dec_valid)
        fail("dec_valid high while the core is in reset");
      if (dec_waiting && !core_in_reset && !dec_valid)
        fail("dec_valid fell before its transfer");
      if (dec_waiting && !core_in_reset && dec_valid && {dec_eof, dec_data} !== dec_held)
        fail($sformatf("decision changed from 0x%03x to 0x%03x under back-pressure", dec_held, {dec_eof, dec_data}));
      if (mbist_watch && (smp_ready || cof_ready) && mbist_ready_high_ns < 0.0)
        mbist_ready_high_ns = $realtime;
      if (watch_smp_ready && !core_in_reset && !smp_ready) begin
        if (smp_ready_low_cycles == 0)
          note("smp_ready fell at line rate");
        smp_ready_low_cycles++;
      end
      if (watch_idle && !core_in_reset && (!smp_ready || !cof_ready || dec_valid))
        fail($sformatf("idle core shows smp_ready %0b, cof_ready %0b, dec_valid %0b", smp_ready, cof_ready, dec_valid));
      if (smp_valid && !smp_ready && !core_in_reset)
        smp_stalled_cycles++;
      if (cof_valid && cof_ready && !core_in_reset) begin
        cof_taken++;
        for (int f = 0; f < expected_frames; f++) begin
          // Frame f is surely active while its last decision cannot have entered the FIFO yet
          if (sof_taken_cycle[f] >= 0 && sof_taken_cycle[f] < cycle && decision_index < expected_frame_end[f] - FIFO_DEPTH)
            fail($sformatf("coefficient write accepted while frame %0d is active", f));
        end
      end
    end
    dec_waiting = armed && !core_in_reset && dec_valid && !dec_ready;
    dec_held = {dec_eof, dec_data};
  end

  // SAMPLE RATE AND CHAIN SKEW

  // Measured at the port, so that a run can show the pattern it claims to offer
  bit watch_rate = 1'b0;
  longint rate_window [$];                      // transfers within the last symbol period
  int rate_densest = 0;
  int rate_run = 0;
  int rate_longest_run = 0;
  longint rate_last_cycle = -2;
  int skew_count [4];
  int skew_frame = -1;
  int skew_largest [0:FRAME_MAX-1];

  always @(negedge clk) begin
    logic [3:0] mask;
    int lowest;
    int highest;
    mask = case_cfg[3:0];
    if (watch_rate && smp_valid && smp_ready && !core_in_reset) begin
      rate_window.push_back(cycle);
      while (cycle - rate_window[0] >= longint'(SYMBOL_PERIOD))
        void'(rate_window.pop_front());
      if (rate_window.size() > rate_densest)
        rate_densest = rate_window.size();
      rate_run = (cycle == rate_last_cycle + 1) ? rate_run + 1 : 1;
      if (rate_run > rate_longest_run)
        rate_longest_run = rate_run;
      rate_last_cycle = cycle;

      // lead of the furthest chain of the mask over the slowest
      if (smp_sof && skew_frame < FRAME_MAX - 1) begin
        skew_frame++;
        skew_count = '{0, 0, 0, 0};
        skew_largest[skew_frame] = 0;
      end
      if (skew_frame >= 0 && mask[smp_chain]) begin
        skew_count[smp_chain]++;
        lowest = SAMPLE_MAX;
        highest = 0;
        for (int c = 0; c < 4; c++) begin
          if (mask[c] && skew_count[c] < lowest)
            lowest = skew_count[c];
          if (mask[c] && skew_count[c] > highest)
            highest = skew_count[c];
        end
        if (highest - lowest > skew_largest[skew_frame])
          skew_largest[skew_frame] = highest - lowest;
      end
    end
  end

  // DECISION READY

  int dec_ready_mode = READY_HIGH;
  int dec_ready_pct = 50;

  initial begin
    forever begin
      clk_drive_point();
      case (dec_ready_mode)
        READY_HIGH: dec_ready = 1'b1;
        READY_LOW: dec_ready = 1'b0;
        default: dec_ready = ($urandom_range(99) < dec_ready_pct);
      endcase
    end
  end

  // SAMPLE DRIVER

  logic [27:0] offer_word [$];
  int offer_pause [$];
  int offer_marks [$];                          // frame whose first symbol this sample completes, or -1
  int sample_pace = PACE_LINE;
  int sample_gap_pct = 0;
  int frames_released = FRAME_MAX;
  int frames_offered = 0;
  int samples_taken = 0;
  bit samples_running = 1'b0;

  task automatic smp_idle();
    smp_valid = 1'b0;
    {smp_eof, smp_sof, smp_chain, smp_i, smp_q} = 24'($urandom());
  endtask

  task automatic smp_offer(input logic [27:0] word);
    smp_valid = 1'b1;
    {smp_eof, smp_sof, smp_chain, smp_i, smp_q} = word[23:0];
  endtask

  // Marks the sample that completes each frame's first symbol on the chains of the mask
  task automatic mark_first_symbols(input logic [3:0] mask);
    int counts [4];
    int frame;
    bit open;
    frame = -1;
    open = 1'b0;
    counts = '{0, 0, 0, 0};
    offer_marks.delete();
    foreach (offer_word[n]) begin
      offer_marks.push_back(-1);
      if (offer_word[n][SOF_BIT]) begin
        frame++;
        open = 1'b1;
        counts = '{0, 0, 0, 0};
      end
      if (open && mask[offer_word[n][21:20]]) begin
        counts[offer_word[n][21:20]]++;
        if ((!mask[0] || counts[0] >= 16) && (!mask[1] || counts[1] >= 16) && (!mask[2] || counts[2] >= 16)
            && (!mask[3] || counts[3] >= 16)) begin
          offer_marks[n] = frame;
          open = 1'b0;
        end
      end
    end
  endtask

  task automatic offer_frames(input int first, input int last);
    offer_word.delete();
    offer_pause.delete();
    for (int n = case_frame_sample[first]; n < case_frame_sample[last + 1]; n++) begin
      offer_word.push_back(case_sample[n]);
      offer_pause.push_back(0);
    end
    mark_first_symbols(case_cfg[3:0]);
    frames_released = FRAME_MAX;
  endtask

  // Regroups one frame by chain and symbol in the given chain order, with smp_sof moved to the new
  // first sample and an optional pause in smp_valid before the frame's very last sample
  task automatic offer_frame_grouped(input int frame, input int order [4], input int last_pause);
    int chain_samples [4][$];
    int symbols;
    int first;
    logic [27:0] word;
    for (int n = case_frame_sample[frame]; n < case_frame_sample[frame + 1]; n++)
      chain_samples[case_sample[n][21:20]].push_back(n);
    symbols = 0;
    for (int c = 0; c < 4; c++) begin
      if (chain_samples[c].size() % 16 != 0)
        fail($sformatf("case %s frame %0d: chain %0d has %0d samples", case_name, frame, c, chain_samples[c].size()));
      if (chain_samples[c].size() / 16 > symbols)
        symbols = chain_samples[c].size() / 16;
    end
    first = offer_word.size();
    for (int s = 0; s < symbols; s++) begin
      foreach (order[k]) begin
        for (int x = 0; x < 16 && 16 * s + x < chain_samples[order[k]].size(); x++) begin
          word = case_sample[chain_samples[order[k]][16 * s + x]];
          word[SOF_BIT] = (offer_word.size() == first);
          offer_word.push_back(word);
          offer_pause.push_back(0);
        end
      end
    end
    offer_pause[offer_pause.size() - 1] = last_pause;
  endtask

  // Regroups one frame around one chain. Ahead, that chain sends each symbol in full before the
  // others begin the symbol before it. Behind, it sends its symbols in pairs, back to back, once
  // the others have sent both.
  task automatic offer_frame_skewed(input int frame, input int skewed, input bit ahead);
    int chain_samples [4][$];
    int block_chain [$];
    int block_symbol [$];
    int symbols;
    int first;
    logic [27:0] word;
    for (int n = case_frame_sample[frame]; n < case_frame_sample[frame + 1]; n++)
      chain_samples[case_sample[n][21:20]].push_back(n);
    symbols = chain_samples[skewed].size() / 16;
    for (int c = 0; c < 4; c++) begin
      if (symbols == 0 || chain_samples[c].size() != 16 * symbols) begin
        fail($sformatf("case %s frame %0d: chain %0d has %0d samples", case_name, frame, c, chain_samples[c].size()));
        return;
      end
    end

    // blocks of one chain's symbol
    if (ahead) begin
      block_chain.push_back(skewed);
      block_symbol.push_back(0);
      for (int s = 0; s < symbols; s++) begin
        if (s + 1 < symbols) begin
          block_chain.push_back(skewed);
          block_symbol.push_back(s + 1);
        end
        for (int c = 0; c < 4; c++) begin
          if (c != skewed) begin
            block_chain.push_back(c);
            block_symbol.push_back(s);
          end
        end
      end
    end else begin
      for (int s = 0; s < symbols; s += 2) begin
        for (int t = s; t < s + 2 && t < symbols; t++) begin
          for (int c = 0; c < 4; c++) begin
            if (c != skewed) begin
              block_chain.push_back(c);
              block_symbol.push_back(t);
            end
          end
        end
        for (int t = s; t < s + 2 && t < symbols; t++) begin
          block_chain.push_back(skewed);
          block_symbol.push_back(t);
        end
      end
    end

    first = offer_word.size();
    foreach (block_chain[b]) begin
      for (int x = 0; x < 16; x++) begin
        word = case_sample[chain_samples[block_chain[b]][16 * block_symbol[b] + x]];
        word[SOF_BIT] = (offer_word.size() == first);
        offer_word.push_back(word);
        offer_pause.push_back(0);
      end
    end
  endtask

  task automatic drive_samples(input int first);
    int index;
    int credit;
    int pause;
    bit offering;
    longint recent [$];                         // transfer cycles of the last 64 samples
    index = first;
    credit = SYMBOL_PERIOD;
    offering = 1'b0;
    samples_running = 1'b1;
    frames_offered = 0;
    for (int n = 0; n < first; n++)
      frames_offered += offer_word[n][SOF_BIT];
    pause = (index < offer_word.size()) ? offer_pause[index] : 0;
    while (index < offer_word.size()) begin
      clk_drive_point();
      if (!offering) begin
        if (pause > 0) begin
          pause--;
        end else if (!(offer_word[index][SOF_BIT] && frames_offered >= frames_released)) begin
          case (sample_pace)
            PACE_LINE: offering = (credit >= SYMBOL_PERIOD);
            PACE_BURST: offering = 1'b1;
            PACE_PERIOD: offering = (recent.size() < SYMBOL_SAMPLES) || (cycle - recent[0] >= longint'(SYMBOL_PERIOD));
            default: offering = ($urandom_range(99) >= sample_gap_pct);
          endcase
          if (offering && offer_word[index][SOF_BIT])
            frames_offered++;
        end
      end
      if (offering)
        smp_offer(offer_word[index]);
      else
        smp_idle();

      clk_sample_point();
      if (offering && smp_ready && !core_in_reset) begin
        if (offer_marks[index] >= 0)
          first_symbol_done[offer_marks[index]] = cycle;
        if (offer_word[index][SOF_BIT] && frames_offered <= FRAME_MAX)
          sof_taken_cycle[frames_offered - 1] = cycle;
        samples_taken++;
        index++;
        offering = 1'b0;
        credit -= SYMBOL_PERIOD;
        recent.push_back(cycle);
        if (recent.size() > SYMBOL_SAMPLES)
          void'(recent.pop_front());
        if (index < offer_word.size())
          pause = offer_pause[index];
      end

      // line rate: 64 samples per symbol period, at most one sample of credit saved
      if (credit < SYMBOL_PERIOD)
        credit += SYMBOL_SAMPLES;
    end
    clk_drive_point();
    smp_idle();
    samples_running = 1'b0;
  endtask

  task automatic start_samples(input int pace, input int gap_pct);
    sample_pace = pace;
    sample_gap_pct = gap_pct;
    samples_taken = 0;
    fork
      drive_samples(0);
    join_none
    wait (samples_running);
  endtask

  // COEFFICIENT DRIVER

  logic [75:0] cof_list [$];

  task automatic cof_idle();
    cof_valid = 1'b0;
    cof_addr = 12'($urandom());
    cof_data = {$urandom(), $urandom()};
  endtask

  bit cof_running = 1'b0;

  task automatic drive_coefficients(input int gap_pct);
    longint start;
    cof_running = 1'b1;
    foreach (cof_list[n]) begin
      clk_drive_point();
      while (gap_pct > 0 && $urandom_range(99) < gap_pct) begin
        cof_idle();
        clk_drive_point();
      end
      cof_valid = 1'b1;
      cof_addr = cof_list[n][75:64];
      cof_data = cof_list[n][63:0];
      start = cycle;
      clk_sample_point();
      while (!(cof_ready && !core_in_reset)) begin
        if (cycle - start > 50000) begin
          fail($sformatf("coefficient write %0d of %0d not accepted within 50000 cycles", n, cof_list.size()));
          $finish;
        end
        clk_drive_point();
        clk_sample_point();
      end
    end
    clk_drive_point();
    cof_idle();
    cof_running = 1'b0;
  endtask

  task automatic load_coefficients(input int gap_pct);
    cof_list.delete();
    for (int n = 0; n < case_coefs; n++)
      cof_list.push_back(case_coef[n]);
    drive_coefficients(gap_pct);
  endtask

  // Row of a word's energy in the case's coefficient list
  function automatic int energy_entry(input logic [5:0] word);
    for (int n = 0; n < case_coefs; n++) begin
      if (case_coef[n][75:74] == 2'd2 && case_coef[n][69:64] == word)
        return n;
    end
    return -1;
  endfunction

  // RING AGENT

  int ring_gap_pct = 0;
  bit ring_garbage = 1'b0;                      // random bytes while nothing is queued
  logic [7:0] ring_queue [$];
  bit ring_queue_ends [$];                      // the byte ends a request that expects a response
  int ring_bytes_sent = 0;
  int ring_requests = 0;                        // requests that expect a response
  int ring_responses = 0;                       // of those, answered or aborted
  bit ring_response_aborted = 1'b0;
  longint ring_request_edge = 0;                // ring edge of the request's last byte
  real ring_request_ns = 0.0;
  logic [7:0] ring_request_header = '0;
  logic [7:0] ring_header = '0;
  logic [7:0] ring_response [0:5];
  int ring_response_bytes = 0;
  bit verbose = 1'b0;

  // Byte driver: one queued byte per ring cycle, with random gaps when asked
  initial begin
    bit sending;
    forever begin
      ring_drive_point();
      sending = (ring_queue.size() > 0) && !(ring_gap_pct > 0 && $urandom_range(99) < ring_gap_pct);
      ring_in_valid = sending || (ring_garbage && ring_queue.size() == 0);
      ring_in_data = sending ? ring_queue[0] : 8'($urandom());
      ring_sample_point();
      if (sending) begin
        if (ring_queue_ends[0]) begin
          ring_request_header = ring_header;
          ring_request_edge = ring_cycle;
          ring_request_ns = $realtime;
          ring_requests++;
        end
        void'(ring_queue.pop_front());
        void'(ring_queue_ends.pop_front());
        ring_bytes_sent++;
      end
    end
  end

  always @(rst_n or ring_rst_n) begin
    if (verbose)
      note($sformatf("rst_n %0b, ring_rst_n %0b", rst_n, ring_rst_n));
  end

  always @(negedge ring_clk) begin
    if (verbose)
      note($sformatf("ring in %0b 0x%02x, out %0b 0x%02x, in reset %0b", ring_in_valid, ring_in_data,
                     ring_out_valid, ring_out_data, ring_in_reset));
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if (ring_in_reset) begin
        if (ring_out_valid)
          fail("ring_out_valid high while the ring is in reset");
        if (ring_responses != ring_requests) begin
          ring_response_aborted = 1'b1;
          ring_responses = ring_requests;
        end
        ring_response_bytes = 0;
      end else if (ring_out_valid) begin
        if (ring_response_bytes == 0) begin
          if (ring_responses == ring_requests)
            fail($sformatf("ring response byte 0x%02x without a request", ring_out_data));
          else if (ring_cycle - ring_request_edge < 1 || ring_cycle - ring_request_edge > RESPONSE_LIMIT)
            fail($sformatf("ring response started %0d cycles after the request", ring_cycle - ring_request_edge));
        end
        ring_response[ring_response_bytes] = ring_out_data;
        ring_response_bytes++;
        if (ring_response_bytes == 6) begin
          ring_response_bytes = 0;
          if (ring_responses != ring_requests) begin
            ring_response_aborted = 1'b0;
            ring_responses++;
          end
        end
      end else begin
        if (ring_response_bytes != 0) begin
          fail($sformatf("ring response broke off after %0d bytes", ring_response_bytes));
          ring_response_bytes = 0;
        end
        if (ring_responses != ring_requests && ring_cycle - ring_request_edge > RESPONSE_LIMIT) begin
          fail($sformatf("no ring response within %0d cycles to header 0x%02x", RESPONSE_LIMIT, ring_request_header));
          ring_response_aborted = 1'b1;
          ring_responses = ring_requests;
        end
      end
    end
  end

  // Queues a request, or its first bytes, and returns once the last of them is on the ring
  task automatic ring_send(input logic [7:0] header, input logic [31:0] data, input int byte_count, input bit expect_response);
    logic [7:0] bytes [5];
    int target;
    bytes = '{header, data[7:0], data[15:8], data[23:16], data[31:24]};
    target = ring_bytes_sent + ring_queue.size() + byte_count;
    ring_header = header;
    for (int n = 0; n < byte_count; n++) begin
      ring_queue.push_back(bytes[n]);
      ring_queue_ends.push_back(expect_response && byte_count == 5 && n == 4);
    end
    wait (ring_bytes_sent >= target);
  endtask

  // Waits for the response to the request whose last byte is already on the ring
  task automatic ring_await(input bit write, input logic [6:0] address, input logic [31:0] data,
                            output logic [31:0] value, output logic [7:0] status);
    int id;
    id = ring_requests;
    wait (ring_responses >= id);
    if (ring_response_aborted) begin
      fail($sformatf("ring access 0x%02x got no response", {write, address}));
      value = '0;
      status = 8'hFF;
      return;
    end
    value = {ring_response[4], ring_response[3], ring_response[2], ring_response[1]};
    status = ring_response[5];
    if (ring_response[0] !== {write, address})
      fail($sformatf("ring response header 0x%02x to request 0x%02x", ring_response[0], {write, address}));
    if (status > NO_REGISTER)
      fail($sformatf("ring status 0x%02x to request 0x%02x", status, {write, address}));
    if ((status == REFUSED || status == NO_REGISTER) && value !== '0)
      fail($sformatf("ring data 0x%08x with status 0x%02x, expected 0", value, status));
    if (write && (status == DONE || status == BUSY) && value !== data)
      fail($sformatf("ring write 0x%02x echoed 0x%08x, wrote 0x%08x", address, value, data));
  endtask

  task automatic ring_access(input bit write, input logic [6:0] address, input logic [31:0] data,
                             output logic [31:0] value, output logic [7:0] status);
    ring_send({write, address}, data, 5, 1'b1);
    ring_await(write, address, data, value, status);
  endtask

  task automatic ring_check(input bit write, input logic [6:0] address, input logic [31:0] data,
                            input logic [7:0] status_expected, input logic [31:0] value_expected, input string what);
    logic [31:0] value;
    logic [7:0] status;
    ring_access(write, address, data, value, status);
    if (status !== status_expected || value !== value_expected)
      fail($sformatf("%s: %s 0x%02x gave status 0x%02x data 0x%08x, expected 0x%02x 0x%08x",
                     what, write ? "write" : "read", address, status, value, status_expected, value_expected));
  endtask

  task automatic ring_read_expect(input logic [6:0] address, input logic [31:0] value_expected, input string what);
    ring_check(1'b0, address, 32'($urandom()), DONE, value_expected, what);
  endtask

  task automatic ring_write_expect(input logic [6:0] address, input logic [31:0] data, input string what);
    ring_check(1'b1, address, data, DONE, data, what);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value, input string what);
    logic [7:0] status;
    ring_access(1'b0, address, 32'($urandom()), value, status);
    if (status !== DONE)
      fail($sformatf("%s: read 0x%02x gave status 0x%02x", what, address, status));
  endtask

  // COMMON STEPS

  task automatic bring_up();
    fork
      begin
        repeat (10) @(posedge clk);
        #(0.3 * period_ns) rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge ring_clk);
        #3.0 ring_rst_n = 1'b1;
      end
    join
    repeat (HANDSHAKE_SETTLE + 2) @(posedge ring_clk);
  endtask

  // Drops rst_n between edges for the given number of clk edges
  task automatic core_reset_fall();
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b0;
  endtask

  task automatic core_reset_rise();
    #(0.3 * period_ns) rst_n = 1'b1;
  endtask

  task automatic write_frame_cfg(input logic [6:0] value);
    ring_write_expect(FRAME_CFG, {25'b0, value}, "FRAME_CFG write");
    ring_read_expect(FRAME_CFG, {25'b0, cfg_stored(value)}, "FRAME_CFG read back");
  endtask

  task automatic wait_decisions(input longint limit, input string what);
    longint start;
    start = cycle;
    while (decision_index < expected_total) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d decisions after %0d cycles", what, decision_index, expected_total, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_samples(input longint limit, input string what);
    longint start;
    start = cycle;
    while (samples_running) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: samples still offered after %0d cycles", what, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_core_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(CORE_STATUS, value, "CORE_STATUS");
      if (value == '0)
        return;
      repeat (10) @(posedge ring_clk);
    end
    fail($sformatf("CORE_STATUS still 0x%08x after the last decision", value));
  endtask

  // Runs the offered frames against the expected decisions and waits for all of them
  task automatic run_frames(input int pace, input int gap_pct, input int ready_mode, input string what);
    dec_ready_mode = ready_mode;
    start_samples(pace, gap_pct);
    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, what);
    wait_samples(5000, what);
  endtask

  task automatic case_with_frames(input string name, input int coef_gap_pct, input int pace, input int gap_pct,
                                  input int ready_mode);
    load_case(name);
    write_frame_cfg(case_cfg_written);
    load_coefficients(coef_gap_pct);
    expect_frames(0, case_frames - 1);
    offer_frames(0, case_frames - 1);
    run_frames(pace, gap_pct, ready_mode, name);
    note($sformatf("case %s: %0d decisions match", name, decision_index));
  endtask

  task automatic check_counters(input logic [31:0] accesses, input logic [31:0] decisions, input string what);
    wait_core_idle();
    ring_read_expect(ACCESS_COUNT, accesses, {what, ": ACCESS_COUNT"});
    ring_read_expect(DECISION_COUNT, decisions, {what, ": DECISION_COUNT"});
  endtask

  // RESET EDGES

  // E1 of the core reset, planned before anything is offered so that a transfer taken ahead of the
  // fall is already placed against it
  longint reset_first_edge = -16;

  // Returns on the falling edge before the given rising edge, so that a drive point after it
  // reaches the design on the edge after that one
  task automatic clk_sample_before(input longint edge_index);
    do clk_sample_point(); while (cycle < edge_index);
    if (cycle != edge_index)
      fail($sformatf("bench timing: reached edge %0d, planned %0d", cycle, edge_index));
  endtask

  task automatic ring_sample_before(input longint edge_index);
    do ring_sample_point(); while (ring_cycle < edge_index);
    if (ring_cycle != edge_index)
      fail($sformatf("bench timing: reached ring edge %0d, planned %0d", ring_cycle, edge_index));
  endtask

  // ENERGY STORE MODEL

  // Every energy write that the port takes goes into this copy. With every codeword and tail 0,
  // each quadrant of a word scores -E, so a frame decides the lowest word of least energy in
  // quadrant 0. The write taken with a smp_sof is used by its frame, so the copy is written first.
  bit energy_watch = 1'b0;
  logic [23:0] energy_model [64];
  longint energy_writes_taken = 0;
  int energy_writes_second_edge = 0;
  longint energy_sof_edge = -1;
  longint energy_edge_after_reset = -1;         // first energy write after E2

  function automatic logic [5:0] least_energy();
    logic [5:0] word;
    word = 6'd0;
    for (int w = 1; w < 64; w++) begin
      if (energy_model[w] < energy_model[word])
        word = 6'(w);
    end
    return word;
  endfunction

  always @(negedge clk) begin
    if (energy_watch && cof_valid && cof_ready) begin
      if (cof_addr[11:10] == 2'd2) begin
        energy_model[cof_addr[5:0]] = cof_data[23:0];
        energy_writes_taken++;
        if (cycle == reset_first_edge + 1)
          energy_writes_second_edge++;
        if (cycle > reset_first_edge + 1 && energy_edge_after_reset < 0)
          energy_edge_after_reset = cycle;
      end
    end
    if (energy_watch && smp_valid && smp_ready && smp_sof) begin
      expected_decision[0] = {1'b1, 2'b00, least_energy()};
      energy_sof_edge = cycle;
    end
  end

  // Zero codewords and tails, every energy at its largest value
  task automatic clear_coefficients();
    cof_list.delete();
    for (int store = 0; store < 2; store++) begin
      for (int row = 0; row < 1024; row++)
        cof_list.push_back({2'(store), 10'(row), 64'h0});
    end
    for (int w = 0; w < 64; w++)
      cof_list.push_back({12'h800 | 12'(w), 64'hFF_FFFF});
    drive_coefficients(0);
  endtask

  // One symbol on all four chains, held as a case so that the bench's frame tasks can offer it.
  // Its decision is set by the energy store model when its smp_sof is taken.
  task automatic zero_codeword_case();
    case_name = "zero codewords";
    case_samples = SYMBOL_SAMPLES;
    for (int n = 0; n < SYMBOL_SAMPLES; n++)
      case_sample[n] = {4'b0, n >= SYMBOL_SAMPLES - 4, n == 0, 2'(n % 4), 20'($urandom())};
    case_decisions = 1;
    case_decision[0] = 9'h100;
    case_frames = 1;
    case_frame_sample[0] = 0;
    case_frame_sample[1] = SYMBOL_SAMPLES;
    case_frame_decision[0] = 0;
    case_frame_decision[1] = 1;
    case_cfg_written = FRAME_CFG_RESET;
    case_cfg = FRAME_CFG_RESET;
  endtask

  // RING OUTPUT BY EDGE

  bit ring_edge_watch = 1'b0;
  logic [8:0] ring_out_at [longint];            // {valid, data} seen at each ring edge

  always @(negedge ring_clk) begin
    if (ring_edge_watch)
      ring_out_at[ring_cycle] = {ring_out_valid, ring_out_data};
  end

  // PARTS OF A RUN

  // Ends one part of a run as the run's end does, then drops both resets between edges so that
  // the next part starts with bring_up as a run does
  task automatic next_part();
    repeat (500) @(posedge clk);
    if (decision_index != expected_total)
      fail($sformatf("%0d of %0d decisions before the next part", decision_index, expected_total));
    if (ring_responses != ring_requests)
      fail("a ring request is still waiting before the next part");
    fork
      core_reset_fall();
      begin
        @(posedge ring_clk);
        #3.0 ring_rst_n = 1'b0;
      end
    join
  endtask

  // RESET BYPASS

  // With test_mode at 1 the pin is the reset itself: the ports close as the pin falls, and the
  // readies rise on the 12th edge after the last edge in reset, as after a core reset
  task automatic test_reset_bypass();
    longint last_reset_edge;
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    core_reset_rise();
    clk_sample_point();
    last_reset_edge = cycle - 1;
    while (!(smp_ready && cof_ready) && cycle < last_reset_edge + 20)
      clk_sample_point();
    if (cycle != last_reset_edge + 12)
      fail($sformatf("in test mode the readies rose on edge %0d after the last edge in reset, expected 12",
                     cycle - last_reset_edge));
    core_reset_fall();
    clk_sample_point();
    if (smp_ready || cof_ready || dec_valid)
      fail($sformatf("in test mode smp_ready %0b, cof_ready %0b, dec_valid %0b on the edge after the pin fell",
                     smp_ready, cof_ready, dec_valid));
    test_mode = 1'b0;
  endtask

  // TESTS

  // Four-chain or two-chain frames at line rate, with the access count read over the ring
  task automatic test_line_rate(input string name, input string figure);
    logic [31:0] accesses;
    real frames_from_ns;
    watchdog_cycles = 40000;
    bring_up();
    watch_smp_ready = 1'b1;
    load_case(name);
    write_frame_cfg(case_cfg_written);
    ring_read_expect(ACCESS_COUNT, 0, "ACCESS_COUNT after reset");
    ring_write_expect(ACCESS_COUNT, 0, "ACCESS_COUNT clear");
    load_coefficients(20);
    expect_frames(0, case_frames - 1);
    offer_frames(0, case_frames - 1);
    for (int f = 0; f < case_frames; f++)
      check_latency[f] = 1'b1;
    frames_from_ns = $realtime;
    run_frames(PACE_LINE, 0, READY_HIGH, name);
    wait_core_idle();
    ring_read(ACCESS_COUNT, accesses, "ACCESS_COUNT");
    $display("FIGURE %s %0d", figure, accesses);
    if (accesses != case_count[5])
      fail($sformatf("ACCESS_COUNT %0d, expected %0d", accesses, case_count[5]));
    ring_read_expect(DECISION_COUNT, case_count[2], "DECISION_COUNT");
    watch_smp_ready = 1'b0;
    note($sformatf("smp_ready low for %0d cycles, first decisions within %0d cycles", smp_ready_low_cycles, max_first_latency));
    if (smp_ready_low_cycles != 0)
      fail($sformatf("smp_ready low for %0d cycles at line rate", smp_ready_low_cycles));
    $display("FIGURE frames_from_ns %0d", longint'(frames_from_ns));
    $display("FIGURE frames_to_ns %0d", longint'(last_decision_ns));
  endtask

  // Samples back to back: the decision interval against 16 n P + 14
  task automatic test_burst();
    watchdog_cycles = 30000;
    bring_up();
    load_case("full4");
    write_frame_cfg(case_cfg_written);
    ring_write_expect(ACCESS_COUNT, 0, "ACCESS_COUNT clear");
    load_coefficients(0);
    expect_frames(0, case_frames - 1);
    offer_frames(0, case_frames - 1);
    check_latency[0] = 1'b1;
    run_frames(PACE_BURST, 0, READY_HIGH, "full4");
    $display("FIGURE symbol_cycles %0d", max_interval);
    note($sformatf("first decision %0d cycles after the first symbol", max_first_latency));
    if (max_interval > BURST_INTERVAL_LIMIT)
      fail($sformatf("decisions %0d cycles apart, limit %0d", max_interval, BURST_INTERVAL_LIMIT));
    check_counters(case_count[5], case_count[2], "burst");
  endtask

  // A period's 64 samples back to back in every symbol period, with chain 0 a whole symbol ahead
  // of the others in even frames and chain 3 a whole symbol behind them in odd frames
  task automatic test_skewed_bursts();
    watchdog_cycles = 40000;
    bring_up();
    watch_smp_ready = 1'b1;
    load_case("full4");
    if (case_frames < 2 || case_cfg[3:0] != 4'hF) begin
      fail($sformatf("case full4 has %0d frames with mask 0x%0x, the run needs two four-chain frames", case_frames, case_cfg[3:0]));
      $finish;
    end
    write_frame_cfg(case_cfg_written);
    ring_write_expect(ACCESS_COUNT, 0, "ACCESS_COUNT clear");
    load_coefficients(0);
    expect_frames(0, case_frames - 1);
    offer_word.delete();
    offer_pause.delete();
    for (int f = 0; f < case_frames; f++)
      offer_frame_skewed(f, (f % 2 == 0) ? 0 : 3, f % 2 == 0);
    mark_first_symbols(case_cfg[3:0]);
    frames_released = FRAME_MAX;
    if (offer_word.size() != case_samples)
      fail($sformatf("regrouped full4 holds %0d samples of %0d", offer_word.size(), case_samples));
    check_latency[0] = 1'b1;
    watch_rate = 1'b1;
    run_frames(PACE_PERIOD, 0, READY_HIGH, "full4 skewed");
    watch_rate = 1'b0;
    check_counters(case_count[5], case_count[2], "skewed bursts");
    watch_smp_ready = 1'b0;

    $display("FIGURE line_ready_low %0d", smp_ready_low_cycles);
    $display("FIGURE line_window_samples %0d", rate_densest);
    note($sformatf("densest %0d samples in %0d cycles, longest burst %0d, first decision within %0d cycles",
                   rate_densest, SYMBOL_PERIOD, rate_longest_run, max_first_latency));
    if (smp_ready_low_cycles != 0)
      fail($sformatf("smp_ready low for %0d cycles at line rate", smp_ready_low_cycles));
    if (rate_densest > SYMBOL_SAMPLES)
      fail($sformatf("%0d samples taken within %0d cycles, above the line rate", rate_densest, SYMBOL_PERIOD));
    if (rate_densest < SYMBOL_SAMPLES || rate_longest_run < SYMBOL_SAMPLES)
      fail($sformatf("no period's samples went back to back (densest %0d, longest burst %0d)", rate_densest, rate_longest_run));
    for (int f = 0; f < case_frames; f++) begin
      note($sformatf("frame %0d: chains up to %0d samples apart", f, skew_largest[f]));
      if (skew_largest[f] != SKEW_LIMIT)
        fail($sformatf("frame %0d: chains up to %0d samples apart, a whole symbol ahead is %0d", f, skew_largest[f], SKEW_LIMIT));
    end
  endtask

  // Clock running, no frame and no coefficient write
  task automatic test_idle();
    logic [31:0] accesses;
    real idle_from_ns;
    watchdog_cycles = 20000;
    bring_up();
    load_case("full4");
    write_frame_cfg(case_cfg_written);
    ring_write_expect(ACCESS_COUNT, 0, "ACCESS_COUNT clear");
    idle_from_ns = $realtime;
    watch_idle = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("FIGURE idle_from_ns %0d", longint'(idle_from_ns));
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    ring_read(ACCESS_COUNT, accesses, "ACCESS_COUNT");
    watch_idle = 1'b0;
    $display("FIGURE sram_idle %0d", accesses);
    if (accesses != 0)
      fail($sformatf("%0d macro accesses in idle", accesses));
    ring_read_expect(DECISION_COUNT, 0, "DECISION_COUNT in idle");
    ring_read_expect(CORE_STATUS, 0, "CORE_STATUS in idle");
  endtask

  // Random gaps everywhere, and dec_ready held low for more than four symbols
  task automatic test_stalls();
    longint hold_start;
    watchdog_cycles = 60000;
    bring_up();
    ring_gap_pct = 40;
    load_case("full4");
    write_frame_cfg(case_cfg_written);
    load_coefficients(50);
    expect_frames(0, case_frames - 1);
    offer_frames(0, case_frames - 1);
    smp_stalled_cycles = 0;
    dec_ready_mode = READY_LOW;
    start_samples(PACE_RANDOM, 40);

    // hold until the FIFO is full and the input has backed up
    wait (dec_valid);
    hold_start = cycle;
    cof_list.delete();
    cof_list.push_back({12'hC00, 64'h0123_4567_89AB_CDEF});
    fork
      drive_coefficients(0);
    join_none
    while (cycle - hold_start < 5 * SYMBOL_PERIOD || smp_stalled_cycles < 200) begin
      @(posedge clk);
      if (cycle - hold_start > 30000) begin
        fail($sformatf("smp_ready stalled only %0d cycles with dec_ready low", smp_stalled_cycles));
        $finish;
      end
    end
    ring_read_expect(CORE_STATUS, 32'h9, "CORE_STATUS with the FIFO full");
    ring_read_expect(DECISION_COUNT, FIFO_DEPTH, "DECISION_COUNT with dec_ready low");
    if (decision_index != 0 || cof_taken != case_coefs)
      fail("a decision or coefficient write passed while dec_ready was low in a frame");
    note($sformatf("dec_ready held low %0d cycles, smp_ready stalled %0d of them", cycle - hold_start, smp_stalled_cycles));

    dec_ready_mode = READY_RANDOM;
    dec_ready_pct = 50;
    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, "full4");
    wait_samples(5000, "full4");
    repeat (200) @(posedge clk);
    if (cof_taken != case_coefs + 1)
      fail("coefficient write offered in the frame was not accepted after it");
    check_counters(case_count[5], case_count[2], "stalls");
  endtask

  // Core reset alone, in mid-symbol and with a coefficient write held over it
  task automatic test_core_reset();
    int entry;
    logic [5:0] word;
    longint fall_cycle;
    longint rise_cycle;
    int taken;
    watchdog_cycles = 60000;
    bring_up();
    load_case("full4");
    write_frame_cfg(case_cfg_written);
    load_coefficients(20);
    expect_frames(0, 1);
    offer_frames(0, 1);
    frames_released = 1;
    dec_ready_mode = READY_LOW;
    start_samples(PACE_LINE, 0);

    // in mid-symbol of the first frame, with a decision waiting; the source goes on without restarting
    wait (samples_taken >= 150);
    core_reset_fall();
    fall_cycle = cycle;
    if (!dec_valid)
      fail("no decision waiting when the core reset fell");
    wait (core_in_reset);
    dec_ready_mode = READY_HIGH;
    note($sformatf("core reset at sample %0d after %0d decisions", samples_taken, decision_index));
    if (decision_index >= expected_frame_end[0])
      fail("the first frame had ended before the core reset");
    decision_index = expected_frame_end[0];
    decision_frame = 1;
    decision_opens_frame = 1'b1;
    sof_taken_cycle[0] = -1;

    // the ring keeps working and refuses core registers
    repeat (HANDSHAKE_SETTLE) @(posedge ring_clk);
    ring_read_expect(RING_STATUS, 32'h1, "RING_STATUS in core reset");
    ring_write_expect(RING_SCRATCH, 32'hC0DE_5A17, "RING_SCRATCH write in core reset");
    ring_read_expect(RING_SCRATCH, 32'hC0DE_5A17, "RING_SCRATCH read in core reset");
    ring_check(1'b0, FRAME_CFG, 32'h0, REFUSED, 32'h0, "FRAME_CFG read in core reset");
    ring_check(1'b1, FRAME_CFG, 32'h21, REFUSED, 32'h0, "FRAME_CFG write in core reset");
    ring_check(1'b0, DECISION_COUNT, 32'h0, REFUSED, 32'h0, "DECISION_COUNT read in core reset");
    ring_read_expect(RING_STATUS, 32'h3, "RING_STATUS after refusals");
    while (cycle - fall_cycle < 2500)
      @(posedge clk);
    core_reset_rise();
    rise_cycle = cycle;
    taken = samples_taken;
    wait (!core_in_reset);
    repeat (40) @(posedge clk);
    if (samples_taken == taken)
      fail("no sample accepted after the core reset");

    // core registers back at their reset values
    repeat (HANDSHAKE_SETTLE) @(posedge ring_clk);
    ring_read_expect(FRAME_CFG, {25'b0, FRAME_CFG_RESET}, "FRAME_CFG after core reset");
    ring_read_expect(DECISION_COUNT, 0, "DECISION_COUNT after core reset");
    ring_read_expect(ACCESS_COUNT, 0, "ACCESS_COUNT after core reset");
    ring_read_expect(RING_STATUS, 32'h2, "RING_STATUS after core reset");
    ring_write_expect(RING_STATUS, 32'h2, "RING_STATUS clear");
    ring_read_expect(RING_STATUS, 32'h0, "RING_STATUS cleared");
    write_frame_cfg(case_cfg_written);

    // the next frame decodes exactly
    frames_released = 2;
    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, "full4 after core reset");
    wait_samples(5000, "full4 after core reset");
    check_counters(case_symbol_accesses * (expected_total - expected_frame_end[0]),
                   expected_total - expected_frame_end[0], "second frame after core reset");

    // a coefficient write held over a core reset lands in the first cycle cof_ready rises
    word = case_decision[0][5:0];
    entry = energy_entry(word);
    if (entry < 0) begin
      fail($sformatf("case full4 has no energy write for word %0d", word));
      return;
    end
    cof_list.delete();
    cof_list.push_back({case_coef[entry][75:64], 64'hFF_FFFF});
    drive_coefficients(0);
    taken = cof_taken;
    core_reset_fall();
    fall_cycle = cycle;
    wait (core_in_reset);
    cof_list.delete();
    cof_list.push_back(case_coef[entry]);
    fork
      drive_coefficients(0);
    join_none
    while (cycle - fall_cycle < 6)
      @(posedge clk);
    core_reset_rise();
    rise_cycle = cycle;
    while (cof_taken == taken) begin
      @(posedge clk);
      if (cycle - rise_cycle > 100) begin
        fail("held coefficient write not accepted within 100 cycles of the core reset");
        $finish;
      end
    end
    note($sformatf("held coefficient write accepted %0d cycles after rst_n rose", cycle - rise_cycle));
    repeat (HANDSHAKE_SETTLE) @(posedge ring_clk);
    write_frame_cfg(case_cfg_written);
    expect_frames(0, 0);
    offer_frames(0, 0);
    run_frames(PACE_LINE, 0, READY_RANDOM, "full4 frame 1 after the held write");
    check_counters(case_symbol_accesses * expected_total, expected_total, "after the held write");
  endtask

  // Ring reset between edges. Bytes offered while the ring is in reset must be dropped, and the
  // caller's next request starts on the third edge after ring_rst_n rises.
  task automatic ring_reset_in_frame(input int low_cycles);
    @(posedge ring_clk);
    #3.0 ring_rst_n = 1'b0;
    wait (ring_in_reset);
    #1.0;
    ring_garbage = 1'b1;
    repeat (low_cycles - 2) @(posedge ring_clk);
    #3.0 ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_garbage = 1'b0;
  endtask

  // Ring reset alone in mid-traffic, and the handshake across a short core reset
  task automatic test_ring_reset();
    logic [31:0] value;
    logic [7:0] status;
    bit refused;
    watchdog_cycles = 40000;
    bring_up();
    load_case("full4");

    // an odd number of accesses, of them an odd number to core registers, the last a FRAME_CFG
    // write, then a 4-cycle core reset
    ring_write_expect(RING_SCRATCH, 32'h5EED_0001, "RING_SCRATCH write");
    ring_read_expect(RING_ID, RING_ID_VALUE, "RING_ID");
    ring_read_expect(CORE_STATUS, 0, "CORE_STATUS");
    ring_read_expect(MBIST_CTRL, 0, "MBIST_CTRL");
    ring_write_expect(FRAME_CFG, 32'h35, "FRAME_CFG write before the short core reset");
    core_reset_fall();
    repeat (4) @(posedge clk);
    core_reset_rise();
    ring_access(1'b0, FRAME_CFG, 32'h0, value, status);
    refused = (status == REFUSED);
    if (!(status == REFUSED || (status == DONE && value == {25'b0, FRAME_CFG_RESET})))
      fail($sformatf("FRAME_CFG read just after the short core reset gave status 0x%02x data 0x%08x", status, value));
    repeat (HANDSHAKE_SETTLE) @(posedge ring_clk);
    ring_read_expect(FRAME_CFG, {25'b0, FRAME_CFG_RESET}, "FRAME_CFG after the short core reset");
    ring_read_expect(RING_STATUS, refused ? 32'h2 : 32'h0, "RING_STATUS after the short core reset");
    ring_write_expect(RING_STATUS, 32'h6, "RING_STATUS clear");
    write_frame_cfg(case_cfg_written);
    ring_read_expect(DECISION_COUNT, 0, "DECISION_COUNT after the short core reset");

    // frames go on while the ring is reset twice
    load_coefficients(20);
    expect_frames(0, case_frames - 1);
    offer_frames(0, case_frames - 1);
    dec_ready_mode = READY_RANDOM;
    dec_ready_pct = 70;
    start_samples(PACE_LINE, 0);
    wait (samples_taken >= 100);
    ring_write_expect(RING_SCRATCH, 32'hCAFE_0001, "RING_SCRATCH write in the frame");

    // reset in mid-packet: three bytes of a FRAME_CFG write that must never happen
    ring_send({1'b1, FRAME_CFG}, 32'h11, 3, 1'b0);
    ring_reset_in_frame(6);
    ring_read_expect(RING_SCRATCH, 0, "RING_SCRATCH on the third edge after ring reset");
    ring_read_expect(RING_STATUS, 0, "RING_STATUS after ring reset");
    ring_read_expect(FRAME_CFG, {25'b0, case_cfg}, "FRAME_CFG after ring reset");
    if (decision_index >= expected_total)
      fail("the frames ended before the ring reset");

    // reset while a core access awaits its response; it may act or not, but sends nothing
    wait (samples_taken >= 450);
    ring_send({1'b1, FRAME_CFG}, {25'b0, case_cfg_written}, 5, 1'b1);
    ring_reset_in_frame(5);
    if (!ring_response_aborted)
      fail("a response came back across the ring reset");
    ring_read_expect(MBIST_CTRL, 0, "MBIST_CTRL read on the third edge after ring reset");
    ring_write_expect(FRAME_CFG, {25'b0, case_cfg_written}, "FRAME_CFG write after ring reset");
    ring_read_expect(FRAME_CFG, {25'b0, case_cfg}, "FRAME_CFG read after ring reset");
    if (decision_index >= expected_total)
      fail("the frames ended before the second ring reset");

    // A read in flight across the reset must not answer the first request after it. That request
    // writes a value that the count cannot reach, so a crossed response shows in its echo.
    wait (samples_taken >= 600);
    ring_send({1'b0, DECISION_COUNT}, 32'h0, 5, 1'b1);
    ring_reset_in_frame(5);
    if (!ring_response_aborted)
      fail("a response came back across the third ring reset");
    ring_write_expect(FRAME_CFG, {25'b0, case_cfg_written}, "FRAME_CFG write on the third edge after ring reset");
    ring_read_expect(FRAME_CFG, {25'b0, case_cfg}, "FRAME_CFG read after the third ring reset");
    if (decision_index >= expected_total)
      fail("the frames ended before the third ring reset");

    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, "full4 across ring resets");
    wait_samples(5000, "full4 across ring resets");
    check_counters(case_count[5], case_count[2], "after ring resets");
  endtask

  // Every register, refusals, overrun, FRAME_CFG timing and MBIST
  task automatic test_ring();
    logic [6:0] register_addresses [8];
    logic [6:0] address;
    bit checked [logic [6:0]];
    logic [31:0] value;
    logic [7:0] status;
    logic [31:0] accesses;
    real running_ns;
    real start_ns;
    bit seen_running;
    int taken;
    watchdog_cycles = 60000;
    register_addresses = '{RING_ID, RING_STATUS, RING_SCRATCH, FRAME_CFG, MBIST_CTRL, ACCESS_COUNT, DECISION_COUNT, CORE_STATUS};
    bring_up();
    ring_gap_pct = 30;

    // reset values
    ring_read_expect(RING_ID, RING_ID_VALUE, "RING_ID");
    ring_read_expect(RING_STATUS, 0, "RING_STATUS reset");
    ring_read_expect(RING_SCRATCH, 0, "RING_SCRATCH reset");
    ring_read_expect(FRAME_CFG, {25'b0, FRAME_CFG_RESET}, "FRAME_CFG reset");
    ring_read_expect(MBIST_CTRL, 0, "MBIST_CTRL reset");
    ring_read_expect(ACCESS_COUNT, 0, "ACCESS_COUNT reset");
    ring_read_expect(DECISION_COUNT, 0, "DECISION_COUNT reset");
    ring_read_expect(CORE_STATUS, 0, "CORE_STATUS reset");

    // no such register
    ring_check(1'b0, 7'h03, 32'h0, NO_REGISTER, 32'h0, "read of 0x03");
    ring_check(1'b1, 7'h03, 32'hFFFF_FFFF, NO_REGISTER, 32'h0, "write of 0x03");
    ring_check(1'b0, 7'h3F, 32'h0, NO_REGISTER, 32'h0, "read of 0x3F");
    ring_check(1'b0, 7'h45, 32'h0, NO_REGISTER, 32'h0, "read of 0x45");
    ring_check(1'b1, 7'h60, 32'h1, NO_REGISTER, 32'h0, "write of 0x60");
    ring_check(1'b0, 7'h7F, 32'h0, NO_REGISTER, 32'h0, "read of 0x7F");

    // read and write
    ring_write_expect(RING_SCRATCH, 32'hA5C3_E187, "RING_SCRATCH write");
    ring_read_expect(RING_SCRATCH, 32'hA5C3_E187, "RING_SCRATCH read");
    ring_write_expect(RING_SCRATCH, 32'h5A3C_1E78, "RING_SCRATCH write");
    ring_read_expect(RING_SCRATCH, 32'h5A3C_1E78, "RING_SCRATCH read");
    ring_write_expect(RING_ID, 32'h0, "RING_ID write");
    ring_read_expect(RING_ID, RING_ID_VALUE, "RING_ID after a write");
    ring_write_expect(FRAME_CFG, 32'hFFFF_FF80, "FRAME_CFG write of mask 0");
    ring_read_expect(FRAME_CFG, 32'h0F, "FRAME_CFG with mask 0 written");
    ring_write_expect(FRAME_CFG, 32'hFFFF_FFFF, "FRAME_CFG write of ones");
    ring_read_expect(FRAME_CFG, 32'h7F, "FRAME_CFG with ones written");
    ring_write_expect(FRAME_CFG, 32'h35, "FRAME_CFG write");
    ring_read_expect(FRAME_CFG, 32'h35, "FRAME_CFG read");
    ring_write_expect(MBIST_CTRL, 32'h4, "MBIST_CTRL clear with nothing to clear");
    ring_read_expect(MBIST_CTRL, 0, "MBIST_CTRL");
    ring_write_expect(CORE_STATUS, 32'hFFFF_FFFF, "CORE_STATUS write");
    ring_read_expect(CORE_STATUS, 0, "CORE_STATUS after a write");
    ring_write_expect(DECISION_COUNT, 32'hFFFF_FFFF, "DECISION_COUNT clear");
    ring_read_expect(DECISION_COUNT, 0, "DECISION_COUNT after clear");

    // ACCESS_COUNT has the ring offset of RING_SCRATCH in the core domain
    ring_write_expect(ACCESS_COUNT, 32'h0F1E_2D3C, "ACCESS_COUNT clear with data");
    ring_read_expect(RING_SCRATCH, 32'h5A3C_1E78, "RING_SCRATCH after a write to ACCESS_COUNT");

    // every address one bit away from a register, read and written with ones
    foreach (register_addresses[r]) begin
      for (int b = 0; b < 7; b++) begin
        address = register_addresses[r] ^ 7'(1 << b);
        if (!(address inside {register_addresses}) && !checked.exists(address)) begin
          ring_check(1'b0, address, 32'h0, NO_REGISTER, 32'h0, "read next to a register");
          ring_check(1'b1, address, 32'hFFFF_FFFF, NO_REGISTER, 32'h0, "write next to a register");
          checked[address] = 1'b1;
        end
      end
    end
    note($sformatf("%0d addresses next to registers answered no such register", checked.num()));
    ring_read_expect(RING_SCRATCH, 32'h5A3C_1E78, "RING_SCRATCH after writes next to registers");
    ring_read_expect(RING_STATUS, 32'h0, "RING_STATUS after writes next to registers");
    ring_read_expect(FRAME_CFG, 32'h35, "FRAME_CFG after writes next to registers");
    ring_read_expect(MBIST_CTRL, 32'h0, "MBIST_CTRL after writes next to registers");

    // overrun: a second request inside the first one's window is dropped
    ring_gap_pct = 0;
    ring_send({1'b0, RING_ID}, 32'h0, 5, 1'b1);
    ring_send({1'b1, RING_SCRATCH}, 32'h1111_1111, 5, 1'b0);
    wait (ring_responses == ring_requests);
    repeat (32) @(posedge ring_clk);
    ring_gap_pct = 30;
    ring_read_expect(RING_SCRATCH, 32'h5A3C_1E78, "RING_SCRATCH after the dropped request");
    ring_read_expect(RING_STATUS, 32'h4, "RING_STATUS overrun");
    ring_write_expect(RING_STATUS, 32'h0, "RING_STATUS write of 0");
    ring_read_expect(RING_STATUS, 32'h4, "RING_STATUS overrun kept");
    ring_write_expect(RING_STATUS, 32'h4, "RING_STATUS clear overrun");
    ring_read_expect(RING_STATUS, 32'h0, "RING_STATUS cleared");

    // refused in core reset, first a request whose last byte comes on the ring edge just after the
    // core enters reset, before the ring can have seen the reset
    ring_write_expect(FRAME_CFG, 32'h35, "FRAME_CFG write before the core reset");
    ring_send({1'b1, FRAME_CFG}, 32'h21, 5, 1'b1);
    core_reset_fall();
    @(posedge ring_clk);
    if (!core_in_reset)
      fail("the core was not yet in reset on the edge of the request's last byte");
    ring_await(1'b1, FRAME_CFG, 32'h21, value, status);
    if (status !== REFUSED || value !== '0)
      fail($sformatf("FRAME_CFG write whose last byte met the core reset gave status 0x%02x data 0x%08x, expected refused",
                     status, value));
    repeat (HANDSHAKE_SETTLE) @(posedge ring_clk);
    ring_check(1'b1, ACCESS_COUNT, 32'h0, REFUSED, 32'h0, "ACCESS_COUNT clear in core reset");
    ring_check(1'b0, MBIST_CTRL, 32'h0, REFUSED, 32'h0, "MBIST_CTRL read in core reset");
    ring_read_expect(RING_STATUS, 32'h3, "RING_STATUS in core reset");
    core_reset_rise();
    repeat (HANDSHAKE_SETTLE) @(posedge ring_clk);
    ring_read_expect(RING_STATUS, 32'h2, "RING_STATUS after core reset");
    ring_read_expect(FRAME_CFG, {25'b0, FRAME_CFG_RESET}, "FRAME_CFG after core reset");
    ring_write_expect(RING_STATUS, 32'h2, "RING_STATUS clear refused");
    ring_read_expect(RING_STATUS, 32'h0, "RING_STATUS cleared");

    // MBIST refused during a coefficient load
    load_case("tiny");
    write_frame_cfg(case_cfg_written);
    cof_list.delete();
    for (int n = 0; n < case_coefs; n++)
      cof_list.push_back(case_coef[n]);
    taken = cof_taken;
    fork
      drive_coefficients(0);
    join_none
    wait (cof_taken >= taken + 100);
    ring_check(1'b1, MBIST_CTRL, 32'h1, BUSY, 32'h1, "MBIST start during a coefficient load");
    if (cof_taken >= taken + case_coefs)
      fail("the coefficient load ended before the MBIST start reached the core");
    ring_read_expect(MBIST_CTRL, 0, "MBIST_CTRL after a refused start");
    wait (!cof_running);

    // MBIST refused during a frame; FRAME_CFG written in mid-frame changes nothing in it
    expect_frames(0, 0);
    offer_frames(0, 0);
    dec_ready_mode = READY_RANDOM;
    dec_ready_pct = 80;
    start_samples(PACE_LINE, 0);
    wait (samples_taken >= 1);
    ring_check(1'b1, MBIST_CTRL, 32'h1, BUSY, 32'h1, "MBIST start during a frame");
    ring_write_expect(FRAME_CFG, 32'h01, "FRAME_CFG write in mid-frame");
    ring_read_expect(FRAME_CFG, 32'h01, "FRAME_CFG read in mid-frame");
    if (decision_index >= expected_total)
      fail("the frame ended before the mid-frame FRAME_CFG write");
    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, "tiny");
    wait_samples(5000, "tiny");
    check_counters(case_count[5], case_count[2], "tiny");
    write_frame_cfg(case_cfg_written);
    ring_write_expect(ACCESS_COUNT, 32'h0, "ACCESS_COUNT clear");
    ring_read_expect(ACCESS_COUNT, 0, "ACCESS_COUNT after clear");
    ring_write_expect(DECISION_COUNT, 32'h0, "DECISION_COUNT clear");
    ring_read_expect(DECISION_COUNT, 0, "DECISION_COUNT after clear");

    // MBIST to completion, with a sample and a coefficient write held over it
    ring_check(1'b1, MBIST_CTRL, 32'h1, DONE, 32'h1, "MBIST start");
    start_ns = ring_request_ns;
    running_ns = $realtime;
    mbist_ready_high_ns = -1.0;
    mbist_watch = 1'b1;
    cof_list.delete();
    cof_list.push_back({12'hC00, 64'h0});
    taken = cof_taken;
    fork
      drive_coefficients(0);
    join_none
    offer_word.delete();
    offer_pause.delete();
    offer_word.push_back(case_sample[1]);
    offer_pause.push_back(0);
    mark_first_symbols(case_cfg[3:0]);
    start_samples(PACE_BURST, 0);
    seen_running = 1'b0;
    for (int poll = 0; poll < 100; poll++) begin
      ring_read(MBIST_CTRL, value, "MBIST_CTRL");
      if (value[0]) begin
        seen_running = 1'b1;
        running_ns = ring_request_ns;
        if (value != 32'h5)
          fail($sformatf("MBIST_CTRL 0x%08x while running, expected 0x5", value));
      end else begin
        if (value != 32'h6)
          fail($sformatf("MBIST_CTRL 0x%08x after MBIST, expected 0x6 (done, reload request, no fail)", value));
        break;
      end
      if ($realtime - start_ns > (MBIST_LIMIT + 400) * period_ns) begin
        fail($sformatf("MBIST still running %0.0f ns after its start", $realtime - start_ns));
        break;
      end
    end
    if (!seen_running)
      fail("MBIST_CTRL never showed running");
    mbist_watch = 1'b0;
    if (mbist_ready_high_ns >= 0.0 && mbist_ready_high_ns <= running_ns)
      fail($sformatf("a ready rose at %0.1f ns while MBIST ran", mbist_ready_high_ns));
    wait_samples(200, "sample held over MBIST");
    wait (cof_taken == taken + 1);
    ring_read(ACCESS_COUNT, accesses, "ACCESS_COUNT after MBIST");
    note($sformatf("MBIST made %0d macro accesses", accesses));
    if (accesses == 0)
      fail("MBIST accesses were not counted");
    ring_write_expect(MBIST_CTRL, 32'h4, "MBIST_CTRL clear reload request");
    ring_read_expect(MBIST_CTRL, 32'h2, "MBIST_CTRL after the reload request is cleared");

    // the macros work again after a reload
    ring_gap_pct = 0;
    case_with_frames("tiny", 0, PACE_BURST, 0, READY_HIGH);
  endtask

  // Frames back to back, then two channels with a reload between
  task automatic test_b2b();
    int entry;
    logic [5:0] word;
    longint smp_cycle;
    longint cof_cycle;
    watchdog_cycles = 60000;
    bring_up();

    // chanA's FRAME_CFG is written while the last b2b frame runs, and must wait for the next smp_sof
    load_case("b2b");
    write_frame_cfg(case_cfg_written);
    load_coefficients(10);
    expect_frames(0, case_frames - 1);
    offer_frames(0, case_frames - 1);
    dec_ready_mode = READY_RANDOM;
    dec_ready_pct = 70;
    start_samples(PACE_BURST, 0);
    wait (samples_taken > case_frame_sample[case_frames - 1]);
    write_frame_cfg(cfg_of_case("chanA"));
    if (decision_index >= expected_total)
      fail("the last b2b frame ended before the FRAME_CFG write");
    if (cfg_of_case("chanA") == case_cfg_written)
      fail("cases b2b and chanA have the same FRAME_CFG");
    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, "b2b");
    wait_samples(5000, "b2b");
    note($sformatf("case b2b: %0d decisions match", decision_index));

    load_case("chanA");
    load_coefficients(0);
    expect_frames(0, 0);
    offer_frames(0, 0);
    run_frames(PACE_LINE, 0, READY_HIGH, "chanA");
    note($sformatf("case chanA: %0d decisions match", decision_index));

    // chanB: the last energy write shares its cycle with smp_sof, and the frame must use it
    load_case("chanB");
    write_frame_cfg(case_cfg_written);
    word = case_decision[0][5:0];
    entry = energy_entry(word);
    if (entry < 0) begin
      fail($sformatf("case chanB has no energy write for word %0d", word));
      return;
    end
    cof_list.delete();
    for (int n = 0; n < case_coefs; n++)
      cof_list.push_back((n == entry) ? {case_coef[n][75:64], 64'hFF_FFFF} : case_coef[n]);
    drive_coefficients(0);
    expect_frames(0, 0);
    offer_frames(0, 0);
    smp_cycle = -1;
    cof_cycle = -1;
    do clk_sample_point(); while (!(smp_ready && cof_ready));
    clk_drive_point();
    smp_offer(offer_word[0]);
    cof_valid = 1'b1;
    {cof_addr, cof_data} = case_coef[entry];
    while (smp_cycle < 0 || cof_cycle < 0) begin
      clk_sample_point();
      if (smp_valid && smp_ready && smp_cycle < 0) begin
        smp_cycle = cycle;
        sof_taken_cycle[0] = cycle;
      end
      if (cof_valid && cof_ready && cof_cycle < 0)
        cof_cycle = cycle;
      clk_drive_point();
      if (smp_cycle >= 0)
        smp_idle();
      if (cof_cycle >= 0)
        cof_idle();
      if (cycle > watchdog_cycles - 10)
        break;
    end
    if (smp_cycle != cof_cycle)
      fail($sformatf("smp_sof taken at cycle %0d and the coefficient write at %0d", smp_cycle, cof_cycle));
    dec_ready_mode = READY_HIGH;
    sample_pace = PACE_RANDOM;
    sample_gap_pct = 30;
    fork
      drive_samples(1);
    join_none
    wait (samples_running);
    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, "chanB");
    wait_samples(5000, "chanB");
    note($sformatf("case chanB: %0d decisions match", decision_index));
  endtask

  // Strong echo, then the widest corrected bins, then near ties
  task automatic test_echo();
    watchdog_cycles = 40000;
    bring_up();
    load_case("echo");
    for (int n = 0; n < case_decisions; n++) begin
      if (case_decision[n] != case_word[n])
        fail($sformatf("case echo: expected decision %0d differs from the transmitted word", n));
    end
    case_with_frames("echo", 20, PACE_RANDOM, 60, READY_RANDOM);
    case_with_frames("sat", 0, PACE_BURST, 0, READY_HIGH);

    // At line rate no sample waits in the skid buffer, so every sample is written on the edge
    // that first offers it to its bank.
    case_with_frames("ties", 0, PACE_LINE, 0, READY_RANDOM);
  endtask

  // Interleaved chains, then a two-chain frame whose masked-out chain ends 500 cycles late
  task automatic test_mix();
    int ascending [4];
    int descending [4];
    watchdog_cycles = 50000;
    bring_up();
    case_with_frames("mix", 10, PACE_RANDOM, 50, READY_RANDOM);

    load_case("two2");
    write_frame_cfg(case_cfg_written);
    load_coefficients(0);
    expect_frames(0, 1);
    ascending = '{0, 1, 2, 3};
    descending = '{3, 2, 1, 0};
    offer_word.delete();
    offer_pause.delete();
    offer_frame_grouped(0, ascending, 500);
    offer_frame_grouped(1, descending, 0);
    mark_first_symbols(case_cfg[3:0]);
    frames_released = FRAME_MAX;
    if (offer_word.size() != case_samples)
      fail($sformatf("regrouped two2 holds %0d samples of %0d", offer_word.size(), case_samples));
    dec_ready_mode = READY_HIGH;
    start_samples(PACE_LINE, 0);
    wait (samples_taken == case_frame_sample[1] - 1);
    wait (samples_taken == case_frame_sample[1]);
    note($sformatf("two2: %0d decisions before the late chain-3 sample, eof decision %s", decision_index,
                   (decision_index >= expected_frame_end[0]) ? "already out" : "not yet out"));
    wait_decisions(2 * SYMBOL_PERIOD * expected_total + 5000, "two2 regrouped");
    wait_samples(5000, "two2 regrouped");
    note($sformatf("case two2: %0d decisions match", decision_index));
  endtask

  // Energy writes streamed over a core reset, with a smp_sof offered on the same edges. The stream
  // is first offered at E(3 - lead) and its last write is held over the reset. The smp_sof is
  // first offered at E(sof_offer). The frames that follow walk back through the writes that
  // landed, the last one first, each restoring the energy of the word it decided.
  int stream_word = 1;
  logic [23:0] stream_energy = 24'd1000;
  int sof_taken_second_edge = 0;
  int sof_held_over_reset = 0;

  task automatic reset_edge_point(input longint lead, input longint sof_offer, input longint low_edges);
    longint first_edge;
    longint rise_edge;
    longint taken_edge;
    longint sof_edge;
    longint writes_before;
    int writes_second_edge;
    int walked;
    int index;
    bit cut;
    bit after_reset;
    bit sof_before_second_edge;
    logic [5:0] word;

    do clk_sample_point(); while (!(cof_ready && smp_ready) || dec_valid);
    first_edge = cycle + 4;
    rise_edge = first_edge + low_edges;
    reset_first_edge = first_edge;
    energy_edge_after_reset = -1;
    energy_sof_edge = -1;
    zero_codeword_case();
    expect_frames(0, 0);
    cof_list.delete();
    for (longint n = 0; n <= lead; n++) begin
      cof_list.push_back({12'h800 | 12'(stream_word), 40'h0, stream_energy});
      stream_word = (stream_word == 63) ? 1 : stream_word + 1;
      stream_energy--;
    end
    writes_before = energy_writes_taken;
    writes_second_edge = energy_writes_second_edge;
    sof_edge = -1;

    fork
      // reset, and the ports at E2 and E3
      begin
        clk_sample_before(first_edge - 1);
        core_reset_fall();
        clk_sample_before(first_edge + 1);
        sof_before_second_edge = (energy_sof_edge >= 0 && energy_sof_edge < first_edge + 1);
        if (!smp_ready || cof_ready == sof_before_second_edge)
          fail($sformatf("at E2 smp_ready %0b and cof_ready %0b, expected 1 and %0b", smp_ready, cof_ready,
                         !sof_before_second_edge));
        clk_sample_before(first_edge + 2);
        if (smp_ready || cof_ready)
          fail($sformatf("at E3 smp_ready %0b and cof_ready %0b, expected both low", smp_ready, cof_ready));
        clk_sample_before(first_edge + low_edges - 1);
        @(posedge clk);
        core_reset_rise();
      end

      // energy stream
      begin
        clk_sample_before(first_edge + 1 - lead);
        drive_coefficients(0);
      end

      // Sample source. Samples taken at E2 or before belong to the frame that the reset cuts, so
      // the source holds the sample it offers over the reset and then starts the frame again.
      begin
        clk_sample_before(first_edge + sof_offer - 2);
        index = 0;
        cut = 1'b0;
        after_reset = 1'b0;
        while (index < case_samples) begin
          clk_drive_point();
          smp_offer(case_sample[index]);
          clk_sample_point();
          if (smp_ready) begin
            taken_edge = cycle;
            if (sof_edge < 0)
              sof_edge = taken_edge;
            if (taken_edge > first_edge + 1 && taken_edge <= rise_edge + 1)
              fail($sformatf("sample taken at E%0d, while the port is closed", taken_edge - first_edge + 1));
            if (taken_edge > first_edge + 1 && !after_reset) begin
              after_reset = 1'b1;
              if (taken_edge != rise_edge + 13)
                fail($sformatf("sample held over the reset taken %0d edges after R2, expected 12", taken_edge - rise_edge - 1));
            end
            if (taken_edge <= first_edge + 1) begin
              cut = 1'b1;
              index++;
            end else if (cut) begin
              cut = 1'b0;
              index = 0;
            end else begin
              index++;
            end
          end
        end
        clk_drive_point();
        smp_idle();
      end
    join

    // writes taken at E2 and held over the reset
    if (energy_writes_taken - writes_before != lead + 1)
      fail($sformatf("%0d energy writes taken of the %0d streamed", energy_writes_taken - writes_before, lead + 1));
    if (energy_writes_second_edge - writes_second_edge != ((lead > 0 && !sof_before_second_edge) ? 1 : 0))
      fail($sformatf("%0d energy writes taken at E2", energy_writes_second_edge - writes_second_edge));
    if (energy_edge_after_reset != rise_edge + 13)
      fail($sformatf("energy write held over the reset taken %0d edges after R2, expected 12",
                     energy_edge_after_reset - rise_edge - 1));
    if (sof_edge == first_edge + 1)
      sof_taken_second_edge++;
    if (sof_edge > first_edge + 1)
      sof_held_over_reset++;
    note($sformatf("stream from E%0d, smp_sof offered at E%0d and taken at %s, reset %0d cycles", 3 - lead, sof_offer,
                   (sof_edge <= first_edge + 1) ? $sformatf("E%0d", sof_edge - first_edge + 1)
                                                : $sformatf("R2 + %0d", sof_edge - rise_edge - 1), low_edges));
    wait_decisions(2 * SYMBOL_PERIOD + 5000, "frame over the core reset");

    // walk back
    walked = 0;
    word = least_energy();
    while (energy_model[word] != 24'hFF_FFFF) begin
      cof_list.delete();
      cof_list.push_back({12'h800 | 12'(word), 64'hFF_FFFF});
      drive_coefficients(0);
      expect_frames(0, 0);
      offer_frames(0, 0);
      run_frames(PACE_BURST, 0, READY_HIGH, "zero codewords");
      walked++;
      word = least_energy();
    end
    if (longint'(walked) != lead + 1)
      fail($sformatf("%0d landed energy writes walked back, %0d taken", walked, lead + 1));
  endtask

  task automatic test_reset_edge();
    longint lead [9] = '{3, 1, 2, 3, 1, 0, 2, 3, 2};
    longint sof_offer [9] = '{2, 2, 3, 4, 3, 2, 1, 0, 2};
    longint low_edges [9] = '{4, 5, 6, 7, 8, 4, 5, 6, 7};
    watchdog_cycles = cycle + 60000;
    bring_up();
    energy_watch = 1'b1;
    foreach (energy_model[w])
      energy_model[w] = 24'hFF_FFFF;
    clear_coefficients();
    foreach (lead[p])
      reset_edge_point(lead[p], sof_offer[p], low_edges[p]);
    energy_watch = 1'b0;
    if (energy_writes_second_edge == 0 || sof_taken_second_edge == 0 || sof_held_over_reset == 0)
      fail($sformatf("%0d energy writes and %0d smp_sof taken at E2, %0d smp_sof held over the reset",
                     energy_writes_second_edge, sof_taken_second_edge, sof_held_over_reset));
  endtask

  // A RING_ID response on its way out when ring_rst_n falls, with E3 placed `close` edges after
  // the request's last byte, from that byte itself to the edge after the response. A request
  // from R3 on gets its whole response.
  task automatic test_ring_reset_edge();
    logic [7:0] response [6];
    longint request_edge;
    longint first_edge;
    longint rise_edge;
    longint response_edge;
    longint delay;
    longint low_edges;
    longint shown;
    int aborted;
    watchdog_cycles = cycle + 30000;
    bring_up();
    response = '{8'h00, RING_ID_VALUE[7:0], RING_ID_VALUE[15:8], RING_ID_VALUE[23:16], RING_ID_VALUE[31:24], DONE};

    // response delay
    ring_edge_watch = 1'b1;
    ring_read_expect(RING_ID, RING_ID_VALUE, "RING_ID");
    response_edge = ring_request_edge + 1;
    while (!(ring_out_at.exists(response_edge) && ring_out_at[response_edge][8]) && response_edge <= ring_request_edge + RESPONSE_LIMIT)
      response_edge++;
    delay = response_edge - ring_request_edge;
    note($sformatf("RING_ID response %0d ring edges after the request", delay));

    aborted = 0;
    for (longint close = 0; close <= delay + 6; close++) begin
      low_edges = 4 + close % 3;
      ring_write_expect(RING_SCRATCH, 32'h5C00_0000 | 32'(close), "RING_SCRATCH write before the ring reset");
      ring_out_at.delete();
      ring_sample_point();
      request_edge = ring_cycle + 5;
      first_edge = request_edge + close - 2;
      rise_edge = first_edge + low_edges;
      fork
        ring_send({1'b0, RING_ID}, 32'h0, 5, 1'b1);
        begin
          ring_sample_before(first_edge - 1);
          ring_reset_in_frame(int'(low_edges));
        end
      join
      if (ring_request_edge != request_edge)
        fail($sformatf("bench timing: request's last byte at ring edge %0d, planned %0d", ring_request_edge, request_edge));

      // bytes ahead of E3, and none from there to R2
      response_edge = request_edge + delay;
      shown = first_edge + 2 - response_edge;
      shown = (shown < 0) ? 0 : (shown > 6) ? 6 : shown;
      for (longint e = request_edge + 1; e <= rise_edge + 1; e++) begin
        if (e >= response_edge && e < response_edge + shown) begin
          if (ring_out_at[e] !== {1'b1, response[3'(e - response_edge)]})
            fail($sformatf("at E%0d ring_out %0b 0x%02x, expected byte %0d of the response, 0x%02x", e - first_edge + 1,
                           ring_out_at[e][8], ring_out_at[e][7:0], e - response_edge, response[3'(e - response_edge)]));
        end else if (ring_out_at[e][8] !== 1'b0) begin
          fail($sformatf("at E%0d ring_out_valid high, %0d edges after the request", e - first_edge + 1, e - request_edge));
        end
      end
      if (ring_response_aborted != (shown < 6))
        fail($sformatf("response with %0d bytes before E3 %s", shown, ring_response_aborted ? "aborted" : "not aborted"));
      aborted += int'(ring_response_aborted);

      // the ring from R3
      ring_read_expect(RING_SCRATCH, 0, "RING_SCRATCH read from R3");
      if (ring_request_edge != rise_edge + 6)
        fail($sformatf("bench timing: first request after the ring reset ended at R%0d", ring_request_edge - rise_edge + 1));
      ring_read_expect(RING_STATUS, 0, "RING_STATUS after the ring reset");
      ring_read_expect(RING_ID, RING_ID_VALUE, "RING_ID after the ring reset");
    end
    ring_edge_watch = 1'b0;
    if (aborted == 0)
      fail("no response was aborted");
  endtask

  // Four symbols on chain 0 alone, for FRAME_CFG 0x01
  task automatic offer_one_chain_frame();
    offer_word.delete();
    offer_pause.delete();
    for (int n = 0; n < SYMBOL_SAMPLES; n++) begin
      offer_word.push_back({4'b0, n == SYMBOL_SAMPLES - 1, n == 0, 2'd0, 20'($urandom())});
      offer_pause.push_back(0);
    end
    mark_first_symbols(4'h1);
    frames_released = FRAME_MAX;
  endtask

  // Short core resets about the first decision of a one-chain frame of four symbols, offered back
  // to back. dec_ready stays low, so the decisions of a cut frame would still be offered after it.
  // A frame of case tiny then decodes exactly.
  task automatic test_reset_decision();
    longint sof_edge;
    longint decision_delay;
    int points;
    watchdog_cycles = cycle + 70000;
    bring_up();
    load_case("tiny");
    load_coefficients(0);
    dec_ready_mode = READY_LOW;

    // first decision without a reset
    write_frame_cfg(7'h01);
    offer_one_chain_frame();
    start_samples(PACE_BURST, 0);
    wait (samples_taken >= 1);
    sof_edge = cycle;
    do clk_sample_point(); while (!dec_valid);
    decision_delay = cycle - sof_edge;
    note($sformatf("first decision %0d cycles after the smp_sof", decision_delay));
    wait_samples(5000, "one-chain frame");
    core_reset_fall();
    repeat (12) @(posedge clk);
    core_reset_rise();

    points = 0;
    for (int low_edges = 4; low_edges <= 10; low_edges++) begin
      for (int ahead = RESET_AHEAD_FIRST; ahead <= RESET_AHEAD_LAST; ahead++) begin
        repeat (HANDSHAKE_SETTLE) @(posedge ring_clk);
        if (dec_valid)
          fail("a decision of the frame that the core reset cut is still offered");
        ring_write_expect(FRAME_CFG, 32'h01, "FRAME_CFG write after the core reset");
        offer_one_chain_frame();
        start_samples(PACE_BURST, 0);
        wait (samples_taken >= 1);
        sof_edge = cycle;
        clk_sample_before(sof_edge + decision_delay - longint'(ahead) - 1);
        core_reset_fall();
        repeat (low_edges) @(posedge clk);
        core_reset_rise();
        wait_samples(5000, "one-chain frame");
        points++;
      end
    end
    note($sformatf("%0d core resets of 4 to 10 cycles, E1 %0d to %0d cycles before the first decision", points,
                   RESET_AHEAD_FIRST, RESET_AHEAD_LAST));

    // next frame
    repeat (HANDSHAKE_SETTLE) @(posedge ring_clk);
    if (dec_valid)
      fail("a decision of the frame that the core reset cut is still offered");
    write_frame_cfg(case_cfg_written);
    expect_frames(0, case_frames - 1);
    offer_frames(0, case_frames - 1);
    run_frames(PACE_BURST, 0, READY_HIGH, "tiny after short core resets");
    wait_core_idle();
    ring_read_expect(DECISION_COUNT, expected_total, "DECISION_COUNT after short core resets");
  endtask

  // MAIN

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    keep_going = $test$plusargs("keep_going");
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    scan_in = '0;
    cof_idle();
    smp_idle();
    case (test_name)
      "workload": test_line_rate("full4", "sram_full");
      "two_chain": test_line_rate("two2", "sram_two");
      "burst": test_burst();
      "idle": test_idle();
      "stalls": test_stalls();
      "core_reset": begin
        test_core_reset();
        next_part();
        test_reset_edge();
        next_part();
        test_reset_decision();
        next_part();
        test_reset_bypass();
      end
      "ring_reset": begin
        test_ring_reset();
        next_part();
        test_ring_reset_edge();
      end
      "ring": test_ring();
      "b2b": test_b2b();
      "echo": test_echo();
      "mix": test_mix();
      "line_rate": test_skewed_bursts();
      default: fail({"unknown test ", test_name});
    endcase

    // nothing left over
    repeat (500) @(posedge clk);
    if (decision_index != expected_total)
      fail($sformatf("%0d of %0d decisions", decision_index, expected_total));
    if (ring_responses != ring_requests)
      fail("a ring request is still waiting");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
