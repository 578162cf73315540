// ============================================================================
// mac_port.sv
// One Ethernet port: MACs, speed-bridge FIFOs, admission, registers
// ============================================================================

module mac_port
  import sfc_pkg::*;
#(
  parameter int PORT           = 0,
  parameter int PAUSE_REFRESH  = mac_pkg::PAUSE_REFRESH_CYCLES,
  parameter int RX_DELAY_RESET = 39
) (
  input  logic         por_n,
  input  logic         por_sys_n,
  input  logic         por_rx_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_closing,
  input  logic         clk_sys,
  input  logic         rst_sys_n,
  input  logic         rxc,
  input  logic         rst_rx_n,
  input  logic         rb_clk,
  input  logic         rb_enable,
  input  logic         rst_rb_n,

  input  logic [7:0]   gmii_rxd,
  input  logic         gmii_rx_dv,
  input  logic         gmii_rx_er,
  output logic         rx_delay_loadn,
  output logic         rx_delay_move,
  output logic         rx_delay_direction,
  output logic [7:0]   gmii_txd,
  output logic         gmii_tx_en,
  output logic         gmii_tx_er,
  output logic         mdc,
  output logic         mdio_out,
  output logic         mdio_oe,
  input  logic         mdio_in,
  output logic         phy_rst_n,
  input  logic         phy_int_n,

  output logic [103:0] rx_data,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic         rx_flush,
  output logic [10:0]  rx_first_gray,
  input  logic [104:0] tx_data,
  input  logic         tx_valid,
  output logic         tx_ready,
  output logic         port_up,
  output logic         rx_clock_alive,
  input  logic [9:0]   tag_free_count,
  input  logic [11:0]  buffers_free,
  output trace_event_t trace,

  output logic         payload_mismatch_valid,
  output logic [11:0]  payload_mismatch_handle,
  input  logic         payload_store_error,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [11:0]  rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);

  localparam logic [47:0] STATION_RESET = 48'h0200_0000_0001 + 48'(PORT);

  localparam int RX_DEPTH    = 1024;
  localparam int TX_DEPTH    = 512;
  localparam int RX_COUNT    = 6;
  localparam int TX_COUNT    = 5;

  // admission thresholds in 8-byte words, tags and buffers
  localparam int XOFF_LEVEL  = 512;
  localparam int XON_LEVEL   = 256;
  localparam int XOFF_FREE   = 32;
  localparam int XON_FREE    = 64;

  // clock-alive detector: one toggle per 8 rxc edges, alive after 128
  // edges, lost after 16 quiet core cycles; the reset controller then holds
  // the RX domain for its own 1,024 edges
  localparam int ALIVE_TOGGLES = 16;
  localparam int DEAD_CYCLES   = 16;

  function automatic logic [31:0] saturating_increment(input logic [31:0] value,
                                                       input logic increment);
    return (increment && value != '1) ? value + 1'b1 : value;
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [1:0] step);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(step);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // ==========================================================================
  // Receive clock domain
  // ==========================================================================
  logic                       por_local_n;
  logic                       rx_fifo_valid;
  logic                       rx_fifo_ready;
  logic [103:0]               rx_fifo_data;
  logic [$clog2(RX_DEPTH):0]  rx_fifo_level_wr;
  logic                       link_up_rx;
  logic                       pause_valid;
  logic [15:0]                pause_quanta;
  logic [RX_COUNT-1:0]        rx_events;

  mac_rx #(.FIFO_DEPTH(RX_DEPTH)) u_rx (
    .clk                (rxc),
    .rst_n              (rst_rx_n),
    .gmii_rxd           (gmii_rxd),
    .gmii_rx_dv         (gmii_rx_dv),
    .gmii_rx_er         (gmii_rx_er),
    .fifo_valid         (rx_fifo_valid),
    .fifo_ready         (rx_fifo_ready),
    .fifo_data          (rx_fifo_data),
    .fifo_level         (rx_fifo_level_wr),
    .link_up            (link_up_rx),
    .pause_valid        (pause_valid),
    .pause_quanta       (pause_quanta),
    .count_frame        (rx_events[0]),
    .count_fcs_error    (rx_events[1]),
    .count_length_error (rx_events[2]),
    .count_overflow     (rx_events[3]),
    .count_pause        (rx_events[4]),
    .count_abort        (rx_events[5])
  );

  // --------------------------------------------------------------------------
  // Local power-on copy
  // --------------------------------------------------------------------------
  // The power-on reset reaches about 240 flops of the receive statistics and
  // handshakes, so the port takes it through a flop of its own placed among
  // them. The copy asserts with por_rx_n and releases one rxc cycle later,
  // long before rst_rx_n.
  reset_retime u_por_local (
    .clk       (rxc),
    .rst_in_n  (por_rx_n),
    .release_n (1'b1),
    .rst_out_n (por_local_n)
  );

  // Local clk_sys power-on copy
  // The clk_sys power-on reset clears a few hundred flops of the port, and one
  // net from the reset controller to all of them can miss clk_sys, so the port
  // takes it through a flop of its own, which releases one clk_sys cycle later.
  logic por_sys_local_n;

  reset_retime u_por_sys_local (
    .clk       (clk_sys),
    .rst_in_n  (por_sys_n),
    .release_n (1'b1),
    .rst_out_n (por_sys_local_n)
  );

  // Local clk_sys copy
  // One copy for both ports crossed the die to the far port's transmit logic,
  // so each port keeps its own. It asserts with rst_sys_n and releases one
  // clk_sys cycle later, on the local power-on copy, which is high by then.
  logic sys_local_n;

  reset_retime u_sys_local (
    .clk       (clk_sys),
    .rst_in_n  (rst_sys_n),
    .release_n (por_sys_local_n),
    .rst_out_n (sys_local_n)
  );

  // --------------------------------------------------------------------------
  // Receive counters
  // --------------------------------------------------------------------------
  // Statistics and handshake flops see only the power-on reset of their own
  // clock, so counts survive a reset of one domain and the handshakes stay in
  // step.
  logic [RX_COUNT*32-1:0] rx_counters;

  always_ff @(posedge rxc or negedge por_local_n) begin
    if (!por_local_n)
      rx_counters <= '0;
    else
      for (int index = 0; index < RX_COUNT; index++)
        rx_counters[index*32 +: 32] <= saturating_increment(rx_counters[index*32 +: 32],
                                                            rx_events[index]);
  end

  // --------------------------------------------------------------------------
  // Received PAUSE to the transmitter
  // --------------------------------------------------------------------------
  logic        pause_pending;
  logic [15:0] pause_pending_quanta;
  logic [15:0] pause_held_quanta;
  logic        pause_request_toggle;
  logic        pause_answer_toggle;
  logic        pause_answer_rx;
  logic        pause_busy;

  // crossing: PAUSE answer toggle, clk_sys to rxc
  sync_2ff u_pause_answer (
    .clk (rxc), .rst_n (por_local_n), .async_in (pause_answer_toggle), .sync_out (pause_answer_rx));

  assign pause_busy = (pause_request_toggle != pause_answer_rx);

  always_ff @(posedge rxc or negedge por_local_n) begin
    if (!por_local_n) begin
      pause_pending        <= 1'b0;
      pause_pending_quanta <= '0;
      pause_held_quanta    <= '0;
      pause_request_toggle <= 1'b0;
    end else begin
      if (pause_pending && !pause_busy) begin
        pause_held_quanta    <= pause_pending_quanta;
        pause_request_toggle <= !pause_request_toggle;
      end
      if (pause_valid) begin
        pause_pending        <= 1'b1;
        pause_pending_quanta <= pause_quanta;
      end else if (!pause_busy) begin
        pause_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock-alive toggle
  // --------------------------------------------------------------------------
  logic [2:0] rx_divider;
  logic       rx_toggle;

  always_ff @(posedge rxc or negedge por_local_n) begin
    if (!por_local_n) begin
      rx_divider <= '0;
      rx_toggle  <= 1'b0;
    end else begin
      rx_divider <= rx_divider + 1'b1;
      if (rx_divider == '1)
        rx_toggle <= !rx_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // RX FIFO, rxc to clk_core
  // --------------------------------------------------------------------------
  logic                      rx_fifo_rd_rst_n;
  logic [$clog2(RX_DEPTH):0] rx_level;
  logic                      rx_out_valid;
  logic                      rx_fifo_open;
  logic                      core_closing_rx;

  // The write port closes on the warning of a core reset, ahead of the
  // reset itself, and reopens once the FIFO's own flush has taken over. The
  // closing flops sit by the FIFO's write side, far from the receive
  // counters, so they take the FIFO's write reset rather than the power-on
  // copy, and start closed after an RX domain reset as well.
  // crossing: core reset warning, clk_core to rxc
  sync_2ff #(.RESET_VALUE(1'b1)) u_core_closing (
    .clk (rxc), .rst_n (rst_rx_n), .async_in (core_closing), .sync_out (core_closing_rx));

  assign rx_fifo_ready = rx_fifo_open && !core_closing_rx;

  async_fifo #(.WIDTH(104), .DEPTH(RX_DEPTH)) u_rx_fifo (
    .wr_clk      (rxc),
    .wr_rst_n    (rst_rx_n),
    .wr_valid    (rx_fifo_valid && !core_closing_rx),
    .wr_ready    (rx_fifo_open),
    .wr_data     (rx_fifo_data),
    .wr_level    (rx_fifo_level_wr),
    .rd_clk      (clk_core),
    .rd_rst_n    (rx_fifo_rd_rst_n),
    .rd_valid    (rx_out_valid),
    .rd_ready    (rx_ready && !rx_flush),
    .rd_data     (rx_data),
    .rd_level    (rx_level),
    .rd_flushing (rx_flush)
  );

  // the output stage clears one cycle after the flush starts
  assign rx_valid = rx_out_valid && !rx_flush;

  // --------------------------------------------------------------------------
  // First words written, gray coded
  // --------------------------------------------------------------------------
  // Kept by every reset but power-on, so that the frames a flush loses can be
  // counted on the core side as the written count less the taken count. The
  // count moves a cycle after the write, which keeps the FIFO's push off the
  // enables of the count, and the core side reads it only at the end of a
  // flush, long after the last write.
  logic [10:0] rx_first_count;
  logic        rx_first_written;

  always_ff @(posedge rxc or negedge por_local_n) begin
    if (!por_local_n) begin
      rx_first_written <= 1'b0;
      rx_first_count   <= '0;
      rx_first_gray    <= '0;
    end else begin
      rx_first_written <= rx_fifo_valid && rx_fifo_ready && rx_fifo_data[67];
      if (rx_first_written) begin
        rx_first_count <= rx_first_count + 1'b1;
        rx_first_gray  <= (rx_first_count + 1'b1) ^ ((rx_first_count + 1'b1) >> 1);
      end
    end
  end

  // ==========================================================================
  // Core clock domain
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Clock alive
  // --------------------------------------------------------------------------
  logic       rx_toggle_core;
  logic       rx_toggle_seen;
  logic [4:0] toggle_count;
  logic [4:0] quiet_cycles;
  logic       clock_lost;

  // crossing: clock-alive toggle, rxc to clk_core
  sync_2ff u_rx_toggle (
    .clk (clk_core), .rst_n (por_n), .async_in (rx_toggle), .sync_out (rx_toggle_core));

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n) begin
      rx_toggle_seen <= 1'b0;
      toggle_count   <= '0;
      quiet_cycles   <= '0;
      rx_clock_alive <= 1'b0;
    end else begin
      rx_toggle_seen <= rx_toggle_core;
      if (rx_toggle_core != rx_toggle_seen) begin
        quiet_cycles <= '0;
        if (toggle_count == 5'(ALIVE_TOGGLES - 1))
          rx_clock_alive <= 1'b1;
        else
          toggle_count <= toggle_count + 1'b1;
      end else if (quiet_cycles == 5'(DEAD_CYCLES - 1)) begin
        toggle_count   <= '0;
        rx_clock_alive <= 1'b0;
      end else begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end
    end
  end

  assign clock_lost = rx_clock_alive && (quiet_cycles == 5'(DEAD_CYCLES - 1)) &&
                      (rx_toggle_core == rx_toggle_seen);

  // The read side stays flushed while the receive clock is away, so the
  // sequencer sees rx_flush at once and the write side is flushed as soon
  // as rxc returns.
  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n)
      rx_fifo_rd_rst_n <= 1'b0;
    else
      rx_fifo_rd_rst_n <= rst_core_n && rx_clock_alive;
  end

  // --------------------------------------------------------------------------
  // Link
  // --------------------------------------------------------------------------
  logic link_up_core;

  // crossing: in-band link status, rxc to clk_core
  sync_2ff u_link (
    .clk (clk_core), .rst_n (por_n), .async_in (link_up_rx), .sync_out (link_up_core));

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n)
      port_up <= 1'b0;
    else
      port_up <= link_up_core && rx_clock_alive;
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------
  logic xoff;
  logic xoff_raise;
  logic xoff_clear;

  assign xoff_raise = (rx_level > ($clog2(RX_DEPTH)+1)'(XOFF_LEVEL)) ||
                      (tag_free_count < 10'(XOFF_FREE)) || (buffers_free < 12'(XOFF_FREE));
  assign xoff_clear = (rx_level < ($clog2(RX_DEPTH)+1)'(XON_LEVEL)) &&
                      (tag_free_count >= 10'(XON_FREE)) && (buffers_free >= 12'(XON_FREE));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      xoff <= 1'b0;
    else if (xoff_raise)
      xoff <= 1'b1;
    else if (xoff_clear)
      xoff <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Trace events
  // --------------------------------------------------------------------------
  logic       port_up_seen;
  logic       xoff_seen;
  logic [3:0] event_pending;
  logic [3:0] event_new;
  logic [3:0] event_take;

  // pending order: link down, link up, XOFF, XON
  assign event_new = {xoff_seen && !xoff, xoff && !xoff_seen,
                      port_up && !port_up_seen, port_up_seen && !port_up};
  assign event_take = event_pending & ~(event_pending - 1'b1);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      port_up_seen  <= 1'b0;
      xoff_seen     <= 1'b0;
      event_pending <= '0;
      trace         <= '0;
    end else begin
      port_up_seen  <= port_up;
      xoff_seen     <= xoff;
      event_pending <= (event_pending & ~event_take) | event_new;

      trace <= '0;
      if (event_pending != '0) begin
        trace.valid <= 1'b1;
        unique case (event_take)
          4'b0001: trace.code <= EV_LINK_DOWN + 8'(PORT);
          4'b0010: trace.code <= EV_LINK_UP + 8'(PORT);
          4'b0100: trace.code <= EV_XOFF + 8'(PORT);
          default: trace.code <= EV_XON + 8'(PORT);
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // TX FIFO, clk_core to clk_sys
  // --------------------------------------------------------------------------
  logic         tx_fifo_valid;
  logic         tx_fifo_ready;
  logic [104:0] tx_fifo_data;
  logic [1:0]   tx_drop;

  mac_tx_fifo #(.DEPTH(TX_DEPTH)) u_tx_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_valid (tx_valid),
    .wr_ready (tx_ready),
    .wr_data  (tx_data),
    .wr_drop  (tx_drop),
    .rd_clk   (clk_sys),
    .rd_rst_n (sys_local_n),
    .rd_valid (tx_fifo_valid),
    .rd_ready (tx_fifo_ready),
    .rd_data  (tx_fifo_data)
  );

  // --------------------------------------------------------------------------
  // Core counters
  // --------------------------------------------------------------------------
  logic [31:0] tx_error_drops;
  logic [31:0] clock_losses;
  logic [31:0] store_errors;

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n) begin
      tx_error_drops <= '0;
      clock_losses   <= '0;
      store_errors   <= '0;
    end else begin
      tx_error_drops <= saturating_add(tx_error_drops, tx_drop);
      clock_losses   <= saturating_increment(clock_losses, clock_lost);
      store_errors   <= saturating_increment(store_errors, payload_store_error);
    end
  end

  // ==========================================================================
  // System clock domain
  // ==========================================================================
  logic        xoff_sys;
  logic        port_up_sys;
  logic [47:0] station_held;
  logic [47:0] station_address_sys;
  logic        station_request;
  logic        station_request_sys;
  logic        station_answer;
  logic        tx_idle;
  logic        pause_request_sys;
  logic        hold_valid;
  logic [15:0] hold_quanta;
  logic        tx_held;
  logic        core_closing_sys;
  logic        mismatch_valid;
  logic [11:0] mismatch_handle;
  logic [TX_COUNT-1:0] tx_events;

  // crossing: XOFF level, clk_core to clk_sys
  sync_2ff u_xoff (
    .clk (clk_sys), .rst_n (sys_local_n), .async_in (xoff), .sync_out (xoff_sys));

  // crossing: port up level, clk_core to clk_sys
  sync_2ff u_port_up (
    .clk (clk_sys), .rst_n (sys_local_n), .async_in (port_up), .sync_out (port_up_sys));

  // crossing: station address request toggle, rb_clk to clk_sys
  sync_2ff u_station_request (
    .clk (clk_sys), .rst_n (por_sys_local_n), .async_in (station_request),
    .sync_out (station_request_sys));

  // crossing: station address, held still by the handshake, rb_clk to clk_sys
  // The transmitter takes a new address only while idle, so a PAUSE frame
  // never carries parts of two addresses.
  always_ff @(posedge clk_sys or negedge por_sys_local_n) begin
    if (!por_sys_local_n) begin
      station_answer      <= 1'b0;
      station_address_sys <= STATION_RESET;
    end else if (station_request_sys != station_answer && tx_idle) begin
      station_answer      <= station_request_sys;
      station_address_sys <= station_held;
    end
  end

  // crossing: PAUSE request toggle, rxc to clk_sys
  sync_2ff u_pause_request (
    .clk (clk_sys), .rst_n (por_sys_local_n), .async_in (pause_request_toggle),
    .sync_out (pause_request_sys));

  // crossing: PAUSE quanta, held still by the handshake, rxc to clk_sys
  // The quanta are captured once the request is seen and kept through a
  // clk_sys reset. The TX MAC takes the hold only while its own reset is
  // released, so a PAUSE that arrives during a clk_sys reset is obeyed from
  // the release instead of being answered into a MAC that drops it.
  logic hold_ready;

  always_ff @(posedge clk_sys or negedge por_sys_local_n) begin
    if (!por_sys_local_n) begin
      pause_answer_toggle <= 1'b0;
      hold_quanta         <= '0;
      hold_ready          <= 1'b0;
    end else begin
      if (pause_request_sys != pause_answer_toggle && !hold_ready) begin
        hold_quanta <= pause_held_quanta;
        hold_ready  <= 1'b1;
      end
      if (hold_valid) begin
        pause_answer_toggle <= pause_request_sys;
        hold_ready          <= 1'b0;
      end
    end
  end

  assign hold_valid = hold_ready && sys_local_n;

  // crossing: core reset warning, clk_core to clk_sys
  sync_2ff #(.RESET_VALUE(1'b1)) u_core_closing_sys (
    .clk (clk_sys), .rst_n (por_sys_local_n), .async_in (core_closing), .sync_out (core_closing_sys));

  mac_tx #(.REFRESH_CYCLES(PAUSE_REFRESH)) u_tx (
    .clk             (clk_sys),
    .rst_n           (sys_local_n),
    .por_n           (por_sys_local_n),
    .fifo_valid      (tx_fifo_valid),
    .fifo_ready      (tx_fifo_ready),
    .fifo_data       (tx_fifo_data),
    .closing         (core_closing_sys),
    .xoff            (xoff_sys),
    .link_up         (port_up_sys),
    .hold_valid      (hold_valid),
    .hold_quanta     (hold_quanta),
    .station_address (station_address_sys),
    .gmii_txd        (gmii_txd),
    .gmii_tx_en      (gmii_tx_en),
    .gmii_tx_er      (gmii_tx_er),
    .held_status     (tx_held),
    .idle            (tx_idle),
    .count_frame     (tx_events[0]),
    .count_pause     (tx_events[1]),
    .count_abort     (tx_events[2]),
    .count_check     (tx_events[3]),
    .count_mismatch  (tx_events[4]),
    .mismatch_valid  (mismatch_valid),
    .mismatch_handle (mismatch_handle)
  );

  logic [TX_COUNT*32-1:0] tx_counters;

  always_ff @(posedge clk_sys or negedge por_sys_local_n) begin
    if (!por_sys_local_n)
      tx_counters <= '0;
    else
      for (int index = 0; index < TX_COUNT; index++)
        tx_counters[index*32 +: 32] <= saturating_increment(tx_counters[index*32 +: 32],
                                                            tx_events[index]);
  end

  // --------------------------------------------------------------------------
  // Payload mismatch to clk_core
  // --------------------------------------------------------------------------
  // Request and answer toggles with the handle held between them. Every flop
  // sees power-on only, so a clk_sys or core reset neither loses nor repeats
  // an event already toggled. Mismatches come at least 84 clk_sys cycles
  // apart and the round trip takes about 14, so the handshake is always free
  // by the time the next one is pending.
  logic        mismatch_pending;
  logic [11:0] mismatch_pending_handle;
  logic        mismatch_request;
  logic [11:0] mismatch_held;
  logic        mismatch_answer_sys;
  logic        mismatch_request_core;
  logic        mismatch_answer;

  always_ff @(posedge clk_sys or negedge por_sys_local_n) begin
    if (!por_sys_local_n) begin
      mismatch_pending        <= 1'b0;
      mismatch_pending_handle <= '0;
      mismatch_request        <= 1'b0;
      mismatch_held           <= '0;
    end else begin
      if (mismatch_pending && mismatch_request == mismatch_answer_sys) begin
        mismatch_request <= !mismatch_request;
        mismatch_held    <= mismatch_pending_handle;
        mismatch_pending <= 1'b0;
      end
      if (mismatch_valid) begin
        mismatch_pending        <= 1'b1;
        mismatch_pending_handle <= mismatch_handle;
      end
    end
  end

  // crossing: payload mismatch request toggle, clk_sys to clk_core
  sync_2ff u_mismatch_request (
    .clk (clk_core), .rst_n (por_n), .async_in (mismatch_request),
    .sync_out (mismatch_request_core));

  // crossing: payload mismatch handle, held still by the handshake, clk_sys to clk_core
  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n) begin
      mismatch_answer         <= 1'b0;
      payload_mismatch_valid  <= 1'b0;
      payload_mismatch_handle <= '0;
    end else begin
      mismatch_answer        <= mismatch_request_core;
      payload_mismatch_valid <= (mismatch_request_core != mismatch_answer);
      if (mismatch_request_core != mismatch_answer)
        payload_mismatch_handle <= mismatch_held;
    end
  end

  // crossing: payload mismatch answer toggle, clk_core to clk_sys
  sync_2ff u_mismatch_answer (
    .clk (clk_sys), .rst_n (por_sys_local_n), .async_in (mismatch_answer),
    .sync_out (mismatch_answer_sys));

