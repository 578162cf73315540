// ============================================================================
// xbar_timing_harness.sv
// Registers around the crossbar for out-of-context timing
// ============================================================================

// The crossbar's paths start at the release and head registers of its
// neighbours and end at their input queues. Out of context those paths end
// at ports and go untimed, so every port is registered here instead.
module xbar_timing_harness
  import sfc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_core_n,
  input  logic                                    rst_rb_n,

  input  logic                                    ing_valid,
  output logic                                    ing_ready,
  input  desc_t                                   ing_desc,
  input  logic  [NUM_PASSES-2:0]                  rel_valid,
  output logic  [NUM_PASSES-2:0]                  rel_ready,
  input  desc_t [NUM_PASSES-2:0]                  rel_desc,
  output logic  [NUM_POOLS-1:0]                   pool_valid,
  input  logic  [NUM_POOLS-1:0]                   pool_ready,
  output desc_t [NUM_POOLS-1:0]                   pool_desc,
  input  logic  [NUM_POOLS-1:0][NUM_PASSES-1:0]   ret_valid,
  output logic  [NUM_POOLS-1:0][NUM_PASSES-1:0]   ret_ready,
  input  desc_t [NUM_POOLS-1:0][NUM_PASSES-1:0]   ret_desc,
  output logic  [NUM_PASSES-1:0]                  arr_valid,
  input  logic  [NUM_PASSES-1:0]                  arr_ready,
  output desc_t [NUM_PASSES-1:0]                  arr_desc,

  input  logic                                    rb_phase,
  input  logic                                    rb_valid,
  input  logic                                    rb_write,
  input  logic [11:0]                             rb_addr,
  input  logic [31:0]                             rb_wdata,
  output logic                                    rb_ack,
  output logic [31:0]                             rb_rdata
);

  logic                                   ing_valid_q;
  logic                                   ing_ready_d;
  desc_t                                  ing_desc_q;
  logic  [NUM_PASSES-2:0]                 rel_valid_q;
  logic  [NUM_PASSES-2:0]                 rel_ready_d;
  desc_t [NUM_PASSES-2:0]                 rel_desc_q;
  logic  [NUM_POOLS-1:0]                  pool_valid_d;
  logic  [NUM_POOLS-1:0]                  pool_ready_q;
  desc_t [NUM_POOLS-1:0]                  pool_desc_d;
  logic  [NUM_POOLS-1:0][NUM_PASSES-1:0]  ret_valid_q;
  logic  [NUM_POOLS-1:0][NUM_PASSES-1:0]  ret_ready_d;
  desc_t [NUM_POOLS-1:0][NUM_PASSES-1:0]  ret_desc_q;
  logic  [NUM_PASSES-1:0]                 arr_valid_d;
  logic  [NUM_PASSES-1:0]                 arr_ready_q;
  desc_t [NUM_PASSES-1:0]                 arr_desc_d;

  always_ff @(posedge clk) begin
    ing_valid_q  <= ing_valid;
    ing_desc_q   <= ing_desc;
    rel_valid_q  <= rel_valid;
    rel_desc_q   <= rel_desc;
    pool_ready_q <= pool_ready;
    ret_valid_q  <= ret_valid;
    ret_desc_q   <= ret_desc;
    arr_ready_q  <= arr_ready;

    ing_ready  <= ing_ready_d;
    rel_ready  <= rel_ready_d;
    pool_valid <= pool_valid_d;
    pool_desc  <= pool_desc_d;
    ret_ready  <= ret_ready_d;
    arr_valid  <= arr_valid_d;
    arr_desc   <= arr_desc_d;
  end

  sfc_xbar u_xbar (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .rst_rb_n   (rst_rb_n),
    .ing_valid  (ing_valid_q),
    .ing_ready  (ing_ready_d),
    .ing_desc   (ing_desc_q),
    .rel_valid  (rel_valid_q),
    .rel_ready  (rel_ready_d),
    .rel_desc   (rel_desc_q),
    .pool_valid (pool_valid_d),
    .pool_ready (pool_ready_q),
    .pool_desc  (pool_desc_d),
    .ret_valid  (ret_valid_q),
    .ret_ready  (ret_ready_d),
    .ret_desc   (ret_desc_q),
    .arr_valid  (arr_valid_d),
    .arr_ready  (arr_ready_q),
    .arr_desc   (arr_desc_d),
    .rb_phase   (rb_phase),
    .rb_valid   (rb_valid),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_ack     (rb_ack),
    .rb_rdata   (rb_rdata)
  );

endmodule
