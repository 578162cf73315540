// ============================================================================
// refmodel.h
// Reference model, frame generator and egress scoreboard
// ============================================================================
#pragma once

#include <array>
#include <deque>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

#include "frame.h"
#include "rgmii_phy.h"
#include "scenario.h"

// ----------------------------------------------------------------------------
// Tables as software programmed them
// ----------------------------------------------------------------------------
struct FlowEntryModel {
  bool valid = false;
  uint16_t pass_list = 0;
  int egress = 0;
  int profile = 0;
  bool operator==(const FlowEntryModel& o) const {
    return valid == o.valid && pass_list == o.pass_list && egress == o.egress && profile == o.profile;
  }
};

struct RuleModel {
  int verdict = 0;
  int service = 16;
  int jitter = 0;
  bool hang = false;
};

// Timeout: the slot of pass `pass` timed out and its forced skip ended the
// packet there. Stuck: a hung engine in a pool whose timeout is disabled.
enum class FateKind { Transmit, MacDrop, NoFlow, VerdictDrop, Exception, EccDrop, Timeout, Stuck };

struct Fate {
  FateKind kind = FateKind::Transmit;
  int pass = -1;                         // pass whose verdict dropped it, or whose point lost it
  int egress = -1;
  int flow = 0;
  std::array<int, 4> pools{{-1, -1, -1, -1}};  // pool that ran each pass
  // ECC outcomes: the point whose stored descriptor had a double-bit error,
  // whether word 0 was lost with it (the buffer of a packet that was not a
  // skip there then leaks and counts in ECC_UNFREED of its ingress device),
  // the verdict its pool gave on that pass, and the points that release the
  // packet without the order check
  int lost_at = -1;
  bool lost_word0 = false;
  int lost_verdict = 0;
  int unchecked = 0;
  // issued after a double-bit error zeroed the entry, so its sequence number
  // counts from zero again
  bool restarted = false;
  // a timed-out engine that answers after the timeout, its answer discarded
  bool late = false;
  bool operator==(const Fate& o) const {
    return kind == o.kind && pass == o.pass && egress == o.egress && pools == o.pools && lost_at == o.lost_at &&
           lost_word0 == o.lost_word0 && unchecked == o.unchecked && restarted == o.restarted && late == o.late;
  }
  // a buffer that stays allocated until the next core reset
  bool leaks() const { return kind == FateKind::EccDrop && lost_word0; }
};

const char* fate_name(FateKind kind);

// ----------------------------------------------------------------------------
// Counters as [min, max] ranges
// ----------------------------------------------------------------------------
struct CounterRange {
  uint64_t min = 0, max = 0;
};

// A weighted sum of counters, predicted as one range. A frame whose
// alternatives move a count from one counter to another keeps the sum, which
// the separate ranges of the two counters cannot hold.
struct CounterRelation {
  std::map<std::string, int> weights;
  int64_t min = 0, max = 0;
};

class CounterSet {
 public:
  void add(const std::string& name, uint64_t min, uint64_t max);
  void add(const std::string& name, uint64_t value) { add(name, value, value); }
  // adds every counter of `options` as a range over the alternatives
  void add_alternatives(const std::vector<std::map<std::string, uint64_t>>& options);
  const std::map<std::string, CounterRange>& all() const { return counters_; }
  CounterRange get(const std::string& name) const;

  // Declared before the first add, so that every contribution reaches it
  void relate(const std::string& name, const std::map<std::string, int>& weights);
  const std::map<std::string, CounterRelation>& relations() const { return relations_; }

 private:
  void add_counter(const std::string& name, uint64_t min, uint64_t max);

  std::map<std::string, CounterRange> counters_;
  std::map<std::string, CounterRelation> relations_;
};

// ----------------------------------------------------------------------------
// Reference model
// ----------------------------------------------------------------------------
class ReferenceModel {
 public:
  ReferenceModel();

  // A change is recorded when it is issued and marked done once it is certainly
  // in effect; until then the version before it stays possible.
  size_t set_flow(simtime_t issued, uint16_t index, const FlowEntryModel& entry);
  size_t set_rule(simtime_t issued, int pool, int index, const RuleModel& rule);
  void flow_done(uint16_t index, size_t version, simtime_t done) { flows_[index][version].done = done; }
  void rule_done(int pool, int index, size_t version, simtime_t done) {
    rules_[size_t(pool)][size_t(index)][version].done = done;
  }
  // TIMEOUT_LIMIT, sampled by each slot at its take
  size_t set_limit(simtime_t issued, int pool, int limit);
  void limit_done(int pool, size_t version, simtime_t done) { limits_[size_t(pool)][version].done = done; }
  int limit(int pool) const { return limits_[size_t(pool)].back().value; }
  const FlowEntryModel& flow(uint16_t index) const { return flows_[index].back().value; }
  const RuleModel& rule(int pool, int index) const { return rules_[size_t(pool)][size_t(index)].back().value; }

