// ============================================================================
// sfc_top.sv
// FPGA prototype top level with I/O, clocks and shell
// ============================================================================

module sfc_top
  import sfc_pkg::*;
(
  input  logic        osc_clk,
  input  logic        rst_btn_n,
  output logic [3:0]  led,
  output logic [1:0]  tp,

  // RGMII port 0
  input  logic        eth0_rxc,
  input  logic [3:0]  eth0_rxd,
  input  logic        eth0_rx_ctl,
  output logic        eth0_txc,
  output logic [3:0]  eth0_txd,
  output logic        eth0_tx_ctl,
  output logic        eth0_mdc,
  inout  wire         eth0_mdio,
  output logic        eth0_rst_n,
  input  logic        eth0_int_n,

  // RGMII port 1
  input  logic        eth1_rxc,
  input  logic [3:0]  eth1_rxd,
  input  logic        eth1_rx_ctl,
  output logic        eth1_txc,
  output logic [3:0]  eth1_txd,
  output logic        eth1_tx_ctl,
  output logic        eth1_mdc,
  inout  wire         eth1_mdio,
  output logic        eth1_rst_n,
  input  logic        eth1_int_n,

  // SDRAM A
  output logic        sda_clk,
  output logic        sda_cke,
  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic [1:0]  sda_ba,
  output logic [12:0] sda_a,
  output logic [3:0]  sda_dqm,
  inout  wire  [31:0] sda_dq,

  // SDRAM B
  output logic        sdb_clk,
  output logic        sdb_cke,
  output logic        sdb_cs_n,
  output logic        sdb_ras_n,
  output logic        sdb_cas_n,
  output logic        sdb_we_n,
  output logic [1:0]  sdb_ba,
  output logic [12:0] sdb_a,
  output logic [3:0]  sdb_dqm,
  inout  wire  [31:0] sdb_dq,

  // USB FIFO bridge
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_core;
  logic clk_sys;
  logic clk_tx90;
  logic pll_lock;

  sfc_pll u_pll (
    .osc_clk  (osc_clk),
    .clk_core (clk_core),
    .clk_sys  (clk_sys),
    .clk_tx90 (clk_tx90),
    .pll_lock (pll_lock)
  );

  logic [1:0] rxc;

  assign rxc = {eth1_rxc, eth0_rxc};

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic       por_n;
  logic       por_sys_n;
  logic [1:0] por_rx_n;
  logic       por_usb_n;
  logic       rst_core_n;
  logic       rst_rb_n;
  logic       rst_sys_n;
  logic [1:0] rst_rx_n;
  logic       rst_usb_n;
  logic [1:0] reset_rx_flush;
  logic [1:0] rx_clock_alive;
  logic       usb_alive;
  logic       usb_quiesce;
  logic       core_closing;
  logic       sys_closing;
  logic       sys_closing_next;
  logic       usb_closing;
  logic [5:0] in_reset;
  logic [5:0] reset_req;
  logic       rb_clk;
  logic       rb_enable;
  logic       rb_phase;

  // Domain resets are held 64 cycles so that every FIFO on a crossing sees
  // them on its far side, whichever clock is slower.
  sfc_reset #(.HOLD_CYCLES(64)) u_reset (
    .pll_lock   (pll_lock),
    .rst_btn_n  (rst_btn_n),
    .clk_core   (clk_core),
    .rb_clk     (rb_clk),
    .rb_enable  (rb_enable),
    .rb_phase   (rb_phase),
    .clk_sys    (clk_sys),
    .usb_clk    (usb_clk),
    .rx_clk     (rxc),
    .rx_alive   (rx_clock_alive),
    .reset_req  (reset_req),
    .por_n      (por_n),
    .por_sys_n  (por_sys_n),
    .por_rx_n   (por_rx_n),
    .por_usb_n  (por_usb_n),
    .rst_core_n (rst_core_n),
    .rst_rb_n   (rst_rb_n),
    .rst_sys_n  (rst_sys_n),
    .rst_rx_n   (rst_rx_n),
    .rst_usb_n  (rst_usb_n),
    .rx_flush   (reset_rx_flush),
    .usb_alive  (usb_alive),
    .usb_quiesce (usb_quiesce),
    .core_closing (core_closing),
    .sys_closing  (sys_closing),
    .sys_closing_next (sys_closing_next),
    .usb_closing  (usb_closing),
    .in_reset   (in_reset)
  );

  // --------------------------------------------------------------------------
  // Register bus, shell windows
  // --------------------------------------------------------------------------
  logic        rb_ext_valid;
  logic        rb_ext_write;
  logic [15:0] rb_ext_addr;
  logic [31:0] rb_ext_wdata;
  logic        rb_ext_ack;
  logic [31:0] rb_ext_rdata;
  logic [3:0]  shell_valid;
  logic [3:0]  shell_ack;
  logic [3:0][31:0] shell_rdata;
  logic [31:0] rb_timeouts;
  logic [31:0] usb_bad_opcode;
  logic        core_ready;

  always_comb begin
    for (int window = 0; window < 4; window++)
      shell_valid[window] = rb_ext_valid && (rb_ext_addr[13:12] == 2'(window));
    rb_ext_ack   = |shell_ack;
    rb_ext_rdata = '0;
    for (int window = 0; window < 4; window++)
      rb_ext_rdata |= shell_ack[window] ? shell_rdata[window] : 32'h0;
  end

  // The checker block answers offsets 0x100 and above of the global window.
  logic        global_valid;
  logic        global_ack;
  logic [31:0] global_rdata;
  logic        check_valid;
  logic        check_ack;
  logic [31:0] check_rdata;
  logic [63:0] device_time;

  assign global_valid   = shell_valid[0] && (rb_ext_addr[11:8] == 4'h0);
  assign check_valid    = shell_valid[0] && (rb_ext_addr[11:8] != 4'h0);
  assign shell_ack[0]   = global_ack || check_ack;
  assign shell_rdata[0] = (global_ack ? global_rdata : 32'h0) | (check_ack ? check_rdata : 32'h0);

  sfc_global u_global (
    .clk_core       (clk_core),
    .rb_clk         (rb_clk),
    .rb_enable      (rb_enable),
    .rst_rb_n       (rst_rb_n),
    .por_n          (por_n),
    .rb_valid       (global_valid),
    .rb_write       (rb_ext_write),
    .rb_addr        (rb_ext_addr[11:0]),
    .rb_wdata       (rb_ext_wdata),
    .rb_ack         (global_ack),
    .rb_rdata       (global_rdata),
    .core_ready     (core_ready),
    .pll_lock       (pll_lock),
    .in_reset       (in_reset),
    .usb_bad_opcode (usb_bad_opcode),
    .rb_timeouts    (rb_timeouts),
    .reset_req      (reset_req),
    .cycle_count    (device_time)
  );

  // --------------------------------------------------------------------------
  // MACs
  // --------------------------------------------------------------------------
  logic [1:0][7:0]  gmii_rxd;
  logic [1:0]       gmii_rx_dv;
  logic [1:0]       gmii_rx_er;
  logic [1:0][7:0]  gmii_txd;
  logic [1:0]       gmii_tx_en;
  logic [1:0]       gmii_tx_er;
  logic [1:0]       mdc;
  logic [1:0]       mdio_out;
  logic [1:0]       mdio_oe;
  logic [1:0]       mdio_in;
  logic [1:0]       phy_rst_n;
  logic [1:0]       phy_int_n;
  logic [1:0][103:0] mac_rx_word;
  logic [1:0][71:0] rx_data;
  logic [1:0]       rx_valid;
  logic [1:0]       rx_ready;
  logic [1:0]       mac_rx_flush;
  logic [1:0]       core_rx_flush;
  logic [1:0][71:0] tx_data;
  logic [1:0][32:0] tx_side;
  logic [1:0]       tx_valid;
  logic [1:0]       tx_ready;
  logic [1:0]       tx_fifo_ready;
  logic             pb_ready;
  logic             pb_rebuilt_next;
  logic             pb_sdram_ok;
  logic [1:0]       port_up;
  logic [9:0]       tag_free_count;
  logic [1:0][11:0] buffers_free;
  trace_event_t [1:0] mac_trace;
  logic [1:0]       rx_delay_loadn;
  logic [1:0]       rx_delay_move;
  logic [1:0]       rx_delay_direction;

  // These wires are taken by sfc_check.
  logic [1:0][10:0] rx_first_gray;
  logic [1:0]       payload_mismatch_valid;
  logic [1:0][11:0] payload_mismatch_handle;
  logic [1:0]       payload_store_error_valid;
  logic [1:0][11:0] payload_store_error_handle;
  logic             inject_done;
  logic [11:0]      inject_handle;

  assign phy_int_n = {eth1_int_n, eth0_int_n};
  assign eth0_rst_n = phy_rst_n[0];
  assign eth1_rst_n = phy_rst_n[1];

  mac_rgmii_io u_rgmii0 (
    .rgmii_rxc    (eth0_rxc),
    .rgmii_rxd    (eth0_rxd),
    .rgmii_rx_ctl (eth0_rx_ctl),
    .gmii_rxd     (gmii_rxd[0]),
    .gmii_rx_dv   (gmii_rx_dv[0]),
    .gmii_rx_er   (gmii_rx_er[0]),
    .rx_delay_loadn     (rx_delay_loadn[0]),
    .rx_delay_move      (rx_delay_move[0]),
    .rx_delay_direction (rx_delay_direction[0]),
    .clk_sys      (clk_sys),
    .clk_tx90     (clk_tx90),
    .gmii_txd     (gmii_txd[0]),
    .gmii_tx_en   (gmii_tx_en[0]),
    .gmii_tx_er   (gmii_tx_er[0]),
    .rgmii_txc    (eth0_txc),
    .rgmii_txd    (eth0_txd),
    .rgmii_tx_ctl (eth0_tx_ctl),
    .mdc          (mdc[0]),
    .mdio_out     (mdio_out[0]),
    .mdio_oe      (mdio_oe[0]),
    .mdio_in      (mdio_in[0]),
    .phy_mdc      (eth0_mdc),
    .phy_mdio     (eth0_mdio)
  );

  mac_rgmii_io u_rgmii1 (
    .rgmii_rxc    (eth1_rxc),
    .rgmii_rxd    (eth1_rxd),
    .rgmii_rx_ctl (eth1_rx_ctl),
    .gmii_rxd     (gmii_rxd[1]),
    .gmii_rx_dv   (gmii_rx_dv[1]),
    .gmii_rx_er   (gmii_rx_er[1]),
    .rx_delay_loadn     (rx_delay_loadn[1]),
    .rx_delay_move      (rx_delay_move[1]),
    .rx_delay_direction (rx_delay_direction[1]),
    .clk_sys      (clk_sys),
    .clk_tx90     (clk_tx90),
    .gmii_txd     (gmii_txd[1]),
    .gmii_tx_en   (gmii_tx_en[1]),
    .gmii_tx_er   (gmii_tx_er[1]),
    .rgmii_txc    (eth1_txc),
    .rgmii_txd    (eth1_txd),
    .rgmii_tx_ctl (eth1_tx_ctl),
    .mdc          (mdc[1]),
    .mdio_out     (mdio_out[1]),
    .mdio_oe      (mdio_oe[1]),
    .mdio_in      (mdio_in[1]),
    .phy_mdc      (eth1_mdc),
    .phy_mdio     (eth1_mdio)
  );

  // clk_sys reset copies
  // The packet buffer takes rst_sys_n through a flop of its own, and each MAC
  // port keeps a copy inside. The reset still asserts at once and releases
  // one clk_sys cycle later, so no release path spans the die.
  logic rst_sys_pbuf_n;

  reset_retime u_sys_reset_pbuf (
    .clk       (clk_sys),
    .rst_in_n  (rst_sys_n),
    .release_n (1'b1),
    .rst_out_n (rst_sys_pbuf_n)
  );

  for (genvar port = 0; port < 2; port++) begin : g_mac
    mac_port #(.PORT(port)) u_mac (
      .por_n          (por_n),
      .por_sys_n      (por_sys_n),
      .por_rx_n       (por_rx_n[port]),
      .clk_core       (clk_core),
      .rst_core_n     (rst_core_n),
      .core_closing   (core_closing),
      .clk_sys        (clk_sys),
      .rst_sys_n      (rst_sys_n),
      .rxc            (rxc[port]),
      .rst_rx_n       (rst_rx_n[port]),
      .rb_clk         (rb_clk),
      .rb_enable      (rb_enable),
      .rst_rb_n       (rst_rb_n),
      .gmii_rxd       (gmii_rxd[port]),
      .gmii_rx_dv     (gmii_rx_dv[port]),
      .gmii_rx_er     (gmii_rx_er[port]),
      .rx_delay_loadn     (rx_delay_loadn[port]),
      .rx_delay_move      (rx_delay_move[port]),
      .rx_delay_direction (rx_delay_direction[port]),
      .gmii_txd       (gmii_txd[port]),
      .gmii_tx_en     (gmii_tx_en[port]),
      .gmii_tx_er     (gmii_tx_er[port]),
      .mdc            (mdc[port]),
      .mdio_out       (mdio_out[port]),
      .mdio_oe        (mdio_oe[port]),
      .mdio_in        (mdio_in[port]),
      .phy_rst_n      (phy_rst_n[port]),
      .phy_int_n      (phy_int_n[port]),
      .rx_data        (mac_rx_word[port]),
      .rx_valid       (rx_valid[port]),
      .rx_ready       (rx_ready[port]),
      .rx_flush       (mac_rx_flush[port]),
      .rx_first_gray  (rx_first_gray[port]),
      .tx_data        ({tx_side[port], tx_data[port]}),
      .tx_valid       (tx_valid[port] && pb_ready),
      .tx_ready       (tx_fifo_ready[port]),
      .port_up        (port_up[port]),
      .rx_clock_alive (rx_clock_alive[port]),
      .tag_free_count (tag_free_count),
      .buffers_free   (buffers_free[port]),
      .trace          (mac_trace[port]),
      .payload_mismatch_valid  (payload_mismatch_valid[port]),
      .payload_mismatch_handle (payload_mismatch_handle[port]),
      .payload_store_error     (payload_store_error_valid[port]),
      .rb_valid       (shell_valid[port + 1]),
      .rb_write       (rb_ext_write),
      .rb_addr        (rb_ext_addr[11:0]),
      .rb_wdata       (rb_ext_wdata),
      .rb_ack         (shell_ack[port + 1]),
      .rb_rdata       (shell_rdata[port + 1])
    );

    // only the frame word reaches the sequencer, the kept FCS goes to the store
    assign rx_data[port] = mac_rx_word[port][71:0];
  end

  assign core_rx_flush = mac_rx_flush | reset_rx_flush;

  // --------------------------------------------------------------------------
  // Packet buffer
  // --------------------------------------------------------------------------
  logic [1:0]        pb_alloc_valid;
  logic [1:0]        pb_alloc_ready;
  logic [1:0][11:0]  pb_alloc_handle;
  logic [1:0]        pb_wr_valid;
  logic [1:0]        pb_wr_ready;
  logic [1:0][11:0]  pb_wr_handle;
  logic [1:0][63:0]  pb_wr_data;
  logic [1:0]        pb_wr_first;
  logic [1:0]        pb_wr_last;
  logic [1:0][10:0]  pb_wr_length;
  logic [1:0]        pb_rd_req_valid;
  logic [1:0]        pb_rd_req_ready;
  logic [1:0][11:0]  pb_rd_req_handle;
  logic [1:0][10:0]  pb_rd_req_length;
  logic [1:0]        pb_rd_valid;
  logic [1:0]        pb_rd_ready;
  logic [1:0][63:0]  pb_rd_data;
  logic [1:0]        pb_rd_last;
  logic [1:0]        pb_rd_error;
  logic              pb_free_valid;
  logic              pb_free_ready;
  logic [11:0]       pb_free_handle;

  // The TX FIFOs take words again two clk_core cycles after a clk_sys reset.
  // Valid and ready are both held off until pb_ready, so the egress sends
  // nothing before the SDRAMs are initialized, as the packet-buffer ports.
  assign tx_ready = tx_fifo_ready & {2{pb_ready}};

  pbuf_top u_pbuf (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_sys          (clk_sys),
    .rst_sys_n        (rst_sys_pbuf_n),
    .sys_closing      (sys_closing),
    .core_closing     (core_closing),
    .rst_rb_n         (rst_rb_n),
    .rb_phase         (rb_phase),
    .rb_valid         (shell_valid[3]),
    .rb_write         (rb_ext_write),
    .rb_addr          (rb_ext_addr[11:0]),
    .rb_wdata         (rb_ext_wdata),
    .rb_ack           (shell_ack[3]),
    .rb_rdata         (shell_rdata[3]),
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
    .pb_free_count0   (buffers_free[0]),
    .pb_free_count1   (buffers_free[1]),
    .pb_ready         (pb_ready),
    .pb_rebuilt_next  (pb_rebuilt_next),
    .pb_sdram_ok      (pb_sdram_ok),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_sof           ({rx_data[1][67], rx_data[0][67]}),
    .rx_eof           ({rx_data[1][68], rx_data[0][68]}),
    .rx_kept          ({mac_rx_word[1][103:72], mac_rx_word[0][103:72]}),
    .rx_flush         (core_rx_flush),
    .tx_sof           ({tx_data[1][67], tx_data[0][67]}),
    .tx_eof           ({tx_data[1][68], tx_data[0][68]}),
    .tx_side          (tx_side),
    .store_error_valid  (payload_store_error_valid),
    .store_error_handle (payload_store_error_handle),
    .inject_done      (inject_done),
    .inject_handle    (inject_handle),
    .sda_clk          (sda_clk),
    .sda_cke          (sda_cke),
    .sda_cs_n         (sda_cs_n),
    .sda_ras_n        (sda_ras_n),
    .sda_cas_n        (sda_cas_n),
    .sda_we_n         (sda_we_n),
    .sda_ba           (sda_ba),
    .sda_a            (sda_a),
    .sda_dqm          (sda_dqm),
    .sda_dq           (sda_dq),
    .sdb_clk          (sdb_clk),
    .sdb_cke          (sdb_cke),
    .sdb_cs_n         (sdb_cs_n),
    .sdb_ras_n        (sdb_ras_n),
    .sdb_cas_n        (sdb_cas_n),
    .sdb_we_n         (sdb_we_n),
    .sdb_ba           (sdb_ba),
    .sdb_a            (sdb_a),
    .sdb_dqm          (sdb_dqm),
    .sdb_dq           (sdb_dq)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic        rbm_valid;
  logic        rbm_write;
  logic [15:0] rbm_addr;
  logic [31:0] rbm_wdata;
  logic        rbm_ack;
  logic [31:0] rbm_rdata;
  logic        tr_valid;
  logic        tr_ready;
  logic        tr_fifo_ready;
  logic [71:0] tr_data;
  logic        tr_restart;
  trace_event_t check_trace;

  // observation ports into the checkers
  logic [1:0]  obs_ingress_error;
  logic [1:0]  obs_ingress_abort;
  logic        obs_tag_valid;
  logic [1:0]  obs_tag_kind;
  logic [8:0]  obs_tag;
  logic [11:0] obs_tag_flow;
  logic [15:0] obs_tag_seq;
  logic        obs_tag_port;
  logic        obs_release_valid;
  logic [11:0] obs_release_flow;
  logic [15:0] obs_release_seq;
  logic [8:0]  obs_release_tag;
  logic        obs_release_skip;
  logic        obs_release_unordered;
  logic        obs_release_egress_port;
  logic        obs_poison_valid;
  logic [11:0] obs_poison_flow;
  logic [1:0]  obs_down_freed;

  sfc_core u_core (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_rb_n         (rst_rb_n),
    .por_n            (por_n),
    .rb_clk           (rb_clk),
    .rb_enable        (rb_enable),
    .rb_phase         (rb_phase),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_flush         (core_rx_flush),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .port_up          (port_up),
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
    .pb_ready         (pb_ready),
    .pb_rebuilt_next  (pb_rebuilt_next),
    .pb_sdram_ok      (pb_sdram_ok),
    .sys_closing_next (sys_closing_next),
    .tag_free_count   (tag_free_count),
    .core_ready       (core_ready),
    .rbm_valid        (rbm_valid),
    .rbm_write        (rbm_write),
    .rbm_addr         (rbm_addr),
    .rbm_wdata        (rbm_wdata),
    .rbm_ack          (rbm_ack),
    .rbm_rdata        (rbm_rdata),
    .rb_ext_valid     (rb_ext_valid),
    .rb_ext_write     (rb_ext_write),
    .rb_ext_addr      (rb_ext_addr),
    .rb_ext_wdata     (rb_ext_wdata),
    .rb_ext_ack       (rb_ext_ack),
    .rb_ext_rdata     (rb_ext_rdata),
    .rb_timeouts      (rb_timeouts),
    .mac_trace        (mac_trace),
    .check_trace      (check_trace),
    .tr_valid         (tr_valid),
    .tr_ready         (tr_ready),
    .tr_data          (tr_data),
    .tr_restart       (tr_restart),
    .obs_ingress_error       (obs_ingress_error),
    .obs_ingress_abort       (obs_ingress_abort),
    .obs_tag_valid           (obs_tag_valid),
    .obs_tag_kind            (obs_tag_kind),
    .obs_tag                 (obs_tag),
    .obs_tag_flow            (obs_tag_flow),
    .obs_tag_seq             (obs_tag_seq),
    .obs_tag_port            (obs_tag_port),
    .obs_release_valid       (obs_release_valid),
    .obs_release_flow        (obs_release_flow),
    .obs_release_seq         (obs_release_seq),
    .obs_release_tag         (obs_release_tag),
    .obs_release_skip        (obs_release_skip),
    .obs_release_unordered   (obs_release_unordered),
    .obs_release_egress_port (obs_release_egress_port),
    .obs_poison_valid        (obs_poison_valid),
    .obs_poison_flow         (obs_poison_flow),
    .obs_down_freed          (obs_down_freed)
  );

  // --------------------------------------------------------------------------
  // At-speed checkers
  // --------------------------------------------------------------------------
  logic core_reset_request;

  assign core_reset_request = reset_req[0] && rst_rb_n && rb_phase;

  sfc_check u_check (
    .clk_core                   (clk_core),
    .rst_core_n                 (rst_core_n),
    .rst_rb_n                   (rst_rb_n),
    .por_n                      (por_n),
    .core_reset_request         (core_reset_request),
    .device_time                (device_time),
    .rb_phase                   (rb_phase),
    .rb_valid                   (check_valid),
    .rb_write                   (rb_ext_write),
    .rb_addr                    (rb_ext_addr[11:0]),
    .rb_wdata                   (rb_ext_wdata),
    .rb_ack                     (check_ack),
    .rb_rdata                   (check_rdata),
    .rx_valid                   (rx_valid),
    .rx_ready                   (rx_ready),
    .rx_sof                     ({rx_data[1][67], rx_data[0][67]}),
    .rx_flush                   (core_rx_flush),
    .tx_valid                   (tx_valid),
    .tx_ready                   (tx_ready),
    .tx_eof                     ({tx_data[1][68], tx_data[0][68]}),
    .tx_err                     ({tx_data[1][69], tx_data[0][69]}),
    .pb_alloc_valid             (pb_alloc_valid),
    .pb_alloc_ready             (pb_alloc_ready),
    .pb_alloc_handle            (pb_alloc_handle),
    .pb_free_valid              (pb_free_valid),
    .pb_free_ready              (pb_free_ready),
    .pb_free_handle             (pb_free_handle),
    .obs_ingress_error          (obs_ingress_error),
    .obs_ingress_abort          (obs_ingress_abort),
    .obs_tag_valid              (obs_tag_valid),
    .obs_tag_kind               (obs_tag_kind),
    .obs_tag                    (obs_tag),
    .obs_tag_flow               (obs_tag_flow),
    .obs_tag_seq                (obs_tag_seq),
    .obs_tag_port               (obs_tag_port),
    .obs_release_valid          (obs_release_valid),
    .obs_release_flow           (obs_release_flow),
    .obs_release_seq            (obs_release_seq),
    .obs_release_tag            (obs_release_tag),
    .obs_release_skip           (obs_release_skip),
    .obs_release_unordered      (obs_release_unordered),
    .obs_release_egress_port    (obs_release_egress_port),
    .obs_poison_valid           (obs_poison_valid),
    .obs_poison_flow            (obs_poison_flow),
    .obs_down_freed             (obs_down_freed),
    .rx_first_count_gray        (rx_first_gray),
    .payload_mismatch_valid     (payload_mismatch_valid),
    .payload_mismatch_handle    (payload_mismatch_handle),
    .payload_store_error_valid  (payload_store_error_valid),
    .payload_store_error_handle (payload_store_error_handle),
    .inject_done                (inject_done),
    .inject_handle              (inject_handle),
    .check_trace                (check_trace)
  );

  // --------------------------------------------------------------------------
  // USB bridge
  // --------------------------------------------------------------------------
  logic [7:0] usb_pin_d;
  logic       usb_pin_rxf_n;
  logic       usb_pin_txe_n;
  logic [7:0] usb_next_d;
  logic       usb_next_d_oe;
  logic       usb_next_rd_n;
  logic       usb_next_wr_n;
  logic       usb_next_oe_n;

  // The trace stream closes ahead of a requested USB reset, as the
  // packet-buffer ports do for clk_sys. A stopped usb_clk gives no warning,
  // so the stream also closes on usb_alive, the clk_core flop that asserts
  // that reset, in the cycle it falls; the FIFO's own flush would reach the
  // write side two cycles later.
  logic tr_open;

  assign tr_open  = usb_alive && !usb_closing;
  assign tr_ready = tr_fifo_ready && tr_open;

  usb_io u_usb_io (
    .usb_clk    (usb_clk),
    .pin_d      (usb_pin_d),
    .pin_rxf_n  (usb_pin_rxf_n),
    .pin_txe_n  (usb_pin_txe_n),
    .next_d     (usb_next_d),
    .next_d_oe  (usb_next_d_oe),
    .next_rd_n  (usb_next_rd_n),
    .next_wr_n  (usb_next_wr_n),
    .next_oe_n  (usb_next_oe_n),
    .usb_d      (usb_d),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .usb_siwu_n (usb_siwu_n)
  );

  usb_bridge u_usb (
    .usb_clk          (usb_clk),
    .rst_usb_n        (rst_usb_n),
    .por_usb_n        (por_usb_n),
    .quiesce          (usb_quiesce),
    .pin_d            (usb_pin_d),
    .pin_rxf_n        (usb_pin_rxf_n),
    .pin_txe_n        (usb_pin_txe_n),
    .next_d           (usb_next_d),
    .next_d_oe        (usb_next_d_oe),
    .next_rd_n        (usb_next_rd_n),
    .next_wr_n        (usb_next_wr_n),
    .next_oe_n        (usb_next_oe_n),
    .clk_core         (clk_core),
    .por_n            (por_n),
    .rb_phase         (rb_phase),
    .rst_rb_n         (rst_rb_n),
    .rbm_valid        (rbm_valid),
    .rbm_write        (rbm_write),
    .rbm_addr         (rbm_addr),
    .rbm_wdata        (rbm_wdata),
    .rbm_ack          (rbm_ack),
    .rbm_rdata        (rbm_rdata),
    .bad_opcode_count (usb_bad_opcode),
    .rst_core_n       (rst_core_n),
    .tr_valid         (tr_valid && tr_open),
    .tr_ready         (tr_fifo_ready),
    .tr_data          (tr_data),
    .tr_restart       (tr_restart)
  );

  // --------------------------------------------------------------------------
  // Status pins
  // --------------------------------------------------------------------------
  assign led = {port_up, core_ready, pll_lock};
  assign tp  = {usb_alive, rb_phase};

endmodule
