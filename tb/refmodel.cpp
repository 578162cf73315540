// ============================================================================
// refmodel.cpp
// Reference model, frame generator and egress scoreboard
// ============================================================================
#include "refmodel.h"

#include <algorithm>
#include <cstdint>
#include <tuple>

const char* fate_name(FateKind kind) {
  switch (kind) {
    case FateKind::Transmit: return "transmit";
    case FateKind::MacDrop: return "mac-drop";
    case FateKind::NoFlow: return "no-flow";
    case FateKind::VerdictDrop: return "drop";
    case FateKind::Exception: return "exception";
    case FateKind::EccDrop: return "ecc-drop";
    case FateKind::Timeout: return "timeout";
    case FateKind::Stuck: return "stuck";
  }
  return "?";
}

// ----------------------------------------------------------------------------
// Counter ranges
// ----------------------------------------------------------------------------
void CounterSet::add_counter(const std::string& name, uint64_t min, uint64_t max) {
  auto& c = counters_[name];
  c.min += min;
  c.max += max;
}

void CounterSet::add(const std::string& name, uint64_t min, uint64_t max) {
  add_counter(name, min, max);
  for (auto& kv : relations_) {
    auto it = kv.second.weights.find(name);
    if (it == kv.second.weights.end()) continue;
    int64_t low = int64_t(min) * it->second, high = int64_t(max) * it->second;
    kv.second.min += std::min(low, high);
    kv.second.max += std::max(low, high);
  }
}

void CounterSet::add_alternatives(const std::vector<std::map<std::string, uint64_t>>& options) {
  std::map<std::string, bool> names;
  for (const auto& o : options)
    for (const auto& kv : o) names[kv.first] = true;
  for (const auto& n : names) {
    uint64_t lo = ~0ull, hi = 0;
    for (const auto& o : options) {
      auto it = o.find(n.first);
      uint64_t v = it == o.end() ? 0 : it->second;
      lo = std::min(lo, v);
      hi = std::max(hi, v);
    }
    add_counter(n.first, lo, hi);
  }

  // each relation over the same alternatives, taken whole
  for (auto& kv : relations_) {
    int64_t lo = INT64_MAX, hi = INT64_MIN;
    for (const auto& o : options) {
      int64_t sum = 0;
      for (const auto& w : kv.second.weights) {
        auto it = o.find(w.first);
        if (it != o.end()) sum += int64_t(it->second) * w.second;
      }
      lo = std::min(lo, sum);
      hi = std::max(hi, sum);
    }
    if (options.empty()) lo = hi = 0;
    kv.second.min += lo;
    kv.second.max += hi;
  }
}

void CounterSet::relate(const std::string& name, const std::map<std::string, int>& weights) {
  relations_[name].weights = weights;
}

CounterRange CounterSet::get(const std::string& name) const {
  auto it = counters_.find(name);
  return it == counters_.end() ? CounterRange{} : it->second;
}

// ----------------------------------------------------------------------------
// Reference model
// ----------------------------------------------------------------------------
ReferenceModel::ReferenceModel() : flows_(4096) {
  // power-on: every entry invalid, every rule {pass, 16, 0}
  for (auto& f : flows_) f.push_back({0, 0, FlowEntryModel{}});
  for (auto& pool : rules_)
    for (auto& r : pool) r.push_back({0, 0, RuleModel{}});
  for (auto& l : limits_) l.push_back({0, 0, 4353});
}

size_t ReferenceModel::set_limit(simtime_t issued, int pool, int limit) {
  auto& history = limits_[size_t(pool)];
  history.push_back({issued, NEVER, limit});
  return history.size() - 1;
}

size_t ReferenceModel::set_flow(simtime_t issued, uint16_t index, const FlowEntryModel& entry) {
  flows_[index].push_back({issued, NEVER, entry});
  return flows_[index].size() - 1;
}

size_t ReferenceModel::set_rule(simtime_t issued, int pool, int index, const RuleModel& rule) {
  auto& history = rules_[size_t(pool)][size_t(index)];
  history.push_back({issued, NEVER, rule});
  return history.size() - 1;
}

Fate ReferenceModel::fate_of(const FlowEntryModel& entry, uint16_t l4_dport,
                             const std::array<std::array<RuleModel, 256>, 4>& rules) {
  return fates_of(entry, l4_dport, rules, {{0, 0, 0, 0}}).front();
}

std::vector<Fate> ReferenceModel::fates_of(const FlowEntryModel& entry, uint16_t l4_dport,
                                           const std::array<std::array<RuleModel, 256>, 4>& rules,
                                           const std::array<int, 4>& limits) {
  Fate start;
  if (!entry.valid) {
    start.kind = FateKind::NoFlow;
    return {start};
  }
  start.egress = entry.egress;
  int index = (entry.profile << 4) | (l4_dport & 15);
  std::vector<Fate> ended, open{start};
  for (int pass = 0; pass < 4; pass++) {
    int slot = (entry.pass_list >> (3 * pass)) & 7;
    if (!(slot & 4)) continue;
    int pool = slot & 3;
    const RuleModel& rule = rules[size_t(pool)][size_t(index)];
    int limit = limits[size_t(pool)];
    // the answer is ready in cycle t + 3 + H and wins up to t + L
    bool always = limit != 0 && (rule.hang || rule.service >= limit - 2);
    bool never = !rule.hang && (limit == 0 || rule.service + rule.jitter < limit - 2);
    std::vector<Fate> next;
    for (Fate f : open) {
      f.pools[size_t(pass)] = pool;
      f.pass = pass;
      if (rule.hang && limit == 0) {
        f.kind = FateKind::Stuck;
        ended.push_back(f);
        continue;
      }
      if (!never) {
        Fate t = f;
        t.kind = FateKind::Timeout;
        t.late = !rule.hang;
        ended.push_back(t);
      }
      if (always) continue;
      if (rule.verdict == 1) {
        f.kind = FateKind::VerdictDrop;
        ended.push_back(f);
        continue;
      }
      if (rule.verdict >= 2) {
        f.kind = FateKind::Exception;
        ended.push_back(f);
        continue;
      }
      f.pass = -1;
      next.push_back(f);
    }
    open = next;
  }
  for (Fate f : open) {
    f.kind = FateKind::Transmit;
    ended.push_back(f);
  }
  std::vector<Fate> out;
  for (const auto& f : ended)
    if (std::find(out.begin(), out.end(), f) == out.end()) out.push_back(f);
  return out;
}

