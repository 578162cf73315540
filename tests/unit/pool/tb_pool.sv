// ============================================================================
// tb_pool.sv
// Self-checking testbench of one pool stand-in
// ============================================================================

`timescale 1ns/1ps

module tb_pool;
  import sfc_pkg::*;

  localparam int K = 2;

  localparam logic [11:0] REG_RULE_INDEX        = 12'h000;
  localparam logic [11:0] REG_RULE_DATA         = 12'h004;
  localparam logic [11:0] REG_POOL_CTRL         = 12'h008;
  localparam logic [11:0] REG_DISPATCHED        = 12'h010;
  localparam logic [11:0] REG_RETURNED          = 12'h014;
  localparam logic [11:0] REG_VERDICT_DROP      = 12'h018;
  localparam logic [11:0] REG_VERDICT_EXCEPTION = 12'h01C;
  localparam logic [11:0] REG_POOL_STATUS       = 12'h020;
  localparam logic [11:0] REG_TIMEOUT_LIMIT     = 12'h024;
  localparam logic [11:0] REG_TIMEOUTS          = 12'h028;
  localparam logic [11:0] REG_LATE_ANSWERS      = 12'h02C;
  localparam logic [11:0] REG_EXC_LOG_STATUS    = 12'h030;
  localparam logic [11:0] REG_EXC_LOG_LOST      = 12'h034;
  localparam logic [11:0] REG_EXC_LOG_DATA0     = 12'h038;
  localparam logic [11:0] REG_EXC_LOG_DATA1     = 12'h03C;
  localparam logic [11:0] REG_EXC_LOG_POP       = 12'h040;

  localparam logic [7:0] CODE_START   = 8'h40 + 8'(K);
  localparam logic [7:0] CODE_RETURN  = 8'h44 + 8'(K);
  localparam logic [7:0] CODE_TIMEOUT = 8'h48 + 8'(K);
  localparam logic [7:0] CODE_LATE    = 8'h4C + 8'(K);

  localparam int LIMIT_RESET = 4353;
  localparam int LOG_DEPTH   = 16;

  localparam int IN_DEPTH    = 16;
  localparam int STATUS_FILL = 9;

  // Cycles from the take to the return write, beyond the hold
  localparam int OVERHEAD = 3;

  // Return write to an open head
  localparam int HEAD_DELAY = 3;

  // The dispatch event is traced two cycles after the take, once the rule
  // read has been issued, and the return event one cycle after the return
  // write. The bench finds both instants from the events.
  localparam int DISPATCH_DELAY = 2;

  // --------------------------------------------------------------------------
  // Clock, resets, results
  // --------------------------------------------------------------------------
  logic clk        = 1'b0;
  logic por_n      = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rb_n   = 1'b0;
  always #10 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                    in_valid = 1'b0;
  logic                    in_ready;
  desc_t                   in_desc  = '0;
  logic  [NUM_PASSES-1:0]  ret_valid;
  logic  [NUM_PASSES-1:0]  ret_ready = '1;
  desc_t [NUM_PASSES-1:0]  ret_desc;
  logic                    rb_clk;
  logic                    rb_enable;
  logic                    rb_phase;
  logic                    rb_valid = 1'b0;
  logic                    rb_write = 1'b0;
  logic [11:0]             rb_addr  = '0;
  logic [31:0]             rb_wdata = '0;
  logic                    rb_ack;
  logic [31:0]             rb_rdata;
  trace_event_t            trace;

  sfc_pool #(.POOL_INDEX(K)) dut (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .rst_rb_n   (rst_rb_n),
    .por_n      (por_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_desc    (in_desc),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_desc   (ret_desc),
    .rb_phase   (rb_phase),
    .rb_valid   (rb_valid),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_ack     (rb_ack),
    .rb_rdata   (rb_rdata),
    .trace      (trace)
  );

  cell_clock_div2 u_div (
    .clk        (clk),
    .rst_n      (rst_rb_n),
    .div_clk    (rb_clk),
    .div_enable (rb_enable),
    .div_phase  (rb_phase)
  );

  // --------------------------------------------------------------------------
  // Random streams
  // --------------------------------------------------------------------------
  // Each process draws from its own stream, so the stimulus does not depend on
  // the order in which the simulator runs processes of one time step.
  int unsigned rng [16];

  function automatic int unsigned draw(input int stream);
    int unsigned x;
    x = rng[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng[stream] = x;
    return x;
  endfunction

  function automatic int unsigned draw_range(input int stream, input int unsigned low,
                                             input int unsigned high);
    return low + draw(stream) % (high - low + 1);
  endfunction

  task automatic seed_streams(input int seed);
    for (int i = 0; i < 16; i++)
      rng[i] = (32'h9E3779B9 * 32'(seed + 1) + 32'(i) * 32'h7F4A7C15) | 32'h1;
  endtask

  // --------------------------------------------------------------------------
  // Reference: rule table and LFSR
  // --------------------------------------------------------------------------
  // RULE_DATA[22:0], hang included
  typedef struct packed {
    logic        hang;
    logic [1:0]  verdict;
    logic [11:0] service_cycles;
    logic [7:0]  jitter_mask;
  } rule_t;

  rule_t       rule_model [256];
  rule_t       rule_alternate [256];
  bit          rule_in_flux [256];
  logic [15:0] seed_model = 16'h0001;
  logic [15:0] lfsr_model = 16'h0001;

  function automatic logic [15:0] lfsr_step(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  desc_t  sent        [512];
  bit     outstanding [512];
  int     exp_hold    [512];
  logic [1:0] exp_verdict [512];
  bit     exp_either  [512];
  longint accept_cycle [512];
  longint take_cycle  [512];
  longint return_cycle [512];
  longint leave_cycle [512];
  longint head_cycle [NUM_PASSES] = '{-10, -10, -10, -10};
  int     queued [$];
  bit     exact_timing = 1'b0;
  int     in_flight = 0;
  int     dispatched_count = 0;
  int     returned_count = 0;
  int     verdict_seen [4];
  int     hold_seen    [4];
  int     return_order [$];
  longint signature = 0;
  bit     dump_trace = 0;

  // --------------------------------------------------------------------------
  // Timeout reference
  // --------------------------------------------------------------------------
  // A slot times out when its answer, ready in cycle t + 3 + H, is not ready
  // by cycle t + L, with L sampled at the take in cycle t.
  typedef struct packed {
    logic [1:0]  number;
    logic [1:0]  slot;
    logic [1:0]  pass;
    logic [8:0]  tag;
    logic [15:0] seq;
    logic [11:0] flow;
    logic [15:0] stamp;
  } record_t;

  localparam int COUNT_DISPATCHED = 0;
  localparam int COUNT_RETURNED   = 1;
  localparam int COUNT_DROP       = 2;
  localparam int COUNT_EXCEPTION  = 3;
  localparam int COUNT_TIMEOUTS   = 4;
  localparam int COUNT_LATE       = 5;
  localparam int COUNT_LOST       = 6;

  bit      exp_hang      [512];
  bit      exp_timeout   [512];
  int      exp_limit     [512];
  bit      in_slot       [512];
  bit      forced_seen   [512];
  longint  forced_cycle  [512];
  longint  late_cycle    [512];
  int      slot_of       [512];
  int      slot_tag      [NUM_SLOTS] = '{-1, -1, -1, -1};
  longint  slot_free_from [NUM_SLOTS] = '{0, 0, 0, 0};
  bit      exact_timeout = 1'b0;
  int      late_pending  = 0;
  int      model_count [7] = '{0, 0, 0, 0, 0, 0, 0};
  record_t log_model [$];
  record_t logged_all [$];
  int      record_number = 0;
  int      limit_model   = LIMIT_RESET;
  longint  limit_write_cycle = -100;
  longint  pop_cycle = -100;

  // --------------------------------------------------------------------------
  // Counter reads, cycle by cycle
  // --------------------------------------------------------------------------
  // A counter read must return the count at the return write in whichever
  // cycle it samples the counter. The trace carries no verdict, so drops and
  // exceptions are counted here at the return write itself.
  int          write_drops       = 0;
  int          write_exceptions  = 0;
  bit          read_expected     = 1'b0;
  logic [31:0] read_expect;
  longint      last_return_write = -10;
  int          reads_after_write = 0;
  int      limit_race_hits = 0;
  int      pop_race_empty_hits = 0;
  int      pop_race_full_hits = 0;
  int      timeouts_seen = 0;

  function automatic logic [31:0] record_word0(input record_t r);
    return {1'b1, r.number, r.slot, r.pass, r.tag, r.seq};
  endfunction

  function automatic logic [31:0] record_word1(input record_t r);
    return {r.stamp, 2'b00, r.number, r.flow};
  endfunction

  // Forced skip: verdict 2, timeout bit 125, the kept fields, all else zero
  localparam logic [127:0] KEPT_FIELDS = (128'h1 << 124) | (128'hFFFF << 108) |
                                         (128'h3 << 66) | ((128'h1 << 62) - 128'h1);

  function automatic logic [127:0] forced_skip(input desc_t d);
    return (128'(d) & KEPT_FIELDS) | (128'h2 << 64) | (128'h1 << 125);
  endfunction

  always @(posedge clk) begin
    if (!rst_core_n) begin
      lfsr_model <= seed_model;
    end else if (in_valid && in_ready) begin
      automatic logic [7:0] index = {in_desc.profile, in_desc.l4_dport[3:0]};
      automatic rule_t rule = rule_model[index];
      automatic int tag = int'(in_desc.tag);
      check(!outstanding[tag], $sformatf("tag %0d dispatched twice", tag));
      sent[tag]         = in_desc;
      outstanding[tag]  = 1'b1;
      accept_cycle[tag] = cycle;
      queued.push_back(tag);
      exp_hold[tag]    = int'(rule.service_cycles) + int'(lfsr_model[7:0] & rule.jitter_mask);
      exp_verdict[tag] = rule.verdict;
      exp_either[tag]  = rule_in_flux[index];
      exp_hang[tag]    = rule.hang;
      lfsr_model       <= lfsr_step(lfsr_model);
      in_flight++;
      dispatched_count++;
    end
  end

  // --------------------------------------------------------------------------
  // Input queue model, exact to the cycle
  // --------------------------------------------------------------------------
  // Cycle e is judged at the end of cycle e + DISPATCH_DELAY, when its take
  // and return write are known from the events. The model holds the queue
  // fill and the busy slots at the start of the cycle being judged.
  localparam int RING = 64;

  bit  ring_push   [RING];
  bit  ring_ready  [RING];
  bit  ring_reset  [RING];
  bit  ring_take   [RING];
  bit  ring_return [RING];
  int  limit_at    [RING];
  int  model_fill  = 0;
  int  model_busy  = 0;
  int  fill_peak   = 0;
  bit  queue_check = 1'b0;

  // Slot of lowest number idle in cycle t, as the pool picks it
  task automatic take_start(input int tag, input longint t);
    automatic int slot = -1;
    automatic int limit;
    for (int i = NUM_SLOTS - 1; i >= 0; i--)
      if (slot_tag[i] < 0 && slot_free_from[i] <= t)
        slot = i;
    check(slot >= 0, $sformatf("cycle %0d: tag %0d taken with every slot busy", t, tag));
    if (slot < 0)
      slot = 0;
    slot_tag[slot]    = tag;
    slot_of[tag]      = slot;
    in_slot[tag]      = 1'b1;
    forced_seen[tag]  = 1'b0;
    take_cycle[tag]   = t;
    limit             = limit_at[int'(t % RING)];
    exp_limit[tag]    = limit;
    exp_timeout[tag]  = (limit != 0) && (exp_hang[tag] || exp_hold[tag] + 3 > limit);
    // An entry rewritten during the lookup is judged at the first event.
    if (exp_either[tag])
      exp_timeout[tag] = 1'b0;
    if (t == limit_write_cycle)
      limit_race_hits++;
    model_count[COUNT_DISPATCHED]++;
  endtask

  task automatic free_slot(input int tag, input longint c);
    automatic int slot = slot_of[tag];
    slot_tag[slot]       = -1;
    slot_free_from[slot] = c + 1;
    in_slot[tag]         = 1'b0;
    ring_return[int'(c % RING)] = 1'b1;
  endtask

  function automatic longint max2(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  // The forced skip is written in cycle t + L + 1 at the earliest and never
  // before t + 3.
  task automatic timeout_write(input int tag, input longint c);
    automatic longint earliest = take_cycle[tag] + max2(exp_limit[tag] + 1, 3);
    automatic desc_t  d = sent[tag];
    automatic record_t r;
    automatic int     index = {d.profile, d.l4_dport[3:0]};
    if (exp_either[tag] && (rule_model[index].hang || rule_alternate[index].hang)) begin
      exp_timeout[tag] = 1'b1;
      exp_hang[tag]    = 1'b1;
    end
    check(exp_timeout[tag] && !forced_seen[tag],
          $sformatf("cycle %0d: tag %0d timed out at t + %0d, limit %0d, hold %0d, hang %0d", c, tag,
                    c - take_cycle[tag], exp_limit[tag], exp_hold[tag], exp_hang[tag]));
    if (exact_timeout)
      check(c == earliest, $sformatf("tag %0d forced skip written at t + %0d, t + %0d expected", tag,
                                     c - take_cycle[tag], earliest - take_cycle[tag]));
    else
      check(c >= earliest, $sformatf("tag %0d forced skip written at t + %0d, t + %0d at the earliest",
                                     tag, c - take_cycle[tag], earliest - take_cycle[tag]));
    forced_seen[tag]  = 1'b1;
    forced_cycle[tag] = c;
    timeouts_seen++;
    model_count[COUNT_TIMEOUTS]++;
    r = '{number: 2'(record_number), slot: 2'(slot_of[tag]), pass: d.pass_index, tag: d.tag,
          seq: d.seq, flow: d.flow, stamp: d.timestamp};
    if (c == pop_cycle) begin
      if (log_model.size() == 0)
        pop_race_empty_hits++;
      if (log_model.size() == LOG_DEPTH - 1)
        pop_race_full_hits++;
    end
    if (log_model.size() < LOG_DEPTH) begin
      log_model.push_back(r);
      logged_all.push_back(r);
      record_number = (record_number + 1) % 4;
    end else begin
      model_count[COUNT_LOST]++;
    end
    if (exp_hang[tag])
      free_slot(tag, c);
    else
      late_pending++;
  endtask

  // A late answer takes the write port once more, no earlier than its
  // answer and the cycle after its forced skip.
  task automatic late_write(input int tag, input longint c);
    automatic longint earliest = max2(take_cycle[tag] + 3 + exp_hold[tag], forced_cycle[tag] + 1);
    check(forced_seen[tag] && !exp_hang[tag],
          $sformatf("cycle %0d: late answer of tag %0d without its forced skip", c, tag));
    if (exact_timeout)
      check(c == earliest, $sformatf("tag %0d late answer discarded at t + %0d, t + %0d expected", tag,
                                     c - take_cycle[tag], earliest - take_cycle[tag]));
    else
      check(c >= earliest, $sformatf("tag %0d late answer discarded at t + %0d, t + %0d at the earliest",
                                     tag, c - take_cycle[tag], earliest - take_cycle[tag]));
    late_cycle[tag] = c;
    model_count[COUNT_LATE]++;
    late_pending--;
    free_slot(tag, c);
  endtask

  always @(posedge clk) begin
    automatic int now = int'(cycle % RING);
    ring_push[now]   = in_valid && in_ready;
    ring_ready[now]  = in_ready;
    ring_reset[now]  = !rst_core_n;
    ring_take[now]   = 1'b0;
    ring_return[now] = 1'b0;

    if (!rst_core_n) begin
      queued.delete();
      for (int i = 0; i < NUM_SLOTS; i++) begin
        slot_tag[i]       = -1;
        slot_free_from[i] = 0;
      end
      for (int t = 0; t < 512; t++)
        in_slot[t] = 1'b0;
      late_pending = 0;
      foreach (model_count[i])
        model_count[i] = 0;
      log_model.delete();
      record_number = 0;
    end else if (trace.valid) begin
      automatic int tag = int'(trace.tag);
      signature = signature * 31 + {cycle[31:0], trace.code, 7'h0, trace.tag};
      if (dump_trace) $display("TRACE %0d %h %0d", cycle, trace.code, trace.tag);
      if (trace.code == CODE_START) begin
        take_start(tag, cycle - DISPATCH_DELAY);
        ring_take[int'((cycle - DISPATCH_DELAY) % RING)] = 1'b1;
        if (queued.size() == 0)
          check(1'b0, $sformatf("tag %0d dispatched from an empty queue", tag));
        else
          check(tag == queued.pop_front(), $sformatf("tag %0d dispatched out of queue order", tag));
      end else if (!in_slot[tag]) begin
        check(1'b0, $sformatf("cycle %0d: event %h for tag %0d, which holds no slot", cycle,
                              trace.code, tag));
      end else if (trace.code == CODE_RETURN) begin
        return_cycle[tag] = cycle - 1;
        check(!exp_timeout[tag] && !forced_seen[tag],
              $sformatf("tag %0d answered at t + %0d, limit %0d and hold %0d time it out", tag,
                        cycle - 1 - take_cycle[tag], exp_limit[tag], exp_hold[tag]));
        model_count[COUNT_RETURNED]++;
        free_slot(tag, cycle - 1);
      end else if (trace.code == CODE_TIMEOUT) begin
        timeout_write(tag, cycle - 1);
      end else if (trace.code == CODE_LATE) begin
        late_write(tag, cycle - 1);
      end else begin
        check(1'b0, $sformatf("trace code %h", trace.code));
      end
    end

    // reference for a counter read in this cycle
    if (rst_core_n && dut.u_rb_target.csr_rd) begin
      read_expected = 1'b1;
      case (dut.u_rb_target.csr_addr)
        REG_RETURNED:          read_expect = 32'(model_count[COUNT_RETURNED]);
        REG_VERDICT_DROP:      read_expect = 32'(write_drops);
        REG_VERDICT_EXCEPTION: read_expect = 32'(write_exceptions);
        REG_TIMEOUTS:          read_expect = 32'(model_count[COUNT_TIMEOUTS]);
        REG_LATE_ANSWERS:      read_expect = 32'(model_count[COUNT_LATE]);
        REG_EXC_LOG_LOST:      read_expect = 32'(model_count[COUNT_LOST]);
        default:               read_expected = 1'b0;
      endcase
      if (read_expected && cycle == last_return_write + 1)
        reads_after_write++;
    end
    if (!rst_core_n) begin
      write_drops      = 0;
      write_exceptions = 0;
    end else if (dut.answer_write) begin
      write_drops      += int'(dut.return_word.verdict == VERDICT_DROP);
      write_exceptions += int'(dut.return_word.verdict[1]);
    end
    if (rst_core_n && dut.return_pick != '0)
      last_return_write = cycle;

    // Register writes act at the end of the strobe cycle, after a record
    // written in the same cycle has been seen above.
    if (rst_core_n && dut.u_rb_target.csr_wr) begin
      if (dut.u_rb_target.csr_addr == REG_TIMEOUT_LIMIT) begin
        limit_model       = int'(dut.u_rb_target.csr_wdata[15:0]);
        limit_write_cycle = cycle;
      end
      if (dut.u_rb_target.csr_addr == REG_EXC_LOG_POP) begin
        pop_cycle = cycle;
        if (log_model.size() != 0 && log_model[0].number == dut.u_rb_target.csr_wdata[1:0])
          void'(log_model.pop_front());
      end
    end
    limit_at[int'((cycle + 1) % RING)] = limit_model;

    if (cycle > DISPATCH_DELAY + 1) begin
      automatic int  e         = int'((cycle - DISPATCH_DELAY) % RING);
      automatic int  previous  = int'((cycle - DISPATCH_DELAY - 1) % RING);
      automatic int  following = int'((cycle - DISPATCH_DELAY + 1) % RING);
      automatic bit  released  = !ring_reset[e] && ring_reset[previous];
      automatic bit  may_take  = !ring_reset[e] && model_fill > 0 && model_busy < NUM_SLOTS;
      if (queue_check) begin
        // The running flag may open the input in the first cycle after a
        // core reset or one cycle later.
        if (!released)
          check(ring_ready[e] == (!ring_reset[e] && model_fill < IN_DEPTH),
                $sformatf("cycle %0d: ready %0d with %0d queued", cycle - DISPATCH_DELAY,
                          ring_ready[e], model_fill));
        // a take just before a reset loses its event with the reset
        if (!ring_reset[following])
          check(ring_take[e] == may_take,
                $sformatf("cycle %0d: take %0d with %0d queued and %0d slots busy",
                          cycle - DISPATCH_DELAY, ring_take[e], model_fill, model_busy));
      end
      if (ring_reset[e]) begin
        model_fill = 0;
        model_busy = 0;
      end else begin
        model_fill += int'(ring_push[e]) - int'(ring_take[e]);
        model_busy += int'(ring_take[e]) - int'(ring_return[e]);
      end
      if (model_fill > fill_peak)
        fill_peak = model_fill;
    end
  end

  task automatic on_return(input int r, input desc_t d);
    automatic int    tag = int'(d.tag);
    automatic desc_t expected;
    automatic int    hold;
    if (!outstanding[tag]) begin
      check(1'b0, $sformatf("tag %0d returned but not outstanding", tag));
      return;
    end
    check(int'(d.pass_index) == r, $sformatf("tag %0d on head %0d, pass_index %0d", tag, r,
                                             d.pass_index));
    if (exp_timeout[tag]) begin
      check(forced_seen[tag] && 128'(d) == forced_skip(sent[tag]),
            $sformatf("tag %0d forced skip %032h, expected %032h", tag, 128'(d),
                      forced_skip(sent[tag])));
      check(cycle >= forced_cycle[tag] + HEAD_DELAY,
            $sformatf("tag %0d forced skip leaves %0d cycles after its write", tag,
                      cycle - forced_cycle[tag]));
      check(cycle >= head_cycle[r] + 2,
            $sformatf("head %0d passes two descriptors %0d cycles apart", r, cycle - head_cycle[r]));
      head_cycle[r]    = cycle;
      leave_cycle[tag] = cycle;
      outstanding[tag] = 1'b0;
      in_flight--;
      return_order.push_back(tag);
      return;
    end
    expected         = sent[tag];
    expected.verdict = d.verdict;
    check(d == expected, $sformatf("tag %0d returned with changed fields", tag));
    if (d.verdict == VERDICT_DROP)
      model_count[COUNT_DROP]++;
    if (d.verdict[1])
      model_count[COUNT_EXCEPTION]++;
    hold = int'(return_cycle[tag] - take_cycle[tag]) - OVERHEAD;
    if (exp_either[tag]) begin
      // the entry is old or new, never a mix of the two
      automatic int index = {sent[tag].profile, sent[tag].l4_dport[3:0]};
      automatic rule_t a = rule_model[index];
      automatic rule_t b = rule_alternate[index];
      automatic bit is_a = (d.verdict == a.verdict) && hold >= int'(a.service_cycles) &&
                           hold <= int'(a.service_cycles) + 8;
      automatic bit is_b = (d.verdict == b.verdict) && hold >= int'(b.service_cycles) &&
                           hold <= int'(b.service_cycles) + 8;
      check(is_a || is_b, $sformatf("tag %0d verdict %0d after %0d cycles matches neither entry",
                                    tag, d.verdict, hold));
      if (is_a) hold_seen[0]++;
      if (is_b) hold_seen[1]++;
    end else begin
      check(d.verdict == exp_verdict[tag], $sformatf("tag %0d verdict %0d, expected %0d", tag,
                                                     d.verdict, exp_verdict[tag]));
      if (exact_timing)
        check(hold == exp_hold[tag], $sformatf("tag %0d held %0d cycles, expected %0d", tag, hold,
                                               exp_hold[tag]));
      else
        check(hold >= exp_hold[tag], $sformatf("tag %0d held %0d cycles, at least %0d expected",
                                               tag, hold, exp_hold[tag]));
    end
    check(cycle >= return_cycle[tag] + HEAD_DELAY,
          $sformatf("tag %0d leaves its head %0d cycles after the return write, %0d at the earliest",
                    tag, cycle - return_cycle[tag], HEAD_DELAY));
    check(cycle >= head_cycle[r] + 2,
          $sformatf("head %0d passes two descriptors %0d cycles apart", r, cycle - head_cycle[r]));
    head_cycle[r]    = cycle;
    leave_cycle[tag] = cycle;
    verdict_seen[d.verdict]++;
    outstanding[tag] = 1'b0;
    in_flight--;
    returned_count++;
    return_order.push_back(tag);
  endtask

  // --------------------------------------------------------------------------
  // Input driver and return sinks
  // --------------------------------------------------------------------------
  desc_t in_queue [$];
  int    in_gap_percent = 0;
  int    ret_stall_percent [NUM_PASSES] = '{0, 0, 0, 0};
  bit    ret_blocked [NUM_PASSES] = '{0, 0, 0, 0};
  bit    ret_was_held [NUM_PASSES];
  desc_t ret_held_desc [NUM_PASSES];

  always @(posedge clk) begin
    if (!(in_valid && !in_ready)) begin
      if (in_queue.size() != 0 && draw(1) % 100 >= in_gap_percent) begin
        in_desc  <= in_queue.pop_front();
        in_valid <= 1'b1;
      end else begin
        in_valid <= 1'b0;
      end
    end
    if (!rst_core_n)
      check(!in_ready, "input closed during a core reset");
  end

  always @(posedge clk) begin
    for (int r = 0; r < NUM_PASSES; r++) begin
      if (rst_core_n) begin
        if (ret_was_held[r])
          check(ret_valid[r] && ret_desc[r] == ret_held_desc[r],
                $sformatf("head %0d changed while held", r));
        ret_was_held[r]  = ret_valid[r] && !ret_ready[r];
        ret_held_desc[r] = ret_desc[r];
        if (ret_valid[r] && ret_ready[r])
          on_return(r, ret_desc[r]);
      end else begin
        ret_was_held[r] = 1'b0;
      end
      ret_ready[r] <= !ret_blocked[r] && (draw(2) % 100 >= ret_stall_percent[r]);
    end
  end

  // --------------------------------------------------------------------------
  // Register-bus master
  // --------------------------------------------------------------------------
  bit          bus_go   = 0;
  bit          bus_done = 0;
  bit          bus_is_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  int          bus_wait;

  always @(posedge rb_clk) begin
    if (rb_enable) begin
      if (rb_valid && rb_ack) begin
        rb_valid  <= 1'b0;
        bus_rdata = rb_rdata;
        bus_done  = 1;
        bus_go    = 0;
      end else if (bus_go && !rb_valid && !bus_done) begin
        rb_valid <= 1'b1;
        rb_write <= bus_is_write;
        rb_addr  <= bus_addr;
        rb_wdata <= bus_wdata;
        bus_wait = 0;
      end else if (rb_valid) begin
        bus_wait++;
      end
    end
  end

  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bus_is_write  = write;
    bus_addr      = addr;
    bus_wdata     = wdata;
    bus_done      = 0;
    read_expected = 1'b0;
    bus_go        = 1;
    wait (bus_done);
    rdata = bus_rdata;
    if (!write && read_expected)
      check(rdata == read_expect, $sformatf("cycle %0d: counter %03h read %0d, %0d at its cycle",
                                            cycle, addr, rdata, read_expect));
    @(posedge clk);
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, addr, data, unused);
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] data);
    bus_access(1'b0, addr, '0, data);
  endtask

  task automatic write_rule(input logic [7:0] index, input logic [1:0] verdict,
                            input int service, input logic [7:0] mask);
    rule_t entry;
    entry = '{hang: 1'b0, verdict: verdict, service_cycles: 12'(service), jitter_mask: mask};
    bus_write(REG_RULE_INDEX, 32'(index));
    bus_write(REG_RULE_DATA, 32'(entry));
    rule_model[index] = entry;
  endtask

  task automatic write_seed(input logic [15:0] seed);
    bus_write(REG_POOL_CTRL, 32'(seed));
    seed_model = seed;
    lfsr_model = seed;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  int next_tag = 0;

  function automatic desc_t make_desc(input int pass, input logic [3:0] profile,
                                      input logic [3:0] dport_low);
    desc_t d;
    d = desc_t'({draw(0), draw(0), draw(0), draw(0)});
    d            = desc_t'(128'(d) & ~(128'h7 << 125));
    d.tag        = TAG_W'(next_tag);
    d.skip       = 1'b0;
    d.exception  = 1'b0;
    d.verdict    = VERDICT_PASS;
    d.pass_index = 2'(pass);
    d.profile    = profile;
    d.l4_dport   = {d.l4_dport[15:4], dport_low};
    next_tag     = (next_tag + 1) % 512;
    return d;
  endfunction

  task automatic send(input int pass, input logic [3:0] profile, input logic [3:0] dport_low);
    in_queue.push_back(make_desc(pass, profile, dport_low));
  endtask

  task automatic wait_idle(input string when, input int limit = 200000);
    int t;
    for (t = 0; t < limit; t++) begin
      @(posedge clk);
      if (in_queue.size() == 0 && !in_valid && in_flight == 0 && late_pending == 0)
        break;
    end
    check(t < limit, $sformatf("%s: all work returned (%0d left, %0d late answers due)", when,
                               in_flight, late_pending));
  endtask

  task automatic read_counters(output int values [4]);
    logic [31:0] value;
    bus_read(REG_DISPATCHED, value);        values[0] = int'(value);
    bus_read(REG_RETURNED, value);          values[1] = int'(value);
    bus_read(REG_VERDICT_DROP, value);      values[2] = int'(value);
    bus_read(REG_VERDICT_EXCEPTION, value); values[3] = int'(value);
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------
  task automatic power_on_sweep();
    logic [31:0] value;
    int          ready_early;
    int          wrong;
    rule_t       expected;

    ready_early = 0;
    for (int t = 0; t < 250; t++) begin
      @(posedge clk);
      if (in_ready) ready_early++;
    end
    check(ready_early == 0, "input closed during the power-on sweep");
    repeat (20) @(posedge clk);
    check(in_ready, "input open after the sweep");

    expected = '{hang: 1'b0, verdict: VERDICT_PASS, service_cycles: 12'd16, jitter_mask: 8'h00};
    wrong = 0;
    for (int i = 0; i < 256; i++) begin
      bus_write(REG_RULE_INDEX, 32'(i));
      bus_read(REG_RULE_DATA, value);
      if (value != 32'(expected)) wrong++;
      rule_model[i] = expected;
    end
    check(wrong == 0, $sformatf("%0d rule entries differ from the power-on value", wrong));
    bus_read(REG_POOL_CTRL, value);
    check(value == 32'h0001, $sformatf("POOL_CTRL resets to %h", value));
  endtask

  task automatic occupancy();
    int first;
    exact_timing = 1'b0;
    first = next_tag;
    for (int i = 0; i < 5; i++)
      send(0, 4'h0, 4'h0);
    wait_idle("occupancy");
    check(take_cycle[first + 4] - take_cycle[first] == 16 + OVERHEAD + 1,
          $sformatf("a slot is busy %0d cycles with 16 service cycles",
                    take_cycle[first + 4] - take_cycle[first]));
    check(return_cycle[first] - take_cycle[first] == 16 + OVERHEAD,
          "first return write 19 cycles after it was taken");
    check(take_cycle[first] == accept_cycle[first] + 1,
          "an idle slot takes a descriptor in the cycle after it enters the queue");
    check(leave_cycle[first] == return_cycle[first] + HEAD_DELAY,
          $sformatf("a return reaches its open head %0d cycles after the return write, %0d expected",
                    leave_cycle[first] - return_cycle[first], HEAD_DELAY));
    $display("slot occupancy with service 16, no jitter: %0d cycles",
             take_cycle[first + 4] - take_cycle[first]);
  endtask

  task automatic out_of_order();
    int a, b, c;
    write_rule(8'h10, VERDICT_PASS, 120, 8'h00);
    write_rule(8'h20, VERDICT_PASS, 10, 8'h00);
    return_order.delete();
    a = next_tag; send(1, 4'h1, 4'h0);
    b = next_tag; send(1, 4'h2, 4'h0);
    c = next_tag; send(1, 4'h2, 4'h0);
    wait_idle("out of order");
    check(return_order.size() == 3 && return_order[0] == b && return_order[1] == c &&
          return_order[2] == a, "later short work overtakes earlier long work");
  endtask

  task automatic verdicts();
    int start_counts [4];
    int end_counts [4];
    int seen_start [4];
    for (int v = 0; v < 4; v++)
      write_rule(8'h30 + 8'(v), 2'(v), 5 + v, 8'h03);
    read_counters(start_counts);
    seen_start = verdict_seen;
    for (int i = 0; i < 40; i++)
      send(draw_range(0, 0, 3), 4'h3, 4'(draw_range(0, 0, 3)));
    wait_idle("verdicts");
    read_counters(end_counts);
    for (int i = 0; i < 4; i++)
      end_counts[i] -= start_counts[i];
    check(end_counts[0] == 40, $sformatf("DISPATCHED rose by %0d", end_counts[0]));
    check(end_counts[1] == 40, $sformatf("RETURNED rose by %0d", end_counts[1]));
    check(end_counts[2] == verdict_seen[1] - seen_start[1],
          $sformatf("VERDICT_DROP rose by %0d, %0d drops seen", end_counts[2],
                    verdict_seen[1] - seen_start[1]));
    check(end_counts[3] == verdict_seen[2] + verdict_seen[3] - seen_start[2] - seen_start[3],
          $sformatf("VERDICT_EXCEPTION rose by %0d", end_counts[3]));
    check(verdict_seen[1] > seen_start[1] && verdict_seen[2] > seen_start[2] &&
          verdict_seen[3] > seen_start[3], "every verdict value was returned");
  endtask

  task automatic jitter();
    longint total;
    write_seed(16'hACE1);
    write_rule(8'h40, VERDICT_PASS, 8, 8'h1F);
    exact_timing = 1'b1;
    total = 0;
    for (int i = 0; i < 40; i++) begin
      automatic int tag = next_tag;
      send(2, 4'h4, 4'h0);
      wait_idle("jitter");
      total += return_cycle[tag] - take_cycle[tag] + 1;
    end
    exact_timing = 1'b0;
    $display("mean occupancy with service 8, jitter mask 0x1F: %0.2f cycles", real'(total) / 40.0);
  endtask

  task automatic heads_apart();
    logic [31:0] value;
    int          pass1_tags [$];
    write_rule(8'h50, VERDICT_PASS, 4, 8'h00);
    ret_blocked[1] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      pass1_tags.push_back(next_tag);
      send(1, 4'h5, 4'h0);
    end
    repeat (60) @(posedge clk);
    bus_read(REG_POOL_STATUS, value);
    check(value[3:0] != 4'h0 && value[5], $sformatf("a full pass-1 buffer holds a slot (%h)", value));
    check(in_flight == 6, "no pass-1 work leaves while its reorder point refuses");
    for (int i = 0; i < 8; i++)
      send(2, 4'h5, 4'h0);
    repeat (300) @(posedge clk);
    check(in_flight == 6, $sformatf("pass-2 work passes a blocked pass-1 head (%0d left)", in_flight));
    return_order.delete();
    ret_blocked[1] = 1'b0;
    wait_idle("heads apart");
    check(return_order.size() == 6 && return_order[0] == pass1_tags[0] &&
          return_order[5] == pass1_tags[5], "pass-1 work leaves in return order when unblocked");
  endtask

  function automatic int status_fill(input logic [31:0] value);
    return int'(value[STATUS_FILL +: 5]);
  endfunction

  // Long service keeps every slot busy while the queue fills, so the queue
  // must take exactly IN_DEPTH more and open again two cycles after the
  // first return write, when the freed slot has taken the next head.
  task automatic queue_fill(input logic [3:0] profile, output int first_tag);
    logic [31:0] value;
    int          accepted;
    longint      reopen;
    write_rule({profile, 4'h0}, VERDICT_PASS, 400, 8'h00);
    first_tag = next_tag;
    accepted  = dispatched_count;
    for (int i = 0; i < NUM_SLOTS + IN_DEPTH + 4; i++)
      send(draw_range(0, 0, 3), profile, 4'h0);
    repeat (60) @(posedge clk);
    check(dispatched_count - accepted == NUM_SLOTS + IN_DEPTH,
          $sformatf("queue takes %0d behind four busy slots", dispatched_count - accepted - NUM_SLOTS));
    check(!in_ready && in_valid, "input closed while the queue is full");
    bus_read(REG_POOL_STATUS, value);
    check(value[3:0] == 4'hF && status_fill(value) == IN_DEPTH,
          $sformatf("POOL_STATUS %h with four busy slots and a full queue", value));
  endtask

  task automatic queue_behind_busy_slots();
    int     first;
    int     fifth;
    int     next;
    queue_fill(4'h8, first);
    fifth = (first + NUM_SLOTS) % 512;
    next  = (first + NUM_SLOTS + IN_DEPTH) % 512;
    wait (!outstanding[first]);
    wait (outstanding[next]);
    repeat (DISPATCH_DELAY + 1) @(posedge clk);
    check(accept_cycle[next] == return_cycle[first] + 2,
          $sformatf("a full queue takes again %0d cycles after the first return write, 2 expected",
                    accept_cycle[next] - return_cycle[first]));
    check(take_cycle[fifth] == return_cycle[first] + 1,
          "the freed slot takes the queue head in the cycle after the return write");
    wait_idle("queue behind busy slots");
  endtask

  // A core reset empties the queue and the slots, and nothing queued before
  // it returns. The descriptor held on the input is taken after the reset.
  task automatic queue_core_reset();
    logic [31:0] value;
    int          first;
    int          counts [4];
    queue_fill(4'h9, first);
    queue_check = 1'b0;
    @(negedge clk);
    rst_core_n <= 1'b0;
    @(posedge clk);
    in_queue.delete();
    repeat (16) @(posedge clk);
    for (int t = 0; t < 512; t++)
      if (!(in_valid && t == int'(in_desc.tag)))
        outstanding[t] = 1'b0;
    in_flight = 0;
    @(negedge clk);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk);
    queue_check = 1'b1;
    bus_read(REG_POOL_STATUS, value);
    check($countones(value[3:0]) == 1 && value[7:4] == 4'h0 && status_fill(value) == 0,
          $sformatf("POOL_STATUS %h after a core reset with a full queue", value));
    read_counters(counts);
    check(counts[0] == 1 && counts[1] == 0,
          $sformatf("DISPATCHED %0d, RETURNED %0d after the core reset", counts[0], counts[1]));
    wait_idle("queue emptied by a core reset", 20000);
    read_counters(counts);
    check(counts[0] == 1 && counts[1] == 1,
          $sformatf("DISPATCHED %0d, RETURNED %0d once the held descriptor is back", counts[0],
                    counts[1]));
  endtask

  // A core reset also empties the return buffer and its heads.
  task automatic return_buffer_core_reset();
    logic [31:0] value;
    int          counts [4];
    write_rule(8'hB0, VERDICT_PASS, 4, 8'h00);
    ret_blocked[1] = 1'b1;
    for (int i = 0; i < 6; i++)
      send(1, 4'hB, 4'h0);
    repeat (60) @(posedge clk);
    bus_read(REG_POOL_STATUS, value);
    check(value[7:4] == 4'b0010 && $countones(value[3:0]) == 1,
          $sformatf("POOL_STATUS %h with the pass-1 buffer full", value));
    queue_check = 1'b0;
    @(negedge clk);
    rst_core_n <= 1'b0;
    repeat (16) @(posedge clk);
    for (int t = 0; t < 512; t++)
      outstanding[t] = 1'b0;
    in_flight = 0;
    @(negedge clk);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk);
    queue_check = 1'b1;
    ret_blocked[1] = 1'b0;
    bus_read(REG_POOL_STATUS, value);
    check(value[13:0] == 14'h0, $sformatf("POOL_STATUS %h after a core reset with a full return buffer",
                                         value));
    repeat (100) @(posedge clk);
    read_counters(counts);
    check(counts[0] == 0 && counts[1] == 0, $sformatf("nothing dispatched or returned after the reset (%0d %0d)",
                                                      counts[0], counts[1]));
  endtask

  // A register-bus reset leaves the queue and the slots alone.
  task automatic queue_bus_reset();
    logic [31:0] value;
    int          first;
    queue_fill(4'hA, first);
    @(negedge clk);
    rst_rb_n <= 1'b0;
    repeat (10) @(negedge clk);
    rst_rb_n <= 1'b1;
    bus_read(REG_POOL_STATUS, value);
    check(value[3:0] == 4'hF && status_fill(value) == IN_DEPTH,
          $sformatf("POOL_STATUS %h after a bus reset with a full queue", value));
    wait_idle("queue through a bus reset");
  endtask

  task automatic rule_write_under_traffic();
    rule_t first;
    rule_t second;
    first  = '{hang: 1'b0, verdict: VERDICT_PASS, service_cycles: 12'd20, jitter_mask: 8'h00};
    second = '{hang: 1'b0, verdict: VERDICT_DROP, service_cycles: 12'd45, jitter_mask: 8'h00};
    bus_write(REG_RULE_INDEX, 32'h60);
    bus_write(REG_RULE_DATA, 32'(first));
    rule_model[8'h60]     = first;
    rule_alternate[8'h60] = second;
    rule_in_flux[8'h60]   = 1'b1;
    hold_seen[0] = 0;
    hold_seen[1] = 0;
    in_gap_percent = 20;
    for (int i = 0; i < 300; i++)
      send(draw_range(0, 0, 3), 4'h6, 4'h0);
    for (int i = 0; i < 60; i++) begin
      bus_write(REG_RULE_DATA, 32'((i % 2 == 0) ? second : first));
      repeat (draw_range(0, 0, 40)) @(posedge clk);
    end
    wait_idle("rule write under traffic");
    rule_in_flux[8'h60] = 1'b0;
    in_gap_percent = 0;
    check(hold_seen[0] > 20 && hold_seen[1] > 20,
          $sformatf("both entries were used (%0d old, %0d new)", hold_seen[0], hold_seen[1]));
  endtask

  task automatic random_traffic(input int count);
    for (int i = 0; i < 16; i++)
      write_rule(8'h70 + 8'(i), 2'(draw_range(0, 0, 3)), draw_range(0, 0, 30),
                 8'(draw_range(0, 0, 255)));
    in_gap_percent = 30;
    for (int r = 0; r < NUM_PASSES; r++)
      ret_stall_percent[r] = 20 * r;
    for (int i = 0; i < count; i++)
      send(draw_range(0, 0, 3), 4'h7, 4'(draw_range(0, 0, 15)));
    wait_idle("random traffic");
    in_gap_percent = 0;
    for (int r = 0; r < NUM_PASSES; r++)
      ret_stall_percent[r] = 0;
  endtask

  task automatic core_reset_in_traffic();
    logic [31:0] value;
    int          counts [4];
    int          seen_start [4];
    int          taken_start;
    write_seed(16'h1234);
    write_rule(8'h10, VERDICT_EXCEPTION, 50, 8'h0F);
    in_gap_percent = 10;
    for (int i = 0; i < 60; i++)
      send(draw_range(0, 0, 3), 4'h1, 4'h0);
    repeat (200) @(posedge clk);

    // the descriptor on the input during the reset is taken after it
    queue_check = 1'b0;
    @(negedge clk);
    rst_core_n <= 1'b0;
    @(posedge clk);
    in_queue.delete();
    repeat (8) @(posedge clk);
    for (int t = 0; t < 512; t++)
      if (!(in_valid && t == int'(in_desc.tag)))
        outstanding[t] = 1'b0;
    in_flight      = 0;
    in_gap_percent = 0;
    send(0, 4'h1, 4'h0);
    seen_start  = verdict_seen;
    taken_start = dispatched_count;
    @(negedge clk);
    rst_core_n <= 1'b1;
    @(posedge clk);
    @(negedge clk);
    check(in_ready && in_valid, "input open in the first cycle after a core reset");
    @(posedge clk);
    queue_check = 1'b1;
    bus_read(REG_DISPATCHED, value);
    check(bus_wait <= 4, $sformatf("first access after core reset answered after %0d bus cycles",
                                   bus_wait));
    wait_idle("after core reset");
    read_counters(counts);
    check(counts[0] == dispatched_count - taken_start && counts[0] == counts[1] &&
          counts[2] == 0 && counts[3] == verdict_seen[2] - seen_start[2] && counts[3] >= 1,
          $sformatf("counters restart at core reset (%0d %0d %0d %0d)", counts[0], counts[1],
                    counts[2], counts[3]));
    bus_write(REG_RULE_INDEX, 32'h10);
    bus_read(REG_RULE_DATA, value);
    check(value == 32'(rule_model[8'h10]), "core reset keeps the rule table");
    bus_read(REG_POOL_CTRL, value);
    check(value == 32'h1234, "core reset keeps the seed");
  endtask

  task automatic bus_reset_in_traffic();
    logic [31:0] value;
    int          start_counts [4];
    read_counters(start_counts);
    in_gap_percent = 10;
    for (int i = 0; i < 100; i++)
      send(draw_range(0, 0, 3), 4'h7, 4'(draw_range(0, 0, 15)));
    repeat (150) @(posedge clk);
    @(negedge clk);
    rst_rb_n <= 1'b0;
    repeat (10) @(negedge clk);
    rst_rb_n <= 1'b1;
    bus_read(REG_DISPATCHED, value);
    check(value > 32'(start_counts[0]), "register read right after a bus reset");
    check(bus_wait <= 4, $sformatf("first access after bus reset answered after %0d bus cycles",
                                   bus_wait));
    wait_idle("bus reset in traffic");
    in_gap_percent = 0;
  endtask

  // --------------------------------------------------------------------------
  // Reorder timeout
  // --------------------------------------------------------------------------
  function automatic rule_t make_rule(input bit hang, input logic [1:0] verdict, input int service,
                                      input logic [7:0] mask);
    return '{hang: hang, verdict: verdict, service_cycles: 12'(service), jitter_mask: mask};
  endfunction

  task automatic write_rule_entry(input logic [7:0] index, input rule_t entry);
    bus_write(REG_RULE_INDEX, 32'(index));
    bus_write(REG_RULE_DATA, 32'(entry));
    rule_model[index] = entry;
  endtask

  task automatic set_limit(input int limit);
    bus_write(REG_TIMEOUT_LIMIT, 32'(limit));
  endtask

  task automatic pop_record(input int number);
    bus_write(REG_EXC_LOG_POP, 32'(number));
  endtask

  task automatic expect_register(input logic [11:0] addr, input int expected, input string name,
                                 input string what);
    logic [31:0] value;
    bus_read(addr, value);
    check(value == 32'(expected), $sformatf("%s: %s %0d, expected %0d", what, name, value, expected));
  endtask

  task automatic check_counters(input string what);
    expect_register(REG_DISPATCHED, model_count[COUNT_DISPATCHED], "DISPATCHED", what);
    expect_register(REG_RETURNED, model_count[COUNT_RETURNED], "RETURNED", what);
    expect_register(REG_VERDICT_DROP, model_count[COUNT_DROP], "VERDICT_DROP", what);
    expect_register(REG_VERDICT_EXCEPTION, model_count[COUNT_EXCEPTION], "VERDICT_EXCEPTION", what);
    expect_register(REG_TIMEOUTS, model_count[COUNT_TIMEOUTS], "TIMEOUTS", what);
    expect_register(REG_LATE_ANSWERS, model_count[COUNT_LATE], "LATE_ANSWERS", what);
    expect_register(REG_EXC_LOG_LOST, model_count[COUNT_LOST], "EXC_LOG_LOST", what);
    expect_register(REG_EXC_LOG_STATUS, log_model.size(), "EXC_LOG_STATUS", what);
  endtask

  task automatic expect_log_front(input string what);
    logic [31:0] word0;
    logic [31:0] word1;
    bus_read(REG_EXC_LOG_DATA0, word0);
    bus_read(REG_EXC_LOG_DATA1, word1);
    if (log_model.size() == 0)
      check(word0 == 32'h0 && word1 == 32'h0,
            $sformatf("%s: empty log reads %08h %08h", what, word0, word1));
    else
      check(word0 == record_word0(log_model[0]) && word1 == record_word1(log_model[0]),
            $sformatf("%s: oldest record %08h %08h, expected %08h %08h", what, word0, word1,
                      record_word0(log_model[0]), record_word1(log_model[0])));
  endtask

  // Read, check and remove every record, as software does
  task automatic drain_log(input string what);
    logic [31:0] word0;
    logic [31:0] word1;
    int          held;
    for (int n = 0; n < LOG_DEPTH + 4 && log_model.size() != 0; n++) begin
      held = log_model.size();
      expect_log_front(what);
      bus_read(REG_EXC_LOG_DATA0, word0);
      bus_read(REG_EXC_LOG_DATA1, word1);
      check(word0[31] && word0[30:29] == word1[13:12],
            $sformatf("%s: valid %0d, record numbers %0d and %0d", what, word0[31], word0[30:29],
                      word1[13:12]));
      pop_record(int'(word0[30:29]));
      check(log_model.size() == held - 1, $sformatf("%s: pop of the oldest record", what));
    end
    expect_register(REG_EXC_LOG_STATUS, 0, "EXC_LOG_STATUS", what);
    expect_log_front(what);
  endtask

  function automatic logic [31:0] expected_status(input logic [3:0] heads, input int queue_fill);
    logic [3:0] busy;
    logic [3:0] aborted;
    busy    = '0;
    aborted = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (slot_tag[i] >= 0) begin
        busy[i]    = 1'b1;
        aborted[i] = exp_timeout[slot_tag[i]] &&
                     (forced_seen[slot_tag[i]] || cycle > take_cycle[slot_tag[i]] + exp_limit[slot_tag[i]] + 2);
      end
    end
    return {14'h0, aborted, 5'(queue_fill), 1'b0, heads, busy};
  endfunction

  task automatic expect_status(input logic [3:0] heads, input int queue_fill, input string what);
    logic [31:0] value;
    logic [31:0] expected;
    expected = expected_status(heads, queue_fill);
    bus_read(REG_POOL_STATUS, value);
    check(value == expected, $sformatf("%s: POOL_STATUS %08h, expected %08h", what, value, expected));
  endtask

  task automatic core_reset_pulse();
    queue_check = 1'b0;
    @(negedge clk);
    rst_core_n <= 1'b0;
    @(posedge clk);
    in_queue.delete();
    repeat (16) @(posedge clk);
    for (int t = 0; t < 512; t++)
      outstanding[t] = 1'b0;
    in_flight = 0;
    @(negedge clk);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk);
    queue_check = 1'b1;
  endtask

  // An answer ready in cycle t + L wins, one first ready in t + L + 1 loses
  task automatic timeout_edge();
    logic [31:0] value;
    int          tag;
    int          first;
    int          second;
    int          third;
    int          drops;
    bus_read(REG_TIMEOUT_LIMIT, value);
    check(value == 32'(LIMIT_RESET), $sformatf("TIMEOUT_LIMIT resets to %0d", value));
    check_counters("no timeout at the power-on limit");
    check(model_count[COUNT_TIMEOUTS] == 0, "no timeout expected at the power-on limit");
    expect_log_front("log after power-on");
    expect_status(4'h0, 0, "idle pool");

    write_seed(16'h0000);
    set_limit(40);
    write_rule_entry(8'hC0, make_rule(1'b0, VERDICT_PASS, 37, 8'hFF));
    write_rule_entry(8'hC1, make_rule(1'b0, VERDICT_PASS, 38, 8'h00));
    write_rule_entry(8'hC2, make_rule(1'b0, VERDICT_DROP, 38, 8'h00));
    write_rule_entry(8'hC3, make_rule(1'b1, VERDICT_PASS, 5, 8'h00));
    write_rule_entry(8'hC4, make_rule(1'b0, VERDICT_EXCEPTION, 300, 8'h00));
    exact_timing  = 1'b1;
    exact_timeout = 1'b1;

    tag = next_tag;
    send(0, 4'hC, 4'h0);
    wait_idle("answer in t + L");
    check(!forced_seen[tag] && return_cycle[tag] == take_cycle[tag] + 40,
          "an answer ready in t + L is returned in t + L");
    check_counters("answer in t + L");

    tag = next_tag;
    send(1, 4'hC, 4'h1);
    wait_idle("answer in t + L + 1");
    check(forced_seen[tag] && forced_cycle[tag] == take_cycle[tag] + 41 &&
          late_cycle[tag] == take_cycle[tag] + 42,
          "an answer first ready in t + L + 1 times out in t + L + 1 and is discarded in t + L + 2");
    check_counters("answer in t + L + 1");

    drops = model_count[COUNT_DROP];
    tag = next_tag;
    send(2, 4'hC, 4'h2);
    wait_idle("late drop");
    check(forced_seen[tag] && model_count[COUNT_DROP] == drops, "a late drop is discarded");
    check_counters("late drop");

    tag = next_tag;
    send(3, 4'hC, 4'h3);
    wait_idle("hang");
    check(forced_seen[tag] && forced_cycle[tag] == take_cycle[tag] + 41 &&
          slot_free_from[0] == take_cycle[tag] + 42, "a hung slot is idle after its forced skip");
    check_counters("hang");

    // slots of late answers stay busy and aborted
    first = next_tag;
    send(0, 4'hC, 4'h4);
    second = next_tag;
    send(1, 4'hC, 4'h4);
    repeat (100) @(posedge clk);
    bus_read(REG_POOL_STATUS, value);
    check(value == 32'h0000_C003, $sformatf("POOL_STATUS %08h with two aborted slots", value));
    third = next_tag;
    send(2, 4'hC, 4'h0);
    wait_idle("late answers");
    check(slot_of[first] == 0 && slot_of[second] == 1 && slot_of[third] == 2 &&
          !forced_seen[third] && late_cycle[first] == take_cycle[first] + 303,
          "an aborted slot takes nothing until its late answer");
    expect_status(4'h0, 0, "after the late answers");
    check(log_model.size() == 5, "five records");
    check_counters("late answers");
    drain_log("records of the edge cases");
    check_counters("log drained");
    exact_timing  = 1'b0;
    exact_timeout = 1'b0;
  endtask

  // Limits 1 and 2 time out every descriptor, limit 3 only holds above zero
  task automatic small_limits();
    int tag;
    write_rule_entry(8'hC5, make_rule(1'b0, VERDICT_PASS, 0, 8'h00));
    write_rule_entry(8'hC6, make_rule(1'b0, VERDICT_DROP, 1, 8'h00));
    exact_timing  = 1'b1;
    exact_timeout = 1'b1;
    for (int limit = 1; limit <= 3; limit++) begin
      set_limit(limit);
      tag = next_tag;
      send(0, 4'hC, 4'h5);
      wait_idle("hold 0");
      if (limit < 3)
        check(forced_seen[tag] && forced_cycle[tag] == take_cycle[tag] + 3 &&
              late_cycle[tag] == take_cycle[tag] + 4,
              $sformatf("limit %0d, hold 0: forced skip in t + 3, late answer in t + 4", limit));
      else
        check(!forced_seen[tag] && return_cycle[tag] == take_cycle[tag] + 3,
              "limit 3, hold 0: answer in t + 3");
      tag = next_tag;
      send(1, 4'hC, 4'h6);
      wait_idle("hold 1");
      check(forced_seen[tag] && forced_cycle[tag] == take_cycle[tag] + ((limit < 3) ? 3 : 4),
            $sformatf("limit %0d, hold 1: forced skip in t + %0d", limit, (limit < 3) ? 3 : 4));
      tag = next_tag;
      send(2, 4'hC, 4'h3);
      wait_idle("hang");
      check(forced_seen[tag] && forced_cycle[tag] == take_cycle[tag] + ((limit < 3) ? 3 : 4),
            $sformatf("limit %0d, hang: forced skip in t + %0d", limit, (limit < 3) ? 3 : 4));
      check_counters($sformatf("limit %0d", limit));
    end
    drain_log("records of limits 1 to 3");
    exact_timing  = 1'b0;
    exact_timeout = 1'b0;
  endtask

  // TIMEOUT_LIMIT is sampled at the take
  task automatic limit_sampled_at_take();
    int tags [4];
    int hits;
    write_rule_entry(8'hD0, make_rule(1'b0, VERDICT_PASS, 100, 8'h00));
    write_rule_entry(8'hD1, make_rule(1'b0, VERDICT_PASS, 30, 8'h00));
    set_limit(50);
    for (int i = 0; i < 2; i++) begin
      tags[i] = next_tag;
      send(i, 4'hD, 4'h0);
    end
    repeat (10) @(posedge clk);
    set_limit(200);
    for (int i = 2; i < 4; i++) begin
      tags[i] = next_tag;
      send(i, 4'hD, 4'h0);
    end
    repeat (20) @(posedge clk);
    set_limit(50);
    wait_idle("limit written while busy");
    check(forced_seen[tags[0]] && forced_seen[tags[1]] && !forced_seen[tags[2]] && !forced_seen[tags[3]],
          "busy slots keep the limit sampled at their take");
    check_counters("limit written while busy");

    // A take in the cycle of the write samples the old value.
    hits = limit_race_hits;
    for (int delay = 0; delay < 12; delay++) begin
      set_limit(60);
      fork
        set_limit(20);
        begin
          repeat (delay) @(posedge clk);
          send(delay % 4, 4'hD, 4'h1);
        end
      join
      wait_idle("take around a limit write");
    end
    check(limit_race_hits > hits, "a take fell in the cycle of a limit write");
    check_counters("takes around limit writes");
    drain_log("records of the limit writes");
  endtask

  // Four hung slots, then the pool goes on
  task automatic four_hung_slots();
    int first;
    set_limit(100);
    write_rule_entry(8'hE0, make_rule(1'b1, VERDICT_PASS, 0, 8'h00));
    write_rule_entry(8'hE1, make_rule(1'b0, VERDICT_DROP, 10, 8'h00));
    first = next_tag;
    for (int i = 0; i < NUM_SLOTS; i++)
      send(i, 4'hE, 4'h0);
    for (int i = 0; i < 6; i++)
      send(draw_range(0, 0, 3), 4'hE, 4'h1);
    repeat (60) @(posedge clk);
    expect_status(4'h0, 6, "four hung slots before their limit");
    wait_idle("four hung slots");
    check(forced_cycle[first] == take_cycle[first] + 101, "first hung slot times out in t + L + 1");
    check_counters("four hung slots");
    for (int i = 0; i < 30; i++)
      send(draw_range(0, 0, 3), 4'hE, 4'h1);
    wait_idle("after four hung slots");
    check_counters("traffic after four hung slots");
    drain_log("records of four hung slots");
  endtask

  // An answer waiting for room never times out, a forced skip waits for room
  task automatic full_fifo_no_timeout();
    int tags [6];
    int hung;
    set_limit(30);
    write_rule_entry(8'hE2, make_rule(1'b0, VERDICT_PASS, 5, 8'h00));
    ret_blocked[2] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      tags[i] = next_tag;
      send(2, 4'hE, 4'h2);
    end
    repeat (300) @(posedge clk);
    expect_status(4'b0100, 0, "answer waiting for room past its limit");
    check_counters("answer waiting for room");
    hung = next_tag;
    send(2, 4'hE, 4'h0);
    repeat (100) @(posedge clk);
    expect_status(4'b0100, 0, "forced skip waiting for room");
    ret_blocked[2] = 1'b0;
    wait_idle("full return FIFO");
    for (int i = 0; i < 6; i++)
      check(!forced_seen[tags[i]], $sformatf("answer %0d waiting for room timed out", i));
    check(forced_seen[hung], "hung slot behind a full FIFO times out");
    check_counters("full return FIFO");
    drain_log("record behind a full FIFO");
  endtask

  // Log order, numbered pops, overflow and pops meeting records
  task automatic exception_log();
    logic [31:0] first0;
    logic [31:0] first1;
    logic [31:0] again0;
    logic [31:0] again1;
    logic [31:0] value;
    int          hits;
    int          number;
    set_limit(20);
    for (int i = 0; i < LOG_DEPTH + 4; i++)
      send(draw_range(0, 0, 3), 4'hE, 4'h0);
    wait_idle("twenty timeouts");
    check(log_model.size() == LOG_DEPTH && model_count[COUNT_LOST] == 4,
          "sixteen records kept and four lost");
    check_counters("full log");

    bus_read(REG_EXC_LOG_DATA0, first0);
    bus_read(REG_EXC_LOG_DATA1, first1);
    bus_read(REG_EXC_LOG_DATA0, again0);
    bus_read(REG_EXC_LOG_DATA1, again1);
    check(first0 == again0 && first1 == again1 && first0[31], "log reads have no side effect");
    for (int k = 1; k < 4; k++) begin
      pop_record((int'(first0[30:29]) + k) % 4);
      expect_register(REG_EXC_LOG_STATUS, LOG_DEPTH, "EXC_LOG_STATUS", "pop of another number");
    end
    expect_log_front("after pops of other numbers");
    drain_log("full log");
    for (int k = 0; k < 4; k++)
      pop_record(k);
    expect_log_front("pops of an empty log");
    bus_read(REG_EXC_LOG_POP, value);
    check(value == 32'h0, $sformatf("EXC_LOG_POP reads %08h", value));
    check_counters("empty log");

    // A record written into an empty log is not removed by a pop in its cycle.
    // Bus writes start on every second cycle, so the pop moves in steps of
    // two and the descriptor in steps of one.
    hits = pop_race_empty_hits;
    for (int delay = 0; delay < 16; delay++) begin
      number = record_number;
      do @(negedge clk); while (!rb_phase);
      fork
        begin
          repeat (12 + 2 * (delay / 2)) @(posedge clk);
          pop_record(number);
        end
        begin
          repeat (delay % 2) @(negedge clk);
          send(delay % 4, 4'hE, 4'h0);
        end
      join
      wait_idle("pop around a record into an empty log");
      expect_register(REG_EXC_LOG_STATUS, log_model.size(), "EXC_LOG_STATUS", "pop around a record");
      expect_log_front("pop around a record into an empty log");
      drain_log("pop around a record into an empty log");
    end
    check(pop_race_empty_hits > hits, "a pop fell in the cycle of a record into an empty log");

    // A pop from a full log acts before a timeout in its cycle.
    for (int i = 0; i < LOG_DEPTH; i++)
      send(draw_range(0, 0, 3), 4'hE, 4'h0);
    wait_idle("refill");
    hits = pop_race_full_hits;
    for (int delay = 0; delay < 16; delay++) begin
      number = int'(log_model[0].number);
      do @(negedge clk); while (!rb_phase);
      fork
        begin
          repeat (12 + 2 * (delay / 2)) @(posedge clk);
          pop_record(number);
        end
        begin
          repeat (delay % 2) @(negedge clk);
          send(delay % 4, 4'hE, 4'h0);
        end
      join
      wait_idle("pop around a timeout into a full log");
      check_counters("pop around a timeout into a full log");
      expect_log_front("pop around a timeout into a full log");
      if (log_model.size() < LOG_DEPTH) begin
        send(0, 4'hE, 4'h0);
        wait_idle("top up");
      end
    end
    check(pop_race_full_hits > hits, "a pop from a full log fell in the cycle of a timeout");
    drain_log("after the full-log pops");
    check_counters("after the full-log pops");
  endtask

  // A register-bus reset leaves the log, the timers and the counters
  task automatic log_bus_reset();
    int number;
    int late;
    set_limit(20);
    write_rule_entry(8'hE3, make_rule(1'b0, VERDICT_PASS, 400, 8'h00));
    for (int i = 0; i < 3; i++)
      send(i, 4'hE, 4'h0);
    late = next_tag;
    send(3, 4'hE, 4'h3);
    repeat (100) @(posedge clk);
    @(negedge clk);
    rst_rb_n <= 1'b0;
    repeat (10) @(negedge clk);
    rst_rb_n <= 1'b1;
    expect_status(4'h0, 0, "after a bus reset");
    check_counters("after a bus reset");
    expect_log_front("after a bus reset");
    wait_idle("late answer across a bus reset");
    check(late_cycle[late] >= take_cycle[late] + 403, "late answer kept through a bus reset");
    check_counters("late answer across a bus reset");

    // a pop repeated after a lost response removes nothing more
    number = int'(log_model[0].number);
    pop_record(number);
    pop_record(number);
    expect_register(REG_EXC_LOG_STATUS, 3, "EXC_LOG_STATUS", "repeated pop");
    expect_log_front("repeated pop");
    drain_log("bus reset");
  endtask

  // Random rules and limits, the log read and emptied while timeouts go on
  task automatic timeouts_in_traffic(input int count);
    logic [31:0] word0;
    logic [31:0] word1;
    int          next_record;
    int          limits [5] = '{6, 12, 25, 40, 70};
    int          popped;
    write_seed(16'hBEEF);
    for (int i = 1; i < 16; i++)
      write_rule_entry(8'hF0 + 8'(i), make_rule(draw_range(0, 0, 4) == 0, 2'(draw_range(0, 0, 3)),
                                                 draw_range(0, 0, 60), 8'(draw_range(0, 0, 15))));
    set_limit(40);
    next_record = logged_all.size();
    popped = 0;
    in_gap_percent = 20;
    for (int r = 0; r < NUM_PASSES; r++)
      ret_stall_percent[r] = 15 * r;
    for (int i = 0; i < count; i++)
      send(draw_range(0, 0, 3), 4'hF, 4'(draw_range(0, 1, 15)));
    while (!(in_queue.size() == 0 && !in_valid && in_flight == 0 && late_pending == 0)) begin
      bus_read(REG_EXC_LOG_DATA0, word0);
      if (word0[31]) begin
        bus_read(REG_EXC_LOG_DATA1, word1);
        check(next_record < logged_all.size() && word0 == record_word0(logged_all[next_record]) &&
              word1 == record_word1(logged_all[next_record]),
              $sformatf("record %0d read in traffic %08h %08h", next_record, word0, word1));
        next_record++;
        popped++;
        pop_record(int'(word0[30:29]));
      end
      if (draw(3) % 8 == 0)
        set_limit(limits[draw_range(3, 0, 4)]);
      repeat (draw_range(3, 0, 20)) @(posedge clk);
    end
    in_gap_percent = 0;
    for (int r = 0; r < NUM_PASSES; r++)
      ret_stall_percent[r] = 0;
    check(popped > 20 && model_count[COUNT_LATE] > 0, $sformatf("%0d records read in traffic", popped));
    check(next_record + log_model.size() == logged_all.size(), "every record read or still held");
    check_counters("timeouts in traffic");
    drain_log("timeouts in traffic");
    $display("timeouts in traffic: %0d timeouts, %0d late answers, %0d records read, %0d lost",
             model_count[COUNT_TIMEOUTS], model_count[COUNT_LATE], popped, model_count[COUNT_LOST]);
  endtask

  task automatic timeout_registers();
    logic [31:0] value;
    bus_write(REG_RULE_INDEX, 32'hCF);
    bus_write(REG_RULE_DATA, 32'hFFFF_FFFF);
    bus_read(REG_RULE_DATA, value);
    check(value == 32'h007F_FFFF, $sformatf("RULE_DATA reads %08h after all ones", value));
    bus_write(REG_RULE_DATA, 32'h0040_1234);
    bus_read(REG_RULE_DATA, value);
    check(value == 32'h0040_1234, $sformatf("RULE_DATA hang bit reads %08h", value));
    rule_model[8'hCF] = rule_t'(23'h40_1234);
    bus_write(REG_TIMEOUT_LIMIT, 32'hFFFF_FFFF);
    bus_read(REG_TIMEOUT_LIMIT, value);
    check(value == 32'h0000_FFFF, $sformatf("TIMEOUT_LIMIT reads %08h after all ones", value));
    bus_write(REG_TIMEOUTS, 32'h1234);
    bus_write(REG_EXC_LOG_STATUS, 32'h3);
    check_counters("writes to read-only registers");
  endtask

  // A rule entry rewritten between a hung engine and a fast drop while slots
  // look it up. Either entry gives its own outcome whole, hang included.
  task automatic hang_rule_write_under_traffic();
    rule_t hung;
    rule_t fast;
    hung = make_rule(1'b1, VERDICT_EXCEPTION, 100, 8'h00);
    fast = make_rule(1'b0, VERDICT_DROP, 10, 8'h00);
    set_limit(30);
    write_rule_entry(8'hD8, hung);
    rule_alternate[8'hD8] = fast;
    rule_in_flux[8'hD8]   = 1'b1;
    hold_seen[0] = 0;
    hold_seen[1] = 0;
    in_gap_percent = 20;
    for (int i = 0; i < 200; i++)
      send(draw_range(0, 0, 3), 4'hD, 4'h8);
    for (int i = 0; i < 60; i++) begin
      bus_write(REG_RULE_DATA, 32'((i % 2 == 0) ? fast : hung));
      repeat (draw_range(0, 0, 30)) @(posedge clk);
    end
    wait_idle("hang bit written under traffic");
    rule_in_flux[8'hD8] = 1'b0;
    in_gap_percent = 0;
    check(hold_seen[1] > 10 && model_count[COUNT_TIMEOUTS] > 10,
          $sformatf("both entries were used (%0d answered, %0d timeouts)", hold_seen[1],
                    model_count[COUNT_TIMEOUTS]));
    check_counters("hang bit written under traffic");
    drain_log("hang bit written under traffic");
  endtask

  // Limit 0, then a core reset over busy, aborted and logged slots
  task automatic limit_zero_and_core_reset();
    logic [31:0] value;
    int          tag;
    int          late;
    set_limit(0);
    write_rule_entry(8'hD2, make_rule(1'b0, VERDICT_EXCEPTION, 600, 8'h00));
    write_rule_entry(8'hD3, make_rule(1'b1, VERDICT_PASS, 10, 8'h00));
    write_rule_entry(8'hD4, make_rule(1'b0, VERDICT_PASS, 2000, 8'h00));
    exact_timing = 1'b1;
    tag = next_tag;
    send(0, 4'hD, 4'h2);
    wait_idle("limit 0");
    check(!forced_seen[tag] && return_cycle[tag] == take_cycle[tag] + 603, "limit 0 disables the timeout");
    exact_timing = 1'b0;
    send(1, 4'hD, 4'h3);
    repeat (LIMIT_RESET + 200) @(posedge clk);
    expect_status(4'h0, 0, "hung slot with limit 0");
    bus_read(REG_POOL_STATUS, value);
    check(value == 32'h0000_0001, $sformatf("POOL_STATUS %08h with a hang and limit 0", value));
    check_counters("hang with limit 0");

    set_limit(30);
    late = next_tag;
    send(2, 4'hD, 4'h4);
    send(3, 4'hD, 4'h3);
    repeat (200) @(posedge clk);
    bus_read(REG_POOL_STATUS, value);
    check(value == 32'h0000_8003, $sformatf("POOL_STATUS %08h with a hang, an aborted slot", value));
    check_counters("before the core reset");
    expect_log_front("before the core reset");

    core_reset_pulse();
    bus_read(REG_POOL_STATUS, value);
    check(value == 32'h0, $sformatf("POOL_STATUS %08h after a core reset", value));
    foreach (model_count[i])
      check(model_count[i] == 0, $sformatf("counter %0d cleared in the reference", i));
    check_counters("after the core reset");
    expect_log_front("after the core reset");
    bus_read(REG_TIMEOUT_LIMIT, value);
    check(value == 32'd30, "core reset keeps TIMEOUT_LIMIT");
    bus_write(REG_RULE_INDEX, 32'hD3);
    bus_read(REG_RULE_DATA, value);
    check(value == 32'(rule_model[8'hD3]) && value[22], "core reset keeps the hang bit");

    // the aborted slot's late answer is gone, the record number restarts
    repeat (2200) @(posedge clk);
    tag = next_tag;
    send(0, 4'hD, 4'h3);
    wait_idle("timeout after the core reset");
    bus_read(REG_EXC_LOG_DATA0, value);
    check(value[31] && value[30:29] == 2'd0 && value[24:16] == 9'(tag),
          $sformatf("first record after a core reset %08h", value));
    check_counters("timeout after the core reset");
    drain_log("after the core reset");
    set_limit(LIMIT_RESET);
  endtask

  // Power-on restores the limit and sweeps the hang bits away.
  // Back-to-back reads of every counter of the return write while answers,
  // forced skips, late answers and lost records are written in most cycles.
  task automatic counter_reads_in_traffic(input int count);
    logic [31:0] value;
    logic [11:0] counters [6] = '{REG_RETURNED, REG_VERDICT_DROP, REG_VERDICT_EXCEPTION,
                                  REG_TIMEOUTS, REG_LATE_ANSWERS, REG_EXC_LOG_LOST};
    int          reads = 0;
    int          near_start = reads_after_write;
    int          lost_start = model_count[COUNT_LOST];
    for (int i = 1; i < 16; i++)
      write_rule_entry(8'hE0 + 8'(i), make_rule(draw_range(0, 0, 5) == 0, 2'(draw_range(0, 0, 3)),
                                                 draw_range(0, 0, 12), 8'(draw_range(0, 0, 7))));
    set_limit(10);
    in_gap_percent = 10;
    for (int i = 0; i < count; i++)
      send(draw_range(0, 0, 3), 4'hE, 4'(draw_range(0, 1, 15)));
    while (!(in_queue.size() == 0 && !in_valid && in_flight == 0 && late_pending == 0)) begin
      bus_read(counters[reads % 6], value);
      reads++;
      repeat (draw_range(3, 0, 3)) @(posedge clk);
    end
    in_gap_percent = 0;
    set_limit(LIMIT_RESET);
    check(reads_after_write - near_start > 50 && model_count[COUNT_LOST] > lost_start,
          $sformatf("%0d counter reads, %0d in the cycle after a return write, %0d records lost",
                    reads, reads_after_write - near_start, model_count[COUNT_LOST] - lost_start));
    check_counters("counter reads in traffic");
    drain_log("counter reads in traffic");
    $display("counter reads in traffic: %0d reads, %0d in the cycle after a return write",
             reads, reads_after_write - near_start);
  endtask

  task automatic power_on_again();
    logic [31:0] value;
    set_limit(77);
    queue_check = 1'b0;
    @(negedge clk);
    por_n      <= 1'b0;
    rst_core_n <= 1'b0;
    rst_rb_n   <= 1'b0;
    repeat (4) @(negedge clk);
    por_n <= 1'b1;
    repeat (4) @(negedge clk);
    rst_rb_n   <= 1'b1;
    rst_core_n <= 1'b1;
    repeat (300) @(posedge clk);
    queue_check = 1'b1;
    bus_read(REG_TIMEOUT_LIMIT, value);
    check(value == 32'(LIMIT_RESET), $sformatf("TIMEOUT_LIMIT %0d after power-on", value));
    bus_write(REG_RULE_INDEX, 32'hD3);
    bus_read(REG_RULE_DATA, value);
    check(value == 32'h0000_1000, $sformatf("hang entry reads %08h after power-on", value));
    check_counters("after power-on");
  endtask

  // --------------------------------------------------------------------------
  // Timeout counterexamples of the message model
  // --------------------------------------------------------------------------
  // Tags A and B carry sequence numbers 0 and 1 of flow 0 on pass 0. Each
  // case replays the steps of one broken-rule variant and checks the outcome
  // of the shipped rule.
  typedef struct packed {
    logic [63:0] cycle;
    logic [7:0]  code;
    logic [8:0]  tag;
  } case_event_t;

  typedef struct packed {
    logic [1:0] pass;
    desc_t      desc;
  } case_return_t;

  bit           capture = 1'b0;
  case_event_t  case_events [$];
  case_return_t case_returns [$];
  string        tag_name [int];

  // events are kept at the cycle of their take or return write
  always @(posedge clk) begin
    if (capture && rst_core_n) begin
      if (trace.valid)
        case_events.push_back(case_event_t'{
            cycle: cycle - ((trace.code == CODE_START) ? DISPATCH_DELAY : 1),
            code:  trace.code,
            tag:   trace.tag});
      for (int r = 0; r < NUM_PASSES; r++)
        if (ret_valid[r] && ret_ready[r])
          case_returns.push_back(case_return_t'{pass: 2'(r), desc: ret_desc[r]});
    end
  end

  // events of A and B only, the fillers interleave by the cycle
  function automatic string event_story();
    string story = "";
    string kind;
    string name;
    foreach (case_events[i]) begin
      if (!tag_name.exists(int'(case_events[i].tag)))
        continue;
      name = tag_name[int'(case_events[i].tag)];
      if (name != "A" && name != "B")
        continue;
      case (case_events[i].code)
        CODE_START:   kind = "start";
        CODE_RETURN:  kind = "return";
        CODE_TIMEOUT: kind = "timeout";
        CODE_LATE:    kind = "late";
        default:      kind = $sformatf("code %h", case_events[i].code);
      endcase
      story = {story, (story == "") ? "" : ", ", kind, " ", name};
    end
    return story;
  endfunction

  function automatic string return_story();
    string story = "";
    string kind;
    desc_t d;
    foreach (case_returns[i]) begin
      d = case_returns[i].desc;
      if (!tag_name.exists(int'(d.tag)))
        continue;
      if (d.timeout)
        kind = "skip";
      else
        kind = (d.verdict == VERDICT_PASS) ? "pass" :
               (d.verdict == VERDICT_DROP) ? "drop" : "exception";
      story = {story, (story == "") ? "" : ", ",
               $sformatf("%s@%0d %s", tag_name[int'(d.tag)], case_returns[i].pass, kind)};
    end
    return story;
  endfunction

  task automatic read_all_counters(output int values [7]);
    logic [31:0] value;
    bus_read(REG_DISPATCHED, value);        values[COUNT_DISPATCHED] = int'(value);
    bus_read(REG_RETURNED, value);          values[COUNT_RETURNED]   = int'(value);
    bus_read(REG_VERDICT_DROP, value);      values[COUNT_DROP]       = int'(value);
    bus_read(REG_VERDICT_EXCEPTION, value); values[COUNT_EXCEPTION]  = int'(value);
    bus_read(REG_TIMEOUTS, value);          values[COUNT_TIMEOUTS]   = int'(value);
    bus_read(REG_LATE_ANSWERS, value);      values[COUNT_LATE]       = int'(value);
    bus_read(REG_EXC_LOG_LOST, value);      values[COUNT_LOST]       = int'(value);
  endtask

  task automatic case_start(input string name, output int counts [7]);
    wait_idle({name, " start"});
    case_events.delete();
    case_returns.delete();
    tag_name.delete();
    read_all_counters(counts);
    capture = 1'b1;
  endtask

  // counter rises in the order DISPATCHED, RETURNED, VERDICT_DROP,
  // VERDICT_EXCEPTION, TIMEOUTS, LATE_ANSWERS, EXC_LOG_LOST
  task automatic case_end(input string name, input int opening [7], input int rise [7],
                          input string events, input string returns);
    int after [7];
    wait_idle(name);
    capture = 1'b0;
    read_all_counters(after);
    foreach (rise[i])
      check(after[i] - opening[i] == rise[i],
            $sformatf("%s: counter %0d rose by %0d, %0d expected", name, i,
                      after[i] - opening[i], rise[i]));
    check(event_story() == events,
          $sformatf("%s: events '%s', expected '%s'", name, event_story(), events));
    check(return_story() == returns,
          $sformatf("%s: returns '%s', expected '%s'", name, return_story(), returns));
    expect_status(4'h0, 0, name);
    check_counters(name);
    drain_log(name);
  endtask

  function automatic desc_t packet(input int pass, input logic [3:0] dport_low, input int flow,
                                   input int seq);
    desc_t d;
    d           = make_desc(pass, 4'hB, dport_low);
    d.flow      = FLOW_W'(flow);
    d.seq       = SEQ_W'(seq);
    d.unordered = 1'b0;
    return d;
  endfunction

  function automatic int send_packet(input string name, input int pass, input logic [3:0] dport_low,
                                     input int flow, input int seq);
    desc_t d;
    d = packet(pass, dport_low, flow, seq);
    tag_name[int'(d.tag)] = name;
    in_queue.push_back(d);
    return int'(d.tag);
  endfunction

  // A not answered by t + L, forced skip written, then the late pass answer
  task automatic late_accepted();
    int counts [7];
    int a;
    write_seed(16'h0000);
    set_limit(40);
    write_rule_entry(8'hB1, make_rule(1'b0, VERDICT_PASS, 38, 8'h00));
    exact_timing  = 1'b1;
    exact_timeout = 1'b1;
    case_start("late_accepted", counts);

    a = send_packet("A", 0, 4'h1, 0, 0);
    wait_idle("late_accepted");
    check(slot_of[a] == 0 && forced_cycle[a] == take_cycle[a] + 41 &&
          late_cycle[a] == take_cycle[a] + 42,
          "late_accepted: forced skip in t + L + 1, late answer discarded in t + L + 2");
    case_end("late_accepted", counts, '{1, 0, 0, 0, 1, 1, 0},
             "start A, timeout A, late A", "A@0 skip");
    exact_timing  = 1'b0;
    exact_timeout = 1'b0;
  endtask

  // A aborted with a late engine while B waits behind three busy slots. B
  // must take the first slot that frees, never slot 0, and return its own
  // verdict across the cycle of A's late answer.
  task automatic abort_frees_slot();
    int     counts [7];
    int     a;
    int     b;
    int     fillers [3];
    logic [31:0] value;
    write_seed(16'h0000);
    set_limit(20);
    write_rule_entry(8'hB2, make_rule(1'b0, VERDICT_PASS, 250, 8'h00));
    write_rule_entry(8'hB3, make_rule(1'b0, VERDICT_PASS, 100, 8'h00));
    write_rule_entry(8'hB4, make_rule(1'b0, VERDICT_DROP, 150, 8'h00));
    exact_timeout = 1'b1;
    case_start("abort_frees_slot", counts);

    a = send_packet("A", 0, 4'h2, 0, 0);
    wait (in_slot[a]);
    wait (forced_seen[a]);
    set_limit(200);
    for (int i = 0; i < 3; i++)
      fillers[i] = send_packet($sformatf("C%0d", i + 1), i + 1, 4'h3, 1, i);
    b = send_packet("B", 0, 4'h4, 0, 1);
    wait (outstanding[b]);
    repeat (10) @(posedge clk);
    check(!in_slot[b] && late_pending == 1,
          "abort_frees_slot: B waits while A's late answer is due");
    bus_read(REG_POOL_STATUS, value);
    check(value == 32'h0000_420F,
          $sformatf("abort_frees_slot: POOL_STATUS %08h while B waits", value));

    wait_idle("abort_frees_slot");
    check(slot_of[a] == 0 && slot_of[fillers[0]] == 1 && slot_of[b] == 1,
          "abort_frees_slot: A in slot 0, B in slot 1 after C1");
    check(take_cycle[b] == return_cycle[fillers[0]] + 1,
          "abort_frees_slot: B taken in the cycle after C1's answer");
    check(forced_cycle[a] == take_cycle[a] + 21 && late_cycle[a] == take_cycle[a] + 253,
          "abort_frees_slot: forced skip in t + 21, late answer discarded in t + 253");
    check(take_cycle[b] < late_cycle[a] && late_cycle[a] < return_cycle[b],
          "abort_frees_slot: A's late answer falls while B is served");
    check(return_cycle[b] == take_cycle[b] + 153,
          $sformatf("abort_frees_slot: B answered %0d cycles after its take, 153 expected",
                    return_cycle[b] - take_cycle[b]));
    case_end("abort_frees_slot", counts, '{5, 4, 1, 0, 1, 1, 0},
             "start A, timeout A, start B, late A, return B",
             "A@0 skip, C1@1 pass, C2@2 pass, C3@3 pass, B@0 drop");
    exact_timeout = 1'b0;
  endtask

  // A's answer ready in exactly t + L, hold L - 3
  task automatic timeout_wins_tie();
    int counts [7];
    int a;
    int b;
    write_seed(16'h0000);
    set_limit(40);
    write_rule_entry(8'hB5, make_rule(1'b0, VERDICT_PASS, 37, 8'h00));
    exact_timing  = 1'b1;
    exact_timeout = 1'b1;
    case_start("timeout_wins_tie", counts);

    a = send_packet("A", 0, 4'h5, 0, 0);
    wait_idle("timeout_wins_tie, A");
    check(slot_of[a] == 0 && !forced_seen[a] && return_cycle[a] == take_cycle[a] + 40,
          "timeout_wins_tie: answer returned in t + L");
    expect_status(4'h0, 0, "timeout_wins_tie, slot 0 idle");
    b = send_packet("B", 0, 4'h5, 0, 1);
    wait_idle("timeout_wins_tie, B");
    check(slot_of[b] == 0 && !forced_seen[b], "timeout_wins_tie: slot 0 takes B");
    case_end("timeout_wins_tie", counts, '{2, 2, 0, 0, 0, 0, 0},
             "start A, return A, start B, return B", "A@0 pass, B@0 pass");
    exact_timing  = 1'b0;
    exact_timeout = 1'b0;
  endtask

  // A times out with a late engine while the pass-0 FIFO is full, and its
  // answer is ready before the forced skip finds room
  task automatic late_first();
    int counts [7];
    int a;
    int b;
    int fillers [5];
    write_seed(16'h0000);
    set_limit(40);
    write_rule_entry(8'hB6, make_rule(1'b0, VERDICT_PASS, 60, 8'h00));
    write_rule_entry(8'hB7, make_rule(1'b0, VERDICT_PASS, 4, 8'h00));
    case_start("late_first", counts);

    // the head and four FIFO entries of pass 0 hold five answers
    ret_blocked[0] = 1'b1;
    a = send_packet("A", 0, 4'h6, 0, 0);
    for (int i = 0; i < 5; i++)
      fillers[i] = send_packet($sformatf("F%0d", i + 1), 0, 4'h7, 1, i);
    wait (in_slot[a]);
    wait (cycle > take_cycle[a] + 90);
    check(slot_of[a] == 0 && !forced_seen[a] && model_count[COUNT_LATE] == counts[COUNT_LATE],
          "late_first: forced skip and late answer both wait for room");
    expect_status(4'b0001, 0, "late_first, forced skip waiting");
    ret_blocked[0] = 1'b0;
    wait_idle("late_first, A");
    check(forced_cycle[a] > take_cycle[a] + 63 && late_cycle[a] == forced_cycle[a] + 1,
          $sformatf("late_first: forced skip in t + %0d, late answer %0d cycles after it",
                    forced_cycle[a] - take_cycle[a], late_cycle[a] - forced_cycle[a]));

    b = send_packet("B", 0, 4'h7, 0, 1);
    wait_idle("late_first, B");
    check(slot_of[b] == 0, "late_first: slot 0 takes B");
    case_end("late_first", counts, '{7, 6, 0, 0, 1, 1, 0},
             "start A, timeout A, late A, start B, return B",
             "F1@0 pass, F2@0 pass, F3@0 pass, F4@0 pass, F5@0 pass, A@0 skip, B@0 pass");
  endtask

  task automatic model_counterexamples(input string only = "all");
    check(only == "all" || only == "late_accepted" || only == "abort_frees_slot" ||
          only == "timeout_wins_tie" || only == "late_first", {"no counterexample named ", only});
    if (only == "all" || only == "late_accepted")
      late_accepted();
    if (only == "all" || only == "abort_frees_slot")
      abort_frees_slot();
    if (only == "all" || only == "timeout_wins_tie")
      timeout_wins_tie();
    if (only == "all" || only == "late_first")
      late_first();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    int    seed;
    int    counts [4];
    string only;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_streams(seed);
    dump_trace = $test$plusargs("dump");
    for (int i = 0; i < 256; i++) begin
      rule_in_flux[i]   = 1'b0;
      rule_alternate[i] = '0;
    end
    for (int t = 0; t < 512; t++) outstanding[t] = 1'b0;

    repeat (4) @(negedge clk);
    por_n <= 1'b1;
    repeat (4) @(negedge clk);
    rst_rb_n   <= 1'b1;
    rst_core_n <= 1'b1;

    power_on_sweep();
    queue_check = 1'b1;

    // +counterexample=NAME (or all) runs that case alone after the sweep, so
    // that a planted fault meets it without earlier cases failing first
    if ($value$plusargs("counterexample=%s", only)) begin
      model_counterexamples(only);
    end else begin
      occupancy();
      out_of_order();
      verdicts();
      jitter();
      heads_apart();
      rule_write_under_traffic();
      random_traffic(600);
      read_counters(counts);
      check(counts[0] == dispatched_count && counts[1] == returned_count,
            $sformatf("DISPATCHED %0d and RETURNED %0d match %0d sent", counts[0], counts[1],
                      dispatched_count));
      queue_behind_busy_slots();
      queue_bus_reset();
      queue_core_reset();
      return_buffer_core_reset();
      core_reset_in_traffic();
      bus_reset_in_traffic();
      timeout_edge();
      small_limits();
      model_counterexamples();
      limit_sampled_at_take();
      four_hung_slots();
      full_fifo_no_timeout();
      exception_log();
      log_bus_reset();
      timeouts_in_traffic(400);
      timeout_registers();
      hang_rule_write_under_traffic();
      limit_zero_and_core_reset();
      counter_reads_in_traffic(600);
      power_on_again();
    end
    $display("input queue peak fill %0d", fill_peak);

    $display("trace signature %016h", signature);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
