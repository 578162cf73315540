// ============================================================================
// sfc_flowtable.sv
// Flow table, sequence allocator and tag free list
// ============================================================================

module sfc_flowtable
  import sfc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          por_n,

  input  logic [NUM_PORTS-1:0]          rec_valid,
  output logic [NUM_PORTS-1:0]          rec_ready,
  input  frame_rec_t [NUM_PORTS-1:0]    rec,

  input  logic                          release_valid,
  output logic                          release_ready,
  input  logic [TAG_W-1:0]              release_tag,
  input  logic [FLOW_W-1:0]             release_flow,

  output logic                          issue_valid,
  input  logic                          issue_ready,
  output desc_t                         issue_desc,

  output logic                          lnk_clr_valid,
  output logic [TAG_W-1:0]              lnk_clr_tag,
  output logic                          lnk_set_valid,
  output logic [TAG_W-1:0]              lnk_set_from,
  output logic [TAG_W-1:0]              lnk_set_to,

  output logic                          free_valid,
  input  logic                          free_ready,
  output logic [HANDLE_W-1:0]           free_handle,

  output logic [9:0]                    tag_free_count,
  output logic                          core_ready,
  output logic                          core_ready_next,

  input  logic                          rb_phase,
  input  logic                          rb_valid,
  input  logic                          rb_write,
  input  logic [11:0]                   rb_addr,
  input  logic [31:0]                   rb_wdata,
  output logic                          rb_ack,
  output logic [31:0]                   rb_rdata,

  // S3 observation for the checkers
  output logic                          obs_tag_valid,
  output logic [1:0]                    obs_tag_kind,
  output logic [TAG_W-1:0]              obs_tag,
  output logic [FLOW_W-1:0]             obs_tag_flow,
  output logic [SEQ_W-1:0]              obs_tag_seq,
  output logic                          obs_tag_port,

  output trace_event_t                  trace
);

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    REQ_RECORD   = 3'd0,
    REQ_RELEASE  = 3'd1,
    REQ_SW_READ  = 3'd2,
    REQ_SW_WRITE = 3'd3,
    REQ_SWEEP    = 3'd4
  } req_kind_t;

  typedef struct packed {
    req_kind_t         kind;
    logic [FLOW_W-1:0] flow;
    frame_rec_t        rec;
    logic [TAG_W-1:0]  tag;
    logic [17:0]       config_bits;
    logic [7:0]        inject;
  } request_t;

  localparam int QUEUE_DEPTH = 4;

  // Requesters in round-robin order
  localparam int RQ_REC0    = 0;
  localparam int RQ_REC1    = 1;
  localparam int RQ_RELEASE = 2;
  localparam int RQ_SW      = 3;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic              sweeping;
  logic              sweep_issued;
  logic [FLOW_W-1:0] sweep_addr;
  logic              sweep_finish;
  logic              zero_sweep;

  logic              sw_pending;
  logic              sw_issued;
  req_kind_t         sw_kind;
  logic [FLOW_W-1:0] sw_flow;
  logic [17:0]       sw_config;
  logic [7:0]        sw_inject;

  logic [9:0]        tag_count;
  logic [TAG_W-1:0]  tag_read_ptr;
  logic [TAG_W-1:0]  tag_write_ptr;
  logic [TAG_W-1:0]  tag_rdata;
  logic              push_valid;
  logic [TAG_W-1:0]  push_tag;

  logic [2:0]        issue_count;
  logic [2:0]        free_count;

  logic [3:0]        eligible;
  logic [3:0]        grant;
  logic [1:0]        rr_last;
  logic              grant_any;
  logic              grant_record;
  request_t          grant_req;

  logic              s0_valid;
  request_t          s0_req;
  logic              s1_valid;
  request_t          s1_req;
  logic [TAG_W-1:0]  s1_tag;
  logic              s2_valid;
  request_t          s2_req;
  logic [TAG_W-1:0]  s2_tag;
  logic              s3_valid;
  logic              s3_single;
  logic              s3_double;
  request_t          s3_req;
  logic [TAG_W-1:0]  s3_tag;
  flow_entry_t       s3_word;
  logic [3:0]        s3_bypass;
  logic              s4_valid;
  logic [FLOW_W-1:0] s4_flow;
  flow_entry_t       s4_word;
  logic [7:0]        s4_inject;

  logic              hist_valid [3];
  logic [FLOW_W-1:0] hist_flow  [3];
  flow_entry_t       hist_word  [3];

  logic [71:0]       sram_rdata;
  logic [63:0]       corrected;
  logic              ecc_single;
  logic              ecc_double;
  logic [7:0]        write_check;

  flow_entry_t       base;
  flow_entry_t       next_word;
  logic              s3_record;
  logic              s3_issue;
  logic              s3_no_flow;
  logic              s3_release;

  trace_event_t      action_event;
  trace_event_t      ecc_event;

  // --------------------------------------------------------------------------
  // Record room
  // --------------------------------------------------------------------------
  // A frame record is taken only with a tag in hand and a place reserved in
  // both the descriptor queue and the free queue, because the pipeline cannot
  // stall once the entry has been read. An invalid entry returns its tag.
  // A record holds a place in both queues from its grant until S3, where it
  // enters one of them.
  logic       issue_pop;
  logic       free_pop;
  logic [2:0] issue_reserved;
  logic [2:0] free_reserved;
  logic [2:0] issue_reserved_next;
  logic [2:0] free_reserved_next;
  logic [9:0] tag_count_next;
  logic       record_room;

  assign issue_pop = issue_valid && issue_ready;
  assign free_pop  = free_valid && free_ready;

  assign issue_reserved_next = issue_reserved + 3'(grant_record) - 3'(s3_no_flow) - 3'(issue_pop);
  assign free_reserved_next  = free_reserved + 3'(grant_record) - 3'(s3_issue) - 3'(free_pop);

  assign tag_count_next = sweep_finish ? 10'(NUM_TAGS) :
                          tag_count - 10'(grant_record) + 10'(push_valid);

  // Only the last free tag can run out at this edge, so the grant is compared
  // with a flag of the current count rather than passed through the adder.
  logic tag_left;

  assign tag_left = sweep_finish || push_valid || (tag_count > 10'd1) ||
                    (tag_count == 10'd1 && !grant_record);

  // The rule is applied to the next counts and registered, which gives the
  // same flag in every cycle as applying it to the current counts. It keeps
  // the pipeline flags and queue counts out of the grant path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_reserved <= '0;
      free_reserved  <= '0;
      record_room    <= 1'b0;
    end else begin
      issue_reserved <= issue_reserved_next;
      free_reserved  <= free_reserved_next;
      record_room    <= tag_left &&
                        (issue_reserved_next < 3'(QUEUE_DEPTH)) &&
                        (free_reserved_next < 3'(QUEUE_DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  assign eligible[RQ_REC0]    = core_ready && rec_valid[0] && record_room;
  assign eligible[RQ_REC1]    = core_ready && rec_valid[1] && record_room;
  assign eligible[RQ_RELEASE] = core_ready && release_valid;
  assign eligible[RQ_SW]      = core_ready && sw_pending && !sw_issued;

  assign grant = 4'(round_robin_pick(RR_MAX'(eligible), 3'(rr_last), 4));

  assign rec_ready[0]   = grant[RQ_REC0];
  assign rec_ready[1]   = grant[RQ_REC1];
  assign release_ready  = grant[RQ_RELEASE];
  assign grant_record   = grant[RQ_REC0] || grant[RQ_REC1];
  assign grant_any      = (grant != '0) || (sweeping && !sweep_issued);

  always_comb begin
    grant_req             = '0;
    grant_req.kind        = REQ_SWEEP;
    grant_req.flow        = sweep_addr;
    if (grant[RQ_REC0] || grant[RQ_REC1]) begin
      grant_req.kind = REQ_RECORD;
      grant_req.rec  = grant[RQ_REC1] ? rec[1] : rec[0];
      grant_req.flow = grant_req.rec.flow;
    end else if (grant[RQ_RELEASE]) begin
      grant_req.kind = REQ_RELEASE;
      grant_req.flow = release_flow;
      grant_req.tag  = release_tag;
    end else if (grant[RQ_SW]) begin
      grant_req.kind        = sw_kind;
      grant_req.flow        = sw_flow;
      grant_req.config_bits = sw_config;
      grant_req.inject      = sw_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_last <= 2'd3;
    end else begin
      for (int i = 0; i < 4; i++)
        if (grant[i])
          rr_last <= 2'(i);
    end
  end

  // --------------------------------------------------------------------------
  // Flow-table memory
  // --------------------------------------------------------------------------
  cell_sram_2p #(.WIDTH(72), .DEPTH(NUM_FLOWS), .OUTREG(1)) u_table (
    .clk   (clk),
    .we    (s4_valid),
    .waddr (s4_flow),
    .wdata ({write_check, s4_word ^ {56'h0, s4_inject}}),
    .re    (s0_valid),
    .raddr (s0_req.flow),
    .rdata (sram_rdata)
  );

  secded_72_64_dec u_decode (
    .data_in      (sram_rdata[63:0]),
    .check_in     (sram_rdata[71:64]),
    .data_out     (corrected),
    .single_error (ecc_single),
    .double_error (ecc_double)
  );

  secded_72_64_enc u_encode (
    .data  (s4_word),
    .check (write_check)
  );

  // --------------------------------------------------------------------------
  // Pipeline S0 to S2
  // --------------------------------------------------------------------------
  // The granted request is registered before the read so that the arbiter
  // does not drive the address of all 18 tiles. Read issued in S0, EBR
  // output register valid in S2, corrected word registered into S3, modified
  // word written in S4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid <= grant_any;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_req <= grant_req;
    s1_req <= s0_req;
    s1_tag <= tag_rdata;
    s2_req <= s1_req;
    s2_tag <= s1_tag;
    s3_req <= s2_req;
    s3_tag <= s2_tag;
  end

  // A double-bit error leaves nothing to trust, so the entry becomes zero,
  // which is invalid. Outside the reset sweep the reorder points still hold
  // the flow's old sequence state, so the entry is also marked unordered.
  // The power-on sweep writes zero without looking.
  logic s2_zero;
  logic s2_count_ecc;

  assign s2_zero      = s2_req.kind == REQ_SWEEP && zero_sweep;
  assign s2_count_ecc = s2_valid && !s2_zero;

  always_ff @(posedge clk) begin
    if (s2_zero || (s2_count_ecc && ecc_double)) begin
      s3_word <= '0;
      s3_word.unordered <= (s2_req.kind != REQ_SWEEP);
    end else begin
      s3_word <= flow_entry_t'(corrected);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_single <= 1'b0;
      s3_double <= 1'b0;
    end else begin
      s3_single <= s2_count_ecc && ecc_single;
      s3_double <= s2_count_ecc && ecc_double;
    end
  end

  // --------------------------------------------------------------------------
  // Bypass select
  // --------------------------------------------------------------------------
  // A request in S3 read the memory at the edge that wrote the word now in
  // the oldest history place, so that write, the two newer ones and the one
  // in S4 are all unseen by it. Matches are found in S2, one cycle early.
  always_ff @(posedge clk) begin
    logic [3:0] match;
    match[0] = s3_valid      && s3_req.flow  == s2_req.flow;
    match[1] = s4_valid      && s4_flow      == s2_req.flow;
    match[2] = hist_valid[0] && hist_flow[0] == s2_req.flow;
    match[3] = hist_valid[1] && hist_flow[1] == s2_req.flow;
    s3_bypass <= '0;
    for (int i = 3; i >= 0; i--)
      if (match[i])
        s3_bypass <= 4'(1 << i);
  end

  always_comb begin
    base = s3_word;
    if (s3_bypass[0])
      base = s4_word;
    else if (s3_bypass[1])
      base = hist_word[0];
    else if (s3_bypass[2])
      base = hist_word[1];
    else if (s3_bypass[3])
      base = hist_word[2];
  end

  // A read that the bypass replaces counts nothing. The write it missed
  // overwrites the word, so an error in it is never used, and an error is
  // counted once, by the first request that takes the word from the memory.
  logic count_single;
  logic count_double;

  assign count_single = s3_single && (s3_bypass == '0);
  assign count_double = s3_double && (s3_bypass == '0);

  // --------------------------------------------------------------------------
  // Modify
  // --------------------------------------------------------------------------
  assign s3_record  = s3_valid && s3_req.kind == REQ_RECORD;
  assign s3_issue   = s3_record && base.valid;
  assign s3_no_flow = s3_record && !base.valid;
  assign s3_release = s3_valid && s3_req.kind == REQ_RELEASE;

  logic base_unordered;

  assign base_unordered = base.unordered;

  always_comb begin
    next_word          = base;
    next_word.reserved = '0;
    case (s3_req.kind)
      REQ_RECORD: begin
        if (base.valid) begin
          next_word.next_seq = base.next_seq + 1'b1;
          if (!base_unordered) begin
            next_word.tail_tag   = s3_tag;
            next_word.tail_valid = 1'b1;
          end
        end
      end
      REQ_RELEASE: begin
        if (base.tail_valid && base.tail_tag == s3_req.tag)
          next_word.tail_valid = 1'b0;
      end
      REQ_SW_WRITE: begin
        next_word.valid       = s3_req.config_bits[0];
        next_word.pass_list   = s3_req.config_bits[12:1];
        next_word.egress_port = s3_req.config_bits[13];
        next_word.profile     = s3_req.config_bits[17:14];
      end
      REQ_SWEEP: begin
        next_word.next_seq   = '0;
        next_word.tail_tag   = '0;
        next_word.tail_valid = 1'b0;
        next_word.unordered  = 1'b0;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      for (int i = 0; i < 3; i++)
        hist_valid[i] <= 1'b0;
    end else begin
      s4_valid      <= s3_valid;
      hist_valid[0] <= s4_valid;
      hist_valid[1] <= hist_valid[0];
      hist_valid[2] <= hist_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    s4_flow      <= s3_req.flow;
    s4_word      <= next_word;
    s4_inject    <= (s3_req.kind == REQ_SW_WRITE) ? s3_req.inject : 8'h00;
    hist_flow[0] <= s4_flow;
    hist_word[0] <= s4_word;
    hist_flow[1] <= hist_flow[0];
    hist_word[1] <= hist_word[0];
    hist_flow[2] <= hist_flow[1];
    hist_word[2] <= hist_word[1];
  end

  // --------------------------------------------------------------------------
  // Descriptor issue and link broadcast
  // --------------------------------------------------------------------------
  desc_t new_desc;

  always_comb begin
    new_desc              = '0;
    new_desc.tag          = s3_tag;
    new_desc.flow         = s3_req.flow;
    new_desc.seq          = base.next_seq;
    new_desc.handle       = s3_req.rec.handle;
    new_desc.length       = s3_req.rec.length;
    new_desc.ingress_port = s3_req.rec.ingress_port;
    new_desc.egress_port  = base.egress_port;
    new_desc.timestamp    = s3_req.rec.timestamp;
    new_desc.ip_proto     = s3_req.rec.ip_proto;
    new_desc.l4_dport     = s3_req.rec.l4_dport;
    new_desc.profile      = base.profile;
    new_desc.pass_list    = base.pass_list;
    new_desc.unordered    = base_unordered;
  end

  // Room is reserved at the grant, so neither queue ever refuses a push.
  // verilator lint_off PINCONNECTEMPTY
  flop_fifo #(.WIDTH($bits(desc_t)), .DEPTH(QUEUE_DEPTH)) u_issue_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s3_issue),
    .in_ready  (),
    .in_data   (new_desc),
    .out_valid (issue_valid),
    .out_ready (issue_ready),
    .out_data  (issue_desc),
    .count     (issue_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  // The broadcasts leave in the cycle the descriptor enters the queue, which
  // is the first cycle it can be seen on issue_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_clr_valid <= 1'b0;
      lnk_clr_tag   <= '0;
      lnk_set_valid <= 1'b0;
      lnk_set_from  <= '0;
      lnk_set_to    <= '0;
    end else begin
      lnk_clr_valid <= s3_issue;
      lnk_clr_tag   <= s3_tag;
      lnk_set_valid <= s3_issue && base.tail_valid;
      lnk_set_from  <= base.tail_tag;
      lnk_set_to    <= s3_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Observation port
  // --------------------------------------------------------------------------
  // The fields load only with an event, so both cell views show the same
  // values between events.
  logic s3_observed;

  assign s3_observed = s3_issue || s3_no_flow || s3_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_tag_valid <= 1'b0;
      obs_tag_kind  <= '0;
      obs_tag       <= '0;
      obs_tag_flow  <= '0;
      obs_tag_seq   <= '0;
      obs_tag_port  <= 1'b0;
    end else begin
      obs_tag_valid <= s3_observed;
      if (s3_observed) begin
        obs_tag_kind <= s3_release ? 2'd2 : s3_no_flow ? 2'd1 : 2'd0;
        obs_tag      <= s3_release ? s3_req.tag : s3_tag;
        obs_tag_flow <= s3_req.flow;
        obs_tag_seq  <= s3_issue ? base.next_seq : 16'h0;
        obs_tag_port <= s3_req.rec.ingress_port;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer free for frames without a flow
  // --------------------------------------------------------------------------
  // verilator lint_off PINCONNECTEMPTY
  flop_fifo #(.WIDTH(HANDLE_W), .DEPTH(QUEUE_DEPTH)) u_free_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s3_no_flow),
    .in_ready  (),
    .in_data   (s3_req.rec.handle),
    .out_valid (free_valid),
    .out_ready (free_ready),
    .out_data  (free_handle),
    .count     (free_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  // --------------------------------------------------------------------------
  // Tag free list
  // --------------------------------------------------------------------------
  // Pop at grant, push in S4 together with the entry write, so a released tag
  // is reissued only after its tail update is in the table.
  logic             list_we;
  logic [TAG_W-1:0] list_waddr;
  logic [TAG_W-1:0] list_wdata;

  assign list_we    = push_valid || (sweeping && !sweep_issued && sweep_addr < FLOW_W'(NUM_TAGS));
  assign list_waddr = sweeping ? sweep_addr[TAG_W-1:0] : tag_write_ptr;
  assign list_wdata = sweeping ? sweep_addr[TAG_W-1:0] : push_tag;

  cell_sram_2p #(.WIDTH(TAG_W), .DEPTH(NUM_TAGS), .OUTREG(0)) u_tag_list (
    .clk   (clk),
    .we    (list_we),
    .waddr (list_waddr),
    .wdata (list_wdata),
    .re    (grant_record),
    .raddr (tag_read_ptr),
    .rdata (tag_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid    <= 1'b0;
      push_tag      <= '0;
      tag_count     <= '0;
      tag_read_ptr  <= '0;
      tag_write_ptr <= '0;
    end else begin
      push_valid <= s3_no_flow || s3_release;
      push_tag   <= s3_no_flow ? s3_tag : s3_req.tag;

      tag_count <= tag_count_next;

      if (grant_record)
        tag_read_ptr <= tag_read_ptr + 1'b1;
      if (push_valid)
        tag_write_ptr <= tag_write_ptr + 1'b1;
    end
  end

  assign tag_free_count = tag_count;

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------
  // A core reset keeps the configuration and clears only the sequence fields.
  // Power-on marks the sweep to write zero instead, because the table holds
  // no defined word before it. The mark survives a core reset that cuts the
  // power-on sweep short.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n)
      zero_sweep <= 1'b1;
    else if (sweep_finish)
      zero_sweep <= 1'b0;
  end

  assign sweep_finish = sweeping && sweep_issued && !s0_valid &&
                        !s1_valid && !s2_valid && !s3_valid && !s4_valid;

  assign core_ready_next = rst_n && (core_ready || sweep_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping     <= 1'b1;
      sweep_issued <= 1'b0;
      sweep_addr   <= '0;
      core_ready   <= 1'b0;
    end else begin
      if (sweeping && !sweep_issued) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (sweep_addr == FLOW_W'(NUM_FLOWS - 1))
          sweep_issued <= 1'b1;
      end
      if (sweep_finish) begin
        sweeping   <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        csr_rd;
  logic        csr_wr;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_done;
  logic [31:0] csr_rdata;

  rb_target u_target (
    .clk       (clk),
    .rst_n     (rst_n),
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

  logic [FLOW_W-1:0] ft_index;
  logic [17:0]       ft_config;
  logic [25:0]       ft_state;
  logic              ft_unordered;
  logic [7:0]        ft_inject;
  logic [31:0]       issued;
  logic [31:0]       no_flow_drops [NUM_PORTS];
  logic [31:0]       tag_releases;
  logic [31:0]       ecc_corrected;
  logic [31:0]       ecc_doubles;
  logic              double_seen;
  logic [FLOW_W-1:0] double_flow;
  logic [31:0]       trace_lost;
  logic              lost_event;
  logic              s3_sw_done;

  assign s3_sw_done = s3_valid && (s3_req.kind == REQ_SW_READ || s3_req.kind == REQ_SW_WRITE);

  // software command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ft_index     <= '0;
      ft_config    <= '0;
      ft_state     <= '0;
      ft_unordered <= 1'b0;
      ft_inject    <= '0;
      sw_pending   <= 1'b0;
      sw_issued    <= 1'b0;
      sw_kind      <= REQ_SW_READ;
      sw_flow      <= '0;
      sw_config    <= '0;
      sw_inject    <= '0;
    end else begin
      if (csr_wr && csr_addr == 12'h000)
        ft_index <= csr_wdata[FLOW_W-1:0];
      if (csr_wr && csr_addr == 12'h004)
        ft_config <= csr_wdata[17:0];
      if (csr_wr && csr_addr == 12'h02C)
        ft_inject <= csr_wdata[7:0];

      if (csr_wr && csr_addr == 12'h008 && !sw_pending &&
          (csr_wdata == 32'd1 || csr_wdata == 32'd2)) begin
        sw_pending <= 1'b1;
        if (csr_wdata == 32'd1)
          sw_kind <= REQ_SW_READ;
        else
          sw_kind <= REQ_SW_WRITE;
        sw_flow    <= ft_index;
        sw_config  <= ft_config;
        sw_inject  <= (csr_wdata == 32'd2) ? ft_inject : 8'h00;
        if (csr_wdata == 32'd2)
          ft_inject <= '0;
      end

      if (grant[RQ_SW])
        sw_issued <= 1'b1;

      if (s3_sw_done) begin
        sw_pending <= 1'b0;
        sw_issued  <= 1'b0;
        if (s3_req.kind == REQ_SW_READ) begin
          ft_config    <= {base.profile, base.egress_port, base.pass_list, base.valid};
          ft_state     <= {base.tail_valid, base.tail_tag, base.next_seq};
          ft_unordered <= base_unordered;
        end
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued        <= '0;
      tag_releases  <= '0;
      ecc_corrected <= '0;
      ecc_doubles   <= '0;
      double_seen   <= 1'b0;
      double_flow   <= '0;
      trace_lost    <= '0;
      for (int p = 0; p < NUM_PORTS; p++)
        no_flow_drops[p] <= '0;
    end else begin
      if (s3_issue && issued != '1)
        issued <= issued + 1'b1;
      for (int p = 0; p < NUM_PORTS; p++)
        if (s3_no_flow && s3_req.rec.ingress_port == 1'(p) && no_flow_drops[p] != '1)
          no_flow_drops[p] <= no_flow_drops[p] + 1'b1;
      if (s3_release && tag_releases != '1)
        tag_releases <= tag_releases + 1'b1;
      if (count_single && ecc_corrected != '1)
        ecc_corrected <= ecc_corrected + 1'b1;
      if (count_double && ecc_doubles != '1)
        ecc_doubles <= ecc_doubles + 1'b1;
      if (count_double) begin
        double_seen <= 1'b1;
        double_flow <= s3_req.flow;
      end
      if (lost_event && trace_lost != '1)
        trace_lost <= trace_lost + 1'b1;
    end
  end

  // read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_done  <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_done <= csr_rd || csr_wr;
      if (csr_rd) begin
        case (csr_addr)
          12'h000: csr_rdata <= 32'(ft_index);
          12'h004: csr_rdata <= 32'(ft_config);
          12'h008: csr_rdata <= {sw_pending, 31'h0};
          12'h00C: csr_rdata <= 32'(ft_state);
          12'h010: csr_rdata <= issued;
          12'h014: csr_rdata <= no_flow_drops[0];
          12'h018: csr_rdata <= no_flow_drops[1];
          12'h01C: csr_rdata <= tag_releases;
          12'h020: csr_rdata <= 32'(tag_count);
          12'h024: csr_rdata <= ecc_corrected;
          12'h028: csr_rdata <= ecc_doubles;
          12'h02C: csr_rdata <= 32'(ft_inject);
          12'h030: csr_rdata <= trace_lost;
          12'h034: csr_rdata <= 32'(ft_unordered);
          12'h038: csr_rdata <= {double_seen, 19'h0, double_flow};
          default: csr_rdata <= '0;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Trace
  // --------------------------------------------------------------------------
  always_comb begin
    action_event = '0;
    if (s3_issue) begin
      action_event.valid = 1'b1;
      action_event.code  = EV_ISSUE;
      action_event.tag   = s3_tag;
      action_event.seq   = base.next_seq;
    end else if (s3_no_flow) begin
      action_event.valid = 1'b1;
      action_event.code  = EV_NO_FLOW | 8'(s3_req.rec.ingress_port);
    end else if (s3_release) begin
      action_event.valid = 1'b1;
      action_event.code  = EV_TAG_RELEASE;
      action_event.tag   = s3_req.tag;
    end else if (s3_valid && s3_req.kind == REQ_SW_WRITE) begin
      action_event.valid = 1'b1;
      action_event.code  = EV_SW_WRITE;
    end
    action_event.flow = s3_req.flow;
  end

  always_comb begin
    ecc_event = '0;
    if (sweep_finish) begin
      ecc_event.valid = 1'b1;
      ecc_event.code  = EV_SWEEP_DONE;
    end else if (count_single || count_double) begin
      ecc_event.valid = 1'b1;
      ecc_event.code  = count_double ? EV_ECC_DOUBLE : EV_ECC_CORRECT;
      ecc_event.flow  = s3_req.flow;
    end
  end

  // Two sources can fire in one cycle, so a four-place queue sits between
  // them and the trace port. Overflow needs an ECC error on nearly every
  // access and is counted.
  trace_event_t queue [4];
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_count <= '0;
      trace       <= '0;
      lost_event  <= 1'b0;
    end else begin
      logic [2:0] count_next;
      logic [1:0] write_slot;
      logic       lost;

      trace      <= (queue_count != '0) ? queue[queue_read] : '0;
      count_next = queue_count - 3'(queue_count != '0);
      write_slot = queue_read + queue_count[1:0];
      lost       = 1'b0;
      if (queue_count != '0)
        queue_read <= queue_read + 1'b1;

      if (ecc_event.valid) begin
        queue[write_slot] <= ecc_event;
        write_slot = write_slot + 1'b1;
        count_next = count_next + 1'b1;
      end
      if (action_event.valid) begin
        if (count_next != 3'd4) begin
          queue[write_slot] <= action_event;
          count_next = count_next + 1'b1;
        end else begin
          lost = 1'b1;
        end
      end

      queue_count <= count_next;
      lost_event  <= lost;
    end
  end

`ifdef SFC_ASSERT
  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The registered flag must equal the room rule on the current counts.
  logic [2:0] records_in_flight;
  logic       room_rule;

  assign records_in_flight = 3'(s0_valid && s0_req.kind == REQ_RECORD) +
                             3'(s1_valid && s1_req.kind == REQ_RECORD) +
                             3'(s2_valid && s2_req.kind == REQ_RECORD) +
                             3'(s3_valid && s3_req.kind == REQ_RECORD);

  assign room_rule = (tag_count != '0) &&
                     (4'(issue_count) + 4'(records_in_flight) < 4'(QUEUE_DEPTH)) &&
                     (4'(free_count) + 4'(records_in_flight) < 4'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (record_room == room_rule)
        else $error("sfc_flowtable: record_room %0d, rule %0d", record_room, room_rule);
      assert (!(s3_issue && issue_count == 3'(QUEUE_DEPTH)))
        else $error("sfc_flowtable: descriptor pushed into a full queue");
      assert (!(s3_no_flow && free_count == 3'(QUEUE_DEPTH)))
        else $error("sfc_flowtable: free pushed into a full queue");
    end
  end
`endif

endmodule