template <typename T>
static std::vector<T> versions(const std::vector<ReferenceModel::Version<T>>& history, simtime_t from, simtime_t to) {
  // every version that may be in effect at some time in [from, to]: from its
  // issue until the next version is certainly in effect
  std::vector<T> out;
  for (size_t i = 0; i < history.size(); i++) {
    simtime_t start = history[i].issued;
    simtime_t end = i + 1 < history.size() ? history[i + 1].done : NEVER;
    if (start <= to && end > from) out.push_back(history[i].value);
  }
  return out;
}

std::vector<Fate> ReferenceModel::fates(uint16_t flow, uint16_t l4_dport, simtime_t t) const {
  simtime_t from = t;
  simtime_t to = t + race_after;
  std::vector<Fate> out;
  for (const auto& entry : versions(flows_[flow], from, to)) {
    // rule and limit alternatives for the entries this pass-list reads
    int index = (entry.profile << 4) | (l4_dport & 15);
    std::array<std::vector<std::pair<RuleModel, int>>, 4> choice;
    for (int pool = 0; pool < 4; pool++)
      for (const auto& rule : versions(rules_[size_t(pool)][size_t(index)], from, to))
        for (int limit : versions(limits_[size_t(pool)], from, to)) choice[size_t(pool)].push_back({rule, limit});
    std::array<std::array<RuleModel, 256>, 4> rules;
    std::array<int, 4> limits;
    std::array<size_t, 4> pick{{0, 0, 0, 0}};
    while (true) {
      for (int pool = 0; pool < 4; pool++) {
        rules[size_t(pool)][size_t(index)] = choice[size_t(pool)][pick[size_t(pool)]].first;
        limits[size_t(pool)] = choice[size_t(pool)][pick[size_t(pool)]].second;
      }
      for (const auto& fate : fates_of(entry, l4_dport, rules, limits))
        if (std::find(out.begin(), out.end(), fate) == out.end()) out.push_back(fate);
      int pool = 0;
      while (pool < 4 && ++pick[size_t(pool)] >= choice[size_t(pool)].size()) pick[size_t(pool++)] = 0;
      if (pool == 4) break;
    }
  }
  return with_ecc(flow, t, out);
}

// ----------------------------------------------------------------------------
// ECC outcomes
// ----------------------------------------------------------------------------
std::vector<Fate> ReferenceModel::with_ecc(uint16_t flow, simtime_t t, const std::vector<Fate>& in) const {
  std::vector<Fate> out = in;
  for (const auto& m : marks_) {
    if (m.flow != flow) continue;
    bool inside = t >= m.from && t < m.to;
    bool maybe = m.kind == EccMark::Poison && t < m.from && t + poison_reach >= m.from;
    if (!inside && !maybe) continue;
    std::vector<Fate> next;
    auto keep = [&next](const Fate& f) {
      if (std::find(next.begin(), next.end(), f) == next.end()) next.push_back(f);
    };
    for (const auto& f : out) {
      if (f.kind == FateKind::MacDrop || f.kind == FateKind::NoFlow) {
        keep(f);
        continue;
      }
      if (maybe) keep(f);
      Fate g = f;
      if (m.kind == EccMark::Entry) {
        g.unchecked = 15;
        g.restarted = true;
      }
      if (m.kind == EccMark::Poison) g.unchecked |= 1 << m.point;
      if (m.kind == EccMark::Lost && g.lost_at < 0) {
        // a packet that is already a skip stays one and only counts the error
        int last = g.kind == FateKind::Transmit ? 3 : g.pass;
        g.lost_at = m.point;
        g.lost_word0 = m.word0;
        if (m.point <= last) {
          if (g.pass == m.point) g.lost_verdict = g.kind == FateKind::VerdictDrop ? 1 : 2;
          g.kind = FateKind::EccDrop;
          g.pass = m.point;
          for (int pass = m.point + 1; pass < 4; pass++) g.pools[size_t(pass)] = -1;
        }
      }
      keep(g);
    }
    out = next;
  }
  return out;
}

void ReferenceModel::core_reset(simtime_t at) {
  for (auto& m : marks_)
    if (m.kind != EccMark::Lost && m.to > at) m.to = at;
}

void ReferenceModel::add_planted(CounterSet& predicted) const {
  for (const auto& m : marks_) {
    if (m.kind != EccMark::Poison) continue;
    predicted.add(strprintf("rp%d.seq_lost", m.point), 1);
    predicted.add(strprintf("rp%d.ecc_double", m.point), 1);
  }
  for (int point : corrected_) predicted.add(strprintf("rp%d.ecc_corrected", point), 1);
}

bool ReferenceModel::entry_unordered(uint16_t flow, simtime_t t) const {
  for (const auto& m : marks_)
    if (m.kind == EccMark::Entry && m.flow == flow && m.from <= t && m.to > t) return true;
  return false;
}

