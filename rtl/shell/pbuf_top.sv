// ============================================================================
// pbuf_top.sv
// Packet buffer: front end, two SDRAM controllers, pins
// ============================================================================

module pbuf_top
  import pbuf_pkg::*;
#(
  parameter int INIT_CYCLES      = 12500,
  parameter int REFRESH_INTERVAL = 960,
  parameter int READ_LATENCY     = 7,
  parameter int READ_DELAY_TAPS  = 99,
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RAS            = 6,
  parameter int T_WR             = 2
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_sys,
  input  logic                rst_sys_n,
  input  logic                sys_closing,
  input  logic                core_closing,
  input  logic                rst_rb_n,
  input  logic                rb_phase,

  // register bus, window 0x3000
  input  logic                rb_valid,
  input  logic                rb_write,
  input  logic [11:0]         rb_addr,
  input  logic [31:0]         rb_wdata,
  output logic                rb_ack,
  output logic [31:0]         rb_rdata,

  // packet-buffer boundary
  output logic [1:0]          pb_alloc_valid,
  input  logic [1:0]          pb_alloc_ready,
  output logic [1:0][11:0]    pb_alloc_handle,
  input  logic [1:0]          pb_wr_valid,
  output logic [1:0]          pb_wr_ready,
  input  logic [1:0][11:0]    pb_wr_handle,
  input  logic [1:0][63:0]    pb_wr_data,
  input  logic [1:0]          pb_wr_first,
  input  logic [1:0]          pb_wr_last,
  input  logic [1:0][10:0]    pb_wr_length,
  input  logic [1:0]          pb_rd_req_valid,
  output logic [1:0]          pb_rd_req_ready,
  input  logic [1:0][11:0]    pb_rd_req_handle,
  input  logic [1:0][10:0]    pb_rd_req_length,
  output logic [1:0]          pb_rd_valid,
  input  logic [1:0]          pb_rd_ready,
  output logic [1:0][63:0]    pb_rd_data,
  output logic [1:0]          pb_rd_last,
  output logic [1:0]          pb_rd_error,
  input  logic                pb_free_valid,
  output logic                pb_free_ready,
  input  logic [11:0]         pb_free_handle,
  output logic [11:0]         pb_free_count0,
  output logic [11:0]         pb_free_count1,
  output logic                pb_ready,
  output logic                pb_rebuilt_next,
  output logic                pb_sdram_ok,

  // payload check beside the sequencer's RX and TX ports
  input  logic [1:0]          rx_valid,
  input  logic [1:0]          rx_ready,
  input  logic [1:0]          rx_sof,
  input  logic [1:0]          rx_eof,
  input  logic [1:0][31:0]    rx_kept,
  input  logic [1:0]          rx_flush,
  input  logic [1:0]          tx_sof,
  input  logic [1:0]          tx_eof,
  output logic [1:0][32:0]    tx_side,
  output logic [1:0]          store_error_valid,
  output logic [1:0][11:0]    store_error_handle,
  output logic                inject_done,
  output logic [11:0]         inject_handle,

  // SDRAM A (device 0)
  output logic                sda_clk,
  output logic                sda_cke,
  output logic                sda_cs_n,
  output logic                sda_ras_n,
  output logic                sda_cas_n,
  output logic                sda_we_n,
  output logic [1:0]          sda_ba,
  output logic [12:0]         sda_a,
  output logic [3:0]          sda_dqm,
  inout  wire  [31:0]         sda_dq,

  // SDRAM B (device 1)
  output logic                sdb_clk,
  output logic                sdb_cke,
  output logic                sdb_cs_n,
  output logic                sdb_ras_n,
  output logic                sdb_cas_n,
  output logic                sdb_we_n,
  output logic [1:0]          sdb_ba,
  output logic [12:0]         sdb_a,
  output logic [3:0]          sdb_dqm,
  inout  wire  [31:0]         sdb_dq
);

  logic [1:0]                   stat_write;
  logic [1:0]                   stat_read;
  logic [1:0]                   stat_read_error;
  logic [1:0]                   stat_refresh;
  logic                         stat_sdram_reset;
  logic                         stat_rebuilt;
  logic [1:0]                   stat_sdram_ready;
  logic [1:0][EPOCH_W-1:0]      stat_epoch;

  logic [1:0]                   ctrl_cmd_valid;
  logic [1:0]                   ctrl_cmd_ready;
  sdram_cmd_t [1:0]             ctrl_cmd;
  logic [1:0]                   ctrl_cmd_flush;
  logic [1:0]                   ctrl_wdata_valid;
  logic [1:0]                   ctrl_wdata_ready;
  logic [1:0][63:0]             ctrl_wdata;
  logic [1:0][1:0]              ctrl_rdata_push;
  logic [1:0][63:0]             ctrl_rdata;
  logic [1:0]                   ctrl_ready;
  logic [1:0]                   ctrl_refresh;
  logic                         sweep_enable_core;
  logic                         sweep_enable_sys;
  read_delay_t [1:0]            read_delay_sys;
  read_delay_t [1:0]            read_delay_core;
  logic [1:0][63:0]             inject_data_flip;
  logic [1:0][35:0]             inject_store_flip;

  pbuf_manager u_manager (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_sys          (clk_sys),
    .rst_sys_n        (rst_sys_n),
    .sys_closing      (sys_closing),
    .core_closing     (core_closing),
    .pb_alloc_valid   (pb_alloc_valid),
    .pb_alloc_ready   (pb_alloc_ready),
    .pb_alloc_handle  (pb_alloc_handle),
    .pb_wr_valid      (pb_wr_valid),
    .pb_wr_ready      (pb_wr_ready),
    .pb_wr_handle     (pb_wr_handle),
    .pb_wr_data       (pb_wr_data),
    .pb_wr_first      (pb_wr_first),
    .pb_wr_last       (pb_wr_last),
    .pb_wr_length     (pb_wr_length),
    .pb_wr_flip       (inject_data_flip),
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
    .pb_free_count0   (pb_free_count0),
    .pb_free_count1   (pb_free_count1),
    .pb_ready         (pb_ready),
    .pb_rebuilt_next  (pb_rebuilt_next),
    .pb_sdram_ok      (pb_sdram_ok),
    .stat_write       (stat_write),
    .stat_read        (stat_read),
    .stat_read_error  (stat_read_error),
    .stat_refresh     (stat_refresh),
    .stat_sdram_reset (stat_sdram_reset),
    .stat_rebuilt     (stat_rebuilt),
    .stat_sdram_ready (stat_sdram_ready),
    .stat_epoch       (stat_epoch),
    .ctrl_cmd_valid   (ctrl_cmd_valid),
    .ctrl_cmd_ready   (ctrl_cmd_ready),
    .ctrl_cmd         (ctrl_cmd),
    .ctrl_cmd_flush   (ctrl_cmd_flush),
    .ctrl_wdata_valid (ctrl_wdata_valid),
    .ctrl_wdata_ready (ctrl_wdata_ready),
    .ctrl_wdata       (ctrl_wdata),
    .ctrl_rdata_push  (ctrl_rdata_push),
    .ctrl_rdata       (ctrl_rdata),
    .ctrl_ready       (ctrl_ready),
    .ctrl_refresh     (ctrl_refresh)
  );

  pbuf_csr u_csr (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .rst_rb_n          (rst_rb_n),
    .rb_phase          (rb_phase),
    .rb_valid          (rb_valid),
    .rb_write          (rb_write),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack),
    .rb_rdata          (rb_rdata),
    .pb_ready          (pb_ready),
    .rebuilt           (stat_rebuilt),
    .sdram_ready       (stat_sdram_ready),
    .epoch             (stat_epoch),
    .free_count0       (pb_free_count0),
    .free_count1       (pb_free_count1),
    .write_event       (stat_write),
    .read_event        (stat_read),
    .read_error_event  (stat_read_error),
    .refresh_event     (stat_refresh),
    .sdram_reset_event (stat_sdram_reset),
    .sweep_enable      (sweep_enable_core),
    .read_delay        (read_delay_core),
    .sys_closing       (sys_closing),
    .wr_first_taken    (pb_wr_valid & pb_wr_ready & pb_wr_first),
    .wr_last_taken     (pb_wr_valid & pb_wr_ready & pb_wr_last),
    .wr_handle         (pb_wr_handle),
    .inject_data_flip  (inject_data_flip),
    .inject_store_flip (inject_store_flip),
    .inject_done       (inject_done),
    .inject_handle     (inject_handle)
  );

  pbuf_fcs_store u_fcs_store (
    .clk_core           (clk_core),
    .rst_n              (rst_core_n),
    .rx_valid           (rx_valid),
    .rx_ready           (rx_ready),
    .rx_sof             (rx_sof),
    .rx_eof             (rx_eof),
    .rx_kept            (rx_kept),
    .rx_flush           (rx_flush),
    .wr_valid           (pb_wr_valid),
    .wr_ready           (pb_wr_ready),
    .wr_last            (pb_wr_last),
    .wr_handle          (pb_wr_handle),
    .wr_flip            (inject_store_flip),
    .rd_req_valid       (pb_rd_req_valid),
    .rd_req_ready       (pb_rd_req_ready),
    .rd_req_handle      (pb_rd_req_handle),
    .tx_sof             (tx_sof),
    .tx_eof             (tx_eof),
    .tx_side            (tx_side),
    .store_error_valid  (store_error_valid),
    .store_error_handle (store_error_handle)
  );

  // --------------------------------------------------------------------------
  // Read-delay sweep control and result
  // --------------------------------------------------------------------------
  // The enable is read once, when a controller leaves its init sequence, and
  // the result changes only before that controller is ready, so both cross
  // as levels. A result read while the device's ready bit is clear may mix
  // two sweep steps.

  // crossing: sweep enable, clk_core to clk_sys
  sync_2ff #(.RESET_VALUE(1'b1)) u_sweep_enable_sync (
    .clk (clk_sys), .rst_n (rst_sys_n), .async_in (sweep_enable_core), .sync_out (sweep_enable_sys));

  // crossing: sweep result, clk_sys to clk_core
  sync_2ff #(.WIDTH(2 * READ_DELAY_W)) u_read_delay_sync (
    .clk (clk_core), .rst_n (rst_core_n), .async_in (read_delay_sys), .sync_out (read_delay_core));

  // --------------------------------------------------------------------------
  // Devices
  // --------------------------------------------------------------------------
  logic [1:0]        pin_cke;
  logic [1:0]        pin_cs_n;
  logic [1:0]        pin_ras_n;
  logic [1:0]        pin_cas_n;
  logic [1:0]        pin_we_n;
  logic [1:0][1:0]   pin_ba;
  logic [1:0][12:0]  pin_addr;
  logic [1:0][3:0]   pin_dqm;
  logic [1:0][31:0]  pin_dq_out;
  logic [1:0]        pin_dq_oe;
  logic [1:0][31:0]  pin_dq_in;
  logic [1:0]        pin_delay_loadn;
  logic [1:0]        pin_delay_move;
  logic [1:0]        pin_delay_direction;

  for (genvar d = 0; d < 2; d++) begin : g_device
    sdram_ctrl #(
      .INIT_CYCLES      (INIT_CYCLES),
      .REFRESH_INTERVAL (REFRESH_INTERVAL),
      .READ_LATENCY     (READ_LATENCY),
      .READ_DELAY_TAPS  (READ_DELAY_TAPS),
      .T_RCD            (T_RCD),
      .T_RP             (T_RP),
      .T_RAS            (T_RAS),
      .T_WR             (T_WR)
    ) u_ctrl (
      .clk           (clk_sys),
      .rst_n         (rst_sys_n),
      .cmd_valid     (ctrl_cmd_valid[d]),
      .cmd_ready     (ctrl_cmd_ready[d]),
      .cmd           (ctrl_cmd[d]),
      .cmd_flush     (ctrl_cmd_flush[d]),
      .wdata_valid   (ctrl_wdata_valid[d]),
      .wdata_ready   (ctrl_wdata_ready[d]),
      .wdata         (ctrl_wdata[d]),
      .rdata_push    (ctrl_rdata_push[d]),
      .rdata         (ctrl_rdata[d]),
      .ready         (ctrl_ready[d]),
      .refresh_pulse (ctrl_refresh[d]),
      .sweep_enable    (sweep_enable_sys),
      .delay_loadn     (pin_delay_loadn[d]),
      .delay_move      (pin_delay_move[d]),
      .delay_direction (pin_delay_direction[d]),
      .read_delay      (read_delay_sys[d]),
      .sd_cke        (pin_cke[d]),
      .sd_cs_n       (pin_cs_n[d]),
      .sd_ras_n      (pin_ras_n[d]),
      .sd_cas_n      (pin_cas_n[d]),
      .sd_we_n       (pin_we_n[d]),
      .sd_ba         (pin_ba[d]),
      .sd_addr       (pin_addr[d]),
      .sd_dqm        (pin_dqm[d]),
      .sd_dq_out     (pin_dq_out[d]),
      .sd_dq_oe      (pin_dq_oe[d]),
      .sd_dq_in      (pin_dq_in[d])
    );
  end

  sdram_io #(.READ_DELAY_TAPS(READ_DELAY_TAPS)) u_io_a (
    .clk_sys  (clk_sys),
    .cke      (pin_cke[0]),
    .cs_n     (pin_cs_n[0]),
    .ras_n    (pin_ras_n[0]),
    .cas_n    (pin_cas_n[0]),
    .we_n     (pin_we_n[0]),
    .ba       (pin_ba[0]),
    .addr     (pin_addr[0]),
    .dqm      (pin_dqm[0]),
    .dq_out   (pin_dq_out[0]),
    .dq_oe    (pin_dq_oe[0]),
    .dq_in    (pin_dq_in[0]),
    .delay_loadn     (pin_delay_loadn[0]),
    .delay_move      (pin_delay_move[0]),
    .delay_direction (pin_delay_direction[0]),
    .sd_clk   (sda_clk),
    .sd_cke   (sda_cke),
    .sd_cs_n  (sda_cs_n),
    .sd_ras_n (sda_ras_n),
    .sd_cas_n (sda_cas_n),
    .sd_we_n  (sda_we_n),
    .sd_ba    (sda_ba),
    .sd_a     (sda_a),
    .sd_dqm   (sda_dqm),
    .sd_dq    (sda_dq)
  );

  sdram_io #(.READ_DELAY_TAPS(READ_DELAY_TAPS)) u_io_b (
    .clk_sys  (clk_sys),
    .cke      (pin_cke[1]),
    .cs_n     (pin_cs_n[1]),
    .ras_n    (pin_ras_n[1]),
    .cas_n    (pin_cas_n[1]),
    .we_n     (pin_we_n[1]),
    .ba       (pin_ba[1]),
    .addr     (pin_addr[1]),
    .dqm      (pin_dqm[1]),
    .dq_out   (pin_dq_out[1]),
    .dq_oe    (pin_dq_oe[1]),
    .dq_in    (pin_dq_in[1]),
    .delay_loadn     (pin_delay_loadn[1]),
    .delay_move      (pin_delay_move[1]),
    .delay_direction (pin_delay_direction[1]),
    .sd_clk   (sdb_clk),
    .sd_cke   (sdb_cke),
    .sd_cs_n  (sdb_cs_n),
    .sd_ras_n (sdb_ras_n),
    .sd_cas_n (sdb_cas_n),
    .sd_we_n  (sdb_we_n),
    .sd_ba    (sdb_ba),
    .sd_a     (sdb_a),
    .sd_dqm   (sdb_dqm),
    .sd_dq    (sdb_dq)
  );

endmodule
