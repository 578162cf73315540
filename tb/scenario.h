// ============================================================================
// scenario.h
// Scenario file: flows, rules, traffic and timed events
// ============================================================================
#pragma once

#include <map>
#include <string>
#include <vector>

#include "frame.h"

struct FlowSpec {
  std::string name;
  int port = 0;                 // ingress port its frames arrive on
  FlowKeyFields key;
  bool valid = true;
  uint16_t pass_list = 0;       // four {enable, pool[1:0]} entries
  int egress = 1;
  int profile = 0;
  bool program = true;          // false: never written, entry stays as reset left it
  uint8_t ecc_inject = 0;       // FT_ECC_INJECT mask taken by the entry's write
};

struct RuleSpec {
  int pool = -1;                // -1: every pool
  int profile = -1;             // -1: every profile
  int dport = -1;               // -1: every low nibble
  int verdict = 0;
  int service = 16;
  int jitter = 0;
  bool hang = false;            // the engine never answers
};

// TIMEOUT_LIMIT of one pool, or of every pool
struct LimitSpec {
  int pool = -1;
  int limit = 4353;
};

struct TrafficSpec {
  int port = 0;
  double load = 1.0;            // fraction of line rate
  std::vector<int> sizes;       // empty: size_min..size_max uniform
  int size_min = 64, size_max = 64;
  std::vector<std::string> flows;
  double p_fcs = 0, p_runt = 0, p_giant = 0, p_rxer = 0;
  double start_us = 0, stop_us = -1;
};

// pcap capture replayed as the RX traffic of one port
struct ReplaySpec {
  int port = 0;
  std::string path;
  double start_us = 0;
  std::string line;
};

struct EventSpec {
  double at_us = 0;
  std::string action;
  std::map<std::string, std::string> args;
  std::string line;
};

// One frame on each named flow, RX_ER on a chosen byte of each, a core reset
// requested a chosen time after each frame's first preamble byte, and the
// exact growth of MAC statistics of each frame's port
struct RxTrialSpec {
  std::vector<std::string> flows;
  int size = 1518;
  std::vector<int> rx_er;                  // byte counted from the first preamble byte, -1 for none
  std::vector<double> reset_after_us;      // empty for no reset
  std::vector<std::pair<std::string, uint32_t>> grow;
};

// Register step run before traffic, in file order
struct RegisterStep {
  enum Kind { Register, Mdio, UsbRaw, PhyInterrupt, PinExpect } kind = Register;
  bool write = false;
  bool mdio = false;          // a clause 22 access through MDIO_CTRL of `port`
  std::vector<uint8_t> bytes; // raw bytes for the USB command stream
  std::string pin;
  int port = 0, phy = 0, reg = 0;
  uint16_t addr = 0;
  uint32_t value = 0;
  uint32_t mask = 0xFFFFFFFF;
  std::string line;
};

struct Scenario {
  std::string name;
  std::string file;
  uint64_t seed = 1;
  double traffic_us = 100;
  double drain_us = 400;
  double limit_us = 5000;
  std::vector<FlowSpec> flows;
  std::vector<RuleSpec> rules;
  std::map<int, int> lfsr_seeds;
  std::vector<LimitSpec> limits;
  std::vector<TrafficSpec> traffic;
  std::vector<ReplaySpec> replays;
  std::vector<EventSpec> events;
  std::vector<RegisterStep> register_steps;
  std::vector<RegisterStep> end_steps;     // checked reads after the drain
  double ppm_start[2] = {0, 0}, ppm_end[2] = {0, 0};
  bool honor_pause[2] = {true, true};
  bool background_reads = false;
  bool trace_offload = false;
  // register readout of one triggered capture
  bool trace_capture = false;
  uint32_t trace_units = 0xFFFF;
  int trace_code = 0;
  std::string trace_flow;
  int trace_pre = 0, trace_post = 0;
  // trigger 2 and TRIG_MODE; code2 < 0 leaves trigger 2 at its reset value
  int trace_code2 = -1;
  std::string trace_flow2;
  int trace_mode = 0;
  // exception logs read and popped from this time after traffic starts
  bool exc_log_read = false;
  double exc_log_from_us = 0;
  double exc_log_every_us = 4;
  bool exact_counters = true;
  bool allow_overflow = false;
  int expect_xoff[2] = {0, 0};
  int expect_cut[2] = {0, 0};    // frames the partner must have cut by link or clock loss
  double min_percent[2] = {0, 0};   // egress wire utilization
  bool no_pause = false;       // the design must not pause a partner during traffic
  int expect_port_down = 0;    // fewest frames the port-down drop path must take
  // rate criterion: each egress carries this share of the load offered for it
  double rate_percent = 0;
  double rate_from_us = 100;   // start of the measured window after traffic starts
  int rate_backlog = 3;        // most frames in flight for an egress that the window may add
  double occupancy_min[4] = {0, 0, 0, 0};   // least mean slot occupancy of each pool that served, in core cycles
  bool occupancy_named[4] = {false, false, false, false};   // pools that must serve
  bool check_flow_state = true;
  double stored_share_min = 0;   // least share of arrivals stored at every reorder point, percent
  int pb_first_cycle_min = 0;    // transfers presented in the first cycle of pb_ready after each clk_sys reset
  int pb_first_cycle_reads = 0;  // of them, read requests presented and taken
  int reset_timeouts_min = 0;    // forced skips while each domain reset other than a core reset is asserted
  // fewest frames of a flow that must leave ahead of one that arrived before them
  std::map<std::string, int> expect_overtakes;

  const FlowSpec* flow(const std::string& name) const;
};

bool load_scenario(const std::string& path, Scenario& scenario, std::string& message);
bool parse_rx_trial(const EventSpec& event, const Scenario& scenario, RxTrialSpec& trial, std::string& message);
bool parse_pass_list(const std::string& text, uint16_t& pass_list);
std::vector<std::string> split(const std::string& text, char separator);