std::map<std::string, uint64_t> ReferenceModel::contribution(const Fate& fate, int port) {
  std::map<std::string, uint64_t> c;
  if (fate.kind == FateKind::MacDrop) return c;
  if (fate.kind == FateKind::NoFlow) {
    c[strprintf("ft.no_flow%d", port)] = 1;
    return c;
  }
  c["ft.issued"] = 1;
  c["ft.tag_releases"] = 1;
  c[strprintf(fate.restarted ? "flow%03x.reissued" : "flow%03x.issued", fate.flow)] = 1;
  for (int r = 0; r < 4; r++) {
    c[strprintf("rp%d.arrivals", r)] = 1;
    c[strprintf("rp%d.releases", r)] = 1;
  }
  // passes after a drop travel as skips on the direct path
  int last = fate.kind == FateKind::Transmit ? 3 : fate.pass;
  for (int pass = 0; pass < 4; pass++) {
    int pool = pass <= last ? fate.pools[size_t(pass)] : -1;
    if (pool < 0) {
      c[strprintf("xbar.direct%d", pass)] += 1;
      continue;
    }
    c[strprintf("pool%d.dispatched", pool)] += 1;
    c[strprintf("xbar.pool_in%d", pool)] += 1;
    if (fate.kind == FateKind::Stuck && pass == fate.pass) break;
    c[strprintf("xbar.from_pools%d", pass)] += 1;
    // the forced skip counts in neither RETURNED nor a verdict counter
    if (fate.kind == FateKind::Timeout && pass == fate.pass) {
      c[strprintf("pool%d.timeouts", pool)] += 1;
      if (fate.late) c[strprintf("pool%d.late_answers", pool)] += 1;
      continue;
    }
    c[strprintf("pool%d.returned", pool)] += 1;
  }
  if (fate.kind == FateKind::Timeout) {
    c[strprintf("rp%d.exceptions", fate.pass)] = 1;
    c["eg.skips"] = 1;
  } else if (fate.kind == FateKind::Stuck) {
  } else if (fate.kind == FateKind::VerdictDrop) {
    c[strprintf("pool%d.drop", fate.pools[size_t(fate.pass)])] = 1;
    c[strprintf("rp%d.drops", fate.pass)] = 1;
    c["eg.skips"] = 1;
  } else if (fate.kind == FateKind::Exception) {
    c[strprintf("pool%d.exception", fate.pools[size_t(fate.pass)])] = 1;
    c[strprintf("rp%d.exceptions", fate.pass)] = 1;
    c["eg.skips"] = 1;
  } else if (fate.kind == FateKind::EccDrop) {
    // the pool's verdict is counted there, the point counts only the loss
    if (fate.lost_verdict == 1) c[strprintf("pool%d.drop", fate.pools[size_t(fate.pass)])] = 1;
    if (fate.lost_verdict == 2) c[strprintf("pool%d.exception", fate.pools[size_t(fate.pass)])] = 1;
    c["eg.skips"] = 1;
  } else {
    c[strprintf("eg.queued%d", fate.egress)] = 1;
    c[strprintf("eg.sent%d", fate.egress)] = 1;
    c[strprintf("pb.reads%d", port)] = 1;
  }
  if (fate.lost_at >= 0) {
    c[strprintf("rp%d.ecc_drops", fate.lost_at)] = 1;
    c[strprintf("rp%d.ecc_double", fate.lost_at)] = 1;
    // a packet that was a skip already owned no buffer, so nothing leaks
    if (fate.lost_word0 && fate.kind == FateKind::EccDrop)
      c[strprintf("rp%d.ecc_unfreed%d", fate.lost_at, port)] = 1;
  }
  for (int r = 0; r < 4; r++)
    if ((fate.unchecked >> r) & 1) c[strprintf("rp%d.unordered", r)] = 1;
  return c;
}

// ----------------------------------------------------------------------------
// Frame generator
// ----------------------------------------------------------------------------
TrafficGenerator::TrafficGenerator(int port, const Scenario& scenario, uint64_t seed)
    : port_(port), scenario_(scenario), random_(seed * 2 + uint64_t(port) + 1) {
  for (const auto& t : scenario.traffic)
    if (t.port == port) specs_.push_back(&t);
}

void TrafficGenerator::send_now(const FlowSpec* flow, int size, int count) {
  for (int i = 0; i < count; i++) send_marked(flow, size, -1, nullptr);
}

void TrafficGenerator::send_marked(const FlowSpec* flow, int size, int rx_er_at, StartCall on_start) {
  queued_.push_back({flow, size, rx_er_at, std::move(on_start)});
}

