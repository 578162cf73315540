// ============================================================================
// scenario.cpp
// Scenario file parser
// ============================================================================
#include "scenario.h"

#include <algorithm>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>

#include "regmap.h"

const FlowSpec* Scenario::flow(const std::string& name) const {
  for (const auto& f : flows)
    if (f.name == name) return &f;
  return nullptr;
}

// ----------------------------------------------------------------------------
// Value parsers
// ----------------------------------------------------------------------------
static bool parse_number(const std::string& text, long long& value) {
  if (text.empty()) return false;
  char* end = nullptr;
  value = std::strtoll(text.c_str(), &end, 0);
  return end && *end == 0;
}

static bool parse_time_us(const std::string& text, double& us) {
  std::string number = text;
  double scale = 1.0;
  auto ends = [&](const char* suffix) {
    size_t n = std::strlen(suffix);
    if (number.size() > n && number.compare(number.size() - n, n, suffix) == 0) {
      number.resize(number.size() - n);
      return true;
    }
    return false;
  };
  if (ends("us")) scale = 1.0;
  else if (ends("ms")) scale = 1000.0;
  else if (ends("ns")) scale = 0.001;
  char* end = nullptr;
  us = std::strtod(number.c_str(), &end) * scale;
  return end && *end == 0 && !number.empty();
}

static bool parse_ip_port(const std::string& text, uint32_t& ip, uint16_t& port) {
  unsigned a, b, c, d, p = 0;
  int fields = std::sscanf(text.c_str(), "%u.%u.%u.%u:%u", &a, &b, &c, &d, &p);
  if (fields < 4 || a > 255 || b > 255 || c > 255 || d > 255 || p > 65535) return false;
  ip = a << 24 | b << 16 | c << 8 | d;
  port = uint16_t(p);
  return true;
}

static bool parse_mac(const std::string& text, std::array<uint8_t, 6>& mac) {
  unsigned v[6];
  if (std::sscanf(text.c_str(), "%x:%x:%x:%x:%x:%x", &v[0], &v[1], &v[2], &v[3], &v[4], &v[5]) != 6) return false;
  for (int i = 0; i < 6; i++) mac[size_t(i)] = uint8_t(v[i]);
  return true;
}

bool parse_pass_list(const std::string& text, uint16_t& pass_list) {
  pass_list = 0;
  if (text == "-") return true;
  std::stringstream stream(text);
  std::string entry;
  int pass = 0;
  while (std::getline(stream, entry, ',')) {
    if (pass > 3) return false;
    if (entry != "x") {
      long long pool;
      if (!parse_number(entry, pool) || pool < 0 || pool > 3) return false;
      pass_list |= uint16_t((4 | pool) << (3 * pass));
    }
    pass++;
  }
  return pass > 0;
}

static int verdict_code(const std::string& text) {
  if (text == "pass") return 0;
  if (text == "drop") return 1;
  if (text == "exception") return 2;
  if (text == "reserved") return 3;
  return -1;
}

std::vector<std::string> split(const std::string& text, char separator) {
  std::vector<std::string> parts;
  std::stringstream stream(text);
  std::string part;
  while (std::getline(stream, part, separator))
    if (!part.empty()) parts.push_back(part);
  return parts;
}

