// Four-chain frequency-domain CCK demapper.
module cckd
  import cckd_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic [1:0]  smp_chain,
  input  logic        smp_sof,
  input  logic        smp_eof,
  input  logic        cof_valid,
  output logic        cof_ready,
  input  logic [11:0] cof_addr,
  input  logic [63:0] cof_data,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [7:0]  dec_data,
  output logic        dec_eof,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,          // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // RESETS
  logic rst;
  logic port_rst;
  logic ring_rst;
  logic ring_port_rst;

  cckd_rst_sync u_rst_core (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .port_rst  (port_rst),
    .rst       (rst)
  );

  cckd_rst_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .port_rst  (ring_port_rst),
    .rst       (ring_rst)
  );

  // RING AND REGISTERS
  logic        hs_req_toggle;
  logic        hs_req_write;
  logic [5:0]  hs_req_addr;
  logic [31:0] hs_req_data;
  logic        hs_resp_toggle;
  logic [31:0] hs_resp_data;
  logic [1:0]  hs_resp_status;
  logic        core_reset_req;
  logic        core_reset_ack;
  logic        ring_reset_req;
  logic        ring_reset_ack;
  logic [3:0]  cfg_mask;
  logic [2:0]  cfg_shift;
  logic        mbist_start;
  logic        core_idle;
  logic        frame_active;
  logic [2:0]  fifo_count;
  logic        mbist_running;
  logic        mbist_done;
  logic [8:0]  mbist_fail;
  logic [31:0] access_count;
  logic [31:0] decision_count;
  logic        access_clear;
  logic        decision_clear;

  cckd_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_port_rst  (ring_port_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .hs_req_toggle  (hs_req_toggle),
    .hs_req_write   (hs_req_write),
    .hs_req_addr    (hs_req_addr),
    .hs_req_data    (hs_req_data),
    .hs_resp_toggle (hs_resp_toggle),
    .hs_resp_data   (hs_resp_data),
    .hs_resp_status (hs_resp_status),
    .core_reset_req (core_reset_req),
    .core_reset_ack (core_reset_ack),
    .ring_reset_req (ring_reset_req),
    .ring_reset_ack (ring_reset_ack)
  );

  cckd_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_mask       (cfg_mask),
    .cfg_shift      (cfg_shift),
    .mbist_start    (mbist_start),
    .core_idle      (core_idle),
    .frame_active   (frame_active),
    .fifo_count     (fifo_count),
    .mbist_running  (mbist_running),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .access_count   (access_count),
    .decision_count (decision_count),
    .access_clear   (access_clear),
    .decision_clear (decision_clear),
    .hs_req_toggle  (hs_req_toggle),
    .hs_req_write   (hs_req_write),
    .hs_req_addr    (hs_req_addr),
    .hs_req_data    (hs_req_data),
    .hs_resp_toggle (hs_resp_toggle),
    .hs_resp_data   (hs_resp_data),
    .hs_resp_status (hs_resp_status),
    .core_reset_req (core_reset_req),
    .core_reset_ack (core_reset_ack),
    .ring_reset_req (ring_reset_req),
    .ring_reset_ack (ring_reset_ack)
  );

  // MBIST
  logic        mbist_sel;
  logic        mbist_busy;
  logic        mbist_hold;
  logic        input_hold;
  logic        mb_ce;
  logic        mb_we;
  logic [7:0]  mb_addr;
  logic [63:0] mb_wd;
  logic        mb_ren;
  logic [5:0]  mb_raddr;
  logic        mb_wen;
  logic [5:0]  mb_waddr;
  logic [63:0] mb_wd64;
  logic [63:0] rd_cw0;
  logic [63:0] rd_cw1;
  logic [63:0] rd_cw2;
  logic [63:0] rd_cw3;
  logic [63:0] rd_ts0;
  logic [63:0] rd_ts1;
  logic [63:0] rd_ts2;
  logic [63:0] rd_ts3;
  logic [63:0] rd_yb;

  cckd_mbist u_mbist (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (mbist_start),
    .mbist_sel (mbist_sel),
    .busy      (mbist_busy),
    .hold      (mbist_hold),
    .running   (mbist_running),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .mb_ce     (mb_ce),
    .mb_we     (mb_we),
    .mb_addr   (mb_addr),
    .mb_wd     (mb_wd),
    .mb_ren    (mb_ren),
    .mb_raddr  (mb_raddr),
    .mb_wen    (mb_wen),
    .mb_waddr  (mb_waddr),
    .mb_wd64   (mb_wd64),
    .rd_cw0    (rd_cw0),
    .rd_cw1    (rd_cw1),
    .rd_cw2    (rd_cw2),
    .rd_cw3    (rd_cw3),
    .rd_ts0    (rd_ts0),
    .rd_ts1    (rd_ts1),
    .rd_ts2    (rd_ts2),
    .rd_ts3    (rd_ts3),
    .rd_yb     (rd_yb)
  );

  // Both input readies fall on the edge at which MBIST starts.
  assign input_hold = mbist_busy | mbist_start;

  // FRONT END
  logic        sof_accept;
  logic        in_busy;
  logic        sym_valid;
  logic [3:0]  sym_mask;
  logic [2:0]  sym_shift;
  logic        sym_first;
  logic        sym_last;
  logic        sym_closing;
  logic        sym_take;
  logic        copy_valid;
  logic [1:0]  copy_column;
  logic [319:0] copy_data;
  logic        fe_busy;
  logic        yb_wen;
  logic [5:0]  yb_waddr;
  logic [63:0] yb_wdata;
  logic        spec_valid;
  logic        spec_bank;
  logic        spec_first;
  logic        spec_last;
  logic [3:0]  spec_mask;
  logic [2:0]  spec_shift;
  logic        spec_take;

  cckd_in u_in (
    .clk         (clk),
    .rst         (rst),
    .port_rst    (port_rst),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_chain   (smp_chain),
    .smp_sof     (smp_sof),
    .smp_eof     (smp_eof),
    .cfg_mask    (cfg_mask),
    .cfg_shift   (cfg_shift),
    .hold        (input_hold),
    .sof_accept  (sof_accept),
    .in_busy     (in_busy),
    .sym_valid   (sym_valid),
    .sym_mask    (sym_mask),
    .sym_shift   (sym_shift),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .sym_closing (sym_closing),
    .sym_take    (sym_take),
    .copy_valid  (copy_valid),
    .copy_column (copy_column),
    .copy_data   (copy_data)
  );

  cckd_dft u_dft (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_busy     (in_busy),
    .sym_valid   (sym_valid),
    .sym_mask    (sym_mask),
    .sym_shift   (sym_shift),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .sym_closing (sym_closing),
    .sym_take    (sym_take),
    .copy_valid  (copy_valid),
    .copy_column (copy_column),
    .copy_data   (copy_data),
    .fe_busy     (fe_busy),
    .yb_wen      (yb_wen),
    .yb_waddr    (yb_waddr),
    .yb_wdata    (yb_wdata),
    .spec_valid  (spec_valid),
    .spec_bank   (spec_bank),
    .spec_first  (spec_first),
    .spec_last   (spec_last),
    .spec_mask   (spec_mask),
    .spec_shift  (spec_shift),
    .spec_take   (spec_take)
  );

  // COEFFICIENT PORT
  logic        cof_busy;
  logic [3:0]  cw_write;
  logic [3:0]  ts_write;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        en_we;
  logic [5:0]  en_addr;
  logic [23:0] en_data;

  cckd_cof u_cof (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .scan_en      (scan_en),
    .cof_valid    (cof_valid),
    .cof_ready    (cof_ready),
    .cof_addr     (cof_addr),
    .cof_data     (cof_data),
    .frame_active (frame_active),
    .sof_accept   (sof_accept),
    .hold         (input_hold),
    .cof_busy     (cof_busy),
    .cw_we        (cw_write),
    .ts_we        (ts_write),
    .wr_addr      (write_addr),
    .wr_data      (write_data),
    .en_we        (en_we),
    .en_addr      (en_addr),
    .en_data      (en_data)
  );

  // SEQUENCER
  logic                    yb_ren;
  logic [5:0]              yb_raddr;
  logic                    decision_push;
  logic                    group_start;
  logic [6:0]              group_base;
  logic [1:0]              group_chain;
  logic [1:0]              group_row;
  logic                    spectrum_capture;
  logic [1:0]              select_chain;
  logic [3:0]              select_bin;
  logic [1:0]              correct_chain;
  logic                    correct_odd;
  logic                    zero_tail;
  logic [2:0]              shift;
  logic                    tail_read;
  logic [1:0]              tail_row;
  logic [3:0]              tail_mask;
  logic [3:0]              chain_enable;
  logic [LANES-1:0]        lane_enable;
  logic [1:0]              bin_select;
  logic                    acc_load;
  logic                    score_capture;
  logic [LANES-1:0]        energy_load;
  logic                    energy_read;
  logic [5:0]              energy_addr;
  logic                    compare_start;
  logic [6:0]              pass_base;
  logic                    pass_first;
  logic                    pass_last;
  logic                    pass_eof;
  logic                    sequencer_busy;
  logic                    block_enable;

  cckd_ctl #(
    .LANES (LANES)
  ) u_ctl (
    .clk              (clk),
    .rst              (rst),
    .spec_valid       (spec_valid),
    .spec_bank        (spec_bank),
    .spec_first       (spec_first),
    .spec_last        (spec_last),
    .spec_mask        (spec_mask),
    .spec_shift       (spec_shift),
    .spec_take        (spec_take),
    .yb_ren           (yb_ren),
    .yb_raddr         (yb_raddr),
    .fifo_count       (fifo_count),
    .decision_push    (decision_push),
    .group_start      (group_start),
    .group_base       (group_base),
    .group_chain      (group_chain),
    .group_row        (group_row),
    .spectrum_capture (spectrum_capture),
    .select_chain     (select_chain),
    .select_bin       (select_bin),
    .correct_chain    (correct_chain),
    .correct_odd      (correct_odd),
    .zero_tail        (zero_tail),
    .shift            (shift),
    .tail_read        (tail_read),
    .tail_row         (tail_row),
    .tail_mask        (tail_mask),
    .chain_enable     (chain_enable),
    .lane_enable      (lane_enable),
    .bin_select       (bin_select),
    .acc_load         (acc_load),
    .score_capture    (score_capture),
    .energy_load      (energy_load),
    .energy_read      (energy_read),
    .energy_addr      (energy_addr),
    .compare_start    (compare_start),
    .pass_base        (pass_base),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_eof         (pass_eof),
    .busy             (sequencer_busy),
    .block_enable     (block_enable)
  );

  assign frame_active = fe_busy | sequencer_busy;
  assign core_idle = ~frame_active & ~smp_valid & ~cof_valid & ~cof_busy & ~mbist_busy;

  // DATAPATH BLOCK CLOCK GATE
  // The enable is registered next to the gate, one cycle ahead of the first gated edge.
  logic datapath_enable;
  logic datapath_clk;

  always_ff @(posedge clk) begin
    datapath_enable <= rst | block_enable;
  end

  cckd_icg u_gate_datapath (
    .clk     (clk),
    .en      (datapath_enable | rst),
    .test_en (scan_en),
    .gclk    (datapath_clk)
  );

  // CODEWORD FETCH
  localparam int RANKS = ranks(LANES);

  logic [3:0]             cw_ce;
  logic [3:0]             cw_we;
  logic [3:0][7:0]        cw_addr;
  logic [3:0][63:0]       row_bus;
  logic [RANKS-1:0]       row_capture;
  logic                   row_advance;
  logic [RANKS-1:0][1:0]  bus_offset;

  cckd_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk         (datapath_clk),
    .rst         (rst),
    .group_start (group_start),
    .group_base  (group_base),
    .group_chain (group_chain),
    .group_row   (group_row),
    .cw_write    (cw_write),
    .write_addr  (write_addr),
    .cw_ce       (cw_ce),
    .cw_we       (cw_we),
    .cw_addr     (cw_addr),
    .row_capture (row_capture),
    .row_advance (row_advance),
    .bus_offset  (bus_offset)
  );

  assign row_bus = {rd_cw3, rd_cw2, rd_cw1, rd_cw0};

  // ISI UNIT
  logic [5:0]             decision_word;
  logic [1:0]             decision_quadrant;
  logic [3:0]             ts_ce;
  logic [3:0]             ts_we;
  logic [3:0][7:0]        ts_addr;
  logic [BIN_WIDTH-1:0]   broadcast_i;
  logic [BIN_WIDTH-1:0]   broadcast_q;

  cckd_isi u_isi (
    .clk               (datapath_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .tail_read         (tail_read),
    .tail_row          (tail_row),
    .tail_mask         (tail_mask),
    .chain_enable      (chain_enable),
    .decision_word     (decision_word),
    .decision_quadrant (decision_quadrant),
    .ts_write          (ts_write),
    .write_addr        (write_addr),
    .ts_ce             (ts_ce),
    .ts_we             (ts_we),
    .ts_addr           (ts_addr),
    .ts_rd             ({rd_ts3, rd_ts2, rd_ts1, rd_ts0}),
    .yb_rd             (rd_yb),
    .spectrum_capture  (spectrum_capture),
    .select_chain      (select_chain),
    .select_bin        (select_bin),
    .correct_chain     (correct_chain),
    .correct_odd       (correct_odd),
    .zero_tail         (zero_tail),
    .shift             (shift),
    .broadcast_i       (broadcast_i),
    .broadcast_q       (broadcast_q)
  );

  // WORD ENERGIES
  logic [ENERGY_WIDTH-1:0] energy;

  cckd_energy u_energy (
    .clk       (clk),
    .en_we     (en_we),
    .en_addr   (en_addr),
    .en_data   (en_data),
    .read      (energy_read),
    .read_addr (energy_addr),
    .energy    (energy)
  );

  // CORRELATOR LANES
  logic [LANES-1:0][SCORE_WIDTH-1:0] lane_score;
  logic [LANES-1:0][1:0]             lane_quadrant;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cckd_lane #(
      .INDEX        (l),
      .FIXED_SELECT (LANES % 4 == 0)
    ) u_lane (
      .clk           (datapath_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .lane_enable   (lane_enable[l]),
      .row_bus       (row_bus),
      .bus_offset    (bus_offset[l / 4]),
      .row_capture   (row_capture[l / 4]),
      .row_advance   (row_advance),
      .bin_select    (bin_select),
      .bin_i         (broadcast_i),
      .bin_q         (broadcast_q),
      .acc_load      (acc_load),
      .score_capture (score_capture),
      .energy        (energy),
      .energy_load   (energy_load[l]),
      .best_score    (lane_score[l]),
      .best_quadrant (lane_quadrant[l])
    );
  end

  // ARGMAX AND DECISIONS
  cckd_argmax #(
    .LANES (LANES)
  ) u_argmax (
    .clk               (clk),
    .gated_clk         (datapath_clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .lane_score        (lane_score),
    .lane_quadrant     (lane_quadrant),
    .compare_start     (compare_start),
    .pass_base         (pass_base),
    .pass_first        (pass_first),
    .pass_last         (pass_last),
    .pass_eof          (pass_eof),
    .decision_word     (decision_word),
    .decision_quadrant (decision_quadrant),
    .decision_push     (decision_push),
    .fifo_count        (fifo_count),
    .dec_ready         (dec_ready),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_eof           (dec_eof)
  );

  // CODEWORD MACROS
  logic [3:0] cw_ce_pin;
  logic [3:0] ts_ce_pin;
  logic       yb_ren_pin;
  logic       yb_wen_pin;

  cckd_sram_256x64 u_cw0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .hold      (mbist_hold),
    .mbist_sel (mbist_sel),
    .ce        (cw_ce[0]),
    .we        (cw_we[0]),
    .addr      (cw_addr[0]),
    .wd        (write_data),
    .mb_ce     (mb_ce),
    .mb_we     (mb_we),
    .mb_addr   (mb_addr),
    .mb_wd     (mb_wd),
    .rd        (rd_cw0),
    .ce_pin    (cw_ce_pin[0])
  );

  cckd_sram_256x64 u_cw1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .hold      (mbist_hold),
    .mbist_sel (mbist_sel),
    .ce        (cw_ce[1]),
    .we        (cw_we[1]),
    .addr      (cw_addr[1]),
    .wd        (write_data),
    .mb_ce     (mb_ce),
    .mb_we     (mb_we),
    .mb_addr   (mb_addr),
    .mb_wd     (mb_wd),
    .rd        (rd_cw1),
    .ce_pin    (cw_ce_pin[1])
  );

  cckd_sram_256x64 u_cw2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .hold      (mbist_hold),
    .mbist_sel (mbist_sel),
    .ce        (cw_ce[2]),
    .we        (cw_we[2]),
    .addr      (cw_addr[2]),
    .wd        (write_data),
    .mb_ce     (mb_ce),
    .mb_we     (mb_we),
    .mb_addr   (mb_addr),
    .mb_wd     (mb_wd),
    .rd        (rd_cw2),
    .ce_pin    (cw_ce_pin[2])
  );

  cckd_sram_256x64 u_cw3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .hold      (mbist_hold),
    .mbist_sel (mbist_sel),
    .ce        (cw_ce[3]),
    .we        (cw_we[3]),
    .addr      (cw_addr[3]),
    .wd        (write_data),
    .mb_ce     (mb_ce),
    .mb_we     (mb_we),
    .mb_addr   (mb_addr),
    .mb_wd     (mb_wd),
    .rd        (rd_cw3),
    .ce_pin    (cw_ce_pin[3])
  );

  // TAIL MACROS
  cckd_sram_256x64 u_ts0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .hold      (mbist_hold),
    .mbist_sel (mbist_sel),
    .ce        (ts_ce[0]),
    .we        (ts_we[0]),
    .addr      (ts_addr[0]),
    .wd        (write_data),
    .mb_ce     (mb_ce),
    .mb_we     (mb_we),
    .mb_addr   (mb_addr),
    .mb_wd     (mb_wd),
    .rd        (rd_ts0),
    .ce_pin    (ts_ce_pin[0])
  );

  cckd_sram_256x64 u_ts1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .hold      (mbist_hold),
    .mbist_sel (mbist_sel),
    .ce        (ts_ce[1]),
    .we        (ts_we[1]),
    .addr      (ts_addr[1]),
    .wd        (write_data),
    .mb_ce     (mb_ce),
    .mb_we     (mb_we),
    .mb_addr   (mb_addr),
    .mb_wd     (mb_wd),
    .rd        (rd_ts1),
    .ce_pin    (ts_ce_pin[1])
  );

  cckd_sram_256x64 u_ts2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .hold      (mbist_hold),
    .mbist_sel (mbist_sel),
    .ce        (ts_ce[2]),
    .we        (ts_we[2]),
    .addr      (ts_addr[2]),
    .wd        (write_data),
    .mb_ce     (mb_ce),
    .mb_we     (mb_we),
    .mb_addr   (mb_addr),
    .mb_wd     (mb_wd),
    .rd        (rd_ts2),
    .ce_pin    (ts_ce_pin[2])
  );

  cckd_sram_256x64 u_ts3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .hold      (mbist_hold),
    .mbist_sel (mbist_sel),
    .ce        (ts_ce[3]),
    .we        (ts_we[3]),
    .addr      (ts_addr[3]),
    .wd        (write_data),
    .mb_ce     (mb_ce),
    .mb_we     (mb_we),
    .mb_addr   (mb_addr),
    .mb_wd     (mb_wd),
    .rd        (rd_ts3),
    .ce_pin    (ts_ce_pin[3])
  );

  // SPECTRUM BUFFER
  cckd_sram_64x64 u_yb (
    .clk       (clk),
    .scan_en   (scan_en),
    .hold      (mbist_hold),
    .mbist_sel (mbist_sel),
    .ren       (yb_ren),
    .raddr     (yb_raddr),
    .wen       (yb_wen),
    .waddr     (yb_waddr),
    .wd        (yb_wdata),
    .mb_ren    (mb_ren),
    .mb_raddr  (mb_raddr),
    .mb_wen    (mb_wen),
    .mb_waddr  (mb_waddr),
    .mb_wd     (mb_wd64),
    .rd        (rd_yb),
    .ren_pin   (yb_ren_pin),
    .wen_pin   (yb_wen_pin)
  );

  // ACCESS COUNT
  // The sum of the enables is registered before the counter, which delays the count by one cycle only.
  logic [9:0] access_enables;
  logic [3:0] access_sum;
  logic [3:0] access_inc;

  assign access_enables = {yb_wen_pin, yb_ren_pin, ts_ce_pin, cw_ce_pin};

  always_comb begin
    access_sum = '0;
    for (int i = 0; i < 10; i++) access_sum = access_sum + 4'(access_enables[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) access_inc <= '0;
    else access_inc <= access_sum;
  end

  cckd_count u_count (
    .clk            (clk),
    .rst            (rst),
    .access_inc     (access_inc),
    .access_clear   (access_clear),
    .decision_inc   (decision_push),
    .decision_clear (decision_clear),
    .access_count   (access_count),
    .decision_count (decision_count)
  );

endmodule
