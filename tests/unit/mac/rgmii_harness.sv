// ============================================================================
// rgmii_harness.sv
// RGMII pin cells of both ports on their real pins
// ============================================================================

// Transmit data and the MDIO drive come from an LFSR, and the received bytes
// are folded into a test point, which keeps every pin cell alive through
// synthesis. The oscillator stands in for clk_sys and clk_tx90, and three
// LFSR bits step the receive delays.
module rgmii_harness (
  input  logic       osc_clk,
  output logic [1:0] tp,

  input  logic       eth0_rxc,
  input  logic [3:0] eth0_rxd,
  input  logic       eth0_rx_ctl,
  output logic       eth0_txc,
  output logic [3:0] eth0_txd,
  output logic       eth0_tx_ctl,
  output logic       eth0_mdc,
  inout  wire        eth0_mdio,

  input  logic       eth1_rxc,
  input  logic [3:0] eth1_rxd,
  input  logic       eth1_rx_ctl,
  output logic       eth1_txc,
  output logic [3:0] eth1_txd,
  output logic       eth1_tx_ctl,
  output logic       eth1_mdc,
  inout  wire        eth1_mdio
);

  logic [15:0] lfsr = 16'h1;

  always_ff @(posedge osc_clk)
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

  // --------------------------------------------------------------------------
  // Port 0
  // --------------------------------------------------------------------------
  logic [7:0] rxd0;
  logic       rx_dv0;
  logic       rx_er0;
  logic       mdio_in0;

  mac_rgmii_io u_io0 (
    .rgmii_rxc    (eth0_rxc),
    .rgmii_rxd    (eth0_rxd),
    .rgmii_rx_ctl (eth0_rx_ctl),
    .gmii_rxd     (rxd0),
    .gmii_rx_dv   (rx_dv0),
    .gmii_rx_er   (rx_er0),
    .rx_delay_loadn     (lfsr[13]),
    .rx_delay_move      (lfsr[14]),
    .rx_delay_direction (lfsr[15]),
    .clk_sys      (osc_clk),
    .clk_tx90     (osc_clk),
    .gmii_txd     (lfsr[7:0]),
    .gmii_tx_en   (lfsr[8]),
    .gmii_tx_er   (lfsr[9]),
    .rgmii_txc    (eth0_txc),
    .rgmii_txd    (eth0_txd),
    .rgmii_tx_ctl (eth0_tx_ctl),
    .mdc          (lfsr[10]),
    .mdio_out     (lfsr[11]),
    .mdio_oe      (lfsr[12]),
    .mdio_in      (mdio_in0),
    .phy_mdc      (eth0_mdc),
    .phy_mdio     (eth0_mdio)
  );

  always_ff @(posedge eth0_rxc)
    tp[0] <= ^{rxd0, rx_dv0, rx_er0, mdio_in0};

  // --------------------------------------------------------------------------
  // Port 1
  // --------------------------------------------------------------------------
  logic [7:0] rxd1;
  logic       rx_dv1;
  logic       rx_er1;
  logic       mdio_in1;

  mac_rgmii_io u_io1 (
    .rgmii_rxc    (eth1_rxc),
    .rgmii_rxd    (eth1_rxd),
    .rgmii_rx_ctl (eth1_rx_ctl),
    .gmii_rxd     (rxd1),
    .gmii_rx_dv   (rx_dv1),
    .gmii_rx_er   (rx_er1),
    .rx_delay_loadn     (lfsr[13]),
    .rx_delay_move      (lfsr[14]),
    .rx_delay_direction (lfsr[15]),
    .clk_sys      (osc_clk),
    .clk_tx90     (osc_clk),
    .gmii_txd     (lfsr[8:1]),
    .gmii_tx_en   (lfsr[8]),
    .gmii_tx_er   (lfsr[9]),
    .rgmii_txc    (eth1_txc),
    .rgmii_txd    (eth1_txd),
    .rgmii_tx_ctl (eth1_tx_ctl),
    .mdc          (lfsr[10]),
    .mdio_out     (lfsr[11]),
    .mdio_oe      (lfsr[12]),
    .mdio_in      (mdio_in1),
    .phy_mdc      (eth1_mdc),
    .phy_mdio     (eth1_mdio)
  );

  always_ff @(posedge eth1_rxc)
    tp[1] <= ^{rxd1, rx_dv1, rx_er1, mdio_in1};

endmodule
