// ============================================================================
// sfc_tb.cpp
// Top-level Verilator testbench of sfc_top
// ============================================================================
#include <algorithm>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>

#include "Vsfc_top.h"
#include "verilated.h"
#include "verilated_cov.h"

#include "frame.h"
#include "harness.h"
#include "pcap.h"
#include "refmodel.h"
#include "regmap.h"
#include "scenario.h"
#include "tb_common.h"
#include "usb_host.h"

// Releases of each domain reset, from the monitor bound into sfc_top: bus
// cycles from each release to the first register access
static std::vector<int> release_delay[6];
static bool counting_releases = false;

extern "C" void tb_first_bus_cycle(int domain, int cycles) {
  if (counting_releases && domain >= 0 && domain < 6) release_delay[domain].push_back(cycles);
}

// Flow-table register accesses around a core reset, from the monitor bound
// into sfc_flowtable
struct TargetAccess {
  bool write;
  int addr, rise_cycle;
  bool held_in_reset;
};
struct TargetRelease {
  int first_cycle;
  bool valid_high;
  uint64_t at;             // simulation time of the report
};
static std::vector<TargetAccess> flowtable_accesses;
static std::vector<TargetRelease> flowtable_releases;

extern "C" void tb_flowtable_access(int write, int addr, int rise_cycle, int high_in_reset) {
  flowtable_accesses.push_back({write != 0, addr, rise_cycle, high_in_reset != 0});
}

extern "C" void tb_flowtable_release(int first_cycle, int valid_high) {
  flowtable_releases.push_back({first_cycle, valid_high != 0, uint64_t(Verilated::threadContextp()->time())});
}

// Ports sampled against the raw reset of the domain behind them, from the
// monitor bound into sfc_top: faults as they happen, counts at the end
static int port_closed_cycles[16];

extern "C" void tb_port_reset_error(const char* text) {
  errors().error(simtime_t(Verilated::threadContextp()->time()), "reset", text);
}

extern "C" void tb_port_reset_summary(int port, int closed_cycles, int transfers) {
  (void)transfers;
  if (port >= 0 && port < 16) port_closed_cycles[port] = closed_cycles;
}

// Transfers aimed at the first cycle after an RX, USB or register-bus reset:
// the RX probe starts its preamble from the release callback, and every
// probe's target reports where its first transfer landed
struct FirstCycleProbe {
  bool armed = false, reported = false;
  int position = -1, value = -1, extra = -1;
};
static FirstCycleProbe rx_probe[2], usb_probe, rb_probe;
static std::vector<FirstCycleProbe> rx_probes_taken[2];   // earlier RX resets of each port, in order
static const int RX_FIRST_DV_EDGE = 3, USB_FIRST_BYTE_EDGE = 5, RB_FIRST_POSITION = 2, MASTER_TARGET_POSITION = 1;
static RgmiiPhy* rx_probe_phy[2] = {nullptr, nullptr};

extern "C" void tb_rx_release(int port) {
  if (port < 0 || port > 1 || !rx_probe[port].armed || rx_probe[port].reported || !rx_probe_phy[port]) return;
  rx_probe_phy[port]->start_frame_now();
}

extern "C" void tb_rx_first_frame(int port, int dv_edge, int events) {
  if (port < 0 || port > 1 || !rx_probe[port].armed || rx_probe[port].reported) return;
  rx_probe[port].reported = true;
  rx_probe[port].position = dv_edge;
  rx_probe[port].value = events;
}

extern "C" void tb_usb_first_byte(int edge_number, int value) {
  if (!usb_probe.armed || usb_probe.reported) return;
  usb_probe.reported = true;
  usb_probe.position = edge_number;
  usb_probe.value = value;
}

extern "C" void tb_global_first_access(int position, int write, int addr) {
  if (!rb_probe.armed || rb_probe.reported) return;
  rb_probe.reported = true;
  rb_probe.position = position;
  rb_probe.value = addr | (write << 12);
}

// One access of the bench master in place of the USB bridge around a
// register-bus reset, from rb_master_probe: position 0 presents it in the
// first bus cycle after the release, -1 from the assertion on
struct MasterProbe {
  bool armed = false, answered = false;
  bool write = false;
  uint16_t addr = 0;
  uint32_t wdata = 0;
  int position = 0;
  int presented = 0, answer_cycle = -1;
  uint32_t rdata = 0;
  bool acked_in_reset = false;
};
static MasterProbe master_probe;

extern "C" int tb_rb_master_request(int* write, int* addr, int* wdata, int* position) {
  if (!master_probe.armed) return 0;
  master_probe.armed = false;
  *write = master_probe.write;
  *addr = master_probe.addr;
  *wdata = int(master_probe.wdata);
  *position = master_probe.position;
  return 1;
}

extern "C" void tb_rb_master_answer(int presented, int answered, int rdata, int acked_in_reset) {
  master_probe.answered = true;
  master_probe.presented = presented;
  master_probe.answer_cycle = answered;
  master_probe.rdata = uint32_t(rdata);
  master_probe.acked_in_reset = acked_in_reset != 0;
}

// Slot services of the pools and stores of the reorder points, from the
// monitors bound into sfc_pool and sfc_reorder
struct SlotServices {
  uint64_t count = 0, cycles = 0;
  int shortest = 0, longest = 0;
};
static SlotServices slot_services[4];
static uint64_t reorder_stores[4];
static int reorder_stored_most[4];

extern "C" void tb_pool_service(int pool, int cycles) {
  if (pool < 0 || pool > 3) return;
  SlotServices& s = slot_services[pool];
  s.shortest = s.count ? std::min(s.shortest, cycles) : cycles;
  s.longest = std::max(s.longest, cycles);
  s.count++;
  s.cycles += uint64_t(cycles);
}

extern "C" void tb_reorder_store(int point, int stored) {
  if (point < 0 || point > 3) return;
  reorder_stores[point]++;
  reorder_stored_most[point] = std::max(reorder_stored_most[point], stored);
}

// Forced skips of every pool, from the slot monitor
static std::vector<std::pair<int, simtime_t>> pool_timeouts;

extern "C" void tb_pool_timeout(int pool) {
  pool_timeouts.push_back({pool, simtime_t(Verilated::threadContextp()->time())});
}

// Transfers presented and taken in the first cycle of pb_ready after each
// clk_sys reset alone
struct PbFirstCycle {
  int write_valid, write_taken, read_valid, read_taken;
  simtime_t at;
};
static std::vector<PbFirstCycle> pb_first_cycles;

extern "C" void tb_pb_first_cycle(int write_valid, int write_taken, int read_valid, int read_taken) {
  pb_first_cycles.push_back(
      {write_valid, write_taken, read_valid, read_taken, simtime_t(Verilated::threadContextp()->time())});
}

// TRACE_CTRL writes as the trace unit takes them, from the monitor bound into
// sfc_trace. The monitor samples half a core cycle before the edge that acts.
struct TraceCtrlWrite {
  uint32_t value;
  simtime_t at;
};
static std::vector<TraceCtrlWrite> trace_ctrl_writes;

extern "C" void tb_trace_ctrl_write(int value) {
  trace_ctrl_writes.push_back({uint32_t(value), simtime_t(Verilated::threadContextp()->time()) + 10 * NS});
}

// Port state, port-down drops and domain reset levels, from the monitor bound
// into sfc_top
struct LossEvent {
  enum Kind { PortUp, PointDrop, EgressFree, Reset } kind;
  int index, value;
  simtime_t at;
};
static std::vector<LossEvent> loss_events;

extern "C" void tb_loss_event(int kind, int index, int value) {
  loss_events.push_back({LossEvent::Kind(kind), index, value, simtime_t(Verilated::threadContextp()->time())});
}

// Payload mismatches and kept-FCS store errors, from the monitor bound into
// sfc_top on the wires that sfc_check takes
struct PayloadEvent {
  int kind, port, handle;
  simtime_t at;
};
static std::vector<PayloadEvent> payload_events;

extern "C" void tb_payload_event(int kind, int port, int handle) {
  payload_events.push_back({kind, port, handle, simtime_t(Verilated::threadContextp()->time())});
}

// Ingress output register at the first cycle of each RX flush, and every
// compare of the TX MACs, from flush_hold_monitor
struct FlushHold {
  int port;
  bool held;
  int handle;
  simtime_t at;
  int written = -1;        // clk_core cycles from the first flush cycle to the write
};
struct PayloadCompare {
  int port, handle;
  bool mismatch;
  simtime_t at;
};
static std::vector<FlushHold> flush_holds;
static std::vector<PayloadCompare> payload_compares;

extern "C" void tb_flush_hold(int port, int held, int handle) {
  flush_holds.push_back({port, held != 0, handle, simtime_t(Verilated::threadContextp()->time())});
}

extern "C" void tb_flush_hold_written(int port, int cycles) {
  for (auto it = flush_holds.rbegin(); it != flush_holds.rend(); ++it)
    if (it->port == port) {
      it->written = cycles;
      break;
    }
}

extern "C" void tb_payload_compare(int port, int handle, int mismatch) {
  payload_compares.push_back({port, handle, mismatch != 0, simtime_t(Verilated::threadContextp()->time())});
}

static ParsedKey key_of(const FlowSpec& flow) {
  Random random(1);
  return parse_key(build_frame(flow.key, 64, 0, random));
}

static uint16_t flow_index_of(const FlowSpec& flow) { return key_of(flow).flow; }

// ----------------------------------------------------------------------------
// Register-access sequence
// ----------------------------------------------------------------------------
struct Op {
  enum Kind { Write, Read, Poll, Wait, Call, Hammer } kind;
  uint16_t addr = 0;
  uint32_t data = 0, mask = 0, value = 0;
  simtime_t duration = 0;
  RegisterHost::Done done;
  std::function<void()> call;
  std::string what;
};

class Bench : public Harness {
 public:
  Bench(VerilatedContext* context, const Scenario& scenario);
  int run();

 private:
  // ---- time
  simtime_t next_due() const override { return timers_.empty() ? NEVER : timers_.begin()->first; }
  void at_time(simtime_t t) override;
  void after_eval() override;
  void at(simtime_t t, std::function<void()> action) { timers_.insert({t, std::move(action)}); }

  // ---- sequence
  void push(Op op) { ops_.push_back(std::move(op)); }
  void write(uint16_t addr, uint32_t data, RegisterHost::Done done = nullptr, const std::string& what = "");
  void read(uint16_t addr, RegisterHost::Done done, const std::string& what = "");
  void poll(uint16_t addr, uint32_t mask, uint32_t value, simtime_t timeout, const std::string& what);
  void wait(simtime_t duration) { Op op{Op::Wait}; op.duration = duration; push(op); }
  void call(std::function<void()> f, const std::string& what = "") { Op op{Op::Call}; op.call = std::move(f); op.what = what; push(op); }
  void pump();
  void background();

  // ---- phases
  void boot();
  void configure();
  void start_traffic();
  void schedule_events();
  void event(const EventSpec& e);
  void program_flow(const FlowSpec& flow, const FlowEntryModel& entry, uint8_t ecc_inject = 0);
  void program_rule(const RuleSpec& rule);
  void program_limit(const LimitSpec& limit);
  void read_back_rules(const std::vector<RuleSpec>& rules);
  void register_step(bool is_write, uint16_t addr, uint32_t value, uint32_t mask, const std::string& line);
  void mdio_step(const RegisterStep& step);
  void trace_capture_check();
  void trace_log_wait(simtime_t moved, uint64_t seen);
  void start_replays();
  PhyTxItem replay_item(int port, ReplayFrame& frame);
  void replay_egress_check();
  void exc_log_tick();
  void exc_log_visit(int pool, bool draining);
  void exc_log_next(int pool, bool draining);
  void push_exc_pass();
  void exc_log_record(int pool, const regs::ExcRecord& record, bool draining);
  void exc_log_predict(CounterSet& predicted);
  void core_reset_seen();
  void ecc_plant(const EventSpec& e);
  void frame_arrived(const PhyTxItem& item, simtime_t end, bool complete);
  void master_access_check();
  void wait_for(std::function<bool()> condition, simtime_t timeout, const std::string& what,
                const std::string& source = "usb");
  void usb_stop(const EventSpec& e);
  void new_offload(int window);
  void usb_stop_report();
  std::vector<const FlowSpec*> event_flows(const EventSpec& e);
  void send_in_turn(const std::vector<const FlowSpec*>& flows, int count, simtime_t every);
  void trace_setup(int words, uint32_t ctrl);
  void trace_quiet(const std::string& what);
  void trace_read_window(int words, std::shared_ptr<std::vector<TraceWord>> window);
  simtime_t trace_ctrl_taken(simtime_t issued, uint32_t value, size_t base, size_t& reached);
  void trace_restart(const EventSpec& e);
  void trace_pause(const EventSpec& e);
  void mdio_cut(const EventSpec& e);
  void mdio_report();
  void straddle_attempt();
  void straddle_evaluate();
  void rx_trial(const EventSpec& e);
  void trial_start(size_t n);
  void trial_queue(size_t n, size_t frame, std::function<void(simtime_t)> then);
  void trial_send(size_t n);
  void trial_reset(size_t n);
  void trial_finish(size_t n);
  void trial_judge(size_t n);
  void trial_report();
  void flush_hold_report();
  void read_counters(std::function<void(const std::map<std::string, uint32_t>&)> done,
                     std::function<bool(uint16_t)> select = nullptr);
  void counters_before_reset();
  void reset_recovered(const std::string& domain, simtime_t request, uint64_t answers);
  void core_counters_cleared();
  void read_overflow_after(int port);
  void watch_loss_events();
  void resolve_resets();
  void check_port_down_times();
  void check_cut_frames();
  int epoch_of(uint16_t addr) const;
  void set_inflight_bound();
  void drain();
  void final_checks();
  void report();
  void checker_report();

  const Scenario& scenario_;
  bool finished_ = false;

  // models
  RegisterHost host_{usb_};
  ReferenceModel reference_;
  Scoreboard score_{reference_};
  std::unique_ptr<TrafficGenerator> generator_[2];

  std::multimap<simtime_t, std::function<void()>> timers_;
  std::deque<Op> ops_;
  bool op_blocked_ = false;
  simtime_t poll_deadline_ = 0;
  bool background_on_ = false;
  size_t background_index_ = 0;
  std::map<uint16_t, std::pair<uint32_t, int>> background_last_;   // value and reset epoch
  simtime_t traffic_start_ = 0;
  simtime_t drain_deadline_ = 0;
  std::map<std::string, uint32_t> readback_;
  std::map<uint16_t, int> hammer_answers_, hammer_timeouts_;
  int rules_read_back_ = 0;
  uint16_t station_high_[2] = {regs::MAC_ADDR_HI_RESET, regs::MAC_ADDR_HI_RESET};   // taken by the next MAC_ADDR_LO

  // ---- counters around resets
  // Requests of core and clk_sys resets, resolved into reset marks with the
  // instants the loss monitor saw. Counters are read shortly before each reset
  // event and once its domain is back. A background read is compared only
  // with one taken in the same reset epoch of its window.
  std::vector<simtime_t> core_requests_, sys_requests_;
  std::vector<ResetMark> reset_marks_;
  std::map<std::string, uint32_t> before_reset_;
  simtime_t before_reset_at_ = 0;
  int core_epoch_ = 0, rb_epoch_ = 0;
  size_t loss_events_seen_ = 0;
  bool core_zero_pending_ = false;
  int overflow_recovered_[2] = {-1, -1};
  bool recovered_ = false;
  uint32_t timeouts_recovered_ = 0;
  uint64_t timeout_answers_recovered_ = 0;
  uint64_t refreshes_at_core_[2] = {0, 0};
  uint64_t refreshes_at_read_[2] = {0, 0};
  int ecc_planted_[2] = {0, 0};   // flow entries written with one and with two flipped bits

  // ---- packet-buffer injection
  // An armed injection flips the first data word of one frame. The partner
  // takes the frame with its FCS inverted, flips the word back and passes it
  // to the scoreboard, so the rest of the frame is compared as usual.
  struct Injection {
    bool armed = false;
    int device = 0;
    uint64_t mask = 0;
    int inverted[2] = {0, 0};
  } inject_;

  // ---- reorder-point ECC plants
  struct Plant {
    int point;
    uint16_t flow;
    uint16_t dport;               // sub-flow whose next frame a descriptor plant takes
    regs::EccTarget target;
    bool word0;
    simtime_t issued, answered;
    bool lost_marked;
    std::string line;
  };
  std::vector<Plant> plants_;
  std::map<uint16_t, simtime_t> last_arrival_;   // flow index to the end of its last good frame

  std::vector<std::string> master_lines_;

  // ---- usb_clk stopped and started again
  struct UsbStop {
    std::string aim;
    simtime_t stopped = 0, restarted = 0;
    uint64_t words_at_restart = 0;
  };
  std::vector<UsbStop> usb_stops_;
  std::vector<std::string> usb_stop_lines_;

  // ---- trace stream across arm, clear and pause
  // Every trace frame with the instants its header and its last byte arrived.
  // stream_aim_ runs after each frame until it returns true.
  struct StreamWord {
    simtime_t start, end;
    TraceWord word;
  };
  std::vector<StreamWord> stream_;
  std::function<bool()> stream_aim_;
  std::vector<std::string> trace_lines_;
  int steps_open_ = 0;   // trace and MDIO steps not yet finished

  // ---- MDIO frames cut by register-bus resets
  // Accesses issued to each PHY, and the frame position of both PHYs at each
  // assertion of the register-bus reset
  std::vector<MdioFrame> mdio_issued_[2];
  struct RbAssertion {
    simtime_t at, released;
    int position[2];
    size_t frames[2];
  };
  std::vector<RbAssertion> rb_assertions_;
  std::vector<std::string> mdio_lines_;

  // ---- access across the end of a core reset
  struct Straddle {
    bool active = false;
    bool write_probe = true;
    int attempt = 0, tries = 0, max_tries = 10;
    int delay = 0, low = -1, high = -1;     // probe delay in usb_clk cycles and its search bounds
    uint32_t primed = 0, answer = 0, index_after = 0, timeouts_before = 0, timeouts_after = 0;
    size_t accesses_before = 0, releases_before = 0;
    bool straddle_met[2] = {false, false}, first_met[2] = {false, false};   // indexed by write probe
    std::vector<std::string> lines;
  } straddle_;

  // ---- receive statistics around frames cut by a core reset
  // Trials run one at a time. The MAC statistics are read before the frames
  // are queued and again once the frames have ended and the core is back.
  struct RxTrial {
    RxTrialSpec spec;
    std::string line;
    uint64_t record[2] = {0, 0};
    simtime_t start[2] = {NEVER, NEVER}, end[2] = {NEVER, NEVER};
    simtime_t request = NEVER;
    std::map<std::string, uint32_t> before, after;
    bool judged = false;
  };
  std::vector<RxTrial> trials_;
  std::deque<size_t> trials_waiting_;
  bool trial_running_ = false;
  std::vector<std::string> trial_lines_;

  // ---- last words held in the ingress across an RX reset
  // RX resets whose flush must find ingress p holding the last word of a good
  // frame, by port and request time
  std::vector<std::pair<int, simtime_t>> hold_aims_;

  // ---- exception logs read and popped under traffic
  struct ExcLogReader {
    bool running = false, suspended = false, busy = false, found = false;
    int next_number[4] = {0, 0, 0, 0};   // record number of the next record, modulo 4
    uint64_t records[4] = {0, 0, 0, 0};  // records read and removed
    uint64_t since_core[4] = {0, 0, 0, 0};  // the same since the last core reset
    uint64_t wrong_pops = 0, repeated_pops = 0, empty_pops = 0, unmatched = 0;
    std::vector<std::pair<int, regs::ExcRecord>> taken;
  } exc_;
  // tags of the timeout events in the offload stream, by pool, flow and sequence number
  std::map<std::tuple<int, int, int>, int> timeout_event_tags_;
  bool core_reset_requested_ = false;
  bool any_reset_ = false;
  std::vector<std::string> reset_timeouts_;
  std::vector<std::pair<int, simtime_t>> domain_requests_;   // RESET_REQ bit and request time of each reset event
  void check_reset_windows();

  // ---- pcap replay
  struct ReplayQueued {
    simtime_t due;
    ReplayFrame frame;
  };
  std::deque<ReplayQueued> replay_[2];
  PcapWriter egress_pcap_[2];
  std::vector<Bytes> egress_sent_[2];
  uint64_t replay_sent_[2] = {0, 0}, replay_padded_[2] = {0, 0}, replay_bad_fcs_[2] = {0, 0};
 public:
  std::string egress_prefix_;
  bool keep_going_ = false;  // run past the error limit to the end of the case
 private:

  // trace words from the offload stream
  uint64_t trace_words_ = 0;
  uint64_t trace_back_steps_ = 0;
 public:
  FILE* trace_log_ = nullptr;
 private:
  uint32_t trace_last_stamp_ = 0;
  bool trace_any_ = false;
  uint32_t trace_captured_ = 0;
};

// ----------------------------------------------------------------------------
// Construction
// ----------------------------------------------------------------------------
Bench::Bench(VerilatedContext* context, const Scenario& scenario)
    : Harness(context), scenario_(scenario) {
  for (int p = 0; p < 2; p++) {
    generator_[p].reset(new TrafficGenerator(p, scenario, scenario.seed));
    generator_[p]->make_record = [this](int port, const Bytes& data, FrameError error) {
      return uint64_t(score_.new_record(port, data, error));
    };
    TrafficGenerator* g = generator_[p].get();
    phy_[p].source = [this, g, p](simtime_t t, PhyTxItem& item) {
      if (!replay_[p].empty() && replay_[p].front().due <= t) {
        item = replay_item(p, replay_[p].front().frame);
        replay_[p].pop_front();
        return true;
      }
      return g->next(t, item);
    };
    phy_[p].on_sent = [this](int port, const PhyTxItem& item, simtime_t s, simtime_t e, bool complete, bool uncertain) {
      score_.on_sent(port, item, s, e, complete, uncertain);
      frame_arrived(item, e, complete);
      for (auto& trial : trials_)
        for (size_t i = 0; i < trial.spec.flows.size(); i++)
          if (item.record && trial.record[i] == item.record) trial.end[i] = e;
    };
    phy_[p].on_received = [this](int port, const Bytes& f, simtime_t s, simtime_t e) {
      score_.on_received(port, f, s, e);
      if (scenario_.replays.empty()) return;
      Bytes wire = f;
      append_fcs(wire);
      egress_pcap_[port].write(s, wire);
      egress_sent_[port].push_back(std::move(wire));
    };
    phy_[p].on_lost = [this](int port, const Bytes& f, simtime_t s, simtime_t e) { score_.on_lost(port, f, s, e); };
    phy_[p].accept_bad_fcs = [this](int port, Bytes& f) {
      if (!inject_.armed || inject_.inverted[0] + inject_.inverted[1] != 0 || f.size() < 12) return false;
      Bytes body(f.begin(), f.end() - 4);
      uint32_t crc = ~crc32_ethernet(body.data(), body.size());
      for (int i = 0; i < 4; i++)
        if (f[f.size() - 4 + i] != uint8_t(crc >> (8 * i))) return false;
      for (int i = 0; i < 8; i++) f[i] ^= uint8_t(inject_.mask >> (8 * i));
      inject_.inverted[port]++;
      errors().note(now_, "inject", strprintf("port %d: frame with its FCS inverted, first word flipped back", port));
      return true;
    };
    phy_[p].on_link = [this](int port, bool up, bool clock, simtime_t t) {
      if (!traffic_start_) return;
      score_.on_link(port, up, clock, t);
      // a stopped clock flushes the RX FIFO, so overflow is read again once it is back
      if (up && clock) at(t + score_.clock_return, [this, port] { read_overflow_after(port); });
    };
    phy_[p].set_honor_pause(scenario.honor_pause[p]);
    // rxc phase differs per port so the two RX domains never line up exactly
    phy_[p].set_ppm(scenario.ppm_start[p], scenario.ppm_start[p], 0, 1);
  }
  host_.on_trace = [this](simtime_t t, const TraceWord& w) {
    trace_words_++;
    if (w.unit() > 10) errors().error(t, "trace", strprintf("trace word with unit %d", w.unit()));
    uint8_t group = w.code >> 4;
    if (group < 1 || group > 7) errors().error(t, "trace", strprintf("trace word with code 0x%02x", w.code));
    // Words leave in capture order. Units are merged through short queues, so a
    // word may carry a stamp a few cycles older than the one before it.
    if (trace_any_ && ((w.timestamp() - trace_last_stamp_) & 0x7FFFFF) > 0x400000) {
      uint32_t back = (trace_last_stamp_ - w.timestamp()) & 0x7FFFFF;
      if (back > 64) errors().error(t, "trace", strprintf("trace timestamp went back from %u to %u", trace_last_stamp_, w.timestamp()));
      else trace_back_steps_++;
    }
    trace_last_stamp_ = w.timestamp();
    trace_any_ = true;
    stream_.push_back({host_.frame_start(), t, w});
    if (stream_aim_ && stream_aim_()) stream_aim_ = nullptr;
    if (w.code >= 0x48 && w.code <= 0x4B) timeout_event_tags_[std::make_tuple(w.code - 0x48, int(w.flow()), int(w.seq()))] = int(w.tag());
    if (trace_log_)
      std::fprintf(trace_log_, "%10.3f us  code %02x unit %2u flow %03x tag %3u seq %5u stamp %7u\n", to_us(t), w.code,
                   w.unit(), w.flow(), w.tag(), w.seq(), w.timestamp());
  };
}

