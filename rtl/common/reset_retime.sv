// ============================================================================
// reset_retime.sv
// Local copy of a domain reset
// ============================================================================

module reset_retime (
  input  logic clk,
  input  logic rst_in_n,
  input  logic release_n,
  output logic rst_out_n
);

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      rst_out_n <= 1'b0;
    else
      rst_out_n <= release_n;
  end

endmodule
