// ============================================================================
// sfc_trace.sv
// Event trace capture with triggers, readout and offload
// ============================================================================

module sfc_trace
  import sfc_pkg::*;
#(
  parameter int          NUM_SOURCES = 11,
  parameter logic [63:0] SOURCE_UNIT = 64'hFEDC_BA98_7654_3210
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               por_n,

  input  logic                               rb_phase,
  input  logic                               rb_valid,
  input  logic                               rb_write,
  input  logic [11:0]                        rb_addr,
  input  logic [31:0]                        rb_wdata,
  output logic                               rb_ack,
  output logic [31:0]                        rb_rdata,

  input  trace_event_t [NUM_SOURCES-1:0]     events,

  output logic                               tr_valid,
  input  logic                               tr_ready,
  output logic [71:0]                        tr_data,
  output logic                               tr_restart
);

  localparam int SOURCE_W = (NUM_SOURCES > 1) ? $clog2(NUM_SOURCES) : 1;
  localparam int ENTRY_W  = 68;

  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_PRE_DEPTH     = 12'h008;
  localparam logic [11:0] ADDR_POST_DEPTH    = 12'h00C;
  localparam logic [11:0] ADDR_TRIG_VALUE0   = 12'h010;
  localparam logic [11:0] ADDR_TRIG_VALUE1   = 12'h014;
  localparam logic [11:0] ADDR_TRIG_VALUE2   = 12'h018;
  localparam logic [11:0] ADDR_TRIG_MASK0    = 12'h01C;
  localparam logic [11:0] ADDR_TRIG_MASK1    = 12'h020;
  localparam logic [11:0] ADDR_TRIG_MASK2    = 12'h024;
  localparam logic [11:0] ADDR_READ_INDEX    = 12'h028;
  localparam logic [11:0] ADDR_READ_DATA0    = 12'h02C;
  localparam logic [11:0] ADDR_READ_DATA1    = 12'h030;
  localparam logic [11:0] ADDR_READ_DATA2    = 12'h034;
  localparam logic [11:0] ADDR_LOST_EVENTS   = 12'h038;
  localparam logic [11:0] ADDR_EVENT_ENABLE  = 12'h03C;
  localparam logic [11:0] ADDR_TRIGGER_INDEX = 12'h040;
  localparam logic [11:0] ADDR_TRIG2_VALUE0  = 12'h044;
  localparam logic [11:0] ADDR_TRIG2_VALUE1  = 12'h048;
  localparam logic [11:0] ADDR_TRIG2_VALUE2  = 12'h04C;
  localparam logic [11:0] ADDR_TRIG2_MASK0   = 12'h050;
  localparam logic [11:0] ADDR_TRIG2_MASK1   = 12'h054;
  localparam logic [11:0] ADDR_TRIG2_MASK2   = 12'h058;
  localparam logic [11:0] ADDR_TRIG_MODE     = 12'h05C;

  localparam logic [2:0] MODE_FIRST    = 3'd0;
  localparam logic [2:0] MODE_SECOND   = 3'd1;
  localparam logic [2:0] MODE_EITHER   = 3'd2;
  localparam logic [2:0] MODE_BOTH     = 3'd3;
  localparam logic [2:0] MODE_SEQUENCE = 3'd4;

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

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  // Configuration survives a core reset and is cleared only at power-on.
  logic        offload;
  logic [11:0] pre_depth;
  logic [11:0] post_depth;
  logic [71:0] trig_value;
  logic [71:0] trig_mask;
  logic [71:0] trig2_value;
  logic [71:0] trig2_mask;
  logic [2:0]  trig_mode;
  logic [15:0] event_enable;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      offload      <= 1'b0;
      pre_depth    <= 12'h000;
      post_depth   <= 12'hFFF;
      trig_value   <= '0;
      trig_mask    <= '0;
      trig2_value  <= '0;
      trig2_mask   <= '0;
      trig_mode    <= MODE_FIRST;
      event_enable <= 16'hFFFF;
    end else if (rst_n && csr_wr) begin
      case (csr_addr)
        ADDR_CTRL:         offload            <= csr_wdata[1];
        ADDR_PRE_DEPTH:    pre_depth          <= csr_wdata[11:0];
        ADDR_POST_DEPTH:   post_depth         <= csr_wdata[11:0];
        ADDR_TRIG_VALUE0:  trig_value[31:0]   <= csr_wdata;
        ADDR_TRIG_VALUE1:  trig_value[63:32]  <= csr_wdata;
        ADDR_TRIG_VALUE2:  trig_value[71:64]  <= csr_wdata[7:0];
        ADDR_TRIG_MASK0:   trig_mask[31:0]    <= csr_wdata;
        ADDR_TRIG_MASK1:   trig_mask[63:32]   <= csr_wdata;
        ADDR_TRIG_MASK2:   trig_mask[71:64]   <= csr_wdata[7:0];
        ADDR_TRIG2_VALUE0: trig2_value[31:0]  <= csr_wdata;
        ADDR_TRIG2_VALUE1: trig2_value[63:32] <= csr_wdata;
        ADDR_TRIG2_VALUE2: trig2_value[71:64] <= csr_wdata[7:0];
        ADDR_TRIG2_MASK0:  trig2_mask[31:0]   <= csr_wdata;
        ADDR_TRIG2_MASK1:  trig2_mask[63:32]  <= csr_wdata;
        ADDR_TRIG2_MASK2:  trig2_mask[71:64]  <= csr_wdata[7:0];
        ADDR_TRIG_MODE:    trig_mode          <= csr_wdata[2:0];
        ADDR_EVENT_ENABLE: event_enable       <= csr_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Arm and clear both restart the capture; arm then leaves it running.
  logic restart;
  logic arm;

  assign restart = csr_wr && (csr_addr == ADDR_CTRL) && (csr_wdata[0] || csr_wdata[2]);
  assign arm     = csr_wdata[0];

  // The stream restarts from index 0 too, so the words of the old window that
  // were fetched into the trace-stream crossing are dropped there.
  assign tr_restart = restart;

  // --------------------------------------------------------------------------
  // Timestamp
  // --------------------------------------------------------------------------
  logic [22:0] timestamp;

  always_ff @(posedge clk) begin
    if (!rst_n)
      timestamp <= '0;
    else
      timestamp <= timestamp + 1'b1;
  end

  // --------------------------------------------------------------------------
  // Source queues
  // --------------------------------------------------------------------------
  // Two entries per source as a head and a tail register, so that the merge
  // always reads the head and no queue needs a read multiplexer.
  logic                   armed;
  logic [NUM_SOURCES-1:0] push;
  logic [NUM_SOURCES-1:0] lost;
  logic [NUM_SOURCES-1:0] queue_valid;
  logic [NUM_SOURCES-1:0] grant;
  logic [ENTRY_W-1:0]     queue_data [NUM_SOURCES];

  for (genvar source = 0; source < NUM_SOURCES; source++) begin : g_source
    localparam logic [3:0] UNIT = SOURCE_UNIT[source*4 +: 4];

    logic               tail_valid;
    logic [ENTRY_W-1:0] tail;
    logic [ENTRY_W-1:0] entry;
    logic               accept;

    assign entry        = {events[source].code, events[source].flow, events[source].tag,
                           events[source].seq, timestamp};
    assign push[source] = events[source].valid && armed && event_enable[UNIT];
    assign accept       = push[source] && (!tail_valid || grant[source]);
    assign lost[source] = push[source] && !accept;

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        queue_valid[source] <= 1'b0;
        tail_valid          <= 1'b0;
      end else if (grant[source]) begin
        queue_valid[source] <= tail_valid || accept;
        tail_valid          <= tail_valid && accept;
      end else if (accept) begin
        queue_valid[source] <= 1'b1;
        tail_valid          <= queue_valid[source];
      end
    end

    always_ff @(posedge clk) begin
      if (grant[source])
        queue_data[source] <= tail_valid ? tail : entry;
      else if (accept && !queue_valid[source])
        queue_data[source] <= entry;
      if (accept)
        tail <= entry;
    end
  end

  // --------------------------------------------------------------------------
  // Merge, round robin
  // --------------------------------------------------------------------------
  logic [SOURCE_W-1:0]    last_grant;
  logic [NUM_SOURCES-1:0] above_last;
  logic [NUM_SOURCES-1:0] request_above;
  logic [NUM_SOURCES-1:0] request_pick;
  logic [SOURCE_W-1:0]    grant_index;
  logic [ENTRY_W-1:0]     grant_entry;
  logic [3:0]             grant_unit;

  always_comb begin
    for (int source = 0; source < NUM_SOURCES; source++)
      above_last[source] = (source > int'(last_grant));
  end

  assign request_above = queue_valid & above_last;
  assign request_pick  = (request_above != '0) ? request_above : queue_valid;
  assign grant         = request_pick & (~request_pick + 1'b1);

  always_comb begin
    grant_index = '0;
    grant_entry = '0;
    grant_unit  = '0;
    for (int source = 0; source < NUM_SOURCES; source++) begin
      if (grant[source]) begin
        grant_index = grant_index | SOURCE_W'(source);
        grant_entry = grant_entry | queue_data[source];
        grant_unit  = grant_unit  | SOURCE_UNIT[source*4 +: 4];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word and trigger stages
  // --------------------------------------------------------------------------
  trace_word_t merge_word;
  logic        merge_valid;
  trace_word_t store_word;
  logic        store_valid;
  logic        store_match;
  logic        store_match2;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      last_grant  <= '0;
      merge_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      if (grant != '0)
        last_grant <= grant_index;
      merge_valid <= (grant != '0);
      store_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_word <= {grant_entry[67:60], grant_unit, grant_entry[59:0]};
    store_word <= merge_word;
  end

  sfc_trace_trigger u_trigger (
    .clk        (clk),
    .rst_n      (rst_n && !restart),
    .word_valid (merge_valid),
    .word       (merge_word),
    .value      (trig_value),
    .mask       (trig_mask),
    .match      (store_match)
  );

  sfc_trace_trigger u_trigger2 (
    .clk        (clk),
    .rst_n      (rst_n && !restart),
    .word_valid (merge_valid),
    .word       (merge_word),
    .value      (trig2_value),
    .mask       (trig2_mask),
    .match      (store_match2)
  );

  // --------------------------------------------------------------------------
  // Trigger combination
  // --------------------------------------------------------------------------
  // The sequence mode needs its first step on an earlier stored word, so a
  // word that matches both triggers only sets the step when it is clear.
  logic first_step;
  logic fire;
  logic fire_match;
  logic fire_match2;

  always_comb begin
    case (trig_mode)
      MODE_SECOND:   fire = store_match2;
      MODE_EITHER:   fire = store_match || store_match2;
      MODE_BOTH:     fire = store_match && store_match2;
      MODE_SEQUENCE: fire = first_step && store_match2;
      default:       fire = store_match;
    endcase
  end

  // --------------------------------------------------------------------------
  // Capture window
  // --------------------------------------------------------------------------
  // start is the buffer address of window index 0. It slides with the ring
  // before the trigger and is frozen at the trigger.
  logic        triggered;
  logic        done;
  logic        capture;
  logic [11:0] write_ptr;
  logic [11:0] start;
  logic [11:0] pre_count;
  logic [11:0] pre_next;
  logic [12:0] count;
  logic [11:0] post_left;
  logic [11:0] post_room;
  logic [11:0] post_limit;
  logic [31:0] lost_events;
  logic [4:0]  lost_now;
  logic [4:0]  lost_held;
  logic [32:0] lost_sum;

  assign capture    = store_valid && armed;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      first_step  <= 1'b0;
      fire_match  <= 1'b0;
      fire_match2 <= 1'b0;
    end else if (capture && !triggered) begin
      if (trig_mode == MODE_SEQUENCE && store_match)
        first_step <= 1'b1;
      if (fire) begin
        fire_match  <= store_match;
        fire_match2 <= store_match2;
      end
    end
  end
  assign pre_next   = (pre_count < pre_depth) ? pre_count + 1'b1 : pre_count;
  assign post_room  = 12'hFFF - pre_count;
  assign post_limit = (post_depth < post_room) ? post_depth : post_room;

  always_comb begin
    lost_now = '0;
    for (int source = 0; source < NUM_SOURCES; source++)
      lost_now = lost_now + 5'(lost[source]);
  end

  // Lost events count a cycle late
  // The sum of the lost flags is registered before the saturating add, which
  // keeps the source queues' full flags off the 32-bit carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n || restart)
      lost_held <= '0;
    else
      lost_held <= lost_now;
  end

  assign lost_sum = {1'b0, lost_events} + 33'(lost_held);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      armed       <= restart && arm;
      triggered   <= 1'b0;
      done        <= 1'b0;
      write_ptr   <= '0;
      start       <= '0;
      pre_count   <= '0;
      count       <= '0;
      post_left   <= '0;
      lost_events <= '0;
    end else begin
      lost_events <= lost_sum[32] ? 32'hFFFF_FFFF : lost_sum[31:0];

      if (capture) begin
        write_ptr <= write_ptr + 1'b1;
        if (!triggered) begin
          if (fire) begin
            triggered <= 1'b1;
            count     <= {1'b0, pre_count} + 13'd1;
            post_left <= post_limit;
            if (post_limit == '0) begin
              done  <= 1'b1;
              armed <= 1'b0;
            end
          end else begin
            pre_count <= pre_next;
            count     <= {1'b0, pre_next};
            start     <= write_ptr + 1'b1 - pre_next;
          end
        end else begin
          count     <= count + 1'b1;
          post_left <= post_left - 1'b1;
          if (post_left == 12'd1) begin
            done  <= 1'b1;
            armed <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer, 4K x 72
  // --------------------------------------------------------------------------
  logic        read_data0;
  logic        register_fetch;
  logic        stream_fetch;
  logic        stream_pending;
  logic [11:0] read_index;
  logic [12:0] offload_index;
  logic [11:0] read_addr;
  logic [71:0] buffer_rdata;
  logic        stage_ready;

  assign read_data0     = csr_rd && (csr_addr == ADDR_READ_DATA0);
  assign register_fetch = read_data0;
  assign stream_fetch   = offload && triggered && (offload_index < count) &&
                          stage_ready && !register_fetch && !restart;
  assign read_addr      = start + (register_fetch ? read_index : offload_index[11:0]);

  cell_sram_2p #(.WIDTH(72), .DEPTH(4096), .OUTREG(0)) u_buffer (
    .clk   (clk),
    .we    (capture),
    .waddr (write_ptr),
    .wdata (store_word),
    .re    (register_fetch || stream_fetch),
    .raddr (read_addr),
    .rdata (buffer_rdata)
  );

  // --------------------------------------------------------------------------
  // Offload stream
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      offload_index  <= '0;
      stream_pending <= 1'b0;
    end else begin
      stream_pending <= stream_fetch;
      if (stream_fetch)
        offload_index <= offload_index + 1'b1;
    end
  end

  logic stream_valid;

  fifo_out_stage #(.WIDTH(72)) u_stream (
    .clk           (clk),
    .rst_n         (rst_n && !restart),
    .fetch_pending (stream_pending),
    .fetch_data    (buffer_rdata),
    .stage_ready   (stage_ready),
    .stage_count   (),
    .out_valid     (stream_valid),
    .out_ready     (tr_ready),
    .out_data      (tr_data)
  );

  // The stage clears one edge after the reset is taken, so the offer is
  // gated with the reset itself.
  assign tr_valid = stream_valid && rst_n;

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  // READ_DATA0 fetches the word at READ_INDEX and keeps all 72 bits, so that
  // READ_DATA1 and READ_DATA2 return the same word even while capture runs.
  // A read of READ_DATA2 steps READ_INDEX. An index outside the window reads
  // as zero, because the buffer word there may never have been written.
  logic [11:0] done_addr;
  logic        done_read;
  logic        fetch_inside;
  logic [71:0] fetched;
  logic [71:0] read_word;

  assign fetched = fetch_inside ? buffer_rdata : 72'h0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_done     <= 1'b0;
      done_read    <= 1'b0;
      done_addr    <= '0;
      fetch_inside <= 1'b0;
      read_index   <= '0;
      read_word    <= '0;
    end else begin
      csr_done     <= csr_rd || csr_wr;
      done_read    <= csr_rd;
      done_addr    <= csr_addr;
      fetch_inside <= ({1'b0, read_index} < count);

      if (csr_wr && (csr_addr == ADDR_READ_INDEX))
        read_index <= csr_wdata[11:0];
      else if (csr_rd && (csr_addr == ADDR_READ_DATA2))
        read_index <= read_index + 1'b1;

      if (done_read && (done_addr == ADDR_READ_DATA0))
        read_word <= fetched;
    end
  end

  always_comb begin
    csr_rdata = '0;
    if (done_read) begin
      case (done_addr)
        ADDR_CTRL:          csr_rdata = {30'h0, offload, armed};
        ADDR_STATUS:        csr_rdata = {3'h0, count, 11'h0, fire_match2, fire_match, first_step,
                                             done, triggered};
        ADDR_PRE_DEPTH:     csr_rdata = {20'h0, pre_depth};
        ADDR_POST_DEPTH:    csr_rdata = {20'h0, post_depth};
        ADDR_TRIG_VALUE0:   csr_rdata = trig_value[31:0];
        ADDR_TRIG_VALUE1:   csr_rdata = trig_value[63:32];
        ADDR_TRIG_VALUE2:   csr_rdata = {24'h0, trig_value[71:64]};
        ADDR_TRIG_MASK0:    csr_rdata = trig_mask[31:0];
        ADDR_TRIG_MASK1:    csr_rdata = trig_mask[63:32];
        ADDR_TRIG_MASK2:    csr_rdata = {24'h0, trig_mask[71:64]};
        ADDR_READ_INDEX:    csr_rdata = {20'h0, read_index};
        ADDR_READ_DATA0:    csr_rdata = fetched[31:0];
        ADDR_READ_DATA1:    csr_rdata = read_word[63:32];
        ADDR_READ_DATA2:    csr_rdata = {24'h0, read_word[71:64]};
        ADDR_LOST_EVENTS:   csr_rdata = lost_events;
        ADDR_EVENT_ENABLE:  csr_rdata = {16'h0, event_enable};
        ADDR_TRIGGER_INDEX: csr_rdata = {20'h0, triggered ? pre_count : 12'h0};
        ADDR_TRIG2_VALUE0:  csr_rdata = trig2_value[31:0];
        ADDR_TRIG2_VALUE1:  csr_rdata = trig2_value[63:32];
        ADDR_TRIG2_VALUE2:  csr_rdata = {24'h0, trig2_value[71:64]};
        ADDR_TRIG2_MASK0:   csr_rdata = trig2_mask[31:0];
        ADDR_TRIG2_MASK1:   csr_rdata = trig2_mask[63:32];
        ADDR_TRIG2_MASK2:   csr_rdata = {24'h0, trig2_mask[71:64]};
        ADDR_TRIG_MODE:     csr_rdata = {29'h0, trig_mode};
        default:            csr_rdata = '0;
      endcase
    end
  end

endmodule
