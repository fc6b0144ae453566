// Bit-exact model of admission, one call per event or sweep slot in RTL order
#pragma once

#include <array>
#include <bitset>
#include <cstdint>

namespace adm {

constexpr unsigned TCONTS = 512;
constexpr unsigned CONTEXTS = 2048;
constexpr unsigned PROFILES = 8;
constexpr unsigned COLORS = 3;
constexpr int CELLS = 3072;
constexpr uint16_t LFSR_SEED = 0xACE1;
constexpr uint16_t RESERVE_RESET = 64;
constexpr unsigned SWEEP_INTERVAL = 64;

enum Verdict : uint8_t {
  VERDICT_ADMIT = 0,
  VERDICT_DROP = 1,
  VERDICT_ABORT = 2,
  VERDICT_DISCARD = 3,
};

enum Reason : uint8_t {
  REASON_NONE = 0,
  REASON_WRED_RANDOM = 1,
  REASON_WRED_MAX = 2,
  REASON_TCONT_LIMIT = 3,
  REASON_RESERVE = 4,
  REASON_NO_BUFFER = 5,
  REASON_RESYNC = 6,
  REASON_CLOCK_LOSS = 7,
  REASON_AGEING = 8,
  REASON_REMAP = 9,
  REASON_RUNT = 10,
  REASON_OVERSIZE = 11,
  REASON_CORE_RESET = 12,
  REASON_TX_RESET = 13,
  REASON_ECC_BAD = 14,
};

enum Color : uint8_t { GREEN = 0, YELLOW = 1, RED = 2 };

// Fields are stored as written and masked to their register widths on use.
struct Config {
  std::array<uint16_t, TCONTS> limit{};
  std::array<uint8_t, TCONTS> profile{};
  std::array<uint8_t, PROFILES> weight{};
  std::array<std::array<uint16_t, COLORS>, PROFILES> min{};
  std::array<std::array<uint16_t, COLORS>, PROFILES> max{};
  std::array<std::array<uint32_t, COLORS>, PROFILES> slope{};
  std::array<uint8_t, TCONTS> express{};
  uint16_t reserve = RESERVE_RESET;
  uint16_t headroom = 0;

  // Register writes that admission owns. Returns false for any other address.
  bool write(uint16_t address, uint32_t data) {
    if (address == 0x0013) {
      reserve = data & 0xFFF;
      return true;
    }
    if (address == 0x0016) {
      headroom = data & 0xFFF;
      return true;
    }
    if (address >= 0x1800 && address <= 0x19FF) {
      unsigned t = address - 0x1800;
      limit[t] = data & 0xFFF;
      profile[t] = (data >> 12) & 0x7;
      express[t] = (data >> 28) & 0x1;
      return true;
    }
    if (address >= 0x1A00 && address <= 0x1A3F) {
      unsigned p = (address - 0x1A00) / 8;
      unsigned i = (address - 0x1A00) % 8;
      if (i < 3) {
        min[p][i] = data & 0xFFF;
        max[p][i] = (data >> 16) & 0xFFF;
      } else if (i == 3) {
        weight[p] = data & 0xF;
      } else if (i < 7) {
        slope[p][i - 4] = data & 0x3FFFF;
      }
      return true;
    }
    return false;
  }
};

struct Event {
  uint16_t ctx;
  uint16_t tcont;
  uint8_t color;
  bool first;
  uint8_t cells;
};

struct Decision {
  uint8_t verdict;
  uint8_t reason;
  uint8_t cells;
};

// packed record formats
inline Event unpack_event(uint64_t word) {
  Event e;
  e.ctx = (word >> 19) & 0x7FF;
  e.tcont = (word >> 10) & 0x1FF;
  e.color = (word >> 8) & 0x3;
  e.first = (word >> 7) & 0x1;
  e.cells = word & 0x7F;
  return e;
}

inline uint64_t pack_event(const Event& e) {
  return (uint64_t(e.ctx & 0x7FF) << 19) | (uint64_t(e.tcont & 0x1FF) << 10) |
         (uint64_t(e.color & 0x3) << 8) | (uint64_t(e.first ? 1 : 0) << 7) | (e.cells & 0x7F);
}

inline uint16_t pack_decision(const Decision& d, unsigned port) {
  return uint16_t(((port & 0x7) << 13) | ((d.verdict & 0x3) << 11) | ((d.reason & 0xF) << 7) |
                  (d.cells & 0x7F));
}

inline Decision unpack_decision(uint16_t word) {
  return Decision{uint8_t((word >> 11) & 0x3), uint8_t((word >> 7) & 0xF), uint8_t(word & 0x7F)};
}

inline uint16_t lfsr_step(uint16_t s) {
  unsigned feedback = ((s >> 15) ^ (s >> 13) ^ (s >> 12) ^ (s >> 10)) & 1;
  return uint16_t((s << 1) | feedback);
}

// avg + ((q << 12) - avg) >>> weight. The difference is kept as a 25-bit signed
// value like the RTL's, which is exact while q stays below 4,096 cells.
inline uint32_t average_step(uint32_t avg, uint16_t q, unsigned weight) {
  uint32_t raw = ((uint32_t(q) << 12) - avg) & 0x1FFFFFF;
  int32_t diff = (raw & 0x1000000) ? int32_t(raw) - 0x2000000 : int32_t(raw);

  // floor, also for negative differences
  int32_t step;
  if (diff >= 0)
    step = diff >> weight;
  else
    step = -int32_t((uint32_t(-diff) + (1u << weight) - 1) >> weight);

  return uint32_t(int32_t(avg) + step) & 0xFFFFFF;
}

// Sweep schedule. Adm cycles count from 0 at the first cycle after the
// initialization sweep. Cycle 64k + 63 is the sweep slot of T-CONT k mod 512,
// and no event is taken in it.
inline bool sweep_slot(uint64_t cycle) { return cycle % SWEEP_INTERVAL == SWEEP_INTERVAL - 1; }

inline uint16_t sweep_tcont(uint64_t cycle) { return uint16_t(cycle / SWEEP_INTERVAL % TCONTS); }

inline uint64_t wred_threshold(uint16_t min_cells, uint32_t slope, uint16_t u) {
  return (uint64_t(min_cells & 0xFFF) << 12) + ((uint64_t(u) * (slope & 0x3FFFF)) >> 4);
}

class Model {
 public:
  Model() { reset(); }

