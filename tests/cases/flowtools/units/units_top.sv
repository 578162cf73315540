// ============================================================================
// units_top.sv
// Two counters and a queue below one top
// ============================================================================

module units_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] data,
  output logic [15:0] result,
  output logic [3:0]  tags,
  output logic        empty
);

  logic [1:0][15:0] totals;
  logic [1:0][3:0]  last_tags;

  for (genvar index = 0; index < 2; index++) begin : g_count
    count_unit #(.STEP(index + 3)) u_count (
      .clk, .rst_n, .enable, .item (unit_pkg::item_t'(data)),
      .total (totals[index]), .last_tag (last_tags[index]));
  end

  queue_unit u_queue (
    .clk, .rst_n, .push (enable), .push_data (totals[0] ^ totals[1]), .pop (!enable),
    .pop_data (result), .empty);

  assign tags = last_tags[0] & last_tags[1];

endmodule
