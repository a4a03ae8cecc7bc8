// IDLE HARNESS
// The block with its sample, coefficient and decision ports idle, test
// controls low and scan held, and the two clocks: the core's at 1 GHz and
// the ring's at 100 MHz. The ring clock starts 3.3 ns late, so its edges
// never meet the core's. Included in the module of a gate-level bench that
// drives the block over its ring only (xcheck_tb, mbist_tb); the bench
// drives the resets and ring_in_*.

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  wire smp_ready, cof_ready, dec_valid, dec_eof, ring_out_valid;
  wire [7:0] dec_data, ring_out_data;
  wire [15:0] scan_out;

  cckd dut (
    .clk(clk), .rst_n(rst_n),
    .smp_valid(1'b0), .smp_ready(smp_ready), .smp_i(10'd0), .smp_q(10'd0),
    .smp_chain(2'd0), .smp_sof(1'b0), .smp_eof(1'b0),
    .cof_valid(1'b0), .cof_ready(cof_ready), .cof_addr(12'd0), .cof_data(64'd0),
    .dec_valid(dec_valid), .dec_ready(1'b1), .dec_data(dec_data), .dec_eof(dec_eof),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out));

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end
