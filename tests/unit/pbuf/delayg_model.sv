// ============================================================================
// delayg_model.sv
// DELAYG taps and DQ capture timing for the read path
// ============================================================================

// Replaces the zero-delay model in this testbench, so that the delay line
// sits between the pad and the capture register, where the board nets cannot
// see it. Only USER_DEFINED is delayed, because nextpnr programs zero taps
// for a mode name given without a value.
`timescale 1ps / 1ps
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  localparam realtime TAP = 25.0;

  board_delay #(
    .WIDTH (1),
    .DELAY ((DEL_MODE == "USER_DEFINED") ? DEL_VALUE * TAP : 0.0)
  ) u_line (
    .in  (A),
    .out (Z)
  );

endmodule

// ----------------------------------------------------------------------------
// Capture register setup and hold
// ----------------------------------------------------------------------------
// Bound into every IDDRX1F of the testbench, which are the DQ capture cells.
// Only the falling edge is checked, because the rising-edge output (Q0) is
// not used on these pins. The figures are the IDDRX1F data-input setup and
// hold of the Trellis speed grade 8 database. A violation stops the run,
// since the register would capture an unknown value.
module dq_capture_check (
  input D,
  input SCLK
);

  localparam realtime T_SETUP = 305.0;
  localparam realtime T_HOLD  = 197.0;

  realtime last_edge   = -1.0e9;
  realtime last_change = -1.0e9;

  always @(negedge SCLK) begin
    last_edge = $realtime;
    if ($realtime - last_change < T_SETUP) begin
      $display("ERROR @%0t: %m: DQ setup %0.0f ps before the falling clk_sys edge, %0.0f ps needed",
               $realtime, $realtime - last_change, T_SETUP);
      $fatal(1, "DQ capture setup violation");
    end
  end

  always @(D) begin
    last_change = $realtime;
    if ($realtime - last_edge < T_HOLD) begin
      $display("ERROR @%0t: %m: DQ hold %0.0f ps after the falling clk_sys edge, %0.0f ps needed",
               $realtime, $realtime - last_edge, T_HOLD);
      $fatal(1, "DQ capture hold violation");
    end
  end

endmodule

bind IDDRX1F dq_capture_check u_capture_check (.D(D), .SCLK(SCLK));
