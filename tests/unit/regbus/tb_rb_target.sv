// ============================================================================
// tb_rb_target.sv
// Register-bus target across a reset of its domain
// ============================================================================

`timescale 1ns/1ps

module tb_rb_target;

  localparam logic [3:0]  WINDOW      = 4'h5;
  localparam logic [31:0] TIMEOUT     = 32'hDEAD_0005;
  localparam int          REGISTERS   = 4;
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{32'h0000_0000, 32'h1234_5678,
                                                      32'h0000_0000, 32'h0000_0000};

  // --------------------------------------------------------------------------
  // Clock, resets, results
  // --------------------------------------------------------------------------
  logic clk      = 1'b0;
  logic por_n    = 1'b0;
  logic rst_rb_n = 1'b0;
  logic rst_n    = 1'b0;
  always #10 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle  = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Fabric, target and a register block behind it
  // --------------------------------------------------------------------------
  logic              rb_clk;
  logic              rb_enable;
  logic              rb_phase;
  logic              rbm_valid = 1'b0;
  logic              rbm_write = 1'b0;
  logic [15:0]       rbm_addr  = '0;
  logic [31:0]       rbm_wdata = '0;
  logic              rbm_ack;
  logic [31:0]       rbm_rdata;
  logic [15:0]       tgt_valid;
  logic              tgt_write;
  logic [11:0]       tgt_addr;
  logic [31:0]       tgt_wdata;
  logic [15:0]       tgt_ack;
  logic [15:0][31:0] tgt_rdata;
  logic [31:0]       timeout_count;

  logic              rb_ack;
  logic [31:0]       rb_rdata;
  logic              csr_rd;
  logic              csr_wr;
  logic [11:0]       csr_addr;
  logic [31:0]       csr_wdata;
  logic              csr_done;
  logic [31:0]       csr_rdata;

  cell_clock_div2 u_div (
    .clk        (clk),
    .rst_n      (por_n),
    .div_clk    (rb_clk),
    .div_enable (rb_enable),
    .div_phase  (rb_phase)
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
    .rb_ext_valid  (),
    .rb_ext_write  (),
    .rb_ext_addr   (),
    .rb_ext_wdata  (),
    .rb_ext_ack    (1'b0),
    .rb_ext_rdata  ('0),
    .timeout_count (timeout_count)
  );

  always_comb begin
    tgt_ack           = '0;
    tgt_rdata         = '0;
    tgt_ack[WINDOW]   = rb_ack;
    tgt_rdata[WINDOW] = rb_rdata;
  end

  rb_target dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rb_phase  (rb_phase),
    .rb_valid  (tgt_valid[WINDOW]),
    .rb_write  (tgt_write),
    .rb_addr   (tgt_addr),
    .rb_wdata  (tgt_wdata),
    .rb_ack    (rb_ack),
    .rb_rdata  (rb_rdata),
    .csr_rd    (csr_rd),
    .csr_wr    (csr_wr),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_done  (csr_done),
    .csr_rdata (csr_rdata)
  );

  // Registers 0 to 3 are cleared by the domain reset and register 4 only by
  // power-on, like the configuration that a core reset keeps. The answer
  // comes after a random latency so that the target also waits for it.
  logic [31:0] registers [REGISTERS + 1];
  int          done_delay;
  int          latency_max = 1;

  always_ff @(posedge clk) begin
    if (!por_n)
      registers[REGISTERS] <= '0;
    else if (rst_n && csr_wr && csr_addr == 12'(4 * REGISTERS))
      registers[REGISTERS] <= csr_wdata;

    if (!rst_n) begin
      for (int i = 0; i < REGISTERS; i++)
        registers[i] <= RESET_VALUE[i];
      csr_done   <= 1'b0;
      csr_rdata  <= '0;
      done_delay <= 0;
    end else begin
      csr_done <= 1'b0;
      if (csr_rd || csr_wr) begin
        int latency;
        latency = $urandom_range(1, latency_max);
        if (csr_wr && csr_addr < 12'(4 * REGISTERS))
          registers[csr_addr[3:2]] <= csr_wdata;
        csr_rdata  <= (csr_addr <= 12'(4 * REGISTERS)) ? registers[csr_addr / 4] : 32'hBAD0_0000;
        done_delay <= latency;
        if (latency == 1)
          csr_done <= 1'b1;
      end else if (done_delay > 1) begin
        done_delay <= done_delay - 1;
        if (done_delay == 2)
          csr_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference registers
  // --------------------------------------------------------------------------
  logic [31:0] expect_registers [REGISTERS + 1];

  function automatic void ref_reset();
    for (int i = 0; i < REGISTERS; i++)
      expect_registers[i] = RESET_VALUE[i];
  endfunction

  // --------------------------------------------------------------------------
  // Access classification
  // --------------------------------------------------------------------------
  // Each access is classified by what the target saw: it straddles the reset
  // when its valid was high in any core cycle with the target in reset. The
  // values are sampled at the falling edge, after both views have settled.
  typedef struct {
    bit          open;
    bit          straddled;
    bit          is_write;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          rise_cycle;
    int          strobes;
  } access_t;

  access_t access;
  logic    valid_seen     = 1'b0;
  logic    reset_seen     = 1'b1;
  int      release_cycle  = -1000;
  int      release_parity;
  int      straddled_reads;
  int      straddled_writes;
  int      last_reset_cycle [2];
  int      first_cycle_reads [2];
  int      first_cycle_writes [2];
  int      normal_accesses;
  longint  signature = 0;

  always @(negedge clk) begin
    if (por_n) begin
      if (rst_n && reset_seen) begin
        release_cycle  = cycle;
        release_parity = rb_phase;
        if (valid_seen)
          last_reset_cycle[release_parity]++;
      end

      // access start
      if (tgt_valid[WINDOW] && !valid_seen) begin
        check(!access.open, "target valid rises while an access is open");
        access.open       = 1;
        access.straddled  = 0;
        access.is_write   = tgt_write;
        access.addr       = tgt_addr;
        access.wdata      = tgt_wdata;
        access.rise_cycle = cycle;
        access.strobes    = 0;
      end
      if (tgt_valid[WINDOW] && !rst_n)
        access.straddled = 1;

      // nothing leaves the target once its flops have seen the reset
      if (!rst_n && reset_seen)
        check(!rb_ack && !csr_rd && !csr_wr, "target answers or strobes while in reset");

      // strobes to the unit
      if (rst_n && (csr_rd || csr_wr)) begin
        if (!access.open) begin
          check(0, "strobe without an access");
        end else begin
          access.strobes++;
          check(!access.straddled,
                $sformatf("%s of 0x%03h that straddled the reset reaches the unit in cycle %0d (release %0d)",
                          access.is_write ? string'("write") : string'("read"), access.addr, cycle, release_cycle));
          check(access.strobes == 1, "one strobe per access");
          check(csr_wr == access.is_write && csr_rd == !access.is_write && csr_addr == access.addr &&
                (!csr_wr || csr_wdata == access.wdata), "strobe carries the access");
        end
      end

      valid_seen = tgt_valid[WINDOW];
      reset_seen = !rst_n;
    end
  end

  // --------------------------------------------------------------------------
  // Bus master
  // --------------------------------------------------------------------------
  bit          bus_go   = 0;
  bit          bus_done = 0;
  logic [31:0] bus_rdata;

  always @(posedge rb_clk) begin
    if (rb_enable) begin
      if (rbm_valid && rbm_ack) begin
        rbm_valid <= 1'b0;
        bus_rdata  = rbm_rdata;
        bus_done   = 1;
        bus_go     = 0;
      end else if (bus_go && !rbm_valid && !bus_done) begin
        rbm_valid <= 1'b1;
      end
    end
  end

  // Starts an access at the next bus edge and waits for its answer, which is
  // then checked against the class the access fell into.
  task automatic bus_access(input bit is_write, input int index, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int      timeouts_before;
    bit      straddled;
    int      strobes;
    int      rise;
    string   what;
    @(negedge clk);
    timeouts_before = timeout_count;
    rbm_write  = is_write;
    rbm_addr   = {WINDOW, 12'(4 * index)};
    rbm_wdata  = wdata;
    bus_done   = 0;
    bus_go     = 1;
    wait (bus_done);
    @(negedge clk);
    rdata     = bus_rdata;
    straddled = access.straddled;
    strobes   = access.strobes;
    rise      = access.rise_cycle;
    what      = $sformatf("%s of register %0d, valid from cycle %0d, release in cycle %0d",
                          is_write ? string'("write") : string'("read"), index, rise, release_cycle);
    signature = signature * 31 + {cycle, rdata} + (straddled ? 64'd7 : 64'd0);

    // The target's ack ends the access, so a later strobe shows up as a
    // strobe without an access.
    repeat (6) @(negedge clk);
    check(access.strobes == strobes, $sformatf("%s: strobe after the answer", what));
    access.open = 0;

    if (straddled) begin
      check(rdata == TIMEOUT, $sformatf("%s: answer %08h, expected the time-out %08h", what, rdata, TIMEOUT));
      check(timeout_count == timeouts_before + 1, $sformatf("%s: RB_TIMEOUTS not counted", what));
      check(strobes == 0, $sformatf("%s: reached the unit", what));
      if (is_write)
        straddled_writes++;
      else
        straddled_reads++;
    end else begin
      check(timeout_count == timeouts_before, $sformatf("%s: counted as a time-out", what));
      check(strobes == 1, $sformatf("%s: %0d strobes", what, strobes));
      if (is_write) begin
        expect_registers[index] = wdata;
      end else begin
        check(rdata == expect_registers[index],
              $sformatf("%s: %08h, expected %08h", what, rdata, expect_registers[index]));
      end
      normal_accesses++;
      if (rise - release_cycle <= 1 && rise >= release_cycle) begin
        if (is_write)
          first_cycle_writes[release_parity]++;
        else
          first_cycle_reads[release_parity]++;
      end
    end
  endtask

  task automatic check_registers(input string when);
    logic [31:0] value;
    for (int i = 0; i <= REGISTERS; i++) begin
      bus_access(1'b0, i, '0, value);
      check(value == expect_registers[i], $sformatf("%s: register %0d %08h, expected %08h",
                                                    when, i, value, expect_registers[i]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset of the target's domain
  // --------------------------------------------------------------------------
  // The reset changes 1 ns after a core edge, as from a flop of the reset
  // generator. A nonblocking assignment from a suspended task can reach the
  // flops at the same edge in Verilator, which would shift the release by one
  // cycle against what the bench samples. The access is started delay core
  // cycles after the assertion, so its valid can rise before the release,
  // with the release or after it.
  task automatic reset_with_access(input int length, input int delay, input bit is_write,
                                   input int index);
    logic [31:0] value;
    logic [31:0] wdata;
    wdata = $urandom;
    #1 rst_n = 1'b0;
    ref_reset();
    fork
      begin
        repeat (length) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (delay) @(posedge clk);
        bus_access(is_write, index, wdata, value);
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    int          seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    access = '{default: 0};
    for (int i = 0; i <= REGISTERS; i++)
      expect_registers[i] = '0;
    ref_reset();

    repeat (8) @(posedge clk);
    por_n <= 1'b1;
    repeat (4) @(posedge clk);
    rst_rb_n <= 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    // normal accesses
    check_registers("after power-on");
    for (int i = 0; i <= REGISTERS; i++)
      bus_access(1'b1, i, $urandom, value);
    check_registers("after writes");

    // Sweep of the access start across the release, both phases of the
    // release against the bus clock, reset shorter than the time-out.
    for (int parity = 0; parity < 2; parity++)
      for (int length = 16; length < 20; length++)
        for (int delay = 0; delay < length + 5; delay++)
          for (int kind = 0; kind < 2; kind++) begin
            @(posedge clk);
            if ((cycle % 2) != parity)
              @(posedge clk);
            reset_with_access(length, delay, kind[0], $urandom_range(0, REGISTERS));
            check_registers($sformatf("after reset of %0d cycles, access at %0d", length, delay));
            bus_access(1'b1, $urandom_range(0, REGISTERS), $urandom, value);
          end

    // random resets, some longer than the time-out, slower unit
    latency_max = 3;
    for (int n = 0; n < 300; n++) begin
      int length;
      length = $urandom_range(0, 3) == 0 ? $urandom_range(16, 48) : $urandom_range(16, 24);
      repeat ($urandom_range(0, 3)) @(posedge clk);
      reset_with_access(length, $urandom_range(0, length + 4), 1'($urandom), $urandom_range(0, REGISTERS));
      check_registers("after random reset");
      bus_access(1'b1, $urandom_range(0, REGISTERS), $urandom, value);
    end

    // every boundary case was met
    $display("straddled reads %0d, writes %0d; normal accesses %0d", straddled_reads, straddled_writes,
             normal_accesses);
    $display("valid in the last reset cycle %0d/%0d; first-cycle reads %0d/%0d, writes %0d/%0d (by release phase)",
             last_reset_cycle[0], last_reset_cycle[1], first_cycle_reads[0], first_cycle_reads[1],
             first_cycle_writes[0], first_cycle_writes[1]);
    check(straddled_reads > 20 && straddled_writes > 20, "accesses straddling the reset were made");
    for (int parity = 0; parity < 2; parity++) begin
      check(last_reset_cycle[parity] > 0, $sformatf("valid in the last reset cycle, release phase %0d", parity));
      check(first_cycle_reads[parity] > 0 && first_cycle_writes[parity] > 0,
            $sformatf("accesses in the first bus cycle after the release, release phase %0d", parity));
    end

    $display("trace signature %016h", signature);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time-out of the testbench");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