  // Every outcome the DUT may legally give a good frame that finished
  // arriving at `t`; more than one only near a software table change.
  std::vector<Fate> fates(uint16_t flow, uint16_t l4_dport, simtime_t t) const;
  static Fate fate_of(const FlowEntryModel& entry, uint16_t l4_dport,
                      const std::array<std::array<RuleModel, 256>, 4>& rules);
  // With the pools' limits: a hold time H times out when H >= L - 2, so a
  // rule whose jitter reaches across that line gives both outcomes.
  static std::vector<Fate> fates_of(const FlowEntryModel& entry, uint16_t l4_dport,
                                    const std::array<std::array<RuleModel, 256>, 4>& rules,
                                    const std::array<int, 4>& limits);
  static std::map<std::string, uint64_t> contribution(const Fate& fate, int ingress_port);

  // the table lookups of a frame happen within this time after it arrived
  simtime_t race_after = 100 * US;

  // ECC outcomes, each for the frames of one flow that finished arriving in
  // [from, to). A flow entry zeroed by a double-bit error issues unordered
  // descriptors until a core reset. A poisoned expected entry releases the
  // flow unchecked at that point until a core reset, and frames up to
  // poison_reach before `from` may still be held there. A lost descriptor
  // leaves its point as a skip.
  void flow_unordered(uint16_t flow, simtime_t from) { marks_.push_back({EccMark::Entry, -1, flow, false, from, NEVER}); }
  void point_poisoned(int point, uint16_t flow, simtime_t from) {
    marks_.push_back({EccMark::Poison, point, flow, false, from, NEVER});
  }
  void descriptor_lost(int point, uint16_t flow, bool word0, simtime_t from, simtime_t to) {
    marks_.push_back({EccMark::Lost, point, flow, word0, from, to});
  }
  // a single-bit error planted at a point is corrected once
  void corrected(int point) { corrected_.push_back(point); }
  void core_reset(simtime_t at);
  simtime_t poison_reach = 2000 * US;
  // counts of each poisoning and correction, which belong to no frame
  void add_planted(CounterSet& predicted) const;
  // the entry's unordered bit as a read command shows it at `t`
  bool entry_unordered(uint16_t flow, simtime_t t) const;

  template <typename T>
  struct Version {
    simtime_t issued, done;
    T value;
  };

 private:
  std::vector<std::vector<Version<FlowEntryModel>>> flows_;
  std::array<std::array<std::vector<Version<RuleModel>>, 256>, 4> rules_;
  std::array<std::vector<Version<int>>, 4> limits_;

  struct EccMark {
    enum Kind { Entry, Poison, Lost } kind;
    int point;
    uint16_t flow;
    bool word0;
    simtime_t from, to;
  };
  std::vector<EccMark> marks_;
  std::vector<int> corrected_;
  std::vector<Fate> with_ecc(uint16_t flow, simtime_t t, const std::vector<Fate>& in) const;
};

// ----------------------------------------------------------------------------
// Frame generator
// ----------------------------------------------------------------------------
enum class FrameError { None, Fcs, Runt, Giant, RxEr };

class TrafficGenerator {
 public:
  TrafficGenerator(int port, const Scenario& scenario, uint64_t seed);
  void start(simtime_t t0) { t0_ = t0; running_ = true; next_start_ = t0; }
  bool running() const { return running_; }
  // PHY pull: a frame when one is due
  bool next(simtime_t now, PhyTxItem& item);
  // frames of one flow sent ahead of the traffic statements, as soon as the
  // wire is free
  void send_now(const FlowSpec* flow, int size, int count);
  // one such frame with RX_ER on byte rx_er_at after the SFD, and a call when
  // its first preamble byte goes on the pins
  using StartCall = std::function<void(simtime_t start, const PhyTxItem& item)>;
  void send_marked(const FlowSpec* flow, int size, int rx_er_at, StartCall on_start);
  std::function<uint64_t(int port, const Bytes& data, FrameError error)> make_record;
  uint64_t generated = 0;

 private:
  struct Queued {
    const FlowSpec* flow;
    int size;
    int rx_er_at;
    StartCall on_start;
  };
  std::deque<Queued> queued_;
  int port_;
  const Scenario& scenario_;
  Random random_;
  std::vector<const TrafficSpec*> specs_;
  simtime_t t0_ = 0;
  bool running_ = false;
  simtime_t next_start_ = 0;
  size_t round_ = 0;
};

// ----------------------------------------------------------------------------
// Scoreboard
// ----------------------------------------------------------------------------
// Span of a reset that may hold frames past their in-flight bound: from the
// request until the domain is back and one RX FIFO has drained
struct LossWindow {
  simtime_t from = 0, to = 0;
  std::string why;
};

