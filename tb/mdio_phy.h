// ============================================================================
// mdio_phy.h
// Clause 22 management interface of the PHY model
// ============================================================================
#pragma once

#include <array>
#include <functional>
#include <vector>

#include "tb_common.h"

// One frame the PHY took to its end
struct MdioFrame {
  int op = 0;            // 1 write, 2 read, 0 and 3 are not clause 22 accesses
  int phy = 0, reg = 0;
  uint16_t value = 0;    // written, or driven for a read
  simtime_t start = 0, end = 0;
};

class MdioPhy {
 public:
  explicit MdioPhy(int port) : port_(port) {
    regs_.fill(0);
    regs_[0] = 0x1140;
    regs_[2] = 0x0141;
    regs_[3] = 0x0DD1;
  }

  bool link = true;
  uint64_t reads = 0, writes = 0;
  std::vector<MdioFrame> log;

  // Called after every MDC rising edge with the frame bit just taken, counted
  // from the first preamble bit as a 32-bit preamble places it
  std::function<void(simtime_t now, int bit)> on_bit;

  // Frame bit that the next MDC rising edge takes: 0 to 31 preamble, 32 to
  // 45 ST, OP, PHYAD and REGAD, 46 and 47 TA, 48 to 63 data. 0 while idle.
  int position() const {
    switch (state_) {
      case Preamble: return ones_ < 32 ? ones_ : 32;
      case Header: return 33 + count_;
      case Turnaround: return 46 + count_;
      default: return 48 + count_;
    }
  }
  bool in_frame() const { return state_ != Preamble; }

  uint8_t value(uint8_t dut_out, uint8_t dut_en) const {
    if (dut_en & 1) return dut_out & 1;
    if (drive_en_) return drive_;
    return 1;
  }

  simtime_t next_time() const { return change_at_; }

  void advance(simtime_t now) {
    if (now != change_at_) return;
    change_at_ = NEVER;
    drive_en_ = next_en_;
    drive_ = next_value_;
  }

  // MDC may stop anywhere in a frame, and the PHY counts on from the bit it
  // took last when MDC runs again.
  void observe(simtime_t now, uint8_t mdc, uint8_t dut_out, uint8_t dut_en) {
    bool rising = mdc && !last_mdc_;
    last_mdc_ = mdc;
    if (!rising) return;
    if ((dut_en & 1) && drive_en_) errors().error(now, strprintf("mdio%d", port_), "MDIO driven by both ends");
    int bit = position();
    shift(now, value(dut_out, dut_en));
    if (on_bit) on_bit(now, bit);
  }

 private:
  enum State { Preamble, Header, Turnaround, Data };

  void later(simtime_t now, bool enable, int value) {
    change_at_ = now + 10 * NS;
    next_en_ = enable;
    next_value_ = uint8_t(value);
  }

  void idle() {
    state_ = Preamble;
    ones_ = 0;
  }

  void shift(simtime_t now, int bit) {
    switch (state_) {
      // at least 32 ones, then the 0 of ST
      case Preamble:
        if (bit) {
          ones_++;
          break;
        }
        if (ones_ >= 32) {
          state_ = Header;
          count_ = 0;
          word_ = 0;
          frame_ = MdioFrame();
          frame_.start = now;
        } else {
          ones_ = 0;
        }
        break;

      // second ST bit, OP, PHYAD, REGAD
      case Header:
        if (count_ == 0 && !bit) {
          idle();
          break;
        }
        word_ = word_ << 1 | uint32_t(bit);
        if (++count_ < 13) break;
        frame_.op = int(word_ >> 10) & 3;
        frame_.phy = int(word_ >> 5) & 31;
        frame_.reg = int(word_) & 31;
        state_ = Turnaround;
        count_ = 0;
        if (frame_.op == 2) later(now, false, 1);
        break;

      // the PHY drives the second TA bit of a read
      case Turnaround:
        if (++count_ == 1 && frame_.op == 2) later(now, true, 0);
        if (count_ < 2) break;
        state_ = Data;
        count_ = 0;
        word_ = 0;
        if (frame_.op == 2) {
          reads++;
          frame_.value = frame_.reg == 1 ? (link ? 0x796D : 0x7969) : regs_[size_t(frame_.reg)];
          later(now, true, (frame_.value >> 15) & 1);
        }
        break;

      case Data:
        word_ = word_ << 1 | uint32_t(bit);
        count_++;
        if (frame_.op == 2 && count_ < 16) later(now, true, (frame_.value >> (15 - count_)) & 1);
        if (count_ < 16) break;
        if (frame_.op == 2) {
          later(now, false, 1);
        } else {
          frame_.value = uint16_t(word_);
          if (frame_.op == 1) {
            writes++;
            regs_[size_t(frame_.reg)] = frame_.value;
          }
        }
        frame_.end = now;
        log.push_back(frame_);
        idle();
        break;
    }
  }

  int port_;
  std::array<uint16_t, 32> regs_;
  uint8_t last_mdc_ = 0;
  bool drive_en_ = false;
  uint8_t drive_ = 1;
  simtime_t change_at_ = NEVER;
  bool next_en_ = false;
  uint8_t next_value_ = 1;
  State state_ = Preamble;
  int ones_ = 0, count_ = 0;
  uint32_t word_ = 0;
  MdioFrame frame_;
};
