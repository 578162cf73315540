// ============================================================================
// trace_ctrl_monitor.sv
// TRACE_CTRL writes as the trace unit takes them
// ============================================================================

// Bound into sfc_trace. csr_wr is high for the one clk_core cycle in which the
// unit takes a register write, and the write acts at the rising edge that
// ends it. The sample is taken at the falling edge before that edge, so the
// bench adds half a core cycle to the instant it is given.
module trace_ctrl_monitor (
  input logic        clk,
  input logic        csr_wr,
  input logic [11:0] csr_addr,
  input logic [31:0] csr_wdata
);

  import "DPI-C" function void tb_trace_ctrl_write(input int value);

  always @(negedge clk)
    if (csr_wr && csr_addr == 12'h000)
      tb_trace_ctrl_write(int'(csr_wdata));

endmodule

bind sfc_trace trace_ctrl_monitor u_ctrl_monitor (.*);
