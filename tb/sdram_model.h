// ============================================================================
// sdram_model.h
// SDR SDRAM device, 8M x 32, with timing checks
// ============================================================================
#pragma once

#include <array>
#include <deque>
#include <string>
#include <unordered_map>
#include <vector>

#include "tb_common.h"

// ----------------------------------------------------------------------------
// Assumed device figures (166 MHz grade, CAS latency 3)
// ----------------------------------------------------------------------------
struct SdramTiming {
  simtime_t t_rcd = 18 * NS;
  simtime_t t_rp = 18 * NS;
  simtime_t t_ras = 42 * NS;
  simtime_t t_ras_max = 100 * US;
  simtime_t t_rc = 60 * NS;
  simtime_t t_rrd = 12 * NS;
  simtime_t t_wr = 12 * NS;
  simtime_t t_rfc = 60 * NS;
  int t_mrd_clocks = 2;
  simtime_t t_refi_ps_x2 = 15625 * NS;   // 7.8125 us, stored doubled to stay integral
  int refresh_postpone = 8;
  simtime_t t_init = 100 * US;
  simtime_t t_ac = 5400 * PS;
  simtime_t t_oh = 2500 * PS;
  simtime_t t_hz = 5400 * PS;
  simtime_t t_lz = 1000 * PS;
  simtime_t t_is = 1500 * PS;
  simtime_t t_ih = 800 * PS;
  int cas_latency = 3;
  // Delays the simulation leaves out (assumed, Specification section 10.4):
  // IOB output and board flight of the SDRAM clock, and board flight,
  // pin-to-register and the DELAYF of the data coming back, at its 99-tap load
  // value. The DELAYF model adds no delay, so the sweep passes every tap here.
  simtime_t clock_out_min = 2860 * PS;
  simtime_t clock_out_max = 5000 * PS;
  simtime_t read_delay = 99 * 25 * PS;
  simtime_t data_back_min = 1100 * PS + read_delay;
  simtime_t data_back_max = 2100 * PS + read_delay;
};

struct SdramPins {
  uint8_t clk, cke, cs_n, ras_n, cas_n, we_n, ba, dqm;
  uint16_t a;
  uint32_t dq_out, dq_en;
};

class SdramModel {
 public:
  explicit SdramModel(const std::string& name);

  // ---- value at the DUT's capture registers: valid bits, junk elsewhere
  uint32_t bus_value(uint32_t dut_out, uint32_t dut_en);

  // ---- scheduling
  void observe(simtime_t now, const SdramPins& pins);
  simtime_t next_time() const { return events_.empty() ? NEVER : events_.front().time; }
  void advance(simtime_t now);

  // A clk_sys reset may stop refresh and restart initialization; the contents
  // are then lost, which the buffer manager reports as read errors.
  void allow_lapse(bool allow) { allow_lapse_ = allow; }

  struct Stats {
    uint64_t activates = 0, reads = 0, writes = 0, refreshes = 0, precharges = 0;
    uint64_t read_words = 0, write_words = 0, inits = 0, lapses = 0;
    uint64_t edges = 0, busy_edges = 0;
  } stats;
  bool initialized() const { return initialized_; }

  SdramTiming timing;

 private:
  struct Bank {
    bool open = false;
    int row = 0;
    simtime_t act_time = 0;
    simtime_t pre_time = 0;       // last precharge start
    simtime_t idle_time = 0;      // bank usable for ACT from here
    bool auto_pre = false;
    uint64_t auto_pre_edge = 0;   // edge at which auto precharge starts (reads)
    simtime_t last_write_data = 0;
    bool act_seen = false;
  };

  struct OutWord {
    uint64_t edge;
    uint32_t data;
    uint8_t byte_mask;   // bytes driven
  };

  struct Event {
    simtime_t time;
    int kind;            // 0 pins leave high-Z, 1 pins settle, 2 data valid at the DUT, 3 data changing
    uint64_t edge;
  };

  void error(simtime_t now, const std::string& text);
  void on_edge(simtime_t now, const SdramPins& pins);
  void command(simtime_t now, const SdramPins& pins);
  void check_bank_ready(simtime_t now, int bank, const char* what);
  void settle_auto_precharge(simtime_t now);
  uint32_t read_word(int bank, int row, int col);
  void write_word(int bank, int row, int col, uint32_t data, uint8_t byte_mask);
  int burst_col(int start, int i, bool write) const;
  int burst_length(bool write) const;
  void schedule(simtime_t time, int kind, uint64_t edge);
  void check_refresh(simtime_t now);
  uint32_t junk();

  std::string name_;
  Random random_{7};

  // pins
  uint8_t last_clk_ = 0;
  bool seen_clock_ = false;
  simtime_t first_edge_ = 0;
  simtime_t last_edge_time_ = 0;
  simtime_t last_input_change_ = 0;
  simtime_t last_dq_change_ = 0;
  uint64_t input_sig_ = ~0ull;
  uint32_t last_dq_ = 0;
  uint64_t edge_ = 0;
  bool write_edge_prev_ = false;

  // state
  std::array<Bank, 4> banks_;
  bool mode_set_ = false;
  int mode_bl_ = 1;          // 0 for full page
  bool mode_interleave_ = false;
  bool mode_single_write_ = false;
  uint64_t last_mrs_edge_ = 0;
  bool any_mrs_ = false;
  simtime_t last_ref_ = 0;
  bool any_ref_ = false;
  simtime_t last_act_any_ = 0;
  bool any_act_ = false;

  bool initialized_ = false;
  bool powered_down_ = false;
  bool prechargeall_seen_ = false;
  int init_refreshes_ = 0;
  bool allow_lapse_ = false;
  bool lapsed_ = false;
  simtime_t refresh_epoch_ = 0;
  int64_t refresh_done_ = 0;

  // read output: at the SDRAM pins, and as seen by the DUT's capture registers
  uint32_t pins_en_ = 0;
  uint32_t seen_data_ = 0;
  uint32_t seen_valid_ = 0;
  uint32_t step_junk_ = 0;
  std::deque<OutWord> out_;
  std::deque<OutWord> delivered_;
  std::deque<Event> events_;
  uint8_t dqm_history_[3] = {0, 0, 0};

  // write burst
  bool write_active_ = false;
  int write_bank_ = 0, write_row_ = 0, write_col_ = 0, write_index_ = 0, write_len_ = 0;

  // read burst bookkeeping for auto precharge
  bool contention_reported_ = false;
  int reported_ = 0;

  std::unordered_map<uint32_t, std::vector<uint32_t>> rows_;
};
