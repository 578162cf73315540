// ============================================================================
// tb_mac.sv
// Self-checking testbench of one MAC port over RGMII
// ============================================================================

`timescale 1ps/1fs

module tb_mac;
  import sfc_pkg::*;

  localparam int PORT = 1;

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_sys  = 1'b0;
  logic clk_tx90 = 1'b0;

  always #10000 clk_core = ~clk_core;
  always #4000  clk_sys  = ~clk_sys;
  initial begin
    #2000;
    forever #4000 clk_tx90 = ~clk_tx90;
  end

  logic por_n      = 1'b1;
  logic rst_core_n = 1'b0;
  logic rst_sys_n  = 1'b0;
  logic rst_rb_n   = 1'b0;
  logic rst_rx_n   = 1'b0;
  logic div_rst_n  = 1'b0;
  bit   core_reset_request = 1'b0;
  bit   sys_reset_request  = 1'b0;
  bit   rb_reset_request   = 1'b0;
  bit   rx_reset_request   = 1'b0;

  logic rb_clk;
  logic rb_enable;
  logic rb_phase;

  cell_clock_div2 u_div (
    .clk        (clk_core),
    .rst_n      (div_rst_n),
    .div_clk    (rb_clk),
    .div_enable (rb_enable),
    .div_phase  (rb_phase)
  );

  initial begin
    #1000;
    por_n = 1'b0;
    #100000;
    por_n = 1'b1;
  end

  always @(posedge clk_core or negedge por_n) begin
    if (!por_n) begin
      div_rst_n  <= 1'b0;
      rst_core_n <= 1'b0;
    end else begin
      div_rst_n  <= 1'b1;
      rst_core_n <= div_rst_n && !core_reset_request;
    end
  end

  // core reset warning, registered as in sfc_reset
  bit   core_warning = 1'b0;
  logic core_closing;

  always @(posedge clk_core or negedge por_n) begin
    if (!por_n)
      core_closing <= 1'b1;
    else
      core_closing <= core_warning || !rst_core_n;
  end

  always @(posedge clk_sys or negedge por_n) begin
    if (!por_n)
      rst_sys_n <= 1'b0;
    else
      rst_sys_n <= !sys_reset_request;
  end

  always @(posedge rb_clk or negedge por_n) begin
    if (!por_n)
      rst_rb_n <= 1'b0;
    else if (rb_enable)
      rst_rb_n <= div_rst_n && !rb_reset_request;
  end

  // ==========================================================================
  // PHY receive side: RXC and DDR data from one process
  // ==========================================================================
  logic       rgmii_rxc    = 1'b0;
  logic [3:0] rgmii_rxd    = 4'h0;
  logic       rgmii_rx_ctl = 1'b0;
  realtime    rx_period    = 8000.0;
  bit         rx_clock_run = 1'b1;
  logic [3:0] inband_status = 4'b1101;
  longint     rx_edges = 0;

  // symbol: {mark, idle, dv, er, data}; an idle symbol sends the in-band
  // status, and a marked symbol records its time
  typedef logic [11:0] symbol_t;
  symbol_t rx_symbols[$];
  realtime rx_mark_time = 0;

  localparam symbol_t IDLE_SYMBOL = {1'b0, 1'b1, 1'b0, 1'b0, 8'h00};

  // RXC follows each data change by the lag of the board corner of the
  // receive eye (Specification, section 10.2). The lag holds the FPGA clock
  // path, taken as the 39 taps of the SCLK_CENTERED setting at the run's tap
  // step plus 55 ps, half the difference of the IDDRX1F setup and hold, so
  // the received taps center on 39 at either step.
  string   rx_corner = "nominal";
  int      rx_tap_step = 25;
  realtime rx_clock_lag;

  // The lag can exceed a half period, so every edge runs on its own.
  task automatic rx_edge(input logic level);
    #(rx_clock_lag);
    rgmii_rxc = level;
  endtask

  initial begin
    symbol_t   symbol;
    logic [7:0] byte_out;
    void'($value$plusargs("rx_corner=%s", rx_corner));
    void'($value$plusargs("delay_step_ps=%d", rx_tap_step));
    case (rx_corner)
      "late":  rx_clock_lag = 1100.0;
      "early": rx_clock_lag = 2900.0;
      default: rx_clock_lag = 2000.0;
    endcase
    rx_clock_lag += 39.0 * rx_tap_step + 55.0;
    forever begin
      if (!rx_clock_run) begin
        #(rx_period);
      end else begin
        symbol   = (rx_symbols.size() != 0) ? rx_symbols.pop_front() : IDLE_SYMBOL;
        if (symbol[11])
          rx_mark_time = $realtime;
        byte_out = symbol[10] ? {inband_status, inband_status} : symbol[7:0];
        rgmii_rxd    = byte_out[3:0];
        rgmii_rx_ctl = symbol[9];
        fork rx_edge(1'b1); join_none
        #(rx_period / 2);
        rgmii_rxd    = byte_out[7:4];
        rgmii_rx_ctl = symbol[9] ^ symbol[8];
        fork rx_edge(1'b0); join_none
        #(rx_period / 2);
      end
    end
  end

  always @(posedge rgmii_rxc)
    rx_edges++;

  // power-on released by two edges of each clock
  logic [1:0] por_sys_sync;
  logic [1:0] por_rx_sync;
  logic       por_sys_n;
  logic       por_rx_n;

  always @(posedge clk_sys or negedge por_n) begin
    if (!por_n)
      por_sys_sync <= 2'b00;
    else
      por_sys_sync <= {por_sys_sync[0], 1'b1};
  end

  always @(posedge rgmii_rxc or negedge por_n) begin
    if (!por_n)
      por_rx_sync <= 2'b00;
    else
      por_rx_sync <= {por_rx_sync[0], 1'b1};
  end

  assign por_sys_n = por_sys_sync[1];
  assign por_rx_n  = por_rx_sync[1];

  // Reset controller stand-in: the RX domain is held in reset while the
  // clock is not alive and for 1,024 edges after.
  logic [1:0] rx_alive_sync;
  int         rx_hold = 0;

  always @(posedge rgmii_rxc or negedge por_n) begin
    if (!por_n) begin
      rx_alive_sync <= '0;
      rx_hold       <= 0;
      rst_rx_n      <= 1'b0;
    end else begin
      rx_alive_sync <= {rx_alive_sync[0], rx_clock_alive && !rx_reset_request};
      if (!rx_alive_sync[1]) begin
        rx_hold  <= 0;
        rst_rx_n <= 1'b0;
      end else if (rx_hold < 1024) begin
        rx_hold <= rx_hold + 1;
      end else begin
        rst_rx_n <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [7:0]   gmii_rxd;
  logic         gmii_rx_dv;
  logic         gmii_rx_er;
  logic         rx_delay_loadn;
  logic         rx_delay_move;
  logic         rx_delay_direction;
  logic [7:0]   gmii_txd;
  logic         gmii_tx_en;
  logic         gmii_tx_er;
  logic         mdc;
  logic         mdio_out;
  logic         mdio_oe;
  logic         mdio_in;
  logic         rgmii_txc;
  logic [3:0]   rgmii_txd;
  logic         rgmii_tx_ctl;
  logic         phy_mdc;
  wire          phy_mdio;
  logic         phy_rst_n;
  logic         phy_int_n = 1'b1;

  logic [103:0] rx_data;
  logic         rx_valid;
  logic         rx_ready = 1'b0;
  logic         rx_flush;
  logic [10:0]  rx_first_gray;
  logic [104:0] tx_data  = '0;
  logic         tx_valid = 1'b0;
  logic         tx_ready;
  logic         port_up;
  logic         rx_clock_alive;
  logic [9:0]   tag_free_count = 10'd512;
  logic [11:0]  buffers_free   = 12'd2048;
  trace_event_t trace;
  logic         payload_mismatch_valid;
  logic [11:0]  payload_mismatch_handle;
  logic         payload_store_error = 1'b0;

  logic         rb_valid = 1'b0;
  logic         rb_write = 1'b0;
  logic [11:0]  rb_addr  = '0;
  logic [31:0]  rb_wdata = '0;
  logic         rb_ack;
  logic [31:0]  rb_rdata;

  mac_rgmii_io u_io (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .gmii_rxd     (gmii_rxd),
    .gmii_rx_dv   (gmii_rx_dv),
    .gmii_rx_er   (gmii_rx_er),
    .rx_delay_loadn     (rx_delay_loadn),
    .rx_delay_move      (rx_delay_move),
    .rx_delay_direction (rx_delay_direction),
    .clk_sys      (clk_sys),
    .clk_tx90     (clk_tx90),
    .gmii_txd     (gmii_txd),
    .gmii_tx_en   (gmii_tx_en),
    .gmii_tx_er   (gmii_tx_er),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .mdc          (mdc),
    .mdio_out     (mdio_out),
    .mdio_oe      (mdio_oe),
    .mdio_in      (mdio_in),
    .phy_mdc      (phy_mdc),
    .phy_mdio     (phy_mdio)
  );

  mac_port #(.PORT(PORT)) u_dut (
    .por_n          (por_n),
    .por_sys_n      (por_sys_n),
    .por_rx_n       (por_rx_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .core_closing   (core_closing),
    .clk_sys        (clk_sys),
    .rst_sys_n      (rst_sys_n),
    .rxc            (rgmii_rxc),
    .rst_rx_n       (rst_rx_n),
    .rb_clk         (rb_clk),
    .rb_enable      (rb_enable),
    .rst_rb_n       (rst_rb_n),
    .gmii_rxd       (gmii_rxd),
    .gmii_rx_dv     (gmii_rx_dv),
    .gmii_rx_er     (gmii_rx_er),
    .rx_delay_loadn     (rx_delay_loadn),
    .rx_delay_move      (rx_delay_move),
    .rx_delay_direction (rx_delay_direction),
    .gmii_txd       (gmii_txd),
    .gmii_tx_en     (gmii_tx_en),
    .gmii_tx_er     (gmii_tx_er),
    .mdc            (mdc),
    .mdio_out       (mdio_out),
    .mdio_oe        (mdio_oe),
    .mdio_in        (mdio_in),
    .phy_rst_n      (phy_rst_n),
    .phy_int_n      (phy_int_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_flush       (rx_flush),
    .rx_first_gray  (rx_first_gray),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .port_up        (port_up),
    .rx_clock_alive (rx_clock_alive),
    .tag_free_count (tag_free_count),
    .buffers_free   (buffers_free),
    .trace          (trace),
    .payload_mismatch_valid  (payload_mismatch_valid),
    .payload_mismatch_handle (payload_mismatch_handle),
    .payload_store_error     (payload_store_error),
    .rb_valid       (rb_valid),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack),
    .rb_rdata       (rb_rdata)
  );

  // ==========================================================================
  // Frames
  // ==========================================================================
  typedef logic [7:0] bytes_t[$];

  // kept, handle and store_error form the side field of the TX words,
  // inverted marks a frame expected on the pins with its FCS inverted, and a
  // nonzero cut_words ends a TX frame after that many words without an eof
  class Frame;
    bytes_t      data;
    bit          err;
    bit          check_data;
    bit          droppable;
    logic [31:0] kept;
    logic [11:0] handle;
    bit          store_error;
    bit          inverted;
    int          cut_words;
  endclass

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  int frame_serial = 0;

  // DA, SA, type and a numbered payload; length excludes the FCS
  function automatic bytes_t make_frame(input int length, input bit vlan = 1'b0);
    bytes_t frame;
    frame_serial++;
    for (int i = 0; i < length; i++) begin
      if (i < 6)
        frame.push_back(i == 0 ? 8'h02 : 8'(frame_serial >> (8 * (i - 1))));
      else if (i < 12)
        frame.push_back(8'h10 + 8'(i));
      else if (vlan && i == 12)
        frame.push_back(8'h81);
      else if (vlan && i == 13)
        frame.push_back(8'h00);
      else if (i == 12 || (vlan && i == 16))
        frame.push_back(8'h08);
      else if (i == 13 || (vlan && i == 17))
        frame.push_back(8'h00);
      else
        frame.push_back(8'(i * 7 + frame_serial));
    end
    return frame;
  endfunction

  function automatic bytes_t make_pause(input logic [15:0] quanta);
    bytes_t frame = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01,
                      8'h02, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77,
                      8'h88, 8'h08, 8'h00, 8'h01};
    frame.push_back(quanta[15:8]);
    frame.push_back(quanta[7:0]);
    while (frame.size() < 60)
      frame.push_back(8'h00);
    return frame;
  endfunction

  // ==========================================================================
  // Receive: stimulus and expectations
  // ==========================================================================
  Frame rx_expected[$];
  int   rx_ifg = 12;

  task automatic rx_idle(input int cycles);
    repeat (cycles) rx_symbols.push_back(IDLE_SYMBOL);
  endtask

  // cut_at >= 0 ends the frame after that many bytes, FCS included
  task automatic rx_send(input bytes_t frame, input bit bad_fcs = 1'b0,
                         input int error_at = -1, input int cut_at = -1);
    bytes_t wire_bytes = frame;
    logic [31:0] fcs = crc32(frame);
    if (bad_fcs)
      fcs ^= 32'h0000_0100;
    for (int k = 0; k < 4; k++)
      wire_bytes.push_back(fcs[8*k +: 8]);
    if (cut_at >= 0)
      while (wire_bytes.size() > cut_at)
        void'(wire_bytes.pop_back());

    repeat (7) rx_symbols.push_back({2'b00, 1'b1, 1'b0, 8'h55});
    rx_symbols.push_back({2'b00, 1'b1, 1'b0, 8'hD5});
    foreach (wire_bytes[i])
      rx_symbols.push_back({(i == wire_bytes.size() - 1), 1'b0, 1'b1, (i == error_at),
                            wire_bytes[i]});
    rx_idle(rx_ifg);
  endtask

  task automatic expect_rx(input bytes_t frame, input bit err = 1'b0,
                           input bit check_data = 1'b1, input bit droppable = 1'b0);
    Frame entry = new;
    entry.data       = frame;
    entry.err        = err;
    entry.check_data = check_data;
    entry.droppable  = droppable;
    rx_expected.push_back(entry);
  endtask

  // frames that may be missing and were never followed by a received one
  task automatic retire_droppable();
    while (rx_expected.size() != 0 && rx_expected[0].droppable) begin
      void'(rx_expected.pop_front());
      rx_dropped++;
    end
  endtask

  task automatic wait_rx_drained(input int limit_us = 2000);
    int waited = 0;
    while ((rx_symbols.size() != 0 || rx_expected.size() != 0) && waited < limit_us * 50) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (200) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Receive: sequencer side consumer and checker
  // ==========================================================================
  bit     rx_stall       = 1'b0;
  bit     rx_random      = 1'b0;
  bit     rx_forward     = 1'b0;
  bytes_t rx_assembly;
  bit     rx_in_frame    = 1'b0;
  int     rx_frames_seen = 0;
  int     rx_errors_seen = 0;
  int     rx_dropped     = 0;
  int     rx_flush_cuts  = 0;
  int     rx_mismatches  = 0;
  int     rx_flush_cycles = 0;

  // forwarded frames feed the transmit producer
  Frame        tx_jobs[$];
  Frame        tx_expected[$];
  int          rx_plant_byte = -1;
  logic [11:0] planted_handles[$];

  bit rx_unchecked = 1'b0;

  int rx_kept_checked = 0;
  int rx_kept_wrong   = 0;
  int tx_handle_next  = 1;

  task automatic rx_frame_done(input bit err, input logic [31:0] kept);
    Frame entry;
    bit   matched = 1'b0;
    if (err) rx_errors_seen++;
    else     rx_frames_seen++;
    if (rx_unchecked)
      return;
    while (rx_expected.size() != 0 && !matched) begin
      entry = rx_expected.pop_front();
      matched = (entry.err == err) &&
                (!entry.check_data ? (rx_assembly.size() <= entry.data.size())
                                   : (rx_assembly == entry.data));
      if (!matched && entry.droppable) begin
        rx_dropped++;
      end else if (!matched) begin
        rx_mismatches++;
        check(1'b0, $sformatf("rx frame mismatch: got %0d bytes err %0d, expected %0d bytes err %0d",
                              rx_assembly.size(), err, entry.data.size(), entry.err));
        matched = 1'b1;
      end
    end
    if (!matched)
      check(1'b0, $sformatf("unexpected rx frame of %0d bytes", rx_assembly.size()));
    if (!err) begin
      rx_kept_checked++;
      if (kept != crc32(rx_assembly)) begin
        rx_kept_wrong++;
        check(1'b0, $sformatf("kept FCS %08h of a %0d-byte frame, %08h on the wire", kept,
                              rx_assembly.size(), crc32(rx_assembly)));
      end
    end
    if (rx_forward && !err) begin
      Frame job = new;
      Frame out = new;
      job.data   = rx_assembly;
      job.kept   = kept;
      job.handle = 12'(tx_handle_next++);
      out.data   = rx_assembly;
      // a planted byte error between the two MACs
      if (rx_plant_byte >= 0) begin
        job.data[rx_plant_byte] ^= 8'h10;
        out.data     = job.data;
        out.inverted = 1'b1;
        planted_handles.push_back(job.handle);
        rx_plant_byte = -1;
      end
      tx_jobs.push_back(job);
      tx_expected.push_back(out);
    end
  endtask

  always @(posedge clk_core) begin
    rx_ready <= !rx_stall && (!rx_random || ($urandom_range(0, 3) != 0));
    if (rx_flush) begin
      rx_flush_cycles++;
      if (rx_in_frame)
        rx_flush_cuts++;
      rx_in_frame = 1'b0;
      rx_assembly.delete();
      check(!rx_valid, "rx_valid while rx_flush");
    end else if (rx_valid && rx_ready) begin
      frame_word_t word;
      word = frame_word_t'(rx_data);
      if (word.sof) begin
        if (rx_in_frame)
          check(1'b0, "sof inside a frame");
        rx_in_frame = 1'b1;
        rx_assembly.delete();
      end else if (!rx_in_frame) begin
        check(1'b0, "rx word outside a frame");
      end
      if (rx_in_frame) begin
        for (int k = 0; k < 8; k++)
          if (!word.eof || k <= word.nbytes_m1)
            rx_assembly.push_back(word.data[8*k +: 8]);
        if (word.eof) begin
          rx_in_frame = 1'b0;
          rx_frame_done(word.err, rx_data[103:72]);
        end
      end
      if (word.err && !word.eof)
        check(1'b0, "err on a word that is not eof");
    end
  end

  // ==========================================================================
  // Transmit: sequencer side producer
  // ==========================================================================
  bit   tx_slow       = 1'b0;
  int   tx_word_index = 0;
  Frame tx_current;
  realtime tx_last_eof_time = 0;

  function automatic logic [104:0] tx_word(input Frame job, input int index);
    frame_word_t word = '0;
    logic [32:0] side = '0;
    int words = (job.data.size() + 7) / 8;
    for (int k = 0; k < 8; k++)
      if (index * 8 + k < job.data.size())
        word.data[8*k +: 8] = job.data[index * 8 + k];
    word.sof = (index == 0);
    word.eof = (index == words - 1);
    word.nbytes_m1 = 3'(job.data.size() - 1 - index * 8);
    word.err = word.eof && job.err;
    if (word.eof)
      side = {job.store_error, job.kept};
    else if (word.sof)
      side = {21'd0, job.handle};
    return {side, 72'(word)};
  endfunction

  always @(posedge clk_core) begin
    if (tx_valid && tx_ready) begin
      if (tx_data[68] || tx_word_index + 1 == tx_current.cut_words) begin
        tx_last_eof_time = $realtime;
        tx_current = null;
        tx_word_index = 0;
      end else begin
        tx_word_index++;
      end
    end
    if (tx_current == null && tx_jobs.size() != 0) begin
      tx_current = tx_jobs.pop_front();
      tx_word_index = 0;
    end
    if (tx_current != null && (!tx_slow || $urandom_range(0, 7) == 0)) begin
      tx_valid <= 1'b1;
      tx_data  <= tx_word(tx_current, tx_word_index);
    end else begin
      tx_valid <= 1'b0;
    end
  end

  // The side field carries the FCS of the padded frame, as the RX MAC would
  // have kept it, unless a store error or a wrong kept value is asked for.
  task automatic send_tx(input bytes_t frame, input bit err = 1'b0, input bit droppable = 1'b0,
                         input bit store_error = 1'b0, input bit wrong_kept = 1'b0);
    Frame   job = new;
    bytes_t padded = frame;
    while (padded.size() < 60)
      padded.push_back(8'h00);
    job.data        = frame;
    job.err         = err;
    job.kept        = crc32(padded) ^ (wrong_kept ? 32'h0000_0400 : 32'h0);
    job.handle      = 12'(tx_handle_next++);
    job.store_error = store_error;
    tx_jobs.push_back(job);
    if (!err) begin
      Frame out = new;
      out.data      = frame;
      out.droppable = droppable;
      out.inverted  = wrong_kept && !store_error;
      tx_expected.push_back(out);
    end
    if (wrong_kept && !store_error && !err)
      planted_handles.push_back(job.handle);
  endtask

  // a frame that stops after `words` words and is never sent
  task automatic send_cut_tx(input bytes_t frame, input int words);
    Frame job = new;
    job.data      = frame;
    job.handle    = 12'(tx_handle_next++);
    job.cut_words = words;
    tx_jobs.push_back(job);
  endtask

  // ==========================================================================
  // Transmit: RGMII monitor
  // ==========================================================================
  typedef struct {
    realtime     start;
    realtime     finish;
    logic [15:0] quanta;
    logic [47:0] source;
  } pause_seen_t;

  pause_seen_t pause_log[$];
  bytes_t  tx_capture;
  bit      tx_in_frame   = 1'b0;
  bit      tx_error_byte = 1'b0;
  bit      tx_cut_allowed = 1'b0;
  logic [3:0] tx_low_nibble;
  logic    tx_enable_rise;
  int      tx_idle_run   = 100;
  int      tx_min_ifg    = 1000;
  int      tx_frames_out = 0;
  int      tx_cuts       = 0;
  int      tx_bad        = 0;
  realtime tx_frame_start;
  realtime tx_first_data_start = 0;
  int      tx_core_reset_starts = 0;

  int tx_inverted_out = 0;

  task automatic tx_frame_end();
    bytes_t body;
    logic [31:0] fcs;
    bit good;
    bit inverted = 1'b0;
    good = (tx_capture.size() >= 8 + 64) && !tx_error_byte;
    for (int i = 0; i < 7 && i < tx_capture.size(); i++)
      good &= (tx_capture[i] == 8'h55);
    good &= (tx_capture.size() > 7) && (tx_capture[7] == 8'hD5);
    if (good) begin
      for (int i = 8; i < tx_capture.size() - 4; i++)
        body.push_back(tx_capture[i]);
      for (int k = 0; k < 4; k++)
        fcs[8*k +: 8] = tx_capture[tx_capture.size() - 4 + k];
      inverted = (fcs == ~crc32(body));
      good     = (fcs == crc32(body)) || inverted;
    end
    if (!good) begin
      if (tx_cut_allowed) tx_cuts++;
      else begin
        tx_bad++;
        check(1'b0, $sformatf("bad frame on TX pins, %0d bytes, error byte %0d",
                              tx_capture.size(), tx_error_byte));
      end
      return;
    end
    if (body[0] == 8'h01 && body[1] == 8'h80 && body[2] == 8'hC2 && body[12] == 8'h88 &&
        body[13] == 8'h08) begin
      pause_seen_t seen;
      seen.start  = tx_frame_start;
      seen.finish = $realtime;
      seen.quanta = {body[16], body[17]};
      seen.source = {body[6], body[7], body[8], body[9], body[10], body[11]};
      pause_log.push_back(seen);
      check(body.size() == 60, "PAUSE frame is 60 bytes before the FCS");
      check(!inverted, "PAUSE frame sent with its FCS as computed");
      return;
    end
    tx_frames_out++;
    if (inverted)
      tx_inverted_out++;
    if (tx_first_data_start == 0)
      tx_first_data_start = tx_frame_start;
    begin
      Frame entry;
      bytes_t padded;
      bit matched = 1'b0;
      while (tx_expected.size() != 0 && !matched) begin
        entry = tx_expected.pop_front();
        padded = entry.data;
        while (padded.size() < 60)
          padded.push_back(8'h00);
        matched = (padded == body);
        if (matched && entry.inverted != inverted)
          check(1'b0, $sformatf("tx frame of %0d bytes with the FCS %s, expected %s", body.size(),
                                inverted ? "inverted" : "computed",
                                entry.inverted ? "inverted" : "computed"));
        if (!matched && !entry.droppable) begin
          check(1'b0, $sformatf("tx frame mismatch: got %0d bytes, expected %0d",
                                body.size(), padded.size()));
          matched = 1'b1;
        end
      end
      if (!matched)
        check(1'b0, "unexpected frame on TX pins");
    end
  endtask

  always @(posedge rgmii_txc) begin
    tx_low_nibble  = rgmii_txd;
    tx_enable_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    logic [7:0] value;
    logic       error_bit;
    value     = {rgmii_txd, tx_low_nibble};
    error_bit = rgmii_tx_ctl ^ tx_enable_rise;
    if (tx_enable_rise) begin
      if (!tx_in_frame) begin
        tx_in_frame    = 1'b1;
        tx_error_byte  = 1'b0;
        tx_frame_start = $realtime;
        tx_capture.delete();
        if (!rst_core_n)
          tx_core_reset_starts++;
        if (tx_idle_run < tx_min_ifg)
          tx_min_ifg = tx_idle_run;
      end
      tx_capture.push_back(value);
      if (error_bit)
        tx_error_byte = 1'b1;
      tx_idle_run = 0;
    end else begin
      if (tx_in_frame) begin
        tx_in_frame = 1'b0;
        tx_frame_end();
      end
      tx_idle_run++;
    end
  end

  // ==========================================================================
  // PHY management model
  // ==========================================================================
  logic [15:0] phy_registers [32];
  logic        phy_drive = 1'b0;
  logic        phy_value = 1'b1;
  int          mdio_ones = 0;
  int          mdio_slot = -1;
  logic [12:0] mdio_header;
  logic [15:0] mdio_shift;
  realtime     mdc_last_rise = 0;
  realtime     mdc_period = 0;

  assign phy_mdio = phy_drive ? phy_value : 1'bz;
  pullup (phy_mdio);

  always @(posedge phy_mdc) begin
    logic sampled;
    sampled = phy_mdio;
    if (mdc_last_rise != 0)
      mdc_period = $realtime - mdc_last_rise;
    mdc_last_rise = $realtime;
    if (mdio_slot < 0) begin
      if (sampled)
        mdio_ones++;
      else begin
        if (mdio_ones >= 32)
          mdio_slot = 32;
        mdio_ones = 0;
      end
    end else begin
      mdio_slot++;
      if (mdio_slot <= 45)
        mdio_header = {mdio_header[12:0], sampled};
      if (mdio_slot == 46 && mdio_header[11:10] == 2'b10) begin
        mdio_shift = phy_registers[mdio_header[4:0]];
        #20000 phy_drive = 1'b1;
        phy_value = 1'b0;
      end else if (mdio_slot >= 47 && mdio_slot <= 62 && mdio_header[11:10] == 2'b10) begin
        // The line is wrong from the rising MDC edge until the largest PHY
        // output delay of clause 22, 300 ns, so a sample outside the window
        // reads a flipped bit.
        phy_value = !mdio_shift[15];
        #300000 phy_value = mdio_shift[15];
        mdio_shift = {mdio_shift[14:0], 1'b0};
      end else if (mdio_slot >= 48 && mdio_header[11:10] == 2'b01) begin
        mdio_shift = {mdio_shift[14:0], sampled};
      end
      if (mdio_slot == 63) begin
        if (mdio_header[11:10] == 2'b01 && mdio_header[12] == 1'b1)
          phy_registers[mdio_header[4:0]] = mdio_shift;
        #20000 phy_drive = 1'b0;
        mdio_slot = -1;
      end
    end
  end

  // ==========================================================================
  // Register bus master
  // ==========================================================================
  int rb_max_cycles = 0;

  task automatic rb_access(input bit write, input logic [11:0] address,
                           input logic [31:0] value, output logic [31:0] result);
    int cycles = 0;
    do @(posedge rb_clk); while (!rb_enable);
    rb_valid <= 1'b1;
    rb_write <= write;
    rb_addr  <= address;
    rb_wdata <= value;
    do begin
      @(posedge rb_clk);
      if (rb_enable) cycles++;
    end while (!(rb_enable && rb_ack) && cycles < 64);
    result = rb_rdata;
    rb_valid <= 1'b0;
    if (cycles > rb_max_cycles)
      rb_max_cycles = cycles;
    // the fabric in front of the port adds its own cycles before its
    // 16-cycle time-out
    check(cycles < 13, $sformatf("register access 0x%03h answered in %0d bus cycles",
                                  address, cycles));
  endtask

  task automatic rb_write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    rb_access(1'b1, address, value, unused);
  endtask

  task automatic rb_read_register(input logic [11:0] address, output logic [31:0] value);
    rb_access(1'b0, address, 32'h0, value);
  endtask

  // ==========================================================================
  // Trace events
  // ==========================================================================
  logic [7:0] trace_codes[$];

  always @(posedge clk_core) begin
    if (trace.valid)
      trace_codes.push_back(trace.code);
  end

  function automatic int trace_count(input logic [7:0] code);
    int count = 0;
    foreach (trace_codes[i])
      if (trace_codes[i] == code)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Payload check on the core side
  // ==========================================================================
  logic [11:0] mismatch_log[$];

  always @(posedge clk_core)
    if (payload_mismatch_valid)
      mismatch_log.push_back(payload_mismatch_handle);

  function automatic int gray_value(input logic [10:0] gray);
    logic [10:0] value;
    value[10] = gray[10];
    for (int k = 9; k >= 0; k--)
      value[k] = value[k + 1] ^ gray[k];
    return int'(value);
  endfunction

  task automatic pulse_store_error();
    @(negedge clk_core);
    payload_store_error = 1'b1;
    @(negedge clk_core);
    payload_store_error = 1'b0;
  endtask

  // ==========================================================================
  // Helpers for the scenarios
  // ==========================================================================
  localparam logic [11:0] RX_FRAMES            = 12'h000;
  localparam logic [11:0] RX_FCS_ERRORS        = 12'h004;
  localparam logic [11:0] RX_LENGTH_ERRORS     = 12'h008;
  localparam logic [11:0] RX_OVERFLOW_DROPS    = 12'h00C;
  localparam logic [11:0] RX_PAUSE_FRAMES      = 12'h010;
  localparam logic [11:0] TX_FRAMES            = 12'h014;
  localparam logic [11:0] TX_PAUSE_FRAMES      = 12'h018;
  localparam logic [11:0] LINK_STATUS          = 12'h01C;
  localparam logic [11:0] MDIO_CTRL            = 12'h020;
  localparam logic [11:0] MDIO_DATA            = 12'h024;
  localparam logic [11:0] RX_ABORTS            = 12'h028;
  localparam logic [11:0] TX_ABORTS            = 12'h02C;
  localparam logic [11:0] TX_ERROR_DROPS       = 12'h030;
  localparam logic [11:0] RX_CLOCK_LOSSES      = 12'h034;
  localparam logic [11:0] MAC_ADDR_HI          = 12'h038;
  localparam logic [11:0] MAC_ADDR_LO          = 12'h03C;
  localparam logic [11:0] PHY_CTRL             = 12'h040;
  localparam logic [11:0] RX_DELAY             = 12'h044;
  localparam logic [11:0] PAYLOAD_CHECKS       = 12'h048;
  localparam logic [11:0] PAYLOAD_MISMATCHES   = 12'h04C;
  localparam logic [11:0] PAYLOAD_STORE_ERRORS = 12'h050;
  localparam int          RX_DELAY_RESET       = 39;

  // one quantum of 512 bit times, and the PAUSE refresh interval
  localparam realtime QUANTUM_TIME = 512_000.0;
  localparam realtime REFRESH_TIME = 2_097_120 * 8000.0;

  task automatic read_register(input logic [11:0] address, output int value);
    logic [31:0] result;
    rb_read_register(address, result);
    value = int'(result);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_time(input realtime span);
    #(span);
  endtask

  task automatic wait_tx_idle(input int limit_us = 2000);
    int waited = 0;
    while ((tx_jobs.size() != 0 || tx_current != null || tx_expected.size() != 0) &&
           waited < limit_us * 50) begin
      @(posedge clk_core);
      waited++;
    end
    wait_core(300);
  endtask

  task automatic wait_pauses(input int count, input int limit_us);
    int waited = 0;
    while (pause_log.size() < count && waited < limit_us * 50) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // ==========================================================================
  // Receive delay
  // ==========================================================================
  task automatic set_rx_delay(input int taps);
    logic [31:0] result;
    int          polls = 0;
    rb_write_register(RX_DELAY, 32'(taps));
    do begin
      rb_read_register(RX_DELAY, result);
      polls++;
    end while (result[31] && polls < 1000);
    check(result == 32'(taps), $sformatf("RX_DELAY settles at %0d taps, reads 0x%08h", taps, result));
  endtask

  function automatic bit delay_lines_at(input int taps);
    return u_io.g_rx[0].u_delay.taps == 7'(taps) && u_io.g_rx[1].u_delay.taps == 7'(taps) &&
           u_io.g_rx[2].u_delay.taps == 7'(taps) && u_io.g_rx[3].u_delay.taps == 7'(taps) &&
           u_io.g_rx[4].u_delay.taps == 7'(taps);
  endfunction

  // Window table of the RGMII receive budget (Specification, section 10.2):
  // the taps that receive every frame, and up to two nibble-shifted ranges
  // that start no frame at all; -1 where there are none
  task automatic eye_table(input string corner, input int step,
                           output int good_first, output int good_last,
                           output int shift_first[2], output int shift_last[2]);
    good_first  = -1;
    good_last   = -1;
    shift_first = '{-1, -1};
    shift_last  = '{-1, -1};
    if (corner == "late" && step == 25) begin
      good_first = 0;  good_last = 72;  shift_first[0] = 94;  shift_last[0] = 127;
    end else if (corner == "late" && step == 46) begin
      good_first = 0;  good_last = 57;  shift_first[0] = 69;  shift_last[0] = 127;
    end else if (corner == "nominal" && step == 25) begin
      good_first = 0;  good_last = 108;
    end else if (corner == "nominal" && step == 46) begin
      good_first = 2;  good_last = 76;  shift_first[0] = 89;  shift_last[0] = 127;
    end else if (corner == "early" && step == 25) begin
      good_first = 6;  good_last = 127;
    end else if (corner == "early" && step == 46) begin
      good_first = 21; good_last = 96;  shift_first[0] = 0;   shift_last[0] = 9;
      shift_first[1] = 108; shift_last[1] = 127;
    end
  endtask

  function automatic string tap_ranges(input bit marks[128]);
    string text = "";
    int    first = -1;
    for (int tap = 0; tap <= 128; tap++) begin
      if (tap < 128 && marks[tap]) begin
        if (first < 0) first = tap;
      end else if (first >= 0) begin
        text  = {text, (text == "") ? "" : ", ", $sformatf("%0d to %0d", first, tap - 1)};
        first = -1;
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // good frames and the three error counts
  task automatic read_receive_counts(output int counts[4]);
    read_register(RX_FRAMES, counts[0]);
    read_register(RX_FCS_ERRORS, counts[1]);
    read_register(RX_LENGTH_ERRORS, counts[2]);
    read_register(RX_ABORTS, counts[3]);
  endtask

  // Every tap is set in turn and a few frames are sent, as a host would sweep
  // the delay. A tap inside the window must receive them all without error,
  // a nibble-shifted tap must start none, and any other tap must lose or
  // corrupt at least one.
  localparam int EYE_FRAMES = 4;

  task automatic eye_sweep();
    int    step;
    int    good_first, good_last;
    int    shift_first[2];
    int    shift_last[2];
    int    counts_before[4];
    int    counts_after[4];
    int    good;
    int    bad;
    bit    good_taps[128];
    bit    quiet_taps[128];
    bit    in_window;
    bit    shifted;

    if (!$value$plusargs("delay_step_ps=%d", step))
      step = 25;
    eye_table(rx_corner, step, good_first, good_last, shift_first, shift_last);
    check(good_first >= 0, $sformatf("window table has a row for the %s corner at %0d ps", rx_corner, step));

    rx_unchecked = 1'b1;
    read_receive_counts(counts_before);
    for (int tap = 0; tap < 128; tap++) begin
      set_rx_delay(tap);
      for (int i = 0; i < EYE_FRAMES; i++)
        rx_send(make_frame(60 + 17 * i));
      wait (rx_symbols.size() == 0);
      wait_core(150);
      read_receive_counts(counts_after);
      good = counts_after[0] - counts_before[0];
      bad  = (counts_after[1] - counts_before[1]) + (counts_after[2] - counts_before[2]) + (counts_after[3] - counts_before[3]);
      good_taps[tap]  = (good == EYE_FRAMES && bad == 0);
      quiet_taps[tap] = (good == 0 && bad == 0);
      in_window  = (tap >= good_first && tap <= good_last);
      shifted = (tap >= shift_first[0] && tap <= shift_last[0]) ||
                (tap >= shift_first[1] && tap <= shift_last[1]);
      if (in_window)
        check(good_taps[tap], $sformatf("tap %0d inside the window: %0d good, %0d bad", tap, good, bad));
      else if (shifted)
        check(quiet_taps[tap], $sformatf("tap %0d nibble-shifted: %0d good, %0d bad", tap, good, bad));
      else
        check(!good_taps[tap], $sformatf("tap %0d outside the window: all %0d frames good", tap, good));
      counts_before = counts_after;
    end
    rx_unchecked = 1'b0;
    rx_assembly.delete();

    $display("eye %s corner, %0d ps a tap: every frame at taps %s, no frame at taps %s",
             rx_corner, step, tap_ranges(good_taps), tap_ranges(quiet_taps));
  endtask

  // frames at the delay now set, checked byte for byte
  task automatic receive_at_set_delay(input string where);
    bytes_t frame;
    for (int i = 0; i < 8; i++) begin
      frame = make_frame(60 + 101 * i);
      rx_send(frame);
      expect_rx(frame);
    end
    wait_rx_drained(200);
    check(rx_expected.size() == 0 && rx_mismatches == 0,
          $sformatf("frames at the set delay, %s: %0d missing, %0d mismatched",
                    where, rx_expected.size(), rx_mismatches));
    rx_expected.delete();
  endtask

  task automatic finish_run();
    $display("tx frames %0d, pauses %0d, rx frames %0d, rx errors %0d, cut %0d, slowest access %0d",
             tx_frames_out, pause_log.size(), rx_frames_seen, rx_errors_seen, rx_flush_cuts,
             rb_max_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "mac unit test failed");
    $finish;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  initial begin
    int          seed;
    int          old_count [string];
    int          new_count [string];
    int          value;
    int          count;
    int          received;
    int          pauses;
    logic [31:0] result;
    realtime     mark;
    longint      edges_at_start;
    bytes_t      frame;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int r = 0; r < 32; r++)
      phy_registers[r] = 16'h0;

    // ------------------------------------------------------------------------
    // CRC references
    // ------------------------------------------------------------------------
    begin
      bytes_t check_string = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      logic [31:0] crc = mac_pkg::CRC_INIT;
      foreach (check_string[i])
        crc = mac_pkg::crc32_byte(crc, check_string[i]);
      check(crc32(check_string) == 32'hCBF4_3926, "testbench CRC-32 of 123456789");
      check(~crc == 32'hCBF4_3926, "MAC CRC-32 of 123456789");
    end

    // ------------------------------------------------------------------------
    // Bring-up: clock alive after 1,024 edges, link from in-band status
    // ------------------------------------------------------------------------
    wait (por_n);
    edges_at_start = rx_edges;
    wait (rx_clock_alive);
    check(rx_edges - edges_at_start >= 128 && rx_edges - edges_at_start <= 150,
          $sformatf("rx_clock_alive after %0d rxc edges", rx_edges - edges_at_start));
    wait (port_up);
    wait_core(20);
    check(trace_count(EV_LINK_UP + PORT) == 1, "link-up trace event");
    check(!rx_flush, "rx_flush low after bring-up");
    rb_read_register(LINK_STATUS, result);
    check(result[3:0] == 4'b1011, $sformatf("LINK_STATUS after bring-up 0x%08h", result));
    check(pause_log.size() == 0, "no PAUSE while XON");

    // ------------------------------------------------------------------------
    // Receive delay: reset value, stepping, the eye at each tap
    // ------------------------------------------------------------------------
    rb_read_register(RX_DELAY, result);
    check(result == 32'(RX_DELAY_RESET), $sformatf("RX_DELAY after power-on 0x%08h", result));
    check(delay_lines_at(RX_DELAY_RESET), $sformatf("every RX delay line at %0d taps after power-on",
                                                    RX_DELAY_RESET));

    if ($test$plusargs("eye")) begin
      if ($value$plusargs("rx_delay=%d", value)) begin
        set_rx_delay(value);
        receive_at_set_delay($sformatf("%0d taps", value));
      end else begin
        receive_at_set_delay("reset value");
        eye_sweep();
        set_rx_delay(RX_DELAY_RESET);
        receive_at_set_delay("reset value after the sweep");
      end
      finish_run();
    end

    rb_write_register(RX_DELAY, 32'd35);
    rb_read_register(RX_DELAY, result);
    check(result == 32'h8000_0023, $sformatf("RX_DELAY busy while the line moves, 0x%08h", result));
    set_rx_delay(35);
    check(delay_lines_at(35), "every RX delay line stepped up to 35 taps");
    set_rx_delay(20);
    check(delay_lines_at(20), "every RX delay line stepped down to 20 taps");
    set_rx_delay(RX_DELAY_RESET);

    // ------------------------------------------------------------------------
    // Frame sizes 64 to 1,518 bytes, received and sent back
    // ------------------------------------------------------------------------
    rx_forward = 1'b1;
    count = 0;
    value = gray_value(rx_first_gray);
    old_count["first"] = value;
    for (int length = 60; length <= 1514; length += (length < 200 ? 1 : 13)) begin
      frame = make_frame(length);
      rx_send(frame);
      expect_rx(frame);
      count++;
    end
    for (int length = 1513; length <= 1514; length++) begin
      frame = make_frame(length);
      rx_send(frame);
      expect_rx(frame);
      count++;
    end
    frame = make_frame(1518, 1'b1);
    rx_send(frame);
    expect_rx(frame);
    count++;
    wait_rx_drained();
    wait_tx_idle();
    check(rx_expected.size() == 0, "every size received");
    check(rx_frames_seen == count, $sformatf("%0d of %0d frames received", rx_frames_seen, count));
    check(tx_expected.size() == 0 && tx_frames_out == count,
          $sformatf("%0d of %0d frames sent back", tx_frames_out, count));
    check(rx_mismatches == 0, "no receive mismatch");
    read_register(RX_FRAMES, value);
    check(value == count, $sformatf("RX_FRAMES %0d", value));
    read_register(TX_FRAMES, value);
    check(value == count, $sformatf("TX_FRAMES %0d", value));
    read_register(PAYLOAD_CHECKS, value);
    check(value == count, $sformatf("PAYLOAD_CHECKS %0d after %0d frames sent back", value, count));
    read_register(PAYLOAD_MISMATCHES, value);
    check(value == 0 && tx_inverted_out == 0, $sformatf("PAYLOAD_MISMATCHES %0d", value));
    check(rx_kept_checked == count && rx_kept_wrong == 0,
          $sformatf("kept FCS of %0d frames, %0d wrong", rx_kept_checked, rx_kept_wrong));
    check(gray_value(rx_first_gray) - old_count["first"] == count,
          $sformatf("RX first-word count stepped %0d for %0d frames",
                    gray_value(rx_first_gray) - old_count["first"], count));
    check(tx_min_ifg == 12, $sformatf("minimum transmit gap %0d bytes", tx_min_ifg));
    rx_forward = 1'b0;

    // ------------------------------------------------------------------------
    // Bad FCS, runts, giants, RX_ER and a truncated frame
    // ------------------------------------------------------------------------
    read_register(RX_FCS_ERRORS, old_count["fcs"]);
    read_register(RX_LENGTH_ERRORS, old_count["length"]);
    read_register(RX_ABORTS, old_count["abort"]);
    read_register(RX_FRAMES, old_count["frames"]);

    frame = make_frame(100);  rx_send(frame, 1'b1);         expect_rx(frame, 1'b1);
    frame = make_frame(56);   rx_send(frame);               expect_rx(frame, 1'b1);
    frame = make_frame(59);   rx_send(frame);               expect_rx(frame, 1'b1);
    frame = make_frame(10);   rx_send(frame);               expect_rx(frame, 1'b1);
    frame = make_frame(60);   rx_send(frame, 1'b0, -1, 3);
    frame = make_frame(1515); rx_send(frame);               expect_rx(frame, 1'b1);
    frame = make_frame(2000); rx_send(frame);               expect_rx(frame, 1'b1, 1'b0);
    frame = make_frame(1519, 1'b1); rx_send(frame);         expect_rx(frame, 1'b1);
    frame = make_frame(100);  rx_send(frame, 1'b0, 30);     expect_rx(frame, 1'b1);
    frame = make_frame(100);  rx_send(frame, 1'b0, -1, 50);
    frame = frame[0:45];      expect_rx(frame, 1'b1);
    frame = make_frame(64);   rx_send(frame);               expect_rx(frame);
    wait_rx_drained();
    check(rx_expected.size() == 0, "every error frame delivered with err");
    read_register(RX_FCS_ERRORS, new_count["fcs"]);
    read_register(RX_LENGTH_ERRORS, new_count["length"]);
    read_register(RX_ABORTS, new_count["abort"]);
    read_register(RX_FRAMES, new_count["frames"]);
    check(new_count["fcs"] - old_count["fcs"] == 3, $sformatf("RX_FCS_ERRORS +%0d", new_count["fcs"] - old_count["fcs"]));
    check(new_count["length"] - old_count["length"] == 8,
          $sformatf("RX_LENGTH_ERRORS +%0d", new_count["length"] - old_count["length"]));
    check(new_count["abort"] - old_count["abort"] == 1, $sformatf("RX_ABORTS +%0d", new_count["abort"] - old_count["abort"]));
    check(new_count["frames"] - old_count["frames"] == 1, "RX_FRAMES counts good frames only");

    // ------------------------------------------------------------------------
    // PAUSE received: consumed, counted, holds data but not our own PAUSE
    // ------------------------------------------------------------------------
    read_register(RX_PAUSE_FRAMES, old_count["pause"]);
    tx_first_data_start = 0;
    pauses = pause_log.size();
    rx_send(make_pause(16'h0100));
    wait (rx_symbols.size() == 0);
    mark = rx_mark_time;
    for (int i = 0; i < 3; i++)
      send_tx(make_frame(100));
    wait_time(20_000_000);
    rb_read_register(LINK_STATUS, result);
    check(result[4], "LINK_STATUS shows the transmitter held");
    check(tx_first_data_start == 0, "no data frame while held");
    tag_free_count = 10'd16;
    wait_pauses(pauses + 1, 20);
    check(pause_log.size() == pauses + 1 && pause_log[pauses].quanta == 16'hFFFF,
          "own PAUSE sent while held by the partner");
    check(tx_first_data_start == 0, "still no data frame after own PAUSE");
    tag_free_count = 10'd512;
    wait_tx_idle();
    check(tx_first_data_start - mark >= 256 * QUANTUM_TIME &&
          tx_first_data_start - mark <= 256 * QUANTUM_TIME + 2_000_000,
          $sformatf("data held %0.1f us for 256 quanta", (tx_first_data_start - mark) / 1e6));
    check(pause_log.size() == pauses + 2 && pause_log[pauses + 1].quanta == 16'h0000,
          "PAUSE 0 after XON");
    read_register(RX_PAUSE_FRAMES, new_count["pause"]);
    check(new_count["pause"] - old_count["pause"] == 1, "RX_PAUSE_FRAMES +1");
    check(rx_expected.size() == 0 && rx_mismatches == 0, "PAUSE never forwarded");

    // quanta 0 from the partner ends a hold early
    tx_first_data_start = 0;
    rx_send(make_pause(16'hFFFF));
    wait (rx_symbols.size() == 0);
    send_tx(make_frame(200));
    wait_time(30_000_000);
    check(tx_first_data_start == 0, "held by PAUSE 0xFFFF");
    rx_send(make_pause(16'h0000));
    wait (rx_symbols.size() == 0);
    mark = rx_mark_time;
    wait_tx_idle();
    check(tx_first_data_start != 0 && tx_first_data_start - mark < 2_000_000,
          "PAUSE 0 releases the hold");

    // a PAUSE with a bad FCS is dropped and not obeyed
    read_register(RX_FCS_ERRORS, old_count["fcs"]);
    tx_first_data_start = 0;
    rx_send(make_pause(16'hFFFF), 1'b1);
    wait (rx_symbols.size() == 0);
    send_tx(make_frame(80));
    wait_tx_idle(100);
    check(tx_first_data_start != 0, "PAUSE with bad FCS ignored");
    read_register(RX_FCS_ERRORS, new_count["fcs"]);
    check(new_count["fcs"] - old_count["fcs"] == 1, "bad PAUSE counted as FCS error");
    check(rx_mismatches == 0 && rx_expected.size() == 0, "bad PAUSE not forwarded");

    // ------------------------------------------------------------------------
    // XOFF from tags and buffers, with hysteresis
    // ------------------------------------------------------------------------
    pauses = pause_log.size();
    trace_codes.delete();
    tag_free_count = 10'd31;
    wait_pauses(pauses + 1, 20);
    check(pause_log.size() == pauses + 1 && pause_log[pauses].quanta == 16'hFFFF,
          "PAUSE 0xFFFF when tags < 32");
    rb_read_register(LINK_STATUS, result);
    check(result[2], "LINK_STATUS shows XOFF");
    tag_free_count = 10'd40;
    wait_time(50_000_000);
    check(pause_log.size() == pauses + 1, "tags 40 keep XOFF without a new PAUSE");
    tag_free_count = 10'd64;
    wait_pauses(pauses + 2, 20);
    check(pause_log.size() == pauses + 2 && pause_log[pauses + 1].quanta == 16'h0000,
          "PAUSE 0 when tags reach 64");
    buffers_free = 12'd31;
    wait_pauses(pauses + 3, 20);
    check(pause_log.size() == pauses + 3 && pause_log[pauses + 2].quanta == 16'hFFFF,
          "PAUSE 0xFFFF when buffers < 32");
    buffers_free = 12'd63;
    wait_time(20_000_000);
    check(pause_log.size() == pauses + 3, "buffers 63 keep XOFF");
    buffers_free = 12'd2048;
    wait_pauses(pauses + 4, 20);
    check(pause_log.size() == pauses + 4 && pause_log[pauses + 3].quanta == 16'h0000,
          "PAUSE 0 when buffers reach 64");
    check(trace_count(EV_XOFF + PORT) == 2 && trace_count(EV_XON + PORT) == 2,
          "XOFF and XON trace events");
    check(pause_log[pauses].source == 48'h0200_0000_0001 + PORT, "PAUSE source is the station address");

    // ------------------------------------------------------------------------
    // XOFF under load: stalled sequencer, overflow drops whole frames
    // ------------------------------------------------------------------------
    read_register(RX_OVERFLOW_DROPS, old_count["overflow"]);
    read_register(RX_FRAMES, old_count["frames"]);
    pauses = pause_log.size();
    rx_dropped = 0;
    received = rx_frames_seen;
    rx_stall = 1'b1;
    for (int i = 0; i < 24; i++) begin
      frame = make_frame(1514);
      rx_send(frame);
      expect_rx(frame, 1'b0, 1'b1, 1'b1);
    end
    wait (rx_symbols.size() == 0);
    wait_core(100);
    check(pause_log.size() >= pauses + 1 && pause_log[pauses].quanta == 16'hFFFF,
          "PAUSE 0xFFFF under load");
    read_register(RX_OVERFLOW_DROPS, new_count["overflow"]);
    check(new_count["overflow"] - old_count["overflow"] > 0,
          $sformatf("RX_OVERFLOW_DROPS +%0d", new_count["overflow"] - old_count["overflow"]));
    rx_stall = 1'b0;
    rx_random = 1'b1;
    wait (rx_symbols.size() == 0);
    wait_core(2000);
    retire_droppable();
    rx_random = 1'b0;
    wait_pauses(pauses + 2, 50);
    check(pause_log.size() == pauses + 2 && pause_log[pauses + 1].quanta == 16'h0000,
          "PAUSE 0 after the FIFO drains");
    check(rx_dropped == new_count["overflow"] - old_count["overflow"],
          $sformatf("missing frames %0d equal the overflow count", rx_dropped));
    check(rx_frames_seen - received + rx_dropped == 24, "every frame received or counted");
    check(rx_mismatches == 0, "no partial frame after overflow");

    // ------------------------------------------------------------------------
    // Receive clock lost in mid-frame, then back
    // ------------------------------------------------------------------------
    trace_codes.delete();
    read_register(RX_CLOCK_LOSSES, old_count["losses"]);
    read_register(RX_FRAMES, old_count["frames"]);
    frame = make_frame(1000);
    rx_send(frame);
    expect_rx(frame, 1'b0, 1'b1, 1'b1);
    wait_time(4_000_000);
    rx_clock_run = 1'b0;
    rx_symbols.delete();
    mark = $realtime;
    wait (!rx_clock_alive);
    check($realtime - mark < 450_000,
          $sformatf("clock loss seen after %0.0f ns", ($realtime - mark) / 1000));
    wait_time(3_000_000);
    check(!rx_clock_alive && !port_up && rx_flush, "clock loss seen by the core side");
    check(trace_count(EV_LINK_DOWN + PORT) == 1, "link-down trace event");
    read_register(RX_CLOCK_LOSSES, new_count["losses"]);
    check(new_count["losses"] - old_count["losses"] == 1, "RX_CLOCK_LOSSES +1");
    read_register(RX_FRAMES, new_count["frames"]);
    check(new_count["frames"] == old_count["frames"],
          "receive counter read with the clock stopped returns the last snapshot");
    read_register(RX_FRAMES, old_count["frames"]);
    edges_at_start = rx_edges;
    rx_clock_run = 1'b1;
    wait (rx_clock_alive);
    // the divider resumes where it stopped, so the first toggle may be early
    check(rx_edges - edges_at_start >= 121 && rx_edges - edges_at_start <= 150,
          $sformatf("alive again after %0d edges", rx_edges - edges_at_start));
    check(rx_flush, "rx_flush held while the RX domain is still in reset");
    wait (port_up);
    wait_core(20);
    check(trace_count(EV_LINK_UP + PORT) == 1, "link-up trace event after the clock returns");
    for (int i = 0; i < 5; i++) begin
      frame = make_frame(300 + i);
      rx_send(frame);
      expect_rx(frame);
    end
    wait_rx_drained();
    check(rx_expected.size() == 0 && rx_mismatches == 0, "traffic resumes after clock loss");
    read_register(RX_FRAMES, new_count["frames"]);
    check(new_count["frames"] - old_count["frames"] == 5, "receive counters kept over the RX reset");

    // ------------------------------------------------------------------------
    // Plus and minus 100 ppm between rxc and clk_sys at line rate
    // ------------------------------------------------------------------------
    for (int k = 0; k < 2; k++) begin
      rx_period = (k == 0) ? 8000.8 : 7999.2;
      rx_forward = 1'b1;
      tx_min_ifg = 1000;
      received = tx_frames_out;
      read_register(RX_OVERFLOW_DROPS, old_count["overflow"]);
      for (int i = 0; i < 150; i++) begin
        frame = make_frame((i % 3 == 0) ? 60 : $urandom_range(60, 1514));
        rx_send(frame);
        expect_rx(frame);
      end
      wait_rx_drained();
      wait_tx_idle();
      rx_forward = 1'b0;
      check(rx_expected.size() == 0 && rx_mismatches == 0,
            $sformatf("line rate received at period %0.1f ps", rx_period));
      check(tx_frames_out - received == 150 && tx_expected.size() == 0,
            $sformatf("line rate forwarded at period %0.1f ps", rx_period));
      check(tx_min_ifg == 12, $sformatf("transmit gap %0d bytes", tx_min_ifg));
      read_register(RX_OVERFLOW_DROPS, new_count["overflow"]);
      check(new_count["overflow"] == old_count["overflow"], "no overflow at line rate");
    end
    rx_period = 8000.0;

    // ------------------------------------------------------------------------
    // Transmit: padding, err frames dropped, store and forward
    // ------------------------------------------------------------------------
    read_register(TX_ERROR_DROPS, old_count["txdrop"]);
    read_register(TX_FRAMES, old_count["txframes"]);
    for (int length = 1; length < 60; length += 7)
      send_tx(make_frame(length));
    for (int length = 58; length <= 60; length++)
      send_tx(make_frame(length));
    send_tx(make_frame(300), 1'b1);
    send_tx(make_frame(61));
    send_tx(make_frame(8), 1'b1);
    send_tx(make_frame(9));
    wait_tx_idle();
    check(tx_expected.size() == 0 && tx_bad == 0, "short frames padded to 60 bytes");
    read_register(TX_ERROR_DROPS, new_count["txdrop"]);
    check(new_count["txdrop"] - old_count["txdrop"] == 2, "TX_ERROR_DROPS +2");
    read_register(TX_FRAMES, new_count["txframes"]);
    check(new_count["txframes"] - old_count["txframes"] == 14, "TX_FRAMES +14");

    // Two drops in one write: frame A ({sof}, {}) cut by the start of a
    // one-word frame {sof, eof, err}. Then A cut by a good frame and an
    // errored frame alone, two drops in two writes.
    read_register(TX_ERROR_DROPS, old_count["txdrop"]);
    read_register(TX_FRAMES, old_count["txframes"]);
    send_cut_tx(make_frame(100), 2);
    send_tx(make_frame(8), 1'b1);
    wait_tx_idle();
    read_register(TX_ERROR_DROPS, new_count["txdrop"]);
    check(new_count["txdrop"] - old_count["txdrop"] == 2,
          $sformatf("TX_ERROR_DROPS +%0d for a frame cut by an errored one-word frame",
                    new_count["txdrop"] - old_count["txdrop"]));

    read_register(TX_ERROR_DROPS, old_count["txdrop"]);
    send_cut_tx(make_frame(100), 2);
    send_tx(make_frame(70));
    send_tx(make_frame(8), 1'b1);
    wait_tx_idle();
    check(tx_expected.size() == 0 && tx_bad == 0, "good frame after a cut frame sent whole");
    read_register(TX_ERROR_DROPS, new_count["txdrop"]);
    check(new_count["txdrop"] - old_count["txdrop"] == 2,
          $sformatf("TX_ERROR_DROPS +%0d for a frame cut by a good frame and an errored frame",
                    new_count["txdrop"] - old_count["txdrop"]));
    read_register(TX_FRAMES, new_count["txframes"]);
    check(new_count["txframes"] - old_count["txframes"] == 1,
          $sformatf("TX_FRAMES +%0d over the cut frames", new_count["txframes"] -
                    old_count["txframes"]));

    // ------------------------------------------------------------------------
    // Payload check: a byte changed between the MACs, a wrong kept FCS, a
    // store parity error, an err frame
    // ------------------------------------------------------------------------
    read_register(PAYLOAD_CHECKS, old_count["checks"]);
    read_register(PAYLOAD_MISMATCHES, old_count["mismatches"]);
    read_register(TX_FRAMES, old_count["txframes"]);
    read_register(PAYLOAD_STORE_ERRORS, old_count["storeerrors"]);
    count = tx_inverted_out;
    mismatch_log.delete();
    planted_handles.delete();
    rx_forward    = 1'b1;
    rx_plant_byte = 40;
    for (int i = 0; i < 3; i++) begin
      frame = make_frame(200 + 50 * i);
      rx_send(frame);
      expect_rx(frame);
    end
    wait_rx_drained();
    rx_forward = 1'b0;
    send_tx(make_frame(30), 1'b0, 1'b0, 1'b0, 1'b1);
    send_tx(make_frame(90), 1'b0, 1'b0, 1'b1, 1'b1);
    send_tx(make_frame(95), 1'b0, 1'b0, 1'b1, 1'b0);
    send_tx(make_frame(100), 1'b1, 1'b0, 1'b0, 1'b1);
    wait_tx_idle();
    check(tx_expected.size() == 0 && tx_bad == 0, "payload frames leave whole");
    check(tx_inverted_out - count == 2, $sformatf("%0d frames with the FCS inverted, 2 expected",
                                                  tx_inverted_out - count));
    read_register(PAYLOAD_CHECKS, new_count["checks"]);
    read_register(PAYLOAD_MISMATCHES, new_count["mismatches"]);
    read_register(TX_FRAMES, new_count["txframes"]);
    check(new_count["txframes"] - old_count["txframes"] == 6, "TX_FRAMES +6");
    check(new_count["checks"] - old_count["checks"] == 4,
          $sformatf("PAYLOAD_CHECKS +%0d, the two store errors not compared", new_count["checks"] - old_count["checks"]));
    check(new_count["mismatches"] - old_count["mismatches"] == 2,
          $sformatf("PAYLOAD_MISMATCHES +%0d", new_count["mismatches"] - old_count["mismatches"]));
    wait_core(20);
    check(mismatch_log == planted_handles,
          $sformatf("%0d mismatch events on clk_core with their handles, %0d planted",
                    mismatch_log.size(), planted_handles.size()));
    for (int i = 0; i < 3; i++)
      pulse_store_error();
    read_register(PAYLOAD_STORE_ERRORS, new_count["storeerrors"]);
    check(new_count["storeerrors"] - old_count["storeerrors"] == 3,
          $sformatf("PAYLOAD_STORE_ERRORS +%0d", new_count["storeerrors"] - old_count["storeerrors"]));
    old_count["planted"] = planted_handles.size();

    tx_slow = 1'b1;
    tx_first_data_start = 0;
    send_tx(make_frame(1514));
    wait_tx_idle();
    tx_slow = 1'b0;
    check(tx_first_data_start > tx_last_eof_time, "transmission starts after the eof is written");

    // ------------------------------------------------------------------------
    // MDIO write and read
    // ------------------------------------------------------------------------
    rb_write_register(MDIO_DATA, 32'h0000_BEEF);
    rb_write_register(MDIO_CTRL, {21'h0, 1'b0, 5'd3, 5'd9});
    do rb_read_register(MDIO_CTRL, result); while (result[31]);
    check(phy_registers[9] == 16'hBEEF, "MDIO write reaches the PHY");
    check(mdc_period > 399_000 && mdc_period < 401_000,
          $sformatf("MDC period %0.1f ns", mdc_period / 1000));
    phy_registers[2] = 16'h1234;
    rb_write_register(MDIO_CTRL, {21'h0, 1'b1, 5'd3, 5'd2});
    do rb_read_register(MDIO_CTRL, result); while (result[31]);
    check(result[10:0] == {1'b1, 5'd3, 5'd2}, "MDIO_CTRL reads back");
    rb_read_register(MDIO_DATA, result);
    check(result == 32'h0000_1234, $sformatf("MDIO read returns 0x%04h", result[15:0]));

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    // station address: the high half alone is not taken by the transmitter
    rb_write_register(MAC_ADDR_HI, 32'h0000_0A0B);
    rb_read_register(MAC_ADDR_HI, result);
    check(result == 32'h0000_0A0B, "MAC_ADDR_HI reads back");
    pauses = pause_log.size();
    tag_free_count = 10'd0;
    wait_pauses(pauses + 1, 20);
    check(pause_log.size() == pauses + 1 && pause_log[pauses].source == 48'h0200_0000_0001 + PORT,
          "PAUSE keeps the committed address until MAC_ADDR_LO is written");
    tag_free_count = 10'd512;
    wait_pauses(pauses + 2, 20);

    // two commits in quick succession: the last one reaches the transmitter
    rb_write_register(MAC_ADDR_LO, 32'h1111_2222);
    rb_write_register(MAC_ADDR_LO, 32'h0C0D_0E0F);
    rb_read_register(MAC_ADDR_LO, result);
    check(result == 32'h0C0D_0E0F, "MAC_ADDR_LO reads back");
    rb_write_register(PHY_CTRL, 32'h1);
    wait_core(4);
    check(!phy_rst_n, "PHY_CTRL asserts the PHY reset");
    rb_write_register(PHY_CTRL, 32'h0);
    wait_core(4);
    check(phy_rst_n, "PHY_CTRL releases the PHY reset");
    rb_read_register(12'h100, result);
    check(result == 32'h0, "unmapped offset reads 0");

    // ------------------------------------------------------------------------
    // PAUSE refresh, link bounce and TX reset while XOFF holds
    // ------------------------------------------------------------------------
    pauses = pause_log.size();
    tag_free_count = 10'd0;
    wait_pauses(pauses + 1, 20);
    check(pause_log.size() == pauses + 1 && pause_log[pauses].source == 48'h0A0B_0C0D_0E0F,
          "PAUSE carries the new station address");
    wait_pauses(pauses + 2, 17_000);
    check(pause_log.size() == pauses + 2 && pause_log[pauses + 1].quanta == 16'hFFFF,
          "PAUSE refreshed while XOFF holds");
    if (pause_log.size() == pauses + 2)
      check(pause_log[pauses + 1].start - pause_log[pauses].start >= REFRESH_TIME &&
            pause_log[pauses + 1].start - pause_log[pauses].start <= REFRESH_TIME + 1_000_000,
            $sformatf("refresh interval %0.3f ms",
                      (pause_log[pauses + 1].start - pause_log[pauses].start) / 1e9));

    pauses = pause_log.size();
    inband_status = 4'b1100;
    wait (!port_up);
    wait_time(5_000_000);
    inband_status = 4'b1101;
    wait (port_up);
    mark = $realtime;
    wait_pauses(pauses + 1, 20);
    check(pause_log.size() == pauses + 1 && pause_log[pauses].quanta == 16'hFFFF &&
          pause_log[pauses].start - mark < 2_000_000, "PAUSE at link-up while XOFF holds");

    pauses = pause_log.size();
    tx_cut_allowed = 1'b1;
    sys_reset_request = 1'b1;
    wait_time(1_000_000);
    sys_reset_request = 1'b0;
    wait (rst_sys_n);
    mark = $realtime;
    wait_pauses(pauses + 1, 20);
    tx_cut_allowed = 1'b0;
    check(pause_log.size() == pauses + 1 && pause_log[pauses].quanta == 16'hFFFF &&
          pause_log[pauses].start - mark < 2_000_000, "PAUSE at the end of a TX reset");
    check(pause_log.size() == pauses + 1 && pause_log[pauses].source == 48'h0A0B_0C0D_0E0F,
          "TX reset keeps the station address");
    tag_free_count = 10'd512;
    wait_pauses(pauses + 2, 20);

    // ------------------------------------------------------------------------
    // Each domain reset alone in mid-traffic, then an access at once
    // ------------------------------------------------------------------------
    // RX domain
    read_register(RX_FRAMES, old_count["frames"]);
    rx_flush_cycles = 0;
    for (int i = 0; i < 6; i++) begin
      frame = make_frame(700);
      rx_send(frame);
      expect_rx(frame, 1'b0, 1'b1, 1'b1);
    end
    wait_time(8_000_000);
    rx_reset_request = 1'b1;
    wait_time(1_000_000);
    rx_reset_request = 1'b0;
    wait (rst_rx_n);
    frame = make_frame(90);
    rx_symbols.delete();
    rx_idle(rx_ifg);
    rx_send(frame);
    expect_rx(frame);
    wait_rx_drained();
    check(rx_flush_cycles > 0, "RX reset flushes the sequencer side");
    check(rx_mismatches == 0 && rx_expected.size() == 0, "RX reset alone: frames whole, traffic resumes");
    read_register(RX_FRAMES, new_count["frames"]);
    check(new_count["frames"] > old_count["frames"], "RX reset keeps the counters");

    // TX domain
    tx_cut_allowed = 1'b1;
    for (int i = 0; i < 6; i++)
      send_tx(make_frame(1000), 1'b0, 1'b1);
    wait_time(15_000_000);
    sys_reset_request = 1'b1;
    wait_core(10);
    check(!tx_ready, "tx_ready low while the TX domain is in reset");
    wait_time(500_000);
    sys_reset_request = 1'b0;
    wait (rst_sys_n);
    tx_cut_allowed = 1'b0;
    wait_tx_idle();
    for (int i = 0; i < 4; i++)
      send_tx(make_frame(200 + i));
    wait_tx_idle();
    check(tx_expected.size() == 0 && tx_bad == 0, "TX reset alone: traffic resumes");

    // core domain, with a transmit word in the first cycle after the reset
    for (int i = 0; i < 4; i++) begin
      frame = make_frame(400);
      rx_send(frame);
      expect_rx(frame, 1'b0, 1'b1, 1'b1);
    end
    tx_cut_allowed = 1'b1;
    for (int i = 0; i < 4; i++)
      send_tx(make_frame(600), 1'b0, 1'b1);
    read_register(TX_ABORTS, old_count["txabort"]);
    count = tx_cuts;
    wait_time(6_000_000);
    core_reset_request = 1'b1;
    wait_core(3);
    check(!rx_valid && !tx_ready, "core reset holds both FIFO ports");
    wait_core(40);
    send_tx(make_frame(120));
    core_reset_request = 1'b0;
    wait (rst_core_n);
    wait_rx_drained();
    wait_tx_idle();
    tx_cut_allowed = 1'b0;
    frame = make_frame(128);
    rx_send(frame);
    expect_rx(frame);
    send_tx(make_frame(130));
    wait_rx_drained();
    wait_tx_idle();
    read_register(TX_ABORTS, new_count["txabort"]);
    check(tx_cuts == count + 1 && new_count["txabort"] - old_count["txabort"] == 1,
          "frame cut by the core reset leaves with TX_ER and counts in TX_ABORTS");
    check(rx_mismatches == 0 && rx_expected.size() == 0, "core reset alone: receive resumes");
    check(tx_expected.size() == 0 && tx_bad == 0, "core reset alone: transmit resumes");

    // A frame held at the TX MAC by the partner's PAUSE when the core warning
    // comes. The hold ends inside the reset, after the TX FIFO flush.
    tx_cut_allowed = 1'b1;
    count = tx_core_reset_starts;
    rx_send(make_pause(16'hFFFF));
    wait (rx_symbols.size() == 0);
    value = tx_frames_out;
    send_tx(make_frame(300), 1'b0, 1'b1);
    wait_time(5_000_000);
    check(tx_frames_out == value, "frame held at the TX MAC by PAUSE 0xFFFF");
    core_warning = 1'b1;
    wait_core(3);
    #1000;
    core_reset_request = 1'b1;
    wait_core(20);
    rx_send(make_pause(16'h0000));
    wait (rx_symbols.size() == 0);
    wait_time(2_000_000);
    core_reset_request = 1'b0;
    core_warning       = 1'b0;
    wait (rst_core_n);
    send_tx(make_frame(140));
    wait_tx_idle();
    tx_cut_allowed = 1'b0;
    check(tx_core_reset_starts == count, $sformatf("%0d frames started on the TX pins during the core reset",
                                                   tx_core_reset_starts - count));
    check(tx_expected.size() == 0 && tx_bad == 0, "transmit resumes after the held frame is dropped");

    // register bus, with a read in the first bus cycle after the reset
    set_rx_delay(26);
    rb_reset_request = 1'b1;
    wait_core(20);
    rb_reset_request = 1'b0;
    @(posedge rst_rb_n);
    rb_valid <= 1'b1;
    rb_write <= 1'b0;
    rb_addr  <= MAC_ADDR_LO;
    count = 0;
    do begin
      @(posedge rb_clk);
      if (rb_enable) count++;
    end while (!(rb_enable && rb_ack) && count < 64);
    rb_valid <= 1'b0;
    check(rb_rdata == 32'h0C0D_0E0F && count < 4,
          "register read in the first bus cycle after a bus reset");
    read_register(RX_FRAMES, value);
    check(value >= new_count["frames"], "counters readable after a bus reset");
    rb_read_register(RX_DELAY, result);
    check(result == 32'd26 && delay_lines_at(26), "RX_DELAY and the delay lines kept over a bus reset");
    set_rx_delay(RX_DELAY_RESET);

    // ------------------------------------------------------------------------
    // End
    // ------------------------------------------------------------------------
    check(tx_bad == 0, "no corrupt frame on the TX pins");
    check(rx_mismatches == 0, "no receive mismatch overall");

    // every data frame sent but the two with a store error was compared, and
    // no PAUSE frame was
    read_register(TX_FRAMES, new_count["txframes"]);
    read_register(TX_PAUSE_FRAMES, new_count["pauses"]);
    read_register(PAYLOAD_CHECKS, new_count["checks"]);
    read_register(PAYLOAD_MISMATCHES, new_count["mismatches"]);
    check(new_count["checks"] + 2 == new_count["txframes"] && new_count["pauses"] > 0,
          $sformatf("PAYLOAD_CHECKS %0d, TX_FRAMES %0d, TX_PAUSE_FRAMES %0d", new_count["checks"],
                    new_count["txframes"], new_count["pauses"]));
    check(new_count["mismatches"] == old_count["planted"] && mismatch_log.size() == old_count["planted"],
          $sformatf("PAYLOAD_MISMATCHES %0d and %0d events over the run, %0d planted",
                    new_count["mismatches"], mismatch_log.size(), old_count["planted"]));
    finish_run();
  end

  // a stuck run fails rather than hangs
  initial begin
    #(200_000_000_000.0);
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit");
  end

endmodule