// ----------------------------------------------------------------------------
// Step hooks
// ----------------------------------------------------------------------------
void Bench::at_time(simtime_t t) {
  while (!timers_.empty() && timers_.begin()->first <= t) {
    auto action = std::move(timers_.begin()->second);
    timers_.erase(timers_.begin());
    action();
  }
}

void Bench::after_eval() {
  if (loss_events.size() != loss_events_seen_) watch_loss_events();
}

// ----------------------------------------------------------------------------
// Register sequence
// ----------------------------------------------------------------------------
void Bench::write(uint16_t addr, uint32_t data, RegisterHost::Done done, const std::string& what) {
  Op op{Op::Write};
  op.addr = addr;
  op.data = data;
  op.done = std::move(done);
  op.what = what;
  push(op);
}

void Bench::read(uint16_t addr, RegisterHost::Done done, const std::string& what) {
  Op op{Op::Read};
  op.addr = addr;
  op.done = std::move(done);
  op.what = what;
  push(op);
}

void Bench::poll(uint16_t addr, uint32_t mask, uint32_t value, simtime_t timeout, const std::string& what) {
  Op op{Op::Poll};
  op.addr = addr;
  op.mask = mask;
  op.value = value;
  op.duration = timeout;
  op.what = what;
  push(op);
}

void Bench::pump() {
  while (!ops_.empty() && !op_blocked_) {
    Op& op = ops_.front();
    switch (op.kind) {
      case Op::Write:
      case Op::Read:
        if (host_.outstanding() >= 8) return;
        if (op.kind == Op::Write) {
          host_.write(op.addr, op.data, [this, done = op.done](uint32_t v) {
            if (done) done(v);
            pump();
          });
        } else {
          host_.read(op.addr, [this, done = op.done](uint32_t v) {
            if (done) done(v);
            pump();
          });
        }
        ops_.pop_front();
        break;
      case Op::Poll: {
        if (host_.outstanding()) return;
        if (!poll_deadline_) poll_deadline_ = now_ + op.duration;
        op_blocked_ = true;
        host_.read(op.addr, [this](uint32_t v) {
          Op& p = ops_.front();
          if ((v & p.mask) == p.value) {
            poll_deadline_ = 0;
            ops_.pop_front();
            op_blocked_ = false;
            pump();
          } else if (now_ > poll_deadline_) {
            errors().error(now_, "seq", strprintf("%s: 0x%04x reads 0x%08x, wanted 0x%08x under mask 0x%08x",
                                                  p.what.c_str(), p.addr, v, p.value, p.mask));
            poll_deadline_ = 0;
            ops_.pop_front();
            op_blocked_ = false;
            pump();
          } else {
            at(now_ + 2 * US, [this] {
              op_blocked_ = false;
              pump();
            });
          }
        });
        return;
      }
      case Op::Wait:
        op_blocked_ = true;
        at(now_ + op.duration, [this] {
          ops_.pop_front();
          op_blocked_ = false;
          pump();
        });
        return;
      case Op::Call: {
        // steps that a call adds run before the rest of the sequence
        if (host_.outstanding()) return;
        auto f = std::move(op.call);
        ops_.pop_front();
        std::deque<Op> rest;
        rest.swap(ops_);
        f();
        for (auto& later : rest) ops_.push_back(std::move(later));
        break;
      }
      case Op::Hammer: {
        // back-to-back reads, so that one is waiting in the bus cycle a reset ends
        if (!poll_deadline_) poll_deadline_ = now_ + op.duration;
        if (now_ > poll_deadline_) {
          if (host_.outstanding()) return;
          poll_deadline_ = 0;
          ops_.pop_front();
          break;
        }
        if (host_.outstanding() >= 3) return;
        uint16_t addr = op.addr;
        host_.read(addr, [this, addr](uint32_t v) {
          uint32_t timeout = 0xDEAD0000u | uint32_t(addr >> 12);
          if (v == timeout) hammer_timeouts_[addr]++;
          else hammer_answers_[addr]++;
          pump();
        });
        break;
      }
    }
  }
  if (ops_.empty()) background();
}

void Bench::background() {
  if (!background_on_ || host_.outstanding()) return;
  static const uint16_t list[] = {0x5010, 0x8008, 0x800C, 0x7004, 0x7C04, 0x6010, 0x9004, 0x1000, 0x2014, 0x000C};
  uint16_t addr = list[background_index_++ % (sizeof list / sizeof list[0])];
  int epoch = epoch_of(addr);
  host_.read(addr, [this, addr, epoch](uint32_t v) {
    // Counters never go back and never tear. A reset that clears one starts a
    // new epoch at its request and again at its release, so only reads issued
    // and answered in one epoch are compared.
    if (epoch != epoch_of(addr)) {
      background_last_.erase(addr);
      pump();
      return;
    }
    auto it = background_last_.find(addr);
    if (it != background_last_.end() && it->second.second == epoch && v < it->second.first && addr != 0x000C &&
        addr != 0x9004)
      errors().error(now_, "seq", strprintf("counter 0x%04x went back from %u to %u", addr, it->second.first, v));
    background_last_[addr] = {v, epoch};
    pump();
  });
}

// ----------------------------------------------------------------------------
// Boot and configuration
// ----------------------------------------------------------------------------
void Bench::boot() {
  top_->rst_btn_n = 0;
  at(2 * US, [this] {
    top_->rst_btn_n = 1;
    usb_.enabled = true;
  });
  poll(regs::ID, 0xFFFFFFFF, regs::ID_VALUE, 1000 * US, "ID");
  poll(regs::STATUS, regs::STATUS_CORE_READY | regs::STATUS_PLL_LOCK | regs::STATUS_IN_RESET,
       regs::STATUS_CORE_READY | regs::STATUS_PLL_LOCK, 1000 * US, "STATUS ready");
  write(regs::STATUS, regs::STATUS_CORE_RESET_SEEN);
  for (int p = 0; p < 2; p++)
    poll(regs::mac(p, regs::MAC_LINK_STATUS), 3, 3, 500 * US, strprintf("MAC%d link", p));
  call([this] { errors().note(now_, "seq", "DUT ready"); }, "ready");
}

void Bench::program_flow(const FlowSpec& flow, const FlowEntryModel& requested, uint8_t ecc_inject) {
  uint16_t index = flow_index_of(flow);
  auto version = std::make_shared<size_t>(0);
  // A planted double-bit error makes the first read replace the entry by zero,
  // so the reference takes it as invalid from the write on.
  FlowEntryModel entry = requested;
  int flipped = __builtin_popcount(ecc_inject);
  if (flipped == 2) entry.valid = false;
  if (flipped == 1) ecc_planted_[0]++;
  if (flipped == 2) ecc_planted_[1]++;
  if (ecc_inject) write(regs::FT_ECC_INJECT, ecc_inject);
  write(regs::FT_INDEX, index);
  write(regs::FT_CONFIG, regs::ft_config(entry.valid, entry.pass_list, entry.egress, entry.profile));
  // the entry read that finds the error zeroes it and sets unordered
  call([this, index, entry, version, flipped] {
    *version = reference_.set_flow(now_, index, entry);
    if (flipped == 2) reference_.flow_unordered(index, now_);
  });
  write(regs::FT_COMMAND, 2);
  poll(regs::FT_COMMAND, regs::FT_BUSY, 0, 50 * US, "FT_COMMAND busy");
  call([this, index, version] { reference_.flow_done(index, *version, now_); });
}

void Bench::program_rule(const RuleSpec& rule) {
  for (int k = 0; k < 4; k++) {
    if (rule.pool >= 0 && rule.pool != k) continue;
    for (int profile = 0; profile < 16; profile++) {
      if (rule.profile >= 0 && rule.profile != profile) continue;
      for (int nibble = 0; nibble < 16; nibble++) {
        if (rule.dport >= 0 && rule.dport != nibble) continue;
        int index = profile << 4 | nibble;
        RuleModel model{rule.verdict, rule.service, rule.jitter, rule.hang};
        auto version = std::make_shared<size_t>(0);
        write(regs::pool(k, regs::POOL_RULE_INDEX), uint32_t(index), [this, k, index, model, version](uint32_t) {
          *version = reference_.set_rule(now_, k, index, model);
        });
        write(regs::pool(k, regs::POOL_RULE_DATA), regs::rule_data(rule.verdict, rule.service, rule.jitter, rule.hang),
              [this, k, index, version](uint32_t) { reference_.rule_done(k, index, *version, now_); });
      }
    }
  }
}

void Bench::program_limit(const LimitSpec& limit) {
  for (int k = 0; k < 4; k++) {
    if (limit.pool >= 0 && limit.pool != k) continue;
    auto version = std::make_shared<size_t>(0);
    int value = limit.limit;
    call([this, k, value, version] { *version = reference_.set_limit(now_, k, value); });
    write(regs::pool(k, regs::POOL_TIMEOUT_LIMIT), uint32_t(value),
          [this, k, version](uint32_t) { reference_.limit_done(k, *version, now_); });
  }
}

// Each entry is read once after the last write to it, so a write lost or
// sent to another index shows as a wrong value here.
void Bench::read_back_rules(const std::vector<RuleSpec>& rules) {
  std::set<std::pair<int, int>> entries;
  for (const auto& rule : rules)
    for (int k = 0; k < 4; k++) {
      if (rule.pool >= 0 && rule.pool != k) continue;
      for (int profile = 0; profile < 16; profile++) {
        if (rule.profile >= 0 && rule.profile != profile) continue;
        for (int nibble = 0; nibble < 16; nibble++)
          if (rule.dport < 0 || rule.dport == nibble) entries.insert({k, profile << 4 | nibble});
      }
    }
  for (const auto& entry : entries) {
    int k = entry.first, index = entry.second;
    write(regs::pool(k, regs::POOL_RULE_INDEX), uint32_t(index));
    read(regs::pool(k, regs::POOL_RULE_DATA), [this, k, index](uint32_t v) {
      const RuleModel& r = reference_.rule(k, index);
      uint32_t want = regs::rule_data(r.verdict, r.service, r.jitter, r.hang);
      if ((v & 0x7FFFFF) != want)
        errors().error(now_, "seq", strprintf("pool %d rule 0x%02x reads 0x%06x, programmed 0x%06x", k, index,
                                              v & 0x7FFFFF, want));
    });
    rules_read_back_++;
  }
}

void Bench::register_step(bool is_write, uint16_t addr, uint32_t value, uint32_t mask, const std::string& line) {
  for (int port = 0; is_write && port < regs::WINDOW_MAC_COUNT; port++) {
    if (addr == regs::mac(port, regs::MAC_ADDR_HI)) station_high_[port] = uint16_t(value);
    if (addr != regs::mac(port, regs::MAC_ADDR_LO)) continue;
    std::array<uint8_t, 6> address{{uint8_t(station_high_[port] >> 8), uint8_t(station_high_[port]), uint8_t(value >> 24),
                                    uint8_t(value >> 16), uint8_t(value >> 8), uint8_t(value)}};
    call([this, port, address] { phy_[port].station_written(now_, address); }, "station address sent");
    write(addr, value, [this, port](uint32_t) {
      errors().note(now_, "seq", strprintf("MAC_ADDR_LO write of port %d answered", port));
      phy_[port].station_answered(now_);
    });
    return;
  }
  if (is_write) {
    write(addr, value);
    return;
  }
  read(addr, [this, addr, value, mask, line](uint32_t v) {
    if ((v & mask) != (value & mask))
      errors().error(now_, "reg", strprintf("0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x (%s)", addr, v,
                                            value, mask, line.c_str()));
  });
}

void Bench::mdio_step(const RegisterStep& step) {
  uint16_t ctrl = regs::mac(step.port, regs::MAC_MDIO_CTRL);
  uint16_t data = regs::mac(step.port, regs::MAC_MDIO_DATA);
  MdioFrame issued;
  issued.op = step.write ? 1 : 2;
  issued.phy = step.phy;
  issued.reg = step.reg;
  issued.value = uint16_t(step.value);
  if (step.write) write(data, step.value);
  call([this, step, issued] { mdio_issued_[step.port].push_back(issued); }, "MDIO access logged");
  write(ctrl, regs::mdio_ctrl(step.phy, step.reg, !step.write));
  poll(ctrl, regs::MDIO_BUSY, 0, 80 * US, "MDIO busy");
  if (!step.write) register_step(false, data, step.value, 0xFFFF, step.line);
}

void Bench::configure() {
  for (const auto& step : scenario_.register_steps) {
    switch (step.kind) {
      case RegisterStep::Mdio: mdio_step(step); break;
      case RegisterStep::UsbRaw: {
        // bytes that are not commands: the bridge discards and counts them
        std::vector<uint8_t> bytes = step.bytes;
        call([this, bytes] { usb_.send(bytes); });
        wait(2 * US);
        break;
      }
      case RegisterStep::PhyInterrupt: {
        int port = step.port;
        uint8_t level = uint8_t(step.value & 1);
        call([this, port, level] { phy_int_n_[port] = level; });
        wait(2 * US);
        break;
      }
      case RegisterStep::PinExpect: {
        int port = step.port;
        uint32_t value = step.value;
        std::string line = step.line;
        call([this, port, value, line] {
          uint8_t pin = port ? top_->eth1_rst_n : top_->eth0_rst_n;
          if (pin != value) errors().error(now_, "pin", strprintf("eth%d_rst_n is %u (%s)", port, pin, line.c_str()));
        });
        break;
      }
      default: register_step(step.write, step.addr, step.value, step.mask, step.line);
    }
  }
  for (const auto& kv : scenario_.lfsr_seeds) write(regs::pool(kv.first, regs::POOL_CTRL), uint32_t(kv.second));
  for (const auto& limit : scenario_.limits) program_limit(limit);
  for (const auto& rule : scenario_.rules) program_rule(rule);
  // every programmed entry, and entry 0 of each pool for the power-on sweep
  std::vector<RuleSpec> checked = scenario_.rules;
  for (int k = 0; k < 4; k++) {
    RuleSpec first;
    first.pool = k;
    first.profile = 0;
    first.dport = 0;
    checked.push_back(first);
  }
  read_back_rules(checked);
  // the limit of each pool as written, in the cases that write one
  for (int k = 0; k < 4 && !scenario_.limits.empty(); k++)
    read(regs::pool(k, regs::POOL_TIMEOUT_LIMIT), [this, k](uint32_t v) {
      if (v != uint32_t(reference_.limit(k)))
        errors().error(now_, "seq", strprintf("pool %d TIMEOUT_LIMIT reads %u, %d written", k, v, reference_.limit(k)));
    });
  for (const auto& flow : scenario_.flows) {
    if (!flow.program) continue;
    FlowEntryModel entry{flow.valid, flow.pass_list, flow.egress, flow.profile};
    program_flow(flow, entry, flow.ecc_inject);
  }
  if (scenario_.trace_capture) {
    uint32_t flow = scenario_.trace_flow.empty() ? 0 : flow_index_of(*scenario_.flow(scenario_.trace_flow));
    uint32_t flow_mask = scenario_.trace_flow.empty() ? 0 : 0x0FFF0000u;
    write(regs::TRACE_CTRL, 0x4);
    write(regs::TRACE_EVENT_ENABLE, scenario_.trace_units);
    write(regs::TRACE_TRIG_VALUE0, 0);
    write(regs::TRACE_TRIG_VALUE1, flow << 16);
    write(regs::TRACE_TRIG_VALUE2, uint32_t(scenario_.trace_code));
    write(regs::TRACE_TRIG_MASK0, 0);
    write(regs::TRACE_TRIG_MASK1, flow_mask);
    write(regs::TRACE_TRIG_MASK2, 0xFF);
    if (scenario_.trace_code2 >= 0) {
      uint32_t flow2 = scenario_.trace_flow2.empty() ? 0 : flow_index_of(*scenario_.flow(scenario_.trace_flow2));
      bool any_code = scenario_.trace_code2 > 255;
      write(regs::TRACE_TRIG2_VALUE0, 0);
      write(regs::TRACE_TRIG2_VALUE1, flow2 << 16);
      write(regs::TRACE_TRIG2_VALUE2, any_code ? 0 : uint32_t(scenario_.trace_code2));
      write(regs::TRACE_TRIG2_MASK0, 0);
      write(regs::TRACE_TRIG2_MASK1, scenario_.trace_flow2.empty() ? 0 : 0x0FFF0000u);
      write(regs::TRACE_TRIG2_MASK2, any_code ? 0 : 0xFF);
      write(regs::TRACE_TRIG_MODE, uint32_t(scenario_.trace_mode));
      register_step(false, regs::TRACE_TRIG_MODE, uint32_t(scenario_.trace_mode), 0xFFFFFFFF, "TRIG_MODE read back");
    }
    write(regs::TRACE_PRE_DEPTH, uint32_t(scenario_.trace_pre));
    write(regs::TRACE_POST_DEPTH, uint32_t(scenario_.trace_post));
    write(regs::TRACE_CTRL, 0x1);
  }
  if (scenario_.trace_offload) {
    write(regs::TRACE_EVENT_ENABLE, 0x7FF);
    write(regs::TRACE_TRIG_MASK0, 0);
    write(regs::TRACE_TRIG_MASK1, 0);
    write(regs::TRACE_TRIG_MASK2, 0);
    write(regs::TRACE_PRE_DEPTH, 0);
    write(regs::TRACE_POST_DEPTH, 4095);
    write(regs::TRACE_CTRL, 0x3);
  }
  call([this] { start_traffic(); }, "traffic");
}

void Bench::start_traffic() {
  traffic_start_ = now_;
  set_inflight_bound();
  counting_releases = true;
  errors().note(now_, "seq", "traffic starts");
  start_replays();
  for (int p = 0; p < 2; p++) {
    generator_[p]->start(now_);
    if (scenario_.ppm_start[p] != scenario_.ppm_end[p])
      phy_[p].set_ppm(scenario_.ppm_start[p], scenario_.ppm_end[p], now_,
                      now_ + simtime_t(scenario_.traffic_us * double(US)));
  }
  background_on_ = scenario_.background_reads;
  if (scenario_.exc_log_read)
    at(now_ + simtime_t(scenario_.exc_log_from_us * double(US)), [this] {
      exc_.running = true;
      exc_log_tick();
    });
  schedule_events();
  at(now_ + simtime_t(scenario_.traffic_us * double(US)), [this] { drain(); });
  pump();
}

// ----------------------------------------------------------------------------
// pcap replay
// ----------------------------------------------------------------------------
// Frames are due at the start of the traffic plus the replay's start and the
// offset of their timestamp. The PHY puts each on the wire at the first byte
// boundary after that, with its preamble, and never closer than the 12-byte
// gap behind the frame before.
void Bench::start_replays() {
  for (const auto& spec : scenario_.replays) {
    PcapFile file;
    std::vector<ReplayFrame> frames;
    std::string message;
    if (!read_pcap(spec.path, file, message) || !replay_frames(file, frames, message)) {
      errors().error(now_, "replay", spec.path + ": " + message);
      continue;
    }
    if (frames.empty()) errors().error(now_, "replay", spec.path + ": no frames");
    simtime_t base = now_ + simtime_t(spec.start_us * double(US));
    for (size_t i = 0; i < frames.size(); i++) {
      // The MAC counts such a frame as both a length and an FCS error, which
      // the model of one error a frame cannot give.
      if (frames[i].bad_fcs && frames[i].data.size() + 4 < 64) {
        errors().error(now_, "replay", strprintf("%s: record %zu is a runt with a bad FCS, not predicted",
                                                 spec.path.c_str(), i));
        continue;
      }
      replay_[spec.port].push_back({base + frames[i].offset, std::move(frames[i])});
    }
    errors().note(now_, "replay", strprintf("port %d: %zu frames from %s, FCS %s", spec.port, replay_[spec.port].size(),
                                            spec.path.c_str(), file.fcs_bytes ? "kept" : "absent"));
  }
  if (scenario_.replays.empty()) return;
  for (int p = 0; p < 2; p++) {
    std::string message;
    std::string path = egress_prefix_ + strprintf("egress%d.pcap", p);
    if (!egress_pcap_[p].open(path, message)) errors().error(now_, "replay", message);
  }
}

PhyTxItem Bench::replay_item(int port, ReplayFrame& frame) {
  size_t wire = frame.data.size() + 4;
  bool vlan = frame.data.size() >= 14 && frame.data[12] == 0x81 && frame.data[13] == 0x00;
  FrameError error = FrameError::None;
  if (wire < 64) error = FrameError::Runt;
  else if (wire > (vlan ? 1522u : 1518u)) error = FrameError::Giant;
  else if (frame.bad_fcs) error = FrameError::Fcs;
  PhyTxItem item;
  item.data = std::move(frame.data);
  item.bad_fcs = frame.bad_fcs;
  item.record = score_.new_replay_record(port, item.data, error);
  replay_sent_[port]++;
  replay_padded_[port] += frame.padded;
  replay_bad_fcs_[port] += frame.bad_fcs;
  return item;
}

// The egress captures are read back and must hold exactly the frames that the
// PHY models took from each port, with FCS, in order.
void Bench::replay_egress_check() {
  if (scenario_.replays.empty()) return;
  for (int p = 0; p < 2; p++) {
    egress_pcap_[p].close();
    std::string path = egress_prefix_ + strprintf("egress%d.pcap", p);
    PcapFile file;
    std::string message;
    if (!read_pcap(path, file, message)) {
      errors().error(now_, "replay", message);
      continue;
    }
    if (file.fcs_bytes != 4) errors().error(now_, "replay", path + ": written without the FCS bits");
    size_t same = 0;
    while (same < file.records.size() && same < egress_sent_[p].size() &&
           file.records[same].data == egress_sent_[p][same])
      same++;
    if (same != file.records.size() || same != egress_sent_[p].size())
      errors().error(now_, "replay", strprintf("%s holds %zu frames, %zu left port %d, first difference at frame %zu",
                                               path.c_str(), file.records.size(), egress_sent_[p].size(), p, same));
    errors().note(now_, "replay", strprintf("port %d: %llu frames replayed (%llu padded, %llu with a bad FCS), %zu "
                                            "egress frames in %s", p, (unsigned long long)replay_sent_[p],
                                            (unsigned long long)replay_padded_[p],
                                            (unsigned long long)replay_bad_fcs_[p], file.records.size(), path.c_str()));
  }
}

// ----------------------------------------------------------------------------
// Timed events
// ----------------------------------------------------------------------------
static simtime_t arg_time(const EventSpec& e, const char* key, double fallback_us) {
  auto it = e.args.find(key);
  if (it == e.args.end()) return simtime_t(fallback_us * double(US));
  std::string text = it->second;
  double scale = 1.0;
  if (text.size() > 2 && text.compare(text.size() - 2, 2, "us") == 0) text.resize(text.size() - 2);
  else if (text.size() > 2 && text.compare(text.size() - 2, 2, "ms") == 0) {
    text.resize(text.size() - 2);
    scale = 1000.0;
  }
  return simtime_t(std::strtod(text.c_str(), nullptr) * scale * double(US));
}

static int arg_int(const EventSpec& e, const char* key, int fallback) {
  auto it = e.args.find(key);
  if (it == e.args.end()) return fallback;
  if (it->second == "*") return -1;
  return int(std::strtol(it->second.c_str(), nullptr, 0));
}

// ---- in-flight bound
void Bench::set_inflight_bound() {
  const simtime_t core_cycle = 20 * NS, sys_cycle = 8 * NS, rxc_cycle = 8 * NS, byte_time = 8 * NS;
  int occupancy = 16 + 4;
  for (const auto& rule : scenario_.rules) occupancy = std::max(occupancy, rule.service + rule.jitter + 4);
  for (const auto& e : scenario_.events)
    if (e.action == "rule") occupancy = std::max(occupancy, arg_int(e, "service", 16) + arg_int(e, "jitter", 0) + 4);
  // a hung engine holds its slot for L + 2 cycles (Specification, section 9.8)
  int limit = 0;
  bool any_limit[4] = {false, false, false, false};
  for (const auto& l : scenario_.limits) {
    limit = std::max(limit, l.limit);
    for (int k = 0; k < 4; k++) any_limit[k] |= l.pool < 0 || l.pool == k;
  }
  for (int k = 0; k < 4; k++)
    if (!any_limit[k]) limit = std::max(limit, 4353);
  for (const auto& e : scenario_.events)
    if (e.action == "timeout_limit") limit = std::max(limit, arg_int(e, "value", 4353));
  bool hang = false;
  for (const auto& rule : scenario_.rules) hang |= rule.hang;
  for (const auto& e : scenario_.events) hang |= e.action == "rule" && arg_int(e, "hang", 0) != 0;
  if (hang) occupancy = std::max(occupancy, limit + 2 + 4);

  simtime_t rx_fifo = simtime_t(score_.rx_fifo_words) * core_cycle;
  simtime_t pass = simtime_t(2 * occupancy + 32) * core_cycle;
  score_.sequencer_bound = rx_fifo + 4 * pass;
  // a frame of a poisoned flow that ended this long before the plant has passed every point
  reference_.poison_reach = score_.sequencer_bound;

  simtime_t sdram_wait = 2 * 779 * sys_cycle;
  simtime_t tx_fifo_fill = 190 * core_cycle;
  score_.transmit_bound = sdram_wait + tx_fifo_fill;

  // In-band status is sent only between frames, so port_up can return one
  // maximum frame after the link does.
  score_.link_return = 1538 * byte_time + 1 * US;
  score_.clock_return = (16 * 8 + 1024) * rxc_cycle + score_.link_return;
}

