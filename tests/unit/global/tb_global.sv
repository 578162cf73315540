// ============================================================================
// tb_global.sv
// Device-time counter of the global window
// ============================================================================

`timescale 1ns/1ps

module tb_global;

  localparam logic [11:0] CYCLE_LO = 12'h018;
  localparam logic [11:0] CYCLE_HI = 12'h01C;

  // --------------------------------------------------------------------------
  // Clock, resets, results
  // --------------------------------------------------------------------------
  logic   clk_core  = 1'b0;
  logic   por_n     = 1'b0;
  logic   div_rst_n = 1'b0;
  logic   rst_rb_n  = 1'b0;
  bit     rb_reset_request = 1'b0;
  longint core_cycles = 0;

  always #10 clk_core = ~clk_core;

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL %0t: %s", $time, what);
    end
  endfunction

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

  always @(posedge clk_core or negedge por_n) begin
    if (!por_n)
      div_rst_n <= 1'b0;
    else
      div_rst_n <= 1'b1;
  end

  always @(posedge rb_clk or negedge por_n) begin
    if (!por_n)
      rst_rb_n <= 1'b0;
    else if (rb_enable)
      rst_rb_n <= div_rst_n && !rb_reset_request;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        rb_valid = 1'b0;
  logic        rb_write = 1'b0;
  logic [11:0] rb_addr  = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack;
  logic [31:0] rb_rdata;
  logic [5:0]  reset_req;

  sfc_global u_dut (
    .clk_core       (clk_core),
    .rb_clk         (rb_clk),
    .rb_enable      (rb_enable),
    .rst_rb_n       (rst_rb_n),
    .por_n          (por_n),
    .rb_valid       (rb_valid),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack),
    .rb_rdata       (rb_rdata),
    .core_ready     (1'b1),
    .pll_lock       (1'b1),
    .in_reset       (6'h0),
    .usb_bad_opcode (32'h0),
    .rb_timeouts    (32'h0),
    .reset_req      (reset_req)
  );

  // --------------------------------------------------------------------------
  // Bus reads
  // --------------------------------------------------------------------------
  // The cycle of the bus edge that takes the read is kept, so that two reads
  // can be compared with the clk_core cycles between them.
  task automatic read(input logic [11:0] address, output logic [31:0] value,
                      output longint taken_at);
    do @(posedge rb_clk); while (!rb_enable);
    rb_valid <= 1'b1;
    rb_addr  <= address;
    do @(posedge rb_clk); while (!rb_enable);
    taken_at = core_cycles;
    do @(posedge rb_clk); while (!(rb_enable && rb_ack));
    value = rb_rdata;
    rb_valid <= 1'b0;
  endtask

  // {CYCLE_HI, CYCLE_LO}, in that order of use
  task automatic read_count(output longint count, output longint taken_at);
    logic [31:0] low;
    logic [31:0] high;
    longint      unused;
    read(CYCLE_LO, low, taken_at);
    read(CYCLE_HI, high, unused);
    count = longint'({high, low});
  endtask

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  initial begin
    int          seed;
    logic [31:0] value;
    longint      first;
    longint      second;
    longint      first_at;
    longint      second_at;
    longint      unused;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    #35 por_n = 1'b1;
    wait (rst_rb_n);

    // high half before the first read of the low half
    read(CYCLE_HI, value, unused);
    check(value == 32'h0, $sformatf("CYCLE_HI before any CYCLE_LO read 0x%08h", value));

    // The count advances by exactly the clk_core cycles between the bus
    // edges that take the two reads.
    read_count(first, first_at);
    check(first > 0 && first <= first_at, $sformatf("count %0d after %0d cycles", first, first_at));
    for (int i = 0; i < 40; i++) begin
      repeat ($urandom_range(0, 300)) @(posedge clk_core);
      read_count(second, second_at);
      check(second - first == second_at - first_at,
            $sformatf("count advanced %0d in %0d clk_core cycles", second - first, second_at - first_at));
      first    = second;
      first_at = second_at;
    end

    // a bus reset neither clears nor stops the count
    rb_reset_request = 1'b1;
    repeat (40) @(posedge clk_core);
    rb_reset_request = 1'b0;
    wait (rst_rb_n);
    read_count(second, second_at);
    check(second - first == second_at - first_at,
          $sformatf("count advanced %0d in %0d cycles across a bus reset",
                    second - first, second_at - first_at));

    // The low half wraps into the high half. The count is forced close to
    // the wrap and reads on both sides must still differ by the cycles.
    @(posedge clk_core);
    force u_dut.cycle_count = 64'h0000_0004_FFFF_FF00;
    @(posedge clk_core);
    release u_dut.cycle_count;
    read_count(first, first_at);
    check(first[63:32] == 32'h4, $sformatf("high half 0x%08h before the wrap", first[63:32]));
    repeat (300) @(posedge clk_core);
    read_count(second, second_at);
    check(second[63:32] == 32'h5, $sformatf("high half 0x%08h after the wrap", second[63:32]));
    check(second - first == second_at - first_at,
          $sformatf("count advanced %0d in %0d cycles across the wrap", second - first, second_at - first_at));

    // CYCLE_HI keeps the value latched by the last CYCLE_LO read
    repeat (50) @(posedge clk_core);
    read(CYCLE_HI, value, unused);
    check(value == second[63:32], "CYCLE_HI holds until the next CYCLE_LO read");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