bool TrafficGenerator::next(simtime_t now, PhyTxItem& item) {
  if (!running_) return false;
  if (!queued_.empty()) {
    Queued queued = std::move(queued_.front());
    queued_.pop_front();
    Bytes data = build_frame(queued.flow->key, queued.size, 0, random_);
    FrameError error = queued.rx_er_at >= 0 ? FrameError::RxEr : FrameError::None;
    uint64_t record = make_record ? make_record(port_, data, error) : 0;
    uint32_t id = uint32_t(record);
    for (int i = 0; i < 4; i++) data[data.size() - 4 + size_t(i)] = uint8_t(id >> (24 - 8 * i));
    item = PhyTxItem{};
    item.data = data;
    item.record = record;
    item.rx_er_at = queued.rx_er_at;
    generated++;
    next_start_ = std::max(next_start_, now + simtime_t((8.0 + double(data.size()) + 4.0 + 12.0) * 8000.0));
    if (queued.on_start) queued.on_start(now, item);
    return true;
  }
  if (now < next_start_) return false;
  double elapsed_us = to_us(now - t0_);
  std::vector<const TrafficSpec*> active;
  for (const auto* t : specs_) {
    double stop = t->stop_us >= 0 ? t->stop_us : scenario_.traffic_us;
    if (elapsed_us >= t->start_us && elapsed_us < stop) active.push_back(t);
  }
  if (active.empty()) return false;
  const TrafficSpec& spec = *active[round_++ % active.size()];
  if (spec.flows.empty()) return false;
  const FlowSpec* flow = scenario_.flow(spec.flows[random_.below(uint32_t(spec.flows.size()))]);

  int size = spec.sizes.empty() ? spec.size_min + int(random_.below(uint32_t(spec.size_max - spec.size_min + 1)))
                                : spec.sizes[random_.below(uint32_t(spec.sizes.size()))];
  FrameError error = FrameError::None;
  double roll = random_.uniform();
  if ((roll -= spec.p_fcs) < 0) error = FrameError::Fcs;
  else if ((roll -= spec.p_runt) < 0) error = FrameError::Runt;
  else if ((roll -= spec.p_giant) < 0) error = FrameError::Giant;
  else if ((roll -= spec.p_rxer) < 0) error = FrameError::RxEr;
  if (error == FrameError::Runt) size = 40 + int(random_.below(24));
  if (error == FrameError::Giant) size = 1519 + int(random_.below(200));

  Bytes data = build_frame(flow->key, size, 0, random_);
  uint64_t record = make_record ? make_record(port_, data, error) : 0;
  // the record id is written into the last four bytes
  uint32_t id = uint32_t(record);
  for (int i = 0; i < 4; i++) data[data.size() - 4 + size_t(i)] = uint8_t(id >> (24 - 8 * i));

  item = PhyTxItem{};
  item.data = data;
  item.record = record;
  item.bad_fcs = error == FrameError::Fcs;
  if (error == FrameError::RxEr) item.rx_er_at = 14 + int(random_.below(uint32_t(data.size() - 14)));
  generated++;

  // wire time: preamble, frame, FCS and the 12-byte gap, stretched by the load
  double wire_bytes = 8.0 + double(data.size()) + 4.0 + 12.0;
  double load = spec.load > 0 ? spec.load : 1.0;
  next_start_ = now + simtime_t(wire_bytes * 8000.0 / load);
  return true;
}

// ----------------------------------------------------------------------------
// Scoreboard
// ----------------------------------------------------------------------------
uint32_t Scoreboard::new_record(int port, const Bytes& data, FrameError error) {
  FrameRecord r;
  r.id = next_id_++;
  r.in_port = port;
  r.data = data;
  for (int i = 0; i < 4; i++) r.data[r.data.size() - 4 + size_t(i)] = uint8_t(r.id >> (24 - 8 * i));
  r.error = error;
  ParsedKey key = parse_key(r.data);
  r.flow_index = key.flow;
  r.l4_dport = key.l4_dport;
  records_[r.id] = std::move(r);
  return next_id_ - 1;
}

uint32_t Scoreboard::new_replay_record(int port, const Bytes& data, FrameError error) {
  FrameRecord r;
  r.id = next_id_++;
  r.in_port = port;
  r.data = data;
  r.error = error;
  ParsedKey key = parse_key(r.data);
  r.flow_index = key.flow;
  r.l4_dport = key.l4_dport;
  replayed_[r.data].push_back(r.id);
  records_[r.id] = std::move(r);
  return next_id_ - 1;
}

// Of several replayed frames with the same bytes, the earliest still unsent
// is taken. Equal frames cannot be told apart at the egress, so only their
// count and order are checked.
uint32_t Scoreboard::replay_match(const Bytes& frame) const {
  auto it = replayed_.find(frame);
  if (it == replayed_.end()) return 0;
  for (uint32_t id : it->second) {
    const FrameRecord& r = records_.at(id);
    if (r.on_wire && r.good && !r.transmitted) return id;
  }
  return it->second.front();
}

void Scoreboard::on_sent(int port, const PhyTxItem& item, simtime_t start, simtime_t end, bool complete,
                         bool uncertain) {
  if (!item.record) return;
  auto it = records_.find(uint32_t(item.record));
  if (it == records_.end()) return;
  FrameRecord& r = it->second;
  r.on_wire = true;
  r.start = start;
  r.end = end;
  load_dirty_ = true;
  stats.sent++;
  if (!stats.rx_first[port]) stats.rx_first[port] = start;
  stats.rx_last[port] = end;
  stats.rx_bytes[port] += r.data.size() + 4 + 20;
  stats.wire_frames[port]++;
  if (!complete && !(uncertain && r.error == FrameError::None)) {
    r.cut = true;
    stats.cut++;
    stats.cut_on[port]++;
    return;
  }
  r.maybe_cut = !complete;
  if (r.error != FrameError::None) {
    stats.errored++;
    if (r.error == FrameError::Fcs) stats.fcs[port]++;
    if (r.error == FrameError::Runt) stats.runt[port]++;
    if (r.error == FrameError::Giant) stats.giant[port]++;
    if (r.error == FrameError::RxEr) stats.rxer[port]++;
    return;
  }
  stats.good[port]++;
  r.good = true;
  r.order = ++arrival_order_[{r.flow_index, port}];
}

std::vector<Fate> Scoreboard::fates(const FrameRecord& r) const {
  if (!r.good) {
    Fate mac_drop;
    mac_drop.kind = FateKind::MacDrop;
    return {mac_drop};
  }
  std::vector<Fate> out = reference_.fates(r.flow_index, r.l4_dport, r.end);
  for (auto& fate : out) fate.flow = r.flow_index;
  if (r.maybe_cut) {
    Fate mac_drop;
    mac_drop.kind = FateKind::MacDrop;
    out.push_back(mac_drop);
  }
  return out;
}