void Bench::schedule_events() {
  for (const auto& e : scenario_.events) {
    simtime_t t = traffic_start_ + simtime_t(e.at_us * double(US));
    at(t, [this, e] { event(e); });
    // every counter is read ahead of a reset, so that none is seen going back
    if (e.action == "reset") at(std::max(traffic_start_, t - 40 * US), [this] { counters_before_reset(); });
  }
}

void Bench::event(const EventSpec& e) {
  errors().note(now_, "event", e.line);
  int port = arg_int(e, "port", 0);
  if (e.action == "reset") {
    std::string domain = e.args.count("domain") ? e.args.at("domain") : "core";
    int bit = regs::domain_bit(domain);
    if (bit < 0) {
      errors().error(now_, "event", "unknown domain " + domain);
      return;
    }
    simtime_t request = now_;
    domain_requests_.push_back({bit, now_});
    uint64_t answers = host_.timeout_answers;
    uint16_t probe = regs::SCRATCH;
    simtime_t span = 40 * US;
    if (domain == "core") {
      core_reset_seen();
      core_zero_pending_ = true;
      probe = regs::FT_TAG_FREE;
      span = 150 * US;
    } else if (domain == "sys") {
      sys_requests_.push_back(now_);
      probe = 0x3000;
      span = 300 * US;
      for (int i = 0; i < 2; i++) {
        sdram_[i].allow_lapse(true);
        phy_[i].allow_cut(now_, now_ + 30 * US);
      }
      at(now_ + 400 * US, [this] {
        sdram_[0].allow_lapse(false);
        sdram_[1].allow_lapse(false);
      });
    } else if (domain == "rx0" || domain == "rx1") {
      int p = domain == "rx0" ? 0 : 1;
      if (arg_int(e, "eof_held", 0)) hold_aims_.push_back({p, now_});
      // a statistics read waits for the snapshot of the domain in reset, so the
      // bus stays busy across the release
      probe = regs::mac(p, regs::MAC_RX_FRAMES);
      // one 64-byte frame waits for the release and starts on the first rxc
      // edge after it
      const FlowSpec* first = nullptr;
      for (const auto& flow : scenario_.flows)
        if (!first && flow.port == p && flow.program) first = &flow;
      if (!first) {
        errors().error(now_, "event", "no programmed flow on port " + std::to_string(p) + " for the release probe");
      } else {
        phy_[p].hold_frames();
        generator_[p]->send_now(first, 64, 1);
        rx_probe_phy[p] = &phy_[p];
        if (rx_probe[p].armed) rx_probes_taken[p].push_back(rx_probe[p]);
        rx_probe[p] = FirstCycleProbe();
        rx_probe[p].armed = true;
      }
    } else if (domain == "rb") {
      rb_epoch_++;
      write(regs::SCRATCH, 0xA5A55A5A);
      probe = regs::SCRATCH;
    } else if (domain == "usb") {
      probe = regs::ID;
    }
    // The log reader stands still across the reset, and after a core reset
    // the record numbers start again from 0.
    // The log reader stops at once, so that it does not hold off the reset,
    // and after a core reset the record numbers start again from 0.
    any_reset_ = true;
    exc_.suspended = true;
    bool core = domain == "core";
    // timeouts counted between the last read before the request and the first
    // after the release, so they bracket the reset
    auto before = std::make_shared<uint32_t>(0);
    if (!scenario_.limits.empty() && !core)
      for (int k = 0; k < 4; k++) read(regs::pool(k, regs::POOL_TIMEOUTS), [before](uint32_t v) { *before += v; });
    auto resume = [this, core, before, domain] {
      exc_.suspended = false;
      if (core)
        for (int k = 0; k < 4; k++) {
          exc_.next_number[k] = 0;
          exc_.since_core[k] = 0;
        }
      if (scenario_.limits.empty()) return;
      auto after = std::make_shared<uint32_t>(0);
      for (int k = 0; k < 4; k++) read(regs::pool(k, regs::POOL_TIMEOUTS), [after](uint32_t v) { *after += v; });
      call([this, before, after, domain, core] {
        std::string text = core ? strprintf("%u timeouts after the core reset cleared the counters", *after)
                                : strprintf("%u timeouts across the %s reset", *after - *before, domain.c_str());
        reset_timeouts_.push_back(text);
      });
    };
    if (domain == "usb") {
      // The ID read is handed to the FIFO once the reset has asserted, so
      // its first byte waits for the first usb_clk edge the bridge may take.
      host_.set_tolerant(true);
      write(regs::RESET_REQ, 1u << bit);
      wait(5 * US);
      call([this] { host_.resync(); usb_probe.armed = true; });
      read(regs::ID, [this](uint32_t v) {
        if (v != regs::ID_VALUE) errors().error(now_, "reset", strprintf("ID reads 0x%08x in the first access after a USB reset", v));
      });
      poll(regs::ID, 0xFFFFFFFF, regs::ID_VALUE, 200 * US, "ID after USB reset");
      call([this] { host_.set_tolerant(false); });
      call(resume, "log reader resumes");
    } else {
      // pause_port aims a PAUSE from an idle partner into a clk_sys reset.
      // It starts pause_after the request write, which is issued once the
      // host is idle, so that the write always takes as long to reach the
      // reset.
      if (e.args.count("pause_port")) {
        int pause_port = arg_int(e, "pause_port", 0) & 1;
        uint16_t quanta = uint16_t(arg_int(e, "pause_quanta", 0xFFFF));
        simtime_t after = arg_time(e, "pause_after", 0);
        call([this, pause_port, quanta, after] {
          errors().note(now_, "event", strprintf("PAUSE %u on port %d aimed into the reset", quanta, pause_port));
          at(now_ + after, [this, pause_port, quanta] { phy_[pause_port].send_pause(quanta); });
        }, "PAUSE aimed into the reset");
      }
      // master= hands the first access after the release to the bench master,
      // so the host sends nothing from the request until it is answered.
      bool master = domain == "rb" && e.args.count("master");
      uint32_t scratch_after = 0;
      if (master) {
        bool is_write = e.args.at("master") == "write";
        bool held = arg_int(e, "held", 0) != 0;
        uint32_t value = uint32_t(std::strtoul(e.args.count("value") ? e.args.at("value").c_str() : "0", nullptr, 0));
        if (is_write) scratch_after = value;
        call([is_write, held, value] {
          master_probe = MasterProbe();
          master_probe.armed = true;
          master_probe.write = is_write;
          master_probe.addr = regs::SCRATCH;
          master_probe.wdata = value;
          master_probe.position = held ? -1 : 0;
          rb_probe = FirstCycleProbe();
          rb_probe.armed = true;
        }, "bench master armed");
      }
      write(regs::RESET_REQ, 1u << bit);
      if (master) {
        call([this] {
          op_blocked_ = true;
          auto deadline = now_ + 50 * US;
          auto wait_answer = std::make_shared<std::function<void()>>();
          *wait_answer = [this, deadline, wait_answer] {
            if (!master_probe.answered && now_ < deadline) {
              at(now_ + 1 * US, *wait_answer);
              return;
            }
            if (!master_probe.answered)
              errors().error(now_, "reset", "the bench master's access after the register-bus reset got no answer");
            op_blocked_ = false;
            pump();
          };
          at(now_ + 1 * US, *wait_answer);
        }, "bench master answer");
        call([this] { master_access_check(); }, "bench master check");
      } else if (domain == "rb") {
        // A SCRATCH read crosses while the bus is held in reset and waits
        // there for the first bus cycle after the release.
        wait(1 * US);
        call([this] { rb_probe.armed = true; });
        read(regs::SCRATCH, [this](uint32_t v) {
          if (v != 0) errors().error(now_, "reset", strprintf("SCRATCH reads 0x%08x in the first access after a register-bus reset", v));
        });
      }
      if (!master) {
        Op hammer{Op::Hammer};
        hammer.addr = probe;
        hammer.duration = span;
        push(hammer);
      }
      poll(regs::STATUS, regs::STATUS_IN_RESET | regs::STATUS_CORE_READY, regs::STATUS_CORE_READY, 400 * US,
           "STATUS after reset " + domain);
      if (domain == "rb")
        read(regs::SCRATCH, [this, scratch_after](uint32_t v) {
          if (v != scratch_after)
            errors().error(now_, "seq", strprintf("SCRATCH reads 0x%08x after a register-bus reset, 0x%08x expected", v,
                                                  scratch_after));
        });
      if (domain == "core")
        read(regs::STATUS, [this](uint32_t v) {
          if (!(v & regs::STATUS_CORE_RESET_SEEN)) errors().error(now_, "seq", "core_reset_seen not set after a core reset");
        });
      call(resume, "log reader resumes");
    }
    if (domain == "sys") poll(regs::PB_STATUS, 1, 1, 400 * US, "pb_ready after the clk_sys reset");
    call([this, domain, request, answers] { reset_recovered(domain, request, answers); }, "counters after reset " + domain);
    pump();
  } else if (e.action == "link_down" || e.action == "clock_stop") {
    // the PHY reports the instants of loss and return to the scoreboard
    simtime_t length = arg_time(e, "for", 50);
    // with midframe=1 the drop waits for the next frame to be half sent
    bool midframe = arg_int(e, "midframe", 0) != 0;
    if (e.action == "link_down") {
      if (midframe) phy_[port].cut_next_frame(false);
      else phy_[port].link_down(now_);
      at(now_ + length, [this, port] {
        errors().note(now_, "event", strprintf("link up port=%d", port));
        phy_[port].link_up(now_);
      });
    } else {
      if (midframe) phy_[port].cut_next_frame(true);
      else phy_[port].clock_stop(now_);
      at(now_ + length, [this, port] {
        errors().note(now_, "event", strprintf("clock start port=%d", port));
        phy_[port].clock_start(now_);
      });
    }
  } else if (e.action == "pause") {
    phy_[port].send_pause(uint16_t(arg_int(e, "quanta", 0xFFFF)));
  } else if (e.action == "usb_throttle") {
    usb_.throttle(now_, now_ + arg_time(e, "for", 20));
  } else if (e.action == "set_flow") {
    const FlowSpec* flow = scenario_.flow(e.args.count("_") ? e.args.at("_") : "");
    if (!flow) {
      errors().error(now_, "event", "set_flow names no flow");
      return;
    }
    uint16_t index = flow_index_of(*flow);
    FlowEntryModel entry = reference_.flow(index);
    if (e.args.count("pass")) parse_pass_list(e.args.at("pass"), entry.pass_list);
    entry.egress = arg_int(e, "egress", entry.egress);
    entry.profile = arg_int(e, "profile", entry.profile);
    entry.valid = arg_int(e, "valid", entry.valid) != 0;
    int mask = arg_int(e, "ecc_inject", 0);
    if (mask < 0 || mask > 255) {
      errors().error(now_, "event", "set_flow: ecc_inject is an 8-bit mask: " + e.line);
      return;
    }
    program_flow(*flow, entry, uint8_t(mask));
    pump();
  } else if (e.action == "rule") {
    RuleSpec r;
    r.pool = arg_int(e, "pool", -1);
    r.profile = arg_int(e, "profile", -1);
    r.dport = arg_int(e, "dport", -1);
    std::string v = e.args.count("verdict") ? e.args.at("verdict") : "pass";
    r.verdict = v == "drop" ? 1 : v == "exception" ? 2 : v == "reserved" ? 3 : 0;
    r.service = arg_int(e, "service", 16);
    r.jitter = arg_int(e, "jitter", 0);
    r.hang = arg_int(e, "hang", 0) != 0;
    program_rule(r);
    read_back_rules({r});
    pump();
  } else if (e.action == "timeout_limit") {
    LimitSpec l;
    l.pool = arg_int(e, "pool", -1);
    l.limit = arg_int(e, "value", 4353);
    program_limit(l);
    pump();
  } else if (e.action == "check_xoff") {
    simtime_t from = now_;
    simtime_t until = now_ + arg_time(e, "within", 20);
    at(until, [this, port, from, until] {
      bool seen = false;
      for (const auto& p : phy_[port].pauses)
        if (p.first >= from && p.first <= until && p.second == 0xFFFF) seen = true;
      if (!seen)
        errors().error(now_, "pause", strprintf("no PAUSE 0xFFFF from port %d between %.1f and %.1f us", port,
                                                to_us(from), to_us(until)));
    });
  } else if (e.action == "ecc_inject") {
    ecc_plant(e);
    pump();
  } else if (e.action == "pbuf_inject") {
    auto value = [&e](const char* key) {
      auto it = e.args.find(key);
      return it == e.args.end() ? 0ull : std::strtoull(it->second.c_str(), nullptr, 0);
    };
    inject_.armed = true;
    inject_.device = arg_int(e, "device", 0);
    inject_.mask = value("mask_lo") | value("mask_hi") << 32;
    write(regs::PB_INJECT_MASK_LO, uint32_t(inject_.mask));
    write(regs::PB_INJECT_MASK_HI, uint32_t(inject_.mask >> 32));
    write(regs::PB_INJECT, uint32_t(inject_.device) | regs::PB_INJECT_ARM);
    pump();
  } else if (e.action == "send") {
    const FlowSpec* flow = scenario_.flow(e.args.at("flow"));
    generator_[flow->port]->send_now(flow, arg_int(e, "size", 64), arg_int(e, "count", 1));
  } else if (e.action == "usb_stop") {
    usb_stop(e);
    pump();
  } else if (e.action == "reset_straddle") {
    if (straddle_.active || straddle_.attempt) {
      errors().error(now_, "event", "only one reset_straddle per case: " + e.line);
      return;
    }
    straddle_.active = true;
    straddle_.max_tries = arg_int(e, "tries", 10);
    call([this] { straddle_attempt(); }, "straddle");
    pump();
  } else if (e.action == "trace_restart") {
    trace_restart(e);
    pump();
  } else if (e.action == "trace_pause") {
    trace_pause(e);
    pump();
  } else if (e.action == "mdio_cut") {
    mdio_cut(e);
    pump();
  } else if (e.action == "rx_trial") {
    rx_trial(e);
  } else if (e.action == "mdio_write" || e.action == "mdio_expect") {
    RegisterStep step;
    step.kind = RegisterStep::Mdio;
    step.mdio = true;
    step.write = e.action == "mdio_write";
    step.port = port;
    step.phy = arg_int(e, "phy", 1);
    step.reg = arg_int(e, "reg", 0);
    step.value = uint32_t(arg_int(e, "value", 0)) & 0xFFFF;
    step.line = e.line;
    mdio_step(step);
    pump();
  } else if (e.action == "reg_write" || e.action == "reg_expect") {
    uint32_t mask = e.args.count("mask") ? uint32_t(std::strtoul(e.args.at("mask").c_str(), nullptr, 0)) : 0xFFFFFFFFu;
    register_step(e.action == "reg_write", uint16_t(arg_int(e, "addr", 0)),
                  uint32_t(std::strtoul(e.args.count("value") ? e.args.at("value").c_str() : "0", nullptr, 0)), mask,
                  e.line);
    pump();
  }
}

// Holds the sequence until the condition holds, or fails the run after the
// time-out
void Bench::wait_for(std::function<bool()> condition, simtime_t timeout, const std::string& what,
                     const std::string& source) {
  call([this, condition, timeout, what, source] {
    op_blocked_ = true;
    simtime_t deadline = now_ + timeout;
    auto check = std::make_shared<std::function<void()>>();
    *check = [this, condition, deadline, what, source, check] {
      bool met = condition();
      if (!met && now_ < deadline) {
        at(now_ + 1 * US, *check);
        return;
      }
      if (!met) errors().error(now_, source, "no " + what + " within the time allowed");
      op_blocked_ = false;
      pump();
    };
    at(now_ + 1 * US, *check);
  }, what);
}

// ----------------------------------------------------------------------------
// usb_clk stopped in mid-traffic
// ----------------------------------------------------------------------------
// The FIFO chip stops CLKOUT and is taken as reset (UsbFifo::stop_when). With
// aim=command the stop falls after a SCRATCH write has been received whole
// and 6 bytes into a second one, with RD# low, and with aim=trace 5 bytes
// into a trace frame, with WR# low and the 6th byte on the bus. The host then
// starts a new session once the clock runs again: an ID read handed to the
// FIFO while the bridge is still in reset, STATUS, the registers that the
// stop may not touch, and a new offload of a 256-word window that must arrive
// whole.
void Bench::usb_stop(const EventSpec& e) {
  std::string aim = e.args.count("aim") ? e.args.at("aim") : "command";
  if (aim != "command" && aim != "trace") {
    errors().error(now_, "event", "usb_stop aim is command or trace: " + e.line);
    return;
  }
  simtime_t length = arg_time(e, "for", 5);
  size_t index = usb_stops_.size();
  usb_stops_.push_back({aim});
  const uint32_t first = 0x5AFE0001u, second = 0x0BAD0002u;
  auto bad_before = std::make_shared<uint32_t>(0);
  auto timeouts_before = std::make_shared<uint32_t>(0);
  read(regs::USB_BAD_OPCODE, [bad_before](uint32_t v) { *bad_before = v; });
  read(regs::RB_TIMEOUTS, [timeouts_before](uint32_t v) { *timeouts_before = v; });
  call([this, aim, length, index, first, second] {
    usb_.on_stop = [this, length, index](simtime_t t) {
      usb_stops_[index].stopped = t;
      const UsbDutOutputs& pins = usb_.at_stop;
      errors().note(t, "usb", strprintf("usb_clk stopped with RD# %u, WR# %u, OE# %u", pins.rd_n, pins.wr_n, pins.oe_n));
      // The chip's buffers are gone, and so is any frame half received. The
      // sequence waited for answers that will never come, so it goes on here.
      host_.resync();
      at(t, [this] { pump(); });
      at(t + length, [this, index] {
        errors().note(now_, "usb", "usb_clk starts again");
        usb_.start_clock(now_);
        usb_stops_[index].restarted = now_;
        usb_stops_[index].words_at_restart = trace_words_;
      });
    };
    if (aim == "command") {
      uint64_t base = usb_.bytes_in;
      host_.write(regs::SCRATCH, first);
      host_.write(regs::SCRATCH, second);
      usb_.stop_when([this, base] { return usb_.bytes_in >= base + 13; });
    } else {
      // one edge after the 5th byte, so that WR# is low and the 6th byte
      // driven while the clock is stopped
      auto seen = std::make_shared<bool>(false);
      usb_.stop_when([this, seen] {
        if (*seen) return true;
        *seen = host_.frame_header() == 0x90 && host_.frame_bytes() == 5;
        return false;
      });
    }
  }, "usb_clk stop aimed");
  wait_for([this, index] { return usb_stops_[index].stopped != 0; }, 50 * US, "usb_clk stop at its aim");
  wait_for([this, index] { return usb_stops_[index].restarted != 0; }, length + 10 * US, "usb_clk restart");
  wait(2 * US);

  // new session: the ID read waits in the FIFO for the release
  call([] {
    usb_probe = FirstCycleProbe();
    usb_probe.armed = true;
  }, "usb release probe");
  read(regs::ID, [this](uint32_t v) {
    if (v != regs::ID_VALUE)
      errors().error(now_, "usb", strprintf("ID reads 0x%08x in the first access after usb_clk restarted", v));
  });
  call([this, index] {
    FirstCycleProbe probe = usb_probe;
    usb_probe = FirstCycleProbe();
    usb_stop_lines_.push_back(strprintf("stop %zu (%s): first byte 0x%02x at usb_clk edge %d after the release", index,
                                        usb_stops_[index].aim.c_str(), probe.value, probe.position));
    if (!probe.reported || probe.position != USB_FIRST_BYTE_EDGE || probe.value != 0x02)
      errors().error(now_, "usb", strprintf("first byte after the usb_clk restart 0x%02x at usb_clk edge %d, the read "
                                            "opcode 0x02 at edge %d expected", probe.value, probe.position,
                                            USB_FIRST_BYTE_EDGE));
  }, "usb release probe check");
  poll(regs::STATUS, regs::STATUS_IN_RESET | regs::STATUS_CORE_READY, regs::STATUS_CORE_READY, 100 * US,
       "STATUS after the usb_clk restart");

  // What the stop may change: a write received whole is carried out and its
  // answer lost, a command cut short is dropped, and nothing else moves.
  read(regs::USB_BAD_OPCODE, [this, bad_before](uint32_t v) {
    if (v != *bad_before)
      errors().error(now_, "usb", strprintf("USB_BAD_OPCODE went from %u to %u across the usb_clk stop", *bad_before, v));
  });
  read(regs::RB_TIMEOUTS, [this, timeouts_before](uint32_t v) {
    if (v != *timeouts_before)
      errors().error(now_, "usb", strprintf("RB_TIMEOUTS went from %u to %u across the usb_clk stop", *timeouts_before,
                                            v));
  });
  if (aim == "command")
    read(regs::SCRATCH, [this, first](uint32_t v) {
      if (v != first)
        errors().error(now_, "usb", strprintf("SCRATCH reads 0x%08x after the usb_clk stop, 0x%08x from the write "
                                              "received whole expected", v, first));
    });
  if (scenario_.trace_offload) {
    // the words not yet handed to the stream follow once the bridge is back
    wait_for([this, index] { return trace_words_ > usb_stops_[index].words_at_restart; }, 100 * US,
             "trace word after the usb_clk restart");
    new_offload(256);
  }
}

// A new capture with offload: clear, wait until the stream has gone quiet,
// arm a window of `window` words and count every word that arrives. The
// running offload of the case is then set up again.
void Bench::new_offload(int window) {
  write(regs::TRACE_CTRL, 0x4);
  auto quiet = std::make_shared<std::pair<uint64_t, simtime_t>>(trace_words_, 0);
  wait_for([this, quiet] {
    if (trace_words_ != quiet->first || !quiet->second) {
      *quiet = {trace_words_, now_};
      return false;
    }
    return now_ - quiet->second >= 10 * US;
  }, 400 * US, "quiet trace stream after the clear");
  write(regs::TRACE_PRE_DEPTH, 0);
  write(regs::TRACE_POST_DEPTH, uint32_t(window - 1));
  auto base = std::make_shared<uint64_t>(0);
  call([this, base] { *base = trace_words_; }, "offload base");
  write(regs::TRACE_CTRL, 0x3);
  poll(regs::TRACE_STATUS, 0x3, 0x3, 100 * US, "new capture done");
  auto count = std::make_shared<uint32_t>(0);
  read(regs::TRACE_STATUS, [count](uint32_t v) { *count = (v >> 16) & 0x1FFF; });
  auto settled = std::make_shared<std::pair<uint64_t, simtime_t>>(0, 0);
  wait_for([this, base, count, settled] {
    uint64_t got = trace_words_ - *base;
    if (got != settled->first || !settled->second) *settled = {got, now_};
    return got >= *count && now_ - settled->second >= 10 * US;
  }, 400 * US, "whole new offload");
  call([this, base, count, window] {
    uint64_t got = trace_words_ - *base;
    usb_stop_lines_.push_back(strprintf("new offload: %llu words streamed, window of %u words", (unsigned long long)got,
                                        *count));
    if (*count != uint32_t(window) || got != *count)
      errors().error(now_, "trace", strprintf("new offload after the usb_clk restart streamed %llu words of a %u-word "
                                              "window, %d expected", (unsigned long long)got, *count, window));
  }, "new offload count");
  write(regs::TRACE_CTRL, 0x4);
  write(regs::TRACE_POST_DEPTH, 4095);
  write(regs::TRACE_CTRL, 0x3);
}

// Instants of each stop against rst_usb_n as the loss monitor saw it
void Bench::usb_stop_report() {
  for (size_t i = 0; i < usb_stops_.size(); i++) {
    const UsbStop& u = usb_stops_[i];
    simtime_t asserted = 0, released = 0;
    for (const auto& e : loss_events) {
      if (e.kind != LossEvent::Reset || e.index != 5) continue;
      if (!asserted && e.value == 0 && e.at >= u.stopped) asserted = e.at;
      if (asserted && !released && e.value == 1 && e.at >= u.restarted) released = e.at;
    }
    std::printf("usb_clk stop    %zu (%s): stopped %.3f us, rst_usb_n asserted %.3f us later, clock back %.3f us, "
                "released %.3f us later\n", i, u.aim.c_str(), to_us(u.stopped), to_us(asserted - u.stopped),
                to_us(u.restarted), to_us(released - u.restarted));
    if (!u.stopped || !asserted || asserted > u.restarted || !released)
      errors().error(now_, "usb", strprintf("usb_clk stop %zu: rst_usb_n was not asserted while the clock was stopped "
                                            "and released after it returned", i));
  }
  for (const auto& line : usb_stop_lines_) std::printf("usb_clk stop    %s\n", line.c_str());
}

