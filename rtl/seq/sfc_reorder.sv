// ============================================================================
// sfc_reorder.sv
// Reorder point with expected-sequence loop
// ============================================================================

module sfc_reorder
  import sfc_pkg::*;
#(
  parameter int RP_INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 arr_valid,
  output logic                 arr_ready,
  input  desc_t                arr_desc,

  output logic                 rel_valid,
  input  logic                 rel_ready,
  output desc_t                rel_desc,

  output logic                 free_valid,
  input  logic                 free_ready,
  output logic [HANDLE_W-1:0]  free_handle,

  input  logic                 lnk_clr_valid,
  input  logic [TAG_W-1:0]     lnk_clr_tag,
  input  logic                 lnk_set_valid,
  input  logic [TAG_W-1:0]     lnk_set_from,
  input  logic [TAG_W-1:0]     lnk_set_to,

  input  logic [NUM_PORTS-1:0] port_up,
  output logic                 sweep_done,
  output logic                 sweep_done_next,

  input  logic                 rb_phase,
  input  logic                 rb_valid,
  input  logic                 rb_write,
  input  logic [11:0]          rb_addr,
  input  logic [31:0]          rb_wdata,
  output logic                 rb_ack,
  output logic [31:0]          rb_rdata,

  // poison write-back, driven by the last point only
  output logic                 obs_poison_valid,
  output logic [FLOW_W-1:0]    obs_poison_flow,

  output trace_event_t         trace
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  // Loop results kept for the expected-value bypass (S4, H1, H2, H3). A read
  // issued in S0 misses the results of the four operations ahead of it,
  // because the oldest of them is written on the edge that samples the read.
  localparam int BYPASS_DEPTH = 4;

  localparam logic [11:0] ADDR_ARRIVALS        = 12'h000;
  localparam logic [11:0] ADDR_RELEASES        = 12'h004;
  localparam logic [11:0] ADDR_STORED_NOW      = 12'h008;
  localparam logic [11:0] ADDR_DROPS           = 12'h00C;
  localparam logic [11:0] ADDR_EXCEPTIONS      = 12'h010;
  localparam logic [11:0] ADDR_PORT_DOWN_DROPS = 12'h014;
  localparam logic [11:0] ADDR_ECC_CORRECTED   = 12'h018;
  localparam logic [11:0] ADDR_ECC_DOUBLE      = 12'h01C;
  localparam logic [11:0] ADDR_RELEASE_WAITING = 12'h020;
  localparam logic [11:0] ADDR_ECC_DROPS       = 12'h024;
  localparam logic [11:0] ADDR_ECC_UNFREED0    = 12'h028;
  localparam logic [11:0] ADDR_UNORDERED       = 12'h02C;
  localparam logic [11:0] ADDR_SEQ_LOST        = 12'h030;
  localparam logic [11:0] ADDR_ECC_INJECT      = 12'h034;
  localparam logic [11:0] ADDR_ECC_UNFREED1    = 12'h038;

  localparam logic [7:0] CODE_STORE = EV_RP_STORE + 8'(RP_INDEX);

  function automatic logic [31:0] saturating_inc(input logic [31:0] value);
    return (value == '1) ? value : value + 32'd1;
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [1:0] step);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(step);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // --------------------------------------------------------------------------
  // Port gates
  // --------------------------------------------------------------------------
  // The ports take the core reset through a flop of their own, because the one
  // reset flop of the core sits far from most reorder points and its path ran
  // on through the crossbar. The copy asserts with rst_n and releases a cycle
  // later, inside the init sweep, while every port is idle.
  logic gate_n;

  reset_retime u_gate_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .release_n (1'b1),
    .rst_out_n (gate_n)
  );

  // --------------------------------------------------------------------------
  // Init sweep
  // --------------------------------------------------------------------------
  logic              sweep_active;
  logic [FLOW_W-1:0] sweep_index;
  logic              sweep_tags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == '1)
        sweep_active <= 1'b0;
    end
  end

  assign sweep_tags = sweep_active && (sweep_index < FLOW_W'(NUM_TAGS));
  assign sweep_done      = !sweep_active;
  assign sweep_done_next = rst_n && (!sweep_active || sweep_index == '1);

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic              valid;
    logic              pseudo;
    logic              unordered;
    logic              skip;
    logic              ingress_port;
    logic [TAG_W-1:0]  tag;
    logic [FLOW_W-1:0] flow;
    logic [SEQ_W-1:0]  seq;
  } op_t;

  typedef struct packed {
    logic              valid;
    logic [FLOW_W-1:0] flow;
    logic              poison;
    logic [SEQ_W-1:0]  value;
  } history_t;

  op_t              s0;
  op_t              s1;
  op_t              s2;
  op_t              s3;
  op_t              s4;

  logic             s2_link_valid;
  logic [TAG_W-1:0] s2_link_next;
  logic             s2_stored_ok;
  logic             s3_link_valid;
  logic [TAG_W-1:0] s3_link_next;
  logic             s3_stored_ok;
  logic [SEQ_W-1:0] s3_expected;
  logic             s3_expected_poison;
  logic             s3_corrected;
  logic             s3_double;
  logic [BYPASS_DEPTH-1:0] s3_hit;
  logic [SEQ_W-1:0] s4_value;
  logic             s4_poison;
  logic             s4_release;
  logic             s4_store;
  logic             s4_unchecked;

  history_t         history [BYPASS_DEPTH-1];
  history_t         level   [BYPASS_DEPTH];

  logic             pseudo_valid;
  logic [TAG_W-1:0] pseudo_tag;
  logic [FLOW_W-1:0] pseudo_flow;
  logic [SEQ_W-1:0] pseudo_seq;

  // --------------------------------------------------------------------------
  // S0: pseudo-arrival or arrival, table reads
  // --------------------------------------------------------------------------
  logic arrival;
  logic recover_request;
  logic recover_grant;

  // The release output takes the stored-state read port for a descriptor it
  // cannot decode. Arrivals wait for that one cycle, so the port is never
  // held off for longer than a chain of pseudo-arrivals runs.
  assign arr_ready     = gate_n && !sweep_active && !pseudo_valid && !recover_request;
  assign arrival       = arr_valid && arr_ready;
  assign recover_grant = recover_request && !pseudo_valid;

  always_comb begin
    s0.valid        = pseudo_valid || arrival;
    s0.pseudo       = pseudo_valid;
    s0.unordered    = !pseudo_valid && arr_desc.unordered;
    s0.skip         = arr_desc.skip;
    s0.ingress_port = arr_desc.ingress_port;
    s0.tag          = pseudo_valid ? pseudo_tag  : arr_desc.tag;
    s0.flow         = pseudo_valid ? pseudo_flow : arr_desc.flow;
    s0.seq          = pseudo_valid ? pseudo_seq  : arr_desc.seq;
  end

  // test aid: error mask for the next write of one flow
  logic [7:0]        inject_mask;
  logic              inject_expected;
  logic              inject_word0;
  logic              inject_word1;
  logic [FLOW_W-1:0] inject_flow;
  logic              inject_expected_now;
  logic              inject_store_now;

  // expected-sequence table {poison, expected_seq}, six 4K x 4 tiles, written
  // in S4. The word is {0, poison, check[5:0], expected_seq[15:0]}.
  logic              expected_we;
  logic [FLOW_W-1:0] expected_waddr;
  logic [23:0]       expected_wdata;
  logic [23:0]       expected_rdata;
  logic [5:0]        expected_check;

  secded_enc #(.DATA_W(SEQ_W + 1), .CHECK_W(6)) u_expected_enc (
    .data  ({s4_poison, s4_value}),
    .check (expected_check)
  );

  assign inject_expected_now = inject_expected && !sweep_active && s4.valid &&
                               (s4.flow == inject_flow);

  assign expected_we    = sweep_active || s4.valid;
  assign expected_waddr = sweep_active ? sweep_index : s4.flow;
  assign expected_wdata = sweep_active ? 24'h0 :
                          {1'b0, s4_poison, expected_check,
                           s4_value ^ {8'h00, inject_expected_now ? inject_mask : 8'h00}};

  cell_sram_2p #(.WIDTH(24), .DEPTH(NUM_FLOWS), .OUTREG(1)) u_expected (
    .clk   (clk),
    .we    (expected_we),
    .waddr (expected_waddr),
    .wdata (expected_wdata),
    .re    (s0.valid),
    .raddr (s0.flow),
    .rdata (expected_rdata)
  );

  // successor links
  logic             link_valid;
  logic [TAG_W-1:0] link_next;
  logic             clear_lost;

  sfc_reorder_links u_links (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweep_we   (sweep_tags),
    .sweep_tag  (sweep_index[TAG_W-1:0]),
    .set_valid  (lnk_set_valid && !sweep_active),
    .set_from   (lnk_set_from),
    .set_to     (lnk_set_to),
    .clr_valid  (lnk_clr_valid && !sweep_active),
    .clr_tag    (lnk_clr_tag),
    .lookup     (s0.valid),
    .lookup_tag (s0.tag),
    .link_valid (link_valid),
    .link_next  (link_next),
    .clear_lost (clear_lost)
  );

  // present bit with stored flow and sequence, written in S4
  //
  // Every release also writes its word with present clear, so the place of a
  // released tag, and whether it still owns a buffer, stay here for the
  // release output until the tag arrives again.
  typedef struct packed {
    logic              present;
    logic              unordered;
    logic              skip;
    logic              ingress_port;
    logic [FLOW_W-1:0] flow;
    logic [SEQ_W-1:0]  seq;
  } stored_t;

  logic             stored_we;
  logic [TAG_W-1:0] stored_waddr;
  stored_t          stored_wdata;
  stored_t          stored_rdata;
  logic [TAG_W-1:0] recover_tag;

  always_comb begin
    stored_we                 = sweep_tags || (s4.valid && (s4_store || s4_release));
    stored_waddr              = sweep_tags ? sweep_index[TAG_W-1:0] : s4.tag;
    stored_wdata.present      = !sweep_tags && s4_store;
    stored_wdata.unordered    = !sweep_tags && s4.unordered;
    stored_wdata.skip         = !sweep_tags && s4.skip;
    stored_wdata.ingress_port = !sweep_tags && s4.ingress_port;
    stored_wdata.flow         = s4.flow;
    stored_wdata.seq          = s4.seq;
  end

  cell_sram_2p #(.WIDTH($bits(stored_t)), .DEPTH(NUM_TAGS), .OUTREG(0)) u_stored (
    .clk   (clk),
    .we    (stored_we),
    .waddr (stored_waddr),
    .wdata (stored_wdata),
    .re    (s0.valid || recover_grant),
    .raddr (recover_grant ? recover_tag : s0.tag),
    .rdata (stored_rdata)
  );

  // arrival descriptor, written to the store in S1
  desc_t arrival_desc;

  always_ff @(posedge clk) begin
    if (arrival)
      arrival_desc <= arr_desc;
  end

  // --------------------------------------------------------------------------
  // S1: link and stored-state answers
  // --------------------------------------------------------------------------
  logic [7:0]   store_check0;
  logic [7:0]   store_check1;
  logic         store_we;
  logic         store_re;
  logic [TAG_W-1:0] store_raddr;
  logic [143:0] store_rdata;

  secded_72_64_enc u_store_enc0 (
    .data  (arrival_desc[63:0]),
    .check (store_check0)
  );

  secded_72_64_enc u_store_enc1 (
    .data  (arrival_desc[127:64]),
    .check (store_check1)
  );

  logic [143:0] store_error;

  assign store_we         = s1.valid && !s1.pseudo;
  assign inject_store_now = (inject_word0 || inject_word1) && store_we &&
                            (s1.flow == inject_flow);
  assign store_error      = {72'h0, inject_store_now && inject_word1 ? inject_mask : 8'h00,
                             56'h0, inject_store_now && inject_word0 ? inject_mask : 8'h00};

  cell_sram_2p #(.WIDTH(144), .DEPTH(NUM_TAGS), .OUTREG(1)) u_store (
    .clk   (clk),
    .we    (store_we),
    .waddr (s1.tag),
    .wdata ({store_check1, store_check0, arrival_desc} ^ store_error),
    .re    (store_re),
    .raddr (store_raddr),
    .rdata (store_rdata)
  );

  logic s1_stored_ok;

  assign s1_stored_ok = stored_rdata.present && (stored_rdata.flow == s1.flow) &&
                        (stored_rdata.seq == s1.seq);

  // --------------------------------------------------------------------------
  // S2: corrected expected value, bypass hits for S3
  // --------------------------------------------------------------------------
  logic [SEQ_W-1:0] expected_fixed;
  logic             expected_fixed_poison;
  logic             expected_single;
  logic             expected_double;

  secded_dec #(.DATA_W(SEQ_W + 1), .CHECK_W(6)) u_expected_dec (
    .data_in      ({expected_rdata[22], expected_rdata[15:0]}),
    .check_in     (expected_rdata[21:16]),
    .data_out     ({expected_fixed_poison, expected_fixed}),
    .single_error (expected_single),
    .double_error (expected_double)
  );

  // The bypass sources move on by one stage before S2 reaches S3, so S2
  // compares against the operations that will then sit in S4, H1, H2 and H3.
  logic [BYPASS_DEPTH-1:0] s2_hit;

  // bypass levels, newest first: S4, then H1, H2, H3
  always_comb begin
    level[0].valid  = s4.valid;
    level[0].flow   = s4.flow;
    level[0].poison = s4_poison;
    level[0].value  = s4_value;
    for (int d = 1; d < BYPASS_DEPTH; d++)
      level[d] = history[d-1];
  end

  always_comb begin
    s2_hit[0] = s3.valid && (s3.flow == s2.flow);
    for (int d = 1; d < BYPASS_DEPTH; d++)
      s2_hit[d] = level[d-1].valid && (level[d-1].flow == s2.flow);
  end

  // --------------------------------------------------------------------------
  // S3: bypass select, compare, increment
  // --------------------------------------------------------------------------
  // A double-bit error in a value taken from the table poisons the flow, and
  // a poisoned flow or an unordered descriptor is released without the
  // compare. A value from the bypass hides an error, which is then neither
  // counted nor traced, and the write-back repairs the entry.
  logic [SEQ_W-1:0] current;
  logic             current_poison;
  logic             unchecked;
  logic [SEQ_W-1:0] incremented;
  logic             release_now;
  logic             table_used;
  logic             table_corrected;
  logic             poisoning;

  always_comb begin
    current        = s3_expected;
    current_poison = s3_expected_poison || s3_double;
    for (int d = BYPASS_DEPTH - 1; d >= 0; d--)
      if (s3_hit[d]) begin
        current        = level[d].value;
        current_poison = level[d].poison;
      end
  end

  assign table_used      = (s3_hit == '0);
  assign table_corrected = s3_corrected && table_used;
  assign poisoning       = s3_double && table_used;
  assign unchecked       = current_poison || s3.unordered;
  assign incremented     = current + 1'b1;
  assign release_now     = s3.valid && (unchecked || (s3.seq == current)) &&
                           (!s3.pseudo || s3_stored_ok);

  // --------------------------------------------------------------------------
  // Poison observation
  // --------------------------------------------------------------------------
  if (RP_INDEX == NUM_PASSES - 1) begin : g_observe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        obs_poison_valid <= 1'b0;
        obs_poison_flow  <= '0;
      end else begin
        obs_poison_valid <= poisoning;
        if (poisoning)
          obs_poison_flow <= s3.flow;
      end
    end
  end else begin : g_unobserved
    assign obs_poison_valid = 1'b0;
    assign obs_poison_flow  = '0;
  end

  // --------------------------------------------------------------------------
  // Stage advance
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1.valid     <= 1'b0;
      s2.valid     <= 1'b0;
      s3.valid     <= 1'b0;
      s4.valid     <= 1'b0;
      for (int d = 0; d < BYPASS_DEPTH - 1; d++)
        history[d].valid <= 1'b0;
      pseudo_valid <= 1'b0;
    end else begin
      s1.valid     <= s0.valid;
      s2.valid     <= s1.valid;
      s3.valid     <= s2.valid;
      s4.valid     <= s3.valid;
      for (int d = 0; d < BYPASS_DEPTH - 1; d++)
        history[d].valid <= level[d].valid;
      pseudo_valid <= release_now && s3_link_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1.pseudo       <= s0.pseudo;
    s1.unordered    <= s0.unordered;
    s1.skip         <= s0.skip;
    s1.ingress_port <= s0.ingress_port;
    s1.tag          <= s0.tag;
    s1.flow         <= s0.flow;
    s1.seq          <= s0.seq;

    // a pseudo-arrival takes its buffer state from the stored word
    s2.pseudo       <= s1.pseudo;
    s2.unordered    <= s1.unordered;
    s2.skip         <= s1.pseudo ? stored_rdata.skip         : s1.skip;
    s2.ingress_port <= s1.pseudo ? stored_rdata.ingress_port : s1.ingress_port;
    s2.tag          <= s1.tag;
    s2.flow         <= s1.flow;
    s2.seq          <= s1.seq;

    s3.pseudo       <= s2.pseudo;
    s3.unordered    <= s2.unordered;
    s3.skip         <= s2.skip;
    s3.ingress_port <= s2.ingress_port;
    s3.tag          <= s2.tag;
    s3.flow         <= s2.flow;
    s3.seq          <= s2.seq;

    s4.pseudo       <= s3.pseudo;
    s4.unordered    <= s3.unordered;
    s4.skip         <= s3.skip;
    s4.ingress_port <= s3.ingress_port;
    s4.tag          <= s3.tag;
    s4.flow         <= s3.flow;
    s4.seq          <= s3.seq;

    s2_link_valid <= link_valid;
    s2_link_next  <= link_next;
    s2_stored_ok  <= s1_stored_ok;

    s3_link_valid <= s2_link_valid;
    s3_link_next  <= s2_link_next;
    s3_stored_ok  <= s2_stored_ok;
    s3_expected        <= expected_fixed;
    s3_expected_poison <= expected_fixed_poison;
    s3_corrected       <= s2.valid && expected_single;
    s3_double          <= s2.valid && expected_double;
    s3_hit             <= s2_hit;

    s4_value     <= (release_now && !unchecked) ? incremented : current;
    s4_poison    <= current_poison;
    s4_release   <= release_now;
    s4_store     <= s3.valid && !s3.pseudo && !release_now;
    s4_unchecked <= unchecked;

    for (int d = 0; d < BYPASS_DEPTH - 1; d++) begin
      history[d].flow   <= level[d].flow;
      history[d].poison <= level[d].poison;
      history[d].value  <= level[d].value;
    end

    pseudo_tag  <= s3_link_next;
    pseudo_flow <= s3.flow;
    pseudo_seq  <= s3.seq + 1'b1;
  end

  // --------------------------------------------------------------------------
  // Release FIFO and output
  // --------------------------------------------------------------------------
  logic             fifo_push;
  logic             fifo_in_ready;
  logic             fifo_out_valid;
  logic             fifo_out_ready;
  logic [TAG_W-1:0] fifo_out_tag;
  logic [9:0]       fifo_count;

  assign fifo_push = s4.valid && s4_release;

  sram_fifo #(.WIDTH(TAG_W), .DEPTH(NUM_TAGS)) u_release_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fifo_push),
    .in_ready  (fifo_in_ready),
    .in_data   (s4.tag),
    .out_valid (fifo_out_valid),
    .out_ready (fifo_out_ready),
    .out_data  (fifo_out_tag),
    .count     (fifo_count)
  );

  logic         out_rel_valid;
  logic         out_free_valid;
  logic         release_event_valid;
  logic         release_event_taken;
  trace_event_t release_event;
  logic         count_release;
  logic         count_drop;
  logic         count_exception;
  logic         count_port_down;
  logic         count_store_corrected;
  logic         count_store_double;
  logic         count_ecc_drop;
  logic [NUM_PORTS-1:0] count_ecc_unfreed;
  logic [TAG_W-1:0] store_error_tag;

  sfc_reorder_release #(.RP_INDEX(RP_INDEX)) u_release (
    .clk               (clk),
    .rst_n             (rst_n),
    .tag_valid         (fifo_out_valid),
    .tag_ready         (fifo_out_ready),
    .tag               (fifo_out_tag),
    .store_re          (store_re),
    .store_raddr       (store_raddr),
    .store_rdata       (store_rdata),
    .recover_valid     (recover_request),
    .recover_tag       (recover_tag),
    .recover_grant     (recover_grant),
    .recover_flow      (stored_rdata.flow),
    .recover_seq       (stored_rdata.seq),
    .recover_unordered (stored_rdata.unordered),
    .recover_skip      (stored_rdata.skip),
    .recover_port      (stored_rdata.ingress_port),
    .port_up           (port_up),
    .rel_valid         (out_rel_valid),
    .rel_ready         (rel_ready),
    .rel_desc          (rel_desc),
    .free_valid        (out_free_valid),
    .free_ready        (free_ready),
    .free_handle       (free_handle),
    .event_valid       (release_event_valid),
    .event_taken       (release_event_taken),
    .event_word        (release_event),
    .count_release     (count_release),
    .count_drop        (count_drop),
    .count_exception   (count_exception),
    .count_port_down   (count_port_down),
    .count_corrected   (count_store_corrected),
    .count_double      (count_store_double),
    .count_ecc_drop    (count_ecc_drop),
    .count_ecc_unfreed (count_ecc_unfreed),
    .read_tag          (store_error_tag)
  );

  assign rel_valid  = out_rel_valid && gate_n;
  assign free_valid = out_free_valid && gate_n;

  // --------------------------------------------------------------------------
  // Trace
  // --------------------------------------------------------------------------
  // A store event is never held back. A release event waits for a free
  // cycle and holds its release until then. An ECC event waits in one
  // register, and a second one before it leaves is not traced (still counted).
  logic         store_event;
  logic         ecc_pending;
  trace_event_t ecc_event;
  logic         ecc_new;
  trace_event_t ecc_new_event;

  assign store_event         = s4.valid && s4_store;
  assign release_event_taken = release_event_valid && !store_event;

  always_comb begin
    ecc_new             = 1'b0;
    ecc_new_event       = '0;
    ecc_new_event.valid = 1'b1;
    if (poisoning || table_corrected) begin
      ecc_new            = 1'b1;
      ecc_new_event.code = poisoning ? EV_ECC_DOUBLE : EV_ECC_CORRECT;
      ecc_new_event.flow = s3.flow;
      ecc_new_event.tag  = s3.tag;
    end else if (count_store_double || count_store_corrected) begin
      ecc_new            = 1'b1;
      ecc_new_event.code = count_store_double ? EV_ECC_DOUBLE : EV_ECC_CORRECT;
      ecc_new_event.tag  = store_error_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace       <= '0;
      ecc_pending <= 1'b0;
    end else begin
      trace <= '0;
      if (store_event) begin
        trace.valid <= 1'b1;
        trace.code  <= CODE_STORE;
        trace.flow  <= s4.flow;
        trace.tag   <= s4.tag;
        trace.seq   <= s4.seq;
      end else if (release_event_valid) begin
        trace <= release_event;
      end else if (ecc_pending) begin
        trace <= ecc_event;
      end

      if (ecc_pending && !store_event && !release_event_valid)
        ecc_pending <= 1'b0;
      if (ecc_new && !ecc_pending) begin
        ecc_pending <= 1'b1;
        ecc_event   <= ecc_new_event;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0] arrivals;
  logic [31:0] releases;
  logic [9:0]  stored_now;
  logic [31:0] drops;
  logic [31:0] exceptions;
  logic [31:0] port_down_drops;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_double;
  logic [31:0] ecc_drops;
  logic [31:0] ecc_unfreed [NUM_PORTS];
  logic [31:0] unordered;
  logic [31:0] seq_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrivals        <= '0;
      releases        <= '0;
      stored_now      <= '0;
      drops           <= '0;
      exceptions      <= '0;
      port_down_drops <= '0;
      ecc_corrected   <= '0;
      ecc_double      <= '0;
      ecc_drops       <= '0;
      unordered       <= '0;
      seq_lost        <= '0;
      for (int p = 0; p < NUM_PORTS; p++)
        ecc_unfreed[p] <= '0;
    end else begin
      if (arrival)         arrivals        <= saturating_inc(arrivals);
      if (count_release)   releases        <= saturating_inc(releases);
      if (count_drop)      drops           <= saturating_inc(drops);
      if (count_exception) exceptions      <= saturating_inc(exceptions);
      if (count_port_down) port_down_drops <= saturating_inc(port_down_drops);

      // The table and the descriptor store can each report an error in the
      // same cycle.
      ecc_corrected <= saturating_add(ecc_corrected,
                                      2'(table_corrected) + 2'(count_store_corrected));
      ecc_double    <= saturating_add(ecc_double, 2'(poisoning) + 2'(count_store_double));

      if (count_ecc_drop)    ecc_drops   <= saturating_inc(ecc_drops);
      for (int p = 0; p < NUM_PORTS; p++)
        if (count_ecc_unfreed[p]) ecc_unfreed[p] <= saturating_inc(ecc_unfreed[p]);
      if (poisoning)         seq_lost    <= saturating_inc(seq_lost);
      if (s4.valid && s4_release && s4_unchecked)
        unordered <= saturating_inc(unordered);

      if (store_event)
        stored_now <= stored_now + 1'b1;
      else if (s4.valid && s4_release && s4.pseudo)
        stored_now <= stored_now - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Register-bus target
  // --------------------------------------------------------------------------
  logic        csr_rd;
  logic        csr_wr;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;

  rb_target u_rb_target (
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
    .csr_done  (csr_rd || csr_wr),
    .csr_rdata (csr_rdata)
  );

  // An armed target takes the mask at its next write for the flow and disarms.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mask     <= '0;
      inject_expected <= 1'b0;
      inject_word0    <= 1'b0;
      inject_word1    <= 1'b0;
      inject_flow     <= '0;
    end else if (csr_wr && csr_addr == ADDR_ECC_INJECT) begin
      inject_mask     <= csr_wdata[7:0];
      inject_expected <= csr_wdata[8];
      inject_word0    <= csr_wdata[9];
      inject_word1    <= csr_wdata[10];
      inject_flow     <= csr_wdata[23:12];
    end else begin
      if (inject_expected_now)
        inject_expected <= 1'b0;
      if (inject_store_now) begin
        inject_word0 <= 1'b0;
        inject_word1 <= 1'b0;
      end
    end
  end

  always_comb begin
    case (csr_addr)
      ADDR_ARRIVALS:        csr_rdata = arrivals;
      ADDR_RELEASES:        csr_rdata = releases;
      ADDR_STORED_NOW:      csr_rdata = 32'(stored_now);
      ADDR_DROPS:           csr_rdata = drops;
      ADDR_EXCEPTIONS:      csr_rdata = exceptions;
      ADDR_PORT_DOWN_DROPS: csr_rdata = port_down_drops;
      ADDR_ECC_CORRECTED:   csr_rdata = ecc_corrected;
      ADDR_ECC_DOUBLE:      csr_rdata = ecc_double;
      ADDR_RELEASE_WAITING: csr_rdata = 32'(fifo_count);
      ADDR_ECC_DROPS:       csr_rdata = ecc_drops;
      ADDR_ECC_UNFREED0:    csr_rdata = ecc_unfreed[0];
      ADDR_UNORDERED:       csr_rdata = unordered;
      ADDR_SEQ_LOST:        csr_rdata = seq_lost;
      ADDR_ECC_INJECT:      csr_rdata = {8'h00, inject_flow, 1'b0, inject_word1, inject_word0,
                                         inject_expected, inject_mask};
      ADDR_ECC_UNFREED1:    csr_rdata = ecc_unfreed[1];
      default:              csr_rdata = 32'h0;
    endcase
  end

