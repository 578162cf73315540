// ============================================================================
// sync_2ff_en.sv
// Two-flop synchronizer on an enabled clock
// ============================================================================

// For flops on the register-bus clock, which is a clock enable in the ECP5
// view. Both stages advance only with the enable, so the synchronizer has the
// same latency in bus cycles in both cell views.
module sync_2ff_en #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] stage1;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage2;

  // Kept, so that synthesis never merges the synchronizers of two crossings
  // that share an input into one pair of flops driving both receivers, which
  // may sit far apart.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else if (enable) begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
