// ============================================================================
// pbuf_free_list.sv
// Free-buffer list of one SDRAM device
// ============================================================================

module pbuf_free_list
  import pbuf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  output logic                alloc_valid,
  input  logic                alloc_ready,
  output logic [BUFFER_W-1:0] alloc_buffer,

  input  logic                free_valid,
  input  logic [BUFFER_W-1:0] free_buffer,

  output logic                rebuilding,
  output logic                rebuilt_next,
  output logic [BUFFER_W-1:0] rebuild_index,
  output logic [11:0]         free_count
);

  logic [BUFFER_W-1:0] head;
  logic [BUFFER_W-1:0] tail;
  logic [11:0]         stored;
  logic [BUFFER_W-1:0] sweep_index;
  logic                fetch;
  logic                fetch_pending;
  logic [BUFFER_W-1:0] sram_rdata;
  logic                write_enable;
  logic [BUFFER_W-1:0] write_address;
  logic [BUFFER_W-1:0] write_data;

  // two-entry output queue
  logic [BUFFER_W-1:0] ready_entry [2];
  logic                ready_head;
  logic [1:0]          ready_count;
  logic                pop;

  // --------------------------------------------------------------------------
  // List storage
  // --------------------------------------------------------------------------
  // The rebuild writes every buffer number once, so no stale word from before
  // the reset can ever be handed out.
  assign write_enable  = rebuilding || free_valid;
  assign write_address = rebuilding ? sweep_index : tail;
  assign write_data    = rebuilding ? sweep_index : free_buffer;

  // A pop in the same cycle makes room, so one allocation per cycle holds.
  assign fetch = !rebuilding && (stored != 12'd0) &&
                 ({1'b0, ready_count} + {2'b0, fetch_pending} < 3'd2 + {2'b0, pop});

  cell_sram_2p #(.WIDTH(BUFFER_W), .DEPTH(BUFFERS), .OUTREG(0)) u_list (
    .clk   (clk),
    .we    (write_enable),
    .waddr (write_address),
    .wdata (write_data),
    .re    (fetch),
    .raddr (head),
    .rdata (sram_rdata)
  );

  assign rebuilt_next = rst_n && (!rebuilding || sweep_index == BUFFER_W'(BUFFERS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuilding    <= 1'b1;
      sweep_index   <= '0;
      head          <= '0;
      tail          <= '0;
      stored        <= 12'd0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fetch;

      if (rebuilding) begin
        sweep_index <= sweep_index + 1'b1;
        if (sweep_index == BUFFER_W'(BUFFERS - 1)) begin
          rebuilding <= 1'b0;
          stored     <= 12'(BUFFERS);
        end
      end else begin
        if (free_valid)
          tail <= tail + 1'b1;
        if (fetch)
          head <= head + 1'b1;
        stored <= stored + 12'(free_valid) - 12'(fetch);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  assign alloc_valid  = (ready_count != 2'd0);
  assign alloc_buffer = ready_entry[ready_head];
  assign pop          = alloc_valid && alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_head  <= 1'b0;
      ready_count <= 2'd0;
    end else begin
      if (fetch_pending)
        ready_entry[ready_head ^ ready_count[0]] <= sram_rdata;
      if (pop)
        ready_head <= !ready_head;
      ready_count <= ready_count + 2'(fetch_pending) - 2'(pop);
    end
  end

  assign rebuild_index = sweep_index;
  assign free_count    = stored + 12'(fetch_pending) + 12'(ready_count);

endmodule