// ----------------------------------------------------------------------------
// Trace stream across an arm, a clear and a pause
// ----------------------------------------------------------------------------
static bool same_word(const TraceWord& a, const TraceWord& b) { return a.low == b.low && a.code == b.code; }

static std::string word_text(const TraceWord& w) {
  return strprintf("code %02x unit %u flow %03x tag %u seq %u stamp %u", w.code, w.unit(), w.flow(), w.tag(), w.seq(),
                   w.timestamp());
}

std::vector<const FlowSpec*> Bench::event_flows(const EventSpec& e) {
  std::vector<const FlowSpec*> flows;
  for (const auto& name : split(e.args.count("flows") ? e.args.at("flows") : "", ','))
    if (const FlowSpec* flow = scenario_.flow(name)) flows.push_back(flow);
  return flows;
}

// 64-byte frames, one every `every`, taking the flows in turn
void Bench::send_in_turn(const std::vector<const FlowSpec*>& flows, int count, simtime_t every) {
  for (int i = 0; i < count; i++) {
    const FlowSpec* flow = flows[size_t(i) % flows.size()];
    at(now_ + simtime_t(i) * every, [this, flow] { generator_[flow->port]->send_now(flow, 64, 1); });
  }
}

// A window of `words` words from the first stored word on
void Bench::trace_setup(int words, uint32_t ctrl) {
  for (uint16_t addr : {regs::TRACE_TRIG_VALUE0, regs::TRACE_TRIG_VALUE1, regs::TRACE_TRIG_VALUE2,
                        regs::TRACE_TRIG_MASK0, regs::TRACE_TRIG_MASK1, regs::TRACE_TRIG_MASK2, regs::TRACE_TRIG_MODE,
                        regs::TRACE_PRE_DEPTH})
    write(addr, 0);
  write(regs::TRACE_POST_DEPTH, uint32_t(words - 1));
  write(regs::TRACE_CTRL, ctrl);
}

void Bench::trace_quiet(const std::string& what) {
  auto quiet = std::make_shared<std::pair<size_t, simtime_t>>(0, 0);
  wait_for([this, quiet] {
    if (stream_.size() != quiet->first || !quiet->second) {
      *quiet = {stream_.size(), now_};
      return false;
    }
    return now_ - quiet->second >= 10 * US;
  }, 600 * US, what);
}

void Bench::trace_read_window(int words, std::shared_ptr<std::vector<TraceWord>> window) {
  write(regs::TRACE_READ_INDEX, 0);
  for (int i = 0; i < words; i++) {
    auto word = std::make_shared<TraceWord>();
    read(regs::TRACE_READ_DATA0, [word](uint32_t v) { word->low = v; });
    read(regs::TRACE_READ_DATA1, [word](uint32_t v) { word->low |= uint64_t(v) << 32; });
    read(regs::TRACE_READ_DATA2, [word, window](uint32_t v) {
      word->code = uint8_t(v);
      window->push_back(*word);
    });
  }
}

// The first TRACE_CTRL write of `value` that the trace unit took from `issued`
// on, or NEVER, with the trace frames from `base` that had ended by then
simtime_t Bench::trace_ctrl_taken(simtime_t issued, uint32_t value, size_t base, size_t& reached) {
  simtime_t taken = NEVER;
  for (const auto& w : trace_ctrl_writes)
    if (w.at >= issued && w.value == value) {
      taken = w.at;
      break;
    }
  reached = 0;
  for (size_t i = base; i < stream_.size() && stream_[i].end <= taken; i++) reached++;
  return taken;
}

// Old window offloaded, then a clear (0x6) or an arm (0x3) aimed at trace
// frame `after`. Words that are not the next one of the new window count as
// old, and only one of them may start before the answer to the write.
void Bench::trace_restart(const EventSpec& e) {
  struct Restart {
    size_t base = 0;
    simtime_t issued = 0, answered = 0;
  };
  auto run = std::make_shared<Restart>();
  std::vector<const FlowSpec*> flows = event_flows(e);
  uint32_t ctrl = uint32_t(arg_int(e, "ctrl", 0x6));
  int window = arg_int(e, "window", 400), frames = arg_int(e, "frames", 40);
  int after = arg_int(e, "after", 40), most = arg_int(e, "after_max", 140);
  int window2 = arg_int(e, "window2", 150), frames2 = arg_int(e, "frames2", 20);
  simtime_t every = arg_time(e, "every", 1);
  bool clear = (ctrl & 4) != 0;
  steps_open_++;

  // old window, done before the offload starts
  trace_setup(window, 0x1);
  call([this, flows, frames, every] { send_in_turn(flows, frames, every); }, "old window frames");
  poll(regs::TRACE_STATUS, 0x1FFF0002, uint32_t(window) << 16 | 2, 300 * US, "old trace window done");
  if (!clear) write(regs::TRACE_POST_DEPTH, uint32_t(window2 - 1));

  // the restart goes out straight from the trace callback
  call([this, run, after, ctrl] {
    run->base = stream_.size();
    stream_aim_ = [this, run, after, ctrl] {
      if (stream_.size() - run->base < size_t(after)) return false;
      run->issued = now_;
      host_.write(regs::TRACE_CTRL, ctrl, [this, run](uint32_t) {
        run->answered = now_;
        pump();
      });
      return true;
    };
  }, "trace restart aimed");
  write(regs::TRACE_CTRL, 0x2);
  wait_for([run] { return run->answered != 0; }, 300 * US, "answer to the TRACE_CTRL restart");

  if (clear) {
    read(regs::TRACE_STATUS, [this](uint32_t v) {
      if ((v >> 16) & 0x1FFF)
        errors().error(now_, "trace", strprintf("TRACE_STATUS 0x%08x after the clear, count 0 expected", v));
    });
    write(regs::TRACE_POST_DEPTH, uint32_t(window2 - 1));
    write(regs::TRACE_CTRL, 0x3);
  }
  call([this, flows, frames2, every] { send_in_turn(flows, frames2, every); }, "new window frames");
  poll(regs::TRACE_STATUS, 0x1FFF0002, uint32_t(window2) << 16 | 2, 300 * US, "new trace window done");
  trace_quiet("quiet trace stream after the new window");
  auto fresh = std::make_shared<std::vector<TraceWord>>();
  trace_read_window(window2, fresh);

  call([this, run, fresh, ctrl, after, most, window2] {
    steps_open_--;
    errors().note(now_, "trace", strprintf("restart with TRACE_CTRL 0x%x done", ctrl));
    size_t reached;
    simtime_t effect = trace_ctrl_taken(run->issued, ctrl, run->base, reached);
    if (effect == NEVER || effect > run->answered) {
      errors().error(now_, "trace", strprintf("TRACE_CTRL 0x%x was not seen taken by the trace unit before its answer",
                                              ctrl));
      return;
    }
    if (reached < size_t(after) || reached > size_t(most))
      errors().error(effect, "trace", strprintf("TRACE_CTRL 0x%x took effect after %zu trace frames of the old window, "
                                                "%d to %d aimed", ctrl, reached, after, most));

    // new words must follow each other from index 0, and any other word is old
    size_t next = 0;
    int between = 0, late = 0;
    for (size_t i = run->base; i < stream_.size(); i++) {
      const StreamWord& s = stream_[i];
      if (s.start < effect) continue;
      if (next < fresh->size() && same_word(s.word, (*fresh)[next])) {
        next++;
        continue;
      }
      if (s.start < run->answered) {
        between++;
        continue;
      }
      if (late++ < 3)
        errors().error(s.start, "trace", strprintf("trace frame %.3f us after the answer to TRACE_CTRL 0x%x is not word "
                                                   "%zu of the new window: %s", to_us(s.start - run->answered), ctrl,
                                                   next, word_text(s.word).c_str()));
    }
    if (between > 1)
      errors().error(run->answered, "trace", strprintf("%d trace frames of the old window started between TRACE_CTRL "
                                                       "0x%x taking effect and its answer, at most 1 allowed", between,
                                                       ctrl));
    if (late > 3)
      errors().error(now_, "trace", strprintf("%d trace frames in all after the answer to TRACE_CTRL 0x%x were not the "
                                              "next word of the new window", late, ctrl));
    if (fresh->size() != size_t(window2) || next != fresh->size())
      errors().error(now_, "trace", strprintf("%zu of the %zu words read back from the new window arrived in order "
                                              "after TRACE_CTRL 0x%x, %d expected", next, fresh->size(), ctrl, window2));
    trace_lines_.push_back(strprintf("0x%x after %zu frames: taken %.3f us after it was sent, answered %.3f us later, "
                                     "old frames started in between %d, foreign frames after %d, new window %zu of %zu "
                                     "words in order", ctrl, reached, to_us(effect - run->issued),
                                     to_us(run->answered - effect), between, late, next, fresh->size()));
  }, "trace restart check");
}

// Offload cleared alone at trace frame `after` and set again once the window
// is done. Up to 519 fetched words may leave in the pause.
void Bench::trace_pause(const EventSpec& e) {
  struct Pause {
    size_t base = 0, paused = 0;
    simtime_t issued = 0, answered = 0;
  };
  auto run = std::make_shared<Pause>();
  std::vector<const FlowSpec*> flows = event_flows(e);
  int window = arg_int(e, "window", 400), frames = arg_int(e, "frames", 40), after = arg_int(e, "after", 100);
  simtime_t every = arg_time(e, "every", 4);
  steps_open_++;

  call([this, run, after] {
    run->base = stream_.size();
    stream_aim_ = [this, run, after] {
      if (stream_.size() - run->base < size_t(after)) return false;
      run->issued = now_;
      host_.write(regs::TRACE_CTRL, 0x0, [this, run](uint32_t) {
        run->answered = now_;
        pump();
      });
      return true;
    };
  }, "trace pause aimed");
  trace_setup(window, 0x3);
  call([this, flows, frames, every] { send_in_turn(flows, frames, every); }, "paused window frames");
  wait_for([run] { return run->answered != 0; }, 300 * US, "answer to the TRACE_CTRL pause");
  poll(regs::TRACE_STATUS, 0x1FFF0002, uint32_t(window) << 16 | 2, 400 * US, "paused trace window done");
  trace_quiet("quiet trace stream in the pause");
  call([this, run] { run->paused = stream_.size() - run->base; }, "pause length");
  write(regs::TRACE_CTRL, 0x2);
  trace_quiet("quiet trace stream after the pause");
  auto whole = std::make_shared<std::vector<TraceWord>>();
  trace_read_window(window, whole);

  call([this, run, whole, window] {
    steps_open_--;
    errors().note(now_, "trace", "pause done");
    size_t reached;
    simtime_t effect = trace_ctrl_taken(run->issued, 0, run->base, reached);
    if (effect == NEVER || effect > run->answered) {
      errors().error(now_, "trace", "TRACE_CTRL 0x0 was not seen taken by the trace unit before its answer");
      return;
    }
    size_t drained = run->paused - reached;
    if (drained > 519)
      errors().error(now_, "trace", strprintf("%zu trace frames left after offload was cleared, at most 519 fetched",
                                              drained));
    if (run->paused >= size_t(window))
      errors().error(now_, "trace", strprintf("the stream did not stop when offload was cleared: %zu of %d words "
                                              "before offload was set again", run->paused, window));
    size_t got = stream_.size() - run->base, same = 0;
    while (same < got && same < whole->size() && same_word(stream_[run->base + same].word, (*whole)[same])) same++;
    if (whole->size() != size_t(window) || got != whole->size() || same != got)
      errors().error(now_, "trace", strprintf("paused offload streamed %zu words for a window of %zu, first difference "
                                              "at word %zu", got, whole->size(), same));
    trace_lines_.push_back(strprintf("pause after %zu frames: %zu more left in the pause, stream stopped at %zu of %d, "
                                     "%zu of %zu words once and in order after offload was set again", reached,
                                     drained, run->paused, window, same, whole->size()));
  }, "trace pause check");
}

// ----------------------------------------------------------------------------
// MDIO frames cut by a register-bus reset
// ----------------------------------------------------------------------------
// Frame bits of a clause 22 access with its 32-bit preamble
static const char* mdio_phase(int bit) {
  if (bit < 32) return "preamble";
  if (bit < 46) return "header";
  if (bit < 48) return "turnaround";
  if (bit < 64) return "data";
  return "idle";
}

// An MDIO access cut by a register-bus reset requested from the PHY model at
// frame bit `bit`, which must land in `phase`
void Bench::mdio_cut(const EventSpec& e) {
  struct Cut {
    bool fired = false;
    size_t frames = 0;
    simtime_t requested = 0, answered = 0;
  };
  auto cut = std::make_shared<Cut>();
  int port = arg_int(e, "port", 0) & 1, phy = arg_int(e, "phy", 1), reg = arg_int(e, "reg", 0);
  int aim = arg_int(e, "bit", 0);
  bool is_read = e.args.count("op") && e.args.at("op") == "read";
  uint16_t value = uint16_t(arg_int(e, "value", 0));
  std::string phase = e.args.count("phase") ? e.args.at("phase") : "";
  uint16_t ctrl = regs::mac(port, regs::MAC_MDIO_CTRL), data = regs::mac(port, regs::MAC_MDIO_DATA);
  MdioFrame issued;
  issued.op = is_read ? 2 : 1;
  issued.phy = phy;
  issued.reg = reg;
  issued.value = value;
  steps_open_++;

  if (!is_read) write(data, value);
  call([this, cut, port, aim, issued] {
    cut->frames = mdio_[port].log.size();
    mdio_issued_[port].push_back(issued);
    // The write leaves 200 ns after the MDC edge. The reset asserts about
    // 0.8 us after the write is sent, so it lands near the middle of a bit.
    mdio_[port].on_bit = [this, cut, aim](simtime_t t, int bit) {
      if (cut->fired || bit != aim) return;
      cut->fired = true;
      at(t + 200 * NS, [this, cut] {
        cut->requested = now_;
        any_reset_ = true;
        domain_requests_.push_back({1, now_});
        host_.write(regs::RESET_REQ, 1u << regs::domain_bit("rb"), [this, cut](uint32_t) {
          cut->answered = now_;
          pump();
        });
      });
    };
  }, "MDIO cut aimed");
  write(ctrl, regs::mdio_ctrl(phy, reg, is_read));
  wait_for([this, cut] {
    if (!cut->answered) return false;
    for (const auto& a : rb_assertions_)
      if (a.at >= cut->requested) return a.released != NEVER;
    return false;
  }, 60 * US, strprintf("register-bus reset at MDIO bit %d", aim));

  // where the reset landed
  call([this, cut, port, aim, phase, e] {
    mdio_[port].on_bit = nullptr;
    const RbAssertion* landing = nullptr;
    for (const auto& a : rb_assertions_)
      if (!landing && a.at >= cut->requested) landing = &a;
    if (!landing) {
      errors().error(now_, "mdio", "no register-bus reset seen for the MDIO cut: " + e.line);
      return;
    }
    int bit = landing->position[port];
    bool inside = landing->frames[port] == cut->frames && bit > 0;
    const char* landed = inside ? mdio_phase(bit) : "outside the frame";
    mdio_lines_.push_back(strprintf("port %d %s: RESET_REQ sent 0.2 us after bit %d, reset asserted %.3f us later "
                                    "before bit %d (%s)", port, phase.c_str(), aim,
                                    to_us(landing->at - cut->requested), bit, landed));
    if (!inside || phase != landed)
      errors().error(landing->at, "mdio", strprintf("port %d: the register-bus reset asserted at frame bit %d (%s), "
                                                    "the %s was aimed at", port, bit, landed, phase.c_str()));
  }, "MDIO cut landing");

  // while the cut frame runs
  auto running = [this, cut, port](const char* what, uint32_t v, uint32_t want) {
    if (mdio_[port].log.size() != cut->frames)
      errors().error(now_, "mdio", strprintf("port %d: the cut frame ended before %s was answered", port, what));
    else if (v != want)
      errors().error(now_, "mdio", strprintf("port %d: %s reads 0x%08x while the cut frame runs, 0x%08x expected", port,
                                             what, v, want));
  };
  read(ctrl, [running](uint32_t v) { running("MDIO_CTRL", v, regs::MDIO_BUSY); });
  write(data, 0xA5A5);
  write(ctrl, regs::mdio_ctrl((phy + 1) & 31, 0, false));
  read(ctrl, [running](uint32_t v) { running("MDIO_CTRL after the ignored writes", v, regs::MDIO_BUSY); });
  read(data, [running](uint32_t v) { running("MDIO_DATA after the ignored writes", v, 0); });

  // after it
  poll(ctrl, regs::MDIO_BUSY, 0, 60 * US, "MDIO busy after the cut frame");
  read(ctrl, [this, port](uint32_t v) {
    if (v)
      errors().error(now_, "mdio", strprintf("port %d: MDIO_CTRL reads 0x%08x after the cut frame, 0 expected", port,
                                             v));
  });
  read(data, [this, port, is_read, value](uint32_t v) {
    uint32_t want = is_read ? value : 0;
    if (v != want)
      errors().error(now_, "mdio", strprintf("port %d: MDIO_DATA reads 0x%08x after the cut %s, 0x%04x expected", port,
                                             v, is_read ? "read" : "write", want));
  });
  call([this, port] {
    steps_open_--;
    errors().note(now_, "mdio", strprintf("port %d: cut frame checked", port));
  }, "MDIO cut done");
}

// Every frame each PHY took must be an access the host issued, in order
void Bench::mdio_report() {
  static const char* ops[4] = {"op 00", "write", "read", "op 11"};
  for (int p = 0; p < 2; p++) {
    const std::vector<MdioFrame>& got = mdio_[p].log;
    const std::vector<MdioFrame>& want = mdio_issued_[p];
    size_t same = 0;
    auto equal = [](const MdioFrame& a, const MdioFrame& b) {
      return a.op == b.op && a.phy == b.phy && a.reg == b.reg && a.value == b.value;
    };
    while (same < got.size() && same < want.size() && equal(got[same], want[same])) same++;
    if (!got.empty() || !want.empty())
      std::printf("mdio            port %d: %zu frames taken by the PHY, the last ending at %.3f us, %zu issued, %zu "
                  "alike in order\n", p, got.size(), got.empty() ? 0.0 : to_us(got.back().end), want.size(), same);
    if (same == got.size() && same == want.size()) continue;
    std::string took = "nothing", issued = "nothing";
    if (same < got.size())
      took = strprintf("%s PHY %d register %d value 0x%04x at %.3f us", ops[got[same].op & 3], got[same].phy,
                       got[same].reg, got[same].value, to_us(got[same].end));
    if (same < want.size())
      issued = strprintf("%s PHY %d register %d value 0x%04x", ops[want[same].op & 3], want[same].phy, want[same].reg,
                         want[same].value);
    errors().error(now_, "mdio", strprintf("port %d: MDIO frame %zu took %s, the host issued %s", p, same, took.c_str(),
                                           issued.c_str()));
  }
  for (const auto& line : mdio_lines_) std::printf("mdio cut        %s\n", line.c_str());
  for (const auto& line : trace_lines_) std::printf("trace restart   %s\n", line.c_str());
}

// The bench master's access in place of the bridge. Its target is SCRATCH
// in the global registers, which the fabric reaches through its own register
// one bus cycle after the master presents the access. A read is answered
// with the reset value 0 and a write takes effect.
void Bench::master_access_check() {
  const MasterProbe& m = master_probe;
  if (!m.answered) return;
  const char* kind = m.write ? "write" : "read";
  std::string when = m.presented < 0 ? "held from the reset" : "presented in bus cycle 0";
  std::string line = strprintf("%s of SCRATCH %s: reached sfc_global in bus cycle %d, answered in bus cycle %d", kind,
                               when.c_str(), rb_probe.reported ? rb_probe.position : -1, m.answer_cycle);
  if (!m.write) line += strprintf(" with 0x%08x", m.rdata);
  master_lines_.push_back(line);
  uint16_t expect_target = uint16_t((regs::SCRATCH & 0xFFF) | (m.write ? 1 << 12 : 0));
  if (m.acked_in_reset)
    errors().error(now_, "reset", strprintf("the fabric answered the bench master's %s while the register bus was in "
                                            "reset", kind));
  if (!rb_probe.reported || rb_probe.position != MASTER_TARGET_POSITION || rb_probe.value != expect_target)
    errors().error(now_, "reset", strprintf("bench master %s %s: the first global-register access after the release "
                                            "was 0x%04x at bus cycle %d, the %s at bus cycle %d expected", kind,
                                            when.c_str(), rb_probe.value, rb_probe.position, kind,
                                            MASTER_TARGET_POSITION));
  if (!m.write && m.rdata != 0)
    errors().error(now_, "reset", strprintf("bench master read of SCRATCH %s answered 0x%08x, the reset value 0 "
                                            "expected", when.c_str(), m.rdata));
}

// ----------------------------------------------------------------------------
// Core reset, ECC plants and the access across the end of a reset
// ----------------------------------------------------------------------------
void Bench::core_reset_seen() {
  core_reset_requested_ = true;
  any_reset_ = true;
  core_requests_.push_back(now_);
  core_epoch_++;
  for (int d = 0; d < 2; d++) refreshes_at_core_[d] = sdram_[d].stats.refreshes;
  // the sweep lasts 82 us, and one RX FIFO drains in 20.5 us after it
  LossWindow w;
  w.from = now_;
  w.to = now_ + 150 * US;
  w.why = "reset core";
  score_.add_window(w);
  for (int i = 0; i < 2; i++) {
    phy_[i].allow_cut(now_, now_ + 30 * US);
  }
  reference_.core_reset(now_);
}

// ----------------------------------------------------------------------------
// Counters around resets
// ----------------------------------------------------------------------------
// A core reset clears every register of windows 0x3000 to 0xA000, a
// register-bus reset RB_TIMEOUTS and SCRATCH, and only power-on the MAC
// statistics (Interface Specification, section 4).
static bool core_cleared(uint16_t addr) { return addr >= 0x3000 && addr < 0xB000; }

int Bench::epoch_of(uint16_t addr) const {
  if (core_cleared(addr)) return core_epoch_;
  if (addr == regs::RB_TIMEOUTS || addr == regs::SCRATCH) return rb_epoch_;
  return 0;
}

// Reads the counters straight through the host, beside the register sequence,
// so that the reads neither wait for nor delay its steps.
void Bench::read_counters(std::function<void(const std::map<std::string, uint32_t>&)> done,
                          std::function<bool(uint16_t)> select) {
  auto values = std::make_shared<std::map<std::string, uint32_t>>();
  auto left = std::make_shared<size_t>(0);
  for (const auto& kv : regs::counters())
    if (!select || select(kv.second)) (*left)++;
  for (const auto& kv : regs::counters()) {
    if (select && !select(kv.second)) continue;
    std::string name = kv.first;
    host_.read(kv.second, [this, name, values, left, done](uint32_t v) {
      (*values)[name] = v;
      // the time-out answers the host had seen when RB_TIMEOUTS was read
      if (name == "glob.rb_timeouts") (*values)["host.timeout_answers"] = uint32_t(host_.timeout_answers);
      if (--*left == 0) done(*values);
      pump();
    });
  }
}

void Bench::counters_before_reset() {
  simtime_t issued = now_;
  read_counters([this, issued](const std::map<std::string, uint32_t>& values) {
    before_reset_ = values;
    before_reset_at_ = issued;
    errors().note(now_, "count", strprintf("%zu counters read ahead of the reset in %.1f us", values.size(),
                                           to_us(now_ - issued)));
    // outside a reset every time-out is an answer the host saw
    uint32_t timeouts = values.at("glob.rb_timeouts") - timeouts_recovered_;
    uint64_t answers = values.at("host.timeout_answers") - timeout_answers_recovered_;
    if (timeouts != answers)
      errors().error(now_, "count", strprintf("RB_TIMEOUTS rose by %u ahead of the reset, with %llu reads answered by "
                                              "the time-out", timeouts, (unsigned long long)answers));
  });
}

