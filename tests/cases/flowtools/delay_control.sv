// ============================================================================
// delay_control.sv
// Input delay line stepped from another clock
// ============================================================================

module delay_control (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       load,
  input  logic       step,
  input  logic       up,
  input  logic       pad_in,
  output logic [7:0] tap,
  output logic [1:0] rx_out
);

  // --------------------------------------------------------------------------
  // Delay controls in clk_a
  // --------------------------------------------------------------------------
  logic loadn_q;
  logic move_q;
  logic direction_q;
  logic step_q;

  always_ff @(posedge clk_a) begin
    loadn_q     <= !load;
    move_q      <= step;
    direction_q <= up;
    step_q      <= move_q;
  end

  // The tap count gives clk_a enough loads for a global clock network, so
  // that the routed report and the SDF time its launches alike.
  always_ff @(posedge clk_a)
    if (!loadn_q)
      tap <= 8'd27;
    else if (move_q)
      tap <= direction_q ? tap - 8'd1 : tap + 8'd1;

  // --------------------------------------------------------------------------
  // Received data in clk_b
  // --------------------------------------------------------------------------
  logic rise_q;

  always_ff @(posedge clk_b)
    rise_q <= rx_out[0];

  // --------------------------------------------------------------------------
  // MOVE
  // --------------------------------------------------------------------------
  logic move;

`ifdef PLANT_TWO_REGISTERS
  // planted fault: MOVE is the edge of the step, a compare of two clk_a flops
  assign move = move_q && !step_q;
`elsif PLANT_TWO_DOMAINS
  // planted fault: MOVE is gated by a clk_b flop
  assign move = move_q && rise_q;
`else
  assign move = move_q;
`endif

  // --------------------------------------------------------------------------
  // Delay line and input register
  // --------------------------------------------------------------------------
  logic delayed;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(27)) u_delay (
    .A (pad_in), .LOADN (loadn_q), .MOVE (move), .DIRECTION (direction_q), .Z (delayed), .CFLAG ());

  IDDRX1F u_iddr (.D (delayed), .SCLK (clk_b), .RST (1'b0), .Q0 (rx_out[0]), .Q1 (rx_out[1]));

endmodule
