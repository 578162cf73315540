// ============================================================================
// usb_host.cpp
// Host side of the synchronous 245 FIFO and register access
// ============================================================================
#include "usb_host.h"

#include <cmath>

// 60 MHz CLKOUT
static constexpr double USB_HALF_PS = 1e6 / 60.0 / 2.0;

UsbFifo::UsbFifo() {}

simtime_t UsbFifo::next_time() const {
  simtime_t edge = stopped_ ? NEVER : simtime_t(std::llround(next_edge_));
  return update_at_ < edge ? update_at_ : edge;
}

void UsbFifo::advance(simtime_t now, const UsbDutOutputs& dut) {
  if (now == update_at_) {
    // outputs of the FIFO chip settle t_co after the edge
    update_at_ = NEVER;
    bool throttled = now >= throttle_from_ && now < throttle_until_;
    txe_n = throttled || stopped_ ? 1 : 0;
    rxf_n = to_device_.empty() || stopped_ ? 1 : 0;
    d_drive = to_device_.empty() ? 0 : to_device_.front();
  }
  if (stopped_ || now != simtime_t(std::llround(next_edge_))) return;
  next_edge_ += USB_HALF_PS;
  high_ = !high_;
  clk = high_;
  if (!high_) {
    if (stop_pending_) {
      stop_pending_ = false;
      stopped_ = true;
      stops++;
      at_stop = dut;
      to_device_.clear();
      rxf_n = 1;
      txe_n = 1;
      d_drive = 0;
      update_at_ = NEVER;
      if (on_stop) on_stop(now);
    }
    return;
  }

  // rising edge: the DUT outputs are the ones from before the edge
  if (!enabled) {
    update_at_ = now + t_co;
    return;
  }
  bool oe = !dut.oe_n;
  if (!dut.rd_n) {
    if (!oe || !oe_prev_edge_) error(now, "RD# low without OE# low on the previous edge");
    if (!rxf_n && !to_device_.empty()) {
      to_device_.pop_front();
      bytes_in++;
    }
  }
  if (!dut.wr_n) {
    if (oe) error(now, "WR# and OE# low together");
    if (!txe_n) {
      if (dut.d_en != 0xFF) error(now, "WR# low with the data bus not driven");
      bytes_out++;
      if (on_byte) on_byte(now, dut.d_out);
    }
  }
  if (txe_n) throttled_edges++;
  oe_prev_edge_ = oe;
  update_at_ = now + t_co;

  // strobes loaded at the first edge after a restart, while the bridge is in reset
  if (restart_edges_ >= 0) {
    restart_edges_++;
    if (restart_edges_ >= 2 && (!dut.rd_n || !dut.wr_n || !dut.oe_n)) {
      if (!quiet_faults) error(now, strprintf("strobe low at usb_clk edge %d after the clock restarted (RD# %u, WR# "
                                              "%u, OE# %u), while the bridge is in reset", restart_edges_, dut.rd_n,
                                              dut.wr_n, dut.oe_n));
      quiet_faults++;
    }
    if (restart_edges_ == 1000) restart_edges_ = -1;
  }
  if (stop_condition_ && stop_condition_()) {
    stop_condition_ = nullptr;
    stop_pending_ = true;
  }
}

void UsbFifo::start_clock(simtime_t now) {
  if (!stopped_) return;
  stopped_ = false;
  high_ = false;
  clk = 0;
  next_edge_ = double(now) + USB_HALF_PS;
  restart_edges_ = 0;
}

void UsbFifo::observe(simtime_t now, const UsbDutOutputs& dut) {
  d_drive_en = enabled && !dut.oe_n;
  if (d_drive_en && dut.d_en) {
    if (!contention_reported_) error(now, "data bus contention (OE# low while the DUT drives)");
    contention_reported_ = true;
  } else {
    contention_reported_ = false;
  }
}

// ----------------------------------------------------------------------------
// Framing
// ----------------------------------------------------------------------------
RegisterHost::RegisterHost(UsbFifo& fifo) : fifo_(fifo) {
  fifo_.on_byte = [this](simtime_t t, uint8_t byte) { on_byte(t, byte); };
}

void RegisterHost::write(uint16_t addr, uint32_t data, Done done) {
  fifo_.send({0x01, uint8_t(addr >> 8), uint8_t(addr), uint8_t(data >> 24), uint8_t(data >> 16),
              uint8_t(data >> 8), uint8_t(data)});
  outstanding_.push_back({true, addr, std::move(done)});
}

void RegisterHost::read(uint16_t addr, Done done) {
  fifo_.send({0x02, uint8_t(addr >> 8), uint8_t(addr)});
  outstanding_.push_back({false, addr, std::move(done)});
}

void RegisterHost::resync() {
  outstanding_.clear();
  frame_.clear();
  expect_ = 0;
}

void RegisterHost::on_byte(simtime_t t, uint8_t byte) {
  if (frame_.empty()) {
    if (byte == 0x81) expect_ = 3;
    else if (byte == 0x82) expect_ = 7;
    else if (byte == 0x90) expect_ = 10;
    else {
      if (tolerant_) dropped++;
      else errors().error(t, "usb", strprintf("unknown header byte 0x%02x from the device", byte));
      return;
    }
    frame_start_ = t;
  }
  frame_.push_back(byte);
  if (frame_.size() == expect_) {
    frame_done(t);
    frame_.clear();
  }
}

void RegisterHost::frame_done(simtime_t t) {
  if (frame_[0] == 0x90) {
    TraceWord word;
    word.code = frame_[1];
    word.low = 0;
    for (int i = 2; i < 10; i++) word.low = word.low << 8 | frame_[size_t(i)];
    trace_words++;
    if (on_trace) on_trace(t, word);
    return;
  }
  uint16_t addr = uint16_t(frame_[1] << 8 | frame_[2]);
  bool write = frame_[0] == 0x81;
  uint32_t data = 0;
  if (!write) data = uint32_t(frame_[3]) << 24 | uint32_t(frame_[4]) << 16 | uint32_t(frame_[5]) << 8 | frame_[6];
  if (outstanding_.empty() || outstanding_.front().write != write || outstanding_.front().addr != addr) {
    if (tolerant_) {
      dropped++;
      return;
    }
    errors().error(t, "usb", strprintf("unexpected %s response for 0x%04x%s", write ? "write" : "read", addr,
                                       outstanding_.empty() ? " (nothing outstanding)" : ""));
    return;
  }
  Pending pending = std::move(outstanding_.front());
  outstanding_.pop_front();
  responses++;
  if (!write && data == (0xDEAD0000u | uint32_t(addr >> 12))) timeout_answers++;
  if (pending.done) pending.done(data);
}
