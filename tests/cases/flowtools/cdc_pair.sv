// ============================================================================
// cdc_pair.sv
// Two-clock test block for the crossing and hold checks
// ============================================================================

module cdc_pair (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       por_n,
  input  logic [3:0] data_in,
  input  logic       push,
  input  logic       pop,
  output logic [3:0] level_out,
  output logic [7:0] fifo_out,
  output logic       fifo_valid,
  output logic [7:0] held_out,
  output logic [3:0] table_out,
  output logic       leak_out,
  output logic       pin_out
);

  // --------------------------------------------------------------------------
  // Source registers in clk_a
  // --------------------------------------------------------------------------
  logic [3:0] source;
  logic [7:0] count;
  logic [3:0] table_index;

  always_ff @(posedge clk_a) begin
    source <= data_in;
    count  <= count + 8'(push);
  end

  // --------------------------------------------------------------------------
  // Level synchronizer
  // --------------------------------------------------------------------------
  logic [3:0] level_in;

`ifdef PLANT_COMPARE
  // planted fault: a compare of eight clk_a flops in place of a register
  assign level_in = {source[3:1], count >= 8'd200};
`else
  assign level_in = source;
`endif

  sync_2ff #(.WIDTH(4)) u_level (
    .clk (clk_b), .rst_n (por_n), .async_in (level_in), .sync_out (level_out));

  // --------------------------------------------------------------------------
  // Gray-pointer FIFO
  // --------------------------------------------------------------------------
  async_fifo #(.WIDTH(8), .DEPTH(16)) u_fifo (
    .wr_clk      (clk_a),
    .wr_rst_n    (por_n),
    .wr_valid    (push),
    .wr_ready    (),
    .wr_data     (count),
    .wr_level    (),
    .rd_clk      (clk_b),
    .rd_rst_n    (por_n),
    .rd_valid    (fifo_valid),
    .rd_ready    (pop),
    .rd_data     (fifo_out),
    .rd_level    (),
    .rd_flushing ()
  );

  // --------------------------------------------------------------------------
  // Snapshot handshake
  // --------------------------------------------------------------------------
  logic [31:0] held;

  mac_snapshot #(.COUNT(1)) u_snapshot (
    .por_n        (por_n),
    .src_clk      (clk_a),
    .src_por_n    (por_n),
    .src_counters ({24'h0, count}),
    .rb_clk       (clk_b),
    .rb_enable    (1'b1),
    .request      (pop),
    .capture      (push),
    .busy         (),
    .held         (held)
  );

  assign held_out = held[7:0];

  // --------------------------------------------------------------------------
  // Register file in distributed RAM, one clock
  // --------------------------------------------------------------------------
  logic [3:0] table_ram [16];

  always_ff @(posedge clk_a) begin
    if (push)
      table_ram[count[3:0]] <= source;
    table_index <= source;
    table_out   <= table_ram[table_index];
  end

  // --------------------------------------------------------------------------
  // I/O register
  // --------------------------------------------------------------------------
  OFS1P3DX u_pin (.CD (1'b0), .SP (1'b1), .SCLK (clk_a), .D (count[7]), .Q (pin_out));

  // --------------------------------------------------------------------------
  // Reset generator in clk_b, asserted from clk_a
  // --------------------------------------------------------------------------
  logic stop;
  logic stop_b;
  logic reset_b_n;

  always_ff @(posedge clk_a)
    stop <= push && pop;

`ifdef PLANT_RESET_LOGIC
  // planted fault: two clk_a flops combined into the asynchronous reset
  assign stop_b = stop || source[2];
`else
  assign stop_b = stop;
`endif

  sfc_reset_domain #(.HOLD(4)) u_reset_b (
    .clk (clk_b), .enable (1'b1), .arst (stop_b), .start (1'b0), .warn (), .rst_n (reset_b_n));

  // --------------------------------------------------------------------------
  // Planted fault: a clk_a register read straight into clk_b
  // --------------------------------------------------------------------------
`ifdef PLANT_LEAK
  always_ff @(posedge clk_b or negedge reset_b_n)
    if (!reset_b_n)
      leak_out <= 1'b0;
    else
      leak_out <= ^source;
`else
  always_ff @(posedge clk_b or negedge reset_b_n)
    if (!reset_b_n)
      leak_out <= 1'b0;
    else
      leak_out <= level_out[0];
`endif

endmodule
