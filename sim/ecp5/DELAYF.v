// ============================================================================
// DELAYF.v
// Adjustable input delay of taps times a run-time step
// ============================================================================

// The step is +delay_step_ps=N, 25 ps when the plusarg is absent, for every
// instance of a run. Only USER_DEFINED delays, because nextpnr programs zero
// taps for a mode name given without a value. Each change of A leaves after
// the delay set when it arrived, and never ahead of an earlier change, so a
// move of the taps cannot reorder the edges already in the line.
//
// The lines under u_pbuf pass undelayed unless +delay_sdram is given. The
// SDRAM model of the top-level testbench adds the read delay at its load
// value itself, and it draws new values on undriven lines at every time step,
// which a delayed copy would turn into an ever denser train of steps. A line
// with a zero step bypasses the queue, whose process wake-ups on those steps
// took most of the simulated board's time.
`timescale 1ps / 1ps
module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0)
  (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);

  reg [6:0] taps;
  reg       delayed;
  integer   step_ps;
  string    path;

  initial begin
    taps    = DEL_VALUE;
    delayed = 1'b0;
    if (!$value$plusargs("delay_step_ps=%d", step_ps))
      step_ps = 25;
    if (DEL_MODE != "USER_DEFINED")
      step_ps = 0;
    path = $sformatf("%m");
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_pbuf" && !$test$plusargs("delay_sdram"))
        step_ps = 0;
  end

  // LOADN low loads DEL_VALUE, a MOVE pulse steps one tap up (DIRECTION low)
  // or down (DIRECTION high) and stops at 0 and 127
  always @(posedge MOVE or negedge LOADN) begin
    if (!LOADN)
      taps <= DEL_VALUE;
    else if (DIRECTION && taps != 7'd0)
      taps <= taps - 7'd1;
    else if (!DIRECTION && taps != 7'd127)
      taps <= taps + 7'd1;
  end

  assign CFLAG = DIRECTION ? (taps == 7'd0) : (taps == 7'd127);

  // Changes in flight
  reg       values [0:255];
  time      dues   [0:255];
  reg [7:0] head;
  reg [7:0] tail;
  event     queued;

  initial begin
    head = 8'd0;
    tail = 8'd0;
  end

  always @(A) if (step_ps != 0) begin
    if (tail + 8'd1 == head)
      $fatal(1, "%m: more than 255 changes in the delay line");
    dues[tail] = $time + taps * step_ps;
    if (head != tail && dues[tail] < dues[tail - 8'd1])
      dues[tail] = dues[tail - 8'd1];
    values[tail] = A;
    tail = tail + 8'd1;
    -> queued;
  end

  initial forever begin
    if (head == tail) begin
      @(queued);
    end else begin
      // The wait is never zero, because the test skips it, which lint cannot see.
      // verilator lint_off ZERODLY
      if (dues[head] > $time)
        #(dues[head] - $time);
      // verilator lint_on ZERODLY
      delayed = values[head];
      head    = head + 8'd1;
    end
  end

  assign Z = step_ps == 0 ? A : delayed;

endmodule