`ifdef SFC_ASSERT
  always_ff @(posedge clk_sys) begin
    if (por_sys_local_n)
      assert (!(mismatch_valid && mismatch_pending))
        else $error("mac_port %0d: payload mismatch while the last one waits", PORT);
  end
`endif

  // ==========================================================================
  // Register bus
  // ==========================================================================
  logic                   rx_request;
  logic                   rx_capture;
  logic                   rx_busy;
  logic [RX_COUNT*32-1:0] rx_held;
  logic                   tx_request;
  logic                   tx_capture;
  logic                   tx_busy;
  logic [TX_COUNT*32-1:0] tx_held_counters;
  logic                   tx_held_rb;
  logic                   phy_int_rb;
  logic                   mdio_start;
  logic [15:0]            mdio_write_data;
  logic                   mdio_busy;
  logic                   mdio_read_done;
  logic [15:0]            mdio_read_data;
  logic                   phy_reset;
  logic [6:0]             rx_delay_target;
  logic                   rx_delay_busy;

  mac_snapshot #(.COUNT(RX_COUNT)) u_rx_snapshot (
    .por_n        (por_n),
    .src_por_n    (por_local_n),
    .src_clk      (rxc),
    .src_counters (rx_counters),
    .rb_clk       (rb_clk),
    .rb_enable    (rb_enable),
    .request      (rx_request),
    .capture      (rx_capture),
    .busy         (rx_busy),
    .held         (rx_held)
  );

  mac_snapshot #(.COUNT(TX_COUNT)) u_tx_snapshot (
    .por_n        (por_n),
    .src_por_n    (por_sys_local_n),
    .src_clk      (clk_sys),
    .src_counters (tx_counters),
    .rb_clk       (rb_clk),
    .rb_enable    (rb_enable),
    .request      (tx_request),
    .capture      (tx_capture),
    .busy         (tx_busy),
    .held         (tx_held_counters)
  );

  // crossing: PAUSE hold status, clk_sys to rb_clk
  sync_2ff_en u_tx_held (
    .clk (rb_clk), .enable (rb_enable), .rst_n (rst_rb_n), .async_in (tx_held), .sync_out (tx_held_rb));

  // --------------------------------------------------------------------------
  // Station address to the transmitter
  // --------------------------------------------------------------------------
  // One transfer is in flight at a time. A commit that arrives meanwhile is
  // sent once the answer is back, so the last one written always arrives.
  logic [47:0] station_committed;
  logic        station_answer_rb;

  // crossing: station address answer toggle, clk_sys to rb_clk
  sync_2ff_en u_station_answer (
    .clk (rb_clk), .enable (rb_enable), .rst_n (por_n), .async_in (station_answer),
    .sync_out (station_answer_rb));

  always_ff @(posedge rb_clk or negedge por_n) begin
    if (!por_n) begin
      station_held    <= STATION_RESET;
      station_request <= 1'b0;
    end else if (rb_enable && station_request == station_answer_rb &&
                 station_committed != station_held) begin
      station_held    <= station_committed;
      station_request <= !station_request;
    end
  end

  // crossing: PHY interrupt pin to rb_clk
  sync_2ff_en u_phy_int (
    .clk (rb_clk), .enable (rb_enable), .rst_n (rst_rb_n), .async_in (!phy_int_n), .sync_out (phy_int_rb));

  // Core-domain values are read directly: rb_clk is divided from clk_core
  // and both views keep the two in phase.
  mac_csr #(
    .STATION_RESET  (STATION_RESET),
    .RX_COUNT       (RX_COUNT),
    .TX_COUNT       (TX_COUNT),
    .RX_DELAY_RESET (RX_DELAY_RESET)
  ) u_csr (
    .rb_clk            (rb_clk),
    .rb_enable         (rb_enable),
    .rst_n             (rst_rb_n),
    .por_n             (por_n),
    .rb_valid          (rb_valid),
    .rb_write          (rb_write),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack),
    .rb_rdata          (rb_rdata),
    .rx_request        (rx_request),
    .rx_capture        (rx_capture),
    .rx_busy           (rx_busy),
    .rx_held           (rx_held),
    .tx_request        (tx_request),
    .tx_capture        (tx_capture),
    .tx_busy           (tx_busy),
    .tx_held           (tx_held_counters),
    .tx_error_drops    (tx_error_drops),
    .clock_losses      (clock_losses),
    .store_errors      (store_errors),
    .link_up           (link_up_core),
    .clock_alive       (rx_clock_alive),
    .xoff              (xoff),
    .port_up           (port_up),
    .tx_held_by_pause  (tx_held_rb),
    .phy_interrupt     (phy_int_rb),
    .mdio_start        (mdio_start),
    .mdio_write_data   (mdio_write_data),
    .mdio_busy         (mdio_busy),
    .mdio_read_done    (mdio_read_done),
    .mdio_read_data    (mdio_read_data),
    .station_committed (station_committed),
    .phy_reset         (phy_reset),
    .rx_delay_target   (rx_delay_target),
    .rx_delay_busy     (rx_delay_busy)
  );

  // --------------------------------------------------------------------------
  // RX delay line
  // --------------------------------------------------------------------------
  // The delay is stepped from the bus clock, which runs while rxc is away.
  // One tap takes six bus cycles: DIRECTION settles for two, then MOVE is
  // high for two and low for two. LOADN is low from power-on until the first
  // bus cycle, which puts the line and rx_delay_tap on the same count.
  logic [6:0] rx_delay_tap;
  logic [2:0] rx_delay_phase;

  always_ff @(posedge rb_clk or negedge por_n) begin
    if (!por_n) begin
      rx_delay_loadn     <= 1'b0;
      rx_delay_move      <= 1'b0;
      rx_delay_direction <= 1'b0;
      rx_delay_tap       <= 7'(RX_DELAY_RESET);
      rx_delay_phase     <= '0;
    end else if (rb_enable) begin
      rx_delay_loadn <= 1'b1;

      case (rx_delay_phase)
        3'd0: begin
          if (rx_delay_loadn && rx_delay_tap != rx_delay_target) begin
            rx_delay_direction <= (rx_delay_target < rx_delay_tap);
            rx_delay_phase     <= 3'd1;
          end
        end

        3'd2: begin
          rx_delay_move  <= 1'b1;
          rx_delay_phase <= 3'd3;
        end

        3'd4: begin
          rx_delay_move  <= 1'b0;
          rx_delay_tap   <= rx_delay_direction ? rx_delay_tap - 1'b1 : rx_delay_tap + 1'b1;
          rx_delay_phase <= 3'd5;
        end

        3'd5: rx_delay_phase <= 3'd0;

        default: rx_delay_phase <= rx_delay_phase + 1'b1;
      endcase
    end
  end

  assign rx_delay_busy = !rx_delay_loadn || (rx_delay_phase != '0) ||
                         (rx_delay_tap != rx_delay_target);

  mac_mdio u_mdio (
    .rb_clk      (rb_clk),
    .rb_enable   (rb_enable),
    .por_n       (por_n),
    .start       (mdio_start),
    .read        (rb_wdata[10]),
    .phy_address (rb_wdata[9:5]),
    .reg_address (rb_wdata[4:0]),
    .write_data  (mdio_write_data),
    .busy        (mdio_busy),
    .read_data   (mdio_read_data),
    .read_done   (mdio_read_done),
    .mdc         (mdc),
    .mdio_out    (mdio_out),
    .mdio_oe     (mdio_oe),
    .mdio_in     (mdio_in)
  );

  assign phy_rst_n = !phy_reset;

endmodule