void Scoreboard::on_received(int port, const Bytes& frame, simtime_t start, simtime_t end) {
  stats.received++;
  if (!stats.tx_first[port]) stats.tx_first[port] = start;
  stats.tx_last[port] = end;
  stats.tx_bytes[port] += frame.size() + 4 + 20;  // with preamble and gap
  take_output(port, frame, end, false);
}

void Scoreboard::take_output(int port, const Bytes& frame, simtime_t end, bool lost) {
  uint32_t id = replay_match(frame);
  if (!id) id = frame_id_of(frame);
  auto it = records_.find(id);
  if (it == records_.end()) {
    errors().error(end, "score", strprintf("port %d sent a frame nobody sent in (%zu bytes, id 0x%08x): %s", port,
                                           frame.size(), id, hex_bytes(frame, 32).c_str()));
    return;
  }
  FrameRecord& r = it->second;
  if (r.data != frame) {
    size_t diff = 0;
    while (diff < frame.size() && diff < r.data.size() && frame[diff] == r.data[diff]) diff++;
    errors().error(end, "score", strprintf("frame 0x%08x on port %d corrupted: %zu bytes (sent %zu), first difference at byte %zu",
                                           id, port, frame.size(), r.data.size(), diff));
    return;
  }
  if (r.transmitted) {
    errors().error(end, "score", strprintf("frame 0x%08x transmitted twice (ports %d and %d)", id, r.tx_port, port));
    return;
  }
  r.transmitted = true;
  r.lost_on_wire = lost;
  r.tx_port = port;
  r.tx_end = end;
  if (!r.on_wire) {
    errors().error(end, "score", strprintf("frame 0x%08x left before it was received", id));
    return;
  }
  bool allowed = false;
  bool order_free = false;  // the last point released it without the order check
  std::vector<Fate> outcomes = fates(r);
  for (const auto& fate : outcomes)
    if (fate.kind == FateKind::Transmit && fate.egress == port) {
      allowed = true;
      order_free |= (fate.unchecked & 8) != 0;
    }
  if (!allowed) {
    std::string expected;
    for (const auto& fate : outcomes) expected += strprintf(" %s/%d", fate_name(fate.kind), fate.egress);
    errors().error(end, "score", strprintf("frame 0x%08x (flow 0x%03x, from port %d) sent on port %d, expected%s",
                                           id, r.flow_index, r.in_port, port, expected.c_str()));
    return;
  }
  if (order_free) return;
  auto key = std::make_tuple(int(r.flow_index), r.in_port, port);
  uint64_t& last = last_out_order_[key];
  if (r.order <= last)
    errors().error(end, "score", strprintf("flow 0x%03x from port %d out of order on port %d: arrival %llu after %llu",
                                           r.flow_index, r.in_port, port, (unsigned long long)r.order,
                                           (unsigned long long)last));
  else
    last = r.order;
}

size_t Scoreboard::outstanding(simtime_t) const {
  size_t n = 0;
  for (const auto& kv : records_) {
    const FrameRecord& r = kv.second;
    if (!r.on_wire || r.transmitted || !r.good) continue;
    std::vector<Fate> outcomes = fates(r);
    bool all_transmit = !outcomes.empty();
    for (const auto& f : outcomes) all_transmit &= f.kind == FateKind::Transmit;
    if (all_transmit && !excused(r, outcomes)) n++;
  }
  return n;
}

int Scoreboard::overtakes(uint16_t flow_index, int in_port) const {
  std::vector<std::pair<simtime_t, uint64_t>> departures;
  for (const auto& kv : records_) {
    const FrameRecord& r = kv.second;
    if (r.transmitted && !r.lost_on_wire && r.good && r.flow_index == flow_index && r.in_port == in_port)
      departures.push_back({r.tx_end, r.order});
  }
  std::sort(departures.begin(), departures.end());
  int count = 0;
  uint64_t least_later = ~0ull;
  for (auto it = departures.rbegin(); it != departures.rend(); ++it) {
    if (it->second > least_later) count++;
    least_later = std::min(least_later, it->second);
  }
  return count;
}

