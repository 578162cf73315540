// ============================================================================
// mac_tx_fifo.sv
// Store-and-forward frame FIFO, clk_core to clk_sys
// ============================================================================

// Words of a frame are written ahead of a commit pointer and become visible
// to the read side only after a good eof, so the read side never sees part of
// a frame and a frame with err is removed by moving the write pointer back.
// The published pointer follows the commit pointer one step per write clock,
// because a gray pointer may change by only one between two samples.
module mac_tx_fifo #(
  parameter int WIDTH = 105,
  parameter int DEPTH = 512
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [1:0]       wr_drop,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_W = $clog2(DEPTH);

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] value;
    value[ADDR_W] = gray[ADDR_W];
    for (int bit_index = ADDR_W - 1; bit_index >= 0; bit_index--)
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Reset exchange
  // --------------------------------------------------------------------------
  logic rd_reset_seen_wr;
  logic wr_reset_seen_rd;
  logic wr_flush;
  logic rd_flush;

  // crossing: clk_sys reset to clk_core
  sync_2ff #(.RESET_VALUE(1'b1)) u_rd_reset_to_wr (
    .clk (wr_clk), .rst_n (wr_rst_n), .async_in (!rd_rst_n), .sync_out (rd_reset_seen_wr));

  // crossing: clk_core reset to clk_sys
  sync_2ff #(.RESET_VALUE(1'b1)) u_wr_reset_to_rd (
    .clk (rd_clk), .rst_n (rd_rst_n), .async_in (!wr_rst_n), .sync_out (wr_reset_seen_rd));

  assign wr_flush = !wr_rst_n || rd_reset_seen_wr;
  assign rd_flush = !rd_rst_n || wr_reset_seen_rd;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [ADDR_W:0] write_ptr;
  logic [ADDR_W:0] commit_ptr;
  logic [ADDR_W:0] publish_ptr;
  logic [ADDR_W:0] publish_gray;
  logic [ADDR_W:0] read_gray;
  logic [ADDR_W:0] read_gray_wr;
  logic [ADDR_W:0] read_ptr_wr;
  logic [ADDR_W:0] level;
  logic [ADDR_W:0] store_ptr;
  logic            accept;
  logic            store;
  logic            word_sof;
  logic            word_eof;
  logic            word_err;
  logic            in_frame;
  logic [2:0]      flush_age;

  // crossing: read pointer, gray coded, clk_sys to clk_core
  sync_2ff #(.WIDTH(ADDR_W + 1)) u_read_ptr_to_wr (
    .clk (wr_clk), .rst_n (wr_rst_n), .async_in (read_gray), .sync_out (read_gray_wr));

  assign read_ptr_wr = from_gray(read_gray_wr);
  assign level       = write_ptr - read_ptr_wr;
  assign wr_ready    = !wr_flush && (level < (ADDR_W+1)'(DEPTH));
  assign accept      = wr_valid && wr_ready;

  assign word_sof = wr_data[67];
  assign word_eof = wr_data[68];
  assign word_err = wr_data[69];

  // A sof always starts at the commit point, which drops a frame that never
  // ended. Words outside a frame are taken and discarded.
  assign store     = accept && (word_sof || in_frame);
  assign store_ptr = word_sof ? commit_ptr : write_ptr;

  always_ff @(posedge wr_clk) begin
    if (!wr_flush)
      flush_age <= '0;
    else
      flush_age <= {flush_age[1:0], 1'b1};
  end

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      in_frame <= 1'b0;
      wr_drop  <= 2'd0;
      if (flush_age[2]) begin
        write_ptr    <= '0;
        commit_ptr   <= '0;
        publish_ptr  <= '0;
        publish_gray <= '0;
      end
    end else begin
      // A start inside a frame drops the open frame, and the new one may be
      // an errored one-word frame dropped in the same cycle.
      wr_drop <= accept ? 2'(word_sof && in_frame) +
                          2'(word_eof && word_err && (word_sof || in_frame)) +
                          2'(word_eof && !word_sof && !in_frame) : 2'd0;

      if (store) begin
        if (word_eof && word_err) begin
          write_ptr <= commit_ptr;
        end else begin
          write_ptr <= store_ptr + 1'b1;
          if (word_eof)
            commit_ptr <= store_ptr + 1'b1;
        end
      end

      if (accept)
        in_frame <= (word_sof || in_frame) && !word_eof;

      if (publish_ptr != commit_ptr) begin
        publish_ptr  <= publish_ptr + 1'b1;
        publish_gray <= to_gray(publish_ptr + 1'b1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [ADDR_W:0]  read_ptr;
  logic             fetch;
  logic             fetch_pending;
  logic [WIDTH-1:0] sram_rdata;
  logic             stage_ready;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]       stage_count;
  // verilator lint_on UNUSEDSIGNAL

  cell_sram_dc #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTREG(0)) u_sram (
    .wclk  (wr_clk),
    .we    (store),
    .waddr (store_ptr[ADDR_W-1:0]),
    .wdata (wr_data),
    .rclk  (rd_clk),
    .re    (fetch),
    .raddr (read_ptr[ADDR_W-1:0]),
    .rdata (sram_rdata)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [ADDR_W:0] publish_gray_rd;
  logic [ADDR_W:0] publish_ptr_rd;

  // crossing: published write pointer, gray coded, clk_core to clk_sys
  sync_2ff #(.WIDTH(ADDR_W + 1)) u_publish_ptr_to_rd (
    .clk (rd_clk), .rst_n (rd_rst_n), .async_in (publish_gray), .sync_out (publish_gray_rd));

  // the decoded pointer is registered to keep the gray decode off the
  // fetch path
  assign fetch = !rd_flush && (publish_ptr_rd != read_ptr) && stage_ready;

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      publish_ptr_rd <= '0;
      read_ptr       <= '0;
      read_gray      <= '0;
      fetch_pending  <= 1'b0;
    end else begin
      if (fetch) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= to_gray(read_ptr + 1'b1);
      end
      publish_ptr_rd <= from_gray(publish_gray_rd);
      fetch_pending  <= fetch;
    end
  end

  fifo_out_stage #(.WIDTH(WIDTH)) u_stage (
    .clk           (rd_clk),
    .rst_n         (!rd_flush),
    .fetch_pending (fetch_pending),
    .fetch_data    (sram_rdata),
    .stage_ready   (stage_ready),
    .stage_count   (stage_count),
    .out_valid     (rd_valid),
    .out_ready     (rd_ready),
    .out_data      (rd_data)
  );

endmodule
