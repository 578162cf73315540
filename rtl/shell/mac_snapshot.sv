// ============================================================================
// mac_snapshot.sv
// Counter snapshot handshake into the register bus
// ============================================================================

// The source copies every counter into snap and then answers the request, so
// snap holds still from the answer until the next request. The handshake
// flops see only the power-on reset of their own clock (por_n on the bus
// side): a domain reset on either side leaves request and answer in step.
module mac_snapshot #(
  parameter int COUNT = 4
) (
  input  logic                  por_n,

  input  logic                  src_clk,
  input  logic                  src_por_n,
  input  logic [COUNT*32-1:0]   src_counters,

  input  logic                  rb_clk,
  input  logic                  rb_enable,
  input  logic                  request,
  input  logic                  capture,
  output logic                  busy,
  output logic [COUNT*32-1:0]   held
);

  logic                request_toggle;
  logic                request_src;
  logic                answer_toggle;
  logic                answer_rb;
  logic [COUNT*32-1:0] snap;

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------
  // crossing: snapshot request toggle, rb_clk to source clock
  sync_2ff u_request (
    .clk (src_clk), .rst_n (src_por_n), .async_in (request_toggle), .sync_out (request_src));

  always_ff @(posedge src_clk or negedge src_por_n) begin
    if (!src_por_n)
      answer_toggle <= 1'b0;
    else
      answer_toggle <= request_src;
  end

  // snap has no reset, which keeps the power-on reset off its flops. The bus
  // side captures it only after an answer, so it is always loaded by then.
  always_ff @(posedge src_clk) begin
    if (request_src != answer_toggle)
      snap <= src_counters;
  end

  // --------------------------------------------------------------------------
  // Register-bus side
  // --------------------------------------------------------------------------
  // crossing: snapshot answer toggle, source clock to rb_clk
  sync_2ff_en u_answer (
    .clk (rb_clk), .enable (rb_enable), .rst_n (por_n), .async_in (answer_toggle), .sync_out (answer_rb));

  assign busy = (request_toggle != answer_rb);

  // crossing: snap, held still by the handshake, source clock to rb_clk
  always_ff @(posedge rb_clk or negedge por_n) begin
    if (!por_n) begin
      request_toggle <= 1'b0;
      held           <= '0;
    end else if (rb_enable) begin
      if (request && !busy)
        request_toggle <= !request_toggle;
      if (capture && !busy)
        held <= snap;
    end
  end

endmodule