// The domain is back: every counter is read. Kept counters must not have gone
// back since the read ahead of the reset, and the RX overflow count of a
// flushed RX FIFO must not rise from here on.
void Bench::reset_recovered(const std::string& domain, simtime_t request, uint64_t answers) {
  resolve_resets();
  int rx = domain == "rx0" ? 0 : domain == "rx1" ? 1 : -1;
  if (domain != "rb" && domain != "usb") {
    LossWindow w;
    w.from = request;
    w.to = now_ + simtime_t(score_.rx_fifo_words) * 20 * NS;
    w.why = "reset " + domain;
    score_.add_window(w);
  }
  if (rx >= 0) score_.add_rx_reset(rx, request, now_);
  auto before = std::make_shared<std::map<std::string, uint32_t>>(before_reset_);
  simtime_t before_at = before_reset_at_;
  read_counters([this, domain, request, answers, rx, before, before_at](const std::map<std::string, uint32_t>& after) {
    if (before->empty() || before_at > request) {
      errors().error(now_, "count", strprintf("no counter read ahead of the %s reset", domain.c_str()));
      return;
    }
    for (const auto& kv : after) {
      auto address = regs::counters().find(kv.first);
      if (address == regs::counters().end()) continue;
      uint16_t addr = address->second;
      if ((domain == "core" && core_cleared(addr)) || (domain == "rb" && addr == regs::RB_TIMEOUTS)) continue;
      auto it = before->find(kv.first);
      if (it != before->end() && kv.second < it->second)
        errors().error(now_, "count", strprintf("%s went back from %u to %u across the %s reset, which keeps it",
                                                kv.first.c_str(), it->second, kv.second, domain.c_str()));
    }
    // every read answered by the time-out is counted
    uint32_t timeouts = after.at("glob.rb_timeouts");
    uint64_t seen = after.at("host.timeout_answers");
    if (domain == "rb") {
      if (timeouts > seen - answers)
        errors().error(now_, "count", strprintf("RB_TIMEOUTS %u after the register-bus reset, only %llu time-outs "
                                                "answered since it was requested", timeouts,
                                                (unsigned long long)(seen - answers)));
    } else if (timeouts - before->at("glob.rb_timeouts") < seen - before->at("host.timeout_answers")) {
      errors().error(now_, "count", strprintf("RB_TIMEOUTS rose by %u across the %s reset, %llu reads were answered "
                                              "by the time-out", timeouts - before->at("glob.rb_timeouts"),
                                              domain.c_str(),
                                              (unsigned long long)(seen - before->at("host.timeout_answers"))));
    }
    recovered_ = true;
    timeouts_recovered_ = timeouts;
    timeout_answers_recovered_ = seen;
    for (int p = 0; p < 2; p++)
      if (domain == "core" || p == rx) overflow_recovered_[p] = int(after.at(strprintf("mac%d.rx_overflow", p)));
  });
}

// Read once the core reset is released and before core_ready rises, while no
// frame can reach a counter.
void Bench::core_counters_cleared() {
  simtime_t released = now_;
  read_counters(
      [this, released](const std::map<std::string, uint32_t>& values) {
        host_.read(regs::STATUS, [this, values, released](uint32_t status) {
          if (status & regs::STATUS_CORE_READY) {
            errors().error(now_, "count", "core_ready rose before the counters cleared by the core reset were read, "
                                          "so they were not checked");
            pump();
            return;
          }
          int nonzero = 0;
          for (const auto& kv : values) {
            uint32_t allowed = 0;
            // refresh goes on through a core reset
            if (kv.first.compare(0, 12, "pb.refreshes") == 0) allowed = uint32_t((now_ - released) / (7812 * NS)) + 2;
            if (kv.second > allowed) {
              nonzero++;
              errors().error(now_, "count", strprintf("%s reads %u after the core reset, %u at most expected",
                                                      kv.first.c_str(), kv.second, allowed));
            }
          }
          errors().note(now_, "count", strprintf("%zu counters read after the core reset, %d not cleared", values.size(),
                                                 nonzero));
          pump();
        });
      },
      [](uint16_t addr) { return core_cleared(addr); });
}

void Bench::read_overflow_after(int port) {
  host_.read(regs::mac(port, regs::MAC_RX_OVERFLOW_DROPS), [this, port](uint32_t v) {
    overflow_recovered_[port] = int(v);
    pump();
  });
}

void Bench::watch_loss_events() {
  for (; loss_events_seen_ < loss_events.size(); loss_events_seen_++) {
    const LossEvent& e = loss_events[loss_events_seen_];
    if (e.kind == LossEvent::Reset && e.index == 1) {
      if (!e.value) {
        rb_assertions_.push_back({e.at, NEVER, {mdio_[0].position(), mdio_[1].position()},
                                  {mdio_[0].log.size(), mdio_[1].log.size()}});
      } else if (!rb_assertions_.empty()) {
        rb_assertions_.back().released = e.at;
      }
    }
    if (e.kind != LossEvent::Reset || e.value != 1) continue;
    if (e.index == 1) rb_epoch_++;
    if (e.index != 0) continue;
    core_epoch_++;
    if (core_zero_pending_) {
      core_zero_pending_ = false;
      core_counters_cleared();
    }
  }
}

// Reset marks from the requests and the edges the loss monitor reported
void Bench::resolve_resets() {
  std::vector<ResetMark> marks;
  auto resolve = [&marks](const std::vector<simtime_t>& requests, int index, bool core) {
    for (simtime_t request : requests) {
      ResetMark m;
      m.core = core;
      m.request = m.asserted = request;
      bool low = false;
      for (const auto& e : loss_events) {
        if (e.kind != LossEvent::Reset || e.index != index || e.at < request) continue;
        if (!low && e.value == 0) {
          m.asserted = e.at;
          low = true;
        } else if (low && e.value == 1) {
          m.released = e.at;
          break;
        }
      }
      marks.push_back(m);
    }
  };
  resolve(core_requests_, 0, true);
  resolve(sys_requests_, 2, false);
  std::sort(marks.begin(), marks.end(), [](const ResetMark& a, const ResetMark& b) { return a.request < b.request; });
  reset_marks_ = marks;
  score_.set_resets(marks);
}

// Every fall of port_up must come from a link loss, a clock loss or an RX
// reset of the port, and every port-down drop must fall while port_up is low
// or just after it rose again, since the egress takes the port state when it
// starts a job and frees the buffer later.
// Forced skips while each domain reset was asserted, and the transfers in
// the first cycle of pb_ready after each clk_sys reset
void Bench::check_reset_windows() {
  const char* names[6] = {"core", "rb", "sys", "rx0", "rx1", "usb"};
  int resets = 0;
  for (const auto& request : domain_requests_) {
    int bit = request.first;
    simtime_t asserted = NEVER, released = NEVER;
    for (const auto& e : loss_events) {
      if (e.kind != LossEvent::Reset || e.index != bit || e.at < request.second) continue;
      if (asserted == NEVER && e.value == 0) {
        asserted = e.at;
      } else if (asserted != NEVER && e.value == 1) {
        released = e.at;
        break;
      }
    }
    if (bit == 0) continue;
    resets++;
    if (asserted == NEVER || released == NEVER) {
      errors().error(now_, "reset", strprintf("%s reset requested at %.3f us was not seen asserted and released",
                                              names[bit], to_us(request.second)));
      continue;
    }
    int inside = 0;
    for (const auto& t : pool_timeouts) inside += t.second >= asserted && t.second <= released;
    if (!scenario_.limits.empty())
      std::printf("reset timeouts  %d forced skips while the %s reset was asserted, %.3f to %.3f us\n", inside,
                  names[bit], to_us(asserted), to_us(released));
    if (inside < scenario_.reset_timeouts_min)
      errors().error(now_, "reset", strprintf("%d forced skips while the %s reset was asserted (%.3f to %.3f us), at "
                                              "least %d required", inside, names[bit], to_us(asserted),
                                              to_us(released), scenario_.reset_timeouts_min));
  }
  if (scenario_.reset_timeouts_min > 0 && !resets)
    errors().error(now_, "reset", "the case asks for forced skips inside a reset but requests no reset other than core");

  for (simtime_t request : sys_requests_) {
    const PbFirstCycle* first = nullptr;
    for (const auto& c : pb_first_cycles)
      if (!first && c.at >= request) first = &c;
    if (!first) {
      if (scenario_.pb_first_cycle_min > 0)
        errors().error(now_, "reset", strprintf("no first cycle of pb_ready reported after the clk_sys reset at %.3f us",
                                                to_us(request)));
      continue;
    }
    int presented = first->write_valid + first->read_valid;
    std::printf("pb first cycle  %.3f us: %d write words and %d read requests presented, %d and %d taken\n",
                to_us(first->at), first->write_valid, first->read_valid, first->write_taken, first->read_taken);
    if (presented < scenario_.pb_first_cycle_min)
      errors().error(now_, "reset", strprintf("%d transfers presented in the first cycle of pb_ready at %.3f us, at "
                                              "least %d required", presented, to_us(first->at),
                                              scenario_.pb_first_cycle_min));
    if (first->read_taken < scenario_.pb_first_cycle_reads)
      errors().error(now_, "reset", strprintf("%d read requests taken in the first cycle of pb_ready at %.3f us, at "
                                              "least %d required", first->read_taken, to_us(first->at),
                                              scenario_.pb_first_cycle_reads));
  }
  if (scenario_.pb_first_cycle_min > 0 && sys_requests_.empty())
    errors().error(now_, "reset", "the case asks for a transfer in the first cycle of pb_ready but resets no clk_sys");
}

// A core or clk_sys reset may cut only the frame on the wire when it
// asserts, one on each port.
void Bench::check_cut_frames() {
  const simtime_t sample = 20 * NS;
  int total[2] = {0, 0};
  for (int p = 0; p < 2; p++) {
    std::vector<bool> used(reset_marks_.size(), false);
    for (const auto& bad : phy_[p].bad_frames) {
      size_t found = reset_marks_.size();
      for (size_t k = 0; k < reset_marks_.size() && found == reset_marks_.size(); k++) {
        const ResetMark& m = reset_marks_[k];
        simtime_t asserted = m.assert_edge();
        if (!used[k] && bad.start < asserted && bad.end + sample >= m.asserted &&
            bad.end <= m.request + 30 * US)
          found = k;
      }
      if (found == reset_marks_.size()) {
        std::string near;
        for (const auto& m : reset_marks_)
          if (bad.end >= m.request && bad.end <= m.request + 30 * US)
            near += strprintf(", %s reset requested at %.3f us and asserted at %.3f us", m.core ? "core" : "clk_sys",
                              to_us(m.request), to_us(m.asserted));
        errors().error(now_, "reset", strprintf("port %d: %s from %.3f to %.3f us, not the one frame on the wire "
                                                "when a reset asserted%s", p, bad.what.c_str(), to_us(bad.start),
                                                to_us(bad.end), near.c_str()));
        continue;
      }
      used[found] = true;
      total[p]++;
    }
  }
  if (!reset_marks_.empty())
    std::printf("cut frames      %d on port 0, %d on port 1, at most one a port for each of %zu core and clk_sys "
                "resets\n", total[0], total[1], reset_marks_.size());
}

void Bench::check_port_down_times() {
  bool events = false, seen = false;
  for (const auto& e : scenario_.events)
    events |= e.action == "reset" || e.action == "link_down" || e.action == "clock_stop" || e.action == "reset_straddle" ||
              (e.action == "rx_trial" && e.args.count("reset_after"));
  for (const auto& e : loss_events) seen |= (e.kind == LossEvent::Reset || e.kind == LossEvent::PortUp) && e.at >= traffic_start_;
  if (events && !seen)
    errors().error(now_, "event", "the loss monitor reported no reset or port_up edge during traffic, so resets and "
                                  "port-down drops were not timed");
  const simtime_t detect = 2 * US, free_after_rise = 2 * US;
  bool up[2] = {false, false};
  simtime_t last_rise[2] = {0, 0};
  int reported = 0;
  for (const auto& e : loss_events) {
    if (e.kind == LossEvent::PortUp) {
      int q = e.index;
      up[q] = e.value != 0;
      if (up[q]) last_rise[q] = e.at;
      if (up[q] || e.at < traffic_start_) continue;
      bool explained = false;
      for (const auto& o : score_.outages())
        explained |= o.port == q && e.at >= o.down && e.at <= (o.reset ? o.up : o.down + detect);
      if (!explained && reported++ < 10)
        errors().error(e.at, "event", strprintf("port_up[%d] fell at %.3f us with no link loss, clock loss or RX reset "
                                                "of the port", q, to_us(e.at)));
      continue;
    }
    if (e.kind != LossEvent::PointDrop && e.kind != LossEvent::EgressFree) continue;
    int q = e.kind == LossEvent::PointDrop ? e.value : e.index;
    if (!up[q] || e.at <= last_rise[q] + free_after_rise) continue;
    if (reported++ < 10)
      errors().error(e.at, "event", strprintf("port-down drop for port %d at %s at %.3f us while port_up[%d] was high",
                                              q, e.kind == LossEvent::PointDrop ? strprintf("reorder point %d", e.index).c_str()
                                                                                 : "the egress",
                                              to_us(e.at), q));
  }
}

void Bench::ecc_plant(const EventSpec& e) {
  const FlowSpec* flow = scenario_.flow(e.args.at("flow"));
  int point = arg_int(e, "point", -1);
  std::string target = e.args.count("target") ? e.args.at("target") : "";
  int mask = arg_int(e, "mask", 0);
  int flipped = __builtin_popcount(unsigned(mask));
  if (point < 0 || point > 3 || (target != "expected" && target != "word0" && target != "word1") || mask < 0 ||
      mask > 255 || flipped < 1 || flipped > 2) {
    errors().error(now_, "event", "ecc_inject needs point=0..3, target=expected|word0|word1 and a mask of one or "
                                  "two bits: " + e.line);
    return;
  }
  ParsedKey key = key_of(*flow);
  Plant plant;
  plant.point = point;
  plant.flow = key.flow;
  plant.dport = key.l4_dport;
  plant.target = target == "expected" ? regs::EccTarget::Expected
                 : target == "word0"  ? regs::EccTarget::Word0
                                      : regs::EccTarget::Word1;
  plant.word0 = target == "word0";
  plant.issued = now_;
  plant.answered = NEVER;
  plant.lost_marked = false;
  plant.line = e.line;
  size_t n = plants_.size();
  plants_.push_back(plant);
  write(regs::rp(point, regs::RP_ECC_INJECT), regs::ecc_inject(plant.target, uint8_t(mask), key.flow),
        [this, n, flipped](uint32_t) {
          Plant& p = plants_[n];
          p.answered = now_;
          if (flipped == 1) {
            reference_.corrected(p.point);
            p.lost_marked = true;
            return;
          }
          // A frame of the flow that may still be on its way to the point could
          // take the error in place of the one the case means, so the case must
          // keep the flow quiet for one sequencer bound before the plant.
          auto it = last_arrival_.find(p.flow);
          if (it != last_arrival_.end() && it->second + score_.sequencer_bound > p.issued)
            errors().error(now_, "event", strprintf("flow 0x%03x had a frame end %.1f us before the plant, within the "
                                                    "sequencer bound of %.1f us: %s", p.flow,
                                                    to_us(p.issued) - to_us(std::min(it->second, p.issued)),
                                                    to_us(score_.sequencer_bound), p.line.c_str()));
          if (p.target == regs::EccTarget::Expected) {
            reference_.point_poisoned(p.point, p.flow, now_);
            p.lost_marked = true;
          }
        });
}

// A planted descriptor error lands on the first frame of its sub-flow that ends
// arriving after the plant, which the case arranges to be the first arrival of
// the flow at the point.
void Bench::frame_arrived(const PhyTxItem& item, simtime_t end, bool complete) {
  if (!item.record || item.data.size() < 14) return;
  ParsedKey key = parse_key(item.data);
  last_arrival_[key.flow] = end;
  if (!complete || item.bad_fcs || item.rx_er_at >= 0 || item.data.size() < 60) return;
  for (auto& p : plants_) {
    if (p.lost_marked || p.answered == NEVER || end <= p.answered || p.target == regs::EccTarget::Expected) continue;
    if (key.flow != p.flow || key.l4_dport != p.dport) continue;
    reference_.descriptor_lost(p.point, p.flow, p.word0, end, end + 1);
    p.lost_marked = true;
  }
}

// One core reset with a flow-table access aimed at the end of it. The probe
// command is handed to the USB FIFO `delay` usb_clk cycles after the reset
// request, and the monitor in sfc_flowtable reports where its valid rose.
void Bench::straddle_attempt() {
  Straddle& st = straddle_;
  st.attempt++;
  st.tries++;
  st.primed = 0x5A0u + uint32_t(st.attempt);
  write(regs::FT_INDEX, st.primed);
  read(regs::FT_INDEX, [this](uint32_t v) {
    if ((v & 0xFFF) != straddle_.primed)
      errors().error(now_, "reset", strprintf("FT_INDEX reads 0x%03x, 0x%03x written", v & 0xFFF, straddle_.primed));
  });
  read(regs::RB_TIMEOUTS, [this](uint32_t v) { straddle_.timeouts_before = v; });
  call([this] {
    // Every attempt starts on a 200 ns grid, a common multiple of the usb_clk,
    // clk_core and bus periods, so that it meets the same clock phases.
    const simtime_t grid = 200 * NS, origin = 20 * NS;
    simtime_t start = (now_ + 1 * US - origin) / grid * grid + grid + origin + 1 * NS;
    simtime_t probe_at = start + simtime_t(std::llround(double(straddle_.delay) * 50000.0 / 3.0));
    op_blocked_ = true;
    at(start, [this] {
      straddle_.accesses_before = flowtable_accesses.size();
      straddle_.releases_before = flowtable_releases.size();
      core_reset_seen();
      host_.write(regs::RESET_REQ, 1, nullptr);
    });
    at(probe_at, [this] {
      auto done = [this](uint32_t v) {
        straddle_.answer = v;
        op_blocked_ = false;
        pump();
      };
      if (straddle_.write_probe) host_.write(regs::FT_INDEX, 0x100u + uint32_t(straddle_.attempt), done);
      else host_.read(regs::FT_INDEX, done);
    });
  }, "straddle reset");
  poll(regs::STATUS, regs::STATUS_IN_RESET | regs::STATUS_CORE_READY, regs::STATUS_CORE_READY, 400 * US,
       "STATUS after a straddled core reset");
  read(regs::FT_INDEX, [this](uint32_t v) { straddle_.index_after = v & 0xFFF; });
  read(regs::RB_TIMEOUTS, [this](uint32_t v) { straddle_.timeouts_after = v; });
  call([this] { straddle_evaluate(); }, "straddle result");
}

void Bench::straddle_evaluate() {
  Straddle& st = straddle_;
  bool w = st.write_probe;
  const char* kind = w ? "write" : "read";
  const TargetAccess* probe = nullptr;
  if (st.accesses_before < flowtable_accesses.size()) probe = &flowtable_accesses[st.accesses_before];
  if (!probe || probe->write != w || probe->addr != (regs::FT_INDEX & 0xFFF) ||
      st.releases_before >= flowtable_releases.size()) {
    errors().error(now_, "reset", strprintf("straddle %d: no release of the flow table, or the %s probe of FT_INDEX "
                                            "was not its first access after the reset request", st.attempt, kind));
    st.active = false;
    return;
  }
  const TargetRelease& release = flowtable_releases[st.releases_before];
  // bus cycle of the rise, 0 being the first bus cycle after the release
  int position = probe->rise_cycle - release.first_cycle;
  enum { Before, InReset, Held, After } where;
  if (probe->held_in_reset) where = release.valid_high ? Held : InReset;
  else where = position < 0 ? Before : After;
  uint32_t timeouts = st.timeouts_after - st.timeouts_before;
  uint32_t written = 0x100u + uint32_t(st.attempt);
  auto fail = [&](const std::string& text) {
    errors().error(now_, "reset", strprintf("straddle %d, %s probe at bus cycle %d: %s", st.attempt, kind, position,
                                            text.c_str()));
  };
  if (where == Held || where == InReset) {
    if (!w && st.answer != 0xDEAD0005u) fail(strprintf("answered 0x%08x, the time-out 0xDEAD0005 expected", st.answer));
    if (st.index_after != 0) fail(strprintf("FT_INDEX reads 0x%03x after the reset, so the access took effect", st.index_after));
    if (timeouts != 1) fail(strprintf("RB_TIMEOUTS rose by %u, 1 expected", timeouts));
  } else if (where == After) {
    if (!w && st.answer != 0) fail(strprintf("answered 0x%08x, the reset value 0 expected", st.answer));
    uint32_t want = w ? written : 0;
    if (st.index_after != want) fail(strprintf("FT_INDEX reads 0x%03x afterwards, 0x%03x expected", st.index_after, want));
    if (timeouts != 0) fail(strprintf("RB_TIMEOUTS rose by %u, 0 expected", timeouts));
  } else {
    if (!w && st.answer != st.primed) fail(strprintf("answered 0x%08x before the reset, 0x%03x expected", st.answer, st.primed));
    if (st.index_after != 0) fail(strprintf("FT_INDEX reads 0x%03x after the reset, 0 expected", st.index_after));
    if (timeouts != 0) fail(strprintf("RB_TIMEOUTS rose by %u, 0 expected", timeouts));
  }
  static const char* where_names[4] = {"served before the reset", "timed out inside the reset",
                                       "held across the release", "presented after the release"};
  st.lines.push_back(strprintf("%-5s delay %2d usb cycles, valid rose at bus cycle %3d, %s, answer 0x%08x, FT_INDEX "
                               "0x%03x after, time-outs +%u", kind, st.delay, position, where_names[where], st.answer,
                               st.index_after, timeouts));
  if (where == Held) st.straddle_met[w] = true;
  if (where == After && position == 0) st.first_met[w] = true;

  // Aim the next probe: a valid that rose too early moves the probe later,
  // one that rose too late earlier, by bisection once both sides are known.
  // One usb_clk cycle is 0.42 bus cycles.
  int next = st.delay;
  if (!st.first_met[w]) {
    bool early = where != After;
    if (early) st.low = st.delay;
    else st.high = st.delay;
    if (st.low >= 0 && st.high >= 0) next = (st.low + st.high) / 2;
    else if (early) next = st.delay + std::max(1, int(std::lround(-position * 2.4)));
    else next = std::max(0, st.delay - std::max(1, int(std::lround(position * 2.4))));
    if (next == st.low || next == st.high) {
      errors().error(now_, "reset", strprintf("no %s probe can be presented in the first bus cycle after a core reset: "
                                              "delay %d is early and %d late", kind, st.low, st.high));
      st.tries = st.max_tries;
    }
  } else if (!st.straddle_met[w]) {
    next = std::max(0, st.delay - 3);
  }
  bool done = st.first_met[w] && st.straddle_met[w];
  if (!done && st.tries >= st.max_tries) {
    errors().error(now_, "reset", strprintf("%d attempts without a %s probe %s", st.tries, kind,
                                            st.first_met[w] ? "held across the release" : "in the first bus cycle after it"));
    done = true;
  }
  if (done && w) {
    st.write_probe = false;
    st.tries = 0;
    st.delay = 0;
    st.low = st.high = -1;
    straddle_attempt();
  } else if (!done) {
    st.delay = next;
    straddle_attempt();
  } else {
    st.active = false;
  }
}

// ----------------------------------------------------------------------------
// Receive statistics around frames cut by a core reset
// ----------------------------------------------------------------------------
static bool mac_window(uint16_t addr) {
  return addr >= regs::WINDOW_MAC && addr < regs::WINDOW_MAC + regs::WINDOW_MAC_STRIDE * regs::WINDOW_MAC_COUNT;
}

void Bench::rx_trial(const EventSpec& e) {
  RxTrial trial;
  std::string message;
  if (!parse_rx_trial(e, scenario_, trial.spec, message)) {
    errors().error(now_, "trial", message + ": " + e.line);
    return;
  }
  trial.line = e.line;
  trials_.push_back(trial);
  if (trial_running_) {
    trials_waiting_.push_back(trials_.size() - 1);
    return;
  }
  trial_start(trials_.size() - 1);
}

void Bench::trial_start(size_t n) {
  trial_running_ = true;
  bool reset = !trials_[n].spec.reset_after_us.empty();
  call([this, n, reset] {
    errors().note(now_, "trial", strprintf("trial %zu starts: %s", n + 1, trials_[n].line.c_str()));
    if (reset) counters_before_reset();
    read_counters([this, n](const std::map<std::string, uint32_t>& values) { trials_[n].before = values; },
                  mac_window);
  }, "counters ahead of the trial");
  // the host must be idle, so that the reset request leaves when it is handed over
  wait_for([this, n] { return !trials_[n].before.empty() && !host_.outstanding(); }, 200 * US,
           "counters read ahead of the trial", "trial");
  call([this, n] { trial_send(n); }, "trial frames");
  pump();
}

void Bench::trial_queue(size_t n, size_t frame, std::function<void(simtime_t)> then) {
  const RxTrialSpec& spec = trials_[n].spec;
  const FlowSpec* flow = scenario_.flow(spec.flows[frame]);
  int byte = spec.rx_er[frame];
  generator_[flow->port]->send_marked(flow, spec.size, byte < 0 ? -1 : byte - 8,
                                      [this, n, frame, then](simtime_t start, const PhyTxItem& item) {
                                        trials_[n].start[frame] = start;
                                        trials_[n].record[frame] = item.record;
                                        if (then) then(start);
                                      });
}

// The frame that starts furthest ahead of the reset goes first, and each
// other frame is queued so that the reset falls its own time after its start.
void Bench::trial_send(size_t n) {
  const RxTrialSpec& spec = trials_[n].spec;
  size_t frames = spec.flows.size();
  if (spec.reset_after_us.empty()) {
    for (size_t i = 0; i < frames; i++) trial_queue(n, i, nullptr);
    trial_finish(n);
    return;
  }
  size_t lead = 0;
  for (size_t i = 1; i < frames; i++)
    if (spec.reset_after_us[i] > spec.reset_after_us[lead]) lead = i;
  trial_queue(n, lead, [this, n, lead, frames](simtime_t start) {
    const RxTrialSpec& spec = trials_[n].spec;
    auto delay = [](double us) { return simtime_t(us * double(US)); };
    for (size_t i = 0; i < frames; i++)
      if (i != lead)
        at(start + delay(spec.reset_after_us[lead] - spec.reset_after_us[i]), [this, n, i] { trial_queue(n, i, nullptr); });
    at(start + delay(spec.reset_after_us[lead]), [this, n] { trial_reset(n); });
  });
}

