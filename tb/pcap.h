// ============================================================================
// pcap.h
// Classic pcap capture files, read and written
// ============================================================================
#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "frame.h"
#include "tb_common.h"

// ----------------------------------------------------------------------------
// File header fields
// ----------------------------------------------------------------------------
// The link-type word carries the FCS length in bits [31:28], counted in 16-bit
// words, and bit 26 that says the length is given, as libpcap writes them.
// With bit 26 clear a file is read as frames without FCS.
constexpr uint32_t PCAP_MAGIC_US = 0xA1B2C3D4u;
constexpr uint32_t PCAP_MAGIC_NS = 0xA1B23C4Du;
constexpr uint32_t LINKTYPE_ETHERNET = 1;
constexpr uint32_t LINKTYPE_FCS_PRESENT = 1u << 26;
constexpr int LINKTYPE_FCS_SHIFT = 28;
constexpr uint32_t LINKTYPE_ETHERNET_FCS = LINKTYPE_ETHERNET | LINKTYPE_FCS_PRESENT | 2u << LINKTYPE_FCS_SHIFT;

struct PcapRecord {
  simtime_t time = 0;     // from the start of the epoch, in ps
  Bytes data;             // bytes as captured
  uint32_t wire_length = 0;
};

struct PcapFile {
  bool nanosecond = true;
  uint32_t link_type = LINKTYPE_ETHERNET;
  int fcs_bytes = 0;      // 0 when the file gives no FCS length
  std::vector<PcapRecord> records;
};

// Fails with `message` on a short or foreign file, another link type, a
// truncated record or a record cut by the snapshot length.
bool read_pcap(const std::string& path, PcapFile& file, std::string& message);

// ----------------------------------------------------------------------------
// Frames for the PHY
// ----------------------------------------------------------------------------
// A frame without FCS shorter than 60 bytes is padded with zeros to 60 bytes
// before the PHY appends the FCS. A frame with FCS is split into its bytes and
// its FCS, and bad_fcs tells whether the FCS it carries is wrong.
struct ReplayFrame {
  simtime_t offset = 0;   // from the first record of the file
  Bytes data;             // without FCS
  bool bad_fcs = false;
  bool padded = false;
};

bool replay_frames(const PcapFile& file, std::vector<ReplayFrame>& frames, std::string& message);

// ----------------------------------------------------------------------------
// Writer
// ----------------------------------------------------------------------------
class PcapWriter {
 public:
  PcapWriter() = default;
  ~PcapWriter() { close(); }
  PcapWriter(const PcapWriter&) = delete;
  PcapWriter& operator=(const PcapWriter&) = delete;

  // nanosecond magic, Ethernet with the FCS kept on every frame
  bool open(const std::string& path, std::string& message);
  void write(simtime_t time, const Bytes& frame_with_fcs);
  void close();
  uint64_t frames() const { return frames_; }

 private:
  FILE* file_ = nullptr;
  uint64_t frames_ = 0;
};
