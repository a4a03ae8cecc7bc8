// Argmax across lanes and passes, decision register and decision FIFO.
module cckd_argmax
  import cckd_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic                                    clk,
  input  logic                                    gated_clk,
  input  logic                                    rst,
  input  logic                                    port_rst,   // one edge ahead of rst, and with it to its end
  // lane results of the pass that just ended
  input  logic [LANES-1:0][SCORE_WIDTH-1:0]       lane_score,
  input  logic [LANES-1:0][1:0]                   lane_quadrant,
  input  logic                                    compare_start,
  input  logic [6:0]                              pass_base,
  input  logic                                    pass_first,
  input  logic                                    pass_last,
  input  logic                                    pass_eof,
  // decisions
  output logic [5:0]                              decision_word,
  output logic [1:0]                              decision_quadrant,
  output logic                                    decision_push,
  output logic [2:0]                              fifo_count,
  input  logic                                    dec_ready,
  output logic                                    dec_valid,
  output logic [7:0]                              dec_data,
  output logic                                    dec_eof
);

  localparam int GROUPS = ranks(LANES);

  typedef logic signed [SCORE_WIDTH-1:0] score_t;

  // One-hot best valid candidate. The lower index wins on equal scores.
  function automatic logic [3:0] pick(input logic [3:0] valid, input logic [3:0][SCORE_WIDTH-1:0] score);
    logic [3:0] win;
    for (int i = 0; i < 4; i++) begin
      win[i] = valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) win[i] = win[i] && !(valid[j] && (score_t'(score[j]) >= score_t'(score[i])));
        if (j > i) win[i] = win[i] && !(valid[j] && (score_t'(score[j]) > score_t'(score[i])));
      end
    end
    return win;
  endfunction

  // STAGE STROBES
  logic group_done;
  logic pass_done;
  logic decide;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_done <= 1'b0;
      pass_done <= 1'b0;
      decide <= 1'b0;
    end else begin
      group_done <= compare_start;
      pass_done <= group_done;
      decide <= pass_done;
    end
  end

  // COMPARE WITHIN GROUPS OF FOUR LANES
  logic [GROUPS-1:0]                   group_valid;
  logic [GROUPS-1:0][SCORE_WIDTH-1:0]  group_score;
  logic [GROUPS-1:0][1:0]              group_quadrant;
  logic [GROUPS-1:0][5:0]              group_word;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0]                  valid;
    logic [3:0][SCORE_WIDTH-1:0] score;
    logic [3:0]                  win;
    logic [SCORE_WIDTH-1:0]      win_score;
    logic [1:0]                  win_quadrant;
    logic [1:0]                  win_index;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        if (4 * g + i < LANES) begin
          valid[i] = int'(pass_base) + 4 * g + i < WORDS;
          score[i] = lane_score[4 * g + i];
        end else begin
          valid[i] = 1'b0;
          score[i] = '0;
        end
      end
      win = pick(valid, score);
      win_score = '0;
      win_quadrant = '0;
      win_index = '0;
      for (int i = 0; i < 4; i++) begin
        if (win[i]) begin
          win_score = win_score | score[i];
          win_quadrant = win_quadrant | lane_quadrant[(4 * g + i) % LANES];
          win_index = win_index | 2'(i);
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (compare_start) begin
        group_valid[g] <= |win;
        group_score[g] <= win_score;
        group_quadrant[g] <= win_quadrant;
        group_word[g] <= 6'(pass_base) + 6'(4 * g) + 6'(win_index);
      end
    end
  end

  // COMPARE ACROSS GROUPS
  logic [3:0]                  across_valid;
  logic [3:0][SCORE_WIDTH-1:0] across_score;
  logic [3:0]                  across_win;
  logic [SCORE_WIDTH-1:0]      across_best;
  logic [1:0]                  across_quadrant;
  logic [5:0]                  across_word;
  logic [SCORE_WIDTH-1:0]      pass_score;
  logic [1:0]                  pass_quadrant;
  logic [5:0]                  pass_word;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      across_valid[g] = (g < GROUPS) ? group_valid[g % GROUPS] : 1'b0;
      across_score[g] = (g < GROUPS) ? group_score[g % GROUPS] : '0;
    end
    across_win = pick(across_valid, across_score);
    across_best = '0;
    across_quadrant = '0;
    across_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (across_win[g]) begin
        across_best = across_best | group_score[g];
        across_quadrant = across_quadrant | group_quadrant[g];
        across_word = across_word | group_word[g];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (group_done) begin
      pass_score <= across_best;
      pass_quadrant <= across_quadrant;
      pass_word <= across_word;
    end
  end

  // DECISION REGISTER
  // Earlier passes hold lower words, so a later pass must score strictly higher.
  // The word also addresses the tail macros directly.
  logic [SCORE_WIDTH-1:0] best_score;

  always_ff @(posedge gated_clk) begin
    if (pass_done && (pass_first || (score_t'(pass_score) > score_t'(best_score)))) begin
      best_score <= pass_score;
      decision_word <= pass_word;
      decision_quadrant <= pass_quadrant;
    end
  end

  // DECISION FIFO
  // Entry 0 is the head and drives the port, so dec_data comes straight from flops.
  logic [FIFO_DEPTH-1:0][8:0] entry;
  logic [8:0]                 entry_new;
  logic                       pop;
  logic [2:0]                 count_next;

  assign decision_push = decide && pass_last;
  assign entry_new = {pass_eof, decision_quadrant, decision_word};
  assign pop = dec_valid && dec_ready;
  assign count_next = fifo_count + 3'(decision_push) - 3'(pop);

  logic not_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      not_empty <= 1'b0;
    end else begin
      fifo_count <= count_next;
      not_empty <= count_next != '0;
    end
  end

  // Low from the edge at which the port closes, two cycles before the register clears.
  assign dec_valid = not_empty && !port_rst;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (pop) begin
        if (decision_push && (3'(i) == fifo_count - 3'd1)) entry[i] <= entry_new;
        else if (i < FIFO_DEPTH - 1) entry[i] <= entry[(i + 1) % FIFO_DEPTH];
      end else if (decision_push && (3'(i) == fifo_count)) begin
        entry[i] <= entry_new;
      end
    end
  end

  assign dec_data = entry[0][7:0];
  // FIFO entries have no reset, so the flag is qualified like the valid
  assign dec_eof = entry[0][8] & dec_valid;

  // ASSERTIONS
`ifndef SYNTHESIS
  logic checks_on;

  cckd_check_start u_check_start (.clk, .rst, .checks_on);

  assert property (@(posedge clk) disable iff (rst || !checks_on) !decision_push || (fifo_count < 3'(FIFO_DEPTH)));
`endif

endmodule
