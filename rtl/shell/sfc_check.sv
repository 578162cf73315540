// ============================================================================
// sfc_check.sv
// At-speed order, ownership and conservation checkers
// ============================================================================

module sfc_check
  import sfc_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_core_n,
  input  logic                                rst_rb_n,
  input  logic                                por_n,

  // RESET_REQ write with the core bit, one rb_phase cycle
  input  logic                                core_reset_request,

  // CYCLE_LO and CYCLE_HI count of sfc_global
  input  logic [63:0]                         device_time,

  // register bus, global window offsets 0x100 to 0xFFF
  input  logic                                rb_phase,
  input  logic                                rb_valid,
  input  logic                                rb_write,
  input  logic [11:0]                         rb_addr,
  input  logic [31:0]                         rb_wdata,
  output logic                                rb_ack,
  output logic [31:0]                         rb_rdata,

  // sfc_core boundary, RX and TX FIFOs
  input  logic [NUM_PORTS-1:0]                rx_valid,
  input  logic [NUM_PORTS-1:0]                rx_ready,
  input  logic [NUM_PORTS-1:0]                rx_sof,
  input  logic [NUM_PORTS-1:0]                rx_flush,
  input  logic [NUM_PORTS-1:0]                tx_valid,
  input  logic [NUM_PORTS-1:0]                tx_ready,
  input  logic [NUM_PORTS-1:0]                tx_eof,
  input  logic [NUM_PORTS-1:0]                tx_err,

  // sfc_core boundary, packet-buffer handles
  input  logic [NUM_PORTS-1:0]                pb_alloc_valid,
  input  logic [NUM_PORTS-1:0]                pb_alloc_ready,
  input  logic [NUM_PORTS-1:0][HANDLE_W-1:0]  pb_alloc_handle,
  input  logic                                pb_free_valid,
  input  logic                                pb_free_ready,
  input  logic [HANDLE_W-1:0]                 pb_free_handle,

  // observation ports of sfc_core, ingress
  input  logic [NUM_PORTS-1:0]                obs_ingress_error,
  input  logic [NUM_PORTS-1:0]                obs_ingress_abort,

  // observation ports of sfc_core, flow table S3
  input  logic                                obs_tag_valid,
  input  logic [1:0]                          obs_tag_kind,
  input  logic [TAG_W-1:0]                    obs_tag,
  input  logic [FLOW_W-1:0]                   obs_tag_flow,
  input  logic [SEQ_W-1:0]                    obs_tag_seq,
  input  logic                                obs_tag_port,

  // observation ports of sfc_core, reorder point 3 to egress
  input  logic                                obs_release_valid,
  input  logic [FLOW_W-1:0]                   obs_release_flow,
  input  logic [SEQ_W-1:0]                    obs_release_seq,
  input  logic [TAG_W-1:0]                    obs_release_tag,
  input  logic                                obs_release_skip,
  input  logic                                obs_release_unordered,
  input  logic                                obs_release_egress_port,

  // observation ports of sfc_core, poison at reorder point 3
  input  logic                                obs_poison_valid,
  input  logic [FLOW_W-1:0]                   obs_poison_flow,

  // observation ports of sfc_core, egress
  input  logic [NUM_PORTS-1:0]                obs_down_freed,

  // RX first-word counts of mac_port, gray code on rxc p
  input  logic [NUM_PORTS-1:0][10:0]          rx_first_count_gray,

  // payload check, clk_core pulses
  input  logic [NUM_PORTS-1:0]                payload_mismatch_valid,
  input  logic [NUM_PORTS-1:0][HANDLE_W-1:0]  payload_mismatch_handle,
  input  logic [NUM_PORTS-1:0]                payload_store_error_valid,
  input  logic [NUM_PORTS-1:0][HANDLE_W-1:0]  payload_store_error_handle,

  // packet-buffer injection, INJECT.done and INJECT.handle
  input  logic                                inject_done,
  input  logic [HANDLE_W-1:0]                 inject_handle,

  // checker events into the trace capture of sfc_core
  output trace_event_t                        check_trace
);

  localparam int COUNTS  = 23;
  localparam int SOURCES = 8;

  // count indices, in register order from 0x200
  localparam int C_FRAMES_TAKEN   = 0;
  localparam int C_ERROR_DROPS    = 2;
  localparam int C_ABORT_DROPS    = 4;
  localparam int C_NO_FLOW_DROPS  = 6;
  localparam int C_DESCRIPTORS    = 10;
  localparam int C_RP3_RELEASES   = 11;
  localparam int C_RELEASED_SKIPS = 12;
  localparam int C_QUEUED         = 13;
  localparam int C_SENT           = 15;
  localparam int C_DOWN_FREED     = 17;
  localparam int C_READ_ERROR     = 19;
  localparam int C_UNORDERED      = 21;
  localparam int C_EXEMPT         = 22;

  localparam logic [11:0] ADDR_STATUS        = 12'h100;
  localparam logic [11:0] ADDR_CLEAR         = 12'h104;
  localparam logic [11:0] ADDR_TRACE_LOST    = 12'h108;
  localparam logic [11:0] ADDR_ORDER_UNCHK   = 12'h10C;
  localparam logic [11:0] ADDR_OWNER_UNCHK   = 12'h110;
  localparam logic [11:0] ADDR_TAGS_HELD     = 12'h114;
  localparam logic [11:0] ADDR_HANDLES_HELD  = 12'h118;
  localparam logic [11:0] ADDR_COUNT_HIGH    = 12'h11C;
  localparam logic [11:0] ADDR_PAY_VIOL0     = 12'h140;
  localparam logic [11:0] ADDR_PAY_RECORD0   = 12'h144;
  localparam logic [11:0] ADDR_PAY_TIME_LO   = 12'h148;
  localparam logic [11:0] ADDR_PAY_TIME_HI   = 12'h14C;
  localparam logic [11:0] ADDR_PAY_VIOL1     = 12'h150;
  localparam logic [11:0] ADDR_ORD_VIOL      = 12'h160;
  localparam logic [11:0] ADDR_ORD_RECORD0   = 12'h164;
  localparam logic [11:0] ADDR_ORD_RECORD1   = 12'h168;
  localparam logic [11:0] ADDR_ORD_RECORD2   = 12'h16C;
  localparam logic [11:0] ADDR_ORD_TIME_LO   = 12'h170;
  localparam logic [11:0] ADDR_ORD_TIME_HI   = 12'h174;
  localparam logic [11:0] ADDR_TAG_VIOL      = 12'h180;
  localparam logic [11:0] ADDR_TAG_RECORD0   = 12'h184;
  localparam logic [11:0] ADDR_TAG_RECORD1   = 12'h188;
  localparam logic [11:0] ADDR_TAG_TIME_LO   = 12'h18C;
  localparam logic [11:0] ADDR_TAG_TIME_HI   = 12'h190;
  localparam logic [11:0] ADDR_HDL_VIOL      = 12'h1A0;
  localparam logic [11:0] ADDR_HDL_RECORD0   = 12'h1A4;
  localparam logic [11:0] ADDR_HDL_TIME_LO   = 12'h1A8;
  localparam logic [11:0] ADDR_HDL_TIME_HI   = 12'h1AC;

  localparam logic [7:0] CODE_PAYLOAD     = 8'h80;
  localparam logic [7:0] CODE_STORE_ERROR = 8'h88;

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  logic        csr_rd;
  logic        csr_wr;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_done;
  logic [31:0] csr_rdata;

  rb_target u_rb_target (
    .clk       (clk_core),
    .rst_n     (rst_core_n && rst_rb_n),
    .rb_phase  (rb_phase),
    .rb_valid  (rb_valid),
    .rb_write  (rb_write),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (rb_ack),
    .rb_rdata  (rb_rdata),
    .csr_rd    (csr_rd),
    .csr_wr    (csr_wr),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_done  (csr_done),
    .csr_rdata (csr_rdata)
  );

  logic [3:0] status_clear;
  logic       counts_clear;

  assign status_clear = (csr_wr && csr_addr == ADDR_STATUS) ? csr_wdata[3:0] : 4'h0;
  assign counts_clear = csr_wr && (csr_addr == ADDR_CLEAR) && csr_wdata[0];

  // --------------------------------------------------------------------------
  // Device time of each observed event
  // --------------------------------------------------------------------------
  // time_lag[k] is the count of k cycles ago, for an event recorded k cycles
  // after the cycle it stands for.
  logic [4:1][63:0] time_lag;

  always_ff @(posedge clk_core) begin
    time_lag[1] <= device_time;
    for (int k = 2; k <= 4; k++)
      time_lag[k] <= time_lag[k - 1];
  end

  // --------------------------------------------------------------------------
  // Boundary events
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0] frame_taken;
  logic [NUM_PORTS-1:0] frame_sent;
  logic [NUM_PORTS-1:0] frame_read_error;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      frame_taken      <= '0;
      frame_sent       <= '0;
      frame_read_error <= '0;
    end else begin
      frame_taken      <= rx_valid & rx_ready & rx_sof;
      frame_sent       <= tx_valid & tx_ready & tx_eof & ~tx_err;
      frame_read_error <= tx_valid & tx_ready & tx_eof & tx_err;
    end
  end

  // --------------------------------------------------------------------------
  // Order check
  // --------------------------------------------------------------------------
  logic             unordered_step;
  logic             exempt_step;
  logic             order_unchecked_step;
  trace_event_t     order_violation;
  logic             order_violation_port;
  logic [SEQ_W-1:0] order_violation_expected;

  sfc_check_order u_order (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .release_valid       (obs_release_valid),
    .release_flow        (obs_release_flow),
    .release_seq         (obs_release_seq),
    .release_tag         (obs_release_tag),
    .release_unordered   (obs_release_unordered),
    .release_egress_port (obs_release_egress_port),
    .poison_valid        (obs_poison_valid),
    .poison_flow         (obs_poison_flow),
    .unordered_step      (unordered_step),
    .exempt_step         (exempt_step),
    .unchecked_step      (order_unchecked_step),
    .violation           (order_violation),
    .violation_port      (order_violation_port),
    .violation_expected  (order_violation_expected)
  );

  // --------------------------------------------------------------------------
  // Ownership check
  // --------------------------------------------------------------------------
  logic [2:0]                 owner_unchecked_steps;
  logic [9:0]                 tags_held;
  logic [NUM_PORTS-1:0][11:0] handles_held;
  trace_event_t               tag_violation;
  logic                       tag_violation_port;
  trace_event_t               free_violation;
  trace_event_t               alloc_violation;
  logic                       alloc_violation_late;

  sfc_check_owner u_owner (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .tag_valid            (obs_tag_valid),
    .tag_kind             (obs_tag_kind),
    .tag                  (obs_tag),
    .tag_flow             (obs_tag_flow),
    .tag_seq              (obs_tag_seq),
    .tag_port             (obs_tag_port),
    .alloc_valid          (pb_alloc_valid & pb_alloc_ready),
    .alloc_handle         (pb_alloc_handle),
    .free_valid           (pb_free_valid && pb_free_ready),
    .free_handle          (pb_free_handle),
    .unchecked_steps      (owner_unchecked_steps),
    .tags_held            (tags_held),
    .handles_held         (handles_held),
    .tag_violation        (tag_violation),
    .tag_violation_port   (tag_violation_port),
    .free_violation       (free_violation),
    .alloc_violation      (alloc_violation),
    .alloc_violation_late (alloc_violation_late)
  );

  // --------------------------------------------------------------------------
  // Conservation counts
  // --------------------------------------------------------------------------
  logic [COUNTS-1:0] count_step;
  logic [4:0]        count_index;
  logic [47:0]       count_value;

  always_comb begin
    count_step = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      count_step[C_FRAMES_TAKEN + port]  = frame_taken[port];
      count_step[C_ERROR_DROPS + port]   = obs_ingress_error[port];
      count_step[C_ABORT_DROPS + port]   = obs_ingress_abort[port];
      count_step[C_NO_FLOW_DROPS + port] = obs_tag_valid && obs_tag_kind == 2'd1 &&
                                           obs_tag_port == 1'(port);
      count_step[C_QUEUED + port]        = obs_release_valid && !obs_release_skip &&
                                           obs_release_egress_port == 1'(port);
      count_step[C_SENT + port]          = frame_sent[port];
      count_step[C_DOWN_FREED + port]    = obs_down_freed[port];
      count_step[C_READ_ERROR + port]    = frame_read_error[port];
    end
    count_step[C_DESCRIPTORS]    = obs_tag_valid && obs_tag_kind == 2'd0;
    count_step[C_RP3_RELEASES]   = obs_release_valid;
    count_step[C_RELEASED_SKIPS] = obs_release_valid && obs_release_skip;
    count_step[C_UNORDERED]      = unordered_step;
    count_step[C_EXEMPT]         = exempt_step;
  end

  assign count_index = csr_addr[6:2];

  sfc_check_counts #(.COUNTS(COUNTS)) u_counts (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .por_n               (por_n),
    .clear               (counts_clear),
    .frame_taken         (frame_taken),
    .rx_flush            (rx_flush),
    .rx_first_count_gray (rx_first_count_gray),
    .step                (count_step),
    .read_index          (count_index),
    .read_value          (count_value)
  );

  // A requested core reset sets the flag when it asserts, and only power-on
  // and CHECK_CLEAR clear it.
  logic reset_pending;
  logic counts_reset;

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n) begin
      reset_pending <= 1'b0;
      counts_reset  <= 1'b0;
    end else begin
      if (core_reset_request)
        reset_pending <= 1'b1;
      else if (!rst_core_n)
        reset_pending <= 1'b0;
      if (!rst_core_n && reset_pending)
        counts_reset <= 1'b1;
      else if (counts_clear)
        counts_reset <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Payload events
  // --------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]               mismatch;
  logic [NUM_PORTS-1:0][HANDLE_W-1:0] mismatch_handle;
  logic [NUM_PORTS-1:0]               store_error;
  logic [NUM_PORTS-1:0][HANDLE_W-1:0] store_error_handle;
  logic                               injected_done;
  logic [HANDLE_W-1:0]                injected_handle;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      mismatch    <= '0;
      store_error <= '0;
    end else begin
      mismatch    <= payload_mismatch_valid;
      store_error <= payload_store_error_valid;
    end
    mismatch_handle    <= payload_mismatch_handle;
    store_error_handle <= payload_store_error_handle;
    injected_done      <= inject_done;
    injected_handle    <= inject_handle;
  end

  // --------------------------------------------------------------------------
  // Violation status, counts and records
  // --------------------------------------------------------------------------
  // Only power-on and a write of 1 to the checker's status bit clear them.
  // The clear acts first, so a violation in its cycle is recorded after it.
  function automatic logic [31:0] saturate(input logic [31:0] value, input logic [2:0] step);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(step);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  logic [3:0]            status;
  logic [1:0][31:0]      payload_violations;
  logic [31:0]           order_violations;
  logic [31:0]           tag_violations;
  logic [31:0]           handle_violations;

  logic [7:0]            payload_code;
  logic [HANDLE_W-1:0]   payload_handle;
  logic                  payload_port;
  logic                  payload_mark;
  logic [63:0]           payload_time;

  logic [7:0]            order_code;
  logic [TAG_W-1:0]      order_tag;
  logic                  order_port;
  logic [SEQ_W-1:0]      order_seq;
  logic [FLOW_W-1:0]     order_flow;
  logic [SEQ_W-1:0]      order_expected;
  logic [63:0]           order_time;

  logic [7:0]            tag_code;
  logic [TAG_W-1:0]      tag_tag;
  logic                  tag_port;
  logic [SEQ_W-1:0]      tag_seq;
  logic [FLOW_W-1:0]     tag_flow;
  logic [63:0]           tag_time;

  logic [7:0]            handle_code;
  logic [HANDLE_W-1:0]   handle_handle;
  logic [63:0]           handle_time;

  logic [3:0]            status_kept;
  logic                  payload_first;
  logic [HANDLE_W-1:0]   payload_first_handle;
  trace_event_t          handle_first;
  logic                  handle_first_late;

  assign status_kept          = status & ~status_clear;
  assign payload_first        = mismatch[0] ? 1'b0 : 1'b1;
  assign payload_first_handle = mismatch[0] ? mismatch_handle[0] : mismatch_handle[1];
  assign handle_first         = free_violation.valid ? free_violation : alloc_violation;
  assign handle_first_late    = !free_violation.valid && alloc_violation_late;

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n) begin
      status             <= '0;
      payload_violations <= '0;
      order_violations   <= '0;
      tag_violations     <= '0;
      handle_violations  <= '0;
      payload_code       <= '0;
      payload_handle     <= '0;
      payload_port       <= 1'b0;
      payload_mark       <= 1'b0;
      payload_time       <= '0;
      order_code         <= '0;
      order_tag          <= '0;
      order_port         <= 1'b0;
      order_seq          <= '0;
      order_flow         <= '0;
      order_expected     <= '0;
      order_time         <= '0;
      tag_code           <= '0;
      tag_tag            <= '0;
      tag_port           <= 1'b0;
      tag_seq            <= '0;
      tag_flow           <= '0;
      tag_time           <= '0;
      handle_code        <= '0;
      handle_handle      <= '0;
      handle_time        <= '0;
    end else begin
      status <= status_kept | {free_violation.valid || alloc_violation.valid,
                               tag_violation.valid, order_violation.valid, |mismatch};

      // payload
      for (int port = 0; port < NUM_PORTS; port++)
        payload_violations[port] <= saturate(status_clear[0] ? 32'h0 : payload_violations[port],
                                             3'(mismatch[port]));
      if (status_clear[0]) begin
        payload_code   <= '0;
        payload_handle <= '0;
        payload_port   <= 1'b0;
        payload_mark   <= 1'b0;
        payload_time   <= '0;
      end
      if (|mismatch && !status_kept[0]) begin
        payload_code   <= CODE_PAYLOAD + 8'(payload_first);
        payload_handle <= payload_first_handle;
        payload_port   <= payload_first;
        payload_mark   <= injected_done && (injected_handle == payload_first_handle);
        payload_time   <= time_lag[1];
      end

      // order
      order_violations <= saturate(status_clear[1] ? 32'h0 : order_violations,
                                   3'(order_violation.valid));
      if (status_clear[1]) begin
        order_code     <= '0;
        order_tag      <= '0;
        order_port     <= 1'b0;
        order_seq      <= '0;
        order_flow     <= '0;
        order_expected <= '0;
        order_time     <= '0;
      end
      if (order_violation.valid && !status_kept[1]) begin
        order_code     <= order_violation.code;
        order_tag      <= order_violation.tag;
        order_port     <= order_violation_port;
        order_seq      <= order_violation.seq;
        order_flow     <= order_violation.flow;
        order_expected <= order_violation_expected;
        order_time     <= time_lag[4];
      end

      // tag map
      tag_violations <= saturate(status_clear[2] ? 32'h0 : tag_violations,
                                 3'(tag_violation.valid));
      if (status_clear[2]) begin
        tag_code <= '0;
        tag_tag  <= '0;
        tag_port <= 1'b0;
        tag_seq  <= '0;
        tag_flow <= '0;
        tag_time <= '0;
      end
      if (tag_violation.valid && !status_kept[2]) begin
        tag_code <= tag_violation.code;
        tag_tag  <= tag_violation.tag;
        tag_port <= tag_violation_port;
        tag_seq  <= tag_violation.seq;
        tag_flow <= tag_violation.flow;
        tag_time <= time_lag[2];
      end

      // handle map
      handle_violations <= saturate(status_clear[3] ? 32'h0 : handle_violations,
                                    3'(free_violation.valid) + 3'(alloc_violation.valid));
      if (status_clear[3]) begin
        handle_code   <= '0;
        handle_handle <= '0;
        handle_time   <= '0;
      end
      if (handle_first.valid && !status_kept[3]) begin
        handle_code   <= handle_first.code;
        handle_handle <= handle_first.seq[HANDLE_W-1:0];
        handle_time   <= handle_first_late ? time_lag[4] : time_lag[3];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unchecked and lost counts
  // --------------------------------------------------------------------------
  logic [31:0] order_unchecked;
  logic [31:0] owner_unchecked;
  logic [31:0] trace_lost;
  logic [3:0]  lost_now;

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n) begin
      order_unchecked <= '0;
      owner_unchecked <= '0;
      trace_lost      <= '0;
    end else begin
      order_unchecked <= saturate(counts_clear ? 32'h0 : order_unchecked, 3'(order_unchecked_step));
      owner_unchecked <= counts_clear ? 32'(owner_unchecked_steps) :
                         saturate(owner_unchecked, owner_unchecked_steps);
      trace_lost      <= counts_clear ? 32'(lost_now) :
                         (trace_lost > 32'hFFFF_FFFF - 32'(lost_now)) ? 32'hFFFF_FFFF :
                         trace_lost + 32'(lost_now);
    end
  end

  // --------------------------------------------------------------------------
  // Trace event queue
  // --------------------------------------------------------------------------
  // Events of one cycle enter in source order behind the events held, and the
  // oldest leaves in every cycle, so the queue takes four when it held at
  // most one.
  localparam int EVENT_W = $bits(trace_event_t) - 1;

  trace_event_t [SOURCES-1:0] source_event;
  logic [3:0][EVENT_W-1:0]    queue;
  logic [2:0]                 queue_count;
  logic [2:0]                 queue_left;
  logic [SOURCES-1:0][3:0]    rank;
  logic [3:0]                 queue_fill;
  logic [3:0][EVENT_W-1:0]    queue_next;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      source_event[port].valid     = mismatch[port];
      source_event[port].code      = CODE_PAYLOAD + 8'(port);
      source_event[port].flow      = '0;
      source_event[port].tag       = '0;
      source_event[port].seq       = SEQ_W'(mismatch_handle[port]);
      source_event[2 + port].valid = store_error[port];
      source_event[2 + port].code  = CODE_STORE_ERROR + 8'(port);
      source_event[2 + port].flow  = '0;
      source_event[2 + port].tag   = '0;
      source_event[2 + port].seq   = SEQ_W'(store_error_handle[port]);
    end
    source_event[4] = order_violation;
    source_event[5] = tag_violation;
    source_event[6] = free_violation;
    source_event[7] = alloc_violation;
  end

  assign queue_left = (queue_count == 3'd0) ? 3'd0 : queue_count - 3'd1;

  always_comb begin
    logic [3:0] position;
    position = 4'(queue_left);
    lost_now = '0;
    for (int source = 0; source < SOURCES; source++) begin
      rank[source] = position;
      if (source_event[source].valid) begin
        if (position >= 4'd4)
          lost_now = lost_now + 1'b1;
        else
          position = position + 1'b1;
      end
    end
    queue_fill = position;
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      queue_next[slot] = (slot < 3) ? queue[(slot < 3) ? slot + 1 : 0] : '0;
      if (3'(slot) >= queue_left) begin
        queue_next[slot] = '0;
        for (int source = 0; source < SOURCES; source++)
          if (source_event[source].valid && rank[source] == 4'(slot))
            queue_next[slot] = queue_next[slot] | source_event[source][EVENT_W-1:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_fill[2:0];
    end
    queue <= queue_next;
  end

  assign check_trace = {queue_count != 3'd0, queue[0]};

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  // A read selects in its issue cycle and answers in the next, so a count
  // and the COUNT_HIGH copy of it come from one cycle.
  logic        access_done;
  logic        count_read;
  logic [31:0] other_value;
  logic [15:0] count_high;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_done <= 1'b0;
      count_read  <= 1'b0;
    end else begin
      access_done <= csr_rd || csr_wr;
      count_read  <= csr_rd && csr_addr[11:7] == 5'b00100 && int'(csr_addr[6:2]) < COUNTS &&
                     csr_addr[1:0] == 2'b00;
    end
  end

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n)
      count_high <= '0;
    else if (access_done && count_read)
      count_high <= count_value[47:32];
  end

  always_ff @(posedge clk_core) begin
    case (csr_addr)
      ADDR_STATUS:       other_value <= {23'h0, counts_reset, 4'h0, status};
      ADDR_TRACE_LOST:   other_value <= trace_lost;
      ADDR_ORDER_UNCHK:  other_value <= order_unchecked;
      ADDR_OWNER_UNCHK:  other_value <= owner_unchecked;
      ADDR_TAGS_HELD:    other_value <= {22'h0, tags_held};
      ADDR_HANDLES_HELD: other_value <= {4'h0, handles_held[1], 4'h0, handles_held[0]};
      ADDR_COUNT_HIGH:   other_value <= {16'h0, count_high};
      ADDR_PAY_VIOL0:    other_value <= payload_violations[0];
      ADDR_PAY_RECORD0:  other_value <= {payload_code, 6'h0, payload_mark, payload_port,
                                         4'h0, payload_handle};
      ADDR_PAY_TIME_LO:  other_value <= payload_time[31:0];
      ADDR_PAY_TIME_HI:  other_value <= payload_time[63:32];
      ADDR_PAY_VIOL1:    other_value <= payload_violations[1];
      ADDR_ORD_VIOL:     other_value <= order_violations;
      ADDR_ORD_RECORD0:  other_value <= {order_code, 7'h0, order_port, 7'h0, order_tag};
      ADDR_ORD_RECORD1:  other_value <= {4'h0, order_flow, order_seq};
      ADDR_ORD_RECORD2:  other_value <= {16'h0, order_expected};
      ADDR_ORD_TIME_LO:  other_value <= order_time[31:0];
      ADDR_ORD_TIME_HI:  other_value <= order_time[63:32];
      ADDR_TAG_VIOL:     other_value <= tag_violations;
      ADDR_TAG_RECORD0:  other_value <= {tag_code, 7'h0, tag_port, 7'h0, tag_tag};
      ADDR_TAG_RECORD1:  other_value <= {4'h0, tag_flow, tag_seq};
      ADDR_TAG_TIME_LO:  other_value <= tag_time[31:0];
      ADDR_TAG_TIME_HI:  other_value <= tag_time[63:32];
      ADDR_HDL_VIOL:     other_value <= handle_violations;
      ADDR_HDL_RECORD0:  other_value <= {handle_code, 7'h0, handle_handle[HANDLE_W-1], 4'h0,
                                         handle_handle};
      ADDR_HDL_TIME_LO:  other_value <= handle_time[31:0];
      ADDR_HDL_TIME_HI:  other_value <= handle_time[63:32];
      default:           other_value <= '0;
    endcase
  end

  assign csr_done  = access_done;
  assign csr_rdata = count_read ? count_value[31:0] : other_value;

endmodule
