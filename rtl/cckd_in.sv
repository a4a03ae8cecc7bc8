// Sample port, frame delimiters and the ping-pong sample banks of the four chains.
module cckd_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,             // one edge ahead of rst, and with it to its end
  input  logic        scan_en,

  // SAMPLE PORT
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic [1:0]  smp_chain,
  input  logic        smp_sof,
  input  logic        smp_eof,

  // CONTROL
  input  logic [3:0]  cfg_mask,
  input  logic [2:0]  cfg_shift,
  input  logic        hold,                 // MBIST start or busy
  output logic        sof_accept,
  output logic        in_busy,

  // CLOSED SYMBOLS
  output logic        sym_valid,
  output logic [3:0]  sym_mask,
  output logic [2:0]  sym_shift,
  output logic        sym_first,
  output logic        sym_last,
  output logic        sym_closing,          // a symbol closes on this edge
  input  logic        sym_take,             // last column copied

  // COPY OF THE OLDEST CLOSED SYMBOL
  input  logic        copy_valid,
  input  logic [1:0]  copy_column,
  output logic [319:0] copy_data            // chain c at [80 c +: 80], x[col + 4 n1] at [20 n1]
);

  // FRAME_CFG travels with the sample, so that a sof latches the value of the
  // edge that accepted it rather than of the edge that frames it.
  typedef struct packed {
    logic [3:0]  mask;
    logic [2:0]  shift;
    logic        eof;
    logic        sof;
    logic [1:0]  chain;
    logic [19:0] value;                     // {i, q}
  } sample_t;

  // SKID BUFFER
  sample_t port_word;
  sample_t head;
  sample_t spare;
  logic    ready;
  logic    head_valid;
  logic    spare_valid;
  logic    spare_valid_next;
  logic    accept;
  logic    head_load;
  logic    spare_load;
  logic    take;

  // The register still shows ready in the first cycles of reset, so the
  // port's reset masks it from the edge at which the port closes.
  assign smp_ready = ready & ~port_rst;
  assign port_word = {cfg_mask, cfg_shift, smp_eof, smp_sof, smp_chain, smp_i, smp_q};
  assign accept = smp_valid & smp_ready;
  assign sof_accept = accept & smp_sof;

  assign head_load = spare_valid ? take : accept & (~head_valid | take);
  assign spare_load = accept & head_valid & ~take;
  assign spare_valid_next = spare_valid ? ~take : spare_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= spare_valid | accept | (head_valid & ~take);
      spare_valid <= spare_valid_next;
      ready <= ~hold & ~spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head <= spare_valid ? spare : port_word;
    if (spare_load)
      spare <= port_word;
  end

  // FRAME STATE
  logic       in_frame;
  logic [3:0] mask;
  logic [2:0] shift;
  logic       first;
  logic       current;                      // bank of the oldest open symbol
  logic       eof_current;
  logic       eof_ahead;
  logic [1:0] finished [4];                 // symbols a chain has completed that are not closed
  logic [3:0] count [4];
  logic [1:0] pending [4];                  // per bank: complete samples not yet copied
  logic [1:0] closed;
  logic       head_bank;
  logic [8:0] meta [2];                     // {mask, shift, first, last}

  logic       in_frame_next;
  logic [3:0] mask_next;
  logic [2:0] shift_next;
  logic       first_next;
  logic       current_next;
  logic       eof_current_next;
  logic       eof_ahead_next;
  logic [1:0] finished_next [4];
  logic [3:0] count_next [4];
  logic [1:0] pending_next [4];
  logic [1:0] closed_next;
  logic       head_bank_next;

  // A sof sample restarts framing before it is classified, so every decision
  // below looks at the state as the sample would leave it.
  logic       restart;
  logic       frame_view;
  logic [3:0] mask_view;
  logic [1:0] dropped [4];
  logic [3:0] others_done;

  assign restart = head_valid & head.sof;
  assign frame_view = restart | in_frame;
  assign mask_view = restart ? head.mask : mask;

  // Whole-vector assignment: a bit select by `current` reads as a loop in synthesis.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (current)
        dropped[c] = {finished[c] != 2'd0, finished[c] == 2'd2};
      else
        dropped[c] = {finished[c] == 2'd2, finished[c] != 2'd0};
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      others_done[c] = 1'b1;
      for (int d = 0; d < 4; d++) begin
        if (d != c && mask[d] && finished[d] == 2'd0)
          others_done[c] = 1'b0;
      end
    end
  end

  // HEAD SAMPLE
  logic [1:0] chain;
  logic [1:0] position;
  logic [3:0] index;
  logic [1:0] free_banks;
  logic       copied;
  logic       target;
  logic       keep;
  logic       last_sample;
  logic       closing;
  logic       frame_last;
  logic       blocked;
  logic       write;

  assign chain = head.chain;
  assign position = restart ? 2'd0 : finished[chain];
  assign index = restart ? 4'd0 : count[chain];
  assign free_banks = ~(restart ? pending[chain] & ~dropped[chain] : pending[chain]);
  assign target = current ^ position[0];

  // The copy runs one column a cycle from column 0, so a sample whose column
  // is copied on this edge or before may overwrite the closed symbol.
  assign copied = copy_valid & target == head_bank & sym_mask[chain] & index[1:0] <= copy_column;
  assign keep = frame_view & mask_view[chain];
  assign last_sample = index == 4'd15;
  assign closing = position == 2'd0 & last_sample & others_done[chain];
  assign frame_last = eof_current | head.eof;

  // A chain two symbols ahead, or a bank not yet copied, holds the port
  assign blocked = position[1] | ~(free_banks[target] | copied) | (closing & closed[current]);
  assign take = head_valid & (~keep | ~blocked);
  assign write = head_valid & keep & ~blocked;

  always_comb begin
    in_frame_next = in_frame;
    mask_next = mask;
    shift_next = shift;
    first_next = first;
    current_next = current;
    eof_current_next = eof_current;
    eof_ahead_next = eof_ahead;
    closed_next = closed;
    head_bank_next = head_bank;
    for (int c = 0; c < 4; c++) begin
      finished_next[c] = finished[c];
      count_next[c] = count[c];
      pending_next[c] = pending[c];
    end

    // copied by the transform
    if (sym_take) begin
      closed_next[head_bank] = 1'b0;
      head_bank_next = ~head_bank;
      for (int c = 0; c < 4; c++) begin
        if (sym_mask[c])
          pending_next[c][head_bank] = 1'b0;
      end
    end

    // new frame, open symbol dropped
    if (take && restart) begin
      in_frame_next = 1'b1;
      mask_next = head.mask;
      shift_next = head.shift;
      first_next = 1'b1;
      eof_current_next = 1'b0;
      eof_ahead_next = 1'b0;
      for (int c = 0; c < 4; c++) begin
        finished_next[c] = 2'd0;
        count_next[c] = 4'd0;
        pending_next[c] = pending_next[c] & ~dropped[c];
      end
    end

    // sample into its bank
    if (write) begin
      count_next[chain] = index + 4'd1;
      if (last_sample) begin
        finished_next[chain] = position + 2'd1;
        pending_next[chain][target] = 1'b1;
        if (position == 2'd0)
          eof_current_next = eof_current | head.eof;
        else
          eof_ahead_next = eof_ahead | head.eof;
      end
    end

    // symbol complete on every chain of the mask
    if (write && closing) begin
      closed_next[current] = 1'b1;
      current_next = ~current;
      first_next = 1'b0;
      eof_current_next = eof_ahead;
      eof_ahead_next = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (finished_next[c] != 2'd0)
          finished_next[c] = finished_next[c] - 2'd1;
      end
      if (frame_last) begin
        in_frame_next = 1'b0;
        eof_current_next = 1'b0;
        for (int c = 0; c < 4; c++) begin
          finished_next[c] = 2'd0;
          count_next[c] = 4'd0;
          if (finished[c] == 2'd2)
            pending_next[c][~current] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      mask <= 4'd0;
      shift <= 3'd0;
      first <= 1'b0;
      current <= 1'b0;
      eof_current <= 1'b0;
      eof_ahead <= 1'b0;
      closed <= 2'd0;
      head_bank <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        finished[c] <= 2'd0;
        count[c] <= 4'd0;
        pending[c] <= 2'd0;
      end
    end else begin
      in_frame <= in_frame_next;
      mask <= mask_next;
      shift <= shift_next;
      first <= first_next;
      current <= current_next;
      eof_current <= eof_current_next;
      eof_ahead <= eof_ahead_next;
      closed <= closed_next;
      head_bank <= head_bank_next;
      for (int c = 0; c < 4; c++) begin
        finished[c] <= finished_next[c];
        count[c] <= count_next[c];
        pending[c] <= pending_next[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write && closing)
      meta[current] <= {mask, shift, first, frame_last};
  end

  assign sym_closing = write & closing;
  assign sym_valid = closed[head_bank];
  assign {sym_mask, sym_shift, sym_first, sym_last} = meta[head_bank];

  assign in_busy = in_frame | (head_valid & head.sof) | (spare_valid & spare.sof) | (|closed);

  // SAMPLE BANKS
  for (genvar c = 0; c < 4; c++) begin : g_chain
    logic        gate_enable;
    logic        chain_clock;
    logic [19:0] store [2][16];

    assign gate_enable = rst | (head_valid & head.chain == c & keep);

    cckd_icg u_gate (
      .clk     (clk),
      .en      (gate_enable),
      .test_en (scan_en),
      .gclk    (chain_clock)
    );

    always_ff @(posedge chain_clock) begin
      for (int b = 0; b < 2; b++) begin
        for (int n = 0; n < 16; n++) begin
          if (write && chain == c && target == 1'(b) && index == 4'(n))
            store[b][n] <= head.value;
        end
      end
    end

    assign copy_data[80 * c +: 80] = {store[head_bank][{2'd3, copy_column}],
                                      store[head_bank][{2'd2, copy_column}],
                                      store[head_bank][{2'd1, copy_column}],
                                      store[head_bank][{2'd0, copy_column}]};
  end

  // CHECKS
`ifndef SYNTHESIS
  logic checks_on;

  cckd_check_start u_check_start (.clk, .rst, .checks_on);

  assert property (@(posedge clk) disable iff (rst || !checks_on) !copy_valid || sym_valid);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    !sym_take || (copy_valid && copy_column == 2'd3));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !(take && restart) || head.mask != 4'd0);
  assert property (@(posedge clk) disable iff (rst || !checks_on) !$past(hold) || !smp_ready);
`endif

endmodule
