// ============================================================================
// harness.h
// Board models on the pins of sfc_top
// ============================================================================
#pragma once

#include <cstdint>
#include <memory>

#include "Vsfc_top.h"
#include "verilated.h"

#include "mdio_phy.h"
#include "rgmii_phy.h"
#include "sdram_model.h"
#include "tb_common.h"
#include "usb_host.h"

// The testbench and the simulated board step the same models. Each adds its
// own work through the hooks, which step() calls in the order declared.
class Harness {
 public:
  explicit Harness(VerilatedContext* context);
  virtual ~Harness() = default;

 protected:
  void step();
  bool drive_inputs();
  void observe_outputs();
  UsbDutOutputs usb_outputs() const;

  // hooks of one step
  virtual simtime_t next_due() const { return NEVER; }
  virtual void at_time(simtime_t) {}
  virtual void after_eval() {}
  virtual void after_observe() {}

  VerilatedContext* context_;
  std::unique_ptr<Vsfc_top> top_;
  simtime_t now_ = 0;

  // models
  RgmiiPhy phy_[2] = {RgmiiPhy(0), RgmiiPhy(1)};
  MdioPhy mdio_[2] = {MdioPhy(0), MdioPhy(1)};
  SdramModel sdram_[2] = {SdramModel("sdram_a"), SdramModel("sdram_b")};
  UsbFifo usb_;
  uint8_t phy_int_n_[2] = {1, 1};
  double osc_next_ = 20000.0;
  uint8_t osc_ = 0;
};
