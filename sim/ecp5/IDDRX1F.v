// ============================================================================
// IDDRX1F.v
// DDR input register with setup and hold checks
// ============================================================================

// Q0 carries the bit sampled at a rising edge and Q1 the bit of the falling
// edge after it, both presented at the next rising edge. A change of D less
// than the setup time before an edge, or less than the hold time after it,
// makes that edge's sample a random bit, as a metastable register may. The
// figures are the data-input setup and hold of the Trellis database for speed
// grade 8.
`timescale 1ps / 1ps
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);

  localparam T_SETUP = 310;
  localparam T_HOLD  = 200;

  reg        rise_sample;
  reg        fall_sample;
  reg [31:0] draw;
  time       last_change;
  time       last_rise;
  time       last_fall;

  initial begin
    last_change = 0;
    last_rise   = 0;
    last_fall   = 0;
  end

  always @(posedge SCLK) begin
    last_rise   = $time;
    Q0          <= rise_sample;
    Q1          <= fall_sample;
    draw        = $urandom;
    rise_sample = ($time > 0 && $time - last_change < T_SETUP) ? draw[0] : D;
  end

  always @(negedge SCLK) begin
    last_fall   = $time;
    draw        = $urandom;
    fall_sample = ($time > 0 && $time - last_change < T_SETUP) ? draw[0] : D;
  end

  always @(D) begin
    last_change = $time;
    draw        = $urandom;
    if ($time > 0 && $time - last_rise < T_HOLD)
      rise_sample = draw[0];
    if ($time > 0 && $time - last_fall < T_HOLD)
      fall_sample = draw[1];
  end

endmodule
