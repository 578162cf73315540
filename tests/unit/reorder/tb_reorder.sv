// ============================================================================
// tb_reorder.sv
// Self-checking testbench of two chained reorder points
// ============================================================================

`timescale 1ns/1ps

module tb_reorder;
  import sfc_pkg::*;

  localparam int POINTS = 2;
  localparam int LAST   = POINTS - 1;

  localparam logic [11:0] REG_ARRIVALS        = 12'h000;
  localparam logic [11:0] REG_RELEASES        = 12'h004;
  localparam logic [11:0] REG_STORED_NOW      = 12'h008;
  localparam logic [11:0] REG_DROPS           = 12'h00C;
  localparam logic [11:0] REG_EXCEPTIONS      = 12'h010;
  localparam logic [11:0] REG_PORT_DOWN_DROPS = 12'h014;
  localparam logic [11:0] REG_ECC_CORRECTED   = 12'h018;
  localparam logic [11:0] REG_ECC_DOUBLE      = 12'h01C;
  localparam logic [11:0] REG_RELEASE_WAITING = 12'h020;
  localparam logic [11:0] REG_ECC_DROPS       = 12'h024;
  localparam logic [11:0] REG_ECC_UNFREED0    = 12'h028;
  localparam logic [11:0] REG_UNORDERED       = 12'h02C;
  localparam logic [11:0] REG_SEQ_LOST        = 12'h030;
  localparam logic [11:0] REG_ECC_INJECT      = 12'h034;

  // --------------------------------------------------------------------------
  // Clock, resets, results
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic por_n = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int    passed = 0;
  int    failed = 0;
  int    case_errors = 0;
  string case_name = "start";

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      case_errors++;
      if (case_errors <= 8)
        $display("FAIL %s, cycle %0d: %s", case_name, cycle, what);
    end
  endtask

  task automatic begin_case(input string name);
    case_name   = name;
    case_errors = 0;
  endtask

  // A failed case leaves the points and the reference apart, so both are
  // reset before the next case.
  task automatic end_case();
    if (case_errors == 0) begin
      passed++;
    end else begin
      failed++;
      $display("case %s: %0d errors", case_name, case_errors);
      core_reset(0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Devices under test
  // --------------------------------------------------------------------------
  logic                             arr_valid   [POINTS];
  logic                             arr_ready   [POINTS];
  desc_t                            arr_desc    [POINTS];
  logic                             rel_valid   [POINTS];
  logic                             rel_ready   [POINTS];
  desc_t                            rel_desc    [POINTS];
  logic                             free_valid  [POINTS];
  logic                             free_ready  [POINTS];
  logic [HANDLE_W-1:0]              free_handle [POINTS];
  logic                             sweep_done  [POINTS];
  logic                             rb_valid    [POINTS] = '{default: 1'b0};
  logic                             rb_ack      [POINTS];
  logic [31:0]                      rb_rdata    [POINTS];
  trace_event_t                     trace       [POINTS];

  logic                             lnk_clr_valid = 1'b0;
  logic [TAG_W-1:0]                 lnk_clr_tag   = '0;
  logic                             lnk_set_valid = 1'b0;
  logic [TAG_W-1:0]                 lnk_set_from  = '0;
  logic [TAG_W-1:0]                 lnk_set_to    = '0;
  logic [NUM_PORTS-1:0]             port_up       = '1;
  logic                             rb_clk;
  logic                             rb_enable;
  logic                             rb_phase;
  logic                             rb_write = 1'b0;
  logic [11:0]                      rb_addr  = '0;
  logic [31:0]                      rb_wdata = '0;

  for (genvar p = 0; p < POINTS; p++) begin : g_point
    sfc_reorder #(.RP_INDEX(p)) dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .arr_valid     (arr_valid[p]),
      .arr_ready     (arr_ready[p]),
      .arr_desc      (arr_desc[p]),
      .rel_valid     (rel_valid[p]),
      .rel_ready     (rel_ready[p]),
      .rel_desc      (rel_desc[p]),
      .free_valid    (free_valid[p]),
      .free_ready    (free_ready[p]),
      .free_handle   (free_handle[p]),
      .lnk_clr_valid (lnk_clr_valid),
      .lnk_clr_tag   (lnk_clr_tag),
      .lnk_set_valid (lnk_set_valid),
      .lnk_set_from  (lnk_set_from),
      .lnk_set_to    (lnk_set_to),
      .port_up       (port_up),
      .sweep_done    (sweep_done[p]),
      .rb_phase      (rb_phase),
      .rb_valid      (rb_valid[p]),
      .rb_write      (rb_write),
      .rb_addr       (rb_addr),
      .rb_wdata      (rb_wdata),
      .rb_ack        (rb_ack[p]),
      .rb_rdata      (rb_rdata[p]),
      .trace         (trace[p])
    );
  end

  cell_clock_div2 u_div (
    .clk        (clk),
    .rst_n      (por_n),
    .div_clk    (rb_clk),
    .div_enable (rb_enable),
    .div_phase  (rb_phase)
  );

  // --------------------------------------------------------------------------
  // Random streams
  // --------------------------------------------------------------------------
  int unsigned rng [8];

  function automatic int unsigned draw(input int stream);
    int unsigned x;
    x = rng[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng[stream] = x;
    return x;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  task automatic seed_streams(input int seed);
    for (int i = 0; i < 8; i++)
      rng[i] = (32'h9E3779B9 * 32'(seed + 1) + 32'(i) * 32'h7F4A7C15) | 32'h1;
  endtask

  // --------------------------------------------------------------------------
  // Reference: flow table, tags, handles
  // --------------------------------------------------------------------------
  typedef enum int {T_FREE, T_LIVE} tag_state_t;

  tag_state_t      tag_state   [NUM_TAGS];
  desc_t           tag_desc    [NUM_TAGS];
  int              issue_order [NUM_TAGS];
  bit              arrived     [POINTS][NUM_TAGS];
  bit              released    [POINTS][NUM_TAGS];
  bit              queued      [POINTS][NUM_TAGS];
  int              taken_cycle [POINTS][NUM_TAGS];
  logic [SEQ_W-1:0] next_seq   [NUM_FLOWS];
  bit              tail_valid  [NUM_FLOWS];
  logic [TAG_W-1:0] tail_tag   [NUM_FLOWS];
  logic [SEQ_W-1:0] next_rel   [POINTS][NUM_FLOWS];
  bit              handle_live [NUM_HANDLES];
  int              handle_tag  [NUM_HANDLES];
  int              next_handle;
  int              issue_count;
  int              live_tags;

  // counters kept by the reference since the last core reset
  int ref_arrivals   [POINTS];
  int ref_releases   [POINTS];
  int ref_drops      [POINTS];
  int ref_exceptions [POINTS];
  int ref_port_down  [POINTS];
  int ref_frees      [POINTS];
  int seen_frees     [POINTS];
  int seen_stores    [POINTS];
  int seen_rel_event [POINTS];
  int seen_drop_event[POINTS];
  int seen_exc_event [POINTS];

  int pseudo_count   [POINTS];
  int ref_corrected  [POINTS];
  int ref_double     [POINTS];
  int seen_ecc_event [POINTS];

  // egress: releases of the last point, freed in this order
  int egress_queue [$];

  task automatic reset_reference();
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_state[t] = T_FREE;
      for (int p = 0; p < POINTS; p++) begin
        arrived[p][t]  = 0;
        released[p][t] = 0;
        queued[p][t]   = 0;
      end
    end
    for (int f = 0; f < NUM_FLOWS; f++) begin
      next_seq[f]   = '0;
      tail_valid[f] = 0;
      tail_tag[f]   = '0;
      for (int p = 0; p < POINTS; p++)
        next_rel[p][f] = '0;
    end
    for (int h = 0; h < NUM_HANDLES; h++)
      handle_live[h] = 0;
    for (int p = 0; p < POINTS; p++) begin
      ref_arrivals[p]    = 0;
      ref_releases[p]    = 0;
      ref_drops[p]       = 0;
      ref_exceptions[p]  = 0;
      ref_port_down[p]   = 0;
      ref_frees[p]       = 0;
      seen_frees[p]      = 0;
      seen_stores[p]     = 0;
      seen_rel_event[p]  = 0;
      seen_drop_event[p] = 0;
      seen_exc_event[p]  = 0;
      pseudo_count[p]    = 0;
      ref_corrected[p]   = 0;
      ref_double[p]      = 0;
      seen_ecc_event[p]  = 0;
    end
    egress_queue.delete();
    next_handle = 0;
    issue_count = 0;
    live_tags   = 0;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus state
  // --------------------------------------------------------------------------
  typedef struct {
    desc_t desc;
    int    from_cycle;
  } offer_t;

  offer_t offers [POINTS][$];
  bit     offer_taken [POINTS];
  bit     stall [POINTS];
  int     rel_stall_percent  = 0;
  int     free_stall_percent = 0;
  int     port_change_cycle  = -1000;
  longint signature = 0;

  // The flow-table broadcast holds for exactly one cycle.
  int issue_cycle = -1;

  function automatic int find_free_tag(input int avoid0 = -1, input int avoid1 = -1);
    for (int i = 0; i < NUM_TAGS; i++) begin
      automatic int t = (issue_count * 37 + i * 149) % NUM_TAGS;
      if (tag_state[t] == T_FREE && t != avoid0 && t != avoid1)
        return t;
    end
    return -1;
  endfunction

  // flow-table issue with its link broadcast, in the current cycle
  task automatic issue(input int flow, input int tag);
    desc_t d;
    int    h;
    if (issue_cycle == cycle) begin
      check(0, "two issues in one cycle");
      return;
    end
    if (tag < 0 || tag_state[tag] != T_FREE) begin
      check(0, $sformatf("issue of tag %0d, which is in use", tag));
      return;
    end
    while (handle_live[next_handle])
      next_handle = (next_handle + 1) % NUM_HANDLES;
    h = next_handle;
    next_handle = (next_handle + 1) % NUM_HANDLES;

    lnk_clr_valid <= 1'b1;
    lnk_clr_tag   <= TAG_W'(tag);
    lnk_set_valid <= tail_valid[flow];
    lnk_set_from  <= tail_tag[flow];
    lnk_set_to    <= TAG_W'(tag);
    issue_cycle   = cycle;

    d              = '0;
    d.tag          = TAG_W'(tag);
    d.flow         = FLOW_W'(flow);
    d.seq          = next_seq[flow];
    d.handle       = HANDLE_W'(h);
    d.length       = LEN_W'(60 + (issue_count % 1455));
    d.ingress_port = h[11];
    d.egress_port  = flow[0];
    d.profile      = 4'(issue_count);
    d.l4_dport     = 16'(issue_count * 7);
    d.ip_proto     = 8'd17;
    d.timestamp    = 16'(cycle);
    d.pass_list    = 12'hFFF;
    tag_desc[tag]  = d;

    next_seq[flow]   = next_seq[flow] + 1'b1;
    tail_valid[flow] = 1;
    tail_tag[flow]   = TAG_W'(tag);
    tag_state[tag]   = T_LIVE;
    issue_order[tag] = issue_count;
    handle_live[h]   = 1;
    handle_tag[h]    = tag;
    issue_count++;
    live_tags++;
    for (int p = 0; p < POINTS; p++) begin
      arrived[p][tag]  = 0;
      released[p][tag] = 0;
      queued[p][tag]   = 0;
    end
  endtask

  // offer the tag's current descriptor to a point, with a pool verdict
  task automatic arrive(input int point, input int tag, input logic [1:0] verdict,
                        input int delay = 0);
    offer_t o;
    if (tag_state[tag] != T_LIVE || queued[point][tag]) begin
      check(0, $sformatf("arrival of tag %0d at point %0d, not in flight", tag, point));
      return;
    end
    if (point > 0 && !released[point-1][tag]) begin
      check(0, $sformatf("tag %0d flow %0d seq %0d not yet released by point %0d", tag,
                         tag_desc[tag].flow, tag_desc[tag].seq, point - 1));
      return;
    end
    o.desc            = tag_desc[tag];
    o.desc.pass_index = 2'(point);
    o.desc.verdict    = o.desc.skip ? VERDICT_PASS : verdict;
    o.from_cycle      = cycle + delay;
    tag_desc[tag]     = o.desc;
    queued[point][tag] = 1;
    offers[point].push_back(o);
  endtask

  // egress tag release: tail update first, then the tag is free again
  task automatic free_tag(input int tag);
    desc_t d;
    d = tag_desc[tag];
    if (tag_state[tag] != T_LIVE || !released[LAST][tag]) begin
      check(0, $sformatf("free of tag %0d before the last point released it", tag));
      return;
    end
    // The free of a skip may still wait on the free port, so only a real packet
    // is checked here. Its buffer is freed by the egress.
    if (!d.skip) begin
      check(handle_live[d.handle], $sformatf("tag %0d lost its handle %0d", tag, d.handle));
      handle_live[d.handle] = 0;
    end
    if (tail_valid[d.flow] && tail_tag[d.flow] == TAG_W'(tag))
      tail_valid[d.flow] = 0;
    tag_state[tag] = T_FREE;
    live_tags--;
    foreach (egress_queue[i])
      if (egress_queue[i] == tag) begin
        egress_queue.delete(i);
        break;
      end
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  function automatic desc_t expected_release(input int point, input desc_t in,
                                             input bit port_down,
                                             output bit frees, output int kind);
    desc_t out;
    out            = in;
    out.pass_index = 2'(point + 1);
    out.verdict    = VERDICT_PASS;
    frees          = 0;
    kind           = 0;
    if (!in.skip) begin
      if (in.verdict == VERDICT_DROP) begin
        out.skip = 1;
        frees    = 1;
        kind     = 1;
      end else if (in.verdict[1]) begin
        out.skip      = 1;
        out.exception = 1;
        frees         = 1;
        kind          = 2;
      end else if (port_down) begin
        out.skip = 1;
        frees    = 1;
        kind     = 3;
      end
    end
    return out;
  endfunction

  // A case that keeps its own account sets reference_off, and only the
  // offers are still popped here.
  bit reference_off = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < POINTS; p++) begin
        offer_taken[p] = arr_valid[p] && arr_ready[p];
        if (offer_taken[p] && !reference_off) begin
          automatic int t = int'(arr_desc[p].tag);
          check(!arrived[p][t], $sformatf("point %0d took tag %0d twice", p, t));
          arrived[p][t] = 1;
          taken_cycle[p][t] = cycle;
          ref_arrivals[p]++;
        end

        if (rel_valid[p] && rel_ready[p] && !reference_off) begin
          automatic desc_t got  = rel_desc[p];
          automatic int    t    = int'(got.tag);
          automatic desc_t want;
          automatic bit    frees;
          automatic int    kind;
          automatic bit    settled = port_change_cycle < taken_cycle[p][t];
          automatic bit    down    = !port_up[tag_desc[t].egress_port];
          signature = signature * 31 + longint'({cycle, 4'(p), 7'(0), got.tag, got.seq[3:0]});
          if (!arrived[p][t] || released[p][t]) begin
            check(0, $sformatf("point %0d released tag %0d, not held", p, t));
          end else begin
            // a port that changed just now may be seen either way
            if (!settled && !tag_desc[t].skip && tag_desc[t].verdict == VERDICT_PASS)
              down = got.skip;
            want = expected_release(p, tag_desc[t], down, frees, kind);
            check(got == want, $sformatf("point %0d tag %0d: released %h, expected %h", p, t,
                                         got, want));
            check(got.seq == next_rel[p][got.flow],
                  $sformatf("point %0d flow %0d: seq %0d released, expected %0d", p,
                            got.flow, got.seq, next_rel[p][got.flow]));
            next_rel[p][got.flow] = got.seq + 1'b1;
            released[p][t] = 1;
            tag_desc[t]    = got;
            ref_releases[p]++;
            if (frees) ref_frees[p]++;
            if (kind == 1) ref_drops[p]++;
            if (kind == 2) ref_exceptions[p]++;
            if (kind == 3) ref_port_down[p]++;
            if (p == LAST)
              egress_queue.push_back(t);
          end
        end

        if (free_valid[p] && free_ready[p] && !reference_off) begin
          automatic int h = int'(free_handle[p]);
          automatic int t = handle_tag[h];
          signature = signature * 31 + longint'({cycle, 4'(p), 4'hF, 12'(h)});
          check(handle_live[h], $sformatf("point %0d freed handle %0d twice", p, h));
          check(arrived[p][t] && tag_desc[t].handle == HANDLE_W'(h),
                $sformatf("point %0d freed handle %0d of a tag not here", p, h));
          handle_live[h] = 0;
          seen_frees[p]++;
        end

        if (p == 0 && g_point[0].dut.pseudo_valid) pseudo_count[0]++;
        if (p == 1 && g_point[1].dut.pseudo_valid) pseudo_count[1]++;

        if (trace[p].valid) begin
          automatic logic [7:0] code = trace[p].code;
          signature = signature * 31 + longint'({cycle, 4'(p), code, trace[p].tag});
          if (code == EV_RP_STORE + 8'(p))          seen_stores[p]++;
          else if (code == EV_RP_RELEASE + 8'(p))   seen_rel_event[p]++;
          else if (code == EV_RP_DROP + 8'(p))      seen_drop_event[p]++;
          else if (code == EV_RP_EXCEPTION + 8'(p)) seen_exc_event[p]++;
          else if (code == EV_ECC_CORRECT || code == EV_ECC_DOUBLE) seen_ecc_event[p]++;
          else check(0, $sformatf("point %0d traced code %h", p, code));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------
  // Everything is driven at the falling edge, after the monitors have seen
  // the handshakes of the rising edge.
  bit auto_arrive  = 0;
  bit auto_forward = 0;
  bit auto_free    = 0;
  bit auto_issue   = 0;
  int issue_percent   = 0;
  int arrive_percent  = 100;
  int forward_percent = 100;
  int free_percent    = 100;
  int drop_percent    = 0;
  int flows_in_use    = 4;
  int flow_base       = 0;

  function automatic logic [1:0] draw_verdict();
    automatic int x = draw(3) % 100;
    if (x >= drop_percent) return VERDICT_PASS;
    case (draw(3) % 4)
      0, 1:    return VERDICT_DROP;
      2:       return VERDICT_EXCEPTION;
      default: return 2'd3;
    endcase
  endfunction

  // oldest tag in flight not yet offered to a point
  function automatic int oldest_waiting(input int point);
    automatic int best = -1;
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (tag_state[t] == T_LIVE && !queued[point][t] &&
          (point == 0 || released[point-1][t]))
        if (best < 0 || issue_order[t] < issue_order[best])
          best = t;
    end
    return best;
  endfunction

  function automatic int random_waiting(input int point);
    automatic int start = draw(4) % NUM_TAGS;
    for (int i = 0; i < NUM_TAGS; i++) begin
      automatic int t = (start + i) % NUM_TAGS;
      if (tag_state[t] == T_LIVE && !queued[point][t] &&
          (point == 0 || released[point-1][t]))
        return t;
    end
    return -1;
  endfunction

  bit random_order = 0;

  task automatic environment_step();
    if (auto_issue && chance(1, issue_percent) && issue_cycle != cycle) begin
      automatic int t = find_free_tag();
      if (t >= 0)
        issue(flow_base + int'(draw(1) % flows_in_use), t);
    end
    if (auto_arrive && chance(2, arrive_percent)) begin
      automatic int t = random_order ? random_waiting(0) : oldest_waiting(0);
      if (t >= 0)
        arrive(0, t, random_order ? draw_verdict() : VERDICT_PASS);
    end
    if (auto_forward && chance(2, forward_percent)) begin
      for (int p = 1; p < POINTS; p++) begin
        automatic int t = random_order ? random_waiting(p) : oldest_waiting(p);
        if (t >= 0)
          arrive(p, t, random_order ? draw_verdict() : VERDICT_PASS);
      end
    end
    if (auto_free && egress_queue.size() != 0 && chance(5, free_percent))
      free_tag(egress_queue[0]);
  endtask

  // The main sequence acts 1 ns after each falling edge and this driver
  // 4 ns later, so offers and broadcasts made in a cycle reach the rising
  // edge that ends it.
  bit force_offer = 0;

  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  always @(negedge clk) begin
    #5;
    if (issue_cycle != cycle) begin
      lnk_clr_valid <= 1'b0;
      lnk_set_valid <= 1'b0;
    end

    for (int p = 0; p < POINTS; p++) begin
      if (offer_taken[p]) begin
        void'(offers[p].pop_front());
        offer_taken[p] = 0;
      end
      if (force_offer && !sweep_done[p]) begin
        arr_valid[p] <= 1'b1;
        arr_desc[p]  <= '0;
      end else if (offers[p].size() != 0 && offers[p][0].from_cycle <= cycle && rst_n) begin
        arr_valid[p] <= 1'b1;
        arr_desc[p]  <= offers[p][0].desc;
      end else begin
        arr_valid[p] <= 1'b0;
      end
      rel_ready[p]  <= !stall[p] && !chance(6, rel_stall_percent);
      free_ready[p] <= !chance(7, free_stall_percent);
    end
  end

  // --------------------------------------------------------------------------
  // Register-bus master
  // --------------------------------------------------------------------------
  bit          bus_go   = 0;
  bit          bus_done = 0;
  int          bus_point;
  bit          bus_is_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;

  always @(posedge rb_clk) begin
    if (rb_enable) begin
      if (rb_valid[bus_point] && rb_ack[bus_point]) begin
        rb_valid[bus_point] <= 1'b0;
        bus_rdata = rb_rdata[bus_point];
        bus_done  = 1;
        bus_go    = 0;
      end else if (bus_go && !rb_valid[bus_point] && !bus_done) begin
        rb_valid[bus_point] <= 1'b1;
        rb_write <= bus_is_write;
        rb_addr  <= bus_addr;
        rb_wdata <= bus_wdata;
      end
    end
  end

  task automatic bus_read(input int point, input logic [11:0] addr, output logic [31:0] data);
    bus_point    = point;
    bus_is_write = 0;
    bus_addr     = addr;
    bus_wdata    = '0;
    bus_done     = 0;
    bus_go       = 1;
    bus_wait_answer(point);
    data = bus_rdata;
  endtask

  task automatic bus_wait_answer(input int point);
    int waited = 0;
    while (!bus_done && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    check(bus_done, $sformatf("no bus answer from point %0d", point));
    bus_go = 0;
    next_cycle();
  endtask

  task automatic bus_write(input int point, input logic [11:0] addr, input logic [31:0] data);
    bus_point    = point;
    bus_is_write = 1;
    bus_addr     = addr;
    bus_wdata    = data;
    bus_done     = 0;
    bus_go       = 1;
    bus_wait_answer(point);
  endtask

  // --------------------------------------------------------------------------
  // Case helpers
  // --------------------------------------------------------------------------
  function automatic bit everything_free();
    return live_tags == 0;
  endfunction

  function automatic bit points_quiet();
    for (int p = 0; p < POINTS; p++)
      if (offers[p].size() != 0 || rel_valid[p] || free_valid[p]) return 0;
    return 1;
  endfunction

  // run the automatic egress and forwarding until every tag is free again
  task automatic drain(input int limit = 20000);
    int start;
    auto_arrive  = 1;
    auto_forward = 1;
    auto_free    = 1;
    auto_issue   = 0;
    random_order = 0;
    start = cycle;
    while (!(everything_free() && points_quiet()) && cycle - start < limit) begin
      environment_step();
      next_cycle();
    end
    auto_arrive  = 0;
    auto_forward = 0;
    auto_free    = 0;
    if (!everything_free()) begin
      for (int t = 0; t < NUM_TAGS; t++)
        if (tag_state[t] == T_LIVE) begin
          automatic int p = 0;
          while (p < POINTS && released[p][t]) p++;
          check(0, $sformatf("tag %0d flow %0d seq %0d stuck before point %0d", t,
                             tag_desc[t].flow, tag_desc[t].seq, p));
        end
    end
    repeat (20) next_cycle();
    for (int h = 0; h < NUM_HANDLES; h++)
      if (handle_live[h]) begin
        check(0, $sformatf("handle %0d of tag %0d never freed", h, handle_tag[h]));
        handle_live[h] = 0;
      end
  endtask

  // counters and stored state against the reference
  task automatic check_counters();
    logic [31:0] value;
    for (int p = 0; p < POINTS; p++) begin
      bus_read(p, REG_ARRIVALS, value);
      check(value == 32'(ref_arrivals[p]), $sformatf("point %0d ARRIVALS %0d, expected %0d",
                                                     p, value, ref_arrivals[p]));
      bus_read(p, REG_RELEASES, value);
      check(value == 32'(ref_releases[p]), $sformatf("point %0d RELEASES %0d, expected %0d",
                                                     p, value, ref_releases[p]));
      bus_read(p, REG_STORED_NOW, value);
      check(value == 0, $sformatf("point %0d STORED_NOW %0d after drain", p, value));
      bus_read(p, REG_DROPS, value);
      check(value == 32'(ref_drops[p]), $sformatf("point %0d DROPS %0d, expected %0d", p,
                                                  value, ref_drops[p]));
      bus_read(p, REG_EXCEPTIONS, value);
      check(value == 32'(ref_exceptions[p]), $sformatf("point %0d EXCEPTIONS %0d, expected %0d",
                                                       p, value, ref_exceptions[p]));
      bus_read(p, REG_PORT_DOWN_DROPS, value);
      check(value == 32'(ref_port_down[p]),
            $sformatf("point %0d PORT_DOWN_DROPS %0d, expected %0d", p, value,
                      ref_port_down[p]));
      bus_read(p, REG_ECC_CORRECTED, value);
      check(value == 32'(ref_corrected[p]), $sformatf("point %0d ECC_CORRECTED %0d, expected %0d",
                                                      p, value, ref_corrected[p]));
      bus_read(p, REG_ECC_DOUBLE, value);
      check(value == 32'(ref_double[p]), $sformatf("point %0d ECC_DOUBLE %0d, expected %0d", p,
                                                   value, ref_double[p]));
      check(seen_ecc_event[p] == ref_corrected[p] + ref_double[p],
            $sformatf("point %0d traced %0d ECC events", p, seen_ecc_event[p]));
      bus_read(p, REG_RELEASE_WAITING, value);
      check(value == 0, $sformatf("point %0d RELEASE_WAITING %0d after drain", p, value));
      check(seen_frees[p] == ref_frees[p], $sformatf("point %0d freed %0d buffers, expected %0d",
                                                     p, seen_frees[p], ref_frees[p]));
      check(seen_rel_event[p] + seen_drop_event[p] + seen_exc_event[p] == ref_releases[p],
            $sformatf("point %0d release events %0d/%0d/%0d for %0d releases", p,
                      seen_rel_event[p], seen_drop_event[p], seen_exc_event[p],
                      ref_releases[p]));
      check(seen_drop_event[p] == ref_drops[p] + ref_port_down[p],
            $sformatf("point %0d drop events %0d", p, seen_drop_event[p]));
      check(seen_exc_event[p] == ref_exceptions[p],
            $sformatf("point %0d exception events %0d", p, seen_exc_event[p]));
      check(seen_stores[p] <= ref_arrivals[p], $sformatf("point %0d stored %0d of %0d", p,
                                                          seen_stores[p], ref_arrivals[p]));
    end
  endtask

  // With read_after, a read of ARRIVALS starts in the first bus cycle after
  // the reset ends and must be answered with zero.
  task automatic core_reset(input bit check_sweep = 1, input bit read_after = 0);
    int low_cycles;
    next_cycle();
    rst_n <= 1'b0;
    for (int p = 0; p < POINTS; p++)
      offers[p].delete();
    repeat (4) next_cycle();
    reset_reference();
    rst_n <= 1'b1;
    if (read_after) begin
      bus_point    = 0;
      bus_is_write = 0;
      bus_addr     = REG_ARRIVALS;
      bus_done     = 0;
      bus_go       = 1;
    end
    low_cycles = 0;
    // no arrival is taken before the sweep has written all 4,096 entries
    force_offer = 1;
    while (!sweep_done[0] || !sweep_done[1]) begin
      @(posedge clk);
      low_cycles++;
      if (check_sweep)
        for (int p = 0; p < POINTS; p++)
          check(!arr_ready[p] || sweep_done[p], "arrival ready during the init sweep");
      if (low_cycles > 5000) break;
    end
    if (check_sweep)
      check(low_cycles >= 4096 && low_cycles < 4100,
            $sformatf("init sweep took %0d cycles", low_cycles));
    force_offer = 0;
    if (read_after) begin
      bus_wait_answer(0);
      check(bus_rdata == 0, $sformatf("ARRIVALS %0d in the first read after reset", bus_rdata));
    end
    next_cycle();
  endtask

  // --------------------------------------------------------------------------
  // Scenario files
  // --------------------------------------------------------------------------
  // Each line is "<cycle> <command> <arguments>", cycles counted from the
  // start of the case.
  typedef struct {
    int              at;
    logic [8*16-1:0] command;
    int              a;
    int              b;
    logic [8*16-1:0] word;
  } command_t;

  task automatic run_scenario(input string path);
    int          fd;
    string       line;
    int          at;
    logic [8*16-1:0] command;
    logic [8*16-1:0] word;
    int          a;
    int          b;
    int          fields;
    int          base;
    int          end_at;
    int          lines;
    command_t    commands [$];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(0, $sformatf("cannot open %s", path));
      return;
    end
    end_at = -1;
    lines  = 0;
    while (!$feof(fd)) begin
      automatic command_t c;
      line = "";
      void'($fgets(line, fd));
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      // $sscanf counts a line that ends early as -1, so the command decides
      at      = -1;
      command = '0;
      word    = '0;
      a       = 0;
      b       = 0;
      fields  = $sscanf(line, "%d %s %d %d %s", at, command, a, b, word);
      if (fields == 0 || at < 0 || command == '0) continue;
      c.at = at; c.command = command; c.a = a; c.b = b; c.word = word;
      if (command == "end") end_at = at;
      else commands.push_back(c);
      lines++;
    end
    $fclose(fd);
    check(lines > 0 && end_at >= 0, $sformatf("%s has no commands or no end line", path));

    base = cycle;
    while (cycle - base <= end_at) begin
      while (commands.size() != 0 && commands[0].at <= cycle - base) begin
        automatic command_t c = commands.pop_front();
        case (c.command)
          "issue":  issue(c.a, c.b);
          "arrive": arrive(c.a, c.b, c.word == "drop"      ? VERDICT_DROP :
                                     c.word == "exception" ? VERDICT_EXCEPTION :
                                     c.word == "reserved"  ? 2'd3 : VERDICT_PASS);
          "free":   free_tag(c.a);
          "port": begin
            port_up[c.a]     <= c.b[0];
            port_change_cycle = cycle;
          end
          "stall":  stall[c.a] = c.b[0];
          default:  check(0, $sformatf("%s: unknown command at %0d", path, c.at));
        endcase
      end
      next_cycle();
    end
    for (int p = 0; p < POINTS; p++) stall[p] = 0;
    port_up = '1;
    port_change_cycle = cycle;
    drain();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Generated cases
  // --------------------------------------------------------------------------
  // Three sequences of one flow reach point 0 at a fixed spacing, in order,
  // reversed, or middle first.
  task automatic spacing_case(input int gap, input int order, input int flow);
    int tags [3];
    int sequence_order [3];
    case (order)
      0:       sequence_order = '{0, 1, 2};
      1:       sequence_order = '{2, 1, 0};
      default: sequence_order = '{1, 0, 2};
    endcase
    for (int i = 0; i < 3; i++) begin
      tags[i] = find_free_tag();
      issue(flow, tags[i]);
      next_cycle();
    end
    repeat (10) next_cycle();
    for (int i = 0; i < 3; i++) begin
      arrive(0, tags[sequence_order[i]], VERDICT_PASS);
      repeat (gap) next_cycle();
    end
    drain();
    check_counters();
  endtask

  // Sequences 1..4 wait at point 0. Sequence 0 arrives and starts the chain,
  // and sequence 5 arrives `late` cycles after it.
  task automatic late_arrival_case(input int late, input int flow);
    int tags [6];
    for (int i = 0; i < 6; i++) begin
      tags[i] = find_free_tag();
      issue(flow, tags[i]);
      next_cycle();
    end
    for (int i = 1; i <= 4; i++) begin
      arrive(0, tags[i], VERDICT_PASS);
      next_cycle();
    end
    repeat (10) next_cycle();
    arrive(0, tags[0], VERDICT_PASS);
    arrive(0, tags[5], VERDICT_PASS, late);
    drain();
    check_counters();
  endtask

  // A reused tag carries a stale link into another flow at both points.
  task automatic stale_link_case(input int spacing);
    int a0, a1, b0, b1;
    a0 = find_free_tag(); issue(20, a0); next_cycle();
    a1 = find_free_tag(); issue(20, a1); next_cycle();
    arrive(0, a0, VERDICT_PASS);
    arrive(0, a1, VERDICT_DROP);
    drain();
    // a0 comes back as the only packet of flow 21, and a1 as sequence 1 of flow 22
    b0 = find_free_tag(a0, a1);
    issue(22, b0);
    next_cycle();
    issue(21, a0);
    next_cycle();
    issue(22, a1);
    next_cycle();
    arrive(0, a1, VERDICT_PASS);
    repeat (spacing) next_cycle();
    arrive(0, a0, VERDICT_PASS);
    repeat (30) next_cycle();
    check(!released[0][a1], "stale link released sequence 1 of flow 22 before sequence 0");
    arrive(0, b0, VERDICT_PASS);
    drain();
    check_counters();
  endtask

  // Random traffic over both points with stalls, verdicts and port changes.
  task automatic random_case(input int cycles, input int flows);
    int start;
    flows_in_use       = flows;
    flow_base          = 100;
    issue_percent      = 30;
    arrive_percent     = 40;
    forward_percent    = 40;
    free_percent       = 30;
    drop_percent       = 15;
    rel_stall_percent  = 20;
    free_stall_percent = 20;
    random_order       = 1;
    auto_issue   = 1;
    auto_arrive  = 1;
    auto_forward = 1;
    auto_free    = 1;
    start = cycle;
    while (cycle - start < cycles) begin
      if (chance(0, 1) && (cycle - port_change_cycle) > 200) begin
        automatic int q = draw(0) % 2;
        port_up[q] <= !port_up[q];
        port_change_cycle = cycle;
      end
      environment_step();
      next_cycle();
    end
    $display("random %0d flows: point 0 %0d releases, %0d stored, %0d pseudo-arrivals, %0d drops, %0d exceptions, %0d port-down; point 1 %0d releases, %0d stored",
             flows, ref_releases[0], seen_stores[0], pseudo_count[0], ref_drops[0],
             ref_exceptions[0], ref_port_down[0], ref_releases[1], seen_stores[1]);
    rel_stall_percent  = 0;
    free_stall_percent = 0;
    drop_percent       = 0;
    port_up <= '1;
    port_change_cycle = cycle;
    drain();
    check_counters();
  endtask

  // Releases stall for a long time; arrivals must keep flowing.
  task automatic stalled_release_case();
    int blocked;
    int count;
    int tags [300];
    stall[0] = 1;
    count = 0;
    for (int i = 0; i < 300; i++) begin
      tags[i] = find_free_tag();
      issue(30 + i % 4, tags[i]);
      next_cycle();
    end
    for (int i = 0; i < 300; i++)
      arrive(0, tags[i ^ 1], VERDICT_PASS);
    blocked = 0;
    while (offers[0].size() != 0 && count < 2000) begin
      next_cycle();
      // only a pseudo-arrival may hold the port
      if (arr_valid[0] && !arr_ready[0] && !g_point[0].dut.pseudo_valid) blocked++;
      count++;
    end
    check(blocked == 0, $sformatf("arrival held back %0d cycles by a stalled release",
                                  blocked));
    check(offers[0].size() == 0, "arrivals not all taken while releases stall");
    repeat (50) next_cycle();
    stall[0] = 0;
    drain();
    check_counters();
  endtask

  // Release rate: a stored chain of 128 and in-order arrivals every 8 cycles.
  task automatic rate_case();
    int tags [129];
    int first;
    int last;
    int done_before;
    for (int i = 0; i < 129; i++) begin
      tags[i] = find_free_tag();
      issue(40, tags[i]);
      next_cycle();
    end
    for (int i = 1; i < 129; i++) begin
      arrive(0, tags[i], VERDICT_PASS);
      next_cycle();
    end
    repeat (20) next_cycle();
    done_before = ref_releases[0];
    arrive(0, tags[0], VERDICT_PASS);
    first = cycle;
    while (ref_releases[0] - done_before < 129 && cycle - first < 4000)
      next_cycle();
    last = cycle;
    check(last - first <= 129 * 8,
          $sformatf("chain of 129 released in %0d cycles, more than 8 a release", last - first));
    $display("rate: chain of 129 released in %0d cycles", last - first);
    drain();

    // one arrival every 8 cycles, shuffled in pairs, must not build a backlog
    for (int i = 0; i < 128; i++) begin
      tags[i] = find_free_tag();
      issue(41, tags[i]);
      next_cycle();
    end
    for (int i = 0; i < 128; i++) begin
      logic [31:0] waiting;
      arrive(0, tags[i ^ 1], VERDICT_PASS);
      repeat (8) next_cycle();
      if (i % 16 == 15) begin
        bus_read(0, REG_RELEASE_WAITING, waiting);
        check(waiting <= 2, $sformatf("release backlog of %0d at 8 cycles per arrival",
                                      waiting));
      end
    end
    drain();
    check_counters();
  endtask

  // Core reset in mid-traffic, a register read in the first bus cycle after
  // it, and an arrival in the first cycle after the sweep.
  task automatic reset_case();
    int tag;
    flows_in_use   = 4;
    flow_base      = 200;
    issue_percent  = 40;
    arrive_percent = 50;
    forward_percent = 50;
    free_percent   = 40;
    random_order   = 1;
    auto_issue = 1; auto_arrive = 1; auto_forward = 1; auto_free = 1;
    repeat (600) begin
      environment_step();
      next_cycle();
    end
    auto_issue = 0; auto_arrive = 0; auto_forward = 0; auto_free = 0;
    core_reset(1, 1);
    // arrival in the first cycle after the sweep
    tag = find_free_tag();
    issue(210, tag);
    arrive(0, tag, VERDICT_PASS);
    next_cycle();
    drain();
    check_counters();
  endtask

`ifdef ECC_INJECT
  // Bit errors written straight into the arrays of the model view: one and
  // two bits in an expected-sequence entry, one bit in a stored descriptor.
  task automatic ecc_case();
    int t;
    int u;
    logic [31:0] value;

    g_point[0].dut.u_expected.u_sram.array[300][2] ^= 1'b1;
    t = find_free_tag();
    issue(300, t);
    arrive(0, t, VERDICT_PASS);
    next_cycle();
    ref_corrected[0]++;
    drain();
    check_counters();

    t = find_free_tag();
    issue(301, t);
    next_cycle();
    u = find_free_tag();
    issue(301, u);
    arrive(0, u, VERDICT_PASS);
    repeat (20) next_cycle();
    g_point[0].dut.u_store.u_sram.array[u][13] ^= 1'b1;
    arrive(0, t, VERDICT_PASS);
    repeat (4) next_cycle();
    // the expected word of flow 301 is rewritten when sequence 1 releases
    ref_corrected[0]++;
    drain();
    check_counters();

    // Two check bits flipped: a double error with the data still right, so the
    // flow goes on and the write-back repairs the word.
    g_point[1].dut.u_expected.u_sram.array[302][16] ^= 1'b1;
    g_point[1].dut.u_expected.u_sram.array[302][17] ^= 1'b1;
    t = find_free_tag();
    issue(302, t);
    next_cycle();
    ref_double[1]++;
    drain();
    check_counters();
  endtask
