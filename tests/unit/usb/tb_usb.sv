// ============================================================================
// tb_usb.sv
// USB bridge, register bus, resets and trace offload testbench
// ============================================================================

`timescale 1ns/1ps

module tb_usb;
  import sfc_pkg::*;

  localparam int NUM_SOURCES = 11;

  // register addresses
  localparam logic [15:0] G_ID         = 16'h0000;
  localparam logic [15:0] G_STATUS     = 16'h0004;
  localparam logic [15:0] G_RESET_REQ  = 16'h0008;
  localparam logic [15:0] G_SCRATCH    = 16'h000C;
  localparam logic [15:0] G_BAD_OPCODE = 16'h0010;
  localparam logic [15:0] G_TIMEOUTS   = 16'h0014;
  localparam logic [15:0] T_CTRL       = 16'h9000;
  localparam logic [15:0] T_STATUS     = 16'h9004;
  localparam logic [15:0] T_PRE        = 16'h9008;
  localparam logic [15:0] T_POST       = 16'h900C;
  localparam logic [15:0] T_VALUE2     = 16'h9018;
  localparam logic [15:0] T_MASK0      = 16'h901C;
  localparam logic [15:0] T_MASK1      = 16'h9020;
  localparam logic [15:0] T_MASK2      = 16'h9024;
  localparam logic [15:0] T_INDEX      = 16'h9028;
  localparam logic [15:0] T_DATA0      = 16'h902C;
  localparam logic [15:0] T_DATA1      = 16'h9030;
  localparam logic [15:0] T_DATA2      = 16'h9034;
  localparam logic [15:0] T_ENABLE     = 16'h903C;
  localparam logic [15:0] T_TRIG_INDEX = 16'h9040;

  localparam logic [5:0] REQ_CORE = 6'h01;
  localparam logic [5:0] REQ_RB   = 6'h02;
  localparam logic [5:0] REQ_SYS  = 6'h04;
  localparam logic [5:0] REQ_RX0  = 6'h08;
  localparam logic [5:0] REQ_RX1  = 6'h10;
  localparam logic [5:0] REQ_USB  = 6'h20;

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
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic       clk_core = 1'b0;
  logic       clk_sys  = 1'b0;
  logic       usb_clk  = 1'b0;
  logic [1:0] rx_clk   = 2'b00;
  bit         usb_run  = 1'b1;
  bit   [1:0] rx_run   = 2'b11;

  always #10 clk_core = ~clk_core;
  always #4  clk_sys  = ~clk_sys;

  always begin
    #8.333;
    if (usb_run)
      usb_clk = ~usb_clk;
  end

  always begin
    #4.0004;
    if (rx_run[0])
      rx_clk[0] = ~rx_clk[0];
  end

  always begin
    #3.9996;
    if (rx_run[1])
      rx_clk[1] = ~rx_clk[1];
  end

  longint core_cycle = 0;
  longint usb_cycle  = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge usb_clk)  usb_cycle  <= usb_cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic       pll_lock  = 1'b0;
  logic       rst_btn_n = 1'b0;
  logic [1:0] rx_alive  = 2'b00;
  logic       rb_clk;
  logic       rb_enable;
  logic       rb_phase;
  logic [5:0] reset_req;
  logic       por_n;
  logic       por_usb_n;
  logic       rst_core_n;
  logic       rst_rb_n;
  logic       rst_sys_n;
  logic [1:0] rst_rx_n;
  logic       rst_usb_n;
  logic [1:0] rx_flush;
  logic       usb_alive;
  logic       usb_quiesce;
  logic [5:0] in_reset;

  always @(posedge clk_core)
    rx_alive <= rx_run;

  cell_clock_div2 u_div (
    .clk        (clk_core),
    .rst_n      (por_n),
    .div_clk    (rb_clk),
    .div_enable (rb_enable),
    .div_phase  (rb_phase)
  );

  sfc_reset u_reset (
    .pll_lock   (pll_lock),
    .rst_btn_n  (rst_btn_n),
    .clk_core   (clk_core),
    .rb_clk     (rb_clk),
    .rb_enable  (rb_enable),
    .rb_phase   (rb_phase),
    .clk_sys    (clk_sys),
    .usb_clk    (usb_clk),
    .rx_clk     (rx_clk),
    .rx_alive   (rx_alive),
    .reset_req  (reset_req),
    .por_n      (por_n),
    .por_usb_n  (por_usb_n),
    .rst_core_n (rst_core_n),
    .rst_rb_n   (rst_rb_n),
    .rst_sys_n  (rst_sys_n),
    .rst_rx_n   (rst_rx_n),
    .rst_usb_n  (rst_usb_n),
    .rx_flush   (rx_flush),
    .usb_alive  (usb_alive),
    .usb_quiesce (usb_quiesce),
    .in_reset   (in_reset)
  );

  // USB pins
  logic [7:0] ft_data;
  logic       ft_drive;
  wire  [7:0] usb_d;
  logic [7:0] d_out;
  logic       d_oe;
  logic [7:0] tristate;
  logic       rxf_n;
  logic       txe_n;
  logic       rd_n;
  logic       wr_n;
  logic       oe_n;
  logic       siwu_n;
  logic       ft_checks = 1'b0;

  assign usb_d = ft_drive ? ft_data : 8'hzz;

  // Each data line has its own output-enable register in the pin cell, so
  // the lines are watched for ever disagreeing on direction.
  for (genvar i = 0; i < 8; i++) begin : g_line
    assign tristate[i] = u_io.g_data[i].tristate;
    assign d_out[i]    = u_io.g_data[i].out_bit;
  end
  assign d_oe = !tristate[0];

  always @(posedge usb_clk)
    if (tristate != {8{tristate[0]}}) check(1'b0, "USB data lines disagree on direction");

  ft245_model u_ft (
    .usb_clk       (usb_clk),
    .enable_checks (ft_checks),
    .ft_data       (ft_data),
    .ft_drive      (ft_drive),
    .fpga_data     (d_out),
    .fpga_drive    (d_oe),
    .rxf_n         (rxf_n),
    .txe_n         (txe_n),
    .rd_n          (rd_n),
    .wr_n          (wr_n),
    .oe_n          (oe_n)
  );

  // register bus
  logic              rbm_valid;
  logic              rbm_write;
  logic [15:0]       rbm_addr;
  logic [31:0]       rbm_wdata;
  logic              rbm_ack;
  logic [31:0]       rbm_rdata;
  logic [31:0]       bad_opcode_count;
  logic [15:0]       tgt_valid;
  logic              tgt_write;
  logic [11:0]       tgt_addr;
  logic [31:0]       tgt_wdata;
  logic [15:0]       tgt_ack;
  logic [15:0][31:0] tgt_rdata;
  logic              rb_ext_valid;
  logic              rb_ext_write;
  logic [15:0]       rb_ext_addr;
  logic [31:0]       rb_ext_wdata;
  logic              rb_ext_ack;
  logic [31:0]       rb_ext_rdata;
  logic [31:0]       timeout_count;

  // trace stream
  logic              tr_valid;
  logic              tr_ready;
  logic [71:0]       tr_data;
  trace_event_t [NUM_SOURCES-1:0] events = '0;

  logic [7:0] pin_d;
  logic       pin_rxf_n;
  logic       pin_txe_n;
  logic [7:0] next_d;
  logic       next_d_oe;
  logic       next_rd_n;
  logic       next_wr_n;
  logic       next_oe_n;

  usb_io u_io (
    .usb_clk    (usb_clk),
    .pin_d      (pin_d),
    .pin_rxf_n  (pin_rxf_n),
    .pin_txe_n  (pin_txe_n),
    .next_d     (next_d),
    .next_d_oe  (next_d_oe),
    .next_rd_n  (next_rd_n),
    .next_wr_n  (next_wr_n),
    .next_oe_n  (next_oe_n),
    .usb_d      (usb_d),
    .usb_rxf_n  (rxf_n),
    .usb_txe_n  (txe_n),
    .usb_rd_n   (rd_n),
    .usb_wr_n   (wr_n),
    .usb_oe_n   (oe_n),
    .usb_siwu_n (siwu_n)
  );

  usb_bridge u_bridge (
    .usb_clk          (usb_clk),
    .rst_usb_n        (rst_usb_n),
    .por_usb_n        (por_usb_n),
    .quiesce          (usb_quiesce),
    .pin_d            (pin_d),
    .pin_rxf_n        (pin_rxf_n),
    .pin_txe_n        (pin_txe_n),
    .next_d           (next_d),
    .next_d_oe        (next_d_oe),
    .next_rd_n        (next_rd_n),
    .next_wr_n        (next_wr_n),
    .next_oe_n        (next_oe_n),
    .clk_core         (clk_core),
    .por_n            (por_n),
    .rb_phase         (rb_phase),
    .rst_rb_n         (rst_rb_n),
    .rbm_valid        (rbm_valid),
    .rbm_write        (rbm_write),
    .rbm_addr         (rbm_addr),
    .rbm_wdata        (rbm_wdata),
    .rbm_ack          (rbm_ack),
    .rbm_rdata        (rbm_rdata),
    .bad_opcode_count (bad_opcode_count),
    .rst_core_n       (rst_core_n),
    .tr_valid         (tr_valid),
    .tr_ready         (tr_ready),
    .tr_data          (tr_data)
  );

  sfc_regbus u_fabric (
    .rb_clk        (rb_clk),
    .rb_enable     (rb_enable),
    .rst_rb_n      (rst_rb_n),
    .rbm_valid     (rbm_valid),
    .rbm_write     (rbm_write),
    .rbm_addr      (rbm_addr),
    .rbm_wdata     (rbm_wdata),
    .rbm_ack       (rbm_ack),
    .rbm_rdata     (rbm_rdata),
    .tgt_valid     (tgt_valid),
    .tgt_write     (tgt_write),
    .tgt_addr      (tgt_addr),
    .tgt_wdata     (tgt_wdata),
    .tgt_ack       (tgt_ack),
    .tgt_rdata     (tgt_rdata),
    .rb_ext_valid  (rb_ext_valid),
    .rb_ext_write  (rb_ext_write),
    .rb_ext_addr   (rb_ext_addr),
    .rb_ext_wdata  (rb_ext_wdata),
    .rb_ext_ack    (rb_ext_ack),
    .rb_ext_rdata  (rb_ext_rdata),
    .timeout_count (timeout_count)
  );

  logic core_ready;
  always @(posedge clk_core)
    core_ready <= rst_core_n;

  // Window 0 is the global block; windows 1 to 3 have no target here.
  sfc_global u_global (
    .rb_clk         (rb_clk),
    .rb_enable      (rb_enable),
    .rst_rb_n       (rst_rb_n),
    .por_n          (por_n),
    .rb_valid       (rb_ext_valid && (rb_ext_addr[15:12] == 4'h0)),
    .rb_write       (rb_ext_write),
    .rb_addr        (rb_ext_addr[11:0]),
    .rb_wdata       (rb_ext_wdata),
    .rb_ack         (rb_ext_ack),
    .rb_rdata       (rb_ext_rdata),
    .core_ready     (core_ready),
    .pll_lock       (pll_lock),
    .in_reset       (in_reset),
    .usb_bad_opcode (bad_opcode_count),
    .rb_timeouts    (timeout_count),
    .reset_req      (reset_req)
  );

  sfc_trace #(.NUM_SOURCES(NUM_SOURCES)) u_trace (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .por_n    (por_n),
    .rb_phase (rb_phase),
    .rb_valid (tgt_valid[9]),
    .rb_write (tgt_write),
    .rb_addr  (tgt_addr),
    .rb_wdata (tgt_wdata),
    .rb_ack   (tgt_ack[9]),
    .rb_rdata (tgt_rdata[9]),
    .events   (events),
    .tr_valid (tr_valid),
    .tr_ready (tr_ready),
    .tr_data  (tr_data)
  );

  // --------------------------------------------------------------------------
  // Slow target in window 4
  // --------------------------------------------------------------------------
  logic        slow_rd;
  logic        slow_wr;
  logic [11:0] slow_addr;
  logic [31:0] slow_wdata;
  logic        slow_done  = 1'b0;
  logic [31:0] slow_rdata = '0;
  int          slow_latency  = 2;
  int          slow_timer    = -1;
  int          slow_accesses = 0;
  bit          slow_stalled  = 1'b0;
  logic [11:0] slow_addr_q;

  rb_target u_slow (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .rb_phase  (rb_phase),
    .rb_valid  (tgt_valid[4]),
    .rb_write  (tgt_write),
    .rb_addr   (tgt_addr),
    .rb_wdata  (tgt_wdata),
    .rb_ack    (tgt_ack[4]),
    .rb_rdata  (tgt_rdata[4]),
    .csr_rd    (slow_rd),
    .csr_wr    (slow_wr),
    .csr_addr  (slow_addr),
    .csr_wdata (slow_wdata),
    .csr_done  (slow_done),
    .csr_rdata (slow_rdata)
  );

  always @(posedge clk_core) begin
    slow_done <= 1'b0;
    if (slow_rd || slow_wr) begin
      slow_accesses++;
      slow_addr_q = slow_addr;
      slow_timer  = slow_latency;
    end else if (slow_timer > 0 && !slow_stalled) begin
      slow_timer--;
    end
    if (slow_timer == 0) begin
      slow_done  <= 1'b1;
      slow_rdata <= 32'hC0DE_0000 | 32'(slow_addr_q);
      slow_timer  = -1;
    end
  end

  for (genvar window = 0; window < 16; window++) begin : g_unused
    if (window != 4 && window != 9) begin : g_tie
      assign tgt_ack[window]   = 1'b0;
      assign tgt_rdata[window] = '0;
    end
  end

  // ==========================================================================
  // Host side
  // ==========================================================================
  typedef struct {
    byte unsigned head;
    logic [15:0]  addr;
    logic [31:0]  data;
    bit           check_data;
  } expect_t;

  expect_t     expected[$];
  logic [71:0] trace_words[$];
  longint      responses      = 0;
  logic [31:0] last_read      = '0;
  longint      signature      = 0;
  int          frames_after_response = 0;
  bit          response_between_trace = 0;
  bit          trace_since_response   = 0;

  task automatic host_bytes(input byte unsigned data[]);
    foreach (data[i])
      u_ft.to_fpga.push_back(data[i]);
  endtask

  task automatic post_write(input logic [15:0] addr, input logic [31:0] data);
    expected.push_back('{head: 8'h81, addr: addr, data: '0, check_data: 1'b0});
    host_bytes('{8'h01, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0]});
  endtask

  task automatic post_read(input logic [15:0] addr, input logic [31:0] data, input bit check_data);
    expected.push_back('{head: 8'h82, addr: addr, data: data, check_data: check_data});
    host_bytes('{8'h02, addr[15:8], addr[7:0]});
  endtask

  // Frames are taken whole from the bytes the device has written.
  always @(posedge usb_clk) begin
    forever begin
      automatic int need;
      automatic byte unsigned head;
      if (u_ft.from_fpga.size() == 0)
        break;
      head = u_ft.from_fpga[0];
      need = (head == 8'h81) ? 3 : (head == 8'h82) ? 7 : (head == 8'h90) ? 10 : 1;
      if (u_ft.from_fpga.size() < need)
        break;
      if (need == 1) begin
        check(1'b0, $sformatf("frame header 0x%02x not known", head));
        void'(u_ft.from_fpga.pop_front());
        void'(u_ft.from_fpga_cycle.pop_front());
        continue;
      end
      begin
        automatic byte unsigned frame[10];
        for (int i = 0; i < need; i++) begin
          frame[i]  = u_ft.from_fpga.pop_front();
          signature = signature * 131 + frame[i] + u_ft.from_fpga_cycle.pop_front();
        end
        if (head == 8'h90) begin
          automatic logic [71:0] word = '0;
          for (int i = 1; i < 10; i++)
            word = {word[63:0], frame[i]};
          trace_words.push_back(word);
          trace_since_response = 1'b1;
        end else begin
          automatic expect_t want;
          automatic logic [15:0] addr = {frame[1], frame[2]};
          automatic logic [31:0] data = {frame[3], frame[4], frame[5], frame[6]};
          if (trace_since_response)
            response_between_trace = 1'b1;
          trace_since_response = 1'b0;
          responses++;
          if (expected.size() == 0) begin
            check(1'b0, $sformatf("unexpected response 0x%02x", head));
          end else begin
            want = expected.pop_front();
            check(head == want.head && addr == want.addr,
                  $sformatf("response 0x%02x at 0x%04x, expected 0x%02x at 0x%04x",
                            head, addr, want.head, want.addr));
            if (head == 8'h82) begin
              last_read = data;
              if (want.check_data)
                check(data == want.data,
                      $sformatf("read 0x%04x returned 0x%08x, expected 0x%08x",
                                addr, data, want.data));
            end
          end
        end
      end
    end
  end

  task automatic wait_idle(input string what);
    automatic longint start = usb_cycle;
    while (expected.size() != 0 && (usb_cycle - start) < 20000)
      @(posedge usb_clk);
    check(expected.size() == 0, $sformatf("%s: %0d responses missing", what, expected.size()));
    expected.delete();
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    post_write(addr, data);
    wait_idle($sformatf("write 0x%04x", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    post_read(addr, '0, 1'b0);
    wait_idle($sformatf("read 0x%04x", addr));
    data = last_read;
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] data);
    post_read(addr, data, 1'b1);
    wait_idle($sformatf("read 0x%04x", addr));
  endtask

  // Drop whatever the device sent before its own reset, as a host does.
  task automatic host_purge();
    u_ft.from_fpga.delete();
    u_ft.from_fpga_cycle.delete();
    u_ft.to_fpga.delete();
    expected.delete();
  endtask

  // ==========================================================================
  // Trace events
  // ==========================================================================
  typedef struct packed {
    logic [3:0]  unit;
    logic [7:0]  code;
    logic [11:0] flow;
    logic [8:0]  tag;
  } sent_t;

  sent_t        sent[logic [15:0]];
  logic [15:0]  next_seq      = 16'h0001;
  int           event_gap     = 0;
  bit           generating    = 1'b0;
  int           gap_left      = 0;
  trace_event_t inject        = '0;
  int           inject_source = 0;

  always @(posedge clk_core) begin
    automatic trace_event_t [NUM_SOURCES-1:0] next_events = '0;
    if (generating) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        automatic int source = $urandom_range(NUM_SOURCES - 1);
        automatic trace_event_t one;
        one.valid = 1'b1;
        one.code  = 8'($urandom_range(8'h10, 8'h41));
        one.flow  = 12'($urandom);
        one.tag   = 9'($urandom);
        one.seq   = next_seq;
        next_events[source] = one;
        sent[next_seq] = '{unit: 4'(source), code: one.code, flow: one.flow, tag: one.tag};
        next_seq++;
        gap_left = event_gap;
      end
    end
    if (inject.valid) begin
      next_events[inject_source] = inject;
      inject.valid = 1'b0;
    end
    events <= next_events;
  end

  // Trace words must match sent events, in order. Strict mode also forbids
  // gaps, which only a reset may make.
  logic [15:0] trace_expect_seq = 16'h0001;
  bit          trace_strict     = 1'b1;
  int          trace_checked    = 0;

  task automatic check_trace_words();
    while (trace_words.size() != 0) begin
      automatic trace_word_t word = trace_word_t'(trace_words.pop_front());
      automatic bit known = sent.exists(word.seq);
      check(known, $sformatf("trace word with seq 0x%04x never sent", word.seq));
      if (known) begin
        automatic sent_t one = sent[word.seq];
        check(word.unit == one.unit && word.code == one.code &&
              word.flow == one.flow && word.tag == one.tag,
              $sformatf("trace word seq 0x%04x fields differ", word.seq));
      end
      if (trace_strict)
        check(word.seq == trace_expect_seq,
              $sformatf("trace seq 0x%04x, expected 0x%04x", word.seq, trace_expect_seq));
      else
        check(word.seq >= trace_expect_seq,
              $sformatf("trace seq 0x%04x went back from 0x%04x", word.seq, trace_expect_seq));
      trace_expect_seq = word.seq + 1'b1;
      trace_checked++;
    end
  endtask

  // ==========================================================================
  // Reset monitors
  // ==========================================================================
  // A domain reset alone must change at an edge of its own clock and last at
  // least 16 of its cycles. Power-on and a stopped clock are exempt.
  realtime last_sys_edge  = 0;
  realtime last_rb_edge   = 0;
  realtime last_core_edge = 0;
  realtime last_usb_edge  = 0;
  realtime last_rx_edge[2] = '{0, 0};
  bit      async_allowed   = 1'b1;
  int      sys_low_cycles  = 0;
  int      rx_low_edges[2] = '{0, 0};
  int      usb_low_edges   = 0;
  int      rb_low_cycles   = 0;
  int      core_low_cycles = 0;

  always @(posedge clk_sys)   last_sys_edge  = $realtime;
  always @(posedge rb_clk)    last_rb_edge   = $realtime;
  always @(posedge clk_core)  last_core_edge = $realtime;
  always @(posedge usb_clk)   last_usb_edge  = $realtime;
  always @(posedge rx_clk[0]) last_rx_edge[0] = $realtime;
  always @(posedge rx_clk[1]) last_rx_edge[1] = $realtime;

  always @(rst_sys_n)
    if (!async_allowed)
      if ($realtime != last_sys_edge) check(1'b0, "rst_sys_n moved off a clk_sys edge");
  always @(rst_rb_n)
    if (!async_allowed)
      if ($realtime != last_rb_edge) check(1'b0, "rst_rb_n moved off an rb_clk edge");
  always @(rst_core_n)
    if (!async_allowed)
      if ($realtime != last_core_edge) check(1'b0, "rst_core_n moved off a clk_core edge");
  always @(rst_rx_n[0])
    if (!async_allowed && rx_run[0])
      if ($realtime != last_rx_edge[0]) check(1'b0, "rst_rx_n[0] moved off an rx clock edge");
  always @(rst_rx_n[1])
    if (!async_allowed && rx_run[1])
      if ($realtime != last_rx_edge[1]) check(1'b0, "rst_rx_n[1] moved off an rx clock edge");
  always @(rst_usb_n)
    if (!async_allowed && usb_run)
      if ($realtime != last_usb_edge) check(1'b0, "rst_usb_n moved off a usb_clk edge");

  always @(posedge clk_sys)   sys_low_cycles  <= rst_sys_n  ? 0 : sys_low_cycles + 1;
  always @(posedge clk_core)  core_low_cycles <= rst_core_n ? 0 : core_low_cycles + 1;
  always @(posedge usb_clk)   usb_low_edges   <= rst_usb_n  ? 0 : usb_low_edges + 1;
  always @(posedge rx_clk[0]) rx_low_edges[0] <= rst_rx_n[0] ? 0 : rx_low_edges[0] + 1;
  always @(posedge rx_clk[1]) rx_low_edges[1] <= rst_rx_n[1] ? 0 : rx_low_edges[1] + 1;
  always @(posedge rb_clk)
    if (rb_enable)
      rb_low_cycles <= rst_rb_n ? 0 : rb_low_cycles + 1;

  int sys_hold_seen  = 0;
  int core_hold_seen = 0;
  int rb_hold_seen   = 0;
  int usb_hold_seen  = 0;
  int rx_hold_seen[2] = '{0, 0};

  int sys_resets = 0;
  always @(negedge rst_sys_n)   sys_resets++;
  always @(posedge rst_sys_n)   sys_hold_seen   = sys_low_cycles;
  always @(posedge rst_core_n)  core_hold_seen  = core_low_cycles;
  always @(posedge rst_rb_n)    rb_hold_seen    = rb_low_cycles;
  always @(posedge rst_usb_n)   usb_hold_seen   = usb_low_edges;
  always @(posedge rst_rx_n[0]) rx_hold_seen[0] = rx_low_edges[0];
  always @(posedge rst_rx_n[1]) rx_hold_seen[1] = rx_low_edges[1];

  // No strobe may reach the USB device while its domain is in reset.
  always @(posedge usb_clk)
    if (!rst_usb_n && usb_run && !async_allowed)
      if (!(rd_n && wr_n && oe_n && !d_oe)) check(1'b0, "USB strobes active during reset");

  // Monitors that look at bus signals sample at falling core edges, where
  // neither cell view has a race with the divided clock.
  //
  // The fabric must never see a request while the bus is in reset.
  always @(negedge clk_core)
    if (rb_phase && !rst_rb_n && !async_allowed)
      if (rbm_valid) check(1'b0, "bus request during bus reset");

  // Trace-window accesses around a core reset
  // An access whose valid is high in any core cycle of the reset must get
  // the time-out answer. One whose valid rises at the first bus edge at or
  // after the release is a first-cycle access and is answered normally.
  int  core_first_hits    = 0;
  int  core_reset_accesses = 0;
  bit  trace_valid_q      = 1'b0;
  bit  trace_in_reset     = 1'b0;
  bit  phase_q            = 1'b0;
  int  bus_edges_released = 0;

  always @(negedge clk_core) begin
    if (!rst_core_n)
      bus_edges_released = 0;
    else if (phase_q && bus_edges_released < 2)
      bus_edges_released++;
    if (tgt_valid[9] && !trace_valid_q) begin
      trace_in_reset = 1'b0;
      if (rst_core_n && bus_edges_released == 1)
        core_first_hits++;
    end
    if (tgt_valid[9] && !rst_core_n && !trace_in_reset) begin
      trace_in_reset = 1'b1;
      core_reset_accesses++;
    end
    trace_valid_q = tgt_valid[9];
    phase_q       = rb_phase;
  end

  // Bus master start after a bus reset, in core cycles
  longint rb_release_cycle = -1;
  longint rb_first_request = -1;
  bit     rb_pending_at_release = 1'b0;

  always @(negedge clk_core) begin
    if (rst_rb_n && rb_release_cycle < 0) begin
      rb_release_cycle      = core_cycle;
      rb_pending_at_release = u_bridge.pending;
    end
    if (!rst_rb_n)
      rb_release_cycle = -1;
    if (rbm_valid && rb_first_request < 0 && rb_release_cycle >= 0)
      rb_first_request = core_cycle - rb_release_cycle;
  end

  // USB read start after a USB reset, in usb_clk cycles
  // Counted from the first cycle after the release in which the FT232H
  // offers a byte, because the host model may hold RXF# high for a random
  // gap just then.
  longint usb_offer_cycle = -1;
  longint usb_first_open  = -1;

  always @(posedge usb_clk) begin
    if (!rst_usb_n)
      usb_offer_cycle = -1;
    else if (!rxf_n && usb_offer_cycle < 0)
      usb_offer_cycle = usb_cycle;
    if (!oe_n && usb_first_open < 0 && usb_offer_cycle >= 0)
      usb_first_open = usb_cycle - usb_offer_cycle;
  end

  // Bus protocol between fabric and targets
  always @(negedge clk_core) begin
    if (rb_phase && rst_rb_n) begin
      if ($countones(tgt_valid) + int'(rb_ext_valid) > 1) check(1'b0, "two targets selected");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic power_on();
    async_allowed = 1'b1;
    pll_lock  = 1'b0;
    rst_btn_n = 1'b0;
    #200;
    pll_lock  = 1'b1;
    #100;
    rst_btn_n = 1'b1;
    wait (rst_core_n && rst_rb_n && rst_sys_n && rst_usb_n && (&rst_rx_n));
    repeat (20) @(posedge clk_core);
    async_allowed = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic trace_drain(input int usb_cycles);
    repeat (usb_cycles) @(posedge usb_clk);
    check_trace_words();
  endtask

  logic [31:0] value;
  logic [31:0] want;
  logic [31:0] timeouts_before;
  logic [31:0] scratch_model;
  int          bad_bytes = 0;
  int          seed      = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    power_on();
    ft_checks = 1'b1;

    // ------------------------------------------------------------------------
    // Plain accesses
    // ------------------------------------------------------------------------
    $display("%0t: %s", $time, "plain accesses");
    reg_expect(G_ID, 32'h5FC0_0001);
    reg_write(G_SCRATCH, 32'h1234_5678);
    reg_expect(G_SCRATCH, 32'h1234_5678);
    reg_expect(G_STATUS, 32'h0000_0006);
    reg_expect(16'h4010, 32'hC0DE_0010);

    // ------------------------------------------------------------------------
    // Back-to-back commands in one burst, with and without stalls
    // ------------------------------------------------------------------------
    $display("%0t: %s", $time, "bursts");
    for (int pass = 0; pass < 3; pass++) begin
      u_ft.tx_stall_percent = (pass == 0) ? 0 : (pass == 1) ? 30 : 60;
      u_ft.rx_gap_percent   = (pass == 0) ? 0 : (pass == 1) ? 30 : 60;
      if (pass == 0)
        scratch_model = 32'h1234_5678;
      for (int i = 0; i < 24; i++) begin
        case ($urandom_range(3))
          0: begin
            scratch_model = $urandom;
            post_write(G_SCRATCH, scratch_model);
          end
          1: post_read(G_SCRATCH, scratch_model, 1'b1);
          2: post_read(G_ID, 32'h5FC0_0001, 1'b1);
          default: post_read(16'h4000 | 16'($urandom_range(255) * 4),
                             32'hC0DE_0000, 1'b0);
        endcase
      end
      scratch_model = 32'(pass) * 32'h1111_1111 + 32'h0BAD_F00D;
      post_write(G_SCRATCH, scratch_model);
      wait_idle($sformatf("burst pass %0d", pass));
    end
    u_ft.tx_stall_percent = 10;
    u_ft.rx_gap_percent   = 10;

    // ------------------------------------------------------------------------
    // Bad opcodes
    // ------------------------------------------------------------------------
    $display("%0t: %s", $time, "bad opcodes");
    host_bytes('{8'h00, 8'h7F, 8'hFF, 8'h81});
    bad_bytes += 4;
    reg_expect(G_ID, 32'h5FC0_0001);
    host_bytes('{8'h90, 8'h03});
    bad_bytes += 2;
    post_read(G_SCRATCH, scratch_model, 1'b1);
    host_bytes('{8'h55});
    bad_bytes += 1;
    post_write(G_SCRATCH, 32'hFEED_0001);
    post_read(G_SCRATCH, 32'hFEED_0001, 1'b1);
    wait_idle("commands among bad opcodes");
    wait_core(10);
    reg_expect(G_BAD_OPCODE, 32'(bad_bytes));

    // ------------------------------------------------------------------------
    // Time-outs
    // ------------------------------------------------------------------------
    $display("%0t: %s", $time, "time-outs");
    reg_expect(16'h1000, 32'hDEAD_0001);
    reg_expect(16'hB004, 32'hDEAD_000B);
    reg_write(16'h3000, 32'h1);
    slow_latency = 10;
    reg_expect(16'h4020, 32'hC0DE_0020);
    slow_latency = 60;
    reg_expect(16'h4024, 32'hDEAD_0004);
    wait_core(100);
    slow_latency = 2;
    reg_expect(G_TIMEOUTS, 32'd4);
    reg_expect(16'h4028, 32'hC0DE_0028);

    // The unit finishes a timed-out read only once the next access of its
    // window is waiting, which must not take the late answer.
    slow_accesses = 0;
    slow_stalled  = 1'b1;
    post_read(16'h402C, 32'hDEAD_0004, 1'b1);
    post_read(16'h4030, 32'hC0DE_0030, 1'b1);
    wait (tgt_valid[4] && tgt_addr == 12'h030);
    wait_core(4);
    slow_stalled = 1'b0;
    wait_idle("read behind a late answer");
    check(slow_accesses == 2, $sformatf("%0d accesses reached the slow target, expected 2",
                                        slow_accesses));
    reg_expect(G_TIMEOUTS, 32'd5);

    // ------------------------------------------------------------------------
    // Trace window read through registers
    // ------------------------------------------------------------------------
    $display("%0t: %s", $time, "trace window");
    reg_write(T_ENABLE, 32'h0000_FFFF);
    reg_write(T_PRE, 32'd3);
    reg_write(T_POST, 32'd5);
    reg_write(T_MASK0, 32'h0);
    reg_write(T_MASK1, 32'h0);
    reg_write(T_MASK2, 32'hFF);
    reg_write(T_VALUE2, 32'h42);
    reg_write(T_CTRL, 32'h1);
    begin
      automatic logic [15:0] trigger_seq;
      event_gap = 4;
      // codes below 0x42 until the trigger is placed
      generating = 1'b1;
      wait_core(60);
      generating = 1'b0;
      wait_core(10);
      // one event with the trigger code, then more
      trigger_seq = next_seq;
      @(negedge clk_core);
      inject_source = 3;
      inject = '{valid: 1'b1, code: 8'h42, flow: 12'h123, tag: 9'h45, seq: next_seq};
      sent[next_seq] = '{unit: 4'd3, code: 8'h42, flow: 12'h123, tag: 9'h45};
      next_seq++;
      wait_core(5);
      generating = 1'b1;
      wait_core(60);
      generating = 1'b0;
      wait_core(20);
      reg_read(T_STATUS, value);
      check(value[1:0] == 2'b11, $sformatf("trace status 0x%08x, expected done", value));
      check(value[28:16] == 13'd9, $sformatf("trace count %0d, expected 9", value[28:16]));
      reg_expect(T_TRIG_INDEX, 32'd3);
      reg_write(T_INDEX, 32'd0);
      for (int i = 0; i < 9; i++) begin
        automatic logic [71:0] word;
        automatic trace_word_t one;
        automatic logic [15:0] want = trigger_seq - 16'd3 + 16'(i);
        reg_read(T_DATA0, value);
        word[31:0] = value;
        reg_read(T_DATA1, value);
        word[63:32] = value;
        reg_read(T_DATA2, value);
        word[71:64] = value[7:0];
        one = trace_word_t'(word);
        check(one.seq == want && sent[want].code == one.code && sent[want].unit == one.unit,
              $sformatf("window word %0d seq 0x%04x, expected 0x%04x", i, one.seq, want));
      end
    end

    // ------------------------------------------------------------------------
    // Offload with responses in between
    // ------------------------------------------------------------------------
    $display("%0t: %s", $time, "offload");
    reg_write(T_PRE, 32'd0);
    reg_write(T_POST, 32'd4095);
    reg_write(T_MASK2, 32'h0);
    trace_words.delete();
    trace_expect_seq = next_seq;
    trace_strict     = 1'b1;
    reg_write(T_CTRL, 32'h3);
    event_gap  = 24;
    generating = 1'b1;
    for (int i = 0; i < 40; i++) begin
      repeat ($urandom_range(40)) @(posedge usb_clk);
      case ($urandom_range(2))
        0: post_read(G_ID, 32'h5FC0_0001, 1'b1);
        1: post_read(16'h4000 | 16'(i * 4), 32'hC0DE_0000 | 32'(i * 4), 1'b1);
        default: post_read(G_SCRATCH, 32'hFEED_0001, 1'b1);
      endcase
      wait_idle("read during offload");
      check_trace_words();
    end
    generating = 1'b0;
    trace_drain(3000);
    check(trace_checked > 100, $sformatf("only %0d trace words offloaded", trace_checked));
    check(response_between_trace, "no response arrived between trace frames");

    // ------------------------------------------------------------------------
    // Bus reset alone, with the trace still streaming
    // ------------------------------------------------------------------------
    $display("%0t: %s", $time, "bus reset");
    // With the stream running the read may reach the bridge after the
    // release; with the stream stopped it always waits for it.
    for (int run = 0; run < 2; run++) begin
      generating = (run == 0);
      if (run == 1)
        trace_drain(3000);
      reg_write(G_SCRATCH, 32'h5555_AAAA);
      reg_write(G_RESET_REQ, 32'(REQ_RB));
      wait (!rst_rb_n);
      rb_first_request = -1;
      post_read(G_SCRATCH, 32'h0, 1'b1);
      wait_idle("read waiting across bus reset");
      check(rb_hold_seen >= 16, $sformatf("bus reset held %0d cycles", rb_hold_seen));
      if (run == 1)
        check(rb_pending_at_release, "read not waiting at the bus release");
      if (rb_pending_at_release)
        check(rb_first_request >= 0 && rb_first_request <= 2,
              $sformatf("bus request %0d core cycles after release", rb_first_request));
      reg_expect(G_TIMEOUTS, 32'd0);
      check_trace_words();
    end
    generating = 1'b1;

    // An access cut by the bus reset is answered once and never repeated,
    // whether or not it had reached its target.
    slow_latency = 60;
    begin
      automatic int reached = 0;
      for (int k = 0; k < 8; k++) begin
        slow_accesses = 0;
        post_write(G_RESET_REQ, 32'(REQ_RB));
        for (int b = 0; b < k; b++)
          host_bytes('{8'h44});
        bad_bytes += k;
        post_read(16'h4030, 32'hDEAD_0004, 1'b1);
        wait_idle("access cut by bus reset");
        wait_core(200);
        check(slow_accesses <= 1, $sformatf("cut access reached the target %0d times", slow_accesses));
        reached += slow_accesses;
      end
      check(reached > 0, "no cut access had reached its target");
    end
    slow_latency = 2;
    reg_expect(16'h4034, 32'hC0DE_0034);
    generating = 1'b0;
    trace_drain(3000);

    // ------------------------------------------------------------------------
    // Core reset alone, access landing around its end
    // ------------------------------------------------------------------------
    $display("%0t: %s", $time, "core reset");
    reg_write(T_ENABLE, 32'h0000_07FF);
    reg_read(G_TIMEOUTS, timeouts_before);
    // Even passes run with the stream busy. Odd passes run with the stream
    // idle and no host gaps, so that each extra byte moves the read a little
    // later, from inside the reset to past its first bus cycle.
    for (int k = 0; k < 24; k++) begin
      automatic int pad = k[0] ? 12 + k / 2 : k / 2;
      generating = !k[0];
      u_ft.rx_gap_percent   = k[0] ? 0 : 10;
      u_ft.tx_stall_percent = k[0] ? 0 : 10;
      if (k[0])
        trace_drain(1000);
      trace_strict = 1'b0;
      reg_write(T_CTRL, 32'h3);
      wait_core(100);
      post_write(G_RESET_REQ, 32'(REQ_CORE));
      for (int b = 0; b < pad; b++)
        host_bytes('{8'h33});
      bad_bytes += pad;
      post_read(T_ENABLE, 32'h0000_07FF, 1'b0);
      wait_idle($sformatf("read after core reset, %0d bytes apart", pad));
      want = trace_in_reset ? 32'hDEAD_0009 : 32'h0000_07FF;
      check(last_read == want,
            $sformatf("read 0x%04x %s the core reset returned 0x%08x, expected 0x%08x",
                      T_ENABLE, trace_in_reset ? string'("during") : string'("after"),
                      last_read, want));
      check(core_hold_seen >= 16, $sformatf("core reset held %0d cycles", core_hold_seen));
      check_trace_words();
    end
    u_ft.rx_gap_percent   = 10;
    u_ft.tx_stall_percent = 10;
    generating = 1'b0;
    check(core_first_hits > 0, "no access met the first cycle after a core reset");
    check(core_reset_accesses > 0, "no access met a core reset");
    reg_expect(G_TIMEOUTS, timeouts_before + 32'(core_reset_accesses));
    reg_read(G_STATUS, value);
    check(value[0], "core_reset_seen not set");
    reg_write(G_STATUS, 32'h1);
    reg_read(G_STATUS, value);
    check(!value[0], "core_reset_seen not cleared");
    reg_read(T_CTRL, value);
    check(value[1:0] == 2'b10, $sformatf("trace control 0x%08x after core reset", value));
    reg_read(T_STATUS, value);
    check(value[28:16] == 0 && value[1:0] == 0, $sformatf("trace status 0x%08x after core reset", value));
    reg_expect(T_POST, 32'd4095);
    reg_expect(G_BAD_OPCODE, 32'(bad_bytes));
    trace_drain(3000);

    // Capture runs again after the core reset
    trace_words.delete();
    trace_expect_seq = next_seq;
    trace_strict     = 1'b1;
    reg_write(T_CTRL, 32'h3);
    generating = 1'b1;
    wait_core(2000);
    generating = 1'b0;
    trace_drain(3000);
    check(trace_expect_seq == next_seq, "trace after core reset incomplete");

    // ------------------------------------------------------------------------
    // USB reset alone, in traffic
    // ------------------------------------------------------------------------
    $display("%0t: %s", $time, "usb reset");
    reg_write(T_CTRL, 32'h3);
    trace_strict = 1'b0;
    generating   = 1'b1;
    post_read(G_ID, 32'h5FC0_0001, 1'b1);
    post_write(G_RESET_REQ, 32'(REQ_USB));
    wait_idle("write of a USB reset request");
    wait (!rst_usb_n);
    host_purge();
    trace_words.delete();
    post_read(G_SCRATCH, 32'h0, 1'b1);
    wait (rst_usb_n);
    usb_first_open = -1;
    wait_idle("read waiting across USB reset");
    check(usb_hold_seen >= 1024, $sformatf("USB reset held %0d edges", usb_hold_seen));
    check(usb_first_open >= 0 && usb_first_open <= 2,
          $sformatf("OE# %0d cycles after the first byte offered after the USB release",
                    usb_first_open));
    generating = 1'b0;
    trace_drain(3000);

    // USB clock stops and returns
    async_allowed = 1'b1;
    @(posedge usb_clk);
    usb_run = 1'b0;
    wait_core(200);
    check(!rst_usb_n && !usb_alive, "USB domain not held in reset with its clock stopped");
    check(!tr_ready, "trace stream accepted while the USB domain is in reset");
    usb_run = 1'b1;
    wait (rst_usb_n);
    host_purge();
    async_allowed = 1'b0;
    reg_expect(G_ID, 32'h5FC0_0001);

    // ------------------------------------------------------------------------
    // RX and SDRAM domains
    // ------------------------------------------------------------------------
    $display("%0t: %s", $time, "rx and sys resets");
    reg_write(G_RESET_REQ, 32'(REQ_RX0));
    reg_read(G_STATUS, value);
    check(value[8:3] == 6'b001000, $sformatf("status 0x%08x during rx0 reset", value));
    check(rx_flush == 2'b01, "rx_flush during rx0 reset");
    wait (rst_rx_n[0]);
    check(rx_hold_seen[0] >= 1024, $sformatf("rx0 reset held %0d edges", rx_hold_seen[0]));
    wait_core(5);
    check(rx_flush == 2'b00, "rx_flush after rx0 reset");

    $display("%0t: %s", $time, "rx1 clock stop");
    async_allowed = 1'b1;
    rx_run[1] = 1'b0;
    wait_core(20);
    check(!rst_rx_n[1] && rx_flush[1], "rx1 not in reset with its clock stopped");
    reg_read(G_STATUS, value);
    check(value[8:3] == 6'b010000, $sformatf("status 0x%08x with rx1 clock stopped", value));
    rx_run[1] = 1'b1;
    wait (rst_rx_n[1]);
    check(rx_hold_seen[1] >= 1024, $sformatf("rx1 release after %0d edges", rx_hold_seen[1]));
    async_allowed = 1'b0;

    $display("%0t: %s", $time, "rx1 request");
    reg_write(G_RESET_REQ, 32'(REQ_RX1));
    wait (!rst_rx_n[1]);
    wait (rst_rx_n[1]);
    check(rx_hold_seen[1] >= 1024, $sformatf("rx1 reset held %0d edges", rx_hold_seen[1]));

    $display("%0t: %s", $time, "sys request");
    begin
      automatic int sys_before = sys_resets;
      reg_write(G_RESET_REQ, 32'(REQ_SYS));
      wait_core(20);
      check(sys_resets == sys_before + 1 && rst_sys_n,
            $sformatf("%0d sys resets for one request", sys_resets - sys_before));
    end
    check(sys_hold_seen >= 16, $sformatf("sys reset held %0d cycles", sys_hold_seen));
    reg_expect(G_STATUS, 32'h0000_0006);

    // ------------------------------------------------------------------------
    // Power-on clears configuration
    // ------------------------------------------------------------------------
    $display("%0t: %s", $time, "power-on");
    reg_write(G_RESET_REQ, 32'(REQ_CORE));
    wait_core(50);
    power_on();
    host_purge();
    reg_expect(G_SCRATCH, 32'h0);
    reg_expect(G_STATUS, 32'h0000_0006);
    reg_expect(G_BAD_OPCODE, 32'h0);
    reg_expect(T_ENABLE, 32'h0000_FFFF);
    reg_expect(T_POST, 32'h0000_0FFF);

    check(u_ft.violations == 0, $sformatf("%0d USB protocol violations", u_ft.violations));

    $display("responses %0d, trace words checked %0d, core-reset time-outs %0d, first-cycle core accesses %0d",
             responses, trace_checked, core_reset_accesses, core_first_hits);
    $display("trace signature %016x", signature);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
