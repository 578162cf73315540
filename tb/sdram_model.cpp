// ============================================================================
// sdram_model.cpp
// SDR SDRAM device, 8M x 32, with timing checks
// ============================================================================
#include "sdram_model.h"

#include <algorithm>
#include <cstdlib>

SdramModel::SdramModel(const std::string& name) : name_(name) {}

void SdramModel::error(simtime_t now, const std::string& text) {
  errors().error(now, name_, text);
}

uint32_t SdramModel::junk() { return uint32_t(random_.next()); }

uint32_t SdramModel::bus_value(uint32_t dut_out, uint32_t dut_en) {
  // Bits that are changing or floating get a new value at every step, so that
  // a capture outside the valid window shows up as corrupted data.
  uint32_t other = ~(dut_en | seen_valid_);
  return (dut_out & dut_en) | (seen_data_ & seen_valid_ & ~dut_en) | (step_junk_ & other);
}

// ----------------------------------------------------------------------------
// Storage
// ----------------------------------------------------------------------------
uint32_t SdramModel::read_word(int bank, int row, int col) {
  uint32_t key = uint32_t(bank << 12 | row);
  auto found = rows_.find(key);
  if (found == rows_.end()) {
    // never written: a fixed pattern per address, like the power-up contents
    uint32_t h = (key << 9 | uint32_t(col)) * 0x9E3779B1u;
    return h ^ (h >> 15) ^ 0xA5A5A5A5u;
  }
  return found->second[size_t(col)];
}

void SdramModel::write_word(int bank, int row, int col, uint32_t data, uint8_t byte_mask) {
  uint32_t key = uint32_t(bank << 12 | row);
  auto& words = rows_[key];
  if (words.empty()) {
    words.resize(512);
    for (int c = 0; c < 512; c++) {
      uint32_t h = (key << 9 | uint32_t(c)) * 0x9E3779B1u;
      words[size_t(c)] = h ^ (h >> 15) ^ 0xA5A5A5A5u;
    }
  }
  uint32_t mask = 0;
  for (int b = 0; b < 4; b++)
    if (byte_mask & (1 << b)) mask |= 0xFFu << (8 * b);
  words[size_t(col)] = (words[size_t(col)] & ~mask) | (data & mask);
}

int SdramModel::burst_length(bool write) const {
  if (write && mode_single_write_) return 1;
  return mode_bl_ == 0 ? 512 : mode_bl_;
}

int SdramModel::burst_col(int start, int i, bool write) const {
  int length = burst_length(write);
  if (length == 512) return (start + i) & 511;
  if (mode_interleave_) return (start & ~(length - 1)) | ((start ^ i) & (length - 1));
  return (start & ~(length - 1)) | ((start + i) & (length - 1));
}

// ----------------------------------------------------------------------------
// Pins
// ----------------------------------------------------------------------------
void SdramModel::observe(simtime_t now, const SdramPins& p) {
  uint64_t sig = uint64_t(p.cke) | uint64_t(p.cs_n) << 1 | uint64_t(p.ras_n) << 2 |
                 uint64_t(p.cas_n) << 3 | uint64_t(p.we_n) << 4 | uint64_t(p.ba & 3) << 5 |
                 uint64_t(p.dqm & 15) << 7 | uint64_t(p.a & 0x1FFF) << 11;
  bool rising = p.clk && !last_clk_;
  last_clk_ = p.clk;

  if (sig != input_sig_) {
    if (seen_clock_ && input_sig_ != ~0ull) {
      if (rising)
        error(now, "command/address change on the clock edge");
      else if (now - last_edge_time_ < timing.t_ih)
        error(now, strprintf("command/address hold %.3f ns", to_ns(now - last_edge_time_)));
    }
    input_sig_ = sig;
    last_input_change_ = now;
  }

  uint32_t dq = p.dq_out & p.dq_en;
  if (dq != last_dq_) {
    if (write_edge_prev_ && !rising && now - last_edge_time_ < timing.t_ih)
      error(now, strprintf("write data hold %.3f ns", to_ns(now - last_edge_time_)));
    last_dq_ = dq;
    last_dq_change_ = now;
  }

  if (p.dq_en & pins_en_) {
    if (!contention_reported_) error(now, strprintf("DQ contention (DUT drives 0x%08x while the device drives)", p.dq_en & pins_en_));
    contention_reported_ = true;
  } else {
    contention_reported_ = false;
  }

  if (rising) on_edge(now, p);
}