// ----------------------------------------------------------------------------
// Receive trial
// ----------------------------------------------------------------------------
bool parse_rx_trial(const EventSpec& e, const Scenario& s, RxTrialSpec& trial, std::string& message) {
  auto arg = [&e](const char* key) {
    auto it = e.args.find(key);
    return it == e.args.end() ? std::string() : it->second;
  };
  trial.flows = split(arg("flows"), ',');
  if (trial.flows.empty() || trial.flows.size() > 2) {
    message = "rx_trial needs flows= naming one or two flows";
    return false;
  }
  int ports = 0;
  for (const auto& name : trial.flows) {
    const FlowSpec* flow = s.flow(name);
    if (!flow) {
      message = "rx_trial names unknown flow " + name;
      return false;
    }
    if (ports & (1 << flow->port)) {
      message = "rx_trial needs its flows on different ports";
      return false;
    }
    ports |= 1 << flow->port;
  }
  long long size = 1518;
  if (!arg("size").empty() && (!parse_number(arg("size"), size) || size < 64 || size > 1518)) {
    message = "rx_trial size must be 64 to 1518";
    return false;
  }
  trial.size = int(size);

  // RX_ER bytes, counted from the first preamble byte, so 8 is the first after the SFD
  std::vector<std::string> bytes = split(arg("rx_er"), ',');
  if (bytes.size() != trial.flows.size()) {
    message = "rx_trial needs one rx_er= entry for each flow, - for none";
    return false;
  }
  for (const auto& text : bytes) {
    long long byte = -1;
    if (text != "-" && (!parse_number(text, byte) || byte < 8 || byte >= 8 + size)) {
      message = "rx_trial rx_er byte " + text + " is not inside the frame";
      return false;
    }
    trial.rx_er.push_back(int(byte));
  }

  std::vector<std::string> times = split(arg("reset_after"), ',');
  if (!times.empty() && times.size() != trial.flows.size()) {
    message = "rx_trial needs one reset_after= time for each flow, or none";
    return false;
  }
  for (const auto& text : times) {
    double us;
    if (!parse_time_us(text, us) || us < 0) {
      message = "rx_trial has a bad reset_after time " + text;
      return false;
    }
    trial.reset_after_us.push_back(us);
  }

  for (const auto& part : split(arg("grow"), ',')) {
    size_t colon = part.find(':');
    long long count;
    if (colon == std::string::npos || !parse_number(part.substr(colon + 1), count) || count < 0 ||
        !regs::counters().count("mac0." + part.substr(0, colon))) {
      message = "rx_trial grow entry " + part + " is not a MAC counter and a count";
      return false;
    }
    trial.grow.push_back({part.substr(0, colon), uint32_t(count)});
  }
  if (trial.grow.empty()) {
    message = "rx_trial needs grow= with at least one counter";
    return false;
  }
  return true;
}

// ----------------------------------------------------------------------------
// Lines
// ----------------------------------------------------------------------------
static bool load_lines(const std::string& path, Scenario& s, std::string& message, int depth);

bool load_scenario(const std::string& path, Scenario& s, std::string& message) {
  s.file = path;
  if (!load_lines(path, s, message, 0)) return false;
  for (const auto& t : s.traffic)
    for (const auto& name : t.flows)
      if (!s.flow(name)) {
        message = path + ": traffic names unknown flow " + name;
        return false;
      }
  for (const auto* name : {&s.trace_flow, &s.trace_flow2})
    if (!name->empty() && !s.flow(*name)) {
      message = path + ": trace_capture names unknown flow " + *name;
      return false;
    }
  for (const auto& kv : s.expect_overtakes)
    if (!s.flow(kv.first)) {
      message = path + ": expect_overtakes names unknown flow " + kv.first;
      return false;
    }
  for (const auto& e : s.events) {
    if (e.action != "trace_restart" && e.action != "trace_pause") continue;
    for (const auto& name : split(e.args.at("flows"), ','))
      if (!s.flow(name)) {
        message = path + ": " + e.action + " names unknown flow " + name + ": " + e.line;
        return false;
      }
  }
  for (const auto& e : s.events) {
    if (e.action != "ecc_inject" && e.action != "send") continue;
    auto it = e.args.find("flow");
    if (it == e.args.end() || !s.flow(it->second)) {
      message = path + ": " + e.action + " needs flow= naming a known flow: " + e.line;
      return false;
    }
  }
  for (const auto& e : s.events) {
    if (e.action != "rx_trial") continue;
    RxTrialSpec trial;
    std::string why;
    if (!parse_rx_trial(e, s, trial, why)) {
      message = path + ": " + why + ": " + e.line;
      return false;
    }
  }
  if (s.trace_capture && s.trace_offload) {
    message = path + ": trace_capture and trace_offload both use the one capture";
    return false;
  }
  if (s.name.empty()) s.name = path;
  return true;
}

