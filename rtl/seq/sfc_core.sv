// ============================================================================
// sfc_core.sv
// Service-chaining sequencer top
// ============================================================================

module sfc_core
  import sfc_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_core_n,
  input  logic                                rst_rb_n,
  input  logic                                por_n,

  // register-bus clock from the divider cell
  output logic                                rb_clk,
  output logic                                rb_enable,
  output logic                                rb_phase,

  // RX FIFOs
  input  logic [NUM_PORTS-1:0][71:0]          rx_data,
  input  logic [NUM_PORTS-1:0]                rx_valid,
  output logic [NUM_PORTS-1:0]                rx_ready,
  input  logic [NUM_PORTS-1:0]                rx_flush,

  // TX FIFOs
  output logic [NUM_PORTS-1:0][71:0]          tx_data,
  output logic [NUM_PORTS-1:0]                tx_valid,
  input  logic [NUM_PORTS-1:0]                tx_ready,
  input  logic [NUM_PORTS-1:0]                port_up,

  // packet-buffer boundary
  input  logic [NUM_PORTS-1:0]                pb_alloc_valid,
  output logic [NUM_PORTS-1:0]                pb_alloc_ready,
  input  logic [NUM_PORTS-1:0][HANDLE_W-1:0]  pb_alloc_handle,
  output logic [NUM_PORTS-1:0]                pb_wr_valid,
  input  logic [NUM_PORTS-1:0]                pb_wr_ready,
  output logic [NUM_PORTS-1:0][HANDLE_W-1:0]  pb_wr_handle,
  output logic [NUM_PORTS-1:0][63:0]          pb_wr_data,
  output logic [NUM_PORTS-1:0]                pb_wr_first,
  output logic [NUM_PORTS-1:0]                pb_wr_last,
  output logic [NUM_PORTS-1:0][LEN_W-1:0]     pb_wr_length,
  output logic [NUM_PORTS-1:0]                pb_rd_req_valid,
  input  logic [NUM_PORTS-1:0]                pb_rd_req_ready,
  output logic [NUM_PORTS-1:0][HANDLE_W-1:0]  pb_rd_req_handle,
  output logic [NUM_PORTS-1:0][LEN_W-1:0]     pb_rd_req_length,
  input  logic [NUM_PORTS-1:0]                pb_rd_valid,
  output logic [NUM_PORTS-1:0]                pb_rd_ready,
  input  logic [NUM_PORTS-1:0][63:0]          pb_rd_data,
  input  logic [NUM_PORTS-1:0]                pb_rd_last,
  input  logic [NUM_PORTS-1:0]                pb_rd_error,
  output logic                                pb_free_valid,
  input  logic                                pb_free_ready,
  output logic [HANDLE_W-1:0]                 pb_free_handle,
  input  logic                                pb_ready,
  input  logic                                pb_rebuilt_next,
  input  logic                                pb_sdram_ok,
  input  logic                                sys_closing_next,

  // admission
  output logic [9:0]                          tag_free_count,
  output logic                                core_ready,

  // register-bus master from the USB bridge
  input  logic                                rbm_valid,
  input  logic                                rbm_write,
  input  logic [15:0]                         rbm_addr,
  input  logic [31:0]                         rbm_wdata,
  output logic                                rbm_ack,
  output logic [31:0]                         rbm_rdata,

  // shell windows 0x0..0x3
  output logic                                rb_ext_valid,
  output logic                                rb_ext_write,
  output logic [15:0]                         rb_ext_addr,
  output logic [31:0]                         rb_ext_wdata,
  input  logic                                rb_ext_ack,
  input  logic [31:0]                         rb_ext_rdata,
  output logic [31:0]                         rb_timeouts,

  // trace
  input  trace_event_t [NUM_PORTS-1:0]        mac_trace,
  input  trace_event_t                        check_trace,
  output logic                                tr_valid,
  input  logic                                tr_ready,
  output logic [71:0]                         tr_data,
  output logic                                tr_restart,

  // observation ports, ingress
  output logic [NUM_PORTS-1:0]                obs_ingress_error,
  output logic [NUM_PORTS-1:0]                obs_ingress_abort,

  // observation ports, flow table S3
  output logic                                obs_tag_valid,
  output logic [1:0]                          obs_tag_kind,
  output logic [TAG_W-1:0]                    obs_tag,
  output logic [FLOW_W-1:0]                   obs_tag_flow,
  output logic [SEQ_W-1:0]                    obs_tag_seq,
  output logic                                obs_tag_port,

  // observation ports, reorder point 3 to egress
  output logic                                obs_release_valid,
  output logic [FLOW_W-1:0]                   obs_release_flow,
  output logic [SEQ_W-1:0]                    obs_release_seq,
  output logic [TAG_W-1:0]                    obs_release_tag,
  output logic                                obs_release_skip,
  output logic                                obs_release_unordered,
  output logic                                obs_release_egress_port,

  // observation ports, poison at reorder point 3 and egress
  output logic                                obs_poison_valid,
  output logic [FLOW_W-1:0]                   obs_poison_flow,
  output logic [NUM_PORTS-1:0]                obs_down_freed
);

  // --------------------------------------------------------------------------
  // Register-bus clock
  // --------------------------------------------------------------------------
  cell_clock_div2 u_rb_divider (
    .clk        (clk_core),
    .rst_n      (por_n),
    .div_clk    (rb_clk),
    .div_enable (rb_enable),
    .div_phase  (rb_phase)
  );

  // --------------------------------------------------------------------------
  // Register-bus fabric
  // --------------------------------------------------------------------------
  localparam int WINDOW_INGRESS = 4;
  localparam int WINDOW_FLOW    = 5;
  localparam int WINDOW_POOL    = 6;
  localparam int WINDOW_REORDER = 7;
  localparam int WINDOW_EGRESS  = 8;
  localparam int WINDOW_TRACE   = 9;
  localparam int WINDOW_XBAR    = 10;

  logic [15:0]       tgt_valid;
  logic              tgt_write;
  logic [11:0]       tgt_addr;
  logic [31:0]       tgt_wdata;
  logic [15:0]       tgt_ack;
  logic [15:0][31:0] tgt_rdata;

  sfc_regbus u_regbus (
    .rb_clk        (rb_clk),
    .rb_enable     (rb_enable),
    .rst_rb_n      (rst_rb_n),
    .rbm_valid     (rbm_valid),
    .rbm_write     (rbm_write),
    .rbm_addr      (rbm_addr),
    .rbm_wdata     (rbm_wdata),
    .rbm_ack       (rbm_ack),
    .rbm_rdata     (rbm_rdata),
    .tgt_valid     (tgt_valid),
    .tgt_write     (tgt_write),
    .tgt_addr      (tgt_addr),
    .tgt_wdata     (tgt_wdata),
    .tgt_ack       (tgt_ack),
    .tgt_rdata     (tgt_rdata),
    .rb_ext_valid  (rb_ext_valid),
    .rb_ext_write  (rb_ext_write),
    .rb_ext_addr   (rb_ext_addr),
    .rb_ext_wdata  (rb_ext_wdata),
    .rb_ext_ack    (rb_ext_ack),
    .rb_ext_rdata  (rb_ext_rdata),
    .timeout_count (rb_timeouts)
  );

  // pools and reorder points share a window, a quarter each
  logic [NUM_POOLS-1:0]         pool_rb_valid;
  logic [NUM_POOLS-1:0]         pool_rb_ack;
  logic [NUM_POOLS-1:0][31:0]   pool_rb_rdata;
  logic [NUM_PASSES-1:0]        rp_rb_valid;
  logic [NUM_PASSES-1:0]        rp_rb_ack;
  logic [NUM_PASSES-1:0][31:0]  rp_rb_rdata;
  logic [11:0]                  quarter_addr;

  logic        ingress_rb_ack;
  logic [31:0] ingress_rb_rdata;
  logic        flow_rb_ack;
  logic [31:0] flow_rb_rdata;
  logic        egress_rb_ack;
  logic [31:0] egress_rb_rdata;
  logic        trace_rb_ack;
  logic [31:0] trace_rb_rdata;
  logic        xbar_rb_ack;
  logic [31:0] xbar_rb_rdata;

  assign quarter_addr = {2'b00, tgt_addr[9:0]};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      pool_rb_valid[index] = tgt_valid[WINDOW_POOL]    && (tgt_addr[11:10] == 2'(index));
      rp_rb_valid[index]   = tgt_valid[WINDOW_REORDER] && (tgt_addr[11:10] == 2'(index));
    end
  end

  always_comb begin
    tgt_ack   = '0;
    tgt_rdata = '0;
    tgt_ack[WINDOW_POOL]    = |pool_rb_ack;
    tgt_ack[WINDOW_REORDER] = |rp_rb_ack;
    for (int index = 0; index < 4; index++) begin
      tgt_rdata[WINDOW_POOL]    |= pool_rb_ack[index] ? pool_rb_rdata[index] : 32'h0;
      tgt_rdata[WINDOW_REORDER] |= rp_rb_ack[index]   ? rp_rb_rdata[index]   : 32'h0;
    end
    tgt_ack[WINDOW_INGRESS]   = ingress_rb_ack;
    tgt_rdata[WINDOW_INGRESS] = ingress_rb_rdata;
    tgt_ack[WINDOW_FLOW]      = flow_rb_ack;
    tgt_rdata[WINDOW_FLOW]    = flow_rb_rdata;
    tgt_ack[WINDOW_EGRESS]    = egress_rb_ack;
    tgt_rdata[WINDOW_EGRESS]  = egress_rb_rdata;
    tgt_ack[WINDOW_TRACE]     = trace_rb_ack;
    tgt_rdata[WINDOW_TRACE]   = trace_rb_rdata;
    tgt_ack[WINDOW_XBAR]      = xbar_rb_ack;
    tgt_rdata[WINDOW_XBAR]    = xbar_rb_rdata;
  end

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]                rec_valid;
  logic [NUM_PORTS-1:0]                rec_ready;
  frame_rec_t [NUM_PORTS-1:0]          rec;
  logic [NUM_PORTS-1:0]                ingress_free_valid;
  logic [NUM_PORTS-1:0]                ingress_free_ready;
  logic [NUM_PORTS-1:0][HANDLE_W-1:0]  ingress_free_handle;
  logic [NUM_PORTS-1:0]                count_frame;
  logic [NUM_PORTS-1:0]                count_error;
  logic [NUM_PORTS-1:0]                count_abort;
  trace_event_t [NUM_PORTS-1:0]        ingress_port_trace;
  trace_event_t                        ingress_trace;
  logic                                flow_ready;
  logic                                flow_ready_next;
  logic [NUM_PORTS-1:0]                ingress_ready;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_ingress
    sfc_ingress #(.PORT(1'(port))) u_ingress (
      .clk             (clk_core),
      .rst_n           (rst_core_n),
      .rx_data         (rx_data[port]),
      .rx_valid        (rx_valid[port]),
      .rx_ready        (rx_ready[port]),
      .rx_flush        (rx_flush[port]),
      .pb_ready        (pb_ready),
      .core_ready      (ingress_ready[port]),
      .pb_alloc_valid  (pb_alloc_valid[port]),
      .pb_alloc_ready  (pb_alloc_ready[port]),
      .pb_alloc_handle (pb_alloc_handle[port]),
      .pb_wr_valid     (pb_wr_valid[port]),
      .pb_wr_ready     (pb_wr_ready[port]),
      .pb_wr_handle    (pb_wr_handle[port]),
      .pb_wr_data      (pb_wr_data[port]),
      .pb_wr_first     (pb_wr_first[port]),
      .pb_wr_last      (pb_wr_last[port]),
      .pb_wr_length    (pb_wr_length[port]),
      .free_valid      (ingress_free_valid[port]),
      .free_ready      (ingress_free_ready[port]),
      .free_handle     (ingress_free_handle[port]),
      .rec_valid       (rec_valid[port]),
      .rec_ready       (rec_ready[port]),
      .rec             (rec[port]),
      .count_frame     (count_frame[port]),
      .count_error     (count_error[port]),
      .count_abort     (count_abort[port]),
      .trace           (ingress_port_trace[port])
    );
  end

  sfc_ingress_csr u_ingress_csr (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .rb_phase    (rb_phase),
    .rb_valid    (tgt_valid[WINDOW_INGRESS]),
    .rb_write    (tgt_write),
    .rb_addr     (tgt_addr),
    .rb_wdata    (tgt_wdata),
    .rb_ack      (ingress_rb_ack),
    .rb_rdata    (ingress_rb_rdata),
    .count_frame (count_frame),
    .count_error (count_error),
    .count_abort (count_abort),
    .trace_in    (ingress_port_trace),
    .trace       (ingress_trace)
  );

  // --------------------------------------------------------------------------
  // Flow table and sequence allocator
  // --------------------------------------------------------------------------
  logic                 release_valid;
  logic                 release_ready;
  logic [TAG_W-1:0]     release_tag;
  logic [FLOW_W-1:0]    release_flow;
  logic                 issue_valid;
  logic                 issue_ready;
  desc_t                issue_desc;
  logic                 lnk_clr_valid;
  logic [TAG_W-1:0]     lnk_clr_tag;
  logic                 lnk_set_valid;
  logic [TAG_W-1:0]     lnk_set_from;
  logic [TAG_W-1:0]     lnk_set_to;
  logic                 flow_free_valid;
  logic                 flow_free_ready;
  logic [HANDLE_W-1:0]  flow_free_handle;
  trace_event_t         flow_trace;

  sfc_flowtable u_flowtable (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .por_n          (por_n),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec            (rec),
    .release_valid  (release_valid),
    .release_ready  (release_ready),
    .release_tag    (release_tag),
    .release_flow   (release_flow),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .issue_desc     (issue_desc),
    .lnk_clr_valid  (lnk_clr_valid),
    .lnk_clr_tag    (lnk_clr_tag),
    .lnk_set_valid  (lnk_set_valid),
    .lnk_set_from   (lnk_set_from),
    .lnk_set_to     (lnk_set_to),
    .free_valid     (flow_free_valid),
    .free_ready     (flow_free_ready),
    .free_handle    (flow_free_handle),
    .tag_free_count (tag_free_count),
    .core_ready     (flow_ready),
    .core_ready_next(flow_ready_next),
    .rb_phase       (rb_phase),
    .rb_valid       (tgt_valid[WINDOW_FLOW]),
    .rb_write       (tgt_write),
    .rb_addr        (tgt_addr),
    .rb_wdata       (tgt_wdata),
    .rb_ack         (flow_rb_ack),
    .rb_rdata       (flow_rb_rdata),
    .obs_tag_valid  (obs_tag_valid),
    .obs_tag_kind   (obs_tag_kind),
    .obs_tag        (obs_tag),
    .obs_tag_flow   (obs_tag_flow),
    .obs_tag_seq    (obs_tag_seq),
    .obs_tag_port   (obs_tag_port),
    .trace          (flow_trace)
  );

  // --------------------------------------------------------------------------
  // Crossbar and engine pools
  // --------------------------------------------------------------------------
  logic  [NUM_PASSES-2:0]                 xbar_rel_valid;
  logic  [NUM_PASSES-2:0]                 xbar_rel_ready;
  desc_t [NUM_PASSES-2:0]                 xbar_rel_desc;
  logic  [NUM_POOLS-1:0]                  pool_in_valid;
  logic  [NUM_POOLS-1:0]                  pool_in_ready;
  desc_t [NUM_POOLS-1:0]                  pool_in_desc;
  logic  [NUM_POOLS-1:0][NUM_PASSES-1:0]  pool_ret_valid;
  logic  [NUM_POOLS-1:0][NUM_PASSES-1:0]  pool_ret_ready;
  desc_t [NUM_POOLS-1:0][NUM_PASSES-1:0]  pool_ret_desc;
  logic  [NUM_PASSES-1:0]                 arr_valid;
  logic  [NUM_PASSES-1:0]                 arr_ready;
  desc_t [NUM_PASSES-1:0]                 arr_desc;
  trace_event_t [NUM_POOLS-1:0]           pool_trace;

  sfc_xbar u_xbar (
    .clk        (clk_core),
    .rst_core_n (rst_core_n),
    .rst_rb_n   (rst_rb_n),
    .ing_valid  (issue_valid),
    .ing_ready  (issue_ready),
    .ing_desc   (issue_desc),
    .rel_valid  (xbar_rel_valid),
    .rel_ready  (xbar_rel_ready),
    .rel_desc   (xbar_rel_desc),
    .pool_valid (pool_in_valid),
    .pool_ready (pool_in_ready),
    .pool_desc  (pool_in_desc),
    .ret_valid  (pool_ret_valid),
    .ret_ready  (pool_ret_ready),
    .ret_desc   (pool_ret_desc),
    .arr_valid  (arr_valid),
    .arr_ready  (arr_ready),
    .arr_desc   (arr_desc),
    .rb_phase   (rb_phase),
    .rb_valid   (tgt_valid[WINDOW_XBAR]),
    .rb_write   (tgt_write),
    .rb_addr    (tgt_addr),
    .rb_wdata   (tgt_wdata),
    .rb_ack     (xbar_rb_ack),
    .rb_rdata   (xbar_rb_rdata)
  );

  for (genvar pool = 0; pool < NUM_POOLS; pool++) begin : g_pool
    sfc_pool #(.POOL_INDEX(pool)) u_pool (
      .clk        (clk_core),
      .rst_core_n (rst_core_n),
      .rst_rb_n   (rst_rb_n),
      .por_n      (por_n),
      .in_valid   (pool_in_valid[pool]),
      .in_ready   (pool_in_ready[pool]),
      .in_desc    (pool_in_desc[pool]),
      .ret_valid  (pool_ret_valid[pool]),
      .ret_ready  (pool_ret_ready[pool]),
      .ret_desc   (pool_ret_desc[pool]),
      .rb_phase   (rb_phase),
      .rb_valid   (pool_rb_valid[pool]),
      .rb_write   (tgt_write),
      .rb_addr    (quarter_addr),
      .rb_wdata   (tgt_wdata),
      .rb_ack     (pool_rb_ack[pool]),
      .rb_rdata   (pool_rb_rdata[pool]),
      .trace      (pool_trace[pool])
    );
  end

  // --------------------------------------------------------------------------
  // Reorder points
  // --------------------------------------------------------------------------
  logic  [NUM_PASSES-1:0]                 rel_valid;
  logic  [NUM_PASSES-1:0]                 rel_ready;
  desc_t [NUM_PASSES-1:0]                 rel_desc;
  logic  [NUM_PASSES-1:0]                 rp_free_valid;
  logic  [NUM_PASSES-1:0]                 rp_free_ready;
  logic  [NUM_PASSES-1:0][HANDLE_W-1:0]   rp_free_handle;
  logic  [NUM_PASSES-1:0]                 rp_ready;
  logic  [NUM_PASSES-1:0]                 rp_ready_next;
  trace_event_t [NUM_PASSES-1:0]          rp_trace;
  logic  [NUM_PASSES-1:0]                 rp_poison_valid;
  logic  [NUM_PASSES-1:0][FLOW_W-1:0]     rp_poison_flow;

  for (genvar point = 0; point < NUM_PASSES; point++) begin : g_reorder
    sfc_reorder #(.RP_INDEX(point)) u_reorder (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .arr_valid     (arr_valid[point]),
      .arr_ready     (arr_ready[point]),
      .arr_desc      (arr_desc[point]),
      .rel_valid     (rel_valid[point]),
      .rel_ready     (rel_ready[point]),
      .rel_desc      (rel_desc[point]),
      .free_valid    (rp_free_valid[point]),
      .free_ready    (rp_free_ready[point]),
      .free_handle   (rp_free_handle[point]),
      .lnk_clr_valid (lnk_clr_valid),
      .lnk_clr_tag   (lnk_clr_tag),
      .lnk_set_valid (lnk_set_valid),
      .lnk_set_from  (lnk_set_from),
      .lnk_set_to    (lnk_set_to),
      .port_up       (port_up),
      .sweep_done    (rp_ready[point]),
      .sweep_done_next (rp_ready_next[point]),
      .rb_phase      (rb_phase),
      .rb_valid      (rp_rb_valid[point]),
      .rb_write      (tgt_write),
      .rb_addr       (quarter_addr),
      .rb_wdata      (tgt_wdata),
      .rb_ack        (rp_rb_ack[point]),
      .rb_rdata      (rp_rb_rdata[point]),
      .obs_poison_valid (rp_poison_valid[point]),
      .obs_poison_flow  (rp_poison_flow[point]),
      .trace         (rp_trace[point])
    );
  end

  // only the last point is observed, and the others drive zero
  assign obs_poison_valid = rp_poison_valid[NUM_PASSES-1];
  assign obs_poison_flow  = rp_poison_flow[NUM_PASSES-1];

  assign xbar_rel_valid = rel_valid[NUM_PASSES-2:0];
  assign xbar_rel_desc  = rel_desc[NUM_PASSES-2:0];
  assign rel_ready[NUM_PASSES-2:0] = xbar_rel_ready;

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------
  logic                 egress_free_valid;
  logic                 egress_free_ready;
  logic [HANDLE_W-1:0]  egress_free_handle;
  frame_word_t [NUM_PORTS-1:0] egress_tx_data;
  trace_event_t         egress_trace;

  sfc_egress u_egress (
    .clk              (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_rb_n         (rst_rb_n),
    .arr_valid        (rel_valid[NUM_PASSES-1]),
    .arr_ready        (rel_ready[NUM_PASSES-1]),
    .arr_desc         (rel_desc[NUM_PASSES-1]),
    .tag_rel_valid    (release_valid),
    .tag_rel_ready    (release_ready),
    .tag_rel_tag      (release_tag),
    .tag_rel_flow     (release_flow),
    .pb_rd_req_valid  (pb_rd_req_valid),
    .pb_rd_req_ready  (pb_rd_req_ready),
    .pb_rd_req_handle (pb_rd_req_handle),
    .pb_rd_req_length (pb_rd_req_length),
    .pb_rd_valid      (pb_rd_valid),
    .pb_rd_ready      (pb_rd_ready),
    .pb_rd_data       (pb_rd_data),
    .pb_rd_last       (pb_rd_last),
    .pb_rd_error      (pb_rd_error),
    .pb_free_valid    (egress_free_valid),
    .pb_free_ready    (egress_free_ready),
    .pb_free_handle   (egress_free_handle),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_data          (egress_tx_data),
    .port_up          (port_up),
    .rb_phase         (rb_phase),
    .rb_valid         (tgt_valid[WINDOW_EGRESS]),
    .rb_write         (tgt_write),
    .rb_addr          (tgt_addr),
    .rb_wdata         (tgt_wdata),
    .rb_ack           (egress_rb_ack),
    .rb_rdata         (egress_rb_rdata),
    .obs_down_freed   (obs_down_freed),
    .trace            (egress_trace)
  );

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_tx
    assign tx_data[port] = egress_tx_data[port];
  end

  // --------------------------------------------------------------------------
  // Observation ports
  // --------------------------------------------------------------------------
  // Flops that feed nothing in the core. The fields load only with a
  // release, so both cell views show the same values between releases.
  logic last_release;

  assign last_release = rel_valid[NUM_PASSES-1] && rel_ready[NUM_PASSES-1];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      obs_ingress_error       <= '0;
      obs_ingress_abort       <= '0;
      obs_release_valid       <= 1'b0;
      obs_release_flow        <= '0;
      obs_release_seq         <= '0;
      obs_release_tag         <= '0;
      obs_release_skip        <= 1'b0;
      obs_release_unordered   <= 1'b0;
      obs_release_egress_port <= 1'b0;
    end else begin
      obs_ingress_error <= count_error;
      obs_ingress_abort <= count_abort;
      obs_release_valid <= last_release;
      if (last_release) begin
        obs_release_flow        <= rel_desc[NUM_PASSES-1].flow;
        obs_release_seq         <= rel_desc[NUM_PASSES-1].seq;
        obs_release_tag         <= rel_desc[NUM_PASSES-1].tag;
        obs_release_skip        <= rel_desc[NUM_PASSES-1].skip;
        obs_release_unordered   <= rel_desc[NUM_PASSES-1].unordered;
        obs_release_egress_port <= rel_desc[NUM_PASSES-1].egress_port;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer free merge
  // --------------------------------------------------------------------------
  localparam int FREE_SOURCES = NUM_PORTS + 1 + NUM_PASSES + 1;

  logic [FREE_SOURCES-1:0]               free_request;
  logic [FREE_SOURCES-1:0]               free_grant;
  logic [FREE_SOURCES-1:0][HANDLE_W-1:0] free_source_handle;

  assign free_request = {egress_free_valid, rp_free_valid, flow_free_valid, ingress_free_valid};
  assign free_source_handle = {egress_free_handle, rp_free_handle, flow_free_handle,
                               ingress_free_handle};
  assign {egress_free_ready, rp_free_ready, flow_free_ready, ingress_free_ready} = free_grant;

  sfc_free_merge #(.SOURCES(FREE_SOURCES), .WIDTH(HANDLE_W)) u_free_merge (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .request   (free_request),
    .handle_in (free_source_handle),
    .out_ready (pb_free_ready),
    .grant     (free_grant),
    .out_valid (pb_free_valid),
    .out_handle(pb_free_handle)
  );

  // --------------------------------------------------------------------------
  // Readiness
  // --------------------------------------------------------------------------
  assign core_ready = flow_ready && (&rp_ready) && pb_ready;

  // Each ingress takes core_ready from its own flop, loaded with the next
  // state of every term but the SDRAM flags, which are flops themselves.
  // The copy equals core_ready in every cycle in which rst_core_n is high,
  // and the ingress ignores it otherwise.
  logic ready_next;

  assign ready_next = flow_ready_next && (&rp_ready_next) && pb_rebuilt_next &&
                      !sys_closing_next;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_ready
    logic ready_copy;

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        ready_copy <= 1'b0;
      else
        ready_copy <= ready_next;
    end

    assign ingress_ready[port] = ready_copy && pb_sdram_ok;

