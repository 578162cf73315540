// ============================================================================
// tb_check.sv
// Checker block against a reference of its rules
// ============================================================================

`timescale 1ns/1ps

module tb_check;
  import sfc_pkg::*;

  // --------------------------------------------------------------------------
  // Register offsets
  // --------------------------------------------------------------------------
  localparam logic [11:0] CHECK_STATUS        = 12'h100;
  localparam logic [11:0] CHECK_CLEAR         = 12'h104;
  localparam logic [11:0] CHECK_TRACE_LOST    = 12'h108;
  localparam logic [11:0] ORDER_UNCHECKED     = 12'h10C;
  localparam logic [11:0] OWNER_UNCHECKED     = 12'h110;
  localparam logic [11:0] TAGS_HELD           = 12'h114;
  localparam logic [11:0] HANDLES_HELD        = 12'h118;
  localparam logic [11:0] COUNT_HIGH          = 12'h11C;
  localparam logic [11:0] PAYLOAD_VIOLATIONS0 = 12'h140;
  localparam logic [11:0] PAYLOAD_RECORD0     = 12'h144;
  localparam logic [11:0] PAYLOAD_TIME_LO     = 12'h148;
  localparam logic [11:0] PAYLOAD_TIME_HI     = 12'h14C;
  localparam logic [11:0] PAYLOAD_VIOLATIONS1 = 12'h150;
  localparam logic [11:0] ORDER_VIOLATIONS    = 12'h160;
  localparam logic [11:0] ORDER_RECORD0       = 12'h164;
  localparam logic [11:0] ORDER_RECORD1       = 12'h168;
  localparam logic [11:0] ORDER_RECORD2       = 12'h16C;
  localparam logic [11:0] ORDER_TIME_LO       = 12'h170;
  localparam logic [11:0] ORDER_TIME_HI       = 12'h174;
  localparam logic [11:0] TAG_VIOLATIONS      = 12'h180;
  localparam logic [11:0] TAG_RECORD0         = 12'h184;
  localparam logic [11:0] TAG_RECORD1         = 12'h188;
  localparam logic [11:0] TAG_TIME_LO         = 12'h18C;
  localparam logic [11:0] TAG_TIME_HI         = 12'h190;
  localparam logic [11:0] HANDLE_VIOLATIONS   = 12'h1A0;
  localparam logic [11:0] HANDLE_RECORD0      = 12'h1A4;
  localparam logic [11:0] HANDLE_TIME_LO      = 12'h1A8;
  localparam logic [11:0] HANDLE_TIME_HI      = 12'h1AC;
  localparam logic [11:0] FIRST_COUNT         = 12'h200;

  // count index, register at FIRST_COUNT + 4 x index
  localparam int FRAMES_TAKEN       = 0;
  localparam int ERROR_DROPS        = 2;
  localparam int ABORT_DROPS        = 4;
  localparam int NO_FLOW_DROPS      = 6;
  localparam int FLUSH_LOSSES       = 8;
  localparam int DESCRIPTORS_ISSUED = 10;
  localparam int RP3_RELEASES       = 11;
  localparam int RELEASED_SKIPS     = 12;
  localparam int PACKETS_QUEUED     = 13;
  localparam int FRAMES_SENT        = 15;
  localparam int DOWN_FREED         = 17;
  localparam int READ_ERROR_FRAMES  = 19;
  localparam int UNORDERED_RELEASES = 21;
  localparam int EXEMPT_RELEASES    = 22;
  localparam int COUNTS             = 23;

  localparam string COUNT_NAME [COUNTS] = '{
    "FRAMES_TAKEN0", "FRAMES_TAKEN1", "ERROR_DROPS0", "ERROR_DROPS1", "ABORT_DROPS0",
    "ABORT_DROPS1", "NO_FLOW_DROPS0", "NO_FLOW_DROPS1", "FLUSH_LOSSES0", "FLUSH_LOSSES1",
    "DESCRIPTORS_ISSUED", "RP3_RELEASES", "RELEASED_SKIPS", "PACKETS_QUEUED0",
    "PACKETS_QUEUED1", "FRAMES_SENT0", "FRAMES_SENT1", "DOWN_FREED0", "DOWN_FREED1",
    "READ_ERROR_FRAMES0", "READ_ERROR_FRAMES1", "UNORDERED_RELEASES", "EXEMPT_RELEASES"};

  // checkers, in the bit order of CHECK_STATUS
  localparam int PAYLOAD = 0;
  localparam int ORDER   = 1;
  localparam int TAG     = 2;
  localparam int HANDLE  = 3;

  // event codes
  localparam logic [7:0] CODE_PAYLOAD       = 8'h80;
  localparam logic [7:0] CODE_ORDER         = 8'h82;
  localparam logic [7:0] CODE_TAG_TAKEN     = 8'h84;
  localparam logic [7:0] CODE_TAG_RETURNED  = 8'h85;
  localparam logic [7:0] CODE_HANDLE_TAKEN  = 8'h86;
  localparam logic [7:0] CODE_HANDLE_FREED  = 8'h87;
  localparam logic [7:0] CODE_STORE_ERROR   = 8'h88;

  // clear windows after the release of a core reset (Specification, 12.3, 12.4)
  localparam int ORDER_SWEEP  = 4096;
  localparam int TAG_CLEAR    = 128;
  localparam int HANDLE_CLEAR = 1024;
  localparam int FREE_REBUILD = 2048;

  // --------------------------------------------------------------------------
  // Clocks, resets, results
  // --------------------------------------------------------------------------
  logic clk        = 1'b0;
  logic rxc        = 1'b0;
  logic por_n      = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rb_n   = 1'b0;
  always #10 clk = ~clk;
  always #4  rxc = ~rxc;

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // device time starts high so that both halves of every TIME pair move
  longint unsigned time_base = 64'h0000_00A6_FFFF_F000;

  int    passed     = 0;
  int    failed     = 0;
  int    fail_limit = 60;
  string case_name  = "power-on";
  int    case_fails = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      case_fails++;
      if (failed <= fail_limit)
        $display("FAIL %s, cycle %0d: %s", case_name, cycle, what);
    end
  endtask

  task automatic begin_case(input string name);
    case_name  = name;
    case_fails = 0;
    $display("- case %s", name);
  endtask

  // --------------------------------------------------------------------------
  // Inputs of one cycle
  // --------------------------------------------------------------------------
  typedef struct {
    logic [1:0]        ingress_error;
    logic [1:0]        ingress_abort;
    logic              tag_valid;
    logic [1:0]        tag_kind;
    logic [8:0]        tag;
    logic [11:0]       tag_flow;
    logic [15:0]       tag_seq;
    logic              tag_port;
    logic              release_valid;
    logic [11:0]       release_flow;
    logic [15:0]       release_seq;
    logic [8:0]        release_tag;
    logic              release_skip;
    logic              release_unordered;
    logic              release_port;
    logic              poison_valid;
    logic [11:0]       poison_flow;
    logic [1:0]        down_freed;
    logic [1:0]        rx_valid;
    logic [1:0]        rx_ready;
    logic [1:0]        rx_sof;
    logic [1:0]        rx_flush;
    logic [1:0]        tx_valid;
    logic [1:0]        tx_ready;
    logic [1:0]        tx_eof;
    logic [1:0]        tx_err;
    logic [1:0]        alloc_valid;
    logic [1:0]        alloc_ready;
    logic [11:0]       alloc_handle [2];
    logic              free_valid;
    logic              free_ready;
    logic [11:0]       free_handle;
    logic [1:0]        mismatch_valid;
    logic [11:0]       mismatch_handle [2];
    logic [1:0]        store_error_valid;
    logic [11:0]       store_error_handle [2];
    logic              reset_request;
  } inputs_t;

  inputs_t nx;
  inputs_t now;

  function automatic inputs_t idle_inputs();
    inputs_t v;
    v = '{default: '0};
    v.rx_ready    = 2'b11;
    v.tx_ready    = 2'b11;
    v.alloc_ready = 2'b11;
    v.free_ready  = 1'b1;
    return v;
  endfunction

  // --------------------------------------------------------------------------
  // Signals of the device under test
  // --------------------------------------------------------------------------
  logic [1:0]              obs_ingress_error;
  logic [1:0]              obs_ingress_abort;
  logic                    obs_tag_valid;
  logic [1:0]              obs_tag_kind;
  logic [TAG_W-1:0]        obs_tag;
  logic [FLOW_W-1:0]       obs_tag_flow;
  logic [SEQ_W-1:0]        obs_tag_seq;
  logic                    obs_tag_port;
  logic                    obs_release_valid;
  logic [FLOW_W-1:0]       obs_release_flow;
  logic [SEQ_W-1:0]        obs_release_seq;
  logic [TAG_W-1:0]        obs_release_tag;
  logic                    obs_release_skip;
  logic                    obs_release_unordered;
  logic                    obs_release_egress_port;
  logic                    obs_poison_valid;
  logic [FLOW_W-1:0]       obs_poison_flow;
  logic [1:0]              obs_down_freed;
  logic [1:0]              rx_valid;
  logic [1:0]              rx_ready;
  logic [1:0]              rx_sof;
  logic [1:0]              rx_flush;
  logic [1:0]              tx_valid;
  logic [1:0]              tx_ready;
  logic [1:0]              tx_eof;
  logic [1:0]              tx_err;
  logic [1:0]              pb_alloc_valid;
  logic [1:0]              pb_alloc_ready;
  logic [1:0][11:0]        pb_alloc_handle;
  logic                    pb_free_valid;
  logic                    pb_free_ready;
  logic [11:0]             pb_free_handle;
  logic [1:0]              payload_mismatch_valid;
  logic [1:0][11:0]        payload_mismatch_handle;
  logic [1:0]              payload_store_error_valid;
  logic [1:0][11:0]        payload_store_error_handle;
  logic                    inject_done   = 1'b0;
  logic [11:0]             inject_handle = '0;
  logic [63:0]             device_time;
  logic [1:0][10:0]        rx_first_count_gray = '0;
  logic                    core_reset_request;
  trace_event_t            check_trace;

  logic                    rb_clk;
  logic                    rb_enable;
  logic                    rb_phase;
  logic                    rb_valid = 1'b0;
  logic                    rb_write = 1'b0;
  logic [11:0]             rb_addr  = '0;
  logic [31:0]             rb_wdata = '0;
  logic                    rb_ack;
  logic [31:0]             rb_rdata;

  assign device_time = time_base + 64'(cycle);

  always_comb begin
    obs_ingress_error          = now.ingress_error;
    obs_ingress_abort          = now.ingress_abort;
    obs_tag_valid              = now.tag_valid;
    obs_tag_kind               = now.tag_kind;
    obs_tag                    = now.tag;
    obs_tag_flow               = now.tag_flow;
    obs_tag_seq                = now.tag_seq;
    obs_tag_port               = now.tag_port;
    obs_release_valid          = now.release_valid;
    obs_release_flow           = now.release_flow;
    obs_release_seq            = now.release_seq;
    obs_release_tag            = now.release_tag;
    obs_release_skip           = now.release_skip;
    obs_release_unordered      = now.release_unordered;
    obs_release_egress_port    = now.release_port;
    obs_poison_valid           = now.poison_valid;
    obs_poison_flow            = now.poison_flow;
    obs_down_freed             = now.down_freed;
    rx_valid                   = now.rx_valid;
    rx_ready                   = now.rx_ready;
    rx_sof                     = now.rx_sof;
    rx_flush                   = now.rx_flush;
    tx_valid                   = now.tx_valid;
    tx_ready                   = now.tx_ready;
    tx_eof                     = now.tx_eof;
    tx_err                     = now.tx_err;
    pb_alloc_valid             = now.alloc_valid;
    pb_alloc_ready             = now.alloc_ready;
    pb_alloc_handle[0]         = now.alloc_handle[0];
    pb_alloc_handle[1]         = now.alloc_handle[1];
    pb_free_valid              = now.free_valid;
    pb_free_ready              = now.free_ready;
    pb_free_handle             = now.free_handle;
    payload_mismatch_valid     = now.mismatch_valid;
    payload_mismatch_handle[0] = now.mismatch_handle[0];
    payload_mismatch_handle[1] = now.mismatch_handle[1];
    payload_store_error_valid     = now.store_error_valid;
    payload_store_error_handle[0] = now.store_error_handle[0];
    payload_store_error_handle[1] = now.store_error_handle[1];
    core_reset_request         = now.reset_request;
  end

  cell_clock_div2 u_div (
    .clk        (clk),
    .rst_n      (por_n),
    .div_clk    (rb_clk),
    .div_enable (rb_enable),
    .div_phase  (rb_phase)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  sfc_check u_dut (
    .clk_core                   (clk),
    .rst_core_n                 (rst_core_n),
    .rst_rb_n                   (rst_rb_n),
    .por_n                      (por_n),
    .core_reset_request         (core_reset_request),
    .device_time                (device_time),
    .rb_phase                   (rb_phase),
    .rb_valid                   (rb_valid),
    .rb_write                   (rb_write),
    .rb_addr                    (rb_addr),
    .rb_wdata                   (rb_wdata),
    .rb_ack                     (rb_ack),
    .rb_rdata                   (rb_rdata),
    .rx_valid                   (rx_valid),
    .rx_ready                   (rx_ready),
    .rx_sof                     (rx_sof),
    .rx_flush                   (rx_flush),
    .tx_valid                   (tx_valid),
    .tx_ready                   (tx_ready),
    .tx_eof                     (tx_eof),
    .tx_err                     (tx_err),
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
    .rx_first_count_gray        (rx_first_count_gray),
    .payload_mismatch_valid     (payload_mismatch_valid),
    .payload_mismatch_handle    (payload_mismatch_handle),
    .payload_store_error_valid  (payload_store_error_valid),
    .payload_store_error_handle (payload_store_error_handle),
    .inject_done                (inject_done),
    .inject_handle              (inject_handle),
    .check_trace                (check_trace)
  );

  // --------------------------------------------------------------------------
  // RX first-word counts
  // --------------------------------------------------------------------------
  // The MAC side writes a first word at most once in seven rxc cycles. The
  // bench asks for words through mac_asked and the gray count follows.
  int mac_asked   [2] = '{0, 0};
  int mac_written [2] = '{0, 0};
  int rxc_spacing [2] = '{0, 0};

  always @(posedge rxc) begin
    for (int p = 0; p < 2; p++) begin
      if (rxc_spacing[p] > 0)
        rxc_spacing[p]--;
      else if (mac_written[p] != mac_asked[p]) begin
        mac_written[p]++;
        rx_first_count_gray[p] <= 11'(mac_written[p]) ^ (11'(mac_written[p]) >> 1);
        rxc_spacing[p] = 6;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference model state
  // --------------------------------------------------------------------------
  typedef struct {
    logic [7:0]  code;
    logic        port;
    logic [11:0] id;
    logic [11:0] flow;
    logic [15:0] seq;
    logic [15:0] expected;
    logic        mark;
    longint unsigned at;
  } record_t;

  typedef struct {
    logic [7:0]  code;
    logic [11:0] flow;
    logic [8:0]  tag;
    logic [15:0] seq;
  } event_t;

  longint unsigned  count_model [COUNTS];
  bit               status_model [4];
  longint unsigned  violations_model [5];   // payload 0, payload 1, order, tag, handle
  record_t          record_model [4];
  longint unsigned  order_unchecked_model;
  longint unsigned  owner_unchecked_model;
  longint unsigned  trace_lost_model;
  bit               counts_reset_model;
  logic [15:0]      count_high_model;

  logic [15:0]      expected_seq [NUM_FLOWS];
  bit               exempt       [NUM_FLOWS];
  bit               parity_bad   [NUM_FLOWS];
  bit               tag_map      [NUM_TAGS];
  bit               handle_map   [NUM_HANDLES];
  logic [10:0]      taken_count  [2];
  bit               flush_seen   [2];

  longint           release_cycle = -1_000_000;
  bit               reset_armed   = 1'b0;
  bit               in_reset      = 1'b1;
  bit               loss_expected = 1'b0;

  // order outcomes act three cycles after their observation (z + 4)
  typedef struct {
    longint       due;
    int           rule;
    logic [11:0]  flow;
    logic [15:0]  seq;
    logic [8:0]   tag;
    logic         port;
    logic [15:0]  expected;
    longint unsigned at;
  } order_outcome_t;

  order_outcome_t order_pending [$];

  // trace events by class: payload, store error, order, tag, handle
  event_t trace_expected [$];
  event_t trace_seen     [$];
  longint trace_seen_at  [$];
  longint unsigned signature = 64'hCBF2_9CE4_8422_2325;

  function automatic int trace_class(input logic [7:0] code);
    if (code == 8'h80 || code == 8'h81) return 0;
    if (code == 8'h88 || code == 8'h89) return 1;
    if (code == CODE_ORDER)             return 2;
    if (code == CODE_TAG_TAKEN || code == CODE_TAG_RETURNED) return 3;
    return 4;
  endfunction

  function automatic longint unsigned saturate_step(input longint unsigned value,
                                                    input int step);
    longint unsigned next;
    next = value + longint'(step);
    return (next > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : next;
  endfunction

  function automatic void count_step(input int index, input longint unsigned step = 1);
    count_model[index] = (count_model[index] + step) & 48'hFFFF_FFFF_FFFF;
  endfunction

  function automatic void clear_counts();
    for (int i = 0; i < COUNTS; i++)
      count_model[i] = 0;
  endfunction

  function automatic void clear_checker(input int which);
    status_model[which] = 0;
    record_model[which] = '{default: '0};
    case (which)
      PAYLOAD: begin violations_model[0] = 0; violations_model[1] = 0; end
      ORDER:   violations_model[2] = 0;
      TAG:     violations_model[3] = 0;
      HANDLE:  violations_model[4] = 0;
      default: ;
    endcase
  endfunction

  function automatic void model_power_on();
    clear_counts();
    for (int k = 0; k < 4; k++)
      clear_checker(k);
    order_unchecked_model = 0;
    owner_unchecked_model = 0;
    trace_lost_model      = 0;
    counts_reset_model    = 0;
    count_high_model      = 0;
    trace_expected.delete();
  endfunction

  // one violation: step, record when the bit was clear, queue the event
  function automatic void violation(input int which, input int counter, input int step,
                                    input record_t record, input event_t traced);
    violations_model[counter] = saturate_step(violations_model[counter], step);
    if (!status_model[which]) begin
      status_model[which] = 1;
      record_model[which] = record;
    end
    if (!loss_expected)
      trace_expected.push_back(traced);
  endfunction

  function automatic void model_reset_cycle();
    clear_counts();
    order_pending.delete();
    for (int f = 0; f < NUM_FLOWS; f++) begin
      expected_seq[f] = 0;
      exempt[f]       = 0;
      parity_bad[f]   = 0;
    end
    for (int t = 0; t < NUM_TAGS; t++)
      tag_map[t] = 0;
    for (int h = 0; h < NUM_HANDLES; h++)
      handle_map[h] = 0;
    for (int p = 0; p < 2; p++) begin
      taken_count[p] = 11'(mac_written[p]);
      flush_seen[p]  = 0;
    end
    if (reset_armed)
      counts_reset_model = 1;
  endfunction

  // --------------------------------------------------------------------------
  // Bus writes as the target takes them
  // --------------------------------------------------------------------------
  // rb_target takes an access in an rb_phase cycle and strobes the unit in the
  // next cycle. A valid already high in the last cycle of the target's reset
  // is never taken.
  bit          access_open  = 0;
  bit          access_stale = 0;
  longint      access_act   = -1;
  bit          access_write;
  logic [11:0] access_addr;
  logic [31:0] access_data;

  function automatic void bus_act(input bit is_write, input logic [11:0] addr,
                                  input logic [31:0] data);
    if (is_write) begin
      if (addr == CHECK_STATUS)
        for (int k = 0; k < 4; k++)
          if (data[k]) clear_checker(k);
      if (addr == CHECK_CLEAR && data[0]) begin
        clear_counts();
        counts_reset_model    = 0;
        order_unchecked_model = 0;
        owner_unchecked_model = 0;
        trace_lost_model      = 0;
      end
    end else if (addr >= FIRST_COUNT && addr < FIRST_COUNT + 12'(4 * COUNTS)) begin
      count_high_model = count_model[(addr - FIRST_COUNT) / 4][47:32];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference model, one clk_core cycle
  // --------------------------------------------------------------------------
  function automatic void model_order_due(input longint n);
    while (order_pending.size() != 0 && order_pending[0].due <= n) begin
      order_outcome_t o;
      record_t        r;
      event_t         e;
      o = order_pending.pop_front();
      case (o.rule)
        1, 4: order_unchecked_model = saturate_step(order_unchecked_model, 1);
        2:    count_step(UNORDERED_RELEASES);
        3:    count_step(EXEMPT_RELEASES);
        6: begin
          r = '{code: CODE_ORDER, port: o.port, id: 12'(o.tag), flow: o.flow, seq: o.seq,
                expected: o.expected, mark: 0, at: o.at};
          e = '{code: CODE_ORDER, flow: o.flow, tag: o.tag, seq: o.seq};
          violation(ORDER, 2, 1, r, e);
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void model_release(input longint n, input longint unsigned at);
    order_outcome_t o;
    logic [11:0]    f;
    f = now.release_flow;
    count_step(RP3_RELEASES);
    if (now.release_skip)
      count_step(RELEASED_SKIPS);
    else
      count_step(PACKETS_QUEUED + int'(now.release_port));

    o = '{due: n + 3, rule: 5, flow: f, seq: now.release_seq, tag: now.release_tag,
          port: now.release_port, expected: expected_seq[f], at: at - 1};
    if (n < release_cycle + ORDER_SWEEP) begin
      o.rule = 1;
    end else if (now.release_unordered) begin
      o.rule = 2;
    end else if (exempt[f]) begin
      o.rule = 3;
    end else if (parity_bad[f]) begin
      o.rule          = 4;
      parity_bad[f]   = 0;
      expected_seq[f] = now.release_seq + 16'd1;
    end else begin
      o.rule          = (now.release_seq == expected_seq[f]) ? 5 : 6;
      expected_seq[f] = now.release_seq + 16'd1;
    end
    order_pending.push_back(o);
  endfunction

  function automatic void model_tag(input longint n, input longint unsigned at);
    record_t r;
    event_t  e;
    logic [8:0] t;
    bit      bad;
    t = now.tag;
    if (n < release_cycle + TAG_CLEAR) begin
      owner_unchecked_model = saturate_step(owner_unchecked_model, 1);
      return;
    end
    case (now.tag_kind)
      2'd0, 2'd1: bad = tag_map[t];
      default:    bad = !tag_map[t];
    endcase
    if (bad) begin
      r = '{code: (now.tag_kind == 2'd2) ? CODE_TAG_RETURNED : CODE_TAG_TAKEN,
            port: (now.tag_kind == 2'd2) ? 1'b0 : now.tag_port, id: 12'(t),
            flow: now.tag_flow, seq: (now.tag_kind == 2'd0) ? now.tag_seq : 16'h0,
            expected: 0, mark: 0, at: at - 1};
      e = '{code: r.code, flow: r.flow, tag: t, seq: r.seq};
      violation(TAG, 3, 1, r, e);
    end
    if (now.tag_kind == 2'd0)
      tag_map[t] = 1;
    else if (now.tag_kind == 2'd2)
      tag_map[t] = 0;
  endfunction

  // held device-1 allocation, taken one cycle late in the allocation stream
  bit          held_alloc = 0;
  logic [11:0] held_handle;
  longint unsigned held_at;
  int          handle_steps;
  record_t     handle_first;
  bit          handle_first_set;

  function automatic void handle_event(input bit is_free, input logic [11:0] h,
                                       input longint unsigned at);
    record_t r;
    event_t  e;
    bit      bad;
    bad = is_free ? !handle_map[h] : handle_map[h];
    if (bad) begin
      r = '{code: is_free ? CODE_HANDLE_FREED : CODE_HANDLE_TAKEN, port: h[11], id: h,
            flow: 0, seq: 0, expected: 0, mark: 0, at: at};
      e = '{code: r.code, flow: 0, tag: 0, seq: 16'(h)};
      violation(HANDLE, 4, 1, r, e);
    end
    handle_map[h] = !is_free;
  endfunction

  function automatic void model_handles(input longint n, input longint unsigned at);
    bit clearing;
    bit free_now;
    bit alloc0;
    bit alloc1;
    clearing = n < release_cycle + HANDLE_CLEAR;
    free_now = now.free_valid && now.free_ready;
    alloc0   = now.alloc_valid[0] && now.alloc_ready[0];
    alloc1   = now.alloc_valid[1] && now.alloc_ready[1];

    if (clearing) begin
      owner_unchecked_model = saturate_step(owner_unchecked_model,
                                            int'(free_now) + int'(alloc0) + int'(alloc1));
      held_alloc = 0;
      return;
    end

    // a held allocation is older than every event of this cycle
    if (held_alloc) begin
      handle_event(0, held_handle, held_at);
      held_alloc = 0;
    end
    if (free_now)
      handle_event(1, now.free_handle, at);
    if (alloc0)
      handle_event(0, now.alloc_handle[0], at);
    if (alloc1) begin
      if (alloc0) begin
        held_alloc  = 1;
        held_handle = now.alloc_handle[1];
        held_at     = at;
      end else begin
        handle_event(0, now.alloc_handle[1], at);
      end
    end
  endfunction

  function automatic void model_payload(input longint unsigned at);
    record_t r;
    event_t  e;
    for (int q = 0; q < 2; q++)
      if (now.mismatch_valid[q]) begin
        r = '{code: CODE_PAYLOAD + 8'(q), port: 1'(q), id: now.mismatch_handle[q], flow: 0,
              seq: 0, expected: 0,
              mark: inject_done && inject_handle == now.mismatch_handle[q], at: at};
        e = '{code: r.code, flow: 0, tag: 0, seq: 16'(now.mismatch_handle[q])};
        violation(PAYLOAD, q, 1, r, e);
      end
    for (int q = 0; q < 2; q++)
      if (now.store_error_valid[q] && !loss_expected)
        trace_expected.push_back('{code: CODE_STORE_ERROR + 8'(q), flow: 0, tag: 0,
                                      seq: 16'(now.store_error_handle[q])});
  endfunction

  function automatic void model_cycle();
    longint          n;
    longint unsigned at;
    n  = cycle;
    at = time_base + 64'(n);

    if (!por_n) begin
      model_power_on();
      model_reset_cycle();
      counts_reset_model = 0;
      in_reset           = 1;
      return;
    end

    if (access_act == n) begin
      bus_act(access_write, access_addr, access_data);
      access_act = -1;
    end
    model_order_due(n);

    if (!rst_core_n) begin
      model_reset_cycle();
      in_reset = 1;
      return;
    end
    if (in_reset) begin
      in_reset      = 0;
      reset_armed   = 0;
      release_cycle = n;
    end
    if (core_reset_request && rb_phase)
      reset_armed = 1;

    // counts
    for (int p = 0; p < 2; p++) begin
      if (now.rx_valid[p] && now.rx_ready[p] && now.rx_sof[p]) begin
        count_step(FRAMES_TAKEN + p);
        taken_count[p]++;
      end
      if (now.ingress_error[p]) count_step(ERROR_DROPS + p);
      if (now.ingress_abort[p]) count_step(ABORT_DROPS + p);
      if (now.down_freed[p])    count_step(DOWN_FREED + p);
      if (now.tx_valid[p] && now.tx_ready[p] && now.tx_eof[p])
        count_step((now.tx_err[p] ? READ_ERROR_FRAMES : FRAMES_SENT) + p);
      if (now.rx_flush[p]) begin
        flush_seen[p] = 1;
      end else if (flush_seen[p]) begin
        logic [10:0] lost;
        lost           = 11'(mac_written[p]) - taken_count[p];
        flush_seen[p]  = 0;
        count_step(FLUSH_LOSSES + p, longint'(lost));
        taken_count[p] = 11'(mac_written[p]);
      end
    end
    if (now.tag_valid) begin
      if (now.tag_kind == 2'd0) count_step(DESCRIPTORS_ISSUED);
      if (now.tag_kind == 2'd1) count_step(NO_FLOW_DROPS + int'(now.tag_port));
    end

    if (now.poison_valid)
      exempt[now.poison_flow] = 1;
    if (now.release_valid)
      model_release(n, at);
    if (now.tag_valid)
      model_tag(n, at);
    model_handles(n, at);
    model_payload(at);
  endfunction

  // the model runs at the edge that ends the cycle, before the flops update
  always @(posedge clk) begin
    // the target of sfc_check, to know the cycle in which a write acts
    if (!por_n || !rst_core_n || !rst_rb_n) begin
      access_stale = rb_valid;
      access_open  = 0;
    end else begin
      if (rb_phase && !rb_valid)
        access_stale = 0;
      if (!rb_valid)
        access_open = 0;
      else if (rb_phase && !access_open && !access_stale) begin
        access_open  = 1;
        access_act   = cycle + 1;
        access_write = rb_write;
        access_addr  = rb_addr;
        access_data  = rb_wdata;
      end
    end

    model_cycle();

    if (check_trace.valid) begin
      event_t e;
      e = '{code: check_trace.code, flow: check_trace.flow, tag: check_trace.tag,
            seq: check_trace.seq};
      trace_seen.push_back(e);
      trace_seen_at.push_back(cycle);
      signature = (signature ^ {cycle[23:0], check_trace.code, check_trace.flow,
                                check_trace.tag, check_trace.seq[10:0]}) * 64'h0000_0100_0000_01B3;
    end
  end

  // --------------------------------------------------------------------------
  // Traffic of a whole sequencer
  // --------------------------------------------------------------------------
  // Frames run from the MAC write of their first word through the ingress,
  // S3 of the flow table, reorder point 3 and the egress to the free of their
  // handle and the release of their tag, with the spacing rules of the
  // boundary: one S3 request and one free a cycle, releases five cycles
  // apart, one allocation in two cycles a device.
  localparam int TRAFFIC_FLOWS = 48;
  localparam int FLOW_BASE     = 12'h800;

  typedef struct {
    int kind;       // 0 frame record, 2 tag release
    int tag;
    int flow;
    int handle;
    bit port;
  } request_t;

  typedef struct {
    int     flow;
    int     seq;
    int     tag;
    int     handle;
    longint ready_at;
  } packet_t;

  typedef struct {
    int     handle;
    int     tag;
    int     flow;
    int     port;
    int     outcome;    // 0 sent, 1 down, 2 read error, 3 skip
    longint due;
  } job_t;

  int       free_tags       [$];
  int       free_handles0   [$];
  int       free_handles1   [$];
  int       prefetched      [2];
  longint   last_alloc      [2];
  longint   allocs_from;
  longint   takes_from;
  int       fifo_frames     [2];
  int       frame_left      [2];
  int       frame_handle    [2];
  int       frame_outcome   [2];
  int       frame_flow      [2];
  int       mac_gap         [2];
  int       flush_left      [2];
  request_t requests        [$];
  packet_t  in_flight       [$];
  int       next_seq        [TRAFFIC_FLOWS];
  bit       flow_valid      [TRAFFIC_FLOWS];
  bit       flow_unordered  [TRAFFIC_FLOWS];
  bit       flow_poisoned   [TRAFFIC_FLOWS];
  bit       flow_port       [TRAFFIC_FLOWS];
  job_t     jobs            [$];
  int       frees           [$];
  longint   next_release;
  int       unfreed         [2];
  bit       sources_on;
  int       frame_percent;

  // Elements of an unpacked array of queues are lost in this simulator, so
  // each device's free list is a queue of its own.
  function automatic int free_count(input int device);
    return device ? free_handles1.size() : free_handles0.size();
  endfunction

  function automatic int free_head(input int device);
    return device ? free_handles1[0] : free_handles0[0];
  endfunction

  function automatic int free_pop(input int device);
    return device ? free_handles1.pop_front() : free_handles0.pop_front();
  endfunction

  function automatic void free_push(input int handle);
    if (handle >= 2048)
      free_handles1.push_back(handle);
    else
      free_handles0.push_back(handle);
  endfunction

  function automatic int roll(input int range);
    return $urandom_range(range - 1, 0);
  endfunction

  // the state of a device just after a core reset
  task automatic traffic_restart();
    free_tags.delete();
    for (int t = 0; t < NUM_TAGS; t++)
      free_tags.push_back(t);
    for (int d = 0; d < 2; d++) begin
      if (d == 0) free_handles0.delete();
      else        free_handles1.delete();
      for (int h = 0; h < 2048; h++)
        free_push(d * 2048 + h);
      prefetched[d]    = -1;
      last_alloc[d]    = -10;
      fifo_frames[d]   = 0;
      frame_left[d]    = 0;
      mac_gap[d]       = 0;
      flush_left[d]    = 0;
      unfreed[d]       = 0;
    end
    requests.delete();
    in_flight.delete();
    jobs.delete();
    frees.delete();
    for (int f = 0; f < TRAFFIC_FLOWS; f++) begin
      next_seq[f]       = 0;
      flow_valid[f]     = (f % 8) != 7;
      flow_unordered[f] = (f % 8) == 5;
      flow_poisoned[f]  = 0;
      flow_port[f]      = 1'(f % 3 == 1);
    end
    allocs_from  = release_cycle + FREE_REBUILD;
    takes_from   = release_cycle + ORDER_SWEEP + 8;
    next_release = 0;
  endtask

  function automatic bit traffic_idle();
    if (requests.size() != 0 || jobs.size() != 0 || frees.size() != 0) return 0;
    for (int p = 0; p < 2; p++)
      if (fifo_frames[p] != 0 || frame_left[p] != 0 || prefetched[p] < 0) return 0;
    return in_flight.size() == 0;
  endfunction

  task automatic start_flush(input int port, input int cycles);
    flush_left[port] = cycles;
  endtask

  task automatic traffic_step();
    longint n;
    n = cycle;

    for (int p = 0; p < 2; p++) begin
      // RX FIFO flush: the frames waiting are lost, the one being read aborts
      if (flush_left[p] > 0) begin
        nx.rx_flush[p] = 1;
        flush_left[p]--;
        // no first word is written within 30 rxc cycles of the RX release
        mac_gap[p] = 40;
        fifo_frames[p] = 0;
        if (frame_left[p] > 0) begin
          frame_left[p]          = 0;
          nx.ingress_abort[p]    = 1;
          frees.push_back(frame_handle[p]);
        end
        continue;
      end

      // first words written by the MAC
      if (mac_gap[p] > 0)
        mac_gap[p]--;
      else if (sources_on && n >= takes_from - 200 && fifo_frames[p] < 40 &&
               roll(100) < frame_percent) begin
        mac_asked[p]++;
        fifo_frames[p]++;
        mac_gap[p] = 4;
      end

      // ingress: the rest of a frame, then its outcome
      if (frame_left[p] > 0) begin
        nx.rx_valid[p] = 1;
        frame_left[p]--;
        if (frame_left[p] == 0) begin
          if (frame_outcome[p] == 1) begin
            nx.ingress_error[p] = 1;
            frees.push_back(frame_handle[p]);
          end else begin
            requests.push_back('{kind: 0, tag: 0, flow: frame_flow[p], handle: frame_handle[p],
                                 port: 1'(p)});
          end
        end
      end else if (fifo_frames[p] > 0 && prefetched[p] >= 0 && n >= takes_from &&
                   requests.size() < 8) begin
        nx.rx_valid[p] = 1;
        nx.rx_sof[p]   = 1;
        if (roll(10) == 0) begin
          nx.rx_ready[p] = 0;
        end else begin
          fifo_frames[p]--;
          frame_handle[p]  = prefetched[p];
          prefetched[p]    = -1;
          frame_left[p]    = 2 + roll(10);
          frame_outcome[p] = (roll(20) == 0) ? 1 : 0;
          frame_flow[p]    = roll(TRAFFIC_FLOWS);
        end
      end

      // prefetch of the next handle
      if (prefetched[p] < 0 && n >= allocs_from && n - last_alloc[p] >= 2 &&
          free_count(p) != 0) begin
        nx.alloc_valid[p]  = 1;
        nx.alloc_handle[p] = 12'(free_head(p));
        if (roll(8) == 0) begin
          nx.alloc_ready[p] = 0;
        end else begin
          prefetched[p] = free_pop(p);
          last_alloc[p] = n;
        end
      end
    end

    // S3 of the flow table, one request a cycle. A record without a free tag
    // is passed over, so that tag releases keep their turn.
    if (requests.size() != 0) begin
      request_t r;
      if (free_tags.size() == 0)
        foreach (requests[i])
          if (requests[i].kind == 2) begin
            r = requests[i];
            requests.delete(i);
            requests.push_front(r);
            break;
          end
      r = requests[0];
      if (r.kind == 2) begin
        tag_now(2, r.tag, FLOW_BASE + r.flow, 0, 0);
        free_tags.push_back(r.tag);
        void'(requests.pop_front());
      end else if (free_tags.size() != 0) begin
        int tag;
        tag = free_tags.pop_front();
        if (!flow_valid[r.flow]) begin
          tag_now(1, tag, FLOW_BASE + r.flow, 0, r.port);
          free_tags.push_back(tag);
          frees.push_back(r.handle);
        end else begin
          tag_now(0, tag, FLOW_BASE + r.flow, next_seq[r.flow], r.port);
          in_flight.push_back('{flow: r.flow, seq: next_seq[r.flow], tag: tag, handle: r.handle,
                                ready_at: n + 10 + roll(40)});
          next_seq[r.flow] = (next_seq[r.flow] + 1) % 65536;
        end
        void'(requests.pop_front());
      end
    end

    // reorder point 3, five cycles apart at least, the head of a random flow
    if (n >= next_release && in_flight.size() != 0) begin
      int first;
      int second;
      int f;
      f      = in_flight[roll(in_flight.size())].flow;
      first  = -1;
      second = -1;
      foreach (in_flight[i])
        if (in_flight[i].flow == f) begin
          if (first < 0) first = i;
          else if (second < 0) second = i;
        end
      if (in_flight[first].ready_at <= n) begin
        int      pick;
        packet_t packet;
        // unordered and poisoned flows may leave out of order
        pick = first;
        if ((flow_unordered[f] || flow_poisoned[f]) && second >= 0 && roll(2) == 0)
          pick = second;
        packet = in_flight[pick];
        in_flight.delete(pick);
        release_now(FLOW_BASE + f, packet.seq, packet.tag, 0, flow_unordered[f], flow_port[f]);
        if (roll(5) == 0) begin
          nx.release_skip = 1;
          jobs.push_back('{handle: packet.handle, tag: packet.tag, flow: f, port: flow_port[f],
                           outcome: 3, due: n + 3 + roll(10)});
        end else begin
          int outcome;
          outcome = roll(20);
          outcome = (outcome < 16) ? 0 : (outcome < 18) ? 1 : 2;
          jobs.push_back('{handle: packet.handle, tag: packet.tag, flow: f, port: flow_port[f],
                           outcome: outcome, due: n + 4 + roll(30)});
        end
        next_release = n + 5 + roll(3);
      end
    end

    // egress: one frame a port a cycle
    begin
      bit busy [2];
      busy = '{0, 0};
      for (int j = 0; j < jobs.size(); j++) begin
        job_t job;
        job = jobs[j];
        if (job.due > n || busy[job.port])
          continue;
        busy[job.port] = 1;
        case (job.outcome)
          0, 2: begin
            nx.tx_valid[job.port] = 1;
            nx.tx_eof[job.port]   = 1;
            nx.tx_err[job.port]   = job.outcome == 2;
            if (roll(6) == 0) begin
              nx.tx_ready[job.port] = 0;
              continue;
            end
          end
          1: nx.down_freed[job.port] = 1;
          default: ;
        endcase
        // a skip whose word 0 was lost keeps its handle until the next core reset
        if (job.outcome == 3 && roll(40) == 0)
          unfreed[job.handle / 2048]++;
        else
          frees.push_back(job.handle);
        requests.push_back('{kind: 2, tag: job.tag, flow: job.flow, handle: 0, port: 0});
        jobs.delete(j);
        j--;
      end
    end

    // the merged free port
    if (frees.size() != 0) begin
      nx.free_valid  = 1;
      nx.free_handle = 12'(frees[0]);
      if (roll(7) == 0) begin
        nx.free_ready = 0;
      end else begin
        int h;
        h = frees.pop_front();
        free_push(h);
      end
    end
  endtask

  task automatic traffic_drain(input int limit = 40000);
    longint start;
    start      = cycle;
    sources_on = 0;
    while (!traffic_idle() && cycle - start < limit)
      tick();
    check(traffic_idle(), $sformatf("traffic drained: %0d requests, %0d jobs, %0d frees, %0d + %0d in the FIFOs, prefetch %0d %0d",
                                    requests.size(), jobs.size(), frees.size(), fifo_frames[0],
                                    fifo_frames[1], prefetched[0], prefetched[1]));
    idle(20);
  endtask

  // --------------------------------------------------------------------------
  // Cycle driver
  // --------------------------------------------------------------------------
  // Resets change at the falling edge with the inputs, so that no cycle is
  // driven twice.
  bit traffic_on      = 0;
  bit por_hold        = 1;
  bit core_reset_hold = 1;
  bit rb_reset_hold   = 1;
  bit last_phase;

  // The inputs of a cycle are applied at its falling edge, where the traffic
  // generator adds its own. Scenario code runs just after the rising edge.
  always @(negedge clk) begin
    if (traffic_on)
      traffic_step();
    now        = nx;
    nx         = idle_inputs();
    por_n      = !por_hold;
    rst_core_n = !core_reset_hold && !por_hold;
    rst_rb_n   = !rb_reset_hold && !por_hold;
    last_phase = rb_phase;
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // --------------------------------------------------------------------------
  // Register-bus master
  // --------------------------------------------------------------------------
  // The fabric gives up after 16 bus cycles without an answer, as the
  // Interface Specification, section 3.3, gives it.
  bit          bus_go        = 0;
  bit          bus_done      = 0;
  bit          bus_timed_out = 0;
  bit          bus_is_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  int          bus_wait;

  always @(posedge rb_clk) begin
    if (rb_enable) begin
      if (rb_valid && rb_ack) begin
        rb_valid <= 1'b0;
        bus_rdata = rb_rdata;
        bus_done  = 1;
        bus_go    = 0;
      end else if (rb_valid && bus_wait >= 16) begin
        rb_valid <= 1'b0;
        bus_rdata     = 32'hDEAD_0000;
        bus_timed_out = 1;
        bus_done      = 1;
        bus_go        = 0;
      end else if (rb_valid) begin
        bus_wait++;
      end else if (bus_go && !bus_done) begin
        rb_valid <= 1'b1;
        rb_write <= bus_is_write;
        rb_addr  <= bus_addr;
        rb_wdata <= bus_wdata;
        bus_wait = 0;
      end
    end
  end

  task automatic bus_access(input bit is_write, input logic [11:0] addr,
                            input logic [31:0] data, output logic [31:0] value);
    bus_is_write  = is_write;
    bus_addr      = addr;
    bus_wdata     = data;
    bus_done      = 0;
    bus_timed_out = 0;
    bus_go        = 1;
    while (!bus_done)
      tick();
    value = bus_rdata;
    // the valid falls at the answer, and the next access starts a bus cycle later
    tick();
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] value);
    bus_access(0, addr, '0, value);
    check(!bus_timed_out, $sformatf("read of 0x%03h timed out", addr));
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1, addr, data, unused);
    check(!bus_timed_out, $sformatf("write of 0x%03h timed out", addr));
  endtask

  task automatic read_count(input int index, output longint unsigned value);
    logic [31:0] low;
    logic [31:0] high;
    bus_read(FIRST_COUNT + 12'(4 * index), low);
    bus_read(COUNT_HIGH, high);
    value = {high[15:0], low};
    check(high[31:16] == 0, $sformatf("COUNT_HIGH 0x%08h after %s", high, COUNT_NAME[index]));
  endtask

  // --------------------------------------------------------------------------
  // Comparison with the reference
  // --------------------------------------------------------------------------
  function automatic logic [31:0] record0_word(input int which);
    record_t r;
    r = record_model[which];
    case (which)
      PAYLOAD: return {r.code, 6'h0, r.mark, r.port, 4'h0, r.id};
      ORDER:   return {r.code, 7'h0, r.port, 7'h0, r.id[8:0]};
      TAG:     return {r.code, 7'h0, r.port, 7'h0, r.id[8:0]};
      default: return {r.code, 7'h0, r.port, 4'h0, r.id};
    endcase
  endfunction

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value,
                                 input string name);
    logic [31:0] read_value;
    bus_read(addr, read_value);
    check(read_value === value, $sformatf("%s read 0x%08h, expected 0x%08h", name,
                                          read_value, value));
  endtask

  task automatic expect_counts();
    longint unsigned value;
    for (int i = 0; i < COUNTS; i++) begin
      read_count(i, value);
      check(value == count_model[i], $sformatf("%s read %0d, expected %0d", COUNT_NAME[i],
                                               value, count_model[i]));
    end
  endtask

  function automatic int tags_held();
    int held = 0;
    for (int t = 0; t < NUM_TAGS; t++)
      held += int'(tag_map[t]);
    return held;
  endfunction

  function automatic int handles_held(input int device);
    int held = 0;
    for (int h = device * 2048; h < device * 2048 + 2048; h++)
      held += int'(handle_map[h]);
    return held;
  endfunction

  task automatic expect_checkers();
    logic [11:0] addr  [$];
    logic [31:0] value [$];
    string       name  [$];
    addr  = '{CHECK_STATUS, CHECK_TRACE_LOST, ORDER_UNCHECKED, OWNER_UNCHECKED, TAGS_HELD,
              HANDLES_HELD, PAYLOAD_VIOLATIONS0, PAYLOAD_VIOLATIONS1, PAYLOAD_RECORD0,
              PAYLOAD_TIME_LO, PAYLOAD_TIME_HI, ORDER_VIOLATIONS, ORDER_RECORD0, ORDER_RECORD1,
              ORDER_RECORD2, ORDER_TIME_LO, ORDER_TIME_HI, TAG_VIOLATIONS, TAG_RECORD0,
              TAG_RECORD1, TAG_TIME_LO, TAG_TIME_HI, HANDLE_VIOLATIONS, HANDLE_RECORD0,
              HANDLE_TIME_LO, HANDLE_TIME_HI};
    name  = '{"CHECK_STATUS", "CHECK_TRACE_LOST", "ORDER_UNCHECKED", "OWNER_UNCHECKED",
              "TAGS_HELD", "HANDLES_HELD", "PAYLOAD_VIOLATIONS0", "PAYLOAD_VIOLATIONS1",
              "PAYLOAD_RECORD0", "PAYLOAD_TIME_LO", "PAYLOAD_TIME_HI", "ORDER_VIOLATIONS",
              "ORDER_RECORD0", "ORDER_RECORD1", "ORDER_RECORD2", "ORDER_TIME_LO",
              "ORDER_TIME_HI", "TAG_VIOLATIONS", "TAG_RECORD0", "TAG_RECORD1", "TAG_TIME_LO",
              "TAG_TIME_HI", "HANDLE_VIOLATIONS", "HANDLE_RECORD0", "HANDLE_TIME_LO",
              "HANDLE_TIME_HI"};
    value = '{{23'h0, counts_reset_model, 4'h0, status_model[HANDLE], status_model[TAG],
               status_model[ORDER], status_model[PAYLOAD]},
              32'(trace_lost_model), 32'(order_unchecked_model), 32'(owner_unchecked_model),
              32'(tags_held()), {4'h0, 12'(handles_held(1)), 4'h0, 12'(handles_held(0))},
              32'(violations_model[0]), 32'(violations_model[1]), record0_word(PAYLOAD),
              record_model[PAYLOAD].at[31:0], record_model[PAYLOAD].at[63:32],
              32'(violations_model[2]), record0_word(ORDER),
              {4'h0, record_model[ORDER].flow, record_model[ORDER].seq},
              {16'h0, record_model[ORDER].expected},
              record_model[ORDER].at[31:0], record_model[ORDER].at[63:32],
              32'(violations_model[3]), record0_word(TAG),
              {4'h0, record_model[TAG].flow, record_model[TAG].seq},
              record_model[TAG].at[31:0], record_model[TAG].at[63:32],
              32'(violations_model[4]), record0_word(HANDLE),
              record_model[HANDLE].at[31:0], record_model[HANDLE].at[63:32]};
    foreach (addr[i])
      expect_register(addr[i], value[i], name[i]);
  endtask

  // Events of each class must leave in the order of the reference. Classes
  // whose observations lie apart may interleave, because each checker has its
  // own pipeline depth.
  task automatic expect_trace();
    foreach (trace_seen[i]) begin
      int k;
      int j;
      k = trace_class(trace_seen[i].code);
      j = 0;
      while (j < trace_expected.size() && trace_class(trace_expected[j].code) != k)
        j++;
      if (j == trace_expected.size()) begin
        check(0, $sformatf("trace event 0x%02h flow %0d tag %0d seq %0d in cycle %0d not expected",
                           trace_seen[i].code, trace_seen[i].flow, trace_seen[i].tag,
                           trace_seen[i].seq, trace_seen_at[i]));
        continue;
      end
      check(trace_expected[j] == trace_seen[i],
            $sformatf("trace event 0x%02h flow %0d tag %0d seq %0d, expected 0x%02h %0d %0d %0d",
                      trace_seen[i].code, trace_seen[i].flow, trace_seen[i].tag,
                      trace_seen[i].seq, trace_expected[j].code, trace_expected[j].flow,
                      trace_expected[j].tag, trace_expected[j].seq));
      trace_expected.delete(j);
    end
    check(trace_expected.size() == 0,
          $sformatf("%0d trace events missing, the first 0x%02h", trace_expected.size(),
                    trace_expected.size() ? trace_expected[0].code : 8'h0));
    trace_expected.delete();
    trace_seen.delete();
    trace_seen_at.delete();
  endtask

  task automatic expect_all();
    idle(12);
    expect_checkers();
    expect_counts();
    expect_trace();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // A requested reset arrives as a RESET_REQ pulse in an rb_phase cycle, and
  // the reset asserts four bus cycles after it.
  task automatic core_reset(input bit requested, input int hold = 16);
    if (requested) begin
      do tick(); while (last_phase);
      nx.reset_request = 1;
      idle(8);
    end
    core_reset_hold = 1;
    idle(hold);
    core_reset_hold = 0;
    tick();
  endtask

  // wait until a cycle counted from the release of the last core reset
  task automatic wait_after_release(input int cycles);
    while (cycle < release_cycle + cycles)
      tick();
  endtask

  // --------------------------------------------------------------------------
  // Single events
  // --------------------------------------------------------------------------
  task automatic release_now(input int flow, input int seq, input int tag = 0,
                             input bit skip = 0, input bit unordered = 0, input bit port = 0);
    nx.release_valid     = 1;
    nx.release_flow      = 12'(flow);
    nx.release_seq       = 16'(seq);
    nx.release_tag       = 9'(tag);
    nx.release_skip      = skip;
    nx.release_unordered = unordered;
    nx.release_port      = port;
  endtask

  // releases of one flow at the five-cycle rate of reorder point 3
  task automatic release_run(input int flow, input int seqs [$], input int spacing = 5);
    foreach (seqs[i]) begin
      release_now(flow, seqs[i], (flow * 7 + i) % NUM_TAGS, 0, 0, 1'(i));
      idle(spacing);
    end
  endtask

  task automatic tag_now(input int kind, input int tag, input int flow = 0, input int seq = 0,
                         input bit port = 0);
    nx.tag_valid = 1;
    nx.tag_kind  = 2'(kind);
    nx.tag       = 9'(tag);
    nx.tag_flow  = 12'(flow);
    nx.tag_seq   = (kind == 0) ? 16'(seq) : 16'h0;
    nx.tag_port  = port;
  endtask

  task automatic alloc_now(input int device, input int handle);
    nx.alloc_valid[device]  = 1;
    nx.alloc_ready[device]  = 1;
    nx.alloc_handle[device] = 12'(handle);
  endtask

  task automatic free_now(input int handle);
    nx.free_valid  = 1;
    nx.free_ready  = 1;
    nx.free_handle = 12'(handle);
  endtask

  // --------------------------------------------------------------------------
  // Order check
  // --------------------------------------------------------------------------
  task automatic order_case();
    int seqs [$];
    begin_case("order rules");

    // in order at the five-cycle rate, a skip among them
    seqs = '{0, 1, 2, 3, 4, 5};
    release_run(10, seqs);
    release_now(10, 6, 3, 1);
    idle(5);
    release_run(10, '{7, 8});

    // one place early: three violations, the first recorded
    release_run(11, '{0, 2, 1, 3, 4});

    // a lost packet: one violation, then in order
    release_run(12, '{0, 1, 3, 4, 5});

    // unordered releases leave the expected entry alone
    release_run(13, '{0, 1, 2});
    release_now(13, 0, 9, 0, 1);
    idle(5);
    release_now(13, 40, 9, 1, 1, 1);
    idle(5);
    release_run(13, '{3, 4});

    // an exempt flow passes in any order, its neighbour does not
    nx.poison_valid = 1;
    nx.poison_flow  = 14;
    tick();
    release_run(14, '{5, 2, 9, 0});
    release_run(15, '{0, 1, 2});

    // back-to-back releases with a gap in the middle, at the five-cycle rate
    release_run(16, '{0, 1, 2, 4, 5, 6});
    expect_all();

    // a poison before, in and after the cycle of a release of its flow
    for (int offset = -2; offset <= 2; offset++) begin
      int flow;
      flow = 20 + offset;
      for (int k = -3; k <= 3; k++) begin
        if (k == offset) begin
          nx.poison_valid = 1;
          nx.poison_flow  = 12'(flow);
        end
        if (k == 0)
          release_now(flow, 7, 100 + offset);
        tick();
      end
      idle(5);
      // exempt from then on, and a later release keeps it exempt
      release_run(flow, '{3});
    end
    expect_all();
  endtask

  // Parity errors are written into the arrays that hold bit 0 and bit 16 of
  // the expected words: one behavioral array in the model view, tiles 0 and 4
  // of the DP16KD models in the ECP5 view (CHECK_EXPECTED_LOW, _HIGH).
  task automatic parity_case();
    begin_case("order parity error");
`ifdef CHECK_EXPECTED_LOW
    release_run(30, '{0, 1});
    idle(4);
    `CHECK_EXPECTED_LOW[30][0] ^= 1'b1;
    parity_bad[30] = 1;
    release_run(30, '{2, 3});

    // a wrong number under a parity error resynchronizes without a violation
    release_run(31, '{0});
    idle(4);
    `CHECK_EXPECTED_HIGH[31][`CHECK_EXPECTED_HIGH_BIT] ^= 1'b1;
    parity_bad[31] = 1;
    release_run(31, '{9, 10});
    expect_all();
`else
    check(0, "no path to the expected table");
`endif
  endtask

  // --------------------------------------------------------------------------
  // Tag map
  // --------------------------------------------------------------------------
  task automatic tag_case();
    begin_case("tag map");
    tag_now(0, 5, 33, 9, 1);
    tick();
    idle(3);
    tag_now(0, 5, 34, 12, 1);
    tick();
    idle(3);
    tag_now(2, 5, 33, 0, 0);
    tick();
    idle(3);
    tag_now(2, 5, 33, 0, 1);
    tick();
    idle(3);

    // no-flow drops: a free tag stays free, a held one gives 0x84 and stays held
    tag_now(1, 6, 35, 0, 1);
    tick();
    tag_now(0, 7, 36, 1, 0);
    tick();
    tag_now(1, 7, 37, 0, 1);
    tick();
    tag_now(2, 7, 36);
    tick();

    // one word of the map in consecutive cycles
    tag_now(0, 8, 40, 1);
    tick();
    tag_now(0, 9, 40, 2);
    tick();
    tag_now(2, 8, 40);
    tick();
    tag_now(2, 9, 40);
    tick();
    tag_now(0, 8, 41, 0, 1);
    tick();
    tag_now(0, 11, 41, 1, 1);
    tick();
    expect_all();

    // every tag held, then every tag returned
    for (int t = 0; t < NUM_TAGS; t++)
      if (!tag_map[t]) begin
        tag_now(0, t, t, t);
        tick();
      end
    expect_register(TAGS_HELD, 32'(NUM_TAGS), "TAGS_HELD with every tag held");
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_now(2, t, t);
      tick();
    end
    expect_all();

    // a tag returned twice is recorded with port 0, whatever its S3 port reads
    bus_write(CHECK_STATUS, 32'h4);
    clear_checker(TAG);
    tag_now(2, 17, 44, 0, 1);
    tick();
    expect_all();
  endtask

  // --------------------------------------------------------------------------
  // Handle map
  // --------------------------------------------------------------------------
  task automatic handle_case();
    logic [31:0] value;
    int          violations;
    int          unchecked;
    begin_case("handle map");

    // taken twice and returned twice on both devices
    alloc_now(0, 12'h005);
    tick();
    tick();
    free_now(12'h005);
    tick();
    free_now(12'h005);
    tick();
    alloc_now(1, 12'h805);
    tick();
    tick();
    alloc_now(1, 12'h805);
    tick();
    expect_all();

    // a free, an allocation of each device in one cycle, all held correctly
    alloc_now(0, 12'h010);
    tick();
    tick();
    free_now(12'h010);
    alloc_now(0, 12'h011);
    alloc_now(1, 12'h812);
    tick();
    idle(2);
    // a free and an allocation of one held handle in one cycle
    free_now(12'h011);
    alloc_now(0, 12'h011);
    tick();
    idle(2);

    // the held device-1 allocation is seen by a free in the next cycle
    alloc_now(0, 12'h020);
    alloc_now(1, 12'h820);
    tick();
    free_now(12'h820);
    tick();
    tick();
    alloc_now(1, 12'h820);
    tick();
    idle(2);
    // and by a second allocation two cycles later, which is a violation
    alloc_now(0, 12'h021);
    alloc_now(1, 12'h821);
    tick();
    tick();
    alloc_now(1, 12'h821);
    tick();
    idle(2);

    // neighbouring handles in consecutive cycles of each stream
    for (int h = 12'h040; h < 12'h048; h++) begin
      alloc_now(0, h);
      alloc_now(1, h | 12'h800);
      tick();
      tick();
    end
    for (int h = 12'h040; h < 12'h048; h++) begin
      free_now(h);
      tick();
    end
    for (int h = 12'h847; h >= 12'h840; h--) begin
      free_now(h);
      tick();
    end
    expect_all();

    // Events of one stream, and of both, on the handles of one word of four at
    // spacings of one to three cycles. One a cycle in one stream is beyond
    // the ingress rate but inside the rule that each event sees every earlier one.
    for (int spacing = 1; spacing <= 3; spacing++) begin
      int base;
      base = 12'h100 + 16 * spacing;
      for (int h = 0; h < 4; h++) begin
        alloc_now(0, base + h);
        tick();
        idle(spacing - 1);
      end
      for (int h = 0; h < 4; h++) begin
        free_now(base + (h ^ 1));
        tick();
        idle(spacing - 1);
      end
      // a free and an allocation of neighbours, and of one handle, in turn
      for (int h = 0; h < 4; h++) begin
        alloc_now(0, base + h);
        tick();
        idle(spacing - 1);
        free_now(base + h);
        tick();
        idle(spacing - 1);
        alloc_now(0, base + (h ^ 1));
        tick();
        idle(spacing - 1);
        free_now(base + (h ^ 1));
        tick();
        idle(spacing - 1);
      end
      // taken twice and returned twice one cycle after the first event
      alloc_now(0, base + 8);
      tick();
      idle(spacing - 1);
      alloc_now(0, base + 8);
      tick();
      idle(spacing - 1);
      free_now(base + 8);
      tick();
      idle(spacing - 1);
      free_now(base + 8);
      tick();
      idle(spacing - 1);
    end
    expect_all();

    // Two violations decided together step the count by two and keep the free
    bus_write(CHECK_STATUS, 32'h8);
    clear_checker(HANDLE);
    alloc_now(0, 12'h060);
    tick();
    tick();
    free_now(12'h061);
    alloc_now(0, 12'h060);
    tick();
    idle(3);
    expect_all();

    // three at once, the held one a cycle later
    bus_write(CHECK_STATUS, 32'h8);
    clear_checker(HANDLE);
    alloc_now(1, 12'h862);
    tick();
    tick();
    free_now(12'h063);
    alloc_now(0, 12'h060);
    alloc_now(1, 12'h862);
    tick();
    idle(3);
    expect_all();
    free_now(12'h060);
    tick();
    free_now(12'h862);
    tick();

    // An allocation that finds the holding register full is not applied. Which
    // of the two contending allocations is dropped is not specified, so only
    // the sum is checked, and freeing all four shows the dropped one.
    bus_read(OWNER_UNCHECKED, value);
    unchecked = value;
    alloc_now(0, 12'h070);
    alloc_now(1, 12'h870);
    tick();
    alloc_now(0, 12'h071);
    alloc_now(1, 12'h871);
    tick();
    idle(4);
    loss_expected = 1;
    bus_read(OWNER_UNCHECKED, value);
    check(value - unchecked >= 1, $sformatf("OWNER_UNCHECKED rose by %0d at a full holding register",
                                            value - unchecked));
    unchecked = value - unchecked;
    bus_read(HANDLES_HELD, value);
    check(int'(value[11:0]) + int'(value[27:16]) + unchecked ==
          handles_held(0) + handles_held(1),
          $sformatf("HANDLES_HELD 0x%08h with %0d allocations not applied", value, unchecked));
    bus_read(HANDLE_VIOLATIONS, value);
    violations = value;
    for (int i = 0; i < 4; i++) begin
      free_now((i % 2) ? 12'h870 + (i / 2) : 12'h070 + (i / 2));
      tick();
    end
    idle(6);
    bus_read(HANDLE_VIOLATIONS, value);
    check(value - violations == unchecked,
          $sformatf("%0d returned twice after %0d allocations not applied", value - violations,
                    unchecked));
    loss_expected = 0;
    owner_unchecked_model += unchecked;
    violations_model[4]   += unchecked;
    for (int i = 0; i < trace_seen.size(); i++)
      if (trace_class(trace_seen[i].code) == 4 && trace_seen[i].seq[11:0] inside
          {12'h070, 12'h870, 12'h071, 12'h871}) begin
        trace_seen.delete(i);
        trace_seen_at.delete(i);
        i--;
      end
    expect_all();
  endtask

  // A tag event, a free and an allocation of each device while both maps are
  // cleared after a core reset: four events not applied. The handle streams
  // register their handshakes and the tag map does not, so the tag event is
  // moved from two cycles before the handle events to two after, which puts
  // all four into one step.
  task automatic unchecked_step_case();
    logic [31:0] old_value;
    logic [31:0] new_value;
    begin_case("four unchecked events in one cycle");
    for (int shift = -2; shift <= 2; shift++) begin
      bus_read(OWNER_UNCHECKED, old_value);
      core_reset(0);
      wait_after_release(40);
      if (shift < 0) begin
        tag_now(0, 300, 70, 0);
        idle(-shift);
      end
      free_now(12'h0C0);
      alloc_now(0, 12'h0C1);
      alloc_now(1, 12'h8C1);
      if (shift == 0)
        tag_now(0, 300, 70, 0);
      if (shift > 0) begin
        idle(shift);
        tag_now(0, 300, 70, 0);
      end
      tick();
      idle(4);
      bus_read(OWNER_UNCHECKED, new_value);
      check(new_value - old_value == 4,
            $sformatf("OWNER_UNCHECKED rose by %0d with the tag event at offset %0d",
                      new_value - old_value, shift));
    end
    wait_after_release(ORDER_SWEEP + 16);
    expect_all();
  endtask

  // --------------------------------------------------------------------------
  // Payload events, records and the trace queue
  // --------------------------------------------------------------------------
  task automatic payload_case();
    logic [31:0] value;
    event_t      burst [$];
    int          traced;
    begin_case("payload events and trace queue");

    nx.mismatch_valid[0]  = 1;
    nx.mismatch_handle[0] = 12'h123;
    tick();
    idle(4);
    nx.mismatch_valid[1]  = 1;
    nx.mismatch_handle[1] = 12'h9AB;
    tick();
    idle(4);
    nx.store_error_valid[1]  = 1;
    nx.store_error_handle[1] = 12'h9AC;
    tick();
    expect_all();

    // the clear takes both counts and the one record
    bus_write(CHECK_STATUS, 32'h1);
    clear_checker(PAYLOAD);
    expect_all();

    // both ports in one cycle, then the injected handle with and without DONE
    inject_done   = 1;
    inject_handle = 12'h456;
    nx.mismatch_valid  = 2'b11;
    nx.mismatch_handle = '{12'h455, 12'h456};
    tick();
    idle(4);
    expect_all();
    bus_write(CHECK_STATUS, 32'h1);
    clear_checker(PAYLOAD);
    nx.mismatch_valid[1]  = 1;
    nx.mismatch_handle[1] = 12'h456;
    tick();
    idle(4);
    expect_all();
    bus_write(CHECK_STATUS, 32'h1);
    clear_checker(PAYLOAD);
    inject_done = 0;
    nx.mismatch_valid[0]  = 1;
    nx.mismatch_handle[0] = 12'h456;
    tick();
    idle(4);
    expect_all();

    // four events of one cycle leave in the fixed order
    nx.mismatch_valid     = 2'b11;
    nx.mismatch_handle    = '{12'h101, 12'h102};
    nx.store_error_valid  = 2'b11;
    nx.store_error_handle = '{12'h103, 12'h104};
    tick();
    idle(10);
    check(trace_seen.size() == 4, $sformatf("%0d events of one cycle traced", trace_seen.size()));
    if (trace_seen.size() == 4)
      check(trace_seen[0].code == 8'h80 && trace_seen[1].code == 8'h81 &&
            trace_seen[2].code == 8'h88 && trace_seen[3].code == 8'h89 &&
            trace_seen[0].seq == 16'h101 && trace_seen[3].seq == 16'h104 &&
            trace_seen_at[3] - trace_seen_at[0] == 3,
            "events of one cycle in the order 0x80, 0x81, 0x88, 0x89, one a cycle");
    expect_all();

    // Three such cycles in a row: the queue of four is full, the rest are
    // lost and counted, and their violations still count.
    loss_expected = 1;
    for (int k = 0; k < 3; k++) begin
      nx.mismatch_valid     = 2'b11;
      nx.mismatch_handle    = '{12'(16 * k + 1), 12'(16 * k + 2)};
      nx.store_error_valid  = 2'b11;
      nx.store_error_handle = '{12'(16 * k + 3), 12'(16 * k + 4)};
      for (int e = 0; e < 4; e++)
        burst.push_back('{code: (e < 2) ? 8'(8'h80 + e) : 8'(8'h86 + e), flow: 0, tag: 0,
                          seq: 16'(16 * k + e + 1)});
      tick();
    end
    idle(12);
    loss_expected = 0;
    bus_read(CHECK_TRACE_LOST, value);
    traced = trace_seen.size();
    check(traced + int'(value) == 12 && value >= 5,
          $sformatf("%0d of 12 events traced, CHECK_TRACE_LOST %0d", traced, value));
    for (int i = 0, j = 0; i < traced; i++) begin
      while (j < burst.size() && burst[j] != trace_seen[i]) j++;
      check(j < burst.size(), $sformatf("traced event %0d of the burst out of order", i));
      if (i < 4)
        check(j == i, "the first cycle of the burst traced whole");
      j++;
    end
    trace_seen.delete();
    trace_seen_at.delete();
    trace_lost_model = value;
    expect_all();
  endtask

  // --------------------------------------------------------------------------
  // Conservation counts
  // --------------------------------------------------------------------------
  task automatic counts_case();
    begin_case("count events");
    for (int p = 0; p < 2; p++) begin
      // handshakes that count, and the cycles that must not
      nx.rx_valid[p] = 1; nx.rx_sof[p] = 1;
      tick();
      nx.rx_valid[p] = 1; nx.rx_sof[p] = 1; nx.rx_ready[p] = 0;
      tick();
      nx.rx_valid[p] = 1;
      tick();
      nx.rx_ready[p] = 1; nx.rx_sof[p] = 1;
      tick();
      nx.ingress_error[p] = 1;
      tick();
      nx.ingress_abort[p] = 1;
      nx.down_freed[p]    = 1;
      tick();
      tag_now(1, 200 + p, 50, 0, 1'(p));
      tick();
      nx.tx_valid[p] = 1; nx.tx_eof[p] = 1;
      tick();
      nx.tx_valid[p] = 1; nx.tx_eof[p] = 1; nx.tx_err[p] = 1;
      tick();
      nx.tx_valid[p] = 1; nx.tx_eof[p] = 1; nx.tx_ready[p] = 0;
      tick();
      nx.tx_valid[p] = 1;
      tick();
      release_now(60, p, 210, 0, 0, 1'(p));
      idle(5);
    end
    tag_now(0, 220, 61, 0);
    tick();
    tag_now(2, 220, 61);
    tick();
    release_now(61, 0, 220, 1);
    idle(5);
    release_now(62, 5, 221, 0, 1);
    idle(5);
    nx.poison_valid = 1;
    nx.poison_flow  = 63;
    tick();
    release_now(63, 4, 222, 1);
    idle(5);
    expect_all();
  endtask

  // flush losses from the gray first-word counts, across the 11-bit wrap
  task automatic flush_case();
    begin_case("flush losses");
    mac_asked[0] += 5;
    while (mac_written[0] != mac_asked[0]) tick();
    for (int k = 0; k < 2; k++) begin
      nx.rx_valid[0] = 1; nx.rx_sof[0] = 1;
      tick();
    end
    idle(4);
    for (int k = 0; k < 20; k++) begin
      nx.rx_flush[0] = 1;
      tick();
    end
    idle(4);
    expect_all();

    // port 1 runs its count up to the wrap and past it
    mac_asked[1] += 2045;
    for (int k = 0; k < 2043; k++) begin
      nx.rx_valid[1] = 1; nx.rx_sof[1] = 1;
      tick();
    end
    while (mac_written[1] != mac_asked[1]) tick();
    idle(4);
    for (int k = 0; k < 20; k++) begin
      nx.rx_flush[1] = 1;
      tick();
    end
    mac_asked[1] += 6;
    while (mac_written[1] != mac_asked[1]) tick();
    nx.rx_valid[1] = 1; nx.rx_sof[1] = 1;
    tick();
    idle(4);
    for (int k = 0; k < 20; k++) begin
      nx.rx_flush[1] = 1;
      tick();
    end
    idle(4);
    expect_all();
  endtask

  // --------------------------------------------------------------------------
  // Writes in the cycle of an event
  // --------------------------------------------------------------------------
  // rb_target strobes a write in the cycle after the rb_phase cycle that takes
  // it. The bench measures once how many cycles after its start, at a fixed
  // bus phase, the strobe comes, and places events around it from that.
  localparam int LAUNCH = 8;
  int strobe_latency = -1;

  task automatic launch(input logic [11:0] addr, input logic [31:0] data);
    bus_is_write  = 1;
    bus_addr      = addr;
    bus_wdata     = data;
    bus_done      = 0;
    bus_timed_out = 0;
    bus_go        = 1;
  endtask

  task automatic align();
    do tick(); while (last_phase);
    idle(2);
  endtask

  task automatic calibrate_strobe();
    longint start;
    align();
    start      = cycle + LAUNCH;
    access_act = -1;
    while (cycle < start) tick();
    launch(CHECK_CLEAR, 32'h0);
    while (access_act < 0) tick();
    strobe_latency = int'(access_act - start);
    while (!bus_done) tick();
    tick();
  endtask

  // The order check counts and records in z + 4, three cycles after its
  // observation, so its outcome falls two cycles before to two cycles after
  // the strobe. A status clear must act first and the violation after it.
  task automatic write_cycle_case();
    begin_case("clear in the cycle of an event");
    calibrate_strobe();
    check(strobe_latency >= 1 && strobe_latency <= 6,
          $sformatf("write strobe %0d cycles after the bus start", strobe_latency));
    for (int offset = -2; offset <= 2; offset++) begin
      for (int target = 0; target < 3; target++) begin
        longint base;
        longint strobe;
        longint observe;
        align();
        base       = cycle;
        strobe     = base + LAUNCH + strobe_latency;
        observe    = strobe + offset - 3;
        access_act = -1;
        while (cycle < strobe + 4 || !bus_done) begin
          if (cycle == base + LAUNCH)
            launch(target == 0 ? CHECK_STATUS : CHECK_CLEAR, target == 0 ? 32'h2 : 32'h1);
          if (cycle == observe) begin
            if (target == 0)
              release_now(64 + 4 * (offset + 2), 1000, 300, 0, 0, 1);
            else if (target == 1)
              release_now(72, 0, 301, 0, 1);
            else
              release_now(14, 0, 302);
          end
          if (cycle == strobe + 1)
            check(access_act < 0, $sformatf("strobe not in the predicted cycle %0d", strobe));
          tick();
        end
        idle(6);
        expect_all();
      end
    end
  endtask

  // A count whose step is not given a cycle may step before or after the
  // strobe, but is never lost or counted twice.
  task automatic clear_sweep_case();
    logic [31:0] value;
    int          seen [2];
    begin_case("counts clear against frames taken");
    seen = '{0, 0};
    for (int offset = -6; offset <= 6; offset++) begin
      longint base;
      longint strobe;
      align();
      base          = cycle;
      strobe        = base + LAUNCH + strobe_latency;
      access_act    = -1;
      while (cycle < strobe + 8 || !bus_done) begin
        if (cycle == base + LAUNCH)
          launch(CHECK_CLEAR, 32'h1);
        if (cycle == strobe + offset) begin
          nx.rx_valid[0] = 1;
          nx.rx_sof[0]   = 1;
        end
        tick();
      end
      idle(6);
      bus_read(FIRST_COUNT + 4 * FRAMES_TAKEN, value);
      check(value <= 1, $sformatf("FRAMES_TAKEN0 %0d after a clear at offset %0d", value, offset));
      seen[value[0]]++;
      check(offset > -4 || value == 0, $sformatf("a take %0d cycles before the clear survived",
                                                 -offset));
      check(offset < 4 || value == 1, $sformatf("a take %0d cycles after the clear lost", offset));
      count_model[FRAMES_TAKEN] = value;
    end
    check(seen[0] != 0 && seen[1] != 0, "both sides of the clear reached");
    idle(4);
    expect_all();
  endtask

  // --------------------------------------------------------------------------
  // Counts near 2^32 and 2^48
  // --------------------------------------------------------------------------
  // sfc_check has no preload, so the bench writes the count flops through the
  // simulator's hierarchy (CHECK_COUNT_FLOPS) at a falling edge, between two
  // updates, and sets its reference to the same value.
  task automatic one_count_event(input int index);
    int p;
    p = index % 2;
    case (index)
      0, 1:   begin nx.rx_valid[p] = 1; nx.rx_sof[p] = 1; end
      2, 3:   nx.ingress_error[p] = 1;
      4, 5:   nx.ingress_abort[p] = 1;
      6, 7:   tag_now(1, 400, 80, 0, 1'(p));
      8, 9:   begin
        mac_asked[p]++;
        while (mac_written[p] != mac_asked[p]) tick();
        idle(4);
        for (int k = 0; k < 8; k++) begin
          nx.rx_flush[p] = 1;
          tick();
        end
      end
      10:     begin tag_now(0, 401, 81, 0); tick(); tag_now(2, 401, 81); end
      11, 12: release_now(82, 0, 402, 1, 1);
      13, 14: release_now(82, 0, 402, 0, 1, 1'(index - 13));
      15, 16: begin nx.tx_valid[index - 15] = 1; nx.tx_eof[index - 15] = 1; end
      17, 18: nx.down_freed[index - 17] = 1;
      19, 20: begin
        nx.tx_valid[index - 19] = 1; nx.tx_eof[index - 19] = 1; nx.tx_err[index - 19] = 1;
      end
      21:     release_now(82, 0, 402, 0, 1);
      default: begin
        nx.poison_valid = 1;
        nx.poison_flow  = 83;
        tick();
        release_now(83, 0, 403);
      end
    endcase
    tick();
    idle(5);
  endtask

  task automatic limits_case();
    longint unsigned value;
    logic [31:0]     low;
    logic [31:0]     high;
    begin_case("counts near their limits");
`ifdef CHECK_COUNT_FLOPS
    for (int i = 0; i < COUNTS; i++) begin
      for (int k = 0; k < 2; k++) begin
        longint unsigned start;
        start = (k == 0) ? 48'h0000_FFFF_FFFE : 48'hFFFF_FFFF_FFFE;
        // a flush first, so that the taken count equals the written count
        if (i == FLUSH_LOSSES || i == FLUSH_LOSSES + 1) begin
          for (int c = 0; c < 8; c++) begin
            nx.rx_flush[i - FLUSH_LOSSES] = 1;
            tick();
          end
          idle(4);
        end
        @(negedge clk);
        `CHECK_COUNT_FLOPS[i] = 48'(start);
        count_model[i] = start;
        tick();
        one_count_event(i);
        read_count(i, value);
        check(value == start + 1 && count_model[i] == start + 1,
              $sformatf("%s read 0x%012h, reference 0x%012h, expected 0x%012h", COUNT_NAME[i],
                        value, count_model[i], start + 1));
        // low half read, a step across the boundary, then COUNT_HIGH
        bus_read(FIRST_COUNT + 12'(4 * i), low);
        one_count_event(i);
        bus_read(COUNT_HIGH, high);
        check({high[15:0], low} == 48'(start + 1),
              $sformatf("%s 0x%04h_%08h across a step, expected 0x%012h", COUNT_NAME[i],
                        high[15:0], low, 48'(start + 1)));
        read_count(i, value);
        check(value == ((start + 2) & 48'hFFFF_FFFF_FFFF) && value == count_model[i],
              $sformatf("%s read 0x%012h after the boundary", COUNT_NAME[i], value));
      end
    end
    expect_all();
`else
    check(0, "no path to the count flops");
`endif
  endtask

  // violation and unchecked counts saturate at 2^32 - 1
  task automatic saturation_case();
    begin_case("saturating counts");
`ifdef CHECK_HANDLE_VIOLATIONS
    // two violations decided together from one below the limit
    @(negedge clk);
    `CHECK_HANDLE_VIOLATIONS = 32'hFFFF_FFFE;
    violations_model[4] = 32'hFFFF_FFFE;
    tick();
    alloc_now(0, 12'h0A0);
    tick();
    tick();
    free_now(12'h0A1);
    alloc_now(0, 12'h0A0);
    tick();
    idle(4);
    free_now(12'h0A0);
    tick();

    @(negedge clk);
    `CHECK_ORDER_VIOLATIONS = 32'hFFFF_FFFF;
    violations_model[2] = 32'hFFFF_FFFF;
    tick();
    release_run(90, '{4});

    // unchecked counts: a release in the sweep, an event in the map clears
    @(negedge clk);
    `CHECK_ORDER_UNCHECKED = 32'hFFFF_FFFF;
    `CHECK_OWNER_UNCHECKED = 32'hFFFF_FFFE;
    `CHECK_TRACE_LOST      = 32'hFFFF_FFFF;
    order_unchecked_model = 32'hFFFF_FFFF;
    owner_unchecked_model = 32'hFFFF_FFFE;
    trace_lost_model      = 32'hFFFF_FFFF;
    tick();
    core_reset(0);
    wait_after_release(20);
    free_now(12'h0A2);
    alloc_now(0, 12'h0A3);
    alloc_now(1, 12'h8A3);
    tick();
    release_now(91, 3);
    tick();
    wait_after_release(ORDER_SWEEP + 8);
    expect_all();
`else
    check(0, "no path to the violation counts");
`endif
  endtask

  // --------------------------------------------------------------------------
  // Core reset under traffic
  // --------------------------------------------------------------------------
  task automatic reset_case();
    int held_tags [$];
    int held_handles [$];
    begin_case("core reset under traffic");

    // from a clean device, so that the traffic meets no bit of the directed cases
    core_reset(0);
    traffic_restart();
    sources_on    = 1;
    frame_percent = 30;
    traffic_on    = 1;
    while (cycle < takes_from + 3000) tick();
    for (int t = 0; t < NUM_TAGS; t++)
      if (tag_map[t]) held_tags.push_back(t);
    for (int h = 0; h < NUM_HANDLES; h++)
      if (handle_map[h]) held_handles.push_back(h);
    check(held_tags.size() > 4 && held_handles.size() > 4 && held_handles[0] < 2048 &&
          held_handles[held_handles.size() - 1] >= 2048,
          $sformatf("%0d tags and %0d handles held at the reset", held_tags.size(),
                    held_handles.size()));

    // The traffic runs into the cycle in which the reset asserts. A read
    // presented during the reset and still held when it ends times out.
    do tick(); while (last_phase);
    nx.reset_request = 1;
    idle(8);
    traffic_on      = 0;
    core_reset_hold = 1;
    idle(10);
    bus_is_write  = 0;
    bus_addr      = CHECK_STATUS;
    bus_done      = 0;
    bus_timed_out = 0;
    bus_go        = 1;
    idle(30);
    core_reset_hold = 0;
    tick();
    traffic_restart();
    while (!bus_done) tick();
    check(bus_timed_out, "read held across the end of the core reset answered");

    // the first access after the release is answered with the reset values
    expect_register(FIRST_COUNT + 4 * RP3_RELEASES, 32'h0, "RP3_RELEASES after the reset");
    expect_register(CHECK_STATUS, {23'h0, 1'b1, 4'h0, status_model[3], status_model[2],
                                   status_model[1], status_model[0]}, "CHECK_STATUS after the reset");
    expect_register(TAGS_HELD, 32'h0, "TAGS_HELD after the reset");
    expect_register(HANDLES_HELD, 32'h0, "HANDLES_HELD after the reset");

    // events that no correct design produces, inside and just after the clears
    wait_after_release(TAG_CLEAR - 20);
    tag_now(0, held_tags[0], 5, 5);
    tick();
    wait_after_release(TAG_CLEAR + 8);
    tag_now(0, held_tags[0], 5, 5);
    tick();
    tag_now(2, held_tags[0], 5);
    tick();
    wait_after_release(HANDLE_CLEAR - 20);
    alloc_now(0, held_handles[0]);
    tick();
    wait_after_release(HANDLE_CLEAR + 8);
    alloc_now(0, held_handles[0]);
    tick();
    tick();
    free_now(held_handles[0]);
    tick();

    // the prefetch of both devices in the first cycle that the rebuilt lists allow
    wait_after_release(FREE_REBUILD);
    for (int d = 0; d < 2; d++) begin
      prefetched[d] = free_pop(d);
      last_alloc[d] = cycle;
      alloc_now(d, prefetched[d]);
    end
    tick();

    // a release while the order tables are swept is not checked or written
    wait_after_release(ORDER_SWEEP - 300);
    release_now(95, 7);
    tick();
    wait_after_release(ORDER_SWEEP + 8);
    expect_checkers();

    // every tag and handle held before the reset is taken again cleanly
    foreach (held_tags[i]) begin
      tag_now(0, held_tags[i], 6, i);
      tick();
    end
    foreach (held_tags[i]) begin
      tag_now(2, held_tags[i], 6);
      tick();
    end
    foreach (held_handles[i])
      if (held_handles[i] != prefetched[held_handles[i] / 2048]) begin
        alloc_now(held_handles[i] / 2048, held_handles[i]);
        tick();
        tick();
        free_now(held_handles[i]);
        tick();
      end
    release_run(95, '{0, 1});
    expect_all();

    // a payload mismatch during a core reset is not taken
    core_reset_hold = 1;
    idle(5);
    nx.mismatch_valid[0]  = 1;
    nx.mismatch_handle[0] = 12'h777;
    tick();
    idle(5);
    core_reset_hold = 0;
    tick();
    traffic_restart();
    wait_after_release(FREE_REBUILD - 2);
    traffic_on = 1;
    while (prefetched[0] < 0 || prefetched[1] < 0) tick();
    traffic_on = 0;
    expect_all();
  endtask

  // --------------------------------------------------------------------------
  // Audit after a traffic mix
  // --------------------------------------------------------------------------
  function automatic string audit_failures(input longint unsigned counts [COUNTS],
                                           input logic [31:0] status, input logic [31:0] tags,
                                           input logic [31:0] handles);
    string failures;
    failures = "";
    if (counts[FRAMES_TAKEN] + counts[FRAMES_TAKEN + 1] !=
        counts[DESCRIPTORS_ISSUED] + counts[NO_FLOW_DROPS] + counts[NO_FLOW_DROPS + 1] +
        counts[ERROR_DROPS] + counts[ERROR_DROPS + 1] + counts[ABORT_DROPS] +
        counts[ABORT_DROPS + 1])
      failures = {failures, " A1"};
    if (counts[DESCRIPTORS_ISSUED] != counts[RP3_RELEASES])
      failures = {failures, " A2"};
    if (counts[RP3_RELEASES] != counts[RELEASED_SKIPS] + counts[PACKETS_QUEUED] +
        counts[PACKETS_QUEUED + 1])
      failures = {failures, " A3"};
    for (int q = 0; q < 2; q++)
      if (counts[PACKETS_QUEUED + q] != counts[FRAMES_SENT + q] + counts[DOWN_FREED + q] +
          counts[READ_ERROR_FRAMES + q])
        failures = {failures, $sformatf(" A4.%0d", q)};
    for (int d = 0; d < 2; d++) begin
      if (free_count(d) != 2047 - unfreed[d])
        failures = {failures, $sformatf(" A5.%0d", d)};
      if (int'(d == 0 ? handles[11:0] : handles[27:16]) != 1 + unfreed[d])
        failures = {failures, $sformatf(" A6.%0d", d)};
    end
    if (free_tags.size() != NUM_TAGS || tags != 0)
      failures = {failures, " A7"};
    if (status[3:0] != 0)
      failures = {failures, " A8"};
    return failures;
  endfunction

  task automatic read_audit(output string failures);
    longint unsigned counts [COUNTS];
    logic [31:0]     status;
    logic [31:0]     tags;
    logic [31:0]     handles;
    for (int i = 0; i < COUNTS; i++)
      read_count(i, counts[i]);
    bus_read(CHECK_STATUS, status);
    bus_read(TAGS_HELD, tags);
    bus_read(HANDLES_HELD, handles);
    failures = audit_failures(counts, status, tags, handles);
  endtask

  task automatic audit_case();
    string failures;
    int    poisoned;
    begin_case("audit after a traffic mix");

    // violations of the earlier cases would fail A8, so they are cleared
    bus_write(CHECK_STATUS, 32'hF);
    for (int k = 0; k < 4; k++)
      clear_checker(k);
    bus_write(CHECK_CLEAR, 32'h1);

    sources_on    = 1;
    frame_percent = 40;
    traffic_on    = 1;
    while (cycle < release_cycle + 12000) tick();
    poisoned = 3;
    nx.poison_valid = 1;
    nx.poison_flow  = 12'(FLOW_BASE + poisoned);
    flow_poisoned[poisoned] = 1;
    tick();
    start_flush(0, 60);
    while (cycle < release_cycle + 16000) tick();
    start_flush(1, 60);
    while (cycle < release_cycle + 22000) tick();
    traffic_drain();
    traffic_on = 0;
    check(count_model[UNORDERED_RELEASES] > 20 && count_model[EXEMPT_RELEASES] > 5 &&
          count_model[FLUSH_LOSSES] + count_model[FLUSH_LOSSES + 1] > 0 &&
          count_model[NO_FLOW_DROPS] + count_model[NO_FLOW_DROPS + 1] > 10 &&
          count_model[ABORT_DROPS] + count_model[ABORT_DROPS + 1] > 0 &&
          count_model[ERROR_DROPS] + count_model[ERROR_DROPS + 1] > 5 &&
          count_model[DOWN_FREED] + count_model[DOWN_FREED + 1] > 5 &&
          count_model[READ_ERROR_FRAMES] + count_model[READ_ERROR_FRAMES + 1] > 5 &&
          count_model[RELEASED_SKIPS] > 20 && unfreed[0] + unfreed[1] > 0,
          "traffic mix reached every kind of event");
    $display("- audit mix: %0d frames taken, %0d issued, %0d skips, %0d + %0d flush losses, %0d + %0d unfreed",
             count_model[FRAMES_TAKEN] + count_model[FRAMES_TAKEN + 1],
             count_model[DESCRIPTORS_ISSUED], count_model[RELEASED_SKIPS],
             count_model[FLUSH_LOSSES], count_model[FLUSH_LOSSES + 1], unfreed[0], unfreed[1]);
    expect_all();

    // the equations on the reference first, then on the registers
    failures = audit_failures(count_model, {28'h0, status_model[3], status_model[2],
                                            status_model[1], status_model[0]},
                              32'(tags_held()), {4'h0, 12'(handles_held(1)), 4'h0,
                                                 12'(handles_held(0))});
    check(failures == "", $sformatf("audit of the reference fails%s", failures));
    if (failures != "")
      $display("- reference: issued %0d, releases %0d, status %0d%0d%0d%0d, order record flow %0d seq %0d expected %0d, tag record 0x%02h tag %0d, handle record 0x%02h %0d, tags held %0d, handles %0d %0d, free %0d %0d",
               count_model[DESCRIPTORS_ISSUED], count_model[RP3_RELEASES], status_model[0],
               status_model[1], status_model[2], status_model[3], record_model[ORDER].flow,
               record_model[ORDER].seq, record_model[ORDER].expected, record_model[TAG].code,
               record_model[TAG].id, record_model[HANDLE].code, record_model[HANDLE].id,
               tags_held(), handles_held(0), handles_held(1), free_count(0),
               free_count(1));
    read_audit(failures);
    check(failures == "", $sformatf("audit fails%s", failures));

    // one frame written into TX FIFO 1 that no packet was queued for
    nx.tx_valid[1] = 1;
    nx.tx_eof[1]   = 1;
    tick();
    idle(10);
    read_audit(failures);
    check(failures == " A4.1", $sformatf("audit of a planted extra frame fails%s", failures));
    expect_all();
  endtask

  // --------------------------------------------------------------------------
  // Other resets
  // --------------------------------------------------------------------------
  task automatic other_resets_case();
    logic [31:0] value;
    begin_case("register-bus reset, unrequested core reset and power-on");
    // set a record of each checker
    release_run(96, '{1});
    tag_now(2, 500, 1);
    tick();
    for (int h = 12'h300; h < 12'h400; h++)
      if (!handle_map[h]) begin
        free_now(h);
        break;
      end
    tick();
    nx.mismatch_valid[1]  = 1;
    nx.mismatch_handle[1] = 12'h301;
    tick();
    idle(6);
    expect_checkers();

    rb_reset_hold = 1;
    idle(40);
    rb_reset_hold = 0;
    idle(4);
    expect_all();

    core_reset(0);
    wait_after_release(ORDER_SWEEP + 8);
    expect_all();

    // a write still held in the last cycle of the reset is never carried out
    core_reset_hold = 1;
    idle(10);
    bus_is_write  = 1;
    bus_addr      = CHECK_STATUS;
    bus_wdata     = 32'hF;
    bus_done      = 0;
    bus_timed_out = 0;
    bus_go        = 1;
    idle(30);
    core_reset_hold = 0;
    tick();
    while (!bus_done) tick();
    check(bus_timed_out, "write held across the end of the core reset answered");
    wait_after_release(ORDER_SWEEP + 8);
    expect_all();

    por_hold = 1;
    idle(10);
    por_hold = 0;
    core_reset(0);
    wait_after_release(ORDER_SWEEP + 8);
    expect_all();
  endtask

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("fail_limit=%d", fail_limit));
    void'($urandom(seed));
    nx  = idle_inputs();
    now = idle_inputs();

    idle(10);
    por_hold = 0;
    idle(4);
    rb_reset_hold = 0;
    idle(16);
    core_reset_hold = 0;
    tick();
    wait_after_release(ORDER_SWEEP + 16);
    begin_case("reset values");
    expect_all();

    order_case();
    parity_case();
    tag_case();
    handle_case();
    unchecked_step_case();
    payload_case();
    counts_case();
    flush_case();
    write_cycle_case();
    clear_sweep_case();
    limits_case();
    saturation_case();
    reset_case();
    audit_case();
    other_resets_case();

    if (passed == 0)
      failed++;
    $display("trace signature %016h", signature);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time limit in %s", case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
