// Reset synchroniser with active-high outputs and a scan bypass.
module cckd_rst_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic port_rst,    // closes the domain's handshakes
  output logic rst          // clears the domain's registers
);

  logic meta;
  logic sync;
  logic sync_q;

  // These flops have no reset, since the kit's scan flops have none. All
  // three flush within three edges of a pin change.
  always_ff @(posedge clk) begin
    meta   <= rst_n_pin;
    sync   <= meta;
    sync_q <= sync;
  end

  // Only the settled second stage leaves the synchroniser. It closes the
  // handshakes one edge before the registers start to clear, so that a
  // transfer taken on the last edge before the close has one edge to land
  // (a coefficient write in its store). Both leave reset on the same edge.
  // Scan bypass so that the pin controls the reset directly while testing.
  assign port_rst = test_mode ? ~rst_n_pin : ~sync;
  assign rst      = test_mode ? ~rst_n_pin : ~(sync | sync_q);

endmodule
