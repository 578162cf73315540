// ============================================================================
// cell_regfile_2p.sv
// Register file, one write and one read port, model view
// ============================================================================

module cell_regfile_2p #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  localparam int ADDR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // ----------------------------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------------------------
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (we && waddr == ADDR_W'(index))
        entries[index] <= wdata;
    end
  end

  // ----------------------------------------------------------------------------
  // Read multiplexer
  // ----------------------------------------------------------------------------
  assign rdata = entries[raddr];

endmodule
