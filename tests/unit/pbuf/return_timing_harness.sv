// ============================================================================
// return_timing_harness.sv
// Read-data return path from TX FIFO to manager
// ============================================================================

// The MAC TX FIFOs, the egress and the manager are wired as in sfc_top, so
// the path from the TX FIFO room through the egress stream gate into the
// read-data accounting is whole. Every other port is registered in its own
// clock.
module return_timing_harness
  import sfc_pkg::*;
  import pbuf_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     rst_rb_n,
  input  logic                     clk_sys,
  input  logic                     rst_sys_n,
  input  logic                     sys_closing,
  input  logic                     core_closing,

  input  logic                     arr_valid,
  output logic                     arr_ready,
  input  desc_t                    arr_desc,
  output logic                     tag_rel_valid,
  input  logic                     tag_rel_ready,
  output logic [TAG_W+FLOW_W-1:0]  tag_rel,
  input  logic [1:0]               port_up,
  input  logic                     rb_phase,
  input  logic                     rb_valid,
  input  logic                     rb_write,
  input  logic [11:0]              rb_addr,
  input  logic [31:0]              rb_wdata,
  output logic                     rb_ack,
  output logic [31:0]              rb_rdata,
  output trace_event_t             trace,

  input  logic [1:0]               tx_fifo_ready,
  output logic [1:0]               tx_fifo_valid,
  output logic [1:0][71:0]         tx_fifo_data,
  output logic [1:0][1:0]          tx_drop,

  input  logic [1:0]               pb_wr_valid,
  output logic [1:0]               pb_wr_ready,
  input  logic [1:0][11:0]         pb_wr_handle,
  input  logic [1:0][63:0]         pb_wr_data,
  input  logic [1:0]               pb_wr_first,
  input  logic [1:0]               pb_wr_last,
  input  logic [1:0][10:0]         pb_wr_length,
  output logic [1:0]               pb_alloc_valid,
  input  logic [1:0]               pb_alloc_ready,
  output logic [1:0][11:0]         pb_alloc_handle,
  output logic [11:0]              pb_free_count0,
  output logic [11:0]              pb_free_count1,
  output logic [15:0]              stat,

  output logic [1:0]               ctrl_cmd_valid,
  input  logic [1:0]               ctrl_cmd_ready,
  output sdram_cmd_t [1:0]         ctrl_cmd,
  output logic [1:0]               ctrl_cmd_flush,
  output logic [1:0]               ctrl_wdata_valid,
  input  logic [1:0]               ctrl_wdata_ready,
  output logic [1:0][63:0]         ctrl_wdata,
  input  logic [1:0][1:0]          ctrl_rdata_push,
  input  logic [1:0][63:0]         ctrl_rdata,
  input  logic [1:0]               ctrl_ready,
  input  logic [1:0]               ctrl_refresh
);

  // --------------------------------------------------------------------------
  // Core-side inputs
  // --------------------------------------------------------------------------
  logic                rst_core_n_q;
  logic                rst_rb_n_q;
  logic                sys_closing_q;
  logic                core_closing_q;
  logic                arr_valid_q;
  desc_t               arr_desc_q;
  logic                tag_rel_ready_q;
  logic [1:0]          port_up_q;
  logic                rb_phase_q;
  logic                rb_valid_q;
  logic                rb_write_q;
  logic [11:0]         rb_addr_q;
  logic [31:0]         rb_wdata_q;
  logic [1:0]          pb_wr_valid_q;
  logic [1:0][11:0]    pb_wr_handle_q;
  logic [1:0][63:0]    pb_wr_data_q;
  logic [1:0]          pb_wr_first_q;
  logic [1:0]          pb_wr_last_q;
  logic [1:0][10:0]    pb_wr_length_q;
  logic [1:0]          pb_alloc_ready_q;

  always_ff @(posedge clk_core) begin
    rst_core_n_q     <= rst_core_n;
    rst_rb_n_q       <= rst_rb_n;
    sys_closing_q    <= sys_closing;
    core_closing_q   <= core_closing;
    arr_valid_q      <= arr_valid;
    arr_desc_q       <= arr_desc;
    tag_rel_ready_q  <= tag_rel_ready;
    port_up_q        <= port_up;
    rb_phase_q       <= rb_phase;
    rb_valid_q       <= rb_valid;
    rb_write_q       <= rb_write;
    rb_addr_q        <= rb_addr;
    rb_wdata_q       <= rb_wdata;
    pb_wr_valid_q    <= pb_wr_valid;
    pb_wr_handle_q   <= pb_wr_handle;
    pb_wr_data_q     <= pb_wr_data;
    pb_wr_first_q    <= pb_wr_first;
    pb_wr_last_q     <= pb_wr_last;
    pb_wr_length_q   <= pb_wr_length;
    pb_alloc_ready_q <= pb_alloc_ready;
  end

  // --------------------------------------------------------------------------
  // Core-side outputs
  // --------------------------------------------------------------------------
  logic                      arr_ready_d;
  logic                      tag_rel_valid_d;
  logic [TAG_W-1:0]          tag_rel_tag_d;
  logic [FLOW_W-1:0]         tag_rel_flow_d;
  logic                      rb_ack_d;
  logic [31:0]               rb_rdata_d;
  trace_event_t              trace_d;
  logic [1:0][1:0]           tx_drop_d;
  logic [1:0]                pb_wr_ready_d;
  logic [1:0]                pb_alloc_valid_d;
  logic [1:0][11:0]          pb_alloc_handle_d;
  logic [11:0]               pb_free_count0_d;
  logic [11:0]               pb_free_count1_d;
  logic [1:0]                stat_write;
  logic [1:0]                stat_read;
  logic [1:0]                stat_read_error;
  logic [1:0]                stat_refresh;
  logic                      stat_sdram_reset;
  logic                      stat_rebuilt;
  logic [1:0]                stat_sdram_ready;
  logic [1:0][EPOCH_W-1:0]   stat_epoch;

  always_ff @(posedge clk_core) begin
    arr_ready       <= arr_ready_d;
    tag_rel_valid   <= tag_rel_valid_d;
    tag_rel         <= {tag_rel_flow_d, tag_rel_tag_d};
    rb_ack          <= rb_ack_d;
    rb_rdata        <= rb_rdata_d;
    trace           <= trace_d;
    tx_drop         <= tx_drop_d;
    pb_wr_ready     <= pb_wr_ready_d;
    pb_alloc_valid  <= pb_alloc_valid_d;
    pb_alloc_handle <= pb_alloc_handle_d;
    pb_free_count0  <= pb_free_count0_d;
    pb_free_count1  <= pb_free_count1_d;
    stat            <= {stat_write, stat_read, stat_read_error, stat_refresh, stat_sdram_reset,
                        stat_rebuilt, stat_sdram_ready, stat_epoch[0][1:0] ^ stat_epoch[1][1:0]};
  end

  // --------------------------------------------------------------------------
  // SDRAM-side ports
  // --------------------------------------------------------------------------
  logic [1:0]                tx_fifo_ready_q;
  logic [1:0]                tx_fifo_valid_d;
  logic [1:0][71:0]          tx_fifo_data_d;
  logic [1:0]                ctrl_cmd_ready_q;
  logic [1:0]                ctrl_wdata_ready_q;
  logic [1:0][1:0]           ctrl_rdata_push_q;
  logic [1:0][63:0]          ctrl_rdata_q;
  logic [1:0]                ctrl_ready_q;
  logic [1:0]                ctrl_refresh_q;
  logic [1:0]                ctrl_cmd_valid_d;
  sdram_cmd_t [1:0]          ctrl_cmd_d;
  logic [1:0]                ctrl_cmd_flush_d;
  logic [1:0]                ctrl_wdata_valid_d;
  logic [1:0][63:0]          ctrl_wdata_d;

  always_ff @(posedge clk_sys) begin
    tx_fifo_ready_q    <= tx_fifo_ready;
    tx_fifo_valid      <= tx_fifo_valid_d;
    tx_fifo_data       <= tx_fifo_data_d;
    ctrl_cmd_ready_q   <= ctrl_cmd_ready;
    ctrl_wdata_ready_q <= ctrl_wdata_ready;
    ctrl_rdata_push_q  <= ctrl_rdata_push;
    ctrl_rdata_q       <= ctrl_rdata;
    ctrl_ready_q       <= ctrl_ready;
    ctrl_refresh_q     <= ctrl_refresh;
    ctrl_cmd_valid     <= ctrl_cmd_valid_d;
    ctrl_cmd           <= ctrl_cmd_d;
    ctrl_cmd_flush     <= ctrl_cmd_flush_d;
    ctrl_wdata_valid   <= ctrl_wdata_valid_d;
    ctrl_wdata         <= ctrl_wdata_d;
  end

  // --------------------------------------------------------------------------
  // MAC TX FIFOs
  // --------------------------------------------------------------------------
  logic [1:0]                tx_valid;
  logic [1:0]                tx_ready;
  logic [1:0]                tx_room;
  frame_word_t [1:0]         tx_data;
  logic                      pb_ready;

  for (genvar port = 0; port < 2; port++) begin : g_tx
    mac_tx_fifo #(.DEPTH(512)) u_tx_fifo (
      .wr_clk   (clk_core),
      .wr_rst_n (rst_core_n_q),
      .wr_valid (tx_valid[port]),
      .wr_ready (tx_room[port]),
      .wr_data  (tx_data[port]),
      .wr_drop  (tx_drop_d[port]),
      .rd_clk   (clk_sys),
      .rd_rst_n (rst_sys_n),
      .rd_valid (tx_fifo_valid_d[port]),
      .rd_ready (tx_fifo_ready_q[port]),
      .rd_data  (tx_fifo_data_d[port])
    );
  end

  assign tx_ready = tx_room & {2{pb_ready}};

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------
  logic [1:0]                pb_rd_req_valid;
  logic [1:0]                pb_rd_req_ready;
  logic [1:0][11:0]          pb_rd_req_handle;
  logic [1:0][10:0]          pb_rd_req_length;
  logic [1:0]                pb_rd_valid;
  logic [1:0]                pb_rd_ready;
  logic [1:0][63:0]          pb_rd_data;
  logic [1:0]                pb_rd_last;
  logic [1:0]                pb_rd_error;
  logic                      pb_free_valid;
  logic                      pb_free_ready;
  logic [11:0]               pb_free_handle;

  sfc_egress u_egress (
    .clk              (clk_core),
    .rst_core_n       (rst_core_n_q),
    .rst_rb_n         (rst_rb_n_q),
    .arr_valid        (arr_valid_q),
    .arr_ready        (arr_ready_d),
    .arr_desc         (arr_desc_q),
    .tag_rel_valid    (tag_rel_valid_d),
    .tag_rel_ready    (tag_rel_ready_q),
    .tag_rel_tag      (tag_rel_tag_d),
    .tag_rel_flow     (tag_rel_flow_d),
    .pb_rd_req_valid  (pb_rd_req_valid),
    .pb_rd_req_ready  (pb_rd_req_ready),
    .pb_rd_req_handle (pb_rd_req_handle),
    .pb_rd_req_length (pb_rd_req_length),
    .pb_rd_valid      (pb_rd_valid),
    .pb_rd_ready      (pb_rd_ready),
    .pb_rd_data       (pb_rd_data),
    .pb_rd_last       (pb_rd_last),
    .pb_rd_error      (pb_rd_error),
    .pb_free_valid    (pb_free_valid),
    .pb_free_ready    (pb_free_ready),
    .pb_free_handle   (pb_free_handle),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_data          (tx_data),
    .port_up          (port_up_q),
    .rb_phase         (rb_phase_q),
    .rb_valid         (rb_valid_q),
    .rb_write         (rb_write_q),
    .rb_addr          (rb_addr_q),
    .rb_wdata         (rb_wdata_q),
    .rb_ack           (rb_ack_d),
    .rb_rdata         (rb_rdata_d),
    .trace            (trace_d)
  );

  // --------------------------------------------------------------------------
  // Manager
  // --------------------------------------------------------------------------
  pbuf_manager u_manager (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n_q),
    .clk_sys          (clk_sys),
    .rst_sys_n        (rst_sys_n),
    .sys_closing      (sys_closing_q),
    .core_closing     (core_closing_q),
    .pb_alloc_valid   (pb_alloc_valid_d),
    .pb_alloc_ready   (pb_alloc_ready_q),
    .pb_alloc_handle  (pb_alloc_handle_d),
    .pb_wr_valid      (pb_wr_valid_q),
    .pb_wr_ready      (pb_wr_ready_d),
    .pb_wr_handle     (pb_wr_handle_q),
    .pb_wr_data       (pb_wr_data_q),
    .pb_wr_first      (pb_wr_first_q),
    .pb_wr_last       (pb_wr_last_q),
    .pb_wr_length     (pb_wr_length_q),
    .pb_rd_req_valid  (pb_rd_req_valid),
    .pb_rd_req_ready  (pb_rd_req_ready),
    .pb_rd_req_handle (pb_rd_req_handle),
    .pb_rd_req_length (pb_rd_req_length),
    .pb_rd_valid      (pb_rd_valid),
    .pb_rd_ready      (pb_rd_ready),
    .pb_rd_data       (pb_rd_data),
    .pb_rd_last       (pb_rd_last),
    .pb_rd_error      (pb_rd_error),
    .pb_free_valid    (pb_free_valid),
    .pb_free_ready    (pb_free_ready),
    .pb_free_handle   (pb_free_handle),
    .pb_free_count0   (pb_free_count0_d),
    .pb_free_count1   (pb_free_count1_d),
    .pb_ready         (pb_ready),
    .stat_write       (stat_write),
    .stat_read        (stat_read),
    .stat_read_error  (stat_read_error),
    .stat_refresh     (stat_refresh),
    .stat_sdram_reset (stat_sdram_reset),
    .stat_rebuilt     (stat_rebuilt),
    .stat_sdram_ready (stat_sdram_ready),
    .stat_epoch       (stat_epoch),
    .ctrl_cmd_valid   (ctrl_cmd_valid_d),
    .ctrl_cmd_ready   (ctrl_cmd_ready_q),
    .ctrl_cmd         (ctrl_cmd_d),
    .ctrl_cmd_flush   (ctrl_cmd_flush_d),
    .ctrl_wdata_valid (ctrl_wdata_valid_d),
    .ctrl_wdata_ready (ctrl_wdata_ready_q),
    .ctrl_wdata       (ctrl_wdata_d),
    .ctrl_rdata_push  (ctrl_rdata_push_q),
    .ctrl_rdata       (ctrl_rdata_q),
    .ctrl_ready       (ctrl_ready_q),
    .ctrl_refresh     (ctrl_refresh_q)
  );

endmodule
