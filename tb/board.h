// ============================================================================
// board.h
// Simulated board options and socket service
// ============================================================================
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <utility>
#include <vector>

#include "rgmii_phy.h"
#include "tb_common.h"

struct BoardOptions {
  int port = 7601;
  std::string egress_dir = ".";
  std::string rx_file[2];
  int rx_tap_step_ps = 25;           // DELAYF step, +delay_step_ps of the run
  std::string rx_corner = "nominal";
  simtime_t time_limit = NEVER;      // simulated
  double wall_limit = 0;             // seconds, 0 for none
  uint64_t poll_steps = 4096;
};

// Returns false with `message` on an unknown option or a bad value
bool parse_board_options(int argc, char** argv, BoardOptions& options, std::string& message);

// Receive-eye corner of the PHY model by its name (late, nominal, early)
bool rx_corner_of(const std::string& name, RgmiiPhy::RxCorner& corner);

// ----------------------------------------------------------------------------
// Sockets
// ----------------------------------------------------------------------------
// One data client and one control client at a time, every call non-blocking.
class BoardSockets {
 public:
  ~BoardSockets();
  bool listen(int data_port, std::string& message);

  // One non-blocking pass: accepts, reads and writes what is ready
  void service();

  bool data_connected() const { return data_fd_ >= 0; }
  std::vector<uint8_t> take_from_client();
  void to_client(uint8_t byte) { if (data_fd_ >= 0) outgoing_.push_back(byte); else dropped_to_client++; }
  size_t outgoing() const { return outgoing_.size(); }

  // Complete lines from the control client, and answers to it
  bool next_command(std::string& line);
  void answer(const std::string& line);

  uint64_t sessions = 0, closes = 0, dropped_to_client = 0, refused = 0;

 private:
  void close_data();
  void close_control();
  static int listen_on(int port, std::string& message);

  int data_listen_ = -1, control_listen_ = -1;
  int data_fd_ = -1, control_fd_ = -1;
  std::vector<uint8_t> incoming_;
  std::deque<uint8_t> outgoing_;
  std::string control_in_, control_out_;
  // Each command keeps the number of the client that sent it, so that the
  // answer to a command of a closed client never reaches the next one.
  std::deque<std::pair<uint64_t, std::string>> commands_;
  uint64_t control_client_ = 0, answering_ = 0;
};