void Scoreboard::finish(simtime_t now, CounterSet& predicted) {
  std::vector<uint32_t> ids;
  for (const auto& kv : records_) ids.push_back(kv.first);
  std::sort(ids.begin(), ids.end());
  int reported = 0;
  for (uint32_t id : ids) {
    const FrameRecord& r = records_[id];
    if (!r.on_wire) continue;
    CorePhase phase = core_phase(r);
    if (phase != CorePhase::Before) {
      bool either = phase == CorePhase::Either;
      uint64_t* good = either ? stats.either_good : stats.counted_good;
      uint64_t* errored = either ? stats.either_errored : stats.counted_errored;
      uint64_t* cut = either ? stats.either_cut : stats.counted_cut;
      if (r.cut) cut[r.in_port]++;
      else if (r.good) good[r.in_port]++;
      else errored[r.in_port]++;
    }
    std::vector<Fate> outcomes = fates(r);
    if (outcomes.size() > 1) ambiguous = true;
    std::vector<std::map<std::string, uint64_t>> options;
    for (const auto& f : outcomes) options.push_back(ReferenceModel::contribution(f, r.in_port));
    bool all_transmit = !outcomes.empty();
    bool any_transmit = false;
    for (const auto& f : outcomes) {
      all_transmit &= f.kind == FateKind::Transmit;
      any_transmit |= f.kind == FateKind::Transmit;
    }
    if (all_transmit) stats.expected++;
    uint64_t leak_min = 1, leak_max = 0;
    for (const auto& f : outcomes) {
      leak_min = std::min<uint64_t>(leak_min, f.leaks());
      leak_max = std::max<uint64_t>(leak_max, f.leaks());
    }
    if (!outcomes.empty() && phase == CorePhase::After) {
      stats.leaked_min[r.in_port] += leak_min;
      stats.leaked_max[r.in_port] += leak_max;
    }
    for (const auto& f : outcomes)
      if (f.kind == FateKind::Stuck && reported++ < 10)
        errors().error(now, "score", strprintf("frame 0x%08x (flow 0x%03x) met a hung engine in pool %d with the "
                                               "timeout disabled", id, r.flow_index, f.pools[size_t(f.pass)]));
    // A core reset clears every sequencer counter, so a frame taken before it
    // counts nowhere and one that met its flush may count nowhere.
    auto add = [&](std::vector<std::map<std::string, uint64_t>>& list) {
      if (phase == CorePhase::Before) list = {{}};
      if (phase == CorePhase::Either) list.push_back({});
      predicted.add_alternatives(list);
    };
    if (r.transmitted) {
      check_departure(r);
      add(options);
      continue;
    }
    if (!any_transmit) {
      stats.dropped_as_predicted++;
      if (phase != CorePhase::Before && nontransmit_losses(r, outcomes, options)) loss.early_down++;
      add(options);
      continue;
    }
    if (!all_transmit) {
      add(options);
      continue;
    }
    int why = excuses(r, outcomes);
    if (why) {
      stats.excused++;
      if (phase != CorePhase::Before) {
        std::vector<std::map<std::string, uint64_t>> taken;
        if (why & (ByIngress | ByEgress)) taken = outage_options(r, outcomes, phase == CorePhase::Either ? why | ByIngress : why);
        if (why & BySys)
          for (const auto& f : outcomes)
            for (const auto& o : sys_reset_options(f, r.in_port)) taken.push_back(o);
        if (!taken.empty()) options = taken;
      }
      add(options);
      continue;
    }
    add(options);
    stats.missing++;
    if (reported++ < 10)
      errors().error(now, "score", strprintf("frame 0x%08x (flow 0x%03x, %zu bytes, from port %d at %.3f us) never left on port %d",
                                             id, r.flow_index, r.data.size() + 4, r.in_port, to_us(r.end),
                                             outcomes[0].egress));
  }
  if (stats.missing > 10)
    errors().error(now, "score", strprintf("%llu frames missing in all", (unsigned long long)stats.missing));
  finish_outages(now);
}

// ----------------------------------------------------------------------------
// Link and clock loss
// ----------------------------------------------------------------------------
void Scoreboard::on_lost(int port, const Bytes& frame, simtime_t, simtime_t end) { take_output(port, frame, end, true); }

void Scoreboard::on_link(int port, bool up, bool clock, simtime_t at) {
  if (!up) {
    outages_.push_back(Outage{port, clock, at, NEVER});
    return;
  }
  for (auto it = outages_.rbegin(); it != outages_.rend(); ++it)
    if (it->port == port && it->clock == clock && it->up == NEVER) {
      it->up = at;
      return;
    }
}

static uint64_t words_of(const FrameRecord& r) { return (r.data.size() + 7) / 8; }

static simtime_t wire_time(const FrameRecord& r) { return simtime_t(r.data.size() + 4 + 20) * 8 * NS; }

void Scoreboard::build_egress_load() const {
  if (!load_dirty_) return;
  std::array<std::vector<std::pair<simtime_t, simtime_t>>, 2> arrivals;
  for (const auto& kv : records_) {
    const FrameRecord& r = kv.second;
    if (!r.on_wire || !r.good) continue;
    int ports = 0;
    for (const auto& f : fates(r))
      if (f.kind == FateKind::Transmit && f.egress >= 0) ports |= 1 << f.egress;
    for (int q = 0; q < 2; q++)
      if ((ports >> q) & 1) arrivals[size_t(q)].push_back({r.end, wire_time(r)});
  }
  for (int q = 0; q < 2; q++) {
    auto& list = arrivals[size_t(q)];
    std::sort(list.begin(), list.end());
    EgressLoad& load = load_[size_t(q)];
    load.end.clear();
    load.finish.clear();
    simtime_t busy_until = 0;
    for (const auto& a : list) {
      busy_until = std::max(busy_until, a.first) + a.second;
      load.end.push_back(a.first);
      load.finish.push_back(busy_until);
    }
  }
  load_dirty_ = false;
}

// Latest time the frame can still be inside the DUT: every frame for the port
// that ended arriving up to one sequencer bound after it has been sent by a
// work-conserving port at line rate, one sequencer bound and one transmit
// bound later, plus any time the partner held the port by PAUSE.
simtime_t Scoreboard::done_bound(const FrameRecord& r, int egress) const {
  build_egress_load();
  simtime_t x = r.end + sequencer_bound;
  const EgressLoad& load = load_[size_t(egress)];
  simtime_t v = x;
  auto it = std::upper_bound(load.end.begin(), load.end.end(), x);
  if (it != load.end.begin()) v = std::max(v, load.finish[size_t(it - load.end.begin()) - 1]);
  return v + sequencer_bound + transmit_bound + partner_hold[egress];
}