  // Datapath reset. The configuration lives in register RAMs and is kept.
  void reset() {
    alloc_.fill(0);
    avg_.fill(0);
    drop_.reset();
    total_alloc_ = 0;
    lfsr_ = LFSR_SEED;
  }

  Config& config() { return config_; }
  const Config& config() const { return config_; }

  // freed_seen is freed[tcont] and total_freed_seen is total_freed as the
  // mirror held them when the RTL read them for this event.
  Decision event(const Event& e, uint16_t freed_seen, uint16_t total_freed_seen) {
    unsigned ctx = e.ctx & 0x7FF;
    unsigned t = e.tcont & 0x1FF;
    unsigned n = e.cells & 0x7F;
    unsigned color = (e.color & 0x3) == 3 ? RED : (e.color & 0x3);
    bool express = config_.express[t] & 0x1;

    uint16_t q = uint16_t(alloc_[t] - freed_seen);
    int free_cells = CELLS - int(uint16_t(total_alloc_ - total_freed_seen));

    if (!e.first) {
      if (drop_[ctx]) return Decision{VERDICT_DISCARD, REASON_NONE, 0};
      if (!express) free_cells -= int(config_.headroom & 0xFFF);
      if (free_cells >= int(n)) {
        grant(t, n);
        return Decision{VERDICT_ADMIT, REASON_NONE, uint8_t(n)};
      }
      drop_[ctx] = true;
      return Decision{VERDICT_ABORT, REASON_NO_BUFFER, 0};
    }

    for (int i = 0; i < 16; i++) lfsr_ = lfsr_step(lfsr_);
    uint16_t u = lfsr_;

    unsigned p = config_.profile[t] & 0x7;
    unsigned limit = config_.limit[t] & 0xFFF;
    unsigned reserve = express ? 0 : config_.reserve & 0xFFF;
    uint32_t max_level = uint32_t(config_.max[p][color] & 0xFFF) << 12;
    uint64_t threshold = wred_threshold(config_.min[p][color], config_.slope[p][color], u);

    Decision d{VERDICT_DROP, REASON_NONE, 0};
    if (unsigned(q) + n > limit)
      d.reason = REASON_TCONT_LIMIT;
    else if (free_cells < int(reserve + n))
      d.reason = REASON_RESERVE;
    else if (avg_[t] >= max_level)
      d.reason = REASON_WRED_MAX;
    else if (avg_[t] > threshold)
      d.reason = REASON_WRED_RANDOM;
    else
      d = Decision{VERDICT_ADMIT, REASON_NONE, uint8_t(n)};

    if (d.verdict == VERDICT_ADMIT) grant(t, n);
    drop_[ctx] = d.verdict != VERDICT_ADMIT;
    avg_[t] = average_step(avg_[t], q, config_.weight[p] & 0xF);
    return d;
  }

  void sweep(uint16_t tcont, uint16_t freed_seen) {
    unsigned t = tcont & 0x1FF;
    uint16_t q = uint16_t(alloc_[t] - freed_seen);
    avg_[t] = average_step(avg_[t], q, config_.weight[config_.profile[t] & 0x7] & 0xF);
  }

  uint16_t alloc(unsigned t) const { return alloc_[t & 0x1FF]; }
  uint32_t avg(unsigned t) const { return avg_[t & 0x1FF]; }
  uint16_t total_alloc() const { return total_alloc_; }
  uint16_t lfsr() const { return lfsr_; }
  bool drop_bit(unsigned ctx) const { return drop_[ctx & 0x7FF]; }

 private:
  void grant(unsigned t, unsigned n) {
    alloc_[t] = uint16_t(alloc_[t] + n);
    total_alloc_ = uint16_t(total_alloc_ + n);
  }

  Config config_;
  std::array<uint16_t, TCONTS> alloc_;
  std::array<uint32_t, TCONTS> avg_;
  std::bitset<CONTEXTS> drop_;
  uint16_t total_alloc_ = 0;
  uint16_t lfsr_ = LFSR_SEED;
};

}  // namespace adm
