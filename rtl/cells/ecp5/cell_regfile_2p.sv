// ============================================================================
// cell_regfile_2p.sv
// Register file in distributed RAM, ECP5 view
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

  // Yosys maps this array to TRELLIS_DPR16X4, 16 words of 4 bits per cell.
  (* ram_style = "distributed" *)
  logic [WIDTH-1:0] array [DEPTH];

  always_ff @(posedge clk) begin
    if (we)
      array[waddr] <= wdata;
  end

  assign rdata = array[raddr];

endmodule
