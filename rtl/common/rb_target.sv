// ============================================================================
// rb_target.sv
// Register-bus target adapter for core-clock units
// ============================================================================

// The bus runs on rb_clk. This adapter samples it only in rb_phase cycles and
// changes rb_ack only at the end of one, so each bus cycle is seen once and
// the answer holds for exactly one bus cycle in both cell views.
//
// The fabric holds a valid for up to 16 bus cycles and answers it with the
// time-out once that has passed. A valid that was already high in the last
// cycle of reset is therefore left alone until it falls, so that an access
// answered as a time-out never takes effect after the release. A unit that
// answers after the time-out gets no ack out, because the fabric would take
// it as the answer to its next access of this window.
module rb_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rb_phase,
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        csr_rd,
  output logic        csr_wr,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_done,
  input  logic [31:0] csr_rdata
);

  typedef enum logic [1:0] {IDLE, ISSUE, WAIT, ANSWER} state_t;

  state_t      state;
  logic [31:0] answer;
  logic        is_write;
  logic        stale;
  logic        dropped;

  assign csr_rd = (state == ISSUE) && !is_write;
  assign csr_wr = (state == ISSUE) &&  is_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stale <= rb_valid;
    else if (rb_phase && !rb_valid)
      stale <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE)
      dropped <= 1'b0;
    else if (rb_phase && !rb_valid)
      dropped <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      rb_ack    <= 1'b0;
      rb_rdata  <= '0;
      answer    <= '0;
      is_write  <= 1'b0;
      csr_addr  <= '0;
      csr_wdata <= '0;
    end else begin
      if (rb_phase)
        rb_ack <= 1'b0;

      case (state)
        IDLE: begin
          if (rb_phase && rb_valid && !rb_ack && !stale) begin
            is_write  <= rb_write;
            csr_addr  <= rb_addr;
            csr_wdata <= rb_wdata;
            state     <= ISSUE;
          end
        end
        ISSUE, WAIT: begin
          if (csr_done) begin
            answer <= csr_rdata;
            state  <= ANSWER;
          end else begin
            state <= WAIT;
          end
        end
        ANSWER: begin
          if (rb_phase) begin
            rb_ack   <= rb_valid && !dropped;
            rb_rdata <= answer;
            state    <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