`ifdef SFC_ASSERT
  // --------------------------------------------------------------------------
  // Ordering checks
  // --------------------------------------------------------------------------
  logic             held      [NUM_TAGS];
  logic             seen_flow   [NUM_FLOWS];
  logic [SEQ_W-1:0] last_seq    [NUM_FLOWS];
  logic [SEQ_W-1:0] distance;

  assign distance = s3.seq - current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_TAGS; i++)
        held[i] <= 1'b0;
      for (int i = 0; i < NUM_FLOWS; i++)
        seen_flow[i] <= 1'b0;
    end else begin
      if (arrival) begin
        assert (arr_desc.pass_index == 2'(RP_INDEX))
          else $error("rp%0d: arrival of tag %0d for pass %0d", RP_INDEX, arr_desc.tag,
                      arr_desc.pass_index);
        assert (!held[arr_desc.tag])
          else $error("rp%0d: arrival of tag %0d already held", RP_INDEX, arr_desc.tag);
        held[arr_desc.tag] <= 1'b1;
      end

      if (s3.valid && !s3.pseudo && !unchecked)
        assert (distance < SEQ_W'(NUM_TAGS))
          else $error("rp%0d: flow %0d seq %0d behind expected %0d", RP_INDEX, s3.flow,
                      s3.seq, current);

      if (fifo_push) begin
        assert (held[s4.tag])
          else $error("rp%0d: release of tag %0d not held", RP_INDEX, s4.tag);
        assert (s4_unchecked || !seen_flow[s4.flow] || s4.seq == last_seq[s4.flow] + 1'b1)
          else $error("rp%0d: flow %0d released seq %0d after %0d", RP_INDEX, s4.flow,
                      s4.seq, last_seq[s4.flow]);
        assert (fifo_in_ready)
          else $error("rp%0d: release FIFO full", RP_INDEX);
        held[s4.tag] <= 1'b0;
        if (!s4_unchecked) begin
          seen_flow[s4.flow] <= 1'b1;
          last_seq[s4.flow]  <= s4.seq;
        end
      end

      assert (!(lnk_set_valid && lnk_clr_valid && lnk_set_from == lnk_clr_tag))
        else $error("rp%0d: link set and clear of tag %0d together", RP_INDEX, lnk_clr_tag);
      assert (!clear_lost)
        else $error("rp%0d: link clear queue full", RP_INDEX);
      assert (!(sweep_active && (lnk_set_valid || lnk_clr_valid)))
        else $error("rp%0d: link broadcast during the init sweep", RP_INDEX);
    end
  end
`endif

endmodule