void SdramModel::schedule(simtime_t time, int kind, uint64_t edge) {
  Event event{time, kind, edge};
  auto it = std::upper_bound(events_.begin(), events_.end(), event,
                             [](const Event& a, const Event& b) { return a.time < b.time; });
  events_.insert(it, event);
}

static uint32_t byte_bits(uint8_t mask) {
  uint32_t bits = 0;
  for (int b = 0; b < 4; b++)
    if (mask & (1 << b)) bits |= 0xFFu << (8 * b);
  return bits;
}

void SdramModel::advance(simtime_t now) {
  // one draw a step, so that the second pass of a step sees the same bus
  step_junk_ = junk();
  while (!events_.empty() && events_.front().time <= now) {
    Event event = events_.front();
    events_.pop_front();
    const OutWord* word = nullptr;
    for (const auto& w : delivered_)
      if (w.edge == event.edge) word = &w;
    uint32_t bits = word ? byte_bits(word->byte_mask) : 0;
    switch (event.kind) {
      case 0: pins_en_ |= bits; break;
      case 1: pins_en_ = bits; break;
      case 2:
        seen_valid_ = bits;
        seen_data_ = word ? word->data : 0;
        break;
      default:
        seen_valid_ = 0;
        break;
    }
    while (delivered_.size() > 8) delivered_.pop_front();
  }
}

// ----------------------------------------------------------------------------
// Clock edge
// ----------------------------------------------------------------------------
void SdramModel::on_edge(simtime_t now, const SdramPins& p) {
  if (!seen_clock_) {
    seen_clock_ = true;
    first_edge_ = now;
  } else if (last_input_change_ > last_edge_time_ && now - last_input_change_ < timing.t_is &&
             last_input_change_ != now) {
    error(now, strprintf("command/address setup %.3f ns", to_ns(now - last_input_change_)));
  }
  edge_++;
  stats.edges++;

  // read DQM masks the word two edges later
  for (auto& w : out_)
    if (w.edge == edge_ + 2) w.byte_mask &= uint8_t(~p.dqm & 15);

  bool cmd_active = !p.cs_n;
  int code = cmd_active ? (p.ras_n << 2 | p.cas_n << 1 | p.we_n) : 7;
  bool interrupts_write = code == 5 || code == 4 || code == 6 ||
                          (code == 2 && (((p.a >> 10) & 1) || (p.ba & 3) == write_bank_));

  if (write_active_ && interrupts_write) write_active_ = false;
  bool wrote = false;
  if (write_active_) {
    if (last_dq_change_ > last_edge_time_ && now - last_dq_change_ < timing.t_is)
      error(now, strprintf("write data setup %.3f ns", to_ns(now - last_dq_change_)));
    uint8_t bytes = uint8_t(~p.dqm & 15);
    for (int b = 0; b < 4; b++)
      if ((bytes & (1 << b)) && ((p.dq_en >> (8 * b)) & 0xFF) != 0xFF)
        error(now, "write data byte not driven");
    write_word(write_bank_, write_row_, burst_col(write_col_, write_index_, true), p.dq_out, bytes);
    banks_[size_t(write_bank_)].last_write_data = now;
    stats.write_words++;
    wrote = true;
    if (++write_index_ >= write_len_) write_active_ = false;
  }

  // CKE low is power-down: commands are ignored, refresh keeps its deadline
  if (!p.cke) {
    // Within a burst this is clock suspend, which the controller never needs
    // except when a clk_sys reset cuts the burst.
    if (!powered_down_ && (write_active_ || !out_.empty())) {
      if (allow_lapse_) errors().note(now, name_, "CKE low during a burst, clk_sys reset");
      else error(now, "CKE low during a burst");
    }
    powered_down_ = true;
  } else if (cmd_active && code != 7) {
    powered_down_ = false;
    command(now, p);
  }
  if (write_active_ && !wrote && write_index_ == 0) {
    // the WRITE command edge carries the first word
    uint8_t bytes = uint8_t(~p.dqm & 15);
    if (last_dq_change_ > last_edge_time_ && now - last_dq_change_ < timing.t_is)
      error(now, strprintf("write data setup %.3f ns", to_ns(now - last_dq_change_)));
    for (int b = 0; b < 4; b++)
      if ((bytes & (1 << b)) && ((p.dq_en >> (8 * b)) & 0xFF) != 0xFF)
        error(now, "write data byte not driven");
    write_word(write_bank_, write_row_, burst_col(write_col_, 0, true), p.dq_out, bytes);
    banks_[size_t(write_bank_)].last_write_data = now;
    stats.write_words++;
    wrote = true;
    if (++write_index_ >= write_len_) write_active_ = false;
  }
  if (p.cke) powered_down_ = false;
  write_edge_prev_ = wrote;
  if (wrote || !out_.empty()) stats.busy_edges++;

  settle_auto_precharge(now);
  check_refresh(now);

  // The word of the next edge leaves the pins tAC after this edge and holds
  // until tOH after the next one; at the DUT both ends move by the delays of
  // the clock going out and the data coming back.
  while (!out_.empty() && out_.front().edge < edge_) out_.pop_front();
  const OutWord* next = nullptr;
  for (const auto& w : out_)
    if (w.edge == edge_ + 1 && w.byte_mask) next = &w;
  if (next) {
    delivered_.push_back(*next);
    schedule(now + timing.t_lz, 0, edge_ + 1);
  }
  if (next || pins_en_) schedule(now + timing.t_hz, 1, next ? edge_ + 1 : 0);
  bool current = false;
  for (const auto& w : delivered_)
    if (w.edge == edge_) current = true;
  if (current) schedule(now + timing.clock_out_min + timing.t_oh + timing.data_back_min, 3, 0);
  if (next) schedule(now + timing.clock_out_max + timing.t_ac + timing.data_back_max, 2, edge_ + 1);
  last_edge_time_ = now;
}