void Bench::trial_reset(size_t n) {
  EventSpec reset;
  reset.action = "reset";
  reset.args["domain"] = "core";
  reset.line = strprintf("core reset of trial %zu", n + 1);
  trials_[n].request = now_;
  event(reset);
  trial_finish(n);
  pump();
}

// The statistics are read again once every frame of the trial has ended and,
// after a reset, once the reset sequence has seen the core ready.
void Bench::trial_finish(size_t n) {
  wait_for([this, n] {
    const RxTrial& trial = trials_[n];
    for (size_t i = 0; i < trial.spec.flows.size(); i++)
      if (trial.end[i] == NEVER || now_ < trial.end[i] + 2 * US) return false;
    return true;
  }, 100 * US, "end of the trial frames", "trial");
  call([this, n] {
    read_counters([this, n](const std::map<std::string, uint32_t>& values) {
      trials_[n].after = values;
      trial_judge(n);
      trial_running_ = false;
      if (trials_waiting_.empty()) return;
      size_t next = trials_waiting_.front();
      trials_waiting_.pop_front();
      trial_start(next);
    }, mac_window);
  }, "counters after the trial");
}

// Each frame must have met the reset where the trial means it to, clear of
// its RX_ER byte and of its end, so that its count has one meaning.
void Bench::trial_judge(size_t n) {
  RxTrial& trial = trials_[n];
  const RxTrialSpec& spec = trial.spec;
  const simtime_t byte_time = 8 * NS, clear = 250 * NS, settled = 1 * US;
  trial.judged = true;
  simtime_t asserted = NEVER;
  if (trial.request != NEVER) {
    resolve_resets();
    for (const auto& m : reset_marks_)
      if (m.core && m.request == trial.request && m.released != NEVER && m.asserted > m.request)
        asserted = m.assert_edge();
    if (asserted == NEVER)
      errors().error(now_, "trial", strprintf("trial %zu: the core reset requested at %.3f us was not seen asserted "
                                              "and released", n + 1, to_us(trial.request)));
  }
  for (size_t i = 0; i < spec.flows.size(); i++) {
    int port = scenario_.flow(spec.flows[i])->port;
    simtime_t start = trial.start[i];
    std::string where = trial.request == NEVER ? "no reset" : "reset not seen";
    if (trial.request != NEVER && asserted != NEVER) {
      simtime_t asked = simtime_t(spec.reset_after_us[i] * double(US));
      simtime_t offset = trial.request - start;
      if (offset + 20 * NS < asked || offset > asked + 20 * NS)
        errors().error(now_, "trial", strprintf("trial %zu port %d: reset requested %.3f us after the frame started, "
                                                "%.3f us asked", n + 1, port, to_us(offset), to_us(asked)));
      simtime_t marked = spec.rx_er[i] < 0 ? NEVER : start + simtime_t(spec.rx_er[i]) * byte_time;
      bool near_mark = marked != NEVER && asserted + clear > marked && asserted < marked + clear;
      bool near_end = asserted + clear > trial.end[i] && asserted < trial.end[i] + settled;
      if (near_mark || near_end)
        errors().error(now_, "trial", strprintf("trial %zu port %d: the reset asserted %.3f us into the frame, too "
                                                "close to its %s to judge", n + 1, port, to_us(asserted - start),
                                                near_mark ? "RX_ER byte" : "end"));
      if (asserted < trial.end[i])
        where = marked == NEVER ? "cut, no RX_ER" : asserted > marked ? "cut after RX_ER" : "cut ahead of RX_ER";
      else
        where = "ended before the reset";
      where = strprintf("reset asked %.3f us, asserted %.3f us, %s", to_us(offset), to_us(asserted - start),
                        where.c_str());
    }
    std::string growth;
    for (const auto& want : spec.grow) {
      std::string name = strprintf("mac%d.", port) + want.first;
      auto before = trial.before.find(name), after = trial.after.find(name);
      if (before == trial.before.end() || after == trial.after.end()) {
        errors().error(now_, "trial", strprintf("trial %zu: %s not read on both sides", n + 1, name.c_str()));
        continue;
      }
      uint32_t grew = after->second - before->second;
      growth += strprintf(" %s +%u", want.first.c_str(), grew);
      if (grew != want.second)
        errors().error(now_, "trial", strprintf("trial %zu port %d: %s grew by %u, %u expected (%s)", n + 1, port,
                                                want.first.c_str(), grew, want.second, trial.line.c_str()));
    }
    trial_lines_.push_back(strprintf("rx trial %-5zu port %d, RX_ER %s, frame %.3f us, %s:%s", n + 1, port,
                                     spec.rx_er[i] < 0 ? "none" : strprintf("byte %d", spec.rx_er[i]).c_str(),
                                     to_us(trial.end[i] - start), where.c_str(), growth.c_str()));
  }
}

void Bench::trial_report() {
  for (const auto& line : trial_lines_) std::printf("%s\n", line.c_str());
  size_t judged = 0;
  for (const auto& trial : trials_) judged += trial.judged;
  if (judged != trials_.size())
    errors().error(now_, "trial", strprintf("%zu of %zu receive trials judged", judged, trials_.size()));
}

// Each aimed RX reset must have met the last word of a good frame waiting in
// the ingress output register at the first cycle of its flush. That frame is
// written after the flush began, so its kept FCS must come from the hold
// register, and it must be compared at a TX MAC without a mismatch.
void Bench::flush_hold_report() {
  for (const auto& aim : hold_aims_) {
    int port = aim.first;
    const FlushHold* hold = nullptr;
    for (const auto& h : flush_holds)
      if (!hold && h.port == port && h.at >= aim.second) hold = &h;
    if (!hold) {
      errors().error(now_, "hold", strprintf("no RX flush of port %d after the reset requested at %.3f us", port,
                                             to_us(aim.second)));
      continue;
    }
    if (!hold->held) {
      errors().error(hold->at, "hold", strprintf("aim missed: ingress %d held no last word of a good frame when its "
                                                 "flush began at %.3f us", port, to_us(hold->at)));
      continue;
    }
    const PayloadCompare* compare = nullptr;
    for (const auto& c : payload_compares)
      if (!compare && c.handle == hold->handle && c.at > hold->at) compare = &c;
    std::string outcome = "never compared";
    if (compare)
      outcome = strprintf("compared on port %d at %.3f us, %s", compare->port, to_us(compare->at),
                          compare->mismatch ? "MISMATCH" : "match");
    std::printf("flush hold    port %d, reset requested at %.3f us, flush at %.3f us: handle 0x%03x held, written "
                "in flush cycle %d, %s\n", port, to_us(aim.second), to_us(hold->at), hold->handle, hold->written,
                outcome.c_str());
    if (hold->written < 1)
      errors().error(now_, "hold", strprintf("the held last word of handle 0x%03x was never written", hold->handle));
    if (!compare || compare->mismatch)
      errors().error(now_, "hold", strprintf("the frame of handle 0x%03x held across the flush of port %d was %s",
                                             hold->handle, port, outcome.c_str()));
  }
}

// ----------------------------------------------------------------------------
// Drain and end checks
// ----------------------------------------------------------------------------
void Bench::drain() {
  errors().note(now_, "seq", strprintf("traffic stops, %llu frames on the wire",
                                       (unsigned long long)score_.stats.sent));
  for (int p = 0; p < 2; p++) {
    phy_[p].source = nullptr;
    if (!replay_[p].empty())
      errors().error(now_, "replay", strprintf("port %d: %zu frames of the capture not sent by the end of the traffic",
                                               p, replay_[p].size()));
  }
  drain_deadline_ = now_ + simtime_t(scenario_.drain_us * double(US));
  resolve_resets();
  if (steps_open_)
    errors().error(now_, "seq", strprintf("%d trace or MDIO steps still running when the traffic stopped",
                                          steps_open_));
  if (trial_running_ || !trials_waiting_.empty())
    errors().error(now_, "trial", strprintf("%zu receive trials not finished when the traffic stopped",
                                            trials_waiting_.size() + (trial_running_ ? 1 : 0)));

  // PAUSE from a partner stops its port, so the quanta it sent extend the bound
  for (const auto& e : scenario_.events)
    if (e.action == "pause") {
      int p = arg_int(e, "port", 0);
      score_.partner_hold[p] += simtime_t(uint16_t(arg_int(e, "quanta", 0xFFFF))) * 512 * NS;
    }

  // the traffic after the last link or clock return must all arrive
  simtime_t last_return = 0;
  for (const auto& o : score_.outages()) {
    if (o.up == NEVER) {
      errors().error(now_, "event", strprintf("port %d lost its %s and never got it back", o.port,
                                              o.clock ? "receive clock" : "link"));
      continue;
    }
    last_return = std::max(last_return, o.up);
  }
  if (last_return && now_ < last_return + 100 * US)
    errors().error(now_, "event", strprintf("traffic stops %.1f us after the last link or clock return, 100 us needed",
                                            to_us(now_ - last_return)));
  auto poll_drain = std::make_shared<std::function<void()>>();
  *poll_drain = [this, poll_drain] {
    size_t outstanding = score_.outstanding(now_);
    if (outstanding == 0 || now_ >= drain_deadline_) {
      // frames that leave during the end-of-run reads would race the counters
      if (outstanding)
        errors().error(now_, "drain", strprintf("%zu frames still expected after the drain time of %.0f us", outstanding,
                                                scenario_.drain_us));
      background_on_ = false;
      at(now_ + 10 * US, [this] { final_checks(); });
      return;
    }
    at(now_ + 5 * US, *poll_drain);
  };
  at(now_ + 20 * US, *poll_drain);
}

// The USB side carries under 3 words a microsecond, against about 5 that both
// ports give at 80 percent of line rate, so the capture and the bridge's trace
// FIFO can still hold hundreds of words when the last frame has left. A run
// that keeps a trace log waits for every one of them.
void Bench::trace_log_wait(simtime_t moved, uint64_t seen) {
  read(regs::TRACE_STATUS, [this](uint32_t v) { trace_captured_ = (v >> 16) & 0x1FFF; });
  call([this, moved, seen] {
    if (trace_words_ >= trace_captured_) return;
    simtime_t last = trace_words_ == seen ? moved : now_;
    if (now_ - last > 50 * US) {
      errors().error(now_, "trace", strprintf("offload stopped at %llu of %u captured words",
                                              (unsigned long long)trace_words_, trace_captured_));
      return;
    }
    wait(5 * US);
    call([this, last, words = trace_words_] { trace_log_wait(last, words); }, "trace offload");
  }, "trace offload");
}

void Bench::trace_capture_check() {
  poll(regs::TRACE_STATUS, 0x3, 0x3, 50 * US, "trace capture done");
  auto count = std::make_shared<uint32_t>(0);
  auto trigger = std::make_shared<uint32_t>(0);
  auto status = std::make_shared<uint32_t>(0);
  auto words = std::make_shared<std::vector<TraceWord>>();
  read(regs::TRACE_STATUS, [count, status](uint32_t v) {
    *count = (v >> 16) & 0x1FFF;
    *status = v;
  });
  read(regs::TRACE_TRIGGER_INDEX, [trigger](uint32_t v) { *trigger = v & 0xFFF; });
  read(regs::TRACE_LOST_EVENTS, [this](uint32_t v) { readback_["trace.lost"] = v; });
  call([this, count, trigger, words, status] {
    trace_read_window(int(std::min<uint32_t>(*count, 4096)), words);
    call([this, count, trigger, words, status] {
      uint32_t flow = scenario_.trace_flow.empty() ? 0 : flow_index_of(*scenario_.flow(scenario_.trace_flow));
      uint32_t flow2 = scenario_.trace_flow2.empty() ? 0 : flow_index_of(*scenario_.flow(scenario_.trace_flow2));
      auto match1 = [&](const TraceWord& w) {
        return w.code == scenario_.trace_code && (scenario_.trace_flow.empty() || w.flow() == flow);
      };
      // trigger 2 left at its reset value has a zero mask and matches every word
      auto match2 = [&](const TraceWord& w) {
        return scenario_.trace_code2 < 0 ||
               ((scenario_.trace_code2 > 255 || w.code == scenario_.trace_code2) &&
                (scenario_.trace_flow2.empty() || w.flow() == flow2));
      };
      // TRIG_MODE: 1 trigger 2, 2 either, 3 both, 4 trigger 1 then 2, others trigger 1
      int mode = scenario_.trace_code2 < 0 || scenario_.trace_mode > 4 ? 0 : scenario_.trace_mode;
      auto fires = [&](const TraceWord& w, bool first_step) {
        switch (mode) {
          case 1: return match2(w);
          case 2: return match1(w) || match2(w);
          case 3: return match1(w) && match2(w);
          case 4: return first_step && match2(w);
          default: return match1(w);
        }
      };
      uint32_t pre = *trigger;
      if (pre > uint32_t(scenario_.trace_pre))
        errors().error(now_, "trace", strprintf("trigger at index %u, more than PRE_DEPTH %d", pre, scenario_.trace_pre));
      uint32_t want = pre + 1 + uint32_t(std::min(scenario_.trace_post, 4095 - int(pre)));
      if (*count != want)
        errors().error(now_, "trace", strprintf("window of %u words, %u expected", *count, want));
      bool first_step = false;
      for (size_t i = 0; i < words->size(); i++) {
        const TraceWord& w = (*words)[i];
        if (!((scenario_.trace_units >> w.unit()) & 1))
          errors().error(now_, "trace", strprintf("word %zu from unit %u, which is not enabled", i, w.unit()));
        if (i < pre && fires(w, first_step))
          errors().error(now_, "trace", strprintf("word %zu (code 0x%02x flow 0x%03x) fires the trigger before it", i,
                                                  w.code, w.flow()));
        if (i < pre && mode == 4 && match1(w)) first_step = true;
      }
      // the first step may lie before the window only when the window is full
      bool whole = pre < uint32_t(scenario_.trace_pre);
      if (pre < words->size()) {
        const TraceWord& w = (*words)[pre];
        bool fired = mode == 4 ? match2(w) && (first_step || !whole) : fires(w, first_step);
        if (!fired)
          errors().error(now_, "trace", strprintf("word at TRIGGER_INDEX %u (code 0x%02x flow 0x%03x) does not fire "
                                                  "trigger mode %d", pre, w.code, w.flow(), mode));
        bool bit1 = (*status >> 3) & 1, bit2 = (*status >> 4) & 1, seen = (*status >> 2) & 1;
        if (bit1 != match1(w) || bit2 != match2(w))
          errors().error(now_, "trace", strprintf("TRACE_STATUS 0x%08x: trigger matches %d and %d, the trigger word "
                                                  "matches %d and %d", *status, bit1, bit2, match1(w), match2(w)));
        if (mode == 4 && !seen)
          errors().error(now_, "trace", strprintf("TRACE_STATUS 0x%08x: first step clear after a sequence capture",
                                                  *status));
      }
      // issue events of one flow carry consecutive sequence numbers, unless
      // some events were lost
      std::map<std::pair<int, int>, int> last_seq;
      for (const auto& w : *words) {
        if (w.code != 0x20 || readback_["trace.lost"]) continue;
        auto key = std::make_pair(int(w.code), int(w.flow()));
        auto it = last_seq.find(key);
        if (it != last_seq.end() && ((it->second + 1) & 0xFFFF) != w.seq())
          errors().error(now_, "trace", strprintf("event 0x%02x of flow 0x%03x: seq %d after %d", w.code, w.flow(),
                                                  w.seq(), it->second));
        last_seq[key] = w.seq();
      }
      std::printf("trace capture   %zu words read, trigger at %u, mode %d, status 0x%08x, %u events lost\n",
                  words->size(), pre, mode, *status, readback_["trace.lost"]);
    });
    pump();
  });
}

// ----------------------------------------------------------------------------
// Exception logs
// ----------------------------------------------------------------------------
// Each pass takes one record of each of the four pools. The records
// of one pool must come with consecutive numbers, each naming a packet that
// the model times out there. Some pops are made with a wrong number, again
// after the right one, or on an empty log, and none of them may remove a
// record.
void Bench::exc_log_tick() {
  if (!exc_.running) return;
  if (!exc_.suspended && !exc_.busy) {
    exc_.busy = true;
    push_exc_pass();
    pump();
  }
  at(now_ + simtime_t(scenario_.exc_log_every_us * double(US)), [this] { exc_log_tick(); });
}

void Bench::exc_log_visit(int pool, bool draining) {
  auto record = std::make_shared<regs::ExcRecord>();
  read(regs::pool(pool, regs::POOL_EXC_LOG_DATA0), [record](uint32_t v) { record->data0 = v; });
  read(regs::pool(pool, regs::POOL_EXC_LOG_DATA1), [record](uint32_t v) { record->data1 = v; });
  call([this, pool, record, draining] { exc_log_record(pool, *record, draining); }, "exception record");
}

void Bench::exc_log_record(int pool, const regs::ExcRecord& record, bool draining) {
  // a reset request ends the pass, and a record read here is read again later
  if (exc_.suspended && !draining) {
    exc_.busy = false;
    return;
  }
  uint16_t pop = regs::pool(pool, regs::POOL_EXC_LOG_POP);
  int& next = exc_.next_number[pool];
  if (!record.valid()) {
    if (record.data0 != 0)
      errors().error(now_, "exclog", strprintf("pool %d: empty log reads EXC_LOG_DATA0 0x%08x, 0 expected", pool,
                                               record.data0));
    if (draining) {
      // the records still held are gone, so the log must read empty throughout
      register_step(false, regs::pool(pool, regs::POOL_EXC_LOG_DATA1), 0, 0xFFFFFFFF, "EXC_LOG_DATA1 of an empty log");
      register_step(false, regs::pool(pool, regs::POOL_EXC_LOG_STATUS), 0, 0xFFFFFFFF, "EXC_LOG_STATUS after the reads");
    } else if (exc_.empty_pops++ % 4 == 0) {
      // no record written later can carry this number first
      write(pop, uint32_t((next + 2) & 3));
    }
    exc_log_next(pool, draining);
    return;
  }
  int number = record.number0();
  if (getenv("SFC_TB_EXCLOG"))
    std::printf("%10.3f us exclog pool %d number %d flow %03x seq %d pass %d tag %d slot %d\n", to_us(now_), pool,
                number, record.flow(), record.seq(), record.pass(), record.tag(), record.slot());
  if (record.number1() != number)
    errors().error(now_, "exclog", strprintf("pool %d: record numbers %d and %d in DATA0 and DATA1", pool, number,
                                             record.number1()));
  if (number != next)
    errors().error(now_, "exclog", strprintf("pool %d: record number %d, %d expected after %llu records read", pool,
                                             number, next, (unsigned long long)exc_.records[pool]));
  bool exact_seq = !any_reset_ && score_.outages().empty();
  if (!score_.take_logged_timeout(pool, record.flow(), record.seq(), record.pass(), exact_seq)) {
    exc_.unmatched++;
    errors().error(now_, "exclog", strprintf("pool %d: record (flow 0x%03x, seq %d, pass %d, tag %d, slot %d) names no "
                                             "packet that timed out there, or one logged before", pool, record.flow(),
                                             record.seq(), record.pass(), record.tag(), record.slot()));
  }
  exc_.taken.push_back({pool, record});
  uint64_t count = exc_.records[pool]++;
  exc_.since_core[pool]++;
  if (count % 4 == 1) {
    write(pop, uint32_t((number + 1) & 3));
    exc_.wrong_pops++;
    auto again = std::make_shared<regs::ExcRecord>();
    read(regs::pool(pool, regs::POOL_EXC_LOG_DATA0), [again](uint32_t v) { again->data0 = v; });
    read(regs::pool(pool, regs::POOL_EXC_LOG_DATA1), [again](uint32_t v) { again->data1 = v; });
    call([this, pool, record, again] {
      if (again->data0 != record.data0 || again->data1 != record.data1)
        errors().error(now_, "exclog", strprintf("pool %d: a pop with a wrong number changed the oldest record from "
                                                 "0x%08x 0x%08x to 0x%08x 0x%08x", pool, record.data0, record.data1,
                                                 again->data0, again->data1));
    });
  }
  write(pop, uint32_t(number));
  if (count % 3 == 0) {
    // as after a lost response: the next record has another number
    write(pop, uint32_t(number));
    exc_.repeated_pops++;
  }
  next = (number + 1) & 3;
  exc_.found = true;
  exc_log_next(pool, draining);
}

// One record of each pool in turn. Under traffic a pass that found records
// is followed at once by another, queued behind the steps waiting meanwhile
// so that a reset event is not held off. The final drain goes on until a pass
// finds every log empty.
void Bench::exc_log_next(int pool, bool draining) {
  if (pool < 3) {
    exc_log_visit(pool + 1, draining);
    return;
  }
  bool again = exc_.found;
  exc_.found = false;
  if (draining) {
    if (again) exc_log_visit(0, true);
    return;
  }
  exc_.busy = false;
  if (again && exc_.running && !exc_.suspended) {
    exc_.busy = true;
    at(now_ + 1, [this] {
      push_exc_pass();
      pump();
    });
  }
}

void Bench::push_exc_pass() {
  Op op{Op::Call};
  op.call = [this] {
    if (exc_.suspended || !exc_.running) {
      exc_.busy = false;
      return;
    }
    exc_log_visit(0, false);
  };
  op.what = "exception logs";
  push(op);
}

// EXC_LOG_STATUS and EXC_LOG_LOST from the timeouts the model predicts: the
// log keeps 16 records unless the bench has read them.
void Bench::exc_log_predict(CounterSet& predicted) {
  for (int k = 0; k < 4; k++) {
    CounterRange t = predicted.get(strprintf("pool%d.timeouts", k));
    std::string status = strprintf("pool%d.exc_log_status", k), lost = strprintf("pool%d.exc_log_lost", k);
    if (scenario_.exc_log_read) {
      uint64_t got = exc_.since_core[k];
      predicted.add(status, 0);
      predicted.add(lost, t.min > got ? t.min - got : 0, t.max > got ? t.max - got : 0);
    } else {
      predicted.add(status, std::min<uint64_t>(t.min, 16), std::min<uint64_t>(t.max, 16));
      predicted.add(lost, t.min > 16 ? t.min - 16 : 0, t.max > 16 ? t.max - 16 : 0);
    }
  }
}

