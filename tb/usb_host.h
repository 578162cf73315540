// ============================================================================
// usb_host.h
// Host side of the synchronous 245 FIFO and register access
// ============================================================================
#pragma once

#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "tb_common.h"

struct UsbDutOutputs {
  uint8_t rd_n, wr_n, oe_n, siwu_n;
  uint8_t d_out, d_en;
};

// ----------------------------------------------------------------------------
// FT232H-style FIFO, 60 MHz, bytes only
// ----------------------------------------------------------------------------
class UsbFifo {
 public:
  UsbFifo();

  // ---- pins driven towards the DUT
  uint8_t clk = 0;
  bool enabled = false;   // DUT outputs are checked once it has left power-on reset
  uint8_t rxf_n = 1;
  uint8_t txe_n = 1;
  uint8_t d_drive = 0;
  bool d_drive_en = false;

  simtime_t next_time() const;
  // `dut` holds the DUT outputs as they were before this time step
  void advance(simtime_t now, const UsbDutOutputs& dut);
  // after every evaluation: output enable follows OE#
  void observe(simtime_t now, const UsbDutOutputs& dut);

  void send(const std::vector<uint8_t>& bytes) { to_device_.insert(to_device_.end(), bytes.begin(), bytes.end()); }
  size_t pending_to_device() const { return to_device_.size(); }
  void flush_to_device() { to_device_.clear(); }
  void throttle(simtime_t from, simtime_t until) { throttle_from_ = from; throttle_until_ = until; }

  // A stopped CLKOUT is taken as a reset of the FIFO chip: once `condition`
  // holds after a rising edge, the clock stops low at the next falling edge,
  // both buffers are emptied and RXF# and TXE# read high until the first
  // rising edge after start_clock() has passed. For the first 1,000 edges
  // after that one the strobes must stay high, because the bridge is then in
  // its domain reset.
  void stop_when(std::function<bool()> condition) { stop_condition_ = std::move(condition); }
  void start_clock(simtime_t now);
  bool stopped() const { return stopped_; }
  std::function<void(simtime_t now)> on_stop;
  uint64_t stops = 0, quiet_faults = 0;
  UsbDutOutputs at_stop{1, 1, 1, 1, 0, 0};   // strobes held while the clock was last stopped

  std::function<void(simtime_t now, uint8_t byte)> on_byte;

  // Clock-to-output of the FIFO chip (assumed worst case 7.15 ns)
  simtime_t t_co = 7150 * PS;
  uint64_t bytes_in = 0, bytes_out = 0, throttled_edges = 0;

 private:
  void error(simtime_t now, const std::string& text) { errors().error(now, "usb", text); }

  double next_edge_ = 20000.0;   // ps
  bool high_ = false;
  simtime_t update_at_ = NEVER;
  bool oe_prev_edge_ = false;
  std::deque<uint8_t> to_device_;
  simtime_t throttle_from_ = NEVER, throttle_until_ = 0;
  bool contention_reported_ = false;
  std::function<bool()> stop_condition_;
  bool stop_pending_ = false, stopped_ = false;
  int restart_edges_ = -1;   // rising edges since the restart, -1 outside that span
};

// ----------------------------------------------------------------------------
// Register access over the FIFO (command and response framing)
// ----------------------------------------------------------------------------
struct TraceWord {
  uint64_t low;     // bits [63:0]
  uint8_t code;     // bits [71:64]
  uint32_t timestamp() const { return uint32_t(low & 0x7FFFFF); }
  uint16_t seq() const { return uint16_t(low >> 23); }
  uint16_t tag() const { return uint16_t((low >> 39) & 0x1FF); }
  uint16_t flow() const { return uint16_t((low >> 48) & 0xFFF); }
  uint8_t unit() const { return uint8_t(low >> 60); }
};

class RegisterHost {
 public:
  explicit RegisterHost(UsbFifo& fifo);

  using Done = std::function<void(uint32_t data)>;
  void write(uint16_t addr, uint32_t data, Done done = nullptr);
  void read(uint16_t addr, Done done);
  size_t outstanding() const { return outstanding_.size(); }

  // responses that cannot be matched are dropped quietly while this holds
  void set_tolerant(bool tolerant) { tolerant_ = tolerant; }
  void resync();
  // bytes of the frame being received from the device, and its header
  size_t frame_bytes() const { return frame_.size(); }
  uint8_t frame_header() const { return frame_.empty() ? 0 : frame_[0]; }
  // the instant the header byte of the frame being received was taken
  simtime_t frame_start() const { return frame_start_; }

  std::function<void(simtime_t now, const TraceWord& word)> on_trace;
  uint64_t responses = 0, trace_words = 0, dropped = 0;
  uint64_t timeout_answers = 0;   // reads answered 0xDEAD_0000 | window by the fabric

 private:
  struct Pending {
    bool write;
    uint16_t addr;
    Done done;
  };
  void on_byte(simtime_t t, uint8_t byte);
  void frame_done(simtime_t t);

  UsbFifo& fifo_;
  std::deque<Pending> outstanding_;
  std::vector<uint8_t> frame_;
  simtime_t frame_start_ = 0;
  size_t expect_ = 0;
  bool tolerant_ = false;
};