`endif

  // --------------------------------------------------------------------------
  // ECC errors of both memories reported together
  // --------------------------------------------------------------------------
  int own_taken [$];
  int own_releases;
  int own_frees;

  always @(posedge clk)
    if (rst_n && reference_off) begin
      if (arr_valid[0] && arr_ready[0]) own_taken.push_back(cycle);
      if (rel_valid[0] && rel_ready[0]) own_releases++;
      if (free_valid[0] && free_ready[0]) own_frees++;
    end

  // ECC_INJECT arms the expected entry and word 0 of flow 7 with one mask.
  // A1 (seq 0, tag 1) is released at once and plants both errors, and A2
  // (seq 1, tag 2) follows `offset` cycles later and reads the entry. No tag
  // is issued, so no link forms and no pseudo-arrival of flow 7 rewrites the
  // entry between the two.
  task automatic ecc_pair_run(input logic [7:0] mask, input int offset,
                              output logic [31:0] corrected, output logic [31:0] doubled,
                              output int taken_offset);
    desc_t       first;
    desc_t       second;
    offer_t      o;
    int          start;
    bit          from_table;
    logic [31:0] value;
    logic [31:0] seq_lost;
    logic [31:0] ecc_drops;
    logic [31:0] unordered;
    logic [31:0] unfreed;
    bit          is_double;
    string       where;

    is_double    = $countones(mask) == 2;
    where        = $sformatf("mask 0x%02h, A2 at c+%0d", mask, offset);
    taken_offset = offset;

    core_reset(0);
    reference_off = 1;
    own_taken.delete();
    own_releases = 0;
    own_frees    = 0;

    bus_write(0, REG_ECC_INJECT, {8'h00, 12'd7, 1'b0, 3'b011, mask});
    bus_read(0, REG_ECC_INJECT, value);
    check(value == {8'h00, 12'd7, 1'b0, 3'b011, mask},
          $sformatf("%s: ECC_INJECT reads 0x%08h after the write", where, value));

    first           = '0;
    first.tag       = TAG_W'(1);
    first.flow      = FLOW_W'(7);
    first.handle    = HANDLE_W'(12'h031);
    first.length    = LEN_W'(100);
    first.pass_list = 12'hFFF;
    second          = first;
    second.tag      = TAG_W'(2);
    second.seq      = SEQ_W'(1);
    second.handle   = HANDLE_W'(12'h032);

    start        = cycle + 2;
    o.desc       = first;
    o.from_cycle = start;
    offers[0].push_back(o);
    o.desc       = second;
    o.from_cycle = start + offset;
    offers[0].push_back(o);

    while ((own_releases < 2 || rel_valid[0] || free_valid[0]) && cycle - start < 400)
      next_cycle();
    repeat (20) next_cycle();

    // The read-back of a descriptor with a double-bit error holds arr_ready
    // low for one cycle, which can put A2 a cycle later.
    check(own_taken.size() == 2 && own_taken[0] == start,
          $sformatf("%s: %0d arrivals taken, the first at c+%0d", where, own_taken.size(),
                    own_taken.size() ? own_taken[0] - start : 0));
    if (own_taken.size() == 2) begin
      taken_offset = own_taken[1] - own_taken[0];
      check(taken_offset == offset || (is_double && taken_offset == offset + 1),
            $sformatf("%s: A2 taken at c+%0d", where, taken_offset));
    end
    check(own_releases == 2, $sformatf("%s: %0d releases", where, own_releases));
    check(own_frees == 0, $sformatf("%s: %0d frees", where, own_frees));
    bus_read(0, REG_ECC_INJECT, value);
    check(value[10:8] == 3'b000, $sformatf("%s: ECC_INJECT 0x%08h, targets not taken", where,
                                           value));
    bus_read(0, REG_STORED_NOW, value);
    check(value == 0, $sformatf("%s: STORED_NOW %0d", where, value));
    bus_read(0, REG_RELEASE_WAITING, value);
    check(value == 0, $sformatf("%s: RELEASE_WAITING %0d", where, value));

    bus_read(0, REG_ECC_CORRECTED, corrected);
    bus_read(0, REG_ECC_DOUBLE, doubled);
    bus_read(0, REG_SEQ_LOST, seq_lost);
    bus_read(0, REG_ECC_DROPS, ecc_drops);
    bus_read(0, REG_UNORDERED, unordered);
    bus_read(0, REG_ECC_UNFREED0, unfreed);

    // A2 takes the entry from the bypass, which erases the error unseen, when
    // it enters S0 no later than the S4 cycle of A1.
    from_table = taken_offset > 4;

    if (is_double) begin
      check(corrected == 0, $sformatf("%s: ECC_CORRECTED %0d, expected 0", where,
                                      corrected));
      check(ecc_drops == 1, $sformatf("%s: ECC_DROPS %0d, expected 1", where, ecc_drops));
      check(seq_lost == 32'(from_table),
            $sformatf("%s: SEQ_LOST %0d, expected %0d", where, seq_lost, from_table));
      check(doubled == seq_lost + ecc_drops,
            $sformatf("%s: ECC_DOUBLE %0d, SEQ_LOST %0d + ECC_DROPS %0d", where, doubled,
                      seq_lost, ecc_drops));
      check(doubled == 32'(1 + from_table),
            $sformatf("%s: ECC_DOUBLE %0d, expected %0d", where, doubled, 1 + from_table));
      check(unordered == 32'(from_table),
            $sformatf("%s: UNORDERED %0d, expected %0d", where, unordered, from_table));
      check(unfreed == 1, $sformatf("%s: ECC_UNFREED0 %0d, expected 1", where, unfreed));
    end else begin
      check(corrected == 32'(1 + from_table),
            $sformatf("%s: ECC_CORRECTED %0d, expected %0d", where, corrected,
                      1 + from_table));
      check(doubled == 0 && seq_lost == 0 && ecc_drops == 0 && unordered == 0 && unfreed == 0,
            $sformatf("%s: ECC_DOUBLE %0d, SEQ_LOST %0d, ECC_DROPS %0d, UNORDERED %0d, %s %0d",
                      where, doubled, seq_lost, ecc_drops, unordered, "ECC_UNFREED0",
                      unfreed));
    end

    reference_off = 0;
  endtask

  task automatic ecc_pair_case(input logic [7:0] mask);
    logic [31:0] corrected;
    logic [31:0] doubled;
    int          taken_offset;
    string       counts;
    counts = "";
    for (int offset = 1; offset <= 16; offset++) begin
      ecc_pair_run(mask, offset, corrected, doubled, taken_offset);
      counts = {counts, $sformatf(" c+%0d %0d/%0d", taken_offset, corrected, doubled)};
    end
    core_reset(0);
    $display("ecc pair, mask 0x%02h, A2 taken at, ECC_CORRECTED/ECC_DOUBLE:%s", mask, counts);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  string case_list;
  int    seed;

  initial begin
    int fd;
    string path;
    int cases_found;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_list)) case_list = "";
    seed_streams(seed);
    for (int p = 0; p < POINTS; p++) begin
      arr_valid[p]  = 1'b0;
      arr_desc[p]   = '0;
      rel_ready[p]  = 1'b1;
      free_ready[p] = 1'b1;
      stall[p]      = 0;
      offer_taken[p] = 0;
    end
    reset_reference();

    repeat (3) @(negedge clk);
    por_n <= 1'b1;
    begin_case("power-on sweep");
    core_reset();
    end_case();

    // model counterexamples
    cases_found = 0;
    fd = 0;
    if (case_list != "")
      fd = $fopen(case_list, "r");
    if (fd == 0) begin
      begin_case("model cases");
      check(0, $sformatf("no case list (%s)", case_list));
      end_case();
    end else begin
      while (!$feof(fd)) begin
        path = "";
        void'($fgets(path, fd));
        if (path.len() > 0 && path[path.len()-1] == "\n")
          path = path.substr(0, path.len() - 2);
        if (path.len() == 0) continue;
        begin_case(path);
        run_scenario(path);
        end_case();
        cases_found++;
      end
      $fclose(fd);
      if (cases_found == 0) begin
        begin_case("model cases");
        check(0, "case list is empty");
        end_case();
      end
    end

    for (int gap = 1; gap <= 6; gap++)
      for (int order = 0; order < 3; order++) begin
        begin_case($sformatf("spacing %0d order %0d", gap, order));
        spacing_case(gap, order, 1 + gap * 3 + order);
        end_case();
      end

    for (int late = 0; late <= 24; late++) begin
      begin_case($sformatf("late arrival %0d", late));
      late_arrival_case(late, 50 + late);
      end_case();
    end

    for (int spacing = 1; spacing <= 4; spacing++) begin
      begin_case($sformatf("stale link, spacing %0d", spacing));
      stale_link_case(spacing);
      end_case();
    end

    begin_case("stalled release");
    stalled_release_case();
    end_case();

    begin_case("release rate");
    rate_case();
    end_case();

    begin_case("random, 4 flows");
    random_case(20000, 4);
    end_case();

    begin_case("random, 1 flow");
    random_case(10000, 1);
    end_case();

    begin_case("core reset in traffic");
    reset_case();
    end_case();

    $display("trace signature %016h", signature);

`ifdef ECC_INJECT
    // after the signature, since only the model view can inject
    begin_case("ECC errors");
    ecc_case();
    end_case();
`endif

    // after the signature, so that the replayed traces stay as they were
    begin_case("ECC errors of both memories, single-bit");
    ecc_pair_case(8'h01);
    end_case();

    begin_case("ECC errors of both memories, double-bit");
    ecc_pair_case(8'h03);
    end_case();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL: time-out in %s", case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
