// Coefficient write pipeline from the notch pins to the stores.
module cckd_cof (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,             // one edge ahead of rst, and with it to its end
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,              // no gate of its own; kept for the common port set
  /* verilator lint_on UNUSEDSIGNAL */

  // COEFFICIENT PORT
  input  logic        cof_valid,
  output logic        cof_ready,
  input  logic [11:0] cof_addr,
  input  logic [63:0] cof_data,

  // CONTROL
  input  logic        frame_active,
  input  logic        sof_accept,
  input  logic        hold,                 // MBIST start or busy
  output logic        cof_busy,

  // STORE WRITES
  output logic [3:0]  cw_we,
  output logic [3:0]  ts_we,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        en_we,
  output logic [5:0]  en_addr,
  output logic [23:0] en_data
);

  logic ready;
  logic accept;

  // The ready falls on the edge that takes a sof sample, before frame_active
  // can, so a write in that cycle is the last one of the load. The register
  // still shows ready in the first cycles of reset, so the port's reset masks
  // it from the edge at which the port closes.
  always_ff @(posedge clk)
    ready <= ~rst & ~frame_active & ~sof_accept & ~hold;

  assign cof_ready = ready & ~port_rst;
  assign accept = cof_valid & cof_ready;

  // NOTCH STAGE
  logic        notch_valid;
  logic [11:0] notch_addr;
  logic [63:0] notch_data;

  always_ff @(posedge clk) begin
    if (rst)
      notch_valid <= 1'b0;
    else
      notch_valid <= accept & cof_addr[11:10] != 2'd3;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      notch_addr <= cof_addr;
      notch_data <= cof_data;
    end
  end

  // STORE STAGE
  logic [1:0] store;
  logic [3:0] macro;

  assign store = notch_addr[11:10];
  assign macro = 4'b0001 << notch_addr[9:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_we <= 4'd0;
      ts_we <= 4'd0;
      en_we <= 1'b0;
    end else begin
      cw_we <= notch_valid && store == 2'd0 ? macro : 4'd0;
      ts_we <= notch_valid && store == 2'd1 ? macro : 4'd0;
      en_we <= notch_valid && store == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (notch_valid) begin
      wr_addr <= notch_addr[7:0];
      wr_data <= notch_data;
    end
  end

  assign en_addr = wr_addr[5:0];
  assign en_data = wr_data[23:0];

  assign cof_busy = notch_valid | (|cw_we) | (|ts_we) | en_we;

  // CHECKS
`ifndef SYNTHESIS
  logic checks_on;

  cckd_check_start u_check_start (.clk, .rst, .checks_on);

  logic [8:0] strobes;

  assign strobes = {cw_we, ts_we, en_we};

  assert property (@(posedge clk) disable iff (rst || !checks_on) (strobes & (strobes - 9'd1)) == 9'd0);
  assert property (@(posedge clk) disable iff (rst || !checks_on) !$past(hold) || !cof_ready);
`endif

endmodule
