// ============================================================================
// sfc_reset.sv
// Reset controller for every clock domain
// ============================================================================

// Domain bit order in reset_req and in_reset: {usb, rx1, rx0, sys, rb, core}.
module sfc_reset #(
  parameter int HOLD_CYCLES     = 16,
  parameter int CLOCK_WAIT      = 1024,
  parameter int USB_DEAD_CYCLES = 64,
  parameter int RB_DELAY        = 8,
  parameter int USB_DELAY       = 64,
  parameter int USB_WARN        = 4,
  parameter int CORE_DELAY      = 4,
  parameter int SYS_DELAY       = 4
) (
  input  logic       pll_lock,
  input  logic       rst_btn_n,

  input  logic       clk_core,
  input  logic       rb_clk,
  input  logic       rb_enable,
  input  logic       rb_phase,
  input  logic       clk_sys,
  input  logic       usb_clk,
  input  logic [1:0] rx_clk,

  input  logic [1:0] rx_alive,
  input  logic [5:0] reset_req,

  output logic       por_n,
  output logic       por_sys_n,
  output logic [1:0] por_rx_n,
  output logic       por_usb_n,
  output logic       rst_core_n,
  output logic       rst_rb_n,
  output logic       rst_sys_n,
  output logic [1:0] rst_rx_n,
  output logic       rst_usb_n,

  output logic [1:0] rx_flush,
  output logic       usb_alive,
  output logic       usb_quiesce,
  output logic       core_closing,
  output logic       sys_closing,
  output logic       sys_closing_next,
  output logic       usb_closing,
  output logic [5:0] in_reset
);

  logic por_async;
  logic power_n;

  assign por_async = !(pll_lock && rst_btn_n);
  assign power_n   = !por_async;

  // --------------------------------------------------------------------------
  // Power-on release in each clock
  // --------------------------------------------------------------------------
  // Power-on is asserted at once in every domain and released by two edges of
  // the domain's own clock. The register bus uses por_n, because rb_clk is
  // divided from clk_core. An RX clock that is stopped at power-on keeps its
  // domain in power-on reset until the clock starts.
  sync_2ff u_por_core (
    .clk      (clk_core),
    .rst_n    (power_n),
    .async_in (1'b1),
    .sync_out (por_n)
  );

  sync_2ff u_por_sys (
    .clk      (clk_sys),
    .rst_n    (power_n),
    .async_in (1'b1),
    .sync_out (por_sys_n)
  );

  for (genvar port = 0; port < 2; port++) begin : g_rx_power
    sync_2ff u_por_rx (
      .clk      (rx_clk[port]),
      .rst_n    (power_n),
      .async_in (1'b1),
      .sync_out (por_rx_n[port])
    );
  end

  sync_2ff u_por_usb (
    .clk      (usb_clk),
    .rst_n    (power_n),
    .async_in (1'b1),
    .sync_out (por_usb_n)
  );

  // --------------------------------------------------------------------------
  // Clock-alive inputs
  // --------------------------------------------------------------------------
  // These flops also serve as the asynchronous resets of the RX and USB
  // domains, so they must stay registered to keep those resets glitch-free.
  logic [1:0] rx_alive_q;

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n)
      rx_alive_q <= 2'b00;
    else
      rx_alive_q <= rx_alive;
  end

  // usb_clk divided by four and watched by a clk_core timer. The divide keeps
  // the watched signal well below the sampling rate.
  logic [1:0] usb_divider;
  logic       usb_divided;
  logic       usb_divided_q;
  logic [$clog2(USB_DEAD_CYCLES)-1:0] usb_quiet;

  always_ff @(posedge usb_clk or negedge por_usb_n) begin
    if (!por_usb_n)
      usb_divider <= 2'b00;
    else
      usb_divider <= usb_divider + 1'b1;
  end

  // crossing: usb_clk divider bit to clk_core
  sync_2ff u_usb_activity (
    .clk      (clk_core),
    .rst_n    (por_n),
    .async_in (usb_divider[1]),
    .sync_out (usb_divided)
  );

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n) begin
      usb_divided_q <= 1'b0;
      usb_quiet     <= '0;
      usb_alive     <= 1'b0;
    end else begin
      usb_divided_q <= usb_divided;
      if (usb_divided != usb_divided_q) begin
        usb_quiet <= '0;
        usb_alive <= 1'b1;
      end else if (usb_quiet == $bits(usb_quiet)'(USB_DEAD_CYCLES - 1)) begin
        usb_alive <= 1'b0;
      end else begin
        usb_quiet <= usb_quiet + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request crossings
  // --------------------------------------------------------------------------
  // A request is an rb_clk pulse, so it is taken in the rb_phase core cycle
  // to count it once in both cell views. The toggles are cleared only at
  // power-on, so a domain reset never makes a false request edge.
  //
  // The request flops are cleared by rst_rb_n at the first rb_clk edge after
  // power-on, and rb_clk is stopped before it, so their first value is
  // arbitrary. Requests are therefore taken only while the bus is out of reset.
  logic [5:0] request_bus;
  logic [5:0] request_core;
  logic       start_sys;
  logic [1:0] start_rx;
  logic       start_usb;

  assign request_bus  = reset_req & {6{rst_rb_n}};
  assign request_core = request_bus & {6{rb_phase}};

  // crossing: reset request, clk_core to clk_sys
  toggle_sync u_request_sys (
    .src_clk   (clk_core),
    .src_rst_n (por_n),
    .src_pulse (request_core[2]),
    .dst_clk   (clk_sys),
    .dst_rst_n (por_sys_n),
    .dst_pulse (start_sys)
  );

  for (genvar port = 0; port < 2; port++) begin : g_rx_request
    // crossing: reset request, clk_core to rx clock
    toggle_sync u_request_rx (
      .src_clk   (clk_core),
      .src_rst_n (por_n),
      .src_pulse (request_core[3 + port]),
      .dst_clk   (rx_clk[port]),
      .dst_rst_n (por_rx_n[port]),
      .dst_pulse (start_rx[port])
    );
  end

  // crossing: reset request, clk_core to usb_clk
  toggle_sync u_request_usb (
    .src_clk   (clk_core),
    .src_rst_n (por_n),
    .src_pulse (request_core[5]),
    .dst_clk   (usb_clk),
    .dst_rst_n (por_usb_n),
    .dst_pulse (start_usb)
  );

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------
  // A requested core reset waits CORE_DELAY cycles with the warning up, so
  // that the RX FIFO write ports in rxc have closed before it asserts.
  logic core_warn;

  sfc_reset_domain #(.HOLD(HOLD_CYCLES), .DELAY(CORE_DELAY), .WARN(CORE_DELAY)) u_core (
    .clk    (clk_core),
    .enable (1'b1),
    .arst   (por_async),
    .start  (request_core[0]),
    .warn   (core_warn),
    .rst_n  (rst_core_n)
  );

  // A request for the bus or USB domain waits before it takes effect, so the
  // write answer that asked for it has left the bridge first.
  sfc_reset_domain #(.HOLD(HOLD_CYCLES), .DELAY(RB_DELAY)) u_rb (
    .clk    (rb_clk),
    .enable (rb_enable),
    .arst   (por_async),
    .start  (request_bus[1]),
    .warn   (),
    .rst_n  (rst_rb_n)
  );

  // The clk_sys delay keeps the assertion clear of the clk_core edge at
  // which sys_closing rises, whatever the phase of the two clocks.
  sfc_reset_domain #(.HOLD(HOLD_CYCLES), .DELAY(SYS_DELAY)) u_sys (
    .clk    (clk_sys),
    .enable (1'b1),
    .arst   (por_async),
    .start  (start_sys),
    .warn   (),
    .rst_n  (rst_sys_n)
  );

  // A stopped RX or USB clock holds its domain in reset asynchronously,
  // because there is no edge to assert it on.
  for (genvar port = 0; port < 2; port++) begin : g_rx
    sfc_reset_domain #(.HOLD(CLOCK_WAIT)) u_rx (
      .clk    (rx_clk[port]),
      .enable (1'b1),
      .arst   (!rx_alive_q[port]),
      .start  (start_rx[port]),
      .warn   (),
      .rst_n  (rst_rx_n[port])
    );
  end

  // The bridge stops its strobes during the warning, so that no byte moves
  // at the edge where the reset is taken.
  sfc_reset_domain #(.HOLD(CLOCK_WAIT), .DELAY(USB_DELAY), .WARN(USB_WARN)) u_usb (
    .clk    (usb_clk),
    .enable (1'b1),
    .arst   (!usb_alive),
    .start  (start_usb),
    .warn   (usb_quiesce),
    .rst_n  (rst_usb_n)
  );

  // --------------------------------------------------------------------------
  // Ports closed ahead of a requested reset
  // --------------------------------------------------------------------------
  // Each port into a reset domain closes before the reset asserts and stays
  // closed until the release has crossed back into clk_core, where the
  // FIFO flush of that crossing takes over. A reset caused by a stopped
  // clock has no warning.
  logic [1:0] far_reset_core;
  logic [1:0] far_reset_seen;
  logic [1:0] far_reset_seen_next;
  logic [1:0] far_closing;
  logic [1:0] far_closing_next;
  logic [1:0] far_request;

  assign far_request = {request_core[5], request_core[2]};

  // crossing: clk_sys and USB domain resets to clk_core
  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b11)) u_far_reset_core (
    .clk      (clk_core),
    .rst_n    (por_n),
    .async_in ({!rst_usb_n, !rst_sys_n}),
    .sync_out (far_reset_core)
  );

  always_comb begin
    far_closing_next    = far_closing;
    far_reset_seen_next = far_reset_seen;
    for (int far = 0; far < 2; far++) begin
      if (far_request[far]) begin
        far_closing_next[far]    = 1'b1;
        far_reset_seen_next[far] = 1'b0;
      end else if (far_closing[far] && far_reset_core[far]) begin
        far_reset_seen_next[far] = 1'b1;
      end else if (far_reset_seen[far]) begin
        far_closing_next[far]    = 1'b0;
        far_reset_seen_next[far] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n) begin
      far_closing    <= 2'b00;
      far_reset_seen <= 2'b00;
      core_closing   <= 1'b1;
    end else begin
      far_closing    <= far_closing_next;
      far_reset_seen <= far_reset_seen_next;
      core_closing   <= core_warn || !rst_core_n;
    end
  end

  // sys_closing_next is used only beside rst_core_n, which is low whenever
  // por_n is (sfc_core).
  assign sys_closing      = far_closing[0];
  assign sys_closing_next = far_closing_next[0];
  assign usb_closing      = far_closing[1];

  // --------------------------------------------------------------------------
  // Core-side RX flush
  // --------------------------------------------------------------------------
  logic [1:0] rx_reset_core;

  // crossing: RX domain resets to clk_core
  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b11)) u_rx_reset_core (
    .clk      (clk_core),
    .rst_n    (por_n),
    .async_in (~rst_rx_n),
    .sync_out (rx_reset_core)
  );

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n)
      rx_flush <= 2'b11;
    else
      rx_flush <= ~rx_alive_q | rx_reset_core;
  end

  // --------------------------------------------------------------------------
  // Status in rb_clk
  // --------------------------------------------------------------------------
  logic [5:0] domain_reset;
  (* async_reg = "true" *) logic [5:0] status_meta;
  (* async_reg = "true" *) logic [5:0] status_sync;

  assign domain_reset = ~{rst_usb_n, rst_rx_n, rst_sys_n, rst_rb_n, rst_core_n};

  // crossing: every domain reset to rb_clk
  always_ff @(posedge rb_clk or negedge por_n) begin
    if (!por_n) begin
      status_meta <= '1;
      status_sync <= '1;
    end else if (rb_enable) begin
      status_meta <= domain_reset;
      status_sync <= status_meta;
    end
  end

  assign in_reset = status_sync;

endmodule
