// ============================================================================
// sdram_timer.sv
// Minimum-spacing counter with registered done flags
// ============================================================================

// done falls in the cycle after start and rises again CYCLES cycles after
// the start cycle, when the next command under this constraint may go.
// done_next is the value done takes in the next cycle if start stays low, so
// a decision made one cycle ahead reads a flop as well.
module sdram_timer #(
  parameter int CYCLES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic done,
  output logic done_next
);

  if (CYCLES <= 1) begin : g_none
    assign done      = 1'b1;
    assign done_next = 1'b1;
  end else begin : g_count
    localparam int COUNT_W = $clog2(CYCLES);

    logic [COUNT_W-1:0] remaining;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remaining <= '0;
        done      <= 1'b1;
        done_next <= 1'b1;
      end else if (start) begin
        remaining <= COUNT_W'(CYCLES - 1);
        done      <= 1'b0;
        done_next <= (CYCLES == 2);
      end else if (remaining != '0) begin
        remaining <= remaining - 1'b1;
        done      <= (remaining == COUNT_W'(1));
        done_next <= (32'(remaining) <= 32'd2);
      end
    end
  end

endmodule
