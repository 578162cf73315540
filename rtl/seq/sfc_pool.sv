// ============================================================================
// sfc_pool.sv
// Engine-pool stand-in with four slots
// ============================================================================

module sfc_pool
  import sfc_pkg::*;
#(
  parameter int POOL_INDEX = 0
) (
  input  logic                         clk,
  input  logic                         rst_core_n,
  input  logic                         rst_rb_n,
  input  logic                         por_n,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  desc_t                        in_desc,

  output logic  [NUM_PASSES-1:0]       ret_valid,
  input  logic  [NUM_PASSES-1:0]       ret_ready,
  output desc_t [NUM_PASSES-1:0]       ret_desc,

  input  logic                         rb_phase,
  input  logic                         rb_valid,
  input  logic                         rb_write,
  input  logic [11:0]                  rb_addr,
  input  logic [31:0]                  rb_wdata,
  output logic                         rb_ack,
  output logic [31:0]                  rb_rdata,

  output trace_event_t                 trace
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int IN_DEPTH     = 16;
  localparam int RETURN_DEPTH = 4;
  localparam int RULES        = 256;
  localparam int LOG_DEPTH    = 16;

  localparam logic [11:0] ADDR_RULE_INDEX       = 12'h000;
  localparam logic [11:0] ADDR_RULE_DATA        = 12'h004;
  localparam logic [11:0] ADDR_POOL_CTRL        = 12'h008;
  localparam logic [11:0] ADDR_DISPATCHED       = 12'h010;
  localparam logic [11:0] ADDR_RETURNED         = 12'h014;
  localparam logic [11:0] ADDR_VERDICT_DROP     = 12'h018;
  localparam logic [11:0] ADDR_VERDICT_EXCEPTION = 12'h01C;
  localparam logic [11:0] ADDR_POOL_STATUS      = 12'h020;
  localparam logic [11:0] ADDR_TIMEOUT_LIMIT    = 12'h024;
  localparam logic [11:0] ADDR_TIMEOUTS         = 12'h028;
  localparam logic [11:0] ADDR_LATE_ANSWERS     = 12'h02C;
  localparam logic [11:0] ADDR_EXC_LOG_STATUS   = 12'h030;
  localparam logic [11:0] ADDR_EXC_LOG_LOST     = 12'h034;
  localparam logic [11:0] ADDR_EXC_LOG_DATA0    = 12'h038;
  localparam logic [11:0] ADDR_EXC_LOG_DATA1    = 12'h03C;
  localparam logic [11:0] ADDR_EXC_LOG_POP      = 12'h040;

  localparam rule_entry_t RULE_DEFAULT = '{hang: 1'b0, verdict: VERDICT_PASS,
                                           service_cycles: 12'd16, jitter_mask: 8'h00};
  localparam logic [15:0] SEED_DEFAULT = 16'h0001;

  // The latest answer of any rule is ready 4,353 cycles after its take and wins.
  localparam logic [15:0] LIMIT_DEFAULT = 16'd4353;

  localparam logic [7:0] CODE_START   = EV_POOL_START   + 8'(POOL_INDEX);
  localparam logic [7:0] CODE_RETURN  = EV_POOL_RETURN  + 8'(POOL_INDEX);
  localparam logic [7:0] CODE_TIMEOUT = EV_POOL_TIMEOUT + 8'(POOL_INDEX);
  localparam logic [7:0] CODE_LATE    = EV_POOL_LATE    + 8'(POOL_INDEX);

  typedef enum logic [1:0] {SLOT_IDLE, SLOT_LOOKUP, SLOT_SERVE} slot_state_t;

  function automatic logic [31:0] saturating_inc(input logic [31:0] value);
    return (value == '1) ? value : value + 32'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Register-bus target
  // --------------------------------------------------------------------------
  logic        csr_rst_n;
  logic        csr_rd;
  logic        csr_wr;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_done;
  logic [31:0] csr_rdata;

  assign csr_rst_n = rst_core_n & rst_rb_n;

  rb_target u_rb_target (
    .clk       (clk),
    .rst_n     (csr_rst_n),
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

  // --------------------------------------------------------------------------
  // Configuration, cleared by power-on only
  // --------------------------------------------------------------------------
  logic [7:0]  rule_index;
  logic [15:0] lfsr_seed;
  logic [15:0] timeout_limit;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      rule_index    <= '0;
      lfsr_seed     <= SEED_DEFAULT;
      timeout_limit <= LIMIT_DEFAULT;
    end else if (csr_wr) begin
      if (csr_addr == ADDR_RULE_INDEX)
        rule_index <= csr_wdata[7:0];
      if (csr_addr == ADDR_POOL_CTRL)
        lfsr_seed <= csr_wdata[15:0];
      if (csr_addr == ADDR_TIMEOUT_LIMIT)
        timeout_limit <= csr_wdata[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Rule-table sweep after power-on
  // --------------------------------------------------------------------------
  // The sweep waits while the core is held in reset, and a later core reset
  // leaves the table alone.
  logic       sweep_active;
  logic [7:0] sweep_index;
  logic       sweep_write;

  assign sweep_write = sweep_active & rst_core_n;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
    end else if (sweep_write) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'(RULES - 1))
        sweep_active <= 1'b0;
    end
  end

  logic running;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      running <= 1'b0;
    else
      running <= !sweep_active;
  end

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------
  // Ready is the registered room flag, so no path runs from the slots or the
  // read side of the queue back into the crossbar.
  logic [3:0] queue_write_ptr;
  logic [3:0] queue_read_ptr;
  logic [4:0] queue_count;
  logic [4:0] queue_count_next;
  logic       queue_room;
  logic       queue_push;
  logic       queue_pop;
  desc_t      queue_head;

  assign in_ready   = running & rst_core_n & queue_room;
  assign queue_push = in_valid & in_ready;

  cell_regfile_2p #(.WIDTH($bits(desc_t)), .DEPTH(IN_DEPTH)) u_input_queue (
    .clk   (clk),
    .we    (queue_push),
    .waddr (queue_write_ptr),
    .wdata (in_desc),
    .raddr (queue_read_ptr),
    .rdata (queue_head)
  );

  assign queue_count_next = queue_count + 5'(queue_push) - 5'(queue_pop);

  // The push comes late through the crossbar, so it enters the room flag in
  // the last gate rather than through the count adder.
  logic queue_full_next;

  assign queue_full_next = !queue_pop &&
                           ((queue_count == 5'(IN_DEPTH)) ||
                            (queue_count == 5'(IN_DEPTH - 1) && queue_push));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      queue_room      <= 1'b1;
    end else begin
      if (queue_push)
        queue_write_ptr <= queue_write_ptr + 4'd1;
      if (queue_pop)
        queue_read_ptr <= queue_read_ptr + 4'd1;
      queue_count <= queue_count_next;
      queue_room  <= !queue_full_next;
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  slot_state_t [NUM_SLOTS-1:0] slot_state;
  desc_t                       slot_desc    [NUM_SLOTS];
  logic [12:0]                 slot_timer   [NUM_SLOTS];
  logic [1:0]                  slot_verdict [NUM_SLOTS];
  logic [NUM_SLOTS-1:0]        slot_hang;

  logic [NUM_SLOTS-1:0] slot_idle;
  logic [NUM_SLOTS-1:0] slot_done;
  logic [NUM_SLOTS-1:0] free_onehot;
  logic [NUM_SLOTS-1:0] take_onehot;
  logic [1:0]           free_slot;
  logic                 take;

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      slot_idle[i] = (slot_state[i] == SLOT_IDLE);
    end
  end

  always_comb begin
    free_onehot = '0;
    free_slot   = '0;
    for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
      if (slot_idle[i]) begin
        free_onehot = NUM_SLOTS'(1) << i;
        free_slot   = 2'(i);
      end
    end
  end

  assign take        = rst_core_n & (queue_count != '0) & (|slot_idle);
  assign queue_pop   = take;
  assign take_onehot = take ? free_onehot : '0;

  // slot descriptors on gated clocks
  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot_desc
    logic  gclk;
    logic  gclk_en;

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_onehot[i]),
      .test_enable (1'b0),
      .gclk        (gclk),
      .gclk_en     (gclk_en)
    );

    desc_t stored;

    always_ff @(posedge gclk) begin
      if (gclk_en)
        stored <= queue_head;
    end

    assign slot_desc[i] = stored;
  end

  // --------------------------------------------------------------------------
  // Rule lookup
  // --------------------------------------------------------------------------
  logic              lookup_valid;
  logic [1:0]        lookup_slot;
  logic [7:0]        lookup_index;
  logic [FLOW_W-1:0] lookup_flow;
  logic [TAG_W-1:0]  lookup_tag;
  logic [SEQ_W-1:0]  lookup_seq;
  logic              rule_valid;
  logic [1:0]        rule_slot;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      lookup_valid <= 1'b0;
      rule_valid   <= 1'b0;
    end else begin
      lookup_valid <= take;
      rule_valid   <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      lookup_slot  <= free_slot;
      lookup_index <= {queue_head.profile, queue_head.l4_dport[3:0]};
      lookup_flow  <= queue_head.flow;
      lookup_tag   <= queue_head.tag;
      lookup_seq   <= queue_head.seq;
    end
    rule_slot <= lookup_slot;
  end

  // rule table port
  logic        sw_read_wait;
  logic        sw_read_issue;
  logic        sw_read_busy;
  logic        sw_write_wait;
  logic        sw_write_go;
  logic        rule_we;
  logic [7:0]  rule_waddr;
  rule_entry_t rule_wdata;
  logic        rule_re;
  logic [7:0]  rule_raddr;
  rule_entry_t rule_rdata;

  assign sw_read_issue = sw_read_wait & !lookup_valid;
  assign sw_write_go   = sw_write_wait & !sweep_active;

  assign rule_we    = sweep_write | sw_write_go;
  assign rule_waddr = sweep_active ? sweep_index : rule_index;
  assign rule_wdata = sweep_active ? RULE_DEFAULT : rule_entry_t'(csr_wdata[22:0]);
  assign rule_re    = lookup_valid | sw_read_issue;
  assign rule_raddr = lookup_valid ? lookup_index : rule_index;

  cell_sram_2p #(.WIDTH($bits(rule_entry_t)), .DEPTH(RULES), .OUTREG(0)) u_rules (
    .clk   (clk),
    .we    (rule_we),
    .waddr (rule_waddr),
    .wdata (rule_wdata),
    .re    (rule_re),
    .raddr (rule_raddr),
    .rdata (rule_rdata)
  );

  // hold time
  logic [15:0] lfsr;
  logic [7:0]  jitter;
  logic [12:0] hold_cycles;

  assign jitter      = lfsr[7:0] & rule_rdata.jitter_mask;
  assign hold_cycles = {1'b0, rule_rdata.service_cycles} + {5'b0, jitter};

  // A zero seed keeps the register at zero, which gives no jitter at all.
  always_ff @(posedge clk) begin
    if (!rst_core_n)
      lfsr <= lfsr_seed;
    else if (csr_wr && csr_addr == ADDR_POOL_CTRL)
      lfsr <= csr_wdata[15:0];
    else if (rule_valid)
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // --------------------------------------------------------------------------
  // Return buffer
  // --------------------------------------------------------------------------
  // Finished descriptors are kept in one FIFO per pass, and each pass has its
  // own head register towards the crossbar. A return bound for a reorder point
  // whose input is busy therefore never blocks a return bound for another one.
  logic [NUM_SLOTS-1:0]  return_eligible;
  logic [NUM_SLOTS-1:0]  return_pick;
  logic [1:0]            return_last;
  logic                  pick_forced;
  logic                  pick_late;
  logic                  return_write;
  logic                  answer_write;
  logic [1:0]            pick_slot;
  desc_t                 return_word;
  logic [1:0]            return_pass;

  // timeout state of each slot, see Slot sequencing
  logic [NUM_SLOTS-1:0]  expired;
  logic [NUM_SLOTS-1:0]  aborted;

  logic [2:0] mem_count   [NUM_PASSES];
  logic [1:0] write_ptr   [NUM_PASSES];
  logic [1:0] read_ptr    [NUM_PASSES];
  logic [NUM_PASSES-1:0] pass_room;

  always_comb begin
    for (int r = 0; r < NUM_PASSES; r++)
      pass_room[r] = (mem_count[r] != 3'(RETURN_DEPTH));
  end

  // A return write is held off in the lookup cycle of a new dispatch, so the
  // start and return events never meet in one trace cycle. A late answer is
  // only discarded and needs no room.
  always_comb begin
    logic writes;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      writes = (slot_done[i] && !expired[i] && !aborted[i]) ||
               (expired[i] && slot_state[i] == SLOT_SERVE);
      return_eligible[i] = !lookup_valid &&
                           ((writes && pass_room[slot_desc[i].pass_index]) ||
                            (slot_done[i] && aborted[i]));
    end
  end

  // round robin from the slot after the last one returned
  logic [RR_MAX-1:0] return_choice;

  assign return_choice = round_robin_pick(RR_MAX'(return_eligible), {1'b0, return_last}, NUM_SLOTS);
  assign return_pick   = return_choice[NUM_SLOTS-1:0];

  assign pick_forced  = |(return_pick & expired);
  assign pick_late    = |(return_pick & aborted);
  assign return_write = |return_pick && !pick_late;
  assign answer_write = return_write && !pick_forced;

  // The forced skip keeps only the fields of the dispatch record.
  desc_t slot_word [NUM_SLOTS];

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      slot_word[i]         = slot_desc[i];
      slot_word[i].verdict = slot_verdict[i];
      if (expired[i]) begin
        slot_word[i]              = '0;
        slot_word[i].tag          = slot_desc[i].tag;
        slot_word[i].flow         = slot_desc[i].flow;
        slot_word[i].seq          = slot_desc[i].seq;
        slot_word[i].handle       = slot_desc[i].handle;
        slot_word[i].length       = slot_desc[i].length;
        slot_word[i].ingress_port = slot_desc[i].ingress_port;
        slot_word[i].egress_port  = slot_desc[i].egress_port;
        slot_word[i].unordered    = slot_desc[i].unordered;
        slot_word[i].pass_index   = slot_desc[i].pass_index;
        slot_word[i].timestamp    = slot_desc[i].timestamp;
        slot_word[i].verdict      = VERDICT_EXCEPTION;
        slot_word[i].timeout      = 1'b1;
      end
    end
  end

  always_comb begin
    return_word = '0;
    pick_slot   = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (return_pick[i]) begin
        return_word = desc_t'(return_word | slot_word[i]);
        pick_slot   = pick_slot | 2'(i);
      end
    end
  end

  assign return_pass = return_word.pass_index;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      return_last <= 2'(NUM_SLOTS - 1);
    else begin
      if (|return_pick)
        return_last <= pick_slot;
    end
  end

  // The pick ends in a stage register and the file is written one cycle later.
  // The write address reaches every LUT RAM cell of the file, which can be
  // placed far from the slots, so it must leave a register.
  logic       stage_valid;
  logic [3:0] stage_address;
  desc_t      stage_word;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= return_write;
  end

  // The stage loads in every cycle, so the pick drives no 128-bit enable. Only
  // stage_valid writes the file.
  always_ff @(posedge clk) begin
    stage_address <= {return_pass, write_ptr[return_pass]};
    stage_word    <= return_word;
  end

  // head fill, round robin over passes
  logic [NUM_PASSES-1:0] fill_want;
  logic [1:0]            fill_pass;
  logic                  fill;
  logic [1:0]            fill_last;
  desc_t                 fill_data;
  desc_t                 head       [NUM_PASSES];
  logic [NUM_PASSES-1:0] head_valid;

  // a word still in the stage register is not yet readable
  always_comb begin
    for (int r = 0; r < NUM_PASSES; r++)
      fill_want[r] = (mem_count[r] > 3'(stage_valid && stage_address[3:2] == 2'(r))) &&
                     !head_valid[r];
  end

  logic [RR_MAX-1:0] fill_choice;

  assign fill_choice = round_robin_pick(RR_MAX'(fill_want), {1'b0, fill_last}, NUM_PASSES);
  assign fill        = (fill_want != '0);

  always_comb begin
    fill_pass = '0;
    for (int r = 0; r < NUM_PASSES; r++)
      if (fill_choice[r])
        fill_pass = fill_pass | 2'(r);
  end

  cell_regfile_2p #(.WIDTH($bits(desc_t)), .DEPTH(NUM_PASSES * RETURN_DEPTH)) u_returns (
    .clk   (clk),
    .we    (stage_valid),
    .waddr (stage_address),
    .wdata (stage_word),
    .raddr ({fill_pass, read_ptr[fill_pass]}),
    .rdata (fill_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      fill_last    <= 2'(NUM_PASSES - 1);
      head_valid   <= '0;
      for (int r = 0; r < NUM_PASSES; r++) begin
        mem_count[r] <= '0;
        write_ptr[r] <= '0;
        read_ptr[r]  <= '0;
      end
    end else begin
      if (fill)
        fill_last <= fill_pass;

      for (int r = 0; r < NUM_PASSES; r++) begin
        if (return_write && return_pass == 2'(r))
          write_ptr[r] <= write_ptr[r] + 2'd1;
        if (fill && fill_pass == 2'(r))
          read_ptr[r] <= read_ptr[r] + 2'd1;
        mem_count[r] <= mem_count[r]
                        + 3'(return_write && return_pass == 2'(r))
                        - 3'(fill && fill_pass == 2'(r));

        if (fill && fill_pass == 2'(r))
          head_valid[r] <= 1'b1;
        else if (head_valid[r] && ret_ready[r])
          head_valid[r] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_PASSES; r++)
      if (fill && fill_pass == 2'(r))
        head[r] <= fill_data;
  end

  always_comb begin
    for (int r = 0; r < NUM_PASSES; r++) begin
      ret_valid[r] = head_valid[r];
      ret_desc[r]  = head[r];
    end
  end

  // --------------------------------------------------------------------------
  // Slot sequencing
  // --------------------------------------------------------------------------
  // slot_done is kept as a register that is high exactly while the slot serves
  // with its timer at zero, so the return pick starts from flops.
  logic hold_zero;

  assign hold_zero = (rule_rdata.service_cycles == '0) && (jitter == '0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (!rst_core_n) begin
        slot_state[i] <= SLOT_IDLE;
        slot_timer[i] <= '0;
        slot_done[i]  <= 1'b0;
      end else if (take_onehot[i]) begin
        slot_state[i] <= SLOT_LOOKUP;
      end else if (rule_valid && rule_slot == 2'(i)) begin
        slot_state[i]   <= SLOT_SERVE;
        slot_timer[i]   <= rule_rdata.hang ? 13'd0 : hold_cycles;
        slot_verdict[i] <= rule_rdata.verdict;
        slot_hang[i]    <= rule_rdata.hang;
        slot_done[i]    <= hold_zero && !rule_rdata.hang;
      end else if (return_pick[i] && !(expired[i] && !slot_hang[i])) begin
        slot_state[i] <= SLOT_IDLE;
        slot_done[i]  <= 1'b0;
      end else if (slot_state[i] == SLOT_SERVE && slot_timer[i] != '0) begin
        slot_timer[i] <= slot_timer[i] - 13'd1;
        slot_done[i]  <= (slot_timer[i] == 13'd1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reorder timeout
  // --------------------------------------------------------------------------
  // The timer runs from the take until the answer is ready. An expired slot
  // returns its forced skip first; a hung engine is then idle, and any other
  // engine stays busy and aborted until its late answer is discarded.
  logic [15:0]          timeout_count [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] timeout_on;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (!rst_core_n) begin
        timeout_on[i] <= 1'b0;
        expired[i]    <= 1'b0;
        aborted[i]    <= 1'b0;
      end else if (take_onehot[i]) begin
        timeout_count[i] <= timeout_limit;
        timeout_on[i]    <= (timeout_limit != '0);
        expired[i]       <= 1'b0;
        aborted[i]       <= 1'b0;
      end else begin
        if (slot_done[i]) begin
          timeout_on[i] <= 1'b0;
        end else if (timeout_on[i]) begin
          timeout_count[i] <= timeout_count[i] - 16'd1;
          if (timeout_count[i] == 16'd1) begin
            timeout_on[i] <= 1'b0;
            expired[i]    <= 1'b1;
          end
        end

        if (return_pick[i] && expired[i]) begin
          expired[i] <= 1'b0;
          aborted[i] <= !slot_hang[i];
        end else if (return_pick[i] && aborted[i]) begin
          aborted[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Exception log
  // --------------------------------------------------------------------------
  // A pop names the record it removes, so a pop repeated after a lost bus
  // response removes nothing. The pop acts before a push into a full log.
  localparam int RECORD_W = 59;

  logic [RECORD_W-1:0] log_entries [LOG_DEPTH];
  logic [3:0]          log_write_ptr;
  logic [3:0]          log_read_ptr;
  logic [4:0]          log_count;
  logic [1:0]          log_number;
  logic [RECORD_W-1:0] log_head;
  logic [RECORD_W-1:0] log_record;
  logic                log_pop;
  logic                log_push;
  logic                log_full_lost;

  assign log_head      = log_entries[log_read_ptr];
  assign log_pop       = csr_wr && (csr_addr == ADDR_EXC_LOG_POP) && (log_count != '0) &&
                         (csr_wdata[1:0] == log_head[58:57]);
  assign log_push      = pick_forced && ((log_count != 5'(LOG_DEPTH)) || log_pop);
  assign log_full_lost = pick_forced && !log_push;
  assign log_record    = {log_number, return_word.timestamp, return_word.flow,
                          return_word.seq, return_word.tag, return_word.pass_index, pick_slot};

  always_ff @(posedge clk) begin
    if (log_push)
      log_entries[log_write_ptr] <= log_record;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      log_write_ptr <= '0;
      log_read_ptr  <= '0;
      log_count     <= '0;
      log_number    <= '0;
    end else begin
      if (log_push) begin
        log_write_ptr <= log_write_ptr + 4'd1;
        log_number    <= log_number + 2'd1;
      end
      if (log_pop)
        log_read_ptr <= log_read_ptr + 4'd1;
      log_count <= log_count + 5'(log_push) - 5'(log_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Trace and counters
  // --------------------------------------------------------------------------
  logic [31:0] dispatched;
  logic [31:0] returned;
  logic [31:0] verdict_drops;
  logic [31:0] verdict_exceptions;
  logic [31:0] timeouts;
  logic [31:0] late_answers;
  logic [31:0] log_lost;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      trace <= '0;
    end else if (lookup_valid) begin
      trace <= '{valid: 1'b1, code: CODE_START, flow: lookup_flow, tag: lookup_tag,
                 seq: lookup_seq};
    end else if (|return_pick) begin
      trace <= '{valid: 1'b1,
                 code:  pick_forced ? CODE_TIMEOUT : (pick_late ? CODE_LATE : CODE_RETURN),
                 flow:  return_word.flow, tag: return_word.tag, seq: return_word.seq};
    end else begin
      trace.valid <= 1'b0;
    end
  end

  // The counters of the return write step one cycle after it, from flags and
  // the stage word, so the pick and the returned descriptor reach no counter
  // enable. A read adds the count still in flight (Register access).
  logic count_answer;
  logic count_drop;
  logic count_exception;
  logic count_timeout;
  logic count_late;
  logic count_lost;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      count_answer  <= 1'b0;
      count_timeout <= 1'b0;
      count_late    <= 1'b0;
      count_lost    <= 1'b0;
    end else begin
      count_answer  <= answer_write;
      count_timeout <= pick_forced;
      count_late    <= pick_late;
      count_lost    <= log_full_lost;
    end
  end

  assign count_drop      = count_answer && stage_word.verdict == VERDICT_DROP;
  assign count_exception = count_answer && stage_word.verdict[1];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      dispatched         <= '0;
      returned           <= '0;
      verdict_drops      <= '0;
      verdict_exceptions <= '0;
      timeouts           <= '0;
      late_answers       <= '0;
      log_lost           <= '0;
    end else begin
      if (take)
        dispatched <= saturating_inc(dispatched);
      if (count_answer)
        returned <= saturating_inc(returned);
      if (count_drop)
        verdict_drops <= saturating_inc(verdict_drops);
      if (count_exception)
        verdict_exceptions <= saturating_inc(verdict_exceptions);
      if (count_timeout)
        timeouts <= saturating_inc(timeouts);
      if (count_late)
        late_answers <= saturating_inc(late_answers);
      if (count_lost)
        log_lost <= saturating_inc(log_lost);
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  // RULE_DATA reads wait for a free table cycle and writes wait for the
  // power-on sweep, so both answer late through csr_done.
  logic [31:0] read_word;
  logic        read_pending;

  always_comb begin
    case (csr_addr)
      ADDR_RULE_INDEX:        read_word = {24'h0, rule_index};
      ADDR_POOL_CTRL:         read_word = {16'h0, lfsr_seed};
      ADDR_DISPATCHED:        read_word = dispatched;
      ADDR_RETURNED:          read_word = returned;
      ADDR_VERDICT_DROP:      read_word = verdict_drops;
      ADDR_VERDICT_EXCEPTION: read_word = verdict_exceptions;
      ADDR_POOL_STATUS:       read_word = {14'h0, expired | aborted, queue_count, sweep_active,
                                           head_valid, ~slot_idle};
      ADDR_TIMEOUT_LIMIT:     read_word = {16'h0, timeout_limit};
      ADDR_TIMEOUTS:          read_word = timeouts;
      ADDR_LATE_ANSWERS:      read_word = late_answers;
      ADDR_EXC_LOG_STATUS:    read_word = {27'h0, log_count};
      ADDR_EXC_LOG_LOST:      read_word = log_lost;
      ADDR_EXC_LOG_DATA0:     read_word = (log_count == '0) ? 32'h0 :
                                          {1'b1, log_head[58:57], log_head[1:0], log_head[3:2],
                                           log_head[12:4], log_head[28:13]};
      ADDR_EXC_LOG_DATA1:     read_word = (log_count == '0) ? 32'h0 :
                                          {log_head[56:41], 2'b00, log_head[58:57],
                                           log_head[40:29]};
      default:                read_word = '0;
    endcase
  end

  // A read in the cycle after a return write adds the count of that write,
  // which its counter takes only at the next edge. Every read therefore
  // returns the value that a count at the return write would give.
  logic [31:0] read_hold;
  logic        read_carry;

  always_comb begin
    case (csr_addr)
      ADDR_RETURNED:          read_pending = count_answer;
      ADDR_VERDICT_DROP:      read_pending = count_drop;
      ADDR_VERDICT_EXCEPTION: read_pending = count_exception;
      ADDR_TIMEOUTS:          read_pending = count_timeout;
      ADDR_LATE_ANSWERS:      read_pending = count_late;
      ADDR_EXC_LOG_LOST:      read_pending = count_lost;
      default:                read_pending = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!csr_rst_n) begin
      csr_done      <= 1'b0;
      read_hold     <= '0;
      read_carry    <= 1'b0;
      sw_read_wait  <= 1'b0;
      sw_read_busy  <= 1'b0;
      sw_write_wait <= 1'b0;
    end else begin
      csr_done <= 1'b0;

      if (csr_rd && csr_addr == ADDR_RULE_DATA) begin
        sw_read_wait <= 1'b1;
      end else if (csr_rd) begin
        read_hold  <= read_word;
        read_carry <= read_pending && read_word != '1;
        csr_done   <= 1'b1;
      end

      if (sw_read_issue) begin
        sw_read_wait <= 1'b0;
        sw_read_busy <= 1'b1;
      end
      if (sw_read_busy) begin
        sw_read_busy <= 1'b0;
        read_hold    <= {9'h0, rule_rdata};
        read_carry   <= 1'b0;
        csr_done     <= 1'b1;
      end

      if (csr_wr && csr_addr == ADDR_RULE_DATA)
        sw_write_wait <= 1'b1;
      else if (csr_wr)
        csr_done <= 1'b1;

      if (sw_write_go) begin
        sw_write_wait <= 1'b0;
        csr_done      <= 1'b1;
      end
    end
  end

  // The increment acts on the held word in the cycle after the read, where
  // the target takes the answer, because inside the read multiplexer it
  // costs about 130 LUTs. A saturated counter holds no carry.
  assign csr_rdata = read_hold + 32'(read_carry);

`ifdef SFC_ASSERT
  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_core_n && queue_push) begin
      assert (!in_desc.skip)
        else $error("sfc_pool %0d: skip descriptor dispatched", POOL_INDEX);
      assert (queue_count != 5'(IN_DEPTH))
        else $error("sfc_pool %0d: write into a full input queue", POOL_INDEX);
    end
  end
`endif

endmodule