bool Scoreboard::ingress_outage(const FrameRecord& r, size_t index) const {
  const Outage& o = outages_[index];
  if (r.in_port != o.port) return false;
  simtime_t back = o.up == NEVER ? NEVER : o.up + (o.clock ? clock_return : link_return);
  if (r.start >= o.down && r.start <= back) return true;
  if (!o.flushes() || r.end > o.down) return false;
  // A stopped clock or an RX reset flushes the RX FIFO, which holds at most
  // rx_fifo_words of the frames that ended last.
  auto cached = fifo_oldest_.find(index);
  if (cached == fifo_oldest_.end()) {
    std::vector<std::pair<simtime_t, uint64_t>> before;
    for (const auto& kv : records_) {
      const FrameRecord& other = kv.second;
      if (other.on_wire && other.in_port == o.port && other.end <= o.down) before.push_back({other.end, words_of(other)});
    }
    std::sort(before.rbegin(), before.rend());
    simtime_t oldest = 0;
    uint64_t words = 0;
    for (const auto& b : before) {
      words += b.second;
      if (words >= uint64_t(rx_fifo_words)) {
        oldest = b.first;
        break;
      }
    }
    cached = fifo_oldest_.insert({index, oldest}).first;
  }
  return r.end >= cached->second;
}

// A core reset takes every packet in flight and every frame whose first word
// met the RX FIFO flush. A clk_sys reset takes the packets whose data was
// written before it or whose write it cut (Specification, section 2.3), so a
// frame that started arriving after it was asserted must leave. Either takes
// only frames that had not left by their in-flight bound before it.
int Scoreboard::excuses(const FrameRecord& r, const std::vector<Fate>& outcomes) const {
  int why = 0;
  for (const auto& m : resets_) {
    simtime_t latest_start = m.core ? (m.released == NEVER ? NEVER : m.released + flush_margin) : m.asserted;
    if (r.start >= latest_start) continue;
    for (const auto& f : outcomes)
      if (f.kind == FateKind::Transmit && done_bound(r, f.egress) >= m.asserted) why |= m.core ? ByReset : BySys;
  }
  for (size_t i = 0; i < outages_.size(); i++) {
    const Outage& o = outages_[i];
    if (ingress_outage(r, i)) why |= ByIngress;
    simtime_t back = o.up == NEVER ? NEVER : o.up + (o.clock ? clock_return : link_return);
    if (r.end > back) continue;
    for (const auto& f : outcomes)
      if (f.kind == FateKind::Transmit && f.egress == o.port && done_bound(r, f.egress) >= o.down) why |= ByEgress;
  }
  return why;
}

CorePhase Scoreboard::core_phase(const FrameRecord& r) const {
  const ResetMark* last = nullptr;
  for (const auto& m : resets_)
    if (m.core) last = &m;
  if (!last) return CorePhase::After;
  if (r.start < last->asserted) return CorePhase::Before;
  if (last->released == NEVER || r.start < last->released + flush_margin) return CorePhase::Either;
  return CorePhase::After;
}

uint64_t Scoreboard::frames_overlapping(int port, simtime_t from, simtime_t to) const {
  uint64_t n = 0;
  for (const auto& kv : records_) {
    const FrameRecord& r = kv.second;
    n += r.on_wire && r.in_port == port && r.start <= to && r.end >= from;
  }
  return n;
}

void Scoreboard::check_departure(const FrameRecord& r) {
  if (windows_.empty() && outages_.empty()) return;
  if (r.lost_on_wire) {
    loss.on_wire[r.tx_port]++;
    loss.on_wire_words[r.tx_port] += words_of(r);
    for (const auto& o : outages_)
      if (o.port == r.tx_port && r.tx_end >= o.down && r.tx_end <= o.up && r.end >= o.down)
        errors().error(r.tx_end, "score", strprintf("frame 0x%08x arrived %.3f us after port %d lost link and was sent into the dead link",
                                                    r.id, to_us(r.end - o.down), o.port));
  }
  // frames that met a reset are not held to the bound
  for (const auto& w : windows_)
    if (r.end <= w.to && r.tx_end >= w.from) return;
  double slack = to_us(done_bound(r, r.tx_port)) - to_us(r.tx_end);
  loss.worst_slack_us = std::min(loss.worst_slack_us, slack);
  if (slack < 0) loss.bound_misses++;
}

// A packet that a pool drops, rejects or times out at pass p can find its
// egress port down at an earlier release and leave there as a port-down skip,
// and one from a port that lost its link or clock may be lost before
// admission. Returns whether a port-down outcome was added.
bool Scoreboard::nontransmit_losses(const FrameRecord& r, const std::vector<Fate>& outcomes,
                                    std::vector<std::map<std::string, uint64_t>>& options) {
  bool any = false, ingress = false;
  for (size_t i = 0; i < outages_.size(); i++) {
    const Outage& o = outages_[i];
    ingress |= ingress_outage(r, i);
    simtime_t back = o.up == NEVER ? NEVER : o.up + (o.clock ? clock_return : link_return);
    if (r.end > back) continue;
    for (const auto& f : outcomes) {
      if (f.kind != FateKind::VerdictDrop && f.kind != FateKind::Exception && f.kind != FateKind::Timeout) continue;
      if (f.egress != o.port || f.pass <= 0 || done_bound(r, f.egress) < o.down) continue;
      for (int point = 0; point < f.pass; point++) options.push_back(port_down_contribution(f, point));
      any = true;
    }
  }
  if (ingress) {
    options.push_back({});
    loss.ingress++;
    loss.ingress_lost[r.in_port]++;
  }
  return any;
}

