// ============================================================================
// rate_monitor.sv
// Pool slot services and reorder-point stores
// ============================================================================

// ----------------------------------------------------------------------------
// Slot occupancy of one pool
// ----------------------------------------------------------------------------
// A slot is counted as busy from the cycle in which it takes the queue head
// to the cycle of its return pick, both included, because a slot freed by a
// pick can take again in the next cycle. Each finished service is reported
// with its length in core cycles.
module pool_slot_monitor #(
  parameter int POOL = 0
) (
  input logic                          clk,
  input logic                          rst_core_n,
  input logic [sfc_pkg::NUM_SLOTS-1:0] take_onehot,
  input logic [sfc_pkg::NUM_SLOTS-1:0] return_pick,
  input logic                          pick_forced
);

  import "DPI-C" function void tb_pool_service(input int pool, input int cycles);
  import "DPI-C" function void tb_pool_timeout(input int pool);

  longint cycle = 0;
  longint taken [sfc_pkg::NUM_SLOTS];
  bit     busy  [sfc_pkg::NUM_SLOTS];

  always @(negedge clk) begin
    cycle++;
    if (rst_core_n && pick_forced)
      tb_pool_timeout(POOL);
    for (int i = 0; i < sfc_pkg::NUM_SLOTS; i++) begin
      if (!rst_core_n) begin
        busy[i] = 1'b0;
      end else begin
        if (return_pick[i] && busy[i]) begin
          tb_pool_service(POOL, int'(cycle - taken[i] + 1));
          busy[i] = 1'b0;
        end
        if (take_onehot[i]) begin
          taken[i] = cycle;
          busy[i]  = 1'b1;
        end
      end
    end
  end

endmodule

bind sfc_pool pool_slot_monitor #(.POOL(POOL_INDEX)) u_slot_monitor (
  .clk         (clk),
  .rst_core_n  (rst_core_n),
  .take_onehot (take_onehot),
  .return_pick (return_pick),
  .pick_forced (pick_forced)
);

// ----------------------------------------------------------------------------
// Stores of one reorder point
// ----------------------------------------------------------------------------
module reorder_store_monitor #(
  parameter int POINT = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       store_event,
  input logic [9:0] stored_now
);

  import "DPI-C" function void tb_reorder_store(input int point, input int stored);

  always @(negedge clk) begin
    if (rst_n && store_event)
      tb_reorder_store(POINT, int'(stored_now) + 1);
  end

endmodule

bind sfc_reorder reorder_store_monitor #(.POINT(RP_INDEX)) u_store_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .store_event (store_event),
  .stored_now  (stored_now)
);
