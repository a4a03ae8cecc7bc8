`timescale 1ns/1ps
module xcheck_tb;

  localparam logic [31:0] RING_ID_VALUE = 32'h434B_4431;
  localparam logic [31:0] FRAME_CFG_RESET = 32'h0000_000F;

  `include "idle_harness.svh"
  `include "ring_tasks.svh"

  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk)
    core_edges++;

  always @(posedge ring_clk)
    ring_edges++;

  // RESETS
  // Both pins are low from time 0. Each rises after the given number of
  // rising edges of its own clock.
  int core_reset_cycles = 4;
  int ring_reset_cycles = 4;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    wait (core_edges == core_reset_cycles);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (ring_edges == ring_reset_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  // From the second edge after the pin falls to the second edge after it
  // rises an output must be low, and known at every sample after that.
  localparam int OUTPUTS = 5;
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  int high_in_reset = 0;

  function automatic string output_name(int index);
    case (index)
      0: return "smp_ready";
      1: return "cof_ready";
      2: return "dec_valid";
      3: return "dec_eof";
      default: return "ring_out_valid";
    endcase
  endfunction

  initial
    for (int index = 0; index < OUTPUTS; index++)
      unknown[index] = 0;

  task automatic sample(input int index, input logic value, input int edges, input int reset_edges,
                        input bit low_in_reset);
    if (edges < 2)
      return;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end else if (low_in_reset && edges <= reset_edges + 2 && value !== 1'b0) begin
      $display("%s is high in reset at %0.1f ns", output_name(index), $realtime);
      high_in_reset++;
    end
  endtask

  // dec_eof has no stated value in reset, so it is judged from the end of
  // reset on
  always @(negedge clk) begin
    sample(0, smp_ready, core_edges, core_reset_cycles, 1'b1);
    sample(1, cof_ready, core_edges, core_reset_cycles, 1'b1);
    sample(2, dec_valid, core_edges, core_reset_cycles, 1'b1);
    if (core_edges > core_reset_cycles + 2)
      sample(3, dec_eof, core_edges, core_reset_cycles, 1'b0);
  end

  always @(negedge ring_clk)
    sample(4, ring_out_valid, ring_edges, ring_reset_cycles, 1'b1);

  // RING READS
  // The first request byte goes in at the third ring edge after the ring
  // reset pin rises, the earliest that the ring takes.
  logic [31:0] ring_id;
  logic [31:0] frame_cfg;
  logic [7:0] ring_id_status;
  logic [7:0] frame_cfg_status;
  int read_errors = 0;
  int unknown_samples;

  initial begin
    wait (ring_edges == ring_reset_cycles + 2);
    ring_access(1'b0, 7'h00, 32'h0, ring_id, ring_id_status);
    ring_access(1'b0, 7'h40, 32'h0, frame_cfg, frame_cfg_status);
    if (ring_id !== RING_ID_VALUE || ring_id_status !== 8'h00) begin
      $display("RING_ID read %h with status %h", ring_id, ring_id_status);
      read_errors++;
    end
    if (frame_cfg !== FRAME_CFG_RESET || frame_cfg_status !== 8'h00) begin
      $display("FRAME_CFG read %h with status %h", frame_cfg, frame_cfg_status);
      read_errors++;
    end

    repeat (200)
      @(negedge clk);

    unknown_samples = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0)
        $display("%s unknown in %0d samples, first at %0.1f ns", output_name(index), unknown[index],
                 first_unknown[index]);
      unknown_samples += unknown[index];
    end
    if (unknown_samples == 0 && high_in_reset == 0 && read_errors == 0 && ring_errors == 0) begin
      $display("XCHECK PASS 0 unknown samples of 5 control outputs to %0.1f ns, RING_ID %h, FRAME_CFG %h",
               $realtime, ring_id, frame_cfg);
      $finish;
    end
    $display("XCHECK FAIL %0d unknown samples, %0d high in reset, %0d ring errors", unknown_samples,
             high_in_reset, read_errors + ring_errors);
    $fatal(1);
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("XCHECK FAIL watchdog at %0.1f ns", $realtime);
    $fatal(1);
  end

endmodule
