`timescale 1ns/1ps
module mbist_tb;

  localparam logic [6:0] ADDR_MBIST_CTRL = 7'h41;
  localparam int POLLS = 60;

  `include "idle_harness.svh"
  `include "ring_tasks.svh"

  // EXPECTED FLAGS
  // The faulty macro, if any, is named by its wrapper instance (+fault=u_ts2).
  // Flags are MBIST_CTRL[12:4]: codeword 0 to 3, tail 0 to 3, spectrum buffer.
  function automatic logic [8:0] expected_flags(string fault);
    if (fault.len() == 0)
      return 9'h000;
    for (int index = 0; index < 4; index++) begin
      if (fault == $sformatf("u_cw%0d", index))
        return 9'h001 << index;
      if (fault == $sformatf("u_ts%0d", index))
        return 9'h010 << index;
    end
    if (fault == "u_yb")
      return 9'h100;
    return 9'h1FF;
  endfunction

  // READY WATCH
  // Cycles with either ready low, from the start request on
  logic counting = 1'b0;
  int ready_low_cycles = 0;

  always @(negedge clk)
    if (counting && (smp_ready !== 1'b1 || cof_ready !== 1'b1))
      ready_low_cycles++;

  string fault = "";
  string label;
  logic [8:0] expected;
  logic [31:0] value;
  logic [7:0] status;
  int polls;
  int errors = 0;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    expected = expected_flags(fault);
    if (expected == 9'h1FF) begin
      $display("MBIST FAIL unknown macro %s", fault);
      $fatal(1);
    end

    // Both resets from time 0. The core reset outlasts the ring reset, so the
    // handshake leaves reset from known states on both sides.
    repeat (4)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (12)
      @(posedge ring_clk);

    if (smp_ready !== 1'b1 || cof_ready !== 1'b1) begin
      $display("readies %b %b before MBIST", smp_ready, cof_ready);
      errors++;
    end

    // START
    counting = 1'b1;
    ring_access(1'b1, ADDR_MBIST_CTRL, 32'h1, value, status);
    if (status !== 8'h00) begin
      $display("MBIST start answered with status %h", status);
      errors++;
    end
    if (smp_ready !== 1'b0 || cof_ready !== 1'b0) begin
      $display("readies %b %b while MBIST runs", smp_ready, cof_ready);
      errors++;
    end

    // POLL
    polls = 0;
    do begin
      ring_access(1'b0, ADDR_MBIST_CTRL, 32'h0, value, status);
      polls++;
    end while (value[1:0] !== 2'b10 && polls < POLLS);

    // The readies are back 10 cycles after the end, well inside one poll
    repeat (12)
      @(negedge clk);
    counting = 1'b0;

    if (value[1:0] !== 2'b10 || status !== 8'h00) begin
      $display("MBIST_CTRL %h with status %h after %0d polls", value, status, polls);
      errors++;
    end
    if (value[2] !== 1'b1) begin
      $display("MBIST_CTRL %h: no reload request", value);
      errors++;
    end
    if (smp_ready !== 1'b1 || cof_ready !== 1'b1) begin
      $display("readies %b %b after MBIST", smp_ready, cof_ready);
      errors++;
    end
    if (ready_low_cycles > 3010) begin
      $display("readies low for %0d cycles, more than 3,000 and the 10 after the end",
               ready_low_cycles);
      errors++;
    end
    if (value[12:4] !== expected) begin
      $display("fail flags %b, expected %b", value[12:4], expected);
      errors++;
    end

    label = "no fault";
    if (fault.len() != 0)
      label = {fault, " faulty"};
    if (errors == 0 && ring_errors == 0) begin
      $display("MBIST PASS %s, fail flags %h, %0d polls, readies low for %0d cycles", label,
               value[12:4], polls, ready_low_cycles);
      $finish;
    end
    $display("MBIST FAIL %s, fail flags %h, expected %h, %0d errors", label, value[12:4], expected,
             errors + ring_errors);
    $fatal(1);
  end

  // WATCHDOG
  initial begin
    #40000;
    $display("MBIST FAIL watchdog at %0.1f ns", $realtime);
    $fatal(1);
  end

endmodule
