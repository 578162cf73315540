// ============================================================================
// sfc_top.sv
// Loopback stand-in for bringing up the testbench
// ============================================================================

// Not the design. It loops each RGMII receive port to the other transmit
// port, answers a few registers over USB and keeps both SDRAMs idle.
module sfc_top (
  input  logic        osc_clk,
  input  logic        rst_btn_n,
  output logic [3:0]  led,
  output logic [1:0]  tp,

  input  logic        eth0_rxc,
  input  logic [3:0]  eth0_rxd,
  input  logic        eth0_rx_ctl,
  output logic        eth0_txc,
  output logic [3:0]  eth0_txd,
  output logic        eth0_tx_ctl,
  output logic        eth0_mdc,
  inout  wire         eth0_mdio,
  output logic        eth0_rst_n,
  input  logic        eth0_int_n,

  input  logic        eth1_rxc,
  input  logic [3:0]  eth1_rxd,
  input  logic        eth1_rx_ctl,
  output logic        eth1_txc,
  output logic [3:0]  eth1_txd,
  output logic        eth1_tx_ctl,
  output logic        eth1_mdc,
  inout  wire         eth1_mdio,
  output logic        eth1_rst_n,
  input  logic        eth1_int_n,

  output logic        sda_clk,
  output logic        sda_cke,
  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic [1:0]  sda_ba,
  output logic [12:0] sda_a,
  output logic [3:0]  sda_dqm,
  inout  wire  [31:0] sda_dq,

  output logic        sdb_clk,
  output logic        sdb_cke,
  output logic        sdb_cs_n,
  output logic        sdb_ras_n,
  output logic        sdb_cas_n,
  output logic        sdb_we_n,
  output logic [1:0]  sdb_ba,
  output logic [12:0] sdb_a,
  output logic [3:0]  sdb_dqm,
  inout  wire  [31:0] sdb_dq,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_core, clk_sys, clk_tx90, pll_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(10), .CLKOP_CPHASE(9),
    .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS2_DIV(4), .CLKOS2_CPHASE(4),
    .CLKOS3_DIV(4), .CLKOS3_CPHASE(3),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED")
  ) u_pll (
    .CLKI(osc_clk), .CLKFB(clk_core), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(~rst_btn_n),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(clk_sys), .CLKOS2(clk_tx90), .CLKOS3(), .LOCK(pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // --------------------------------------------------------------------------
  // Loopback between the ports
  // --------------------------------------------------------------------------
  // The receive pins change about 1 ns after each RXC edge, short of the PHY
  // model's 1 ns transmit hold, so the looped data lines are delayed by 1 ns.
  assign       eth1_txc    = eth0_rxc;
  assign #1000 eth1_txd    = eth0_rxd;
  assign #1000 eth1_tx_ctl = eth0_rx_ctl;
  assign       eth0_txc    = eth1_rxc;
  assign #1000 eth0_txd    = eth1_rxd;
  assign #1000 eth0_tx_ctl = eth1_rx_ctl;

  assign eth0_mdc  = 1'b0;
  assign eth1_mdc  = 1'b0;
  assign eth0_mdio = 1'bz;
  assign eth1_mdio = 1'bz;
  assign eth0_rst_n = 1'b1;
  assign eth1_rst_n = 1'b1;
  assign led = {3'b0, pll_lock};
  assign tp  = 2'b0;

  // --------------------------------------------------------------------------
  // Idle memories
  // --------------------------------------------------------------------------
  assign sda_clk = ~clk_sys;
  assign sdb_clk = ~clk_sys;
  assign {sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n} = 5'b11111;
  assign {sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n} = 5'b11111;
  assign sda_ba = 2'b0;
  assign sdb_ba = 2'b0;
  assign sda_a = 13'b0;
  assign sdb_a = 13'b0;
  assign sda_dqm = 4'hF;
  assign sdb_dqm = 4'hF;
  assign sda_dq = 32'hzzzz_zzzz;
  assign sdb_dq = 32'hzzzz_zzzz;

  // --------------------------------------------------------------------------
  // USB register responder
  // --------------------------------------------------------------------------
  logic [7:0]  d_out;
  logic        d_oe;
  logic        writing;
  logic [7:0]  command [7];
  logic [2:0]  count;
  logic [7:0]  answer [7];
  logic [2:0]  answer_length;
  logic [2:0]  answer_index;
  logic [31:0] scratch;
  logic [15:0] address;
  logic [31:0] value;

  assign usb_d = d_oe ? d_out : 8'hzz;
  assign usb_siwu_n = 1'b1;

  function automatic logic [31:0] lookup(input logic [15:0] a, input logic [31:0] s);
    case (a)
      16'h0000: return 32'h5FC0_0001;
      16'h0004: return 32'h0000_0006;
      16'h000C: return s;
      16'h101C, 16'h201C: return 32'h0000_0003;
      16'h5020: return 32'd512;
      16'h3000: return 32'h0000_000F;
      16'h3004, 16'h3008: return 32'd2047;
      16'h6004, 16'h6404, 16'h6804, 16'h6C04: return 32'h0000_1000;
      default: return 32'h0;
    endcase
  endfunction

  always_ff @(posedge usb_clk) begin
    logic take;
    logic last;
    if (!rst_btn_n) begin
      usb_rd_n <= 1'b1;
      usb_oe_n <= 1'b1;
      usb_wr_n <= 1'b1;
      d_oe     <= 1'b0;
      writing  <= 1'b0;
      count    <= '0;
      scratch  <= '0;
    end else if (!writing) begin
      take = !usb_rd_n && !usb_rxf_n;
      last = 1'b0;
      if (take) begin
        command[count] <= usb_d;
        if (count == 0 && usb_d != 8'h01 && usb_d != 8'h02)
          count <= '0;
        else if ((command[0] == 8'h01 && count == 3'd6) || (command[0] == 8'h02 && count == 3'd2))
          last = 1'b1;
        else
          count <= count + 3'd1;
      end
      if (last) begin
        count <= '0;
        address = {command[1], (command[0] == 8'h02) ? usb_d : command[2]};
        if (command[0] == 8'h01) begin
          if (address == 16'h000C) scratch <= {command[3], command[4], command[5], usb_d};
          answer[0] <= 8'h81;
          answer_length <= 3'd3;
        end else begin
          value = lookup(address, scratch);
          answer[0] <= 8'h82;
          {answer[3], answer[4], answer[5], answer[6]} <= value;
          answer_length <= 3'd7;
        end
        answer[1] <= address[15:8];
        answer[2] <= address[7:0];
        answer_index <= '0;
        writing  <= 1'b1;
        usb_rd_n <= 1'b1;
        usb_oe_n <= 1'b1;
      end else begin
        usb_oe_n <= usb_rxf_n;
        usb_rd_n <= usb_rxf_n | usb_oe_n;
      end
    end else begin
      if (!usb_wr_n && !usb_txe_n) begin
        if (answer_index + 3'd1 == answer_length) begin
          usb_wr_n <= 1'b1;
          d_oe     <= 1'b0;
          writing  <= 1'b0;
        end else begin
          answer_index <= answer_index + 3'd1;
          d_out <= answer[answer_index + 3'd1];
        end
      end else if (usb_wr_n) begin
        d_oe     <= 1'b1;
        d_out    <= answer[answer_index];
        usb_wr_n <= 1'b0;
      end
    end
  end

endmodule