void Bench::final_checks() {
  errors().note(now_, "seq", "end of run checks");
  if (straddle_.active)
    errors().error(now_, "reset", "the reset_straddle attempts were still running when the traffic had drained");
  wait(1 * US);
  if (scenario_.exc_log_read) {
    exc_.running = false;
    call([this] {
      exc_.found = false;
      exc_log_visit(0, true);
    }, "exception logs drained");
  }
  if (scenario_.trace_capture) trace_capture_check();
  for (const auto& step : scenario_.end_steps) register_step(false, step.addr, step.value, step.mask, step.line);
  for (const auto& kv : regs::counters()) {
    std::string name = kv.first;
    read(kv.second, [this, name](uint32_t v) {
      readback_[name] = v;
      // refreshes go on during the reads, so the device's count is taken with the answer
      for (int d = 0; d < 2; d++)
        if (name == strprintf("pb.refreshes%d", d)) refreshes_at_read_[d] = sdram_[d].stats.refreshes;
    });
  }
  for (const auto& kv : regs::checker_registers()) {
    std::string name = kv.first;
    read(kv.second, [this, name](uint32_t v) { readback_[name] = v; });
  }
  for (const auto& kv : regs::payload_counters()) {
    std::string name = kv.first;
    read(kv.second, [this, name](uint32_t v) { readback_[name] = v; });
  }
  read(regs::FT_TAG_FREE, [this](uint32_t v) {
    if ((v & 0x3FF) != 512) errors().error(now_, "check", strprintf("TAG_FREE %u at the end, 512 expected", v & 0x3FF));
  });
  if (inject_.armed)
    read(regs::PB_INJECT, [this](uint32_t v) {
      uint32_t handle = (v & regs::PB_INJECT_HANDLE) >> regs::PB_INJECT_HANDLE_SHIFT;
      if ((v & (regs::PB_INJECT_ARMED | regs::PB_INJECT_DONE)) != regs::PB_INJECT_DONE || int(handle >> 11) != inject_.device)
        errors().error(now_, "inject", strprintf("INJECT 0x%08x at the end, DONE with a handle of device %d expected", v,
                                                 inject_.device));
      int mismatches = 0;
      for (const auto& ev : payload_events) {
        if (ev.kind != 0) continue;
        mismatches++;
        if (uint32_t(ev.handle) != handle || inject_.inverted[ev.port] != 1)
          errors().error(ev.at, "inject", strprintf("payload mismatch of handle 0x%03x on port %d, the injection hit 0x%03x",
                                                    ev.handle, ev.port, handle));
      }
      if (mismatches != 1)
        errors().error(now_, "inject", strprintf("%d payload mismatch events, 1 expected", mismatches));
      std::printf("injection     handle 0x%03x, inverted frames %d and %d\n", handle, inject_.inverted[0],
                  inject_.inverted[1]);
    });
  for (int r = 0; r < 4; r++)
    read(regs::rp(r, regs::RP_STORED_NOW), [this, r](uint32_t v) {
      if (v) errors().error(now_, "check", strprintf("reorder point %d still stores %u descriptors", r, v));
    });
  // nothing may be left queued or held once the traffic has drained
  const std::pair<uint16_t, const char*> idle[] = {{regs::EG_QUEUE_DEPTH0, "egress queue 0"},
                                                   {regs::EG_QUEUE_DEPTH1, "egress queue 1"},
                                                   {regs::EG_TAG_RELEASE_PENDING, "pending tag releases"}};
  for (const auto& item : idle) {
    std::string what = item.second;
    read(item.first, [this, what](uint32_t v) {
      if (v) errors().error(now_, "check", strprintf("%s %u at the end, 0 expected", what.c_str(), v));
    });
  }
  for (int r = 0; r < 4; r++)
    read(regs::rp(r, regs::RP_RELEASE_WAITING), [this, r](uint32_t v) {
      if (v & 0x3FF) errors().error(now_, "check", strprintf("reorder point %d has %u releases waiting", r, v & 0x3FF));
    });
  read(regs::PB_STATUS, [this](uint32_t v) {
    if ((v & 0xF) != 0xF) errors().error(now_, "check", strprintf("PB_STATUS 0x%x at the end, ready and both devices in service expected", v));
  });
  // checked with the buffers that lost descriptors keep, once they are known
  for (int d = 0; d < 2; d++)
    read(d ? regs::PB_FREE_COUNT1 : regs::PB_FREE_COUNT0,
         [this, d](uint32_t v) { readback_[strprintf("pb.free_count%d", d)] = v & 0x1FFF; });
  for (int k = 0; k < 4; k++)
    read(regs::pool(k, regs::POOL_STATUS), [this, k](uint32_t v) {
      if (v & 0x3C1FF) errors().error(now_, "check", strprintf("pool %d status 0x%05x at the end", k, v & 0x3C1FF));
    });
  if (scenario_.check_flow_state) {
    for (const auto& flow : scenario_.flows) {
      uint16_t index = flow_index_of(flow);
      write(regs::FT_INDEX, index);
      write(regs::FT_COMMAND, 1);
      poll(regs::FT_COMMAND, regs::FT_BUSY, 0, 50 * US, "FT_COMMAND read");
      read(regs::FT_STATE, [this, index](uint32_t v) {
        if (v & (1u << 25))
          errors().error(now_, "check", strprintf("flow 0x%03x still has tail_valid set after the drain", index));
        readback_[strprintf("flow%03x.next_seq", index)] = v & 0xFFFF;
      });
      read(regs::FT_FLAGS, [this, index](uint32_t v) {
        bool unordered = (v & regs::FT_FLAGS_UNORDERED) != 0;
        if (unordered != reference_.entry_unordered(index, now_))
          errors().error(now_, "check", strprintf("flow 0x%03x: FT_FLAGS.unordered %d, %d expected", index, unordered,
                                                  !unordered));
      });
    }
  }
  if (trace_log_) call([this] { trace_log_wait(now_, trace_words_); }, "trace offload");
  call([this] {
    replay_egress_check();
    report();
  }, "report");
  pump();
}

// The at-speed checkers (Specification, section 12) must see no violation in
// any case. Their counts are taken since the last core reset, with the
// traffic drained, so the audit terms A1 to A4, A6 and A7 of section 12.8
// hold at the end of every case.
void Bench::checker_report() {
  auto value = [this](const std::string& name) -> uint64_t {
    auto it = readback_.find("chk." + name);
    if (it == readback_.end()) {
      errors().error(now_, "checker", strprintf("%s was never read", name.c_str()));
      return 0;
    }
    return it->second;
  };
  auto require = [this](bool ok, const std::string& what) {
    if (!ok) errors().error(now_, "checker", what);
  };

  uint32_t status = uint32_t(value("status"));
  uint64_t unordered = value("unordered_releases"), exempt = value("exempt_releases");
  std::printf("checker         status 0x%03x, violations payload %llu/%llu order %llu tag %llu handle %llu\n", status,
              (unsigned long long)value("payload_violations0"), (unsigned long long)value("payload_violations1"),
              (unsigned long long)value("order_violations"), (unsigned long long)value("tag_violations"),
              (unsigned long long)value("handle_violations"));
  std::printf("checker         UNORDERED_RELEASES %llu, EXEMPT_RELEASES %llu, ORDER_UNCHECKED %llu, "
              "OWNER_UNCHECKED %llu, CHECK_TRACE_LOST %llu\n",
              (unsigned long long)unordered, (unsigned long long)exempt, (unsigned long long)value("order_unchecked"),
              (unsigned long long)value("owner_unchecked"), (unsigned long long)value("trace_lost"));

  // violations, with the first record of each checker
  // Each payload mismatch that the MAC reported is a payload violation of its
  // port, and nothing else may count.
  uint64_t mismatches[2] = {0, 0};
  for (const auto& ev : payload_events)
    if (ev.kind == 0) mismatches[ev.port & 1]++;
  for (int q = 0; q < 2; q++) {
    std::string name = strprintf("payload_violations%d", q);
    require(value(name) == mismatches[q], strprintf("%s = %llu, %llu expected", name.c_str(),
                                                    (unsigned long long)value(name),
                                                    (unsigned long long)mismatches[q]));
  }
  const char* checkers[] = {"order_violations", "tag_violations", "handle_violations"};
  for (const char* name : checkers) require(value(name) == 0, strprintf("%s = %llu, 0 expected", name,
                                                                       (unsigned long long)value(name)));
  uint32_t payload_bit = (mismatches[0] + mismatches[1]) ? 1u : 0u;
  require((status & 0xF) == payload_bit, strprintf("CHECK_STATUS 0x%03x, violation bits 0x%x expected", status,
                                                   payload_bit));
  if (status & 0xF)
    std::printf("checker         records: payload 0x%08llx order 0x%08llx 0x%08llx 0x%08llx tag 0x%08llx 0x%08llx "
                "handle 0x%08llx\n",
                (unsigned long long)value("payload_record0"), (unsigned long long)value("order_record0"),
                (unsigned long long)value("order_record1"), (unsigned long long)value("order_record2"),
                (unsigned long long)value("tag_record0"), (unsigned long long)value("tag_record1"),
                (unsigned long long)value("handle_record0"));
  require(value("order_unchecked") == 0, "ORDER_UNCHECKED is not 0");
  require(value("owner_unchecked") == 0, "OWNER_UNCHECKED is not 0");
  require(value("trace_lost") == 0, "CHECK_TRACE_LOST is not 0");

  // order-check counts against reorder point 3: a flow poisoned there adds
  // the releases it already had in the release FIFO and output stage
  uint64_t rp3_unordered = readback_["rp3.unordered"];
  uint64_t poisons = readback_["rp3.seq_lost"];
  uint64_t high = poisons ? rp3_unordered + readback_["rp3.releases"] : rp3_unordered;
  std::printf("checker         UNORDERED_RELEASES + EXEMPT_RELEASES = %llu, reorder point 3 UNORDERED %llu, "
              "%llu poisons, expected %llu..%llu\n",
              (unsigned long long)(unordered + exempt), (unsigned long long)rp3_unordered, (unsigned long long)poisons,
              (unsigned long long)rp3_unordered, (unsigned long long)high);
  require(unordered + exempt >= rp3_unordered && unordered + exempt <= high,
          "UNORDERED_RELEASES + EXEMPT_RELEASES outside the prediction");
  if (!poisons) require(exempt == 0, "EXEMPT_RELEASES without a poison at reorder point 3");

  // audit terms
  // Every term is printed as met or failed, so that a failed term can be read
  // from the output even when the error limit hides its message.
  std::vector<std::pair<std::string, bool>> terms;
  auto term = [&](const std::string& name, bool ok, const std::string& what) {
    if (terms.empty() || terms.back().first != name) terms.emplace_back(name, true);
    terms.back().second = terms.back().second && ok;
    require(ok, name + ": " + what);
  };
  uint64_t taken = value("frames_taken0") + value("frames_taken1");
  uint64_t dropped = 0;
  for (int p = 0; p < 2; p++)
    dropped += value(strprintf("no_flow_drops%d", p)) + value(strprintf("error_drops%d", p)) +
               value(strprintf("abort_drops%d", p));
  uint64_t issued = value("descriptors_issued"), releases = value("rp3_releases");
  term("A1", taken == issued + dropped, strprintf("%llu frames taken, %llu issued and %llu dropped",
                                                  (unsigned long long)taken, (unsigned long long)issued,
                                                  (unsigned long long)dropped));
  term("A2", issued == releases, strprintf("%llu issued, %llu released by reorder point 3",
                                           (unsigned long long)issued, (unsigned long long)releases));
  uint64_t queued = value("packets_queued0") + value("packets_queued1");
  term("A3", releases == value("released_skips") + queued,
       strprintf("%llu releases, %llu skips and %llu packets", (unsigned long long)releases,
                 (unsigned long long)value("released_skips"), (unsigned long long)queued));
  for (int q = 0; q < 2; q++) {
    uint64_t left = value(strprintf("frames_sent%d", q)) + value(strprintf("down_freed%d", q)) +
                    value(strprintf("read_error_frames%d", q));
    term("A4", value(strprintf("packets_queued%d", q)) == left,
         strprintf("port %d queued %llu, sent, freed down and read errors %llu", q,
                   (unsigned long long)value(strprintf("packets_queued%d", q)), (unsigned long long)left));
  }
  uint32_t held = uint32_t(value("handles_held"));
  for (int d = 0; d < 2; d++) {
    uint64_t unfreed = 0;
    for (int r = 0; r < 4; r++) unfreed += readback_[strprintf("rp%d.ecc_unfreed%d", r, d)];
    uint32_t device_held = (held >> (16 * d)) & 0xFFF;
    term("A6", device_held == 1 + unfreed, strprintf("HANDLES_HELD of device %d is %u, %llu expected", d,
                                                     device_held, (unsigned long long)(1 + unfreed)));
  }
  term("A7", (value("tags_held") & 0x3FF) == 0,
       strprintf("TAGS_HELD %llu at the end, 0 expected", (unsigned long long)value("tags_held")));
  std::string audit;
  for (const auto& entry : terms)
    audit += (audit.empty() ? "" : ", ") + entry.first + (entry.second ? " met" : " failed");
  std::printf("checker         audit %s\n", audit.c_str());
  std::printf("checker         taken %llu issued %llu dropped %llu released %llu skips %llu queued %llu/%llu "
              "sent %llu/%llu down %llu/%llu read errors %llu/%llu flush losses %llu/%llu\n",
              (unsigned long long)taken, (unsigned long long)issued, (unsigned long long)dropped,
              (unsigned long long)releases, (unsigned long long)value("released_skips"),
              (unsigned long long)value("packets_queued0"), (unsigned long long)value("packets_queued1"),
              (unsigned long long)value("frames_sent0"), (unsigned long long)value("frames_sent1"),
              (unsigned long long)value("down_freed0"), (unsigned long long)value("down_freed1"),
              (unsigned long long)value("read_error_frames0"), (unsigned long long)value("read_error_frames1"),
              (unsigned long long)value("flush_losses0"), (unsigned long long)value("flush_losses1"));
}