static bool load_lines(const std::string& path, Scenario& s, std::string& message, int depth) {
  std::ifstream in(path);
  if (!in) {
    message = "cannot open " + path;
    return false;
  }
  std::string line;
  int number = 0;
  auto fail = [&](const std::string& text) {
    message = strprintf("%s:%d: %s", path.c_str(), number, text.c_str());
    return false;
  };

  while (std::getline(in, line)) {
    number++;
    std::string original = line;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::vector<std::string> words = split(line, ' ');
    std::vector<std::string> clean;
    for (auto& w : words) {
      std::string t;
      for (char c : w)
        if (c != '\t' && c != '\r') t += c;
      if (!t.empty()) clean.push_back(t);
    }
    if (clean.empty()) continue;
    std::string keyword = clean[0];
    std::map<std::string, std::string> args;
    std::vector<std::string> plain;
    size_t first = 1;
    if (keyword == "at") {
      if (clean.size() < 3) return fail("at needs a time and an action");
      first = 3;
    }
    for (size_t i = first; i < clean.size(); i++) {
      size_t eq = clean[i].find('=');
      if (eq == std::string::npos) plain.push_back(clean[i]);
      else args[clean[i].substr(0, eq)] = clean[i].substr(eq + 1);
    }
    auto get_int = [&](const std::string& key, long long fallback, long long& value) {
      auto it = args.find(key);
      if (it == args.end()) {
        value = fallback;
        return true;
      }
      if (it->second == "*") {
        value = -1;
        return true;
      }
      return parse_number(it->second, value);
    };

    if (keyword == "include") {
      if (plain.empty() || depth > 4) return fail("bad include");
      std::string folder = path.substr(0, path.find_last_of('/') + 1);
      std::string target = plain[0][0] == '/' ? plain[0] : folder + plain[0];
      if (!load_lines(target, s, message, depth + 1)) return false;
    } else if (keyword == "name") {
      s.name = plain.empty() ? "" : plain[0];
    } else if (keyword == "seed") {
      long long v;
      if (plain.empty() || !parse_number(plain[0], v)) return fail("bad seed");
      s.seed = uint64_t(v);
    } else if (keyword == "traffic_time" || keyword == "drain_time" || keyword == "time_limit") {
      double us;
      if (plain.empty() || !parse_time_us(plain[0], us)) return fail("bad time");
      (keyword == "traffic_time" ? s.traffic_us : keyword == "drain_time" ? s.drain_us : s.limit_us) = us;
    } else if (keyword == "ppm") {
      long long port;
      if (!get_int("port", 0, port) || port < 0 || port > 1) return fail("bad port");
      double start = std::strtod(args.count("start") ? args["start"].c_str() : "0", nullptr);
      double end = args.count("end") ? std::strtod(args["end"].c_str(), nullptr) : start;
      s.ppm_start[port] = start;
      s.ppm_end[port] = end;
    } else if (keyword == "honor_pause") {
      long long port, value;
      if (!get_int("port", 0, port) || !get_int("value", 1, value) || port < 0 || port > 1) return fail("bad honor_pause");
      s.honor_pause[port] = value != 0;
    } else if (keyword == "flow") {
      if (plain.empty()) return fail("flow needs a name");
      FlowSpec f;
      f.name = plain[0];
      long long v;
      if (!get_int("port", 0, v) || v < 0 || v > 1) return fail("bad port");
      f.port = int(v);
      f.egress = 1 - f.port;
      std::string type = args.count("type") ? args["type"] : "tcp";
      if (type == "tcp") f.key.type = FrameType::Tcp;
      else if (type == "udp") f.key.type = FrameType::Udp;
      else if (type == "icmp") { f.key.type = FrameType::Icmp; f.key.proto = 1; }
      else if (type == "ipopt") f.key.type = FrameType::Ipv4Options;
      else if (type == "ipfrag") f.key.type = FrameType::Ipv4Fragment;
      else if (type == "nonip") { f.key.type = FrameType::NonIp; f.key.ethertype = 0x88B5; }
      else if (type == "vlan") { f.key.type = FrameType::Vlan; f.key.ethertype = 0x0800; f.key.src_port = 100; }
      else return fail("unknown frame type " + type);
      if (args.count("src") && !parse_ip_port(args["src"], f.key.src_ip, f.key.src_port)) return fail("bad src");
      if (args.count("dst") && !parse_ip_port(args["dst"], f.key.dst_ip, f.key.dst_port)) return fail("bad dst");
      if (args.count("dmac") && !parse_mac(args["dmac"], f.key.dst_mac)) return fail("bad dmac");
      if (args.count("smac") && !parse_mac(args["smac"], f.key.src_mac)) return fail("bad smac");
      if (args.count("ethertype")) {
        if (!parse_number(args["ethertype"], v)) return fail("bad ethertype");
        f.key.ethertype = uint16_t(v);
      }
      if (args.count("vid")) {
        if (!parse_number(args["vid"], v) || v < 0 || v > 4095) return fail("bad vid");
        f.key.src_port = uint16_t(v);
      }
      if (args.count("proto")) {
        if (!parse_number(args["proto"], v)) return fail("bad proto");
        f.key.proto = uint8_t(v);
      }
      if (args.count("pass") && !parse_pass_list(args["pass"], f.pass_list)) return fail("bad pass list");
      if (!get_int("egress", f.egress, v) || v < 0 || v > 1) return fail("bad egress");
      f.egress = int(v);
      if (!get_int("profile", 0, v) || v < 0 || v > 15) return fail("bad profile");
      f.profile = int(v);
      if (!get_int("valid", 1, v)) return fail("bad valid");
      f.valid = v != 0;
      if (!get_int("program", 1, v)) return fail("bad program");
      f.program = v != 0;
      if (!get_int("ecc_inject", 0, v) || v < 0 || v > 255) return fail("bad ecc_inject");
      f.ecc_inject = uint8_t(v);
      if (s.flow(f.name)) return fail("flow defined twice");
      s.flows.push_back(f);
    } else if (keyword == "rule") {
      RuleSpec r;
      long long v;
      if (!get_int("pool", -1, v) || v < -1 || v > 3) return fail("bad pool");
      r.pool = int(v);
      if (!get_int("profile", -1, v) || v < -1 || v > 15) return fail("bad profile");
      r.profile = int(v);
      if (!get_int("dport", -1, v) || v < -1 || v > 15) return fail("bad dport nibble");
      r.dport = int(v);
      r.verdict = verdict_code(args.count("verdict") ? args["verdict"] : "pass");
      if (r.verdict < 0) return fail("bad verdict");
      if (!get_int("service", 16, v) || v < 0 || v > 4095) return fail("bad service");
      r.service = int(v);
      if (!get_int("jitter", 0, v) || v < 0 || v > 255) return fail("bad jitter");
      r.jitter = int(v);
      if (!get_int("hang", 0, v) || v < 0 || v > 1) return fail("bad hang");
      r.hang = v != 0;
      s.rules.push_back(r);
    } else if (keyword == "timeout_limit") {
      LimitSpec l;
      long long pool, value;
      if (!get_int("pool", -1, pool) || pool < -1 || pool > 3 || !get_int("value", 4353, value) || value < 0 ||
          value > 0xFFFF)
        return fail("bad timeout_limit");
      l.pool = int(pool);
      l.limit = int(value);
      s.limits.push_back(l);
    } else if (keyword == "exc_log_read") {
      s.exc_log_read = true;
      if (args.count("from") && !parse_time_us(args["from"], s.exc_log_from_us)) return fail("bad exc_log_read from");
      if (args.count("every") && !parse_time_us(args["every"], s.exc_log_every_us)) return fail("bad exc_log_read every");
      if (s.exc_log_every_us <= 0) return fail("bad exc_log_read every");
    } else if (keyword == "lfsr") {
      long long pool, seed;
      if (!get_int("pool", 0, pool) || !get_int("seed", 1, seed) || pool < 0 || pool > 3) return fail("bad lfsr");
      s.lfsr_seeds[int(pool)] = int(seed);
    } else if (keyword == "traffic") {
      TrafficSpec t;
      long long v;
      if (!get_int("port", 0, v) || v < 0 || v > 1) return fail("bad port");
      t.port = int(v);
      if (args.count("load")) t.load = std::strtod(args["load"].c_str(), nullptr) / 100.0;
      if (args.count("sizes")) {
        std::string sizes = args["sizes"];
        size_t dots = sizes.find("..");
        if (dots != std::string::npos) {
          t.size_min = std::atoi(sizes.substr(0, dots).c_str());
          t.size_max = std::atoi(sizes.substr(dots + 2).c_str());
        } else {
          for (auto& part : split(sizes, ',')) t.sizes.push_back(std::atoi(part.c_str()));
        }
      }
      if (args.count("flows")) t.flows = split(args["flows"], ',');
      if (args.count("errors")) {
        for (auto& part : split(args["errors"], ',')) {
          size_t colon = part.find(':');
          if (colon == std::string::npos) return fail("bad error mix");
          std::string kind = part.substr(0, colon);
          double p = std::strtod(part.substr(colon + 1).c_str(), nullptr);
          if (kind == "fcs") t.p_fcs = p;
          else if (kind == "runt") t.p_runt = p;
          else if (kind == "giant") t.p_giant = p;
          else if (kind == "rxer") t.p_rxer = p;
          else return fail("unknown error kind " + kind);
        }
      }
      if (args.count("start") && !parse_time_us(args["start"], t.start_us)) return fail("bad start");
      if (args.count("stop") && !parse_time_us(args["stop"], t.stop_us)) return fail("bad stop");
      s.traffic.push_back(t);
    } else if (keyword == "replay") {
      ReplaySpec r;
      long long v;
      if (!get_int("port", 0, v) || v < 0 || v > 1) return fail("bad port");
      r.port = int(v);
      if (!args.count("file") || args["file"].empty()) return fail("replay needs file=");
      std::string folder = path.substr(0, path.find_last_of('/') + 1);
      r.path = args["file"][0] == '/' ? args["file"] : folder + args["file"];
      if (args.count("start") && !parse_time_us(args["start"], r.start_us)) return fail("bad replay start");
      for (const auto& other : s.replays)
        if (other.port == r.port) return fail("a second replay on one port");
      r.line = original;
      s.replays.push_back(r);
    } else if (keyword == "reg_write" || keyword == "reg_expect" || keyword == "end_expect") {
      RegisterStep step;
      long long v;
      step.write = keyword == "reg_write";
      if (!args.count("addr") || !parse_number(args["addr"], v) || v < 0 || v > 0xFFFF || (v & 3)) return fail("bad addr");
      step.addr = uint16_t(v);
      if (!args.count("value") || !parse_number(args["value"], v)) return fail("bad value");
      step.value = uint32_t(v);
      if (args.count("mask")) {
        if (!parse_number(args["mask"], v)) return fail("bad mask");
        step.mask = uint32_t(v);
      }
      step.line = original;
      (keyword == "end_expect" ? s.end_steps : s.register_steps).push_back(step);
    } else if (keyword == "mdio_write" || keyword == "mdio_expect") {
      RegisterStep step;
      long long port, phy, reg, value;
      step.mdio = true;
      step.kind = RegisterStep::Mdio;
      step.write = keyword == "mdio_write";
      if (!get_int("port", 0, port) || port < 0 || port > 1 || !get_int("phy", 1, phy) || phy < 0 || phy > 31 ||
          !get_int("reg", 0, reg) || reg < 0 || reg > 31 || !get_int("value", 0, value))
        return fail("bad MDIO access");
      step.port = int(port);
      step.phy = int(phy);
      step.reg = int(reg);
      step.value = uint32_t(value) & 0xFFFF;
      step.mask = 0xFFFF;
      step.line = original;
      s.register_steps.push_back(step);
    } else if (keyword == "usb_raw") {
      RegisterStep step;
      step.kind = RegisterStep::UsbRaw;
      for (auto& part : split(args.count("bytes") ? args["bytes"] : "", ',')) {
        long long v;
        if (!parse_number(part, v) || v < 0 || v > 255) return fail("bad byte " + part);
        step.bytes.push_back(uint8_t(v));
      }
      if (step.bytes.empty()) return fail("usb_raw needs bytes=");
      step.line = original;
      s.register_steps.push_back(step);
    } else if (keyword == "phy_int" || keyword == "pin_expect") {
      RegisterStep step;
      long long v;
      step.kind = keyword == "phy_int" ? RegisterStep::PhyInterrupt : RegisterStep::PinExpect;
      if (!get_int("port", 0, v) || v < 0 || v > 1) return fail("bad port");
      step.port = int(v);
      if (!get_int("value", 0, v)) return fail("bad value");
      step.value = uint32_t(v);
      step.pin = args.count("pin") ? args["pin"] : "";
      if (step.kind == RegisterStep::PinExpect && step.pin != "rst_n" && step.pin != "int_n")
        return fail("pin_expect knows pin=rst_n");
      step.line = original;
      s.register_steps.push_back(step);
    } else if (keyword == "background_reads") {
      s.background_reads = !plain.empty() && plain[0] == "on";
    } else if (keyword == "trace_offload") {
      s.trace_offload = !plain.empty() && plain[0] == "on";
    } else if (keyword == "trace_capture") {
      long long units, code, pre, post, code2, mode;
      // code2=any leaves the code out of trigger 2
      bool any_code = args.count("code2") && args["code2"] == "any";
      if (any_code) args["code2"] = "256";
      if (!get_int("units", 0xFFFF, units) || !get_int("code", 0, code) || !get_int("pre", 0, pre) ||
          !get_int("post", 0, post) || code < 0 || code > 255 || pre < 0 || pre > 4095 || post < 0 || post > 4095 ||
          !get_int("code2", -1, code2) || code2 < -1 || code2 > 256 || !get_int("mode", 0, mode) || mode < 0 || mode > 7)
        return fail("bad trace_capture");
      s.trace_code2 = int(code2);
      s.trace_flow2 = args.count("flow2") ? args["flow2"] : "";
      s.trace_mode = int(mode);
      if (s.trace_code2 < 0 && (mode != 0 || !s.trace_flow2.empty())) return fail("trace_capture mode and flow2 need code2");
      s.trace_capture = true;
      s.trace_units = uint32_t(units);
      s.trace_code = int(code);
      s.trace_flow = args.count("flow") ? args["flow"] : "";
      s.trace_pre = int(pre);
      s.trace_post = int(post);
    } else if (keyword == "exact_counters") {
      s.exact_counters = !plain.empty() && plain[0] == "on";
    } else if (keyword == "flow_state_check") {
      s.check_flow_state = !plain.empty() && plain[0] == "on";
    } else if (keyword == "allow_overflow") {
      s.allow_overflow = !plain.empty() && plain[0] == "on";
    } else if (keyword == "no_pause") {
      s.no_pause = !plain.empty() && plain[0] == "on";
    } else if (keyword == "expect_xoff") {
      long long port, count;
      if (!get_int("port", 0, port) || !get_int("min", 1, count) || port < 0 || port > 1) return fail("bad expect_xoff");
      s.expect_xoff[port] = int(count);
    } else if (keyword == "expect_cut") {
      long long port, count;
      if (!get_int("port", 0, port) || !get_int("min", 1, count) || port < 0 || port > 1) return fail("bad expect_cut");
      s.expect_cut[port] = int(count);
    } else if (keyword == "expect_overtakes") {
      long long count;
      if (!args.count("flow") || !get_int("min", 1, count) || count < 1) return fail("bad expect_overtakes");
      s.expect_overtakes[args["flow"]] = int(count);
    } else if (keyword == "expect_port_down") {
      long long count;
      if (!get_int("min", 1, count) || count < 0) return fail("bad expect_port_down");
      s.expect_port_down = int(count);
    } else if (keyword == "rate_criterion") {
      if (!args.count("percent")) return fail("rate_criterion needs percent=");
      s.rate_percent = std::strtod(args["percent"].c_str(), nullptr);
      if (args.count("from") && !parse_time_us(args["from"], s.rate_from_us)) return fail("bad rate_criterion from");
      if (s.rate_percent <= 0 || s.rate_percent > 100) return fail("bad rate_criterion percent");
      long long backlog;
      if (!get_int("backlog", s.rate_backlog, backlog) || backlog < 0) return fail("bad rate_criterion backlog");
      s.rate_backlog = int(backlog);
      s.no_pause = true;
    } else if (keyword == "slot_occupancy") {
      long long pool;
      if (!args.count("min") || !get_int("pool", -1, pool) || pool > 3) return fail("bad slot_occupancy");
      double least = std::strtod(args["min"].c_str(), nullptr);
      if (least <= 0) return fail("bad slot_occupancy min");
      for (int k = 0; k < 4; k++)
        if (pool < 0 || pool == k) s.occupancy_min[k] = least;
      if (pool >= 0) s.occupancy_named[pool] = true;
    } else if (keyword == "stored_share") {
      if (!args.count("min")) return fail("stored_share needs min=");
      s.stored_share_min = std::strtod(args["min"].c_str(), nullptr);
      if (s.stored_share_min <= 0 || s.stored_share_min > 100) return fail("bad stored_share min");
    } else if (keyword == "pb_first_cycle") {
      long long count;
      long long reads;
      if (!get_int("min", 1, count) || count < 1 || !get_int("reads", 0, reads) || reads < 0 || reads > count)
        return fail("bad pb_first_cycle");
      s.pb_first_cycle_min = int(count);
      s.pb_first_cycle_reads = int(reads);
    } else if (keyword == "reset_timeouts") {
      long long count;
      if (!get_int("min", 1, count) || count < 1) return fail("bad reset_timeouts");
      s.reset_timeouts_min = int(count);
    } else if (keyword == "min_rate") {
      long long port;
      if (!get_int("port", 0, port) || port < 0 || port > 1) return fail("bad min_rate");
      s.min_percent[port] = std::strtod(args.count("percent") ? args["percent"].c_str() : "0", nullptr);
    } else if (keyword == "at") {
      EventSpec e;
      if (!parse_time_us(clean[1], e.at_us)) return fail("bad event time");
      e.action = clean[2];
      e.args = args;
      e.line = original;
      if (!plain.empty()) e.args["_"] = plain[0];
      static const char* known[] = {"reset", "link_down", "link_up", "clock_stop", "clock_start", "pause",
                                    "usb_throttle", "set_flow", "rule", "check_xoff", "reg_write", "reg_expect",
                                    "ecc_inject", "send", "reset_straddle", "timeout_limit", "usb_stop", "pbuf_inject",
                                    "trace_restart", "trace_pause", "mdio_cut", "mdio_write", "mdio_expect", "rx_trial",
                                    nullptr};
      bool ok = false;
      for (int i = 0; known[i]; i++) ok |= e.action == known[i];
      if (!ok) return fail("unknown event " + e.action);
      if (e.action == "trace_restart" || e.action == "trace_pause") {
        long long ctrl, window, frames, after, window2, frames2;
        double every;
        if (!get_int("ctrl", 6, ctrl) || (e.action == "trace_restart" && ctrl != 6 && ctrl != 3) ||
            !get_int("window", 400, window) || window < 1 || window > 4096 || !get_int("frames", 40, frames) ||
            frames < 1 || !get_int("after", 40, after) || after < 1 || !get_int("window2", 150, window2) ||
            window2 < 1 || window2 > 4096 || !get_int("frames2", 20, frames2) || frames2 < 1 ||
            (args.count("every") && !parse_time_us(args["every"], every)))
          return fail("bad " + e.action);
        if (!args.count("flows")) return fail(e.action + " needs flows=");
      }
      if (e.action == "reset" && args.count("eof_held")) {
        long long held;
        std::string domain = args.count("domain") ? args["domain"] : "core";
        if ((domain != "rx0" && domain != "rx1") || !get_int("eof_held", 0, held) || held < 0 || held > 1)
          return fail("eof_held=1 is for a reset of domain rx0 or rx1");
      }
      if (e.action == "mdio_cut") {
        long long port, bit;
        static const std::vector<std::string> phases = {"preamble", "header", "turnaround", "data"};
        std::string op = args.count("op") ? args["op"] : "", phase = args.count("phase") ? args["phase"] : "";
        if (!get_int("port", 0, port) || port < 0 || port > 1 || !get_int("bit", -1, bit) || bit < 0 || bit > 63 ||
            (op != "write" && op != "read") || std::find(phases.begin(), phases.end(), phase) == phases.end())
          return fail("bad mdio_cut, which needs port=, op=write or read, bit= and phase=");
      }
      if (e.action == "mdio_write" || e.action == "mdio_expect") {
        long long port, phy, reg;
        if (!get_int("port", 0, port) || port < 0 || port > 1 || !get_int("phy", 1, phy) || phy < 0 || phy > 31 ||
            !get_int("reg", 0, reg) || reg < 0 || reg > 31 || !args.count("value"))
          return fail("bad MDIO access");
      }
      s.events.push_back(e);
    } else {
      return fail("unknown keyword " + keyword);
    }
  }
  return true;
}
