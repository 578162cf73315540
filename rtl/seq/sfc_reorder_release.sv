// ============================================================================
// sfc_reorder_release.sv
// Release output: descriptor read, verdict, free, event
// ============================================================================

module sfc_reorder_release
  import sfc_pkg::*;
#(
  parameter int RP_INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // released tags in order
  input  logic                 tag_valid,
  output logic                 tag_ready,
  input  logic [TAG_W-1:0]     tag,

  // descriptor store read port, two-cycle read
  output logic                 store_re,
  output logic [TAG_W-1:0]     store_raddr,
  input  logic [143:0]         store_rdata,

  // place and buffer state of a tag whose descriptor has a double-bit error,
  // from the stored-state array one cycle after the grant
  output logic                 recover_valid,
  output logic [TAG_W-1:0]     recover_tag,
  input  logic                 recover_grant,
  input  logic [FLOW_W-1:0]    recover_flow,
  input  logic [SEQ_W-1:0]     recover_seq,
  input  logic                 recover_unordered,
  input  logic                 recover_skip,
  input  logic                 recover_port,

  input  logic [NUM_PORTS-1:0] port_up,

  output logic                 rel_valid,
  input  logic                 rel_ready,
  output desc_t                rel_desc,

  output logic                 free_valid,
  input  logic                 free_ready,
  output logic [HANDLE_W-1:0]  free_handle,

  // one event per release, held until taken
  output logic                 event_valid,
  input  logic                 event_taken,
  output trace_event_t         event_word,

  output logic                 count_release,
  output logic                 count_drop,
  output logic                 count_exception,
  output logic                 count_port_down,
  output logic                 count_corrected,
  output logic                 count_double,
  output logic                 count_ecc_drop,
  output logic [NUM_PORTS-1:0] count_ecc_unfreed,
  output logic [TAG_W-1:0]     read_tag
);

  typedef enum logic [2:0] {IDLE, READ, DECODE, RECOVER, FETCH, DECIDE, SEND} state_t;

  state_t           state;
  logic [TAG_W-1:0] current_tag;

  // --------------------------------------------------------------------------
  // Descriptor read and correction
  // --------------------------------------------------------------------------
  logic [63:0] word0;
  logic [63:0] word1;
  logic [1:0]  single_error;
  logic [1:0]  double_error;

  secded_72_64_dec u_dec0 (
    .data_in      (store_rdata[63:0]),
    .check_in     (store_rdata[135:128]),
    .data_out     (word0),
    .single_error (single_error[0]),
    .double_error (double_error[0])
  );

  secded_72_64_dec u_dec1 (
    .data_in      (store_rdata[127:64]),
    .check_in     (store_rdata[143:136]),
    .data_out     (word1),
    .single_error (single_error[1]),
    .double_error (double_error[1])
  );

  assign tag_ready   = (state == IDLE);
  assign store_re    = tag_valid && tag_ready;
  assign store_raddr = tag;

  desc_t decoded;
  logic  decoded_single;
  logic  decoded_double;
  logic  word0_lost;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      decoded        <= desc_t'({word1, word0});
      decoded_single <= |single_error;
      decoded_double <= |double_error;
      word0_lost     <= double_error[0];
    end
  end

  // A descriptor with a double-bit error leaves as a skip. Its place comes
  // from the stored-state array, and its buffer is freed only when word 0,
  // which holds the handle and the skip bit, is intact. Otherwise the buffer
  // stays allocated, and the stored skip bit and port say whose it is. The
  // detour starts from DECIDE on the registered error, to keep the decoder
  // off the state.
  logic              lost;
  logic              fetched;
  logic              detour;
  logic [FLOW_W-1:0] lost_flow;
  logic [SEQ_W-1:0]  lost_seq;
  logic              lost_unordered;
  logic              lost_skip;
  logic              lost_port;

  assign lost          = decoded_double;
  assign detour        = lost && !fetched;
  assign recover_valid = (state == RECOVER);
  assign recover_tag   = current_tag;

  always_ff @(posedge clk) begin
    if (state == DECODE)
      fetched <= 1'b0;
    if (state == FETCH) begin
      fetched        <= 1'b1;
      lost_flow      <= recover_flow;
      lost_seq       <= recover_seq;
      lost_unordered <= recover_unordered;
      lost_skip      <= recover_skip;
      lost_port      <= recover_port;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict and port state
  // --------------------------------------------------------------------------
  // A reserved verdict is handled as an exception. A skip keeps its place and
  // frees nothing, whatever the port does.
  logic  drop_verdict;
  logic  exception_verdict;
  logic  port_down;
  logic  lost_free;
  desc_t outgoing;

  assign drop_verdict      = !lost && !decoded.skip && (decoded.verdict == VERDICT_DROP);
  assign exception_verdict = !lost && !decoded.skip && decoded.verdict[1];
  assign port_down         = !lost && !decoded.skip && !drop_verdict && !exception_verdict &&
                             !port_up[decoded.egress_port];
  assign lost_free         = lost && !word0_lost && !decoded.skip;

  always_comb begin
    outgoing            = decoded;
    outgoing.tag        = current_tag;
    outgoing.pass_index = 2'(RP_INDEX + 1);
    outgoing.verdict    = VERDICT_PASS;
    if (drop_verdict || exception_verdict || port_down)
      outgoing.skip = 1'b1;
    if (exception_verdict)
      outgoing.exception = 1'b1;
    if (lost) begin
      outgoing            = '0;
      outgoing.tag        = current_tag;
      outgoing.flow       = lost_flow;
      outgoing.seq        = lost_seq;
      outgoing.skip       = 1'b1;
      outgoing.pass_index = 2'(RP_INDEX + 1);
      outgoing.unordered  = lost_unordered;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic rel_done;
  logic free_done;
  logic event_done;

  assign rel_done   = !rel_valid  || rel_ready;
  assign free_done  = !free_valid || free_ready;
  assign event_done = !event_valid || event_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      rel_valid   <= 1'b0;
      free_valid  <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      case (state)
        IDLE:    if (store_re) state <= READ;
        READ:    state <= DECODE;
        DECODE:  state <= DECIDE;
        RECOVER: if (recover_grant) state <= FETCH;
        FETCH:   state <= DECIDE;
        DECIDE: begin
          if (detour) begin
            state <= RECOVER;
          end else begin
            rel_valid   <= 1'b1;
            free_valid  <= drop_verdict || exception_verdict || port_down || lost_free;
            event_valid <= 1'b1;
            state       <= SEND;
          end
        end
        SEND: begin
          if (rel_ready)
            rel_valid <= 1'b0;
          if (free_ready)
            free_valid <= 1'b0;
          if (event_taken)
            event_valid <= 1'b0;
          if (rel_done && free_done && event_done)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (store_re)
      current_tag <= tag;
    if (state == DECIDE && !detour) begin
      rel_desc         <= outgoing;
      free_handle      <= decoded.handle;
      event_word.valid <= 1'b1;
      event_word.flow  <= outgoing.flow;
      event_word.tag   <= current_tag;
      event_word.seq   <= outgoing.seq;
      if (exception_verdict)
        event_word.code <= EV_RP_EXCEPTION + 8'(RP_INDEX);
      else if (drop_verdict || port_down || lost)
        event_word.code <= EV_RP_DROP + 8'(RP_INDEX);
      else
        event_word.code <= EV_RP_RELEASE + 8'(RP_INDEX);
    end
  end

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------
  logic deciding;

  assign deciding          = (state == DECIDE) && !detour;
  assign count_release     = rel_valid && rel_ready;
  assign count_drop        = deciding && drop_verdict;
  assign count_exception   = deciding && exception_verdict;
  assign count_port_down   = deciding && port_down;
  assign count_corrected   = deciding && decoded_single;
  assign count_double      = deciding && decoded_double;
  assign count_ecc_drop    = deciding && lost;
  assign count_ecc_unfreed = (deciding && lost && word0_lost && !lost_skip) ?
                             NUM_PORTS'(1) << lost_port : '0;
  assign read_tag          = current_tag;

endmodule
