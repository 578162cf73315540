// ============================================================================
// queue_unit.sv
// Sixteen-entry queue in distributed RAM
// ============================================================================

module queue_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [15:0] push_data,
  input  logic        pop,
  output logic [15:0] pop_data,
  output logic        empty
);

  logic [15:0] store [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  level;

  always_ff @(posedge clk) begin
    if (push)
      store[write_pointer] <= push_data;
  end

  assign pop_data = store[read_pointer];
  assign empty    = (level == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop && !empty)
        read_pointer <= read_pointer + 4'd1;
      level <= level + 5'(push) - 5'(pop && !empty);
    end
  end

endmodule