`ifdef SFC_ASSERT
    always_ff @(posedge clk_core) begin
      if (rst_core_n)
        assert (ingress_ready[port] == core_ready)
          else $error("core: ingress %0d ready copy %0b, core_ready %0b", port,
                      ingress_ready[port], core_ready);
    end
`endif
  end

  // --------------------------------------------------------------------------
  // Trace capture
  // --------------------------------------------------------------------------
  localparam int TRACE_SOURCES = 14;
  localparam logic [63:0] TRACE_UNITS = {8'h00, UNIT_GLOBAL,
                                         UNIT_MAC1, UNIT_MAC0, UNIT_EGRESS,
                                         UNIT_REORDER, UNIT_REORDER, UNIT_REORDER, UNIT_REORDER,
                                         UNIT_POOL, UNIT_POOL, UNIT_POOL, UNIT_POOL,
                                         UNIT_FLOW, UNIT_INGRESS};

  trace_event_t [TRACE_SOURCES-1:0] trace_events;

  assign trace_events = {check_trace, mac_trace, egress_trace, rp_trace, pool_trace, flow_trace,
                         ingress_trace};

  sfc_trace #(.NUM_SOURCES(TRACE_SOURCES), .SOURCE_UNIT(TRACE_UNITS)) u_trace (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .por_n    (por_n),
    .rb_phase (rb_phase),
    .rb_valid (tgt_valid[WINDOW_TRACE]),
    .rb_write (tgt_write),
    .rb_addr  (tgt_addr),
    .rb_wdata (tgt_wdata),
    .rb_ack   (trace_rb_ack),
    .rb_rdata (trace_rb_rdata),
    .events   (trace_events),
    .tr_valid   (tr_valid),
    .tr_ready   (tr_ready),
    .tr_data    (tr_data),
    .tr_restart (tr_restart)
  );

endmodule
