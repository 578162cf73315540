// ============================================================================
// harness.cpp
// Board models on the pins of sfc_top
// ============================================================================
#include "harness.h"

#include <algorithm>

Harness::Harness(VerilatedContext* context) : context_(context), top_(new Vsfc_top(context, "TOP")) {}

// ----------------------------------------------------------------------------
// Pins
// ----------------------------------------------------------------------------
UsbDutOutputs Harness::usb_outputs() const {
  return {top_->usb_rd_n, top_->usb_wr_n, top_->usb_oe_n, top_->usb_siwu_n, top_->usb_d__out, top_->usb_d__en};
}

// Sets a pin and notes whether it moved
template <typename Pin, typename Value>
static void drive(Pin& pin, Value value, bool& changed) {
  if (pin != Pin(value)) {
    pin = Pin(value);
    changed = true;
  }
}

bool Harness::drive_inputs() {
  bool changed = false;
  drive(top_->osc_clk, osc_, changed);
  drive(top_->eth0_rxc, phy_[0].rxc, changed);
  drive(top_->eth0_rxd, phy_[0].rxd, changed);
  drive(top_->eth0_rx_ctl, phy_[0].rx_ctl, changed);
  drive(top_->eth1_rxc, phy_[1].rxc, changed);
  drive(top_->eth1_rxd, phy_[1].rxd, changed);
  drive(top_->eth1_rx_ctl, phy_[1].rx_ctl, changed);
  drive(top_->eth0_int_n, phy_int_n_[0], changed);
  drive(top_->eth1_int_n, phy_int_n_[1], changed);
  drive(top_->eth0_mdio, mdio_[0].value(top_->eth0_mdio__out, top_->eth0_mdio__en), changed);
  drive(top_->eth1_mdio, mdio_[1].value(top_->eth1_mdio__out, top_->eth1_mdio__en), changed);
  drive(top_->sda_dq, sdram_[0].bus_value(top_->sda_dq__out, top_->sda_dq__en), changed);
  drive(top_->sdb_dq, sdram_[1].bus_value(top_->sdb_dq__out, top_->sdb_dq__en), changed);
  drive(top_->usb_clk, usb_.clk, changed);
  drive(top_->usb_rxf_n, usb_.rxf_n, changed);
  drive(top_->usb_txe_n, usb_.txe_n, changed);
  uint8_t pull = 0xFF;
  drive(top_->usb_d, usb_.d_drive_en ? usb_.d_drive : uint8_t((top_->usb_d__out & top_->usb_d__en) | (pull & ~top_->usb_d__en)), changed);
  return changed;
}

void Harness::observe_outputs() {
  phy_[0].observe(now_, top_->eth0_txc, top_->eth0_txd, top_->eth0_tx_ctl);
  phy_[1].observe(now_, top_->eth1_txc, top_->eth1_txd, top_->eth1_tx_ctl);
  mdio_[0].observe(now_, top_->eth0_mdc, top_->eth0_mdio__out, top_->eth0_mdio__en);
  mdio_[1].observe(now_, top_->eth1_mdc, top_->eth1_mdio__out, top_->eth1_mdio__en);
  SdramPins a{top_->sda_clk, top_->sda_cke, top_->sda_cs_n, top_->sda_ras_n, top_->sda_cas_n, top_->sda_we_n,
              top_->sda_ba, top_->sda_dqm, top_->sda_a, top_->sda_dq__out, top_->sda_dq__en};
  SdramPins b{top_->sdb_clk, top_->sdb_cke, top_->sdb_cs_n, top_->sdb_ras_n, top_->sdb_cas_n, top_->sdb_we_n,
              top_->sdb_ba, top_->sdb_dqm, top_->sdb_a, top_->sdb_dq__out, top_->sdb_dq__en};
  sdram_[0].observe(now_, a);
  sdram_[1].observe(now_, b);
  usb_.observe(now_, usb_outputs());
}

// ----------------------------------------------------------------------------
// One step to the next event of any model
// ----------------------------------------------------------------------------
void Harness::step() {
  simtime_t t = simtime_t(osc_next_);
  t = std::min(t, phy_[0].next_time());
  t = std::min(t, phy_[1].next_time());
  t = std::min(t, sdram_[0].next_time());
  t = std::min(t, sdram_[1].next_time());
  t = std::min(t, usb_.next_time());
  t = std::min(t, mdio_[0].next_time());
  t = std::min(t, mdio_[1].next_time());
  t = std::min(t, next_due());
  if (top_->eventsPending()) t = std::min(t, simtime_t(top_->nextTimeSlot()));
  now_ = t;
  context_->time(t);

  UsbDutOutputs usb_before = usb_outputs();
  if (t == simtime_t(osc_next_)) {
    osc_ ^= 1;
    osc_next_ += 20000.0;
  }
  phy_[0].advance(t);
  phy_[1].advance(t);
  sdram_[0].advance(t);
  sdram_[1].advance(t);
  mdio_[0].advance(t);
  mdio_[1].advance(t);
  usb_.advance(t, usb_before);
  at_time(t);
  drive_inputs();
  top_->eval();
  after_eval();
  observe_outputs();
  after_observe();
  // A second pass lets the DUT see bus values that depend on its own enables.
  // It is skipped when no pin moved, which halves the evaluations of a step.
  if (drive_inputs()) top_->eval();
}