void SdramModel::settle_auto_precharge(simtime_t now) {
  for (auto& bank : banks_) {
    if (!bank.open || !bank.auto_pre) continue;
    bool start = false;
    if (bank.auto_pre_edge && edge_ >= bank.auto_pre_edge) start = true;
    if (!bank.auto_pre_edge && !write_active_ && now - bank.last_write_data >= timing.t_wr) start = true;
    if (!start) continue;
    simtime_t begin = std::max(now, bank.act_time + timing.t_ras);
    bank.open = false;
    bank.auto_pre = false;
    bank.pre_time = begin;
    bank.idle_time = begin + timing.t_rp;
  }
}

void SdramModel::check_bank_ready(simtime_t now, int bank, const char* what) {
  const Bank& b = banks_[size_t(bank)];
  if (!b.open) {
    error(now, strprintf("%s to bank %d with no open row", what, bank));
    return;
  }
  if (now - b.act_time < timing.t_rcd)
    error(now, strprintf("tRCD: %s %.3f ns after ACT on bank %d", what, to_ns(now - b.act_time), bank));
  if (b.auto_pre) error(now, strprintf("%s to bank %d during auto precharge", what, bank));
}

void SdramModel::command(simtime_t now, const SdramPins& p) {
  int code = p.ras_n << 2 | p.cas_n << 1 | p.we_n;
  int bank = p.ba & 3;
  bool a10 = (p.a >> 10) & 1;
  static const char* names[8] = {"MRS", "REF", "PRE", "ACT", "WRITE", "READ", "BST", "NOP"};

  if (now - first_edge_ < timing.t_init && !initialized_ && stats.inits == 0)
    error(now, strprintf("%s %.1f us after the clock started, before the 100 us power-up wait", names[code],
                         to_us(now - first_edge_)));
  if (any_mrs_ && edge_ - last_mrs_edge_ < uint64_t(timing.t_mrd_clocks))
    error(now, strprintf("tMRD: %s %llu clocks after MRS", names[code], (unsigned long long)(edge_ - last_mrs_edge_)));
  if (any_ref_ && now - last_ref_ < timing.t_rfc)
    error(now, strprintf("tRFC: %s %.3f ns after REF", names[code], to_ns(now - last_ref_)));

  static const bool log_commands = getenv("SFC_TB_SDRAM_LOG") != nullptr;
  if (log_commands && code != 4 && code != 5)
    std::printf("%12.3f us %s %s bank %d a 0x%04x\n", to_us(now), name_.c_str(), names[code], bank, p.a);

  switch (code) {
    case 3: {  // ACT
      stats.activates++;
      if (!initialized_) error(now, "ACT before the initialization sequence finished");
      Bank& b = banks_[size_t(bank)];
      if (b.open) error(now, strprintf("ACT to bank %d with row %d still open", bank, b.row));
      if (now < b.idle_time) error(now, strprintf("tRP: ACT to bank %d %.3f ns after precharge", bank, to_ns(now - b.pre_time)));
      if (b.act_seen && now - b.act_time < timing.t_rc)
        error(now, strprintf("tRC: ACT to bank %d %.3f ns after the previous ACT", bank, to_ns(now - b.act_time)));
      if (any_act_ && now - last_act_any_ < timing.t_rrd)
        error(now, strprintf("tRRD: ACT %.3f ns after an ACT to another bank", to_ns(now - last_act_any_)));
      b.open = true;
      b.row = p.a & 0xFFF;
      b.act_time = now;
      b.act_seen = true;
      b.auto_pre = false;
      b.auto_pre_edge = 0;
      b.last_write_data = 0;
      last_act_any_ = now;
      any_act_ = true;
      break;
    }
    case 5: {  // READ
      stats.reads++;
      if (!mode_set_) error(now, "READ before the mode register was set");
      check_bank_ready(now, bank, "READ");
      int length = burst_length(false);
      uint64_t first = edge_ + uint64_t(timing.cas_latency);
      while (!out_.empty() && out_.back().edge >= first) out_.pop_back();
      Bank& b = banks_[size_t(bank)];
      for (int i = 0; i < length; i++) {
        int col = burst_col(p.a & 0x1FF, i, false);
        out_.push_back({first + uint64_t(i), read_word(bank, b.row, col), 15});
      }
      stats.read_words += uint64_t(length);
      if (a10) {
        if (length == 512) error(now, "READ with auto precharge in full-page mode");
        b.auto_pre = true;
        b.auto_pre_edge = edge_ + uint64_t(length);
      }
      break;
    }
    case 4: {  // WRITE
      stats.writes++;
      if (!mode_set_) error(now, "WRITE before the mode register was set");
      check_bank_ready(now, bank, "WRITE");
      while (!out_.empty() && out_.back().edge >= edge_) out_.pop_back();
      write_active_ = true;
      write_bank_ = bank;
      write_row_ = banks_[size_t(bank)].row;
      write_col_ = p.a & 0x1FF;
      write_index_ = 0;
      write_len_ = burst_length(true);
      if (a10) {
        if (write_len_ == 512) error(now, "WRITE with auto precharge in full-page mode");
        banks_[size_t(bank)].auto_pre = true;
        banks_[size_t(bank)].auto_pre_edge = 0;
      }
      break;
    }
    case 6: {  // BST
      uint64_t cut = edge_ + uint64_t(timing.cas_latency);
      while (!out_.empty() && out_.back().edge >= cut) out_.pop_back();
      break;
    }
    case 2: {  // PRE
      stats.precharges++;
      for (int i = 0; i < 4; i++) {
        if (!a10 && i != bank) continue;
        Bank& b = banks_[size_t(i)];
        if (b.open) {
          if (now - b.act_time < timing.t_ras)
            error(now, strprintf("tRAS: PRE to bank %d %.3f ns after ACT", i, to_ns(now - b.act_time)));
          // like a lapsed refresh, a row held open too long only loses data
          if (now - b.act_time > timing.t_ras_max) {
            if (allow_lapse_) errors().note(now, name_, strprintf("row of bank %d open for %.1f us during a clk_sys reset", i, to_us(now - b.act_time)));
            else error(now, strprintf("row of bank %d open for %.1f us", i, to_us(now - b.act_time)));
          }
          if (b.last_write_data && now - b.last_write_data < timing.t_wr)
            error(now, strprintf("tWR: PRE to bank %d %.3f ns after write data", i, to_ns(now - b.last_write_data)));
          if (b.auto_pre) error(now, strprintf("PRE to bank %d during auto precharge", i));
          b.open = false;
          b.pre_time = now;
          b.idle_time = now + timing.t_rp;
        } else if (now >= b.idle_time) {
          b.pre_time = now;
          b.idle_time = std::max(b.idle_time, now + timing.t_rp);
        }
        if (write_active_ && write_bank_ == i) write_active_ = false;
      }
      uint64_t cut = edge_ + uint64_t(timing.cas_latency);
      while (!out_.empty() && out_.back().edge >= cut) out_.pop_back();
      if (a10) {
        prechargeall_seen_ = true;
        if (!initialized_ || lapsed_) init_refreshes_ = 0;
      }
      break;
    }
    case 1: {  // REF
      stats.refreshes++;
      for (int i = 0; i < 4; i++) {
        const Bank& b = banks_[size_t(i)];
        if (b.open) error(now, strprintf("REF with bank %d open", i));
        else if (now < b.idle_time) error(now, strprintf("tRP: REF %.3f ns after precharge of bank %d", to_ns(now - b.pre_time), i));
      }
      if (!prechargeall_seen_) error(now, "REF before PRECHARGE ALL in the initialization sequence");
      last_ref_ = now;
      any_ref_ = true;
      init_refreshes_++;
      refresh_done_++;
      break;
    }
    case 0: {  // MRS
      for (int i = 0; i < 4; i++)
        if (banks_[size_t(i)].open || now < banks_[size_t(i)].idle_time)
          error(now, strprintf("MRS with bank %d not idle", i));
      int bl = p.a & 7;
      int cl = (p.a >> 4) & 7;
      mode_interleave_ = (p.a >> 3) & 1;
      mode_single_write_ = (p.a >> 9) & 1;
      if (cl != timing.cas_latency) error(now, strprintf("mode register CAS latency %d, device runs CL%d", cl, timing.cas_latency));
      if ((p.a >> 7) & 3) error(now, "mode register operating mode is not standard");
      if (bl == 0) mode_bl_ = 1;
      else if (bl == 1) mode_bl_ = 2;
      else if (bl == 2) mode_bl_ = 4;
      else if (bl == 3) mode_bl_ = 8;
      else if (bl == 7 && !mode_interleave_) mode_bl_ = 0;
      else error(now, strprintf("reserved burst length code %d", bl));
      mode_set_ = true;
      any_mrs_ = true;
      last_mrs_edge_ = edge_;
      if ((!initialized_ || lapsed_) && prechargeall_seen_ && init_refreshes_ >= 2) {
        initialized_ = true;
        lapsed_ = false;
        refresh_epoch_ = now;
        refresh_done_ = 0;
        stats.inits++;
      }
      break;
    }
    default:
      break;
  }
}

void SdramModel::check_refresh(simtime_t now) {
  if (!initialized_ || lapsed_) return;
  int64_t intervals = int64_t((now - refresh_epoch_) * 2 / timing.t_refi_ps_x2);
  if (refresh_done_ > intervals + timing.refresh_postpone) refresh_done_ = intervals + timing.refresh_postpone;
  if (refresh_done_ >= intervals - timing.refresh_postpone) return;
  if (allow_lapse_) {
    lapsed_ = true;
    rows_.clear();
    stats.lapses++;
    errors().note(now, name_, "refresh lapsed during a clk_sys reset, contents dropped");
    return;
  }
  error(now, strprintf("refresh: %lld of %lld intervals refreshed, more than %d postponed",
                       (long long)refresh_done_, (long long)intervals, timing.refresh_postpone));
  refresh_epoch_ = now;
  refresh_done_ = 0;
}
