// ============================================================================
// mac_mdio.sv
// Clause 22 MDIO master on the register bus clock
// ============================================================================

module mac_mdio #(
  parameter int HALF_PERIOD = 5
) (
  input  logic        rb_clk,
  input  logic        rb_enable,
  input  logic        por_n,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  reg_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        read_done,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // 64 bit slots: preamble, start, opcode, PHY, register, turnaround, data
  localparam int SLOTS = 64;
  localparam int FIRST_READ_SLOT = 46;

  logic        mdio_sampled;
  logic [63:0] shift;
  logic [6:0]  slot;
  logic [3:0]  phase;
  logic        reading;

  // crossing: MDIO pin to rb_clk
  sync_2ff_en u_mdio_in (
    .clk (rb_clk), .enable (rb_enable), .rst_n (por_n), .async_in (mdio_in), .sync_out (mdio_sampled));

  // --------------------------------------------------------------------------
  // Frame shifter
  // --------------------------------------------------------------------------
  // MDIO changes half a period after the rising MDC edge at which the PHY
  // samples. A read bit is taken one bus cycle after MDC rises, so that the
  // synchronizer hands on the pin as it was one bus cycle before that edge.
  // This leaves 60 ns after the 300 ns PHY output delay of clause 22 and
  // 40 ns before the PHY may change the line again.
  //
  // Only power-on resets the master. A clause 22 frame has no abort, and a PHY
  // that has seen its start counts on to its end, so a frame once started is
  // always finished as it was issued, across a register-bus reset too.
  always_ff @(posedge rb_clk or negedge por_n) begin
    if (!por_n) begin
      busy      <= 1'b0;
      read_done <= 1'b0;
      reading   <= 1'b0;
      shift     <= '0;
      slot      <= '0;
      phase     <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      read_data <= '0;
    end else if (rb_enable) begin
      read_done <= 1'b0;

      if (!busy) begin
        if (start) begin
          busy    <= 1'b1;
          reading <= read;
          shift   <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, reg_address,
                      2'b10, read ? 16'h0000 : write_data};
          slot    <= '0;
          phase   <= '0;
        end
      end else begin
        phase <= (phase == 4'(2*HALF_PERIOD - 1)) ? '0 : phase + 1'b1;

        if (phase == '0) begin
          mdc      <= 1'b0;
          mdio_out <= shift[63];
          mdio_oe  <= !(reading && slot >= 7'(FIRST_READ_SLOT)) && (slot < 7'(SLOTS));
          shift    <= {shift[62:0], 1'b0};
        end

        if (phase == 4'(HALF_PERIOD)) begin
          mdc  <= (slot < 7'(SLOTS));
          slot <= slot + 1'b1;
          // one idle slot with the line released ends the frame
          if (slot == 7'(SLOTS)) begin
            busy      <= 1'b0;
            read_done <= reading;
          end
        end

        // the slot count has already moved on to the next slot
        if (phase == 4'(HALF_PERIOD + 1) && reading &&
            slot > 7'(SLOTS - 16) && slot <= 7'(SLOTS))
          read_data <= {read_data[14:0], mdio_sampled};
      end
    end
  end

endmodule