uint32_t Scoreboard::take_logged_timeout(int pool, int flow, int seq, int pass, bool exact_seq) {
  std::vector<uint32_t> ids;
  for (const auto& kv : records_) ids.push_back(kv.first);
  std::sort(ids.begin(), ids.end());
  for (uint32_t id : ids) {
    const FrameRecord& r = records_[id];
    if (!r.on_wire || !r.good || r.flow_index != flow || logged_.count(id)) continue;
    if (exact_seq && int((r.order - 1) & 0xFFFF) != seq) continue;
    for (const auto& f : fates(r))
      if (f.kind == FateKind::Timeout && f.pass == pass && f.pools[size_t(pass)] == pool) {
        logged_[id] = true;
        return id;
      }
  }
  return 0;
}

std::vector<std::map<std::string, uint64_t>> Scoreboard::outage_options(const FrameRecord& r,
                                                                        const std::vector<Fate>& outcomes, int why) {
  std::vector<std::map<std::string, uint64_t>> options;
  if (why & ByEgress)
    for (const auto& f : outcomes)
      if (f.kind == FateKind::Transmit)
        for (int point = 0; point <= 4; point++) options.push_back(port_down_contribution(f, point));
  if (why & ByIngress) {
    // lost before admission: nothing counted in the sequencer
    options.push_back({});
    loss.ingress++;
    loss.ingress_lost[r.in_port]++;
  } else {
    loss.egress_only++;
  }
  return options;
}

void Scoreboard::finish_outages(simtime_t now) {
  if (windows_.empty() && outages_.empty()) return;
  // The egress checks port_up as it takes a queue head, so at most the TX FIFO
  // (512 words), the frame being read into it and one frame taken while the
  // loss crossed into clk_core can still go out on a dead link.
  const uint64_t dead_link_words = 512 + 2 * 190;
  for (int q = 0; q < 2; q++)
    if (loss.on_wire_words[q] > dead_link_words)
      errors().error(now, "score", strprintf("port %d sent %llu words into a dead link, at most %llu expected", q,
                                             (unsigned long long)loss.on_wire_words[q],
                                             (unsigned long long)dead_link_words));
  if (loss.bound_misses)
    errors().error(now, "score", strprintf("%llu frames left after their in-flight bound (worst by %.3f us), so the "
                                           "bound that excuses lost frames does not hold",
                                           (unsigned long long)loss.bound_misses, -loss.worst_slack_us));
}

std::vector<std::map<std::string, uint64_t>> sys_reset_options(const Fate& fate, int ingress_port) {
  if (fate.kind != FateKind::Transmit) return {ReferenceModel::contribution(fate, ingress_port)};
  std::map<std::string, uint64_t> sent = ReferenceModel::contribution(fate, ingress_port);
  std::map<std::string, uint64_t> read_error = sent;
  read_error.erase(strprintf("eg.sent%d", fate.egress));
  read_error["eg.read_errors"] = 1;
  read_error[strprintf("pb.read_errors%d", fate.egress)] = 1;
  read_error[strprintf("mac%d.tx_error_drops", fate.egress)] = 1;
  return {sent, read_error};
}

std::map<std::string, uint64_t> port_down_contribution(const Fate& fate, int point) {
  std::map<std::string, uint64_t> c;
  c["ft.issued"] = 1;
  c["ft.tag_releases"] = 1;
  c[strprintf(fate.restarted ? "flow%03x.reissued" : "flow%03x.issued", fate.flow)] = 1;
  for (int r = 0; r < 4; r++) {
    c[strprintf("rp%d.arrivals", r)] = 1;
    c[strprintf("rp%d.releases", r)] = 1;
  }
  for (int pass = 0; pass < 4; pass++) {
    int pool = pass <= point ? fate.pools[size_t(pass)] : -1;
    if (pool < 0) {
      c[strprintf("xbar.direct%d", pass)] += 1;
      continue;
    }
    c[strprintf("pool%d.dispatched", pool)] += 1;
    c[strprintf("pool%d.returned", pool)] += 1;
    c[strprintf("xbar.pool_in%d", pool)] += 1;
    c[strprintf("xbar.from_pools%d", pass)] += 1;
  }
  if (point < 4) {
    c[strprintf("rp%d.port_down", point)] = 1;
    c["eg.skips"] = 1;
  } else {
    c[strprintf("eg.queued%d", fate.egress)] = 1;
    c[strprintf("eg.port_down%d", fate.egress)] = 1;
  }
  return c;
}

// ----------------------------------------------------------------------------
// Rate criterion
// ----------------------------------------------------------------------------
void Scoreboard::window_bytes(simtime_t from, simtime_t to, uint64_t offered[2], uint64_t carried[2]) const {
  for (int q = 0; q < 2; q++) offered[q] = carried[q] = 0;
  for (const auto& kv : records_) {
    const FrameRecord& r = kv.second;
    if (!r.on_wire || !r.good) continue;
    uint64_t bytes = r.data.size() + 4 + 20;
    if (r.end >= from && r.end <= to) {
      std::vector<Fate> outcomes = fates(r);
      if (!outcomes.empty() && outcomes[0].kind == FateKind::Transmit) offered[outcomes[0].egress] += bytes;
    }
    if (r.transmitted && !r.lost_on_wire && r.tx_end >= from && r.tx_end <= to) carried[r.tx_port] += bytes;
  }
}

void Scoreboard::in_flight(simtime_t t, uint64_t frames[2]) const {
  frames[0] = frames[1] = 0;
  for (const auto& kv : records_) {
    const FrameRecord& r = kv.second;
    if (!r.on_wire || !r.good || r.end > t) continue;
    if (r.transmitted && r.tx_end <= t) continue;
    std::vector<Fate> outcomes = fates(r);
    if (!outcomes.empty() && outcomes[0].kind == FateKind::Transmit) frames[outcomes[0].egress]++;
  }
}
