// ============================================================================
// flush_hold_monitor.sv
// Ingress output register at each RX flush
// ============================================================================

// Bound into sfc_top. In the first clk_core cycle of each rx_flush[p] it
// reports whether ingress p holds the last word of a good frame in its output
// register without writing it in that cycle, with the word's handle, and
// later the cycle of that word's write, counted from the first flush cycle.
// Each compare of a TX MAC is reported with its handle and outcome.
module flush_hold_monitor (
  input logic             clk_core,
  input logic             clk_sys,
  input logic [1:0]       rx_flush,
  input logic [1:0]       out_valid,
  input logic [1:0]       out_last,
  input logic [1:0]       out_good,
  input logic [1:0]       in_frame,
  input logic [1:0]       out_fire,
  input logic [1:0][11:0] out_handle,
  input logic [1:0]       compared,
  input logic [1:0]       mismatch,
  input logic [1:0][11:0] compare_handle
);

  import "DPI-C" function void tb_flush_hold(input int port, input int held, input int handle);
  import "DPI-C" function void tb_flush_hold_written(input int port, input int cycles);
  import "DPI-C" function void tb_payload_compare(input int port, input int handle, input int mismatch);

  // flushed from power-on, so the first release is not taken for a rise
  logic [1:0] flush_seen = 2'b11;
  logic [1:0] waiting    = 2'b00;
  int         cycles [2];

  always @(negedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
      if (waiting[p]) begin
        cycles[p]++;
        if (out_fire[p]) begin
          waiting[p] = 1'b0;
          tb_flush_hold_written(p, cycles[p]);
        end
      end

      if (rx_flush[p] && !flush_seen[p]) begin
        waiting[p] = out_valid[p] && out_last[p] && out_good[p] && !in_frame[p] && !out_fire[p];
        cycles[p]  = 0;
        tb_flush_hold(p, int'(waiting[p]), int'(out_handle[p]));
      end
    end
    flush_seen = rx_flush;
  end

  always @(negedge clk_sys) begin
    for (int q = 0; q < 2; q++)
      if (compared[q])
        tb_payload_compare(q, int'(compare_handle[q]), int'(mismatch[q]));
  end

endmodule

bind sfc_top flush_hold_monitor u_flush_hold_monitor (
  .clk_core       (clk_core),
  .clk_sys        (clk_sys),
  .rx_flush       (core_rx_flush),
  .out_valid      ({u_core.g_ingress[1].u_ingress.out_valid, u_core.g_ingress[0].u_ingress.out_valid}),
  .out_last       ({u_core.g_ingress[1].u_ingress.out_last, u_core.g_ingress[0].u_ingress.out_last}),
  .out_good       ({u_core.g_ingress[1].u_ingress.out_end == 2'd0, u_core.g_ingress[0].u_ingress.out_end == 2'd0}),
  .in_frame       ({u_core.g_ingress[1].u_ingress.in_frame, u_core.g_ingress[0].u_ingress.in_frame}),
  .out_fire       ({u_core.g_ingress[1].u_ingress.out_fire, u_core.g_ingress[0].u_ingress.out_fire}),
  .out_handle     ({u_core.g_ingress[1].u_ingress.out_handle, u_core.g_ingress[0].u_ingress.out_handle}),
  .compared       ({g_mac[1].u_mac.u_tx.count_check, g_mac[0].u_mac.u_tx.count_check}),
  .mismatch       ({g_mac[1].u_mac.u_tx.count_mismatch, g_mac[0].u_mac.u_tx.count_mismatch}),
  .compare_handle ({g_mac[1].u_mac.u_tx.frame_handle, g_mac[0].u_mac.u_tx.frame_handle})
);
