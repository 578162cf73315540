// ============================================================================
// count_unit.sv
// Weighted item counter of the unit test block
// ============================================================================

module count_unit #(
  parameter int         STEP = 1,
  parameter logic [7:0] BASE = 8'h10
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  unit_pkg::item_t item,
  output logic [15:0]     total,
  output logic [3:0]      last_tag
);

  logic [15:0] weight;

  assign weight = (16'(item.value) << STEP) + 16'(STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total    <= 16'(BASE);
      last_tag <= '0;
    end else if (enable) begin
      total    <= total + weight;
      last_tag <= item.tag;
    end
  end

endmodule