struct FrameRecord {
  uint32_t id = 0;
  int in_port = 0;
  Bytes data;
  FrameError error = FrameError::None;
  uint16_t flow_index = 0;
  uint16_t l4_dport = 0;
  simtime_t start = 0, end = 0;
  bool on_wire = false;
  uint64_t order = 0;
  bool good = false;
  bool maybe_cut = false;    // cut so late that it may have been taken whole
  bool cut = false;          // cut by the partner's link or clock loss
  bool transmitted = false;
  bool lost_on_wire = false; // sent by the DUT while the partner's link was down
  int tx_port = -1;
  simtime_t tx_end = 0;
};

// Link or receive clock of one port lost from `down` to `up`, as the PHY saw it,
// or a reset of the port's RX domain from its request to its release
struct Outage {
  int port = 0;
  bool clock = false;
  simtime_t down = NEVER, up = NEVER;
  bool reset = false;
  // both flush the RX FIFO
  bool flushes() const { return clock || reset; }
};

// Core or clk_sys reset: request written, reset asserted and released as the
// loss monitor saw them
struct ResetMark {
  bool core = true;
  simtime_t request = 0, asserted = 0, released = NEVER;

  // The monitor samples at the falling edge of clk_core, half a core cycle
  // after a core reset asserts and up to one core cycle after a clk_sys reset
  // does, so only the core time is moved back.
  simtime_t assert_edge() const { return core ? asserted - 10 * NS : asserted; }
};

// Where a frame stands against the last core reset, for the counters it clears
enum class CorePhase { After, Either, Before };

// Frames lost around link and clock losses, by what may have taken them
struct OutageLoss {
  uint64_t egress_only = 0;       // may only have left through the port-down drop path
  uint64_t ingress = 0;           // may have been lost before admission
  uint64_t on_wire[2] = {0, 0};   // sent into a dead link
  uint64_t on_wire_words[2] = {0, 0};
  uint64_t ingress_lost[2] = {0, 0};
  uint64_t early_down = 0;        // dropped or timed out later, or taken by the port-down path first
  uint64_t bound_misses = 0;      // frames that left after their in-flight bound
  double worst_slack_us = 1e30;   // least margin of any frame to its bound
};

class Scoreboard {
 public:
  explicit Scoreboard(ReferenceModel& reference) : reference_(reference) {}

  uint32_t new_record(int port, const Bytes& data, FrameError error);
  // A replayed frame keeps its bytes, so its record is found by them at the
  // egress rather than by an id in the payload
  uint32_t new_replay_record(int port, const Bytes& data, FrameError error);
  void on_sent(int port, const PhyTxItem& item, simtime_t start, simtime_t end, bool complete, bool uncertain = false);
  void on_received(int port, const Bytes& frame, simtime_t start, simtime_t end);
  void add_window(const LossWindow& window) { windows_.push_back(window); }
  void set_resets(const std::vector<ResetMark>& marks) { resets_ = marks; }
  void add_rx_reset(int port, simtime_t request, simtime_t release) {
    outages_.push_back(Outage{port, false, request, release, true});
  }
  // frames of a port on the wire at some time in [from, to]
  uint64_t frames_overlapping(int port, simtime_t from, simtime_t to) const;
  void on_lost(int port, const Bytes& frame, simtime_t start, simtime_t end);
  void on_link(int port, bool up, bool clock, simtime_t at);
  const std::vector<Outage>& outages() const { return outages_; }
  // wire bytes offered for each egress (by arrival end) and carried on it (by
  // departure end) in [from, to]
  void window_bytes(simtime_t from, simtime_t to, uint64_t offered[2], uint64_t carried[2]) const;
  // frames bound for each egress that had ended arriving by t and not yet left
  void in_flight(simtime_t t, uint64_t frames[2]) const;

  // frames still expected at the egress
  size_t outstanding(simtime_t now) const;
  // frames of one flow and ingress port that left ahead of one that arrived before them
  int overtakes(uint16_t flow_index, int in_port) const;
  // end of run: every frame accounted for; returns the predicted counters
  void finish(simtime_t now, CounterSet& predicted);

  // The frame that an exception-log record names: good, of that flow with
  // that sequence number, and timed out at that pass in that pool. A record
  // naming no such frame, or one already logged, returns 0. Without
  // exact_seq, a resent or lost frame has moved the numbers and any timed-out
  // frame of the flow at that pass is taken.
  uint32_t take_logged_timeout(int pool, int flow, int seq, int pass, bool exact_seq);

