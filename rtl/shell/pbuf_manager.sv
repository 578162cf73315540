// ============================================================================
// pbuf_manager.sv
// Packet-buffer front end and crossings to clk_sys
// ============================================================================

module pbuf_manager
  import pbuf_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  input  logic                           clk_sys,
  input  logic                           rst_sys_n,
  input  logic                           sys_closing,
  input  logic                           core_closing,

  // --------------------------------------------------------------------------
  // Packet-buffer boundary, clk_core
  // --------------------------------------------------------------------------
  output logic [1:0]                     pb_alloc_valid,
  input  logic [1:0]                     pb_alloc_ready,
  output logic [1:0][11:0]               pb_alloc_handle,

  input  logic [1:0]                     pb_wr_valid,
  output logic [1:0]                     pb_wr_ready,
  input  logic [1:0][11:0]               pb_wr_handle,
  input  logic [1:0][63:0]               pb_wr_data,
  input  logic [1:0]                     pb_wr_first,
  input  logic [1:0]                     pb_wr_last,
  input  logic [1:0][10:0]               pb_wr_length,
  input  logic [1:0][63:0]               pb_wr_flip,

  input  logic [1:0]                     pb_rd_req_valid,
  output logic [1:0]                     pb_rd_req_ready,
  input  logic [1:0][11:0]               pb_rd_req_handle,
  input  logic [1:0][10:0]               pb_rd_req_length,

  output logic [1:0]                     pb_rd_valid,
  input  logic [1:0]                     pb_rd_ready,
  output logic [1:0][63:0]               pb_rd_data,
  output logic [1:0]                     pb_rd_last,
  output logic [1:0]                     pb_rd_error,

  input  logic                           pb_free_valid,
  output logic                           pb_free_ready,
  input  logic [11:0]                    pb_free_handle,

  output logic [11:0]                    pb_free_count0,
  output logic [11:0]                    pb_free_count1,
  output logic                           pb_ready,
  output logic                           pb_rebuilt_next,
  output logic                           pb_sdram_ok,

  // --------------------------------------------------------------------------
  // Statistics, clk_core
  // --------------------------------------------------------------------------
  output logic [1:0]                     stat_write,
  output logic [1:0]                     stat_read,
  output logic [1:0]                     stat_read_error,
  output logic [1:0]                     stat_refresh,
  output logic                           stat_sdram_reset,
  output logic                           stat_rebuilt,
  output logic [1:0]                     stat_sdram_ready,
  output logic [1:0][EPOCH_W-1:0]        stat_epoch,

  // --------------------------------------------------------------------------
  // SDRAM controllers, clk_sys
  // --------------------------------------------------------------------------
  output logic [1:0]                     ctrl_cmd_valid,
  input  logic [1:0]                     ctrl_cmd_ready,
  output sdram_cmd_t [1:0]               ctrl_cmd,
  output logic [1:0]                     ctrl_cmd_flush,
  output logic [1:0]                     ctrl_wdata_valid,
  input  logic [1:0]                     ctrl_wdata_ready,
  output logic [1:0][63:0]               ctrl_wdata,
  input  logic [1:0][1:0]                ctrl_rdata_push,
  input  logic [1:0][63:0]               ctrl_rdata,
  input  logic [1:0]                     ctrl_ready,
  input  logic [1:0]                     ctrl_refresh
);

  localparam int ORDER_DEPTH = 8;
  localparam int ORDER_W     = $clog2(ORDER_DEPTH + 1);
  localparam int CMD_LEVEL_W = $clog2(CMD_DEPTH) + 1;

  // --------------------------------------------------------------------------
  // Status from clk_sys
  // --------------------------------------------------------------------------
  logic [1:0]               sdram_ok;
  logic [1:0]               sdram_ok_q;
  logic [1:0]               path_ok;
  logic                     sys_in_reset;
  logic                     sys_in_reset_q;
  logic [1:0][EPOCH_W-1:0]  epoch;

  // crossing: controller init done, clk_sys to clk_core
  sync_2ff #(.WIDTH(2)) u_ready_sync (
    .clk (clk_core), .rst_n (rst_core_n), .async_in (ctrl_ready), .sync_out (sdram_ok));

  // crossing: clk_sys domain reset, clk_sys to clk_core
  sync_2ff #(.RESET_VALUE(1'b1)) u_sys_reset_sync (
    .clk (clk_core), .rst_n (rst_core_n), .async_in (!rst_sys_n), .sync_out (sys_in_reset));

  // The epoch moves when a device drops out of service, which happens once
  // for each reset that finds it running. Every buffer stamped with an
  // older epoch has lost its data.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sdram_ok_q     <= 2'b00;
      sys_in_reset_q <= 1'b1;
      epoch          <= '0;
    end else begin
      sdram_ok_q     <= sdram_ok;
      sys_in_reset_q <= sys_in_reset;
      for (int d = 0; d < 2; d++)
        if (sdram_ok_q[d] && !sdram_ok[d])
          epoch[d] <= epoch[d] + 1'b1;
    end
  end

  assign stat_sdram_reset = sys_in_reset && !sys_in_reset_q;
  assign stat_sdram_ready = sdram_ok;
  assign stat_epoch       = epoch;

  // --------------------------------------------------------------------------
  // Refresh events
  // --------------------------------------------------------------------------
  // A four-phase handshake, because a toggle reset with clk_sys would count
  // a refresh that never happened.
  for (genvar d = 0; d < 2; d++) begin : g_refresh
    logic request;
    logic acknowledge;
    logic request_core;
    logic acknowledge_sys;

    always_ff @(posedge clk_sys) begin
      if (!rst_sys_n)
        request <= 1'b0;
      else if (ctrl_refresh[d])
        request <= 1'b1;
      else if (acknowledge_sys)
        request <= 1'b0;
    end

    // crossing: refresh request, clk_sys to clk_core
    sync_2ff u_request_sync (
      .clk (clk_core), .rst_n (rst_core_n), .async_in (request), .sync_out (request_core));

    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        acknowledge <= 1'b0;
      else
        acknowledge <= request_core;
    end

    // crossing: refresh acknowledge, clk_core to clk_sys
    sync_2ff u_acknowledge_sync (
      .clk (clk_sys), .rst_n (rst_sys_n), .async_in (acknowledge), .sync_out (acknowledge_sys));

    assign stat_refresh[d] = request_core && !acknowledge;
  end

  // --------------------------------------------------------------------------
  // Free lists
  // --------------------------------------------------------------------------
  logic [1:0]                rebuilding;
  logic [1:0]                rebuilt_next;
  logic [1:0][BUFFER_W-1:0]  rebuild_index;
  logic [1:0][BUFFER_W-1:0]  alloc_buffer;
  logic [1:0][11:0]          free_count;
  logic                      free_accept;

  assign pb_free_ready = rst_core_n && (rebuilding == 2'b00);
  assign free_accept   = pb_free_valid && pb_free_ready;

  for (genvar d = 0; d < 2; d++) begin : g_list
    logic alloc_valid;

    pbuf_free_list u_list (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .alloc_valid   (alloc_valid),
      .alloc_ready   (pb_alloc_ready[d]),
      .alloc_buffer  (alloc_buffer[d]),
      .free_valid    (free_accept && pb_free_handle[11] == 1'(d)),
      .free_buffer   (pb_free_handle[BUFFER_W-1:0]),
      .rebuilding    (rebuilding[d]),
      .rebuilt_next  (rebuilt_next[d]),
      .rebuild_index (rebuild_index[d]),
      .free_count    (free_count[d])
    );

    assign pb_alloc_valid[d]  = alloc_valid && rst_core_n;
    assign pb_alloc_handle[d] = {1'(d), alloc_buffer[d]};
  end

  // Writes and reads also wait for the rebuild, because the sweep owns the
  // stamp tables until it ends. sys_closing shuts every port from the
  // request of a clk_sys reset, before the reset asserts, until the release.
  assign path_ok = sdram_ok & ~rebuilding & {2{!sys_closing}};

  assign pb_free_count0 = free_count[0];
  assign pb_free_count1 = free_count[1];
  assign pb_ready       = rst_core_n && (rebuilding == 2'b00) && (sdram_ok == 2'b11) && !sys_closing;

  // pb_ready is rebuilt next to each ingress from these and the next state
  // of sys_closing (sfc_core).
  assign pb_rebuilt_next = &rebuilt_next;
  assign pb_sdram_ok     = &sdram_ok;
  assign stat_rebuilt   = (rebuilding == 2'b00);

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------
  // Each write and read-request port enters a two-entry queue whose ready is
  // its count register, so the command grant below never reaches back into
  // the sequencer.
  typedef struct packed {
    logic [11:0]        handle;
    logic [63:0]        data;
    logic               first;
    logic               last;
  } write_entry_t;

  typedef struct packed {
    logic [11:0] handle;
    logic [8:0]  words;
  } read_entry_t;

  localparam int WRITE_ENTRY_W = $bits(write_entry_t);
  localparam int READ_ENTRY_W  = $bits(read_entry_t);

  logic [1:0]               wr_held_valid;
  logic [1:0]               wr_held_take;
  write_entry_t [1:0]       wr_held;
  logic [1:0]               wr_last_held;
  logic [1:0]               wr_stale;
  logic [1:0]               rd_held_valid;
  logic [1:0]               rd_held_take;
  read_entry_t [1:0]        rd_held;
  logic                     read_port_ok;

  assign read_port_ok = rst_core_n && (path_ok == 2'b11);

  for (genvar p = 0; p < 2; p++) begin : g_wr_slice
    logic         room;
    logic         push;
    logic [1:0]   count;
    logic [1:0]   last_count;
    logic [1:0]   stale_count;
    write_entry_t entry;

    assign entry.handle = pb_wr_handle[p];
    // the injection flips bits of a first word as it enters the queue
    assign entry.data   = pb_wr_data[p] ^ pb_wr_flip[p];
    assign entry.first  = pb_wr_first[p];
    assign entry.last   = pb_wr_last[p];

    assign pb_wr_ready[p] = rst_core_n && path_ok[p] && room;
    assign push           = pb_wr_valid[p] && pb_wr_ready[p];

    flop_fifo #(.WIDTH(WRITE_ENTRY_W), .DEPTH(2)) u_slice (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .in_valid  (push),
      .in_ready  (room),
      .in_data   (entry),
      .out_valid (wr_held_valid[p]),
      .out_ready (wr_held_take[p]),
      .out_data  (wr_held[p]),
      .count     (count)
    );

    // last words held, which hold back reads of the device
    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        last_count <= 2'd0;
      else
        last_count <= last_count + 2'(push && pb_wr_last[p]) -
                      2'(wr_held_valid[p] && wr_held_take[p] && wr_held[p].last);
    end

    assign wr_last_held[p] = (last_count != 2'd0);

    // Words held when device p drops out of service belong to frames that the
    // reset cuts. They are counted here at the epoch step, when no word can
    // enter, and dropped from the head even while the port is closed, so the
    // queue is empty again at the release.
    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        stale_count <= 2'd0;
      else if (sdram_ok_q[p] && !sdram_ok[p])
        stale_count <= count;
      else if (wr_held_valid[p] && wr_held_take[p] && stale_count != 2'd0)
        stale_count <= stale_count - 2'd1;
    end

    assign wr_stale[p] = (stale_count != 2'd0);
  end

  for (genvar q = 0; q < 2; q++) begin : g_rd_slice
    logic        room;
    logic [1:0]  count;
    read_entry_t entry;

    assign entry.handle = pb_rd_req_handle[q];
    assign entry.words  = (pb_rd_req_length[q] == 11'd0) ? 9'd1 :
                          9'((pb_rd_req_length[q] - 11'd1) >> 3) + 9'd1;

    assign pb_rd_req_ready[q] = read_port_ok && room;

    flop_fifo #(.WIDTH(READ_ENTRY_W), .DEPTH(2)) u_slice (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .in_valid  (pb_rd_req_valid[q] && pb_rd_req_ready[q]),
      .in_ready  (room),
      .in_data   (entry),
      .out_valid (rd_held_valid[q]),
      .out_ready (rd_held_take[q]),
      .out_data  (rd_held[q]),
      .count     (count)
    );
  end

  // --------------------------------------------------------------------------
  // Crossing FIFOs
  // --------------------------------------------------------------------------
  logic [1:0]                    wfifo_ready;
  logic [1:0][$clog2(WDATA_DEPTH):0] wfifo_level;
  logic [1:0]                    wfifo_room;
  logic [1:0]                    cfifo_room;
  logic [1:0]                    wfifo_push;
  logic [1:0]                    cfifo_push;
  logic [1:0]                    cfifo_ready;
  sdram_cmd_t [1:0]              cfifo_data;
  logic [1:0][CMD_LEVEL_W-1:0]   cfifo_level;
  logic [1:0][1:0]               rfifo_valid;
  logic [1:0][1:0]               rfifo_room_sys;
  logic [1:0][1:0]               rfifo_push_ok;
  logic                          core_closing_sys;
  logic [1:0][1:0]               rfifo_ready;
  logic [1:0][1:0][63:0]         rfifo_data;

  // The read-data ports close ahead of a requested core reset, because the
  // FIFOs see the reader's reset only through their own synchronizer. Words
  // of a read cut by the warning are dropped here, and the controller
  // abandons the rest of that read when the command FIFO flushes.

  // crossing: core reset warning, clk_core to clk_sys
  sync_2ff #(.RESET_VALUE(1'b1)) u_core_closing_sync (
    .clk (clk_sys), .rst_n (rst_sys_n), .async_in (core_closing), .sync_out (core_closing_sys));

  for (genvar d = 0; d < 2; d++) begin : g_fifo
    // crossing: write data, clk_core to clk_sys
    async_fifo #(.WIDTH(64), .DEPTH(WDATA_DEPTH)) u_wdata (
      .wr_clk      (clk_core),
      .wr_rst_n    (rst_core_n),
      .wr_valid    (wfifo_push[d]),
      .wr_ready    (wfifo_ready[d]),
      .wr_data     (wr_held[d].data),
      .wr_level    (wfifo_level[d]),
      .rd_clk      (clk_sys),
      .rd_rst_n    (rst_sys_n),
      .rd_valid    (ctrl_wdata_valid[d]),
      .rd_ready    (ctrl_wdata_ready[d]),
      .rd_data     (ctrl_wdata[d]),
      .rd_level    (),
      .rd_flushing ()
    );

    // crossing: commands, clk_core to clk_sys
    async_fifo #(.WIDTH(CMD_W), .DEPTH(CMD_DEPTH)) u_cmd (
      .wr_clk      (clk_core),
      .wr_rst_n    (rst_core_n),
      .wr_valid    (cfifo_push[d]),
      .wr_ready    (cfifo_ready[d]),
      .wr_data     (cfifo_data[d]),
      .wr_level    (cfifo_level[d]),
      .rd_clk      (clk_sys),
      .rd_rst_n    (rst_sys_n),
      .rd_valid    (ctrl_cmd_valid[d]),
      .rd_ready    (ctrl_cmd_ready[d]),
      .rd_data     (ctrl_cmd[d]),
      .rd_level    (),
      .rd_flushing (ctrl_cmd_flush[d])
    );

    // Room flags from the previous cycle, kept one entry short to cover the
    // push that cycle may have made. The FIFO levels come out of a gray
    // decode, too slow to steer this cycle's handshakes.
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        wfifo_room[d] <= 1'b0;
        cfifo_room[d] <= 1'b0;
      end else begin
        wfifo_room[d] <= wfifo_ready[d] && (wfifo_level[d] <= ($clog2(WDATA_DEPTH)+1)'(WDATA_DEPTH - 2));
        cfifo_room[d] <= cfifo_ready[d] && (cfifo_level[d] <= CMD_LEVEL_W'(CMD_DEPTH - 3));
      end
    end

    for (genvar q = 0; q < 2; q++) begin : g_port
      // crossing: read data, clk_sys to clk_core
      async_fifo #(.WIDTH(64), .DEPTH(RDATA_DEPTH)) u_rdata (
        .wr_clk      (clk_sys),
        .wr_rst_n    (rst_sys_n),
        .wr_valid    (ctrl_rdata_push[d][q] && !core_closing_sys),
        .wr_ready    (rfifo_room_sys[d][q]),
        .wr_data     (ctrl_rdata[d]),
        .wr_level    (),
        .rd_clk      (clk_core),
        .rd_rst_n    (rst_core_n),
        .rd_valid    (rfifo_valid[d][q]),
        .rd_ready    (rfifo_ready[d][q]),
        .rd_data     (rfifo_data[d][q]),
        .rd_level    (),
        .rd_flushing ()
      );

      assign rfifo_push_ok[d][q] = rfifo_room_sys[d][q] && !core_closing_sys;
    end
  end

  // --------------------------------------------------------------------------
  // Write ports
  // --------------------------------------------------------------------------
  // The command goes to the device with the last word, and counts the words
  // actually queued, so the controller always takes exactly the frame's data.
  logic [1:0]                 write_cmd_wanted;
  logic [1:0]                 write_data_ok;
  logic [1:0]                 write_cmd_granted;
  sdram_cmd_t [1:0]           write_cmd;
  logic [1:0]                 in_frame;
  logic [1:0][EPOCH_W-1:0]    frame_epoch;
  logic [1:0][8:0]            pushed;

  for (genvar p = 0; p < 2; p++) begin : g_write
    logic       stale;
    logic       frame_good;
    logic       cut;
    logic       push_word;
    logic [8:0] words;
    logic       data_ok;
    logic       accept;

    assign stale      = wr_stale[p];
    assign frame_good = !stale && (wr_held[p].first || (in_frame[p] && frame_epoch[p] == epoch[p]));

    // A first word inside an unfinished frame means that frame was cut off;
    // its queued words are dropped by a discard command before going on.
    assign cut = !stale && wr_held[p].first && in_frame[p] && frame_epoch[p] == epoch[p] && pushed[p] != 9'd0;

    assign push_word = frame_good && !cut && (wr_held[p].first || pushed[p] != 9'd256);
    assign words     = (wr_held[p].first ? 9'd0 : pushed[p]) + 9'(push_word);
    assign data_ok   = !push_word || wfifo_room[p];

    always_comb begin
      write_cmd[p]          = '0;
      write_cmd_wanted[p]   = 1'b0;
      if (cut) begin
        write_cmd[p].kind     = CMD_DISCARD;
        write_cmd[p].words_m1 = 8'(pushed[p] - 9'd1);
        write_cmd_wanted[p]   = wr_held_valid[p];
      end else begin
        write_cmd[p].kind     = CMD_WRITE;
        write_cmd[p].buffer   = wr_held[p].handle[BUFFER_W-1:0];
        write_cmd[p].words_m1 = 8'(words - 9'd1);
        write_cmd_wanted[p]   = wr_held_valid[p] && wr_held[p].last && frame_good &&
                                words != 9'd0;
      end
      write_cmd_wanted[p] = write_cmd_wanted[p] && path_ok[p];
    end

    assign wr_held_take[p] = rst_core_n && (stale || (path_ok[p] && !cut && data_ok &&
                             (!write_cmd_wanted[p] || write_cmd_granted[p])));
    assign write_data_ok[p] = data_ok;
    assign accept         = wr_held_valid[p] && wr_held_take[p];
    assign wfifo_push[p]  = accept && push_word;

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        in_frame[p]    <= 1'b0;
        frame_epoch[p] <= '0;
        pushed[p]      <= 9'd0;
      end else begin
        if (cut && write_cmd_granted[p])
          in_frame[p] <= 1'b0;
        if (accept) begin
          pushed[p] <= words;
          if (stale) begin
            in_frame[p]    <= 1'b0;
          end else if (wr_held[p].first) begin
            in_frame[p]    <= !wr_held[p].last;
            frame_epoch[p] <= epoch[p];
          end else if (wr_held[p].last) begin
            in_frame[p] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command order per device
  // --------------------------------------------------------------------------
  // One command per device and cycle is accepted, and every command passes
  // the same two stages, so the device sees them in acceptance order. Reads
  // look up the buffer's epoch stamp on the way.
  logic [1:0]                read_target;
  logic [1:0]                read_room;
  logic [1:0][ORDER_W-1:0]   order_count;
  logic [1:0][1:0]           read_granted;
  logic [1:0]                stage_valid;
  sdram_cmd_t [1:0]          stage_cmd;
  logic [1:0][EPOCH_W-1:0]   stamp;
  logic [1:0]                stage_ok;
  logic [1:0]                round_robin;

  // Words committed to each read-data FIFO: requested and not yet popped. A
  // read is taken only when all its words fit, so the controller pushes
  // without looking at the FIFO, and a stalled port never stops a device.
  logic [1:0][8:0]           request_words;
  logic [1:0][1:0][9:0]      committed;
  logic [1:0][1:0]           popped;
  logic [1:0][1:0]           fits;

  // The count takes each pop one cycle late, to keep the egress ready off
  // its adder. The room check allows for the word still counted in popped,
  // so a read is taken in exactly the cycle it would be with the pop counted
  // at once.
  for (genvar q = 0; q < 2; q++) begin : g_read_target
    logic in_flight;
    assign request_words[q] = rd_held[q].words;
    for (genvar d = 0; d < 2; d++) begin : g_fits
      logic [10:0] total;
      assign total      = 11'(committed[d][q]) + 11'(request_words[q]);
      assign fits[d][q] = (total <= 11'(RDATA_DEPTH)) ||
                          (popped[d][q] && total == 11'(RDATA_DEPTH + 1));
    end
    assign read_target[q] = rd_held[q].handle[11];
    assign in_flight      = (stage_valid[0] && stage_cmd[0].kind == CMD_READ && stage_cmd[0].port == 1'(q)) ||
                            (stage_valid[1] && stage_cmd[1].kind == CMD_READ && stage_cmd[1].port == 1'(q));
    assign read_room[q]   = (ORDER_W'(order_count[q]) + ORDER_W'(in_flight)) < ORDER_W'(ORDER_DEPTH);
    assign rd_held_take[q]    = read_granted[0][q] || read_granted[1][q];
  end

  for (genvar d = 0; d < 2; d++) begin : g_order
    logic       room;
    logic [1:0] read_wanted;
    logic       pick;
    logic [11:0] picked_handle;
    logic [8:0]  picked_words;
    logic       write_go;
    logic       read_go;
    logic       stamp_write;

    assign room = rst_core_n && path_ok[d] && cfifo_room[d];

    for (genvar q = 0; q < 2; q++) begin : g_want
      assign read_wanted[q] = rd_held_valid[q] && read_target[q] == 1'(d) && read_room[q] &&
                              fits[d][q];
    end

    assign pick          = (read_wanted == 2'b11) ? round_robin[d] : read_wanted[1];
    assign picked_handle = pick ? rd_held[1].handle : rd_held[0].handle;
    assign picked_words  = pick ? request_words[1] : request_words[0];
    assign write_go = room && write_cmd_wanted[d] && write_data_ok[d];
    assign read_go  = room && !write_cmd_wanted[d] && !wr_last_held[d] && (read_wanted != 2'b00);

    assign write_cmd_granted[d] = write_go;
    assign read_granted[d][0]   = read_go && !pick;
    assign read_granted[d][1]   = read_go &&  pick;

    // stamps: swept to an epoch that never matches, set by each write command
    assign stamp_write = rebuilding[d] || (write_go && write_cmd[d].kind == CMD_WRITE);

    cell_sram_2p #(.WIDTH(EPOCH_W), .DEPTH(BUFFERS), .OUTREG(0)) u_stamp (
      .clk   (clk_core),
      .we    (stamp_write),
      .waddr (rebuilding[d] ? rebuild_index[d] : write_cmd[d].buffer),
      .wdata (rebuilding[d] ? epoch[d] - 1'b1 : epoch[d]),
      .re    (read_go),
      .raddr (picked_handle[BUFFER_W-1:0]),
      .rdata (stamp[d])
    );

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        stage_valid[d] <= 1'b0;
        round_robin[d] <= 1'b0;
        stage_cmd[d]   <= '0;
      end else begin
        stage_valid[d] <= write_go || read_go;
        if (write_go) begin
          stage_cmd[d] <= write_cmd[d];
        end else if (read_go) begin
          stage_cmd[d].kind     <= CMD_READ;
          stage_cmd[d].port     <= pick;
          stage_cmd[d].buffer   <= picked_handle[BUFFER_W-1:0];
          stage_cmd[d].words_m1 <= 8'(picked_words - 9'd1);
          round_robin[d]        <= !pick;
        end
      end
    end

    assign stage_ok[d]   = (stage_cmd[d].kind != CMD_READ) || (stamp[d] == epoch[d]);
    assign cfifo_push[d] = stage_valid[d] && stage_ok[d];
    assign cfifo_data[d] = stage_cmd[d];

    assign stat_write[d] = write_go && write_cmd[d].kind == CMD_WRITE;
    assign stat_read[d]  = read_go;

    // A device that drops out of service has its FIFOs flushed and every
    // outstanding read answered with errors, so nothing stays committed.
    for (genvar q = 0; q < 2; q++) begin : g_committed
      logic [9:0] added;
      logic [9:0] removed;

      assign added   = read_granted[d][q] ? 10'(request_words[q]) : 10'd0;
      assign removed = ((stage_valid[d] && stage_cmd[d].kind == CMD_READ && !stage_ok[d] &&
                         stage_cmd[d].port == 1'(q)) ? 10'({1'b0, stage_cmd[d].words_m1}) + 10'd1 : 10'd0) +
                       10'(popped[d][q]);

      // The clear wins over a removal in the same cycle and also drops the
      // pop then taken, and no read is admitted then, so the count cannot
      // wrap below zero.
      always_ff @(posedge clk_core) begin
        if (!rst_core_n || (sdram_ok_q[d] && !sdram_ok[d])) begin
          committed[d][q] <= 10'd0;
          popped[d][q]    <= 1'b0;
        end else begin
          committed[d][q] <= committed[d][q] + added - removed;
          popped[d][q]    <= rfifo_valid[d][q] && rfifo_ready[d][q];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data return
  // --------------------------------------------------------------------------

  for (genvar q = 0; q < 2; q++) begin : g_return
    logic       entry_valid;
    logic       entry_device;

    always_comb begin
      entry_valid  = 1'b0;
      entry_device = 1'b0;
      for (int d = 0; d < 2; d++) begin
        if (stage_valid[d] && stage_cmd[d].kind == CMD_READ && stage_cmd[d].port == 1'(q)) begin
          entry_valid  = 1'b1;
          entry_device = 1'(d);
        end
      end
    end

    pbuf_read_return #(.ORDER_DEPTH(ORDER_DEPTH)) u_return (
      .clk            (clk_core),
      .rst_n          (rst_core_n),
      .entry_valid    (entry_valid),
      .entry_device   (entry_device),
      .entry_epoch    (epoch[entry_device]),
      .entry_words_m1 (stage_cmd[entry_device].words_m1),
      .entry_ok       (stage_ok[entry_device]),
      .entry_count    (order_count[q]),
      .fifo_valid     ({rfifo_valid[1][q], rfifo_valid[0][q]}),
      .fifo_ready     ({rfifo_ready[1][q], rfifo_ready[0][q]}),
      .fifo_data      ({rfifo_data[1][q], rfifo_data[0][q]}),
      .epoch          (epoch),
      .rd_valid       (pb_rd_valid[q]),
      .rd_ready       (pb_rd_ready[q]),
      .rd_data        (pb_rd_data[q]),
      .rd_last        (pb_rd_last[q]),
      .rd_error       (pb_rd_error[q]),
      .error_event    (stat_read_error[q])
    );
  end


  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
`ifdef SFC_ASSERT
  // Ownership of every handle, to catch a double free or a free of a buffer
  // that was never handed out.
  logic [4095:0] allocated;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      allocated <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (pb_alloc_valid[p] && pb_alloc_ready[p]) begin
          assert (!allocated[pb_alloc_handle[p]])
            else $error("pbuf: handle %03h handed out twice", pb_alloc_handle[p]);
          allocated[pb_alloc_handle[p]] <= 1'b1;
        end
        if (pb_wr_valid[p] && pb_wr_ready[p]) begin
          assert (pb_wr_handle[p][11] == 1'(p))
            else $error("pbuf: write port %0d got handle %03h of the other device", p, pb_wr_handle[p]);
        end
      end
      if (free_accept) begin
        assert (allocated[pb_free_handle])
          else $error("pbuf: handle %03h freed while not allocated (double free)", pb_free_handle);
        allocated[pb_free_handle] <= 1'b0;
      end
    end
  end

  // Words cut by a device reset must be gone before their port opens again.
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int p = 0; p < 2; p++)
        assert (!(path_ok[p] && wr_stale[p]))
          else $error("pbuf: write port %0d open with words of a frame cut by a device reset", p);
    end
  end

  // Read-data accounting against a count that takes every pop at once. The
  // room check must agree with it for both devices and both ports in every
  // cycle, and no FIFO may be promised more words than it holds.
  logic [1:0][1:0][10:0] outstanding;

  always_ff @(posedge clk_core) begin
    for (int d = 0; d < 2; d++) begin
      for (int q = 0; q < 2; q++) begin
        if (!rst_core_n || (sdram_ok_q[d] && !sdram_ok[d])) begin
          outstanding[d][q] <= '0;
        end else begin
          outstanding[d][q] <= outstanding[d][q]
                               + (read_granted[d][q] ? 11'(request_words[q]) : 11'd0)
                               - ((stage_valid[d] && stage_cmd[d].kind == CMD_READ && !stage_ok[d] &&
                                   stage_cmd[d].port == 1'(q)) ? 11'(stage_cmd[d].words_m1) + 11'd1 : 11'd0)
                               - 11'(rfifo_valid[d][q] && rfifo_ready[d][q]);
          assert (11'(committed[d][q]) == outstanding[d][q] + 11'(popped[d][q]))
            else $error("pbuf: device %0d port %0d counts %0d words committed, %0d outstanding and %0d popped",
                        d, q, committed[d][q], outstanding[d][q], popped[d][q]);
          assert (fits[d][q] == (outstanding[d][q] + 11'(request_words[q]) <= 11'(RDATA_DEPTH)))
            else $error("pbuf: device %0d port %0d room check %0b with %0d outstanding and %0d requested",
                        d, q, fits[d][q], outstanding[d][q], request_words[q]);
          assert (outstanding[d][q] <= 11'(RDATA_DEPTH))
            else $error("pbuf: device %0d port %0d has %0d words committed to a FIFO of %0d",
                        d, q, outstanding[d][q], RDATA_DEPTH);
        end
      end
    end
  end

  // Every read-data push must find room, except while a core reset or its
  // warning drops it.
  always_ff @(posedge clk_sys) begin
    if (rst_sys_n) begin
      for (int d = 0; d < 2; d++)
        for (int q = 0; q < 2; q++)
          assert (!ctrl_rdata_push[d][q] || rfifo_push_ok[d][q] || ctrl_cmd_flush[d] || core_closing_sys)
            else $error("pbuf: read data for device %0d port %0d overflowed its FIFO", d, q);
    end
  end
`endif

endmodule
