// ============================================================================
// pcap.cpp
// Classic pcap capture files, read and written
// ============================================================================
#include "pcap.h"

#include <fstream>
#include <iterator>

static uint32_t get32(const uint8_t* p, bool swapped) {
  if (swapped) return uint32_t(p[0]) << 24 | uint32_t(p[1]) << 16 | uint32_t(p[2]) << 8 | p[3];
  return uint32_t(p[3]) << 24 | uint32_t(p[2]) << 16 | uint32_t(p[1]) << 8 | p[0];
}

static void put32(uint8_t* p, uint32_t value) {
  for (int i = 0; i < 4; i++) p[i] = uint8_t(value >> (8 * i));
}

// ----------------------------------------------------------------------------
// Reader
// ----------------------------------------------------------------------------
bool read_pcap(const std::string& path, PcapFile& file, std::string& message) {
  std::ifstream in(path, std::ios::binary);
  if (!in) {
    message = path + ": cannot be opened";
    return false;
  }
  std::vector<uint8_t> bytes((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
  if (bytes.size() < 24) {
    message = path + ": shorter than a pcap file header";
    return false;
  }

  // magic and byte order
  uint32_t magic = get32(bytes.data(), false);
  bool swapped = false;
  if (magic == PCAP_MAGIC_NS || magic == PCAP_MAGIC_US) {
    swapped = false;
  } else if (get32(bytes.data(), true) == PCAP_MAGIC_NS || get32(bytes.data(), true) == PCAP_MAGIC_US) {
    swapped = true;
    magic = get32(bytes.data(), true);
  } else {
    message = strprintf("%s: magic 0x%08x is not a classic pcap file", path.c_str(), magic);
    return false;
  }
  file.nanosecond = magic == PCAP_MAGIC_NS;
  file.link_type = get32(bytes.data() + 20, swapped);
  if ((file.link_type & 0xFFFF) != LINKTYPE_ETHERNET) {
    message = strprintf("%s: link type %u, only Ethernet (1) is replayed", path.c_str(), file.link_type & 0xFFFF);
    return false;
  }
  file.fcs_bytes = 0;
  if (file.link_type & LINKTYPE_FCS_PRESENT) {
    file.fcs_bytes = int(file.link_type >> LINKTYPE_FCS_SHIFT) * 2;
    if (file.fcs_bytes != 4) {
      message = strprintf("%s: link-type word 0x%08x gives an FCS of %d bytes, Ethernet carries 4", path.c_str(),
                          file.link_type, file.fcs_bytes);
      return false;
    }
  }

  // records
  file.records.clear();
  size_t at = 24;
  while (at < bytes.size()) {
    if (bytes.size() - at < 16) {
      message = strprintf("%s: record %zu has a truncated header", path.c_str(), file.records.size());
      return false;
    }
    const uint8_t* header = bytes.data() + at;
    uint64_t seconds = get32(header, swapped);
    uint64_t fraction = get32(header + 4, swapped);
    uint32_t captured = get32(header + 8, swapped);
    uint32_t wire = get32(header + 12, swapped);
    at += 16;
    if (bytes.size() - at < captured) {
      message = strprintf("%s: record %zu is truncated", path.c_str(), file.records.size());
      return false;
    }
    if (captured != wire) {
      message = strprintf("%s: record %zu holds %u of its %u bytes", path.c_str(), file.records.size(), captured, wire);
      return false;
    }
    PcapRecord record;
    record.time = seconds * 1000000000000ull + fraction * (file.nanosecond ? 1000ull : 1000000ull);
    record.data.assign(bytes.begin() + long(at), bytes.begin() + long(at + captured));
    record.wire_length = wire;
    file.records.push_back(std::move(record));
    at += captured;
  }
  return true;
}

// ----------------------------------------------------------------------------
// Frames for the PHY
// ----------------------------------------------------------------------------
bool replay_frames(const PcapFile& file, std::vector<ReplayFrame>& frames, std::string& message) {
  frames.clear();
  simtime_t first = file.records.empty() ? 0 : file.records.front().time;
  for (size_t i = 0; i < file.records.size(); i++) {
    const PcapRecord& record = file.records[i];
    ReplayFrame frame;
    // a record stamped before the first is sent at once
    frame.offset = record.time > first ? record.time - first : 0;
    if (file.fcs_bytes) {
      if (record.data.size() < 5) {
        message = strprintf("record %zu: %zu bytes cannot hold data and an FCS", i, record.data.size());
        return false;
      }
      frame.bad_fcs = !fcs_good(record.data);
      frame.data.assign(record.data.begin(), record.data.end() - 4);
    } else {
      if (record.data.empty()) {
        message = strprintf("record %zu is empty", i);
        return false;
      }
      frame.data = record.data;
      if (frame.data.size() < 60) {
        frame.data.resize(60, 0);
        frame.padded = true;
      }
    }
    frames.push_back(std::move(frame));
  }
  return true;
}

// ----------------------------------------------------------------------------
// Writer
// ----------------------------------------------------------------------------
bool PcapWriter::open(const std::string& path, std::string& message) {
  close();
  file_ = std::fopen(path.c_str(), "wb");
  if (!file_) {
    message = path + ": cannot be written";
    return false;
  }
  uint8_t header[24] = {0};
  put32(header, PCAP_MAGIC_NS);
  header[4] = 2;   // version 2.4
  header[6] = 4;
  put32(header + 16, 65535);
  put32(header + 20, LINKTYPE_ETHERNET_FCS);
  std::fwrite(header, 1, sizeof header, file_);
  std::fflush(file_);
  frames_ = 0;
  return true;
}

void PcapWriter::write(simtime_t time, const Bytes& frame) {
  if (!file_) return;
  uint8_t header[16];
  simtime_t ns = time / NS;
  put32(header, uint32_t(ns / 1000000000ull));
  put32(header + 4, uint32_t(ns % 1000000000ull));
  put32(header + 8, uint32_t(frame.size()));
  put32(header + 12, uint32_t(frame.size()));
  std::fwrite(header, 1, sizeof header, file_);
  std::fwrite(frame.data(), 1, frame.size(), file_);
  // flushed per frame, so that a host can read the file while the board runs
  std::fflush(file_);
  frames_++;
}

void PcapWriter::close() {
  if (file_) std::fclose(file_);
  file_ = nullptr;
}
