// ============================================================================
// top_reset_monitor.sv
// Bus cycles from each domain reset release to an access
// ============================================================================

// Bound into sfc_top. For every release of a domain reset it tells the bench
// how many bus cycles pass until the register-bus master presents a request,
// 0 being the first bus cycle after the release. Domains are numbered as the
// bits of RESET_REQ: core, rb, sys, rx0, rx1, usb.
module top_reset_monitor (
  input logic       clk_core,
  input logic       rb_phase,
  input logic       rbm_valid,
  input logic       rst_core_n,
  input logic       rst_rb_n,
  input logic       rst_sys_n,
  input logic [1:0] rst_rx_n,
  input logic       rst_usb_n
);

  import "DPI-C" function void tb_first_bus_cycle(input int domain, input int cycles);

  logic [5:0] resets;
  logic [5:0] in_reset = '0;
  logic [5:0] waiting  = '0;
  int         after [6];

  assign resets = {rst_usb_n, rst_rx_n[1], rst_rx_n[0], rst_sys_n, rst_rb_n, rst_core_n};

  // The other domains' resets are sampled here too; a release is seen within
  // one core cycle, which is all the count needs.
  always @(negedge clk_core) begin
    for (int d = 0; d < 6; d++) begin
      if (!resets[d]) begin
        in_reset[d] = 1'b1;
        waiting[d]  = 1'b0;
      end else if (in_reset[d]) begin
        in_reset[d] = 1'b0;
        waiting[d]  = 1'b1;
        after[d]    = 0;
      end
      if (waiting[d] && rb_phase) begin
        if (rbm_valid || after[d] == 255) begin
          waiting[d] = 1'b0;
          tb_first_bus_cycle(d, after[d]);
        end
        after[d]++;
      end
    end
  end

endmodule

bind sfc_top top_reset_monitor u_reset_monitor (.*);

// ----------------------------------------------------------------------------
// Flow-table accesses around a core reset
// ----------------------------------------------------------------------------
// Bound into sfc_flowtable. Bus cycles are numbered from power-on. Each access
// that the unit's register port sees is reported when its valid falls, with
// the bus cycle in which the valid rose and whether it was high in any
// clk_core cycle of a reset. Each release of the unit's reset is reported with
// the number of the first bus cycle after it and whether a valid was high.
module flowtable_access_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        rb_phase,
  input logic        rb_valid,
  input logic        rb_write,
  input logic [11:0] rb_addr
);

  import "DPI-C" function void tb_flowtable_access(input int write, input int addr, input int rise_cycle,
                                                   input int high_in_reset);
  import "DPI-C" function void tb_flowtable_release(input int first_cycle, input int valid_high);

  logic in_reset = 1'b0;
  logic active   = 1'b0;
  logic held     = 1'b0;
  logic write    = 1'b0;
  int   address  = 0;
  int   bus      = 0;
  int   rise_bus = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      in_reset = 1'b1;
      if (active) held = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      tb_flowtable_release(bus, int'(rb_valid));
    end

    if (rb_valid && !active) begin
      active   = 1'b1;
      held     = !rst_n;
      write    = rb_write;
      address  = int'(rb_addr);
      rise_bus = bus;
    end else if (!rb_valid && active) begin
      active = 1'b0;
      tb_flowtable_access(int'(write), address, rise_bus, int'(held));
    end

    if (rb_phase) bus++;
  end

endmodule

bind sfc_flowtable flowtable_access_monitor u_access_monitor (.*);