void Bench::report() {
  CounterSet predicted;

  // A frame that a clk_sys reset takes counts as sent or as a read error, but
  // in the packet buffer, the egress and its TX MAC alike.
  for (int q = 0; q < 2; q++) {
    predicted.relate(strprintf("SENT%d + PB READ_ERRORS%d", q, q),
                     {{strprintf("eg.sent%d", q), 1}, {strprintf("pb.read_errors%d", q), 1}});
    predicted.relate(strprintf("PB READ_ERRORS%d - MAC %d TX_ERROR_DROPS", q, q),
                     {{strprintf("pb.read_errors%d", q), 1}, {strprintf("mac%d.tx_error_drops", q), -1}});
  }
  predicted.relate("EG READ_ERRORS - PB READ_ERRORS0 - PB READ_ERRORS1",
                   {{"eg.read_errors", 1}, {"pb.read_errors0", -1}, {"pb.read_errors1", -1}});
  // every data frame sent is compared, because no kept FCS fails its parity
  for (int q = 0; q < 2; q++)
    predicted.relate(strprintf("MAC %d PAYLOAD_CHECKS - TX_FRAMES", q),
                     {{strprintf("mac%d.payload_checks", q), 1}, {strprintf("mac%d.tx_frames", q), -1}});

  checker_report();
  resolve_resets();
  score_.finish(now_, predicted);
  check_port_down_times();
  check_cut_frames();
  trial_report();
  flush_hold_report();

  // no kept FCS fails its parity, and only an injected frame mismatches
  for (const auto& ev : payload_events)
    if (ev.kind == 1 || !inject_.armed)
      errors().error(ev.at, "payload", strprintf("%s of handle 0x%03x on port %d",
                                                 ev.kind ? "kept-FCS store error" : "payload mismatch", ev.handle,
                                                 ev.port));

  // frame errors the MAC and the ingress count (Interface Specification 4.2, 4.4)
  const OutageLoss& loss = score_.loss;
  uint64_t overflow_allowed[2] = {0, 0};
  for (int p = 0; p < 2; p++) {
    const auto& st = score_.stats;
    uint64_t errored = st.fcs[p] + st.runt[p] + st.giant[p] + st.rxer[p];
    // A frame cut by link or clock loss may be counted as any one error, or
    // not at all, and a good frame lost before admission may miss the MAC too.
    uint64_t cut = st.cut_on[p];
    uint64_t lost = loss.ingress_lost[p];
    uint64_t clock_losses = 0;
    for (const auto& o : score_.outages()) clock_losses += o.port == p && o.clock;
    // A frame on the wire while the RX FIFO is flushed by a core reset is
    // counted as an overflow drop or as cut by the flush, in place of its
    // receive counter.
    uint64_t flushed = 0;
    uint64_t core_resets = 0;
    for (const auto& m : reset_marks_) {
      if (!m.core) continue;
      core_resets++;
      flushed += score_.frames_overlapping(p, m.asserted - 1 * US,
                                           m.released == NEVER ? NEVER : m.released + score_.flush_margin);
    }
    overflow_allowed[p] = flushed;
    for (const auto& o : score_.outages())
      if (o.port == p && o.flushes())
        overflow_allowed[p] += score_.frames_overlapping(p, o.down, o.up + (o.clock ? score_.clock_return : score_.link_return));
    auto less = [](uint64_t a, uint64_t b) { return a > b ? a - b : 0; };
    predicted.add(strprintf("mac%d.rx_frames", p), less(st.good[p], lost + flushed), st.good[p]);
    predicted.add(strprintf("mac%d.rx_fcs", p), less(st.fcs[p], flushed), st.fcs[p] + cut);
    predicted.add(strprintf("mac%d.rx_length", p), less(st.runt[p] + st.giant[p], flushed),
                  st.runt[p] + st.giant[p] + cut);
    predicted.add(strprintf("mac%d.rx_aborts", p), less(st.rxer[p], flushed), st.rxer[p] + cut + flushed);
    predicted.add(strprintf("mac%d.rx_pause", p), phy_[p].stats.sent_pause);
    predicted.add(strprintf("mac%d.tx_frames", p), phy_[p].stats.rx_frames + loss.on_wire[p]);
    predicted.add(strprintf("mac%d.payload_checks", p), phy_[p].stats.rx_frames + loss.on_wire[p]);
    predicted.add(strprintf("mac%d.payload_mismatches", p), uint64_t(inject_.inverted[p]));
    predicted.add(strprintf("mac%d.payload_store_errors", p), 0);
    predicted.add(strprintf("mac%d.tx_pause", p),
                  phy_[p].stats.rx_pause_xoff + phy_[p].stats.rx_pause_xon + phy_[p].stats.rx_lost_pause);
    // the core side of the TX FIFO is flushed, which may cut the frame being sent
    predicted.add(strprintf("mac%d.tx_aborts", p), 0, core_resets);
    predicted.add(strprintf("mac%d.tx_error_drops", p), 0);
    predicted.add(strprintf("mac%d.rx_clock_losses", p), clock_losses);
    // The ingress counters and buffer writes restart at a core reset. Every
    // frame the ingress starts is written, errored ones included.
    uint64_t good = st.counted_good[p], either = st.either_good[p] + st.either_errored[p] + st.either_cut[p];
    uint64_t bad = st.counted_errored[p], cut_after = st.counted_cut[p] + st.either_cut[p];
    predicted.add(strprintf("in.frames%d", p), less(good, lost), good + st.either_good[p]);
    predicted.add(strprintf("in.err%d", p), bad, bad + st.either_errored[p] + cut_after);
    predicted.add(strprintf("in.aborts%d", p), 0, cut_after + lost + either);
    // a frame still arriving when clk_sys is reset is not written
    uint64_t sys_resets = 0;
    for (const auto& m : reset_marks_) sys_resets = m.core ? 0 : sys_resets + 1;
    predicted.add(strprintf("pb.writes%d", p), less(good + bad, lost + sys_resets), good + bad + either + cut_after);
    predicted.add(strprintf("pb.read_errors%d", p), 0);
    // refreshes go on through a core reset and count from it again
    uint64_t refreshes = refreshes_at_read_[p] - (core_requests_.empty() ? 0 : refreshes_at_core_[p]);
    predicted.add(strprintf("pb.refreshes%d", p), less(refreshes, core_requests_.empty() ? 2 : 3), refreshes);
  }
  // the clk_sys resets since the last core reset
  uint64_t sys_resets = 0;
  for (const auto& m : reset_marks_) sys_resets = m.core ? 0 : sys_resets + 1;
  predicted.add("pb.sdram_resets", sys_resets);
  // Every read answered by the time-out is counted. Writes to a target in
  // reset are counted too but look the same as any other write to the host,
  // so across a reset only the reads set a bound. Once the domains are back
  // the count follows the answers exactly.
  uint32_t timeouts = readback_["glob.rb_timeouts"];
  if (straddle_.attempt) {
    if (timeouts < host_.timeout_answers)
      errors().error(now_, "count", strprintf("RB_TIMEOUTS %u with %llu reads answered by the time-out", timeouts,
                                              (unsigned long long)host_.timeout_answers));
  } else if (timeouts - timeouts_recovered_ != host_.timeout_answers - timeout_answers_recovered_) {
    errors().error(now_, "count", strprintf("RB_TIMEOUTS rose by %u %s, with %llu reads answered by the time-out",
                                            timeouts - timeouts_recovered_,
                                            recovered_ ? "after the last reset ended" : "in the run",
                                            (unsigned long long)(host_.timeout_answers - timeout_answers_recovered_)));
  }
  // each planted error is seen once, by the first read of the entry from memory
  predicted.add("ft.ecc_corrected", uint64_t(ecc_planted_[0]));
  predicted.add("ft.ecc_double", uint64_t(ecc_planted_[1]));
  reference_.add_planted(predicted);
  exc_log_predict(predicted);
  for (const auto& p : plants_)
    if (!p.lost_marked)
      errors().error(now_, "event", strprintf("no frame of flow 0x%03x arrived after the plant: %s", p.flow, p.line.c_str()));

  // Every buffer is freed exactly once, except the buffer of a descriptor whose
  // word 0 was lost, which stays allocated until a core reset. The idle
  // ingress of the port holds one buffer ahead of its next frame.
  uint64_t leaked[2] = {0, 0};
  for (int d = 0; d < 2; d++) {
    const auto& st = score_.stats;
    leaked[d] = st.leaked_max[d];
    uint32_t count = readback_[strprintf("pb.free_count%d", d)];
    uint64_t high = 2047 - st.leaked_min[d], low = 2047 - st.leaked_max[d];
    if (!core_requests_.empty()) high = 2047;
    if (count < low || count > high)
      errors().error(now_, "check", strprintf("device %d has %u free buffers at the end, %llu to %llu expected", d, count,
                                              (unsigned long long)low, (unsigned long long)high));
  }

  // The design must not hold its partner in XOFF once the traffic has drained.
  for (int p = 0; p < 2; p++)
    if (!phy_[p].pauses.empty() && phy_[p].pauses.back().second != 0)
      errors().error(now_, "pause", strprintf("port %d: the last PAUSE from the design (%.1f us) carries quanta 0x%04x, "
                                              "an XON was expected after the drain", p,
                                              to_us(phy_[p].pauses.back().first), phy_[p].pauses.back().second));

  for (const auto& kv : scenario_.expect_overtakes) {
    const FlowSpec* flow = scenario_.flow(kv.first);
    int overtakes = score_.overtakes(flow_index_of(*flow), flow->port);
    std::printf("flow %-10s %d frames left ahead of an earlier one\n", kv.first.c_str(), overtakes);
    if (overtakes < kv.second)
      errors().error(now_, "order", strprintf("flow %s: %d frames left ahead of an earlier one, at least %d expected",
                                              kv.first.c_str(), overtakes, kv.second));
  }

  // Every counter not named so far must read zero. RX overflow and the bus
  // time-outs have checks of their own.
  for (const auto& kv : regs::counters()) {
    const std::string& name = kv.first;
    if (name == "glob.rb_timeouts" || name.find(".rx_overflow") != std::string::npos) continue;
    if (!predicted.all().count(name)) predicted.add(name, 0);
  }
  bool exact = scenario_.exact_counters;
  if (exact) {
    for (const auto& kv : predicted.all()) {
      if (kv.first.compare(0, 4, "flow") == 0) continue;
      auto it = readback_.find(kv.first);
      if (it == readback_.end()) {
        errors().error(now_, "count", strprintf("%s predicted but never read", kv.first.c_str()));
        continue;
      }
      uint64_t v = it->second;
      if (v < kv.second.min || v > kv.second.max)
        errors().error(now_, "count", strprintf("%s = %llu, expected %llu..%llu", kv.first.c_str(), (unsigned long long)v,
                                                (unsigned long long)kv.second.min, (unsigned long long)kv.second.max));
    }
  }
  if (exact) {
    for (const auto& kv : predicted.relations()) {
      int64_t value = 0;
      bool read = true;
      for (const auto& w : kv.second.weights) {
        auto it = readback_.find(w.first);
        if (it == readback_.end()) read = false;
        else value += int64_t(it->second) * w.second;
      }
      if (!read) {
        errors().error(now_, "count", kv.first + " predicted but not every counter of it was read");
        continue;
      }
      std::printf("relation        %s = %lld, expected %lld..%lld\n", kv.first.c_str(), (long long)value,
                  (long long)kv.second.min, (long long)kv.second.max);
      if (value < kv.second.min || value > kv.second.max)
        errors().error(now_, "count", strprintf("%s = %lld, expected %lld..%lld", kv.first.c_str(), (long long)value,
                                                (long long)kv.second.min, (long long)kv.second.max));
    }
  }

  // The offload stream, where it carries a timeout event, gives the tag that
  // the log record must hold.
  int tags_checked = 0;
  for (const auto& taken : exc_.taken) {
    auto it = timeout_event_tags_.find(std::make_tuple(taken.first, taken.second.flow(), taken.second.seq()));
    if (it == timeout_event_tags_.end()) continue;
    tags_checked++;
    if (it->second != taken.second.tag())
      errors().error(now_, "exclog", strprintf("pool %d: record of flow 0x%03x seq %d holds tag %d, event 0x%02x tag %d",
                                               taken.first, taken.second.flow(), taken.second.seq(),
                                               taken.second.tag(), 0x48 + taken.first, it->second));
  }
  // A partner that honours PAUSE must never see a frame dropped for room. A
  // flush by a core reset, an RX reset or a stopped clock counts there too,
  // but only for frames that started while the RX FIFO was flushed, and the
  // count must not rise once the domain is back.
  for (int p = 0; p < 2; p++) {
    if (scenario_.allow_overflow) continue;
    uint32_t overflow = readback_[strprintf("mac%d.rx_overflow", p)];
    int recovered = overflow_recovered_[p];
    if (recovered >= 0 && overflow != uint32_t(recovered))
      errors().error(now_, "count", strprintf("MAC %d RX overflow drops rose from %d to %u after its RX FIFO was back",
                                              p, recovered, overflow));
    if (overflow > overflow_allowed[p])
      errors().error(now_, "count", strprintf("MAC %d dropped %u frames on RX FIFO overflow, %llu were on the wire "
                                              "while its RX FIFO was flushed", p, overflow,
                                              (unsigned long long)overflow_allowed[p]));
  }
  if (scenario_.check_flow_state && exact) {
    // next_seq counts every descriptor the flow was given, modulo 2^16
    for (const auto& flow : scenario_.flows) {
      uint16_t index = flow_index_of(flow);
      std::string name = strprintf("flow%03x.next_seq", index);
      // a zeroed entry counts again from zero
      bool zeroed = reference_.entry_unordered(index, now_);
      CounterRange issued = predicted.get(strprintf(zeroed ? "flow%03x.reissued" : "flow%03x.issued", index));
      auto it = readback_.find(name);
      if (it == readback_.end()) continue;
      if (it->second < (issued.min & 0xFFFF) || it->second > (issued.max & 0xFFFF))
        errors().error(now_, "check", strprintf("flow 0x%03x next_seq %u, %llu..%llu descriptors issued", index,
                                                it->second, (unsigned long long)issued.min,
                                                (unsigned long long)issued.max));
    }
  }
  // ---- port-down drop path
  // Each frame lost to a link or clock loss after its admission leaves through
  // exactly one port-down drop, and one lost before admission through none.
  uint64_t port_down = 0;
  for (int r = 0; r < 4; r++) port_down += readback_[strprintf("rp%d.port_down", r)];
  port_down += readback_["eg.port_down0"] + readback_["eg.port_down1"];
  uint64_t down_low = std::max<uint64_t>(loss.egress_only, uint64_t(scenario_.expect_port_down));
  uint64_t down_high = loss.egress_only + loss.ingress + loss.early_down;
  if (port_down < down_low || port_down > down_high)
    errors().error(now_, "count", strprintf("port-down drops %llu, expected %llu..%llu", (unsigned long long)port_down,
                                            (unsigned long long)down_low, (unsigned long long)down_high));

  // ---- rate criterion
  simtime_t window_from = traffic_start_ + simtime_t(scenario_.rate_from_us * double(US));
  simtime_t window_to = traffic_start_ + simtime_t(scenario_.traffic_us * double(US));
  uint64_t offered[2], carried[2];
  score_.window_bytes(window_from, window_to, offered, carried);
  if (scenario_.rate_percent > 0) {
    for (int q = 0; q < 2; q++)
      if (double(carried[q]) < scenario_.rate_percent / 100.0 * double(offered[q]))
        errors().error(now_, "rate", strprintf("port %d carried %.2f%% of the load offered for it, below %.1f%%", q,
                                               offered[q] ? 100.0 * double(carried[q]) / double(offered[q]) : 0.0,
                                               scenario_.rate_percent));
    if (score_.stats.received != score_.stats.expected || score_.stats.excused)
      errors().error(now_, "rate", strprintf("%llu of %llu frames delivered, every one required",
                                             (unsigned long long)score_.stats.received,
                                             (unsigned long long)score_.stats.expected));
  }

  // ---- backlog over the window
  // At exactly line rate a frame delayed past its turn costs its egress wire
  // time for good, so the count steps up to the largest delay seen and stays.
  // Only the second half of the window is compared, with a tenth averaged at
  // each end.
  double backlog_early[2] = {0, 0}, backlog_late[2] = {0, 0};
  uint64_t backlog_from[2] = {0, 0}, backlog_most[2] = {0, 0};
  if (scenario_.rate_percent > 0) {
    auto mean_in_flight = [this](simtime_t from, simtime_t to, double mean[2]) {
      int samples = 0;
      mean[0] = mean[1] = 0;
      for (simtime_t t = from; t <= to; t += 10 * US, samples++) {
        uint64_t count[2];
        score_.in_flight(t, count);
        for (int q = 0; q < 2; q++) mean[q] += double(count[q]);
      }
      for (int q = 0; q < 2; q++) mean[q] /= std::max(samples, 1);
    };
    simtime_t middle = window_from + (window_to - window_from) / 2;
    simtime_t tenth = (window_to - window_from) / 10;
    mean_in_flight(middle, middle + tenth, backlog_early);
    mean_in_flight(window_to - tenth, window_to, backlog_late);
    score_.in_flight(window_from, backlog_from);
    for (simtime_t t = window_from; t <= window_to; t += 20 * US) {
      uint64_t sample[2];
      score_.in_flight(t, sample);
      for (int q = 0; q < 2; q++) backlog_most[q] = std::max(backlog_most[q], sample[q]);
    }
    for (int q = 0; q < 2; q++)
      if (backlog_late[q] > backlog_early[q] + double(scenario_.rate_backlog))
        errors().error(now_, "rate", strprintf("egress %d: %.1f frames in flight at the end of the window against %.1f "
                                               "at its middle, at most %d more allowed", q, backlog_late[q],
                                               backlog_early[q], scenario_.rate_backlog));
  }

  // ---- slot occupancy
  // A pool that the case sends no work to reports nothing, but some pool, and
  // every pool named alone, must.
  uint64_t issued = readback_["ft.issued"];
  bool any_service = false, any_bound = false;
  for (int k = 0; k < 4; k++) {
    const SlotServices& service = slot_services[k];
    double least = scenario_.occupancy_min[k];
    any_bound |= least > 0;
    if (!service.count && scenario_.occupancy_named[k])
      errors().error(now_, "rate", strprintf("pool %d reported no slot service, so its occupancy cannot be checked", k));
    if (!service.count) continue;
    any_service = true;
    double mean = double(service.cycles) / double(service.count);
    if (least > 0 && mean < least)
      errors().error(now_, "rate", strprintf("pool %d: mean slot occupancy %.2f cycles, at least %.1f required", k, mean,
                                             least));
  }
  if (any_bound && !any_service)
    errors().error(now_, "rate", "no slot service was reported, so the occupancy cannot be checked");

  for (int p = 0; p < 2; p++) {
    if (int(phy_[p].stats.sent_cut) < scenario_.expect_cut[p])
      errors().error(now_, "event", strprintf("port %d: %llu frames cut mid-frame, at least %d expected", p,
                                              (unsigned long long)phy_[p].stats.sent_cut, scenario_.expect_cut[p]));
    // the free lists are rebuilt at power-on with XOFF high, so only PAUSE
    // frames sent once traffic has started count
    int xoff_in_traffic = 0;
    for (const auto& pause : phy_[p].pauses) xoff_in_traffic += pause.first >= traffic_start_ && pause.second;
    if (xoff_in_traffic < scenario_.expect_xoff[p])
      errors().error(now_, "pause", strprintf("port %d sent %d XOFF PAUSE frames during traffic, at least %d expected", p,
                                              xoff_in_traffic, scenario_.expect_xoff[p]));
  }

  std::printf("\n---- %s\n", scenario_.name.c_str());
  std::printf("frames in       %llu (errored %llu, cut %llu)\n", (unsigned long long)score_.stats.sent,
              (unsigned long long)score_.stats.errored, (unsigned long long)score_.stats.cut);
  std::printf("frames out      %llu of %llu expected (excused %llu, missing %llu, dropped as predicted %llu)\n",
              (unsigned long long)score_.stats.received, (unsigned long long)score_.stats.expected,
              (unsigned long long)score_.stats.excused, (unsigned long long)score_.stats.missing,
              (unsigned long long)score_.stats.dropped_as_predicted);
  if (!score_.outages().empty()) {
    for (const auto& o : score_.outages())
      std::printf("%-15s port %d from %.3f to %.3f us\n", o.reset ? "rx reset" : o.clock ? "clock loss" : "link loss", o.port,
                  to_us(o.down - traffic_start_), o.up == NEVER ? -1.0 : to_us(o.up - traffic_start_));
    std::printf("                lost %llu by the drop path only, %llu maybe before admission, %llu/%llu sent into a "
                "dead link (%llu/%llu words)\n", (unsigned long long)loss.egress_only, (unsigned long long)loss.ingress,
                (unsigned long long)loss.on_wire[0], (unsigned long long)loss.on_wire[1],
                (unsigned long long)loss.on_wire_words[0], (unsigned long long)loss.on_wire_words[1]);
    std::printf("                port-down drops %llu of %llu..%llu (%llu frames dropped or timed out later)\n",
                (unsigned long long)port_down, (unsigned long long)down_low, (unsigned long long)down_high,
                (unsigned long long)loss.early_down);
  }
  if (loss.worst_slack_us < 1e29)
    std::printf("in-flight bound sequencer %.1f us, transmit %.1f us, least margin of a frame %.1f us, %llu late\n",
                to_us(score_.sequencer_bound), to_us(score_.transmit_bound), loss.worst_slack_us,
                (unsigned long long)loss.bound_misses);
  std::printf("offered, carried %.0f/%.0f us of port 0 wire, %.0f/%.0f us of port 1 from %.0f us to the end of traffic\n",
              double(offered[0]) * 0.008, double(carried[0]) * 0.008, double(offered[1]) * 0.008,
              double(carried[1]) * 0.008, scenario_.rate_from_us);
  if (scenario_.rate_percent > 0)
    for (int q = 0; q < 2; q++)
      std::printf("in flight       egress %d: %llu at %.0f us, %.1f after the middle of the window, %.1f at its end, "
                  "most %llu\n", q, (unsigned long long)backlog_from[q], scenario_.rate_from_us, backlog_early[q],
                  backlog_late[q], (unsigned long long)backlog_most[q]);
  for (int k = 0; k < 4; k++) {
    const SlotServices& service = slot_services[k];
    if (!service.count) continue;
    std::printf("pool %d          %llu services, mean occupancy %.2f cycles (%d to %d), %.1f slot cycles per issued "
                "packet\n", k, (unsigned long long)service.count, double(service.cycles) / double(service.count),
                service.shortest, service.longest, issued ? double(service.cycles) / double(issued) : 0.0);
  }
  for (int r = 0; r < 4; r++) {
    uint32_t arrivals = readback_[strprintf("rp%d.arrivals", r)];
    double share = arrivals ? 100.0 * double(reorder_stores[r]) / double(arrivals) : 0.0;
    std::printf("reorder %d       %llu of %u arrivals stored (%.2f%%), at most %d stored at once\n", r,
                (unsigned long long)reorder_stores[r], arrivals, share, reorder_stored_most[r]);
    if (scenario_.stored_share_min > 0 && (!arrivals || share < scenario_.stored_share_min))
      errors().error(now_, "rate", strprintf("reorder point %d stored %.2f%% of %u arrivals, at least %.2f%% required", r,
                                             share, arrivals, scenario_.stored_share_min));
  }
  std::printf("rule entries    %d read back\n", rules_read_back_);
  for (int p = 0; p < 2; p++) {
    // wire utilization from the start of the first frame to the end of the last
    double span = to_us(score_.stats.tx_last[p] - score_.stats.tx_first[p]);
    double percent = span > 0 ? double(score_.stats.tx_bytes[p]) * 8.0 / span / 10.0 : 0.0;
    double in_span = to_us(score_.stats.rx_last[p] - score_.stats.rx_first[p]);
    double in_percent = in_span > 0 ? double(score_.stats.rx_bytes[p]) * 8.0 / in_span / 10.0 : 0.0;
    std::printf("port %d          in %.1f%% of line rate, out %.1f%%, PAUSE from DUT %llu xoff / %llu xon, partner held %.1f us\n",
                p, in_percent, percent, (unsigned long long)phy_[p].stats.rx_pause_xoff,
                (unsigned long long)phy_[p].stats.rx_pause_xon, to_us(phy_[p].stats.paused_time));
    int during = 0;
    for (const auto& pause : phy_[p].pauses)
      if (pause.first >= traffic_start_ && pause.second) during++;
    std::printf("                XOFF PAUSE frames during traffic: %d\n", during);
    if (scenario_.no_pause && during)
      errors().error(now_, "pause", strprintf("port %d paused its partner %d times during traffic", p, during));
    std::string times;
    for (size_t i = 0; i < phy_[p].pauses.size() && i < 6; i++)
      times += strprintf(" %.1f us/%04x", to_us(phy_[p].pauses[i].first), phy_[p].pauses[i].second);
    if (!times.empty()) std::printf("                PAUSE at%s%s\n", times.c_str(), phy_[p].pauses.size() > 6 ? " ..." : "");
    if (scenario_.min_percent[p] > 0 && percent < scenario_.min_percent[p])
      errors().error(now_, "rate", strprintf("port %d carried %.1f%% of line rate, below %.1f%%", p, percent,
                                             scenario_.min_percent[p]));
  }
  for (int d = 0; d < 2; d++) {
    const auto& st = sdram_[d].stats;
    std::printf("sdram %c         %llu ACT, %llu READ, %llu WRITE, %llu REF, data on the bus %.1f%% of clocks\n", 'a' + d,
                (unsigned long long)st.activates, (unsigned long long)st.reads, (unsigned long long)st.writes,
                (unsigned long long)st.refreshes, st.edges ? 100.0 * double(st.busy_edges) / double(st.edges) : 0.0);
  }
  std::printf("usb             %llu bytes in, %llu out, %llu trace words (%llu a few cycles out of stamp order)\n",
              (unsigned long long)usb_.bytes_in, (unsigned long long)usb_.bytes_out, (unsigned long long)trace_words_,
              (unsigned long long)trace_back_steps_);
  if (trace_log_)
    std::printf("trace log       %llu words of the %u captured\n", (unsigned long long)trace_words_, trace_captured_);
  if (getenv("SFC_TB_COUNTERS"))
    for (const auto& kv : readback_) std::printf("counter         %-22s %u\n", kv.first.c_str(), kv.second);
  auto value = [this](const std::string& name) {
    auto it = readback_.find(name);
    return it == readback_.end() ? 0u : it->second;
  };
  uint32_t rp_down = 0;
  for (int r = 0; r < 4; r++) rp_down += value(strprintf("rp%d.port_down", r));
  std::printf("drop path       read errors %u, port-down frees %u/%u, port-down drops at reorder points %u, "
              "ingress aborts %u/%u\n", value("eg.read_errors"), value("eg.port_down0"), value("eg.port_down1"), rp_down,
              value("in.aborts0"), value("in.aborts1"));
  if (!plants_.empty() || score_.stats.leaked_max[0] || score_.stats.leaked_max[1])
    std::printf("ecc             %zu reorder-point plants, buffers kept by lost descriptors %llu/%llu\n",
                plants_.size(), (unsigned long long)leaked[0], (unsigned long long)leaked[1]);
  // Transfers aimed at the first cycle after a release. The RX preamble
  // reaches gmii_rx_dv through the two pin registers. The bridge sees RXF#
  // from the second edge, so RD# is low at the fourth and the byte is queued
  // at the fifth. The bus master leaves reset with the bus, so its first
  // access reaches a target through the fabric register in bus cycle 2.
  const int rx_dv_edge = RX_FIRST_DV_EDGE, usb_byte_edge = USB_FIRST_BYTE_EDGE, rb_position = RB_FIRST_POSITION;
  std::vector<FirstCycleProbe> rx_probes[2];
  size_t rx_next[2] = {0, 0};
  for (int p = 0; p < 2; p++) {
    rx_probes[p] = rx_probes_taken[p];
    if (rx_probe[p].armed) rx_probes[p].push_back(rx_probe[p]);
  }
  for (const auto& e : scenario_.events) {
    if (e.action != "reset" || !e.args.count("domain")) continue;
    const std::string& domain = e.args.at("domain");
    if (domain == "rx0" || domain == "rx1") {
      int p = domain == "rx0" ? 0 : 1;
      FirstCycleProbe probe = rx_next[p] < rx_probes[p].size() ? rx_probes[p][rx_next[p]++] : FirstCycleProbe();
      std::printf("%s release     first frame: gmii_rx_dv at rxc edge %d, receive events 0x%02x\n", domain.c_str(),
                  probe.position, probe.value);
      if (!probe.reported || probe.position != rx_dv_edge || probe.value != 1)
        errors().error(now_, "reset", strprintf("%s: the frame started at the first rxc edge after the release reached "
                                                "gmii_rx_dv at edge %d (%d expected) with receive events 0x%02x (a good "
                                                "frame, 0x01, expected)", domain.c_str(), probe.position, rx_dv_edge,
                                                probe.value));
    } else if (domain == "usb") {
      std::printf("usb  release     first byte 0x%02x taken at usb_clk edge %d\n", usb_probe.value, usb_probe.position);
      if (!usb_probe.reported || usb_probe.position != usb_byte_edge || usb_probe.value != 0x02)
        errors().error(now_, "reset", strprintf("first byte after the USB reset 0x%02x at usb_clk edge %d, the read "
                                                "opcode 0x02 at edge %d expected", usb_probe.value, usb_probe.position,
                                                usb_byte_edge));
    } else if (domain == "rb" && e.args.count("master")) {
      continue;
    } else if (domain == "rb") {
      std::printf("rb   release     first global-register access 0x%04x at bus cycle %d\n", rb_probe.value,
                  rb_probe.position);
      if (!rb_probe.reported || rb_probe.position != rb_position || rb_probe.value != (regs::SCRATCH & 0xFFF))
        errors().error(now_, "reset", strprintf("first global-register access after the register-bus reset 0x%04x at "
                                                "bus cycle %d, a SCRATCH read at bus cycle %d expected", rb_probe.value,
                                                rb_probe.position, rb_position));
    }
  }
  for (int k = 0; k < 4; k++) {
    uint32_t timeouts = value(strprintf("pool%d.timeouts", k));
    if (!timeouts && !exc_.records[k]) continue;
    std::printf("pool %d timeout  %u timeouts, %u late answers, log holds %u, %u not logged, %llu records read\n", k,
                timeouts, value(strprintf("pool%d.late_answers", k)), value(strprintf("pool%d.exc_log_status", k)),
                value(strprintf("pool%d.exc_log_lost", k)), (unsigned long long)exc_.records[k]);
  }
  if (scenario_.exc_log_read)
    std::printf("exception logs  %llu pops with a wrong number, %llu repeated, %llu on an empty log, %d tags checked "
                "against the trace\n", (unsigned long long)exc_.wrong_pops, (unsigned long long)exc_.repeated_pops,
                (unsigned long long)exc_.empty_pops, tags_checked);
  for (const auto& line : reset_timeouts_) std::printf("reset timeouts  %s\n", line.c_str());
  check_reset_windows();
  mdio_report();
  for (const auto& line : master_lines_) std::printf("bench master    %s\n", line.c_str());
  usb_stop_report();
  for (const auto& line : straddle_.lines) std::printf("straddle        %s\n", line.c_str());
  if (straddle_.attempt) {
    const char* goals[4] = {"write held across the release", "write in the first bus cycle after it",
                            "read held across the release", "read in the first bus cycle after it"};
    bool met[4] = {straddle_.straddle_met[1], straddle_.first_met[1], straddle_.straddle_met[0], straddle_.first_met[0]};
    for (int g = 0; g < 4; g++)
      if (!met[g]) errors().error(now_, "reset", strprintf("no core reset met a %s", goals[g]));
  }
  for (const auto& kv : hammer_answers_)
    std::printf("reset probe     0x%04x answered %d times, timed out %d times\n", kv.first, kv.second,
                hammer_timeouts_[kv.first]);
  // where the flow-table accesses met each release of a core reset event
  if (!straddle_.attempt)
    for (const auto& release : flowtable_releases) {
      int first = -1;
      for (const auto& a : flowtable_accesses)
        if (!a.held_in_reset && a.rise_cycle >= release.first_cycle) {
          first = a.rise_cycle - release.first_cycle;
          break;
        }
      if (release.at < traffic_start_) continue;
      std::printf("core reset      flow-table valid %s at the release, first new access %d bus cycles after it\n",
                  release.valid_high ? "held" : "low", first);
    }
  // A read waiting at the fabric meets the first bus cycle after a core, clk_sys
  // or RX reset. A register-bus reset also resets the bridge's bus side, which
  // presents the read waiting there one bus cycle after the release, and a USB
  // reset restarts the bridge, so that one only reports the delay.
  static const char* domain_names[6] = {"core", "rb", "sys", "rx0", "rx1", "usb"};
  static const int allowed[6] = {0, 1, 0, 0, 0, -1};
  for (const auto& e : scenario_.events) {
    if (e.action != "reset") continue;
    int d = regs::domain_bit(e.args.count("domain") ? e.args.at("domain") : "core");
    if (d < 0) continue;
    for (int cycles : release_delay[d])
      std::printf("%-4s reset     first register access %d bus cycles after the release\n", domain_names[d], cycles);
    bool met = allowed[d] < 0;
    for (int cycles : release_delay[d]) met |= cycles <= allowed[d];
    if (!met)
      errors().error(now_, "reset", strprintf("no register access within %d bus cycles after the %s reset ended",
                                              allowed[d] + 1, domain_names[d]));
  }
  finished_ = true;
}

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------
int Bench::run() {
  boot();
  call([this] { configure(); pump(); }, "configure");
  pump();
  simtime_t limit = simtime_t(scenario_.limit_us * double(US));
  top_->rst_btn_n = 0;
  drive_inputs();
  top_->eval();
  while (!finished_ && !context_->gotFinish()) {
    step();
    if (now_ >= limit) {
      errors().error(now_, "bench", strprintf("time limit of %.0f us reached", scenario_.limit_us));
      break;
    }
    if (errors().count() > 200 && !keep_going_) {
      std::printf("too many errors, run stopped\n");
      break;
    }
  }
  top_->final();
  // every port behind a reset that the case requests must have been sampled
  // closed by the monitor
  for (const auto& e : scenario_.events) {
    if (e.action != "reset" && e.action != "reset_straddle" && e.action != "usb_stop") continue;
    std::string domain = e.action == "usb_stop" ? "usb" : e.args.count("domain") ? e.args.at("domain") : "core";
    int first = domain == "sys" ? 0 : domain == "core" ? 7 : domain == "usb" ? 13 : -1;
    int last = domain == "sys" ? 6 : domain == "core" ? 12 : domain == "usb" ? 13 : -1;
    for (int port = first; port >= 0 && port <= last; port++)
      if (port_closed_cycles[port] == 0)
        errors().error(now_, "reset", strprintf("port %d of the reset monitor was never sampled in a %s reset", port,
                                                domain.c_str()));
    if (e.args.count("pause_port") && port_closed_cycles[14 + (arg_int(e, "pause_port", 0) & 1)] == 0)
      errors().error(now_, "reset", strprintf("the PAUSE aimed into the %s reset did not wait at the handshake "
                                              "while the reset was asserted", domain.c_str()));
  }
  return errors().count();
}

// ----------------------------------------------------------------------------
// main
// ----------------------------------------------------------------------------
int main(int argc, char** argv) {
  std::string case_path;
  std::string coverage_path;
  uint64_t seed_override = 0;
  bool list_flows = false;
  std::string trace_log_path;
  std::string egress_prefix;
  bool keep_going = false;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a == "--case" && i + 1 < argc) case_path = argv[++i];
    else if (a == "--coverage" && i + 1 < argc) coverage_path = argv[++i];
    else if (a == "--seed" && i + 1 < argc) seed_override = std::strtoull(argv[++i], nullptr, 0);
    else if (a == "--list-flows") list_flows = true;
    else if (a == "--trace-log" && i + 1 < argc) trace_log_path = argv[++i];
    else if (a == "--egress-prefix" && i + 1 < argc) egress_prefix = argv[++i];
    else if (a == "--keep-going") keep_going = true;
  }
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  if (case_path.empty()) {
    std::fprintf(stderr, "usage: %s --case FILE [--seed N] [--coverage FILE] [--trace-log FILE] [--egress-prefix PATH] [--keep-going] [+core_trace=FILE]\n", argv[0]);
    return 2;
  }
  Scenario scenario;
  std::string message;
  if (!load_scenario(case_path, scenario, message)) {
    std::fprintf(stderr, "%s\n", message.c_str());
    return 2;
  }
  if (seed_override) scenario.seed = seed_override;
  if (list_flows) {
    for (const auto& flow : scenario.flows) {
      Random random(1);
      ParsedKey key = parse_key(build_frame(flow.key, 64, 0, random));
      std::printf("%-10s port %d  index 0x%03x  rule index 0x%02x\n", flow.name.c_str(), flow.port, key.flow,
                  (flow.profile << 4) | (key.l4_dport & 15));
    }
    return 0;
  }
  std::map<uint16_t, const FlowSpec*> programmed;
  for (const auto& flow : scenario.flows) {
    if (!flow.program) continue;
    Random random(1);
    uint16_t index = parse_key(build_frame(flow.key, 64, 0, random)).flow;
    if (programmed.count(index)) {
      std::fprintf(stderr, "%s: flows %s and %s share index 0x%03x and are both programmed\n", case_path.c_str(),
                   programmed[index]->name.c_str(), flow.name.c_str(), index);
      return 2;
    }
    programmed[index] = &flow;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->timeunit(-12);
  context->timeprecision(-12);
  int failures;
  {
    Bench bench(context.get(), scenario);
    if (!trace_log_path.empty()) {
      if (!scenario.trace_offload) {
        std::fprintf(stderr, "%s: --trace-log needs trace_offload on in the case\n", case_path.c_str());
        return 2;
      }
      bench.trace_log_ = std::fopen(trace_log_path.c_str(), "w");
      if (!bench.trace_log_) {
        std::fprintf(stderr, "cannot write %s\n", trace_log_path.c_str());
        return 2;
      }
    }
    bench.egress_prefix_ = egress_prefix.empty() ? scenario.name + "." : egress_prefix;
    bench.keep_going_ = keep_going;
    failures = bench.run();
    if (bench.trace_log_) std::fclose(bench.trace_log_);
    // the coverage points live in the model, so they are written before it goes
#if VM_COVERAGE
    if (!coverage_path.empty()) context->coveragep()->write(coverage_path.c_str());
#else
    if (!coverage_path.empty()) {
      std::fprintf(stderr, "built without coverage, %s not written\n", coverage_path.c_str());
      failures++;
    }
#endif
  }
  std::printf("%s %s (%d errors)\n", failures ? "FAIL" : "PASS", scenario.name.c_str(), failures);
  return failures ? 1 : 0;
}