  struct Stats {
    uint64_t sent = 0, received = 0, expected = 0, excused = 0, missing = 0, dropped_as_predicted = 0;
    uint64_t leaked_min[2] = {0, 0}, leaked_max[2] = {0, 0};  // buffers of each device lost with word 0
    uint64_t errored = 0, cut = 0;
    uint64_t wire_frames[2] = {0, 0};
    uint64_t good[2] = {0, 0}, fcs[2] = {0, 0}, runt[2] = {0, 0}, giant[2] = {0, 0}, rxer[2] = {0, 0};
    uint64_t cut_on[2] = {0, 0};
    uint64_t tx_bytes[2] = {0, 0};
    simtime_t tx_first[2] = {0, 0}, tx_last[2] = {0, 0};
    uint64_t rx_bytes[2] = {0, 0};
    simtime_t rx_first[2] = {0, 0}, rx_last[2] = {0, 0};
    // frames counted by the ingress since the last core reset, and those that
    // may or may not be
    uint64_t counted_good[2] = {0, 0}, counted_errored[2] = {0, 0}, counted_cut[2] = {0, 0};
    uint64_t either_good[2] = {0, 0}, either_errored[2] = {0, 0}, either_cut[2] = {0, 0};
  } stats;
  bool ambiguous = false;   // some frame had more than one legal outcome

  // the RX FIFO flush of a core reset ends within this time of the release
  simtime_t flush_margin = 1 * US;

  // ---- in-flight bound, set by the bench
  simtime_t sequencer_bound = 0;       // wire end of a frame to its egress queue
  simtime_t transmit_bound = 0;        // queue head to the wire, beyond the wire time
  simtime_t partner_hold[2] = {0, 0};  // time the partner held the DUT by PAUSE
  simtime_t link_return = 0;           // link-up to port_up and the first frame taken
  simtime_t clock_return = 0;          // clock start to the same, through the RX reset
  int rx_fifo_words = 1024;
  OutageLoss loss;

 private:
  enum Excuse { ByReset = 1, ByIngress = 2, ByEgress = 4, BySys = 8 };
  bool excused(const FrameRecord& r, const std::vector<Fate>& outcomes) const {
    return excuses(r, outcomes) != 0;
  }
  int excuses(const FrameRecord& r, const std::vector<Fate>& outcomes) const;
  simtime_t done_bound(const FrameRecord& r, int egress) const;
  void build_egress_load() const;
  bool ingress_outage(const FrameRecord& r, size_t outage) const;
  CorePhase core_phase(const FrameRecord& r) const;
  bool sys_taken(const FrameRecord& r, const std::vector<Fate>& outcomes) const;
  void take_output(int port, const Bytes& frame, simtime_t end, bool lost);
  void check_departure(const FrameRecord& r);
  std::vector<std::map<std::string, uint64_t>> outage_options(const FrameRecord& r, const std::vector<Fate>& outcomes,
                                                               int why);
  void finish_outages(simtime_t now);
  bool nontransmit_losses(const FrameRecord& r, const std::vector<Fate>& outcomes,
                          std::vector<std::map<std::string, uint64_t>>& options);
  // outcomes are worked out when needed, so that table changes recorded after
  // the frame arrived are taken into account
  std::vector<Fate> fates(const FrameRecord& r) const;

  ReferenceModel& reference_;
  std::unordered_map<uint32_t, FrameRecord> records_;
  uint32_t next_id_ = 0x00010001;
  std::map<std::pair<int, int>, uint64_t> arrival_order_;         // (flow, in_port)
  std::map<std::tuple<int, int, int>, uint64_t> last_out_order_;  // (flow, in_port, egress)
  std::vector<LossWindow> windows_;
  std::vector<ResetMark> resets_;
  std::map<uint32_t, bool> seen_;
  std::map<uint32_t, bool> logged_;
  std::map<Bytes, std::vector<uint32_t>> replayed_;
  uint32_t replay_match(const Bytes& frame) const;

  // fluid model of each egress port at line rate, rebuilt after new frames
  struct EgressLoad {
    std::vector<simtime_t> end, finish;
  };
  std::vector<Outage> outages_;
  mutable std::array<EgressLoad, 2> load_;
  mutable bool load_dirty_ = true;
  mutable std::map<size_t, simtime_t> fifo_oldest_;  // outage to oldest frame end its flush may take
};

// Counter contributions of a frame that a clk_sys reset took after its
// admission: read back with an error, counted by egress port, and dropped by
// the TX MAC, or flushed from the TX FIFO or cut on the wire after the egress
// sent it
std::vector<std::map<std::string, uint64_t>> sys_reset_options(const Fate& fate, int ingress_port);

// Counter contributions of a frame that left through the port-down drop path:
// dropped at the release of reorder point `point` (0 to 3), or freed unsent
// from the egress queue (point 4)
std::map<std::string, uint64_t> port_down_contribution(const Fate& fate, int point);
