// ============================================================================
// usb_bridge.sv
// Synchronous 245 FIFO bridge to the register bus and trace
// ============================================================================

module usb_bridge (
  // USB FIFO pin registers (usb_io), usb_clk
  input  logic        usb_clk,
  input  logic        rst_usb_n,
  input  logic        por_usb_n,
  input  logic        quiesce,
  input  logic [7:0]  pin_d,
  input  logic        pin_rxf_n,
  input  logic        pin_txe_n,
  output logic [7:0]  next_d,
  output logic        next_d_oe,
  output logic        next_rd_n,
  output logic        next_wr_n,
  output logic        next_oe_n,

  // register-bus master, clk_core flops that move in rb_phase cycles
  input  logic        clk_core,
  input  logic        por_n,
  input  logic        rb_phase,
  input  logic        rst_rb_n,
  output logic        rbm_valid,
  output logic        rbm_write,
  output logic [15:0] rbm_addr,
  output logic [31:0] rbm_wdata,
  input  logic        rbm_ack,
  input  logic [31:0] rbm_rdata,
  output logic [31:0] bad_opcode_count,

  // trace stream, clk_core
  input  logic        rst_core_n,
  input  logic        tr_valid,
  output logic        tr_ready,
  input  logic [71:0] tr_data,
  input  logic        tr_restart
);

  localparam logic [7:0] OP_WRITE     = 8'h01;
  localparam logic [7:0] OP_READ      = 8'h02;
  localparam logic [7:0] HEAD_WRITTEN = 8'h81;
  localparam logic [7:0] HEAD_READ    = 8'h82;
  localparam logic [7:0] HEAD_TRACE   = 8'h90;

  // command handshake between the two clocks
  logic        request_toggle;
  logic        answer_toggle;
  logic        answer_toggle_usb;
  logic        access_open;
  logic        expecting;
  logic        command_issue;
  logic        issue_write;
  logic [15:0] issue_addr;
  logic [31:0] issue_data;
  logic [31:0] answer_data;

  // ==========================================================================
  // usb_clk side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Pin sampling
  // --------------------------------------------------------------------------
  // The pin registers in usb_io have no reset, so the flags read high in the
  // cycle after a reset edge here, as a reset register at the pin would.
  logic       in_reset;
  logic       rxf_q;
  logic       txe_q;
  logic       rd_n;
  logic       rd_prev;
  logic [7:0] d_in_q;
  logic       byte_valid;

  always_ff @(posedge usb_clk) begin
    in_reset <= !rst_usb_n;
    if (!rst_usb_n)
      rd_prev <= 1'b1;
    else
      rd_prev <= rd_n;
  end

  assign rxf_q  = pin_rxf_n || in_reset;
  assign txe_q  = pin_txe_n || in_reset;
  assign d_in_q = pin_d;

  // A byte moved at the last edge if RD# was low before it and RXF# was low
  // at it.
  assign byte_valid = !rd_prev && !rxf_q;

  // --------------------------------------------------------------------------
  // Receive byte queue
  // --------------------------------------------------------------------------
  logic       byte_out_valid;
  logic       byte_pop;
  logic [7:0] byte_data;
  logic [2:0] byte_count;

  flop_fifo #(.WIDTH(8), .DEPTH(4)) u_bytes (
    .clk       (usb_clk),
    .rst_n     (rst_usb_n),
    .in_valid  (byte_valid),
    .in_ready  (),
    .in_data   (d_in_q),
    .out_valid (byte_out_valid),
    .out_ready (byte_pop),
    .out_data  (byte_data),
    .count     (byte_count)
  );

  // --------------------------------------------------------------------------
  // Transmit frame
  // --------------------------------------------------------------------------
  logic [79:0] tx_shift;
  logic [3:0]  tx_left;
  logic        tx_accepted;
  logic        response_valid;
  logic        response_write;
  logic [15:0] response_addr;
  logic [31:0] response_data;
  logic        take_response;
  logic        trace_valid;
  logic        take_trace;
  logic [71:0] trace_word;

  // Responses go first, and only whole frames are ever sent.
  assign take_response = (tx_left == 4'd0) && response_valid;
  assign take_trace    = (tx_left == 4'd0) && !response_valid && trace_valid;

  always_ff @(posedge usb_clk) begin
    if (!rst_usb_n) begin
      tx_shift <= '0;
      tx_left  <= '0;
    end else if (take_response) begin
      tx_left  <= response_write ? 4'd3 : 4'd7;
      tx_shift <= response_write ? {HEAD_WRITTEN, response_addr, 56'h0}
                                 : {HEAD_READ, response_addr, response_data, 24'h0};
    end else if (take_trace) begin
      tx_left  <= 4'd10;
      tx_shift <= {HEAD_TRACE, trace_word};
    end else if (tx_accepted) begin
      tx_left  <= tx_left - 1'b1;
      tx_shift <= {tx_shift[71:0], 8'h00};
    end
  end

  // --------------------------------------------------------------------------
  // Bus direction and strobes
  // --------------------------------------------------------------------------
  // quiesce, raised just before a requested reset of this domain, lets the
  // bus go idle so that no byte moves at the edge where the reset is taken.
  //
  // Every strobe is a register at the pin, so TXE# is known only one cycle
  // after a byte is offered. A byte is therefore offered every second cycle
  // and is repeated until it is taken, which keeps the stream exact whatever
  // TXE# does, at 30 MB/s.
  //
  // The pin registers load the values for the next edge, and each strobe is
  // a function of the state entered: OE# low in BUS_OPEN and BUS_READ, RD# low
  // in BUS_READ, WR# low in BUS_DRIVE, the bus driven in BUS_DRIVE and
  // BUS_CHECK. Only the byte on the bus needs its own copy here.
  typedef enum logic [2:0] {BUS_IDLE, BUS_OPEN, BUS_READ, BUS_DRIVE, BUS_CHECK} bus_state_t;

  bus_state_t bus_state;
  bus_state_t bus_step;
  bus_state_t bus_after;
  logic       prefer_read;
  logic       prefer_step;
  logic [7:0] bus_byte;
  logic [7:0] byte_step;
  logic [2:0] read_load;
  logic       read_room;
  logic       want_read;
  logic       want_write;

  // Bytes that can still land: the queued ones, the one sampled now, the one
  // that the current RD# may take and the one asked for next.
  assign read_load  = byte_count + 3'(byte_valid) + 3'(!rd_n);
  assign read_room  = (read_load <= 3'd3);
  assign want_read  = !quiesce && !rxf_q && ((byte_count + 3'(byte_valid)) <= 3'd2);
  assign want_write = !quiesce && (tx_left != 4'd0) && !txe_q;

  assign tx_accepted = (bus_state == BUS_CHECK) && !txe_q;

  always_comb begin
    bus_step    = bus_state;
    prefer_step = prefer_read;
    byte_step   = bus_byte;

    case (bus_state)
      BUS_IDLE: begin
        if (want_read && (prefer_read || !want_write)) begin
          bus_step = BUS_OPEN;
        end else if (want_write) begin
          byte_step = tx_shift[79:72];
          bus_step  = BUS_DRIVE;
        end
      end

      // OE# leads RD# by one cycle
      BUS_OPEN, BUS_READ: begin
        if (!quiesce && !rxf_q && read_room) begin
          bus_step = BUS_READ;
        end else begin
          prefer_step = 1'b0;
          bus_step    = BUS_IDLE;
        end
      end

      BUS_DRIVE: bus_step = BUS_CHECK;

      BUS_CHECK: begin
        if (!quiesce && tx_accepted && (tx_left != 4'd1)) begin
          byte_step = tx_shift[71:64];
          bus_step  = BUS_DRIVE;
        end else begin
          prefer_step = 1'b1;
          bus_step    = BUS_IDLE;
        end
      end

      default: bus_step = BUS_IDLE;
    endcase
  end

  assign bus_after = rst_usb_n ? bus_step : BUS_IDLE;

  always_ff @(posedge usb_clk) begin
    if (!rst_usb_n) begin
      bus_state   <= BUS_IDLE;
      prefer_read <= 1'b1;
      bus_byte    <= '0;
    end else begin
      bus_state   <= bus_step;
      prefer_read <= prefer_step;
      bus_byte    <= byte_step;
    end
  end

  assign rd_n = (bus_state != BUS_READ);

  // pin register inputs
  assign next_d    = rst_usb_n ? byte_step : 8'h00;
  assign next_d_oe = (bus_after == BUS_DRIVE) || (bus_after == BUS_CHECK);
  assign next_rd_n = (bus_after != BUS_READ);
  assign next_wr_n = (bus_after != BUS_DRIVE);
  assign next_oe_n = (bus_after != BUS_OPEN) && (bus_after != BUS_READ);

  // --------------------------------------------------------------------------
  // Command parser
  // --------------------------------------------------------------------------
  logic [2:0]  parse_count;
  logic        parse_write;
  logic [39:0] parse_shift;
  logic [47:0] parse_next;
  logic        parse_done;
  logic        bad_opcode;
  logic        command_full;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_data;

  assign byte_pop   = byte_out_valid && !command_full;
  assign parse_next = {parse_shift, byte_data};
  assign parse_done = byte_pop && (parse_count != 3'd0) &&
                      (parse_count == (parse_write ? 3'd6 : 3'd2));
  assign bad_opcode = byte_pop && (parse_count == 3'd0) &&
                      (byte_data != OP_WRITE) && (byte_data != OP_READ);

  always_ff @(posedge usb_clk) begin
    if (!rst_usb_n) begin
      parse_count   <= '0;
      parse_write   <= 1'b0;
      parse_shift   <= '0;
      command_full  <= 1'b0;
      command_write <= 1'b0;
      command_addr  <= '0;
      command_data  <= '0;
    end else begin
      if (byte_pop) begin
        parse_shift <= parse_next[39:0];
        if (parse_count == 3'd0) begin
          if (!bad_opcode) begin
            parse_write <= (byte_data == OP_WRITE);
            parse_count <= 3'd1;
          end
        end else if (parse_done) begin
          parse_count   <= 3'd0;
          command_full  <= 1'b1;
          command_write <= parse_write;
          command_addr  <= parse_write ? parse_next[47:32] : parse_next[15:0];
          command_data  <= parse_write ? parse_next[31:0] : 32'h0;
        end else begin
          parse_count <= parse_count + 1'b1;
        end
      end else if (command_issue) begin
        command_full <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command handshake, usb_clk end
  // --------------------------------------------------------------------------
  // The request and acknowledge toggles are cleared only at power-on. After a
  // reset of either end the toggles still say whether an access is in flight,
  // and the usb end then drops an answer it no longer expects.

  // crossing: acknowledge toggle, clk_core to usb_clk
  sync_2ff u_answer_sync (
    .clk      (usb_clk),
    .rst_n    (por_usb_n),
    .async_in (answer_toggle),
    .sync_out (answer_toggle_usb)
  );

  assign access_open   = (request_toggle != answer_toggle_usb);
  assign command_issue = command_full && !access_open && !expecting && !response_valid;

  always_ff @(posedge usb_clk or negedge por_usb_n) begin
    if (!por_usb_n)
      request_toggle <= 1'b0;
    else if (rst_usb_n && command_issue)
      request_toggle <= ~request_toggle;
  end

  always_ff @(posedge usb_clk) begin
    if (command_issue) begin
      issue_write <= command_write;
      issue_addr  <= command_addr;
      issue_data  <= command_data;
    end
  end

  always_ff @(posedge usb_clk) begin
    if (!rst_usb_n) begin
      expecting      <= 1'b0;
      response_valid <= 1'b0;
      response_write <= 1'b0;
      response_addr  <= '0;
      response_data  <= '0;
    end else begin
      if (command_issue)
        expecting <= 1'b1;
      else if (expecting && !access_open) begin
        // crossing: answer_data is held since the toggle moved
        expecting      <= 1'b0;
        response_valid <= 1'b1;
        response_write <= issue_write;
        response_addr  <= issue_addr;
        response_data  <= answer_data;
      end else if (take_response) begin
        response_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bad opcode counter
  // --------------------------------------------------------------------------
  // Cleared only at power-on: a gray code that jumped to zero on a domain
  // reset could be read torn on the far side.
  logic [31:0] bad_count;
  logic [31:0] bad_gray;

  always_ff @(posedge usb_clk or negedge por_usb_n) begin
    if (!por_usb_n) begin
      bad_count <= '0;
      bad_gray  <= '0;
    end else begin
      if (rst_usb_n && bad_opcode && (bad_count != '1))
        bad_count <= bad_count + 1'b1;
      bad_gray <= bad_count ^ (bad_count >> 1);
    end
  end

  // ==========================================================================
  // Register-bus side
  // ==========================================================================
  // These flops run on clk_core and move only in rb_phase cycles, so they
  // change at bus edges in both cell views.
  logic request_toggle_core;
  logic start_toggle;
  logic master_busy;
  logic pending;
  logic access_cut;

  // crossing: request toggle, usb_clk to clk_core
  sync_2ff u_request_sync (
    .clk      (clk_core),
    .rst_n    (por_n),
    .async_in (request_toggle),
    .sync_out (request_toggle_core)
  );

  // An access that was started but never answered was cut by a bus reset. It
  // is answered as a time-out and not issued again.
  assign pending    = (request_toggle_core != answer_toggle);
  assign access_cut = pending && (start_toggle == request_toggle_core);

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n) begin
      start_toggle  <= 1'b0;
      answer_toggle <= 1'b0;
    end else if (rst_rb_n && rb_phase) begin
      if (!master_busy && pending && !access_cut)
        start_toggle <= ~start_toggle;
      if ((master_busy && rbm_ack) || (!master_busy && access_cut))
        answer_toggle <= ~answer_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_rb_n) begin
      master_busy <= 1'b0;
      rbm_valid   <= 1'b0;
      rbm_write   <= 1'b0;
      rbm_addr    <= '0;
      rbm_wdata   <= '0;
    end else if (rb_phase) begin
      if (!master_busy) begin
        if (pending && !access_cut) begin
          // crossing: issue registers are held since the toggle moved
          master_busy <= 1'b1;
          rbm_valid   <= 1'b1;
          rbm_write   <= issue_write;
          rbm_addr    <= issue_addr;
          rbm_wdata   <= issue_data;
        end else if (access_cut) begin
          answer_data <= {16'hDEAD, 12'h000, issue_addr[15:12]};
        end
      end else if (rbm_ack) begin
        master_busy <= 1'b0;
        rbm_valid   <= 1'b0;
        answer_data <= rbm_rdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bad opcode count in clk_core
  // --------------------------------------------------------------------------
  logic [31:0] bad_gray_core;
  logic [31:0] bad_binary;

  // crossing: gray-coded counter, usb_clk to clk_core
  sync_2ff #(.WIDTH(32)) u_bad_sync (
    .clk      (clk_core),
    .rst_n    (por_n),
    .async_in (bad_gray),
    .sync_out (bad_gray_core)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++)
      bad_binary[bit_index] = ^(bad_gray_core >> bit_index);
  end

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n)
      bad_opcode_count <= '0;
    else
      bad_opcode_count <= bad_binary;
  end

  // ==========================================================================
  // Trace stream, clk_core to usb_clk
  // ==========================================================================
  // An arm or a clear of the capture restarts the stream from window index 0,
  // so the words of the old window in the crossing are dropped: the FIFO is
  // flushed from both sides, as at a core reset. The FIFO needs a flush of
  // eight cycles of the slower clock to reach the far side and come back
  // before the write side may push again. clk_core (20 ns) is the slower, and
  // 16 cycles leave twice that. The read side then flushes within three
  // usb_clk edges, long before the answer to the TRACE_CTRL write crosses
  // back, so no word of the old window follows that answer. The flush
  // register is reset asynchronously by rst_core_n, so the FIFO sees a core
  // reset as it did before, and it is the one flop that drives the FIFO's
  // write-side reset.
  localparam int TRACE_FLUSH_CYCLES = 16;

  logic [4:0] trace_flush_left;
  logic       trace_fifo_rst_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      trace_flush_left <= '0;
    else if (tr_restart)
      trace_flush_left <= 5'(TRACE_FLUSH_CYCLES - 1);
    else if (trace_flush_left != '0)
      trace_flush_left <= trace_flush_left - 1'b1;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      trace_fifo_rst_n <= 1'b0;
    else
      trace_fifo_rst_n <= !tr_restart && (trace_flush_left == '0);
  end

  async_fifo #(.WIDTH(72), .DEPTH(512)) u_trace_fifo (
    .wr_clk      (clk_core),
    .wr_rst_n    (trace_fifo_rst_n),
    .wr_valid    (tr_valid),
    .wr_ready    (tr_ready),
    .wr_data     (tr_data),
    .wr_level    (),
    .rd_clk      (usb_clk),
    .rd_rst_n    (rst_usb_n),
    .rd_valid    (trace_valid),
    .rd_ready    (take_trace),
    .rd_data     (trace_word),
    .rd_level    (),
    .rd_flushing ()
  );

endmodule
