// Ring node with the ring registers and the ring half of the core handshake.
module cckd_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_port_rst,        // one edge ahead of ring_rst, and with it to its end
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // request to the core, held while the access is outstanding
  output logic        hs_req_toggle,
  output logic        hs_req_write,
  output logic [5:0]  hs_req_addr,
  output logic [31:0] hs_req_data,

  // response from the core, held by the core
  input  logic        hs_resp_toggle,
  input  logic [31:0] hs_resp_data,
  input  logic [1:0]  hs_resp_status,

  // reset requests between the domains
  input  logic        core_reset_req,
  output logic        core_reset_ack,
  output logic        ring_reset_req,
  input  logic        ring_reset_ack
);

  localparam logic [31:0] RING_ID_VALUE = 32'h434B_4431;

  localparam logic [5:0] ADDR_RING_ID      = 6'h00;
  localparam logic [5:0] ADDR_RING_STATUS  = 6'h01;
  localparam logic [5:0] ADDR_RING_SCRATCH = 6'h02;

  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_REFUSED     = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  logic        gclk;

  logic        core_reset_seen;
  logic        reset_ack_seen;
  logic        response_toggle;
  logic        response_seen;
  logic        response_event;
  logic        handshake_clear;
  logic        handshake_reset;
  logic        handshake_guard;
  logic        core_blocked;

  logic [2:0]  rx_count;
  logic [7:0]  rx_header;
  logic [31:0] rx_data;
  logic        rx_done;
  logic        rx_busy;
  logic        byte_take;
  logic        byte_drop;
  logic        core_access;
  logic        issue;
  logic        waiting;

  logic        tx_load;
  logic [1:0]  load_status;
  logic [31:0] load_data;
  logic        refuse;
  logic [47:0] tx_shift;
  logic        tx_valid;
  logic [2:0]  tx_count;

  logic [31:0] scratch;
  logic        refused_flag;
  logic        overrun_flag;
  logic        status_write;

  // CROSSINGS FROM THE CORE
  cckd_sync u_sync_core_reset (
    .clk (ring_clk),
    .d   (core_reset_req),
    .q   (core_reset_seen)
  );

  cckd_sync u_sync_reset_ack (
    .clk (ring_clk),
    .d   (ring_reset_ack),
    .q   (reset_ack_seen)
  );

  cckd_sync u_sync_response (
    .clk (ring_clk),
    .d   (hs_resp_toggle),
    .q   (response_toggle)
  );

  // The synchronised core request is its acknowledge
  assign core_reset_ack = core_reset_seen;

  // HANDSHAKE RESET
  // The ring reset is at least four ring cycles long, so the core sees the
  // request during it. The request falls only after the core has acknowledged
  // it and the request toggle is clear, so that the core never sees the
  // toggle fall once its half is running again.
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      ring_reset_req <= 1'b1;
    else if (reset_ack_seen && !hs_req_toggle)
      ring_reset_req <= 1'b0;
  end

  // Each half clears its toggle once the other half is known to be in reset
  assign handshake_clear = core_reset_seen | reset_ack_seen;
  assign handshake_reset = ring_rst | ring_reset_req | handshake_clear;

  always_ff @(posedge ring_clk) begin
    handshake_guard <= handshake_reset;
  end

  // One ring cycle of guard covers the core leaving its half of the reset
  assign core_blocked = handshake_reset | handshake_guard;

  always_ff @(posedge ring_clk) begin
    response_seen <= response_toggle;
  end

  assign response_event = response_toggle ^ response_seen;

  always_ff @(posedge ring_clk) begin
    if (handshake_clear)
      hs_req_toggle <= 1'b0;
    else if (issue)
      hs_req_toggle <= ~hs_req_toggle;
  end

  // BLOCK CLOCK GATE
  cckd_icg u_icg (
    .clk     (ring_clk),
    .en      (ring_in_valid | (rx_count != 3'd0) | rx_done | waiting | tx_valid | ring_rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // RECEIVE
  // Bytes from a request's last byte to its response's last byte are dropped.
  assign rx_busy   = rx_done | waiting | tx_valid;
  // From the edge at which the port closes, every byte is lost with the reset.
  assign byte_take = ring_in_valid & ~ring_port_rst & ~rx_busy;
  assign byte_drop = ring_in_valid & ~ring_port_rst & rx_busy;

  always_ff @(posedge gclk) begin
    if (ring_rst) begin
      rx_count <= 3'd0;
      rx_done  <= 1'b0;
    end else begin
      rx_done <= byte_take && (rx_count == 3'd4);
      if (byte_take)
        rx_count <= (rx_count == 3'd4) ? 3'd0 : rx_count + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (byte_take && (rx_count == 3'd0))
      rx_header <= ring_in_data;
    if (byte_take && (rx_count != 3'd0))
      rx_data <= {ring_in_data, rx_data[31:8]};
  end

  // The request registers stay still until the response is sent
  assign hs_req_write = rx_header[7];
  assign hs_req_addr  = rx_header[5:0];
  assign hs_req_data  = rx_data;

  // PROCESS
  assign core_access = rx_header[6];
  assign issue       = rx_done & core_access & ~core_blocked;

  always_comb begin
    tx_load     = 1'b0;
    refuse      = 1'b0;
    load_status = STATUS_DONE;
    load_data   = '0;

    if (rx_done && core_access) begin
      if (core_blocked) begin
        tx_load     = 1'b1;
        refuse      = 1'b1;
        load_status = STATUS_REFUSED;
      end
    end else if (rx_done) begin
      tx_load = 1'b1;
      case (hs_req_addr)
        ADDR_RING_ID:      load_data = RING_ID_VALUE;
        ADDR_RING_STATUS:  load_data = {29'b0, overrun_flag, refused_flag, core_blocked};
        ADDR_RING_SCRATCH: load_data = scratch;
        default:           load_status = STATUS_NO_REGISTER;
      endcase
      if (hs_req_write && (load_status == STATUS_DONE))
        load_data = rx_data;
    end else if (waiting) begin
      // A response that meets a core reset is taken, since the access was done
      if (response_event) begin
        tx_load     = 1'b1;
        load_status = hs_resp_status;
        load_data   = hs_resp_data;
      end else if (core_blocked) begin
        tx_load     = 1'b1;
        refuse      = 1'b1;
        load_status = STATUS_REFUSED;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (ring_rst)
      waiting <= 1'b0;
    else if (issue)
      waiting <= 1'b1;
    else if (tx_load)
      waiting <= 1'b0;
  end

  // RING REGISTERS
  assign status_write = rx_done && !core_access && hs_req_write && (hs_req_addr == ADDR_RING_STATUS);

  always_ff @(posedge gclk) begin
    if (ring_rst) begin
      scratch      <= '0;
      refused_flag <= 1'b0;
      overrun_flag <= 1'b0;
    end else begin
      if (rx_done && !core_access && hs_req_write && (hs_req_addr == ADDR_RING_SCRATCH))
        scratch <= rx_data;
      if (refuse)
        refused_flag <= 1'b1;
      else if (status_write && rx_data[1])
        refused_flag <= 1'b0;
      if (byte_drop)
        overrun_flag <= 1'b1;
      else if (status_write && rx_data[2])
        overrun_flag <= 1'b0;
    end
  end

  // TRANSMIT
  always_ff @(posedge gclk) begin
    if (ring_rst) begin
      tx_valid <= 1'b0;
      tx_count       <= 3'd0;
      tx_shift       <= '0;
    end else if (tx_load) begin
      tx_valid <= 1'b1;
      tx_count       <= 3'd5;
      tx_shift       <= {6'b0, load_status, load_data, rx_header};
    end else if (tx_valid) begin
      tx_valid <= (tx_count != 3'd0);
      tx_count       <= tx_count - 3'd1;
      tx_shift       <= {8'b0, tx_shift[47:8]};
    end
  end

  // The register is still high in the first cycles of a ring reset
  assign ring_out_valid = tx_valid & ~ring_port_rst;
  assign ring_out_data  = tx_shift[7:0];

  // ASSERTIONS
`ifndef SYNTHESIS
  logic checks_on;

  cckd_check_start u_check_start (.clk(ring_clk), .rst(ring_rst), .checks_on);

  request_held : assert property (@(posedge ring_clk) disable iff (ring_rst || !checks_on)
    !$past(waiting) || ($stable(hs_req_write) && $stable(hs_req_addr) && $stable(hs_req_data)));

  toggle_moves_on_issue : assert property (@(posedge ring_clk) disable iff (ring_rst || !checks_on)
    $past(handshake_clear || issue) || $stable(hs_req_toggle));
`endif

endmodule
