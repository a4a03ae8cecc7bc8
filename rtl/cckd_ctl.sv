// Symbol sequencer, which runs the passes of each spectrum and times the decision loop.
module cckd_ctl
  import cckd_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic                    clk,
  input  logic                    rst,
  // spectrum queue
  input  logic                    spec_valid,
  input  logic                    spec_bank,
  input  logic                    spec_first,
  input  logic                    spec_last,
  input  logic [3:0]              spec_mask,
  input  logic [2:0]              spec_shift,
  output logic                    spec_take,
  output logic                    yb_ren,
  output logic [5:0]              yb_raddr,
  // decision FIFO
  input  logic [2:0]              fifo_count,
  input  logic                    decision_push,
  // codeword fetch
  output logic                    group_start,
  output logic [6:0]              group_base,
  output logic [1:0]              group_chain,
  output logic [1:0]              group_row,
  // ISI unit
  output logic                    spectrum_capture,
  output logic [1:0]              select_chain,
  output logic [3:0]              select_bin,
  output logic [1:0]              correct_chain,
  output logic                    correct_odd,
  output logic                    zero_tail,
  output logic [2:0]              shift,
  output logic                    tail_read,
  output logic [1:0]              tail_row,
  output logic [3:0]              tail_mask,
  output logic [3:0]              chain_enable,
  // lanes and energies
  output logic [LANES-1:0]        lane_enable,
  output logic [1:0]              bin_select,
  output logic                    acc_load,
  output logic                    score_capture,
  output logic [LANES-1:0]        energy_load,
  output logic                    energy_read,
  output logic [5:0]              energy_addr,
  // argmax
  output logic                    compare_start,
  output logic [6:0]              pass_base,
  output logic                    pass_first,
  output logic                    pass_last,
  output logic                    pass_eof,
  // status and block clock gate
  output logic                    busy,
  output logic                    block_enable
);

  localparam int PASSES = passes(LANES);
  localparam int LAST_LANES = last_pass_lanes(LANES);
  localparam logic [4:0] TURNAROUND = 5'd10;   // earliest next start, set by the decision loop
  localparam logic [4:0] TAIL_FIRST = 5'd12;   // tail reads follow the decision register
  localparam logic [4:0] DRAIN_LAST = 5'd17;   // last tail row is loaded at the next edge

  // MASK ORDER
  function automatic logic [1:0] first_chain(input logic [3:0] mask);
    first_chain = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (mask[c]) first_chain = 2'(c);
    end
  endfunction

  function automatic logic [1:0] last_chain(input logic [3:0] mask);
    last_chain = 2'd0;
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) last_chain = 2'(c);
    end
  endfunction

  function automatic logic [1:0] next_chain(input logic [1:0] chain, input logic [3:0] mask);
    next_chain = first_chain(mask);
    for (int c = 3; c >= 0; c--) begin
      if (mask[c] && (2'(c) > chain)) next_chain = 2'(c);
    end
  endfunction

  // SYMBOL REGISTERS
  logic       symbol_bank;
  logic [3:0] symbol_mask;
  logic [2:0] symbol_shift;
  logic       symbol_zero;
  logic       symbol_eof;
  logic [1:0] symbol_first_chain;
  logic [1:0] symbol_last_chain;

  // BIN STREAM
  logic       stream_valid;
  logic [1:0] stream_chain;
  logic [3:0] stream_bin;
  logic [3:0] stream_pass;
  logic [6:0] stream_base;
  logic       pass_start;
  logic       pass_end;
  logic       symbol_start;
  logic       symbol_end;
  logic       go;
  logic       room;
  logic [1:0] inflight;
  logic [4:0] drain;
  logic       turnaround_done;

  assign pass_start = stream_valid && (stream_bin == 4'd0) && (stream_chain == symbol_first_chain);
  assign pass_end = stream_valid && (stream_bin == 4'd15) && (stream_chain == symbol_last_chain);
  assign symbol_start = pass_start && (stream_pass == 4'd0);
  assign symbol_end = pass_end && (stream_pass == 4'(PASSES - 1));

  // A symbol starts only when its decision and every one before it fit in the FIFO.
  assign room = (fifo_count + 3'(inflight)) <= 3'(FIFO_DEPTH - 1);
  assign turnaround_done = (drain == 5'd0) || (drain >= TURNAROUND);
  assign go = !stream_valid && turnaround_done && spec_valid && room;

  always_ff @(posedge clk) begin
    if (go) begin
      symbol_bank <= spec_bank;
      symbol_mask <= spec_mask;
      symbol_shift <= spec_shift;
      symbol_zero <= spec_first;
      symbol_eof <= spec_last;
      symbol_first_chain <= first_chain(spec_mask);
      symbol_last_chain <= last_chain(spec_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
    end else if (go) begin
      stream_valid <= 1'b1;
    end else if (symbol_end) begin
      stream_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      stream_chain <= first_chain(spec_mask);
      stream_bin <= 4'd0;
      stream_pass <= 4'd0;
      stream_base <= 7'd0;
    end else if (stream_valid) begin
      stream_bin <= stream_bin + 4'd1;
      if (stream_bin == 4'd15) stream_chain <= next_chain(stream_chain, symbol_mask);
      if (pass_end) begin
        stream_pass <= stream_pass + 4'd1;
        stream_base <= stream_base + 7'(LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) inflight <= 2'd0;
    else inflight <= inflight + 2'(go) - 2'(decision_push);
  end

  // Counts the cycles after a symbol's last bin until its tail is loaded.
  always_ff @(posedge clk) begin
    if (rst) drain <= 5'd0;
    else if (symbol_end) drain <= 5'd1;
    else if (drain == DRAIN_LAST) drain <= 5'd0;
    else if (drain != 5'd0) drain <= drain + 5'd1;
  end

  // CODEWORD GROUPS
  assign group_start = stream_valid && (stream_bin[1:0] == 2'd0);
  assign group_base = stream_base;
  assign group_chain = stream_chain;
  assign group_row = stream_bin[3:2];

  // STAGE FLAGS
  // Bit n holds the flag of the bin that left the stream n cycles ago.
  logic [8:1]  stage_valid;
  logic [8:1]  stage_last_pass;
  logic [7:1]  stage_pass_start;
  logic [10:1] stage_pass_end;
  logic [5:1]  stage_symbol_start;
  logic [7:1]  stage_symbol_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_pass_start <= '0;
      stage_pass_end <= '0;
      stage_symbol_start <= '0;
      stage_symbol_end <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], stream_valid};
      stage_pass_start <= {stage_pass_start[6:1], pass_start};
      stage_pass_end <= {stage_pass_end[9:1], pass_end};
      stage_symbol_start <= {stage_symbol_start[4:1], symbol_start};
      stage_symbol_end <= {stage_symbol_end[6:1], symbol_end};
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid || (|stage_valid)) stage_last_pass <= {stage_last_pass[7:1], stream_pass == 4'(PASSES - 1)};
  end

  // BANK RELEASE
  // The bank's last row was read at the edge before this pulse.
  always_ff @(posedge clk) begin
    if (rst) spec_take <= 1'b0;
    else spec_take <= stage_symbol_end[1];
  end

  // SPECTRUM READ, TAIL SELECT AND CORRECTION STAGES
  logic [1:0] stage1_chain;
  logic [3:0] stage1_bin;
  logic [1:0] stage2_chain;
  logic [3:0] stage2_bin;
  logic [1:0] stage3_chain;
  logic [1:0] stage3_bin;
  logic [1:0] stage4_bin;

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      stage1_chain <= stream_chain;
      stage1_bin <= stream_bin;
    end
    if (stage_valid[1]) begin
      stage2_chain <= stage1_chain;
      stage2_bin <= stage1_bin;
    end
    if (stage_valid[2]) begin
      stage3_chain <= stage2_chain;
      stage3_bin <= stage2_bin[1:0];
    end
    if (stage_valid[3]) stage4_bin <= stage3_bin;
    if (stage_valid[4]) bin_select <= stage4_bin;
  end

  assign yb_ren = stage_valid[1] && !stage1_bin[0];
  assign yb_raddr = {symbol_bank, stage1_chain, stage1_bin[3:1]};
  assign spectrum_capture = stage_valid[2] && !stage2_bin[0];
  assign select_chain = stage2_chain;
  assign select_bin = stage2_bin;
  assign correct_chain = stage3_chain;
  assign correct_odd = stage3_bin[0];
  assign zero_tail = symbol_zero;
  assign shift = symbol_shift;

  // LANE STROBES
  assign acc_load = stage_pass_start[6];
  assign score_capture = stage_pass_end[8];
  assign compare_start = stage_pass_end[10];

  // PASS RESULTS
  // Held from the end of a pass until the compare has used them, which is before the next pass ends.
  always_ff @(posedge clk) begin
    if (pass_end) begin
      pass_base <= stream_base;
      pass_first <= stream_pass == 4'd0;
      pass_last <= stream_pass == 4'(PASSES - 1);
      pass_eof <= symbol_eof;
    end
  end

  // WORD ENERGIES
  // From the eleventh cycle of a pass, one lane a cycle loads the energy of its word. The
  // previous pass has taken its scores by then.
  logic       energy_active;
  logic [3:0] energy_lane;
  logic [6:0] energy_word;

  always_ff @(posedge clk) begin
    if (rst) energy_active <= 1'b0;
    else if (stage_pass_start[7]) energy_active <= 1'b1;
    else if (energy_lane == 4'(LANES - 1)) energy_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (stage_pass_start[7]) begin
      energy_lane <= 4'd0;
      energy_word <= stream_base;
    end else if (energy_active) begin
      energy_lane <= energy_lane + 4'd1;
      energy_word <= energy_word + 7'd1;
    end
  end

  assign energy_read = energy_active && !energy_word[6];
  assign energy_addr = energy_word[5:0];

  for (genvar l = 0; l < LANES; l++) begin : g_energy_load
    always_ff @(posedge clk) begin
      if (rst) energy_load[l] <= 1'b0;
      else energy_load[l] <= energy_read && (energy_lane == 4'(l));
    end
  end

  // TAIL READ
  logic [3:0] decided_mask;

  always_ff @(posedge clk) begin
    if (symbol_end) decided_mask <= symbol_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_read <= 1'b0;
      chain_enable <= '0;
    end else begin
      tail_read <= (drain >= TAIL_FIRST) && (drain < TAIL_FIRST + 5'd4);
      chain_enable <= tail_read ? decided_mask : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain >= TAIL_FIRST) tail_row <= 2'(drain - TAIL_FIRST);
  end

  assign tail_mask = decided_mask;

  // CLOCK GATE ENABLES
  // Lanes without a word in the last pass close their gate once the pass before it is scored.
  logic lanes_busy;
  logic lanes_busy_before_last;

  assign lanes_busy = |stage_valid[8:1];
  assign lanes_busy_before_last = |(stage_valid[8:1] & ~stage_last_pass[8:1]);

  for (genvar l = 0; l < LANES; l++) begin : g_lane_enable
    always_ff @(posedge clk) begin
      if (rst) lane_enable[l] <= 1'b1;
      else if (l < LAST_LANES) lane_enable[l] <= lanes_busy;
      else lane_enable[l] <= lanes_busy_before_last;
    end
  end

  assign busy = stream_valid || (drain != 5'd0);
  assign block_enable = go || stream_valid || ((drain != 5'd0) && (drain != DRAIN_LAST));

  // DECISION LOOP
  // With the next spectrum complete and FIFO room, the lanes take the next symbol's first
  // corrected bin at most 11 cycles after the previous symbol's last accumulate.
  logic loop_armed;
  logic lane_first;

  assign loop_armed = stage_symbol_end[7] && spec_valid && room;
  assign lane_first = stage_symbol_start[5];

`ifndef SYNTHESIS
  logic checks_on;

  cckd_check_start u_check_start (.clk, .rst, .checks_on);

  // Edges since the last edge in reset, up to the window's length
  bit [3:0] since_reset = 4'd0;

  always_ff @(posedge clk) begin
    if (rst)
      since_reset <= 4'd0;
    else if (since_reset != 4'd11)
      since_reset <= since_reset + 4'd1;
  end

  /* verilator lint_off TICKCOUNT */
  // The window reaches 11 cycles back, so it opens only once all 11 lie after the last reset
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    !($past(loop_armed, 11) && (since_reset == 4'd11)) ||
    (lane_first || $past(lane_first, 1) || $past(lane_first, 2) || $past(lane_first, 3) || $past(lane_first, 4)
     || $past(lane_first, 5) || $past(lane_first, 6) || $past(lane_first, 7) || $past(lane_first, 8)
     || $past(lane_first, 9) || $past(lane_first, 10)));
  /* verilator lint_on TICKCOUNT */

  assert property (@(posedge clk) disable iff (rst || !checks_on) !decision_push || (inflight != 2'd0));
`endif

endmodule
