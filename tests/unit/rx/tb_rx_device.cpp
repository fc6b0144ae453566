// Lane-level GEM streams into rx_device, every record checked at the FIFO outputs
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>
#include "Vrx_device.h"
#include "verilated.h"
#include "gem.h"

static const int PORTS = 4;
static long failures = 0;

#define CHECK(cond, ...)                               \
  do {                                                 \
    if (!(cond)) {                                     \
      if (failures < 20) std::printf("FAIL " __VA_ARGS__); \
      ++failures;                                      \
    }                                                  \
  } while (0)

struct Fragment {
  uint32_t pli, port_id, pti;
  int errors;
  int frames_before;   // idle and empty frames just before this one
  std::vector<uint8_t> payload;
};

// test schedule in rx cycles
struct Schedule {
  long search_end;      // short traffic only while the ports search
  long search_length;
  long reset_at;        // device reset sequence in mid-traffic
  long end;
};

// payload word as popped, with what the header FIFO showed at that moment
struct Word {
  uint64_t value;
  long headers_popped;
  bool resync_at_head;
};

// one port: frame generator, lanes, and the record checker
struct Port {
  int index;
  std::mt19937_64 rng;
  std::deque<uint8_t> lane[2];
  std::vector<Fragment> sent;
  long quiet = 0;            // fragments since the last three-bit error

  // checker state
  std::deque<uint64_t> headers;
  std::deque<Word> words;
  long headers_popped = 0, headers_checked = 0;
  size_t next = 0;           // index in sent of the next fragment expected
  bool skip_allowed = true;  // after start, reset or a resync record
  bool expect_resync = false;
  bool truncated_before = false;
  long received = 0, resyncs = 0, triple_resyncs = 0, truncated = 0, skipped = 0;
  long corrected[3] = {0, 0, 0};
  long short_fragments = 0, longest = 0;

  // After a three-bit error on fragment i, with fragments i+1 and i+2 clean
  // and back to back, HUNT finds i+1 and the header of i+2 completes PRESYNC,
  // so i+2 is the first fragment forwarded unless HUNT hit a false header.
  size_t triple_index = 0;
  bool triple_open = false;
  long presync_cases = 0, presync_forwarded = 0;

  uint32_t random(uint32_t low, uint32_t high) {
    return low + uint32_t(rng() % (high - low + 1));
  }

  void push_byte(uint8_t b) {
    for (int k = 7; k >= 4; --k) lane[0].push_back(b >> k & 1);
    for (int k = 3; k >= 0; --k) lane[1].push_back(b >> k & 1);
  }

  void push_header(uint64_t header, int errors) {
    uint64_t flips = 0;
    while (__builtin_popcountll(flips) < errors) flips |= 1ull << random(0, 39);
    uint64_t wire = (header ^ flips) ^ gem::HEADER_XOR;
    for (int k = 4; k >= 0; --k) push_byte(uint8_t(wire >> (8 * k)));
  }

  // Lane 0 starts after a junk bits and lane 1 after b, with the nibble
  // skew floor(b/4) - floor(a/4) kept within one nibble.
  // A fixed alignment class c uses the receiver's candidate order, bit
  // offsets in c[1:0] and c[3:2] and the nibble skew code in c[5:4].
  void start(int alignment) {
    uint32_t a = random(0, 7), b;
    do b = random(0, 11); while (std::abs(int(b / 4) - int(a / 4)) > 1);
    if (alignment >= 0) {
      int skew = alignment >> 4 == 1 ? 1 : alignment >> 4 == 2 ? -1 : 0;
      a = (alignment & 3) + (skew < 0 ? 4 : 0);
      b = (alignment >> 2 & 3) + (skew > 0 ? 4 : 0);
    }
    for (uint32_t k = 0; k < a; ++k) lane[0].push_back(rng() & 1);
    for (uint32_t k = 0; k < b; ++k) lane[1].push_back(rng() & 1);
    std::printf("port %d: lane 0 offset %u bits, lane 1 offset %u bits\n", index, a, b);
  }

  void generate(long cycle, const Schedule& schedule) {
    bool searching = cycle < schedule.search_end ||
                     (cycle > schedule.reset_at && cycle < schedule.reset_at + schedule.search_length);

    // idle frames and empty frames in the gaps
    Fragment f;
    int idles = rng() % 4 == 0 ? random(1, 3) : 0;
    for (int k = 0; k < idles; ++k) {
      int errors = (!searching && rng() % 30 == 0) ? random(1, 2) : 0;
      push_header(gem::encode(0, 0, 0), errors);
    }
    f.frames_before = idles;
    if (rng() % 50 == 0) {
      push_header(gem::encode(0, random(1, 4095), random(0, 7)), 0);
      ++f.frames_before;
    }

    uint32_t pick = random(0, 999);
    if (searching)        f.pli = random(10, 100);
    else if (pick < 30)   f.pli = random(1, 9);
    else if (pick < 620)  f.pli = random(10, 120);
    else if (pick < 880)  f.pli = random(121, 1500);
    else if (pick < 990)  f.pli = random(1501, 4094);
    else                  f.pli = 4095;
    f.port_id = random(0, 4095);
    f.pti = random(0, 1);
    f.errors = 0;
    if (!searching) {
      uint32_t e = random(0, 999);
      if (e < 50) f.errors = 1;
      else if (e < 100) f.errors = 2;
      else if (e < 115 && quiet >= 12) f.errors = 3;
    }
    quiet = f.errors == 3 ? 0 : quiet + 1;
    for (uint32_t k = 0; k < f.pli; ++k) f.payload.push_back(uint8_t(rng()));

    push_header(gem::encode(f.pli, f.port_id, f.pti), f.errors);
    for (uint8_t b : f.payload) push_byte(b);
    sent.push_back(std::move(f));
  }

  uint32_t take(int l) {
    uint32_t word = 0;
    for (int k = 0; k < 4; ++k) {
      word = word << 1 | lane[l].front();
      lane[l].pop_front();
    }
    return word;
  }

  void forget() {
    headers.clear();
    headers_checked = headers_popped;
    words.clear();
    skip_allowed = true;
    expect_resync = false;
    truncated_before = false;
  }

  bool header_matches(uint64_t rec, const Fragment& f) {
    return (rec >> 35 & 1) == 0 && (rec >> 32 & 7) <= 4 &&
           (rec >> 20 & 0xfff) == f.port_id && (rec >> 12 & 1) == (f.pti & 1) && (rec & 0xfff) == f.pli;
  }

  // 0 payload matches, 1 cut and padded with zero words, 2 wrong.
  // Padding starts at the first word that is zero where payload was due, and
  // every padding word and no other must carry the cut flag. A pad word that
  // happens to equal the payload is told apart by its flag alone.
  int payload_check(const Fragment& f) {
    size_t count = (f.pli + 3) / 4;
    bool padding = false;
    for (size_t w = 0; w < count; ++w) {
      uint64_t word = words[w].value;
      bool last = w + 1 == count;
      bool cut = word >> 32 & 1;
      uint32_t valid = last ? (f.pli - 1) % 4 + 1 : 4;
      if ((word >> 35 & 1) != last || (word >> 33 & 3) != valid - 1) return 2;
      uint32_t expected = 0;
      for (uint32_t k = 0; k < valid; ++k) expected |= uint32_t(f.payload[4 * w + k]) << (24 - 8 * k);
      uint32_t data = uint32_t(word);
      if (!padding && (cut || data != expected)) {
        if (data != 0) return 2;
        padding = true;
      }
      if (padding && (data != 0 || !cut)) return 2;
    }
    return padding ? 1 : 0;
  }

  void check() {
    while (!headers.empty()) {
      uint64_t rec = headers.front();
      uint32_t kind = rec >> 35 & 1;
      if (kind == 1) {
        CHECK(rec == (1ull << 35), "port %d: resync record %09llx\n", index, (unsigned long long)rec);
        if (expect_resync) {
          ++triple_resyncs;
          triple_index = next;
          triple_open = true;
        } else {
          triple_open = false;
        }
        ++resyncs;
        skip_allowed = true;
        expect_resync = false;
        truncated_before = false;
        headers.pop_front();
        ++headers_checked;
        continue;
      }
      CHECK(kind == 0, "port %d: record kind %u\n", index, kind);
      CHECK(!expect_resync, "port %d: fragment after a three-bit header error without resync\n", index);
      CHECK(!truncated_before, "port %d: fragment after a cut fragment without resync\n", index);
      uint32_t pli = rec & 0xfff;
      if (pli == 0) {
        CHECK(false, "port %d: record with zero length\n", index);
        headers.pop_front();
        ++headers_checked;
        continue;
      }
      if (words.size() < (pli + 3) / 4) return;

      // the next fragment sent, or a later one after a resync
      size_t limit = skip_allowed ? sent.size() : std::min(sent.size(), next + 1);
      size_t found = sent.size();
      int outcome = 2;
      for (size_t j = next; j < limit; ++j) {
        if (!header_matches(rec, sent[j])) continue;
        outcome = payload_check(sent[j]);
        if (outcome != 2) { found = j; break; }
      }
      if (found == sent.size() && getenv("RX_DEBUG"))
        for (size_t j = 0; j < sent.size(); ++j)
          if (header_matches(rec, sent[j]))
            std::printf("debug: port %d record matches sent %zu, payload %d, first word %09llx\n", index, j,
                        payload_check(sent[j]), (unsigned long long)words[0].value);
      CHECK(found < sent.size(), "port %d: record %09llx matches no fragment expected (next %zu, skip %d)\n",
            index, (unsigned long long)rec, next, skip_allowed);
      if (found < sent.size()) {
        const Fragment& f = sent[found];
        skipped += found - next;
        if (triple_open && triple_index + 2 < sent.size()) {
          const Fragment& a = sent[triple_index + 1];
          const Fragment& b = sent[triple_index + 2];
          if (!a.errors && !b.errors && !a.frames_before && !b.frames_before) {
            ++presync_cases;
            presync_forwarded += found == triple_index + 2;
          }
        }
        triple_open = false;
        next = found + 1;
        ++received;
        ++corrected[f.errors];
        short_fragments += f.pli < 10;
        if (long(f.pli) > longest) longest = f.pli;
        if (outcome == 1) {
          // the resync record right after this one must have been visible
          const Word& last = words[(f.pli + 3) / 4 - 1];
          long resync_index = headers_checked + 1;
          bool visible = last.headers_popped > resync_index ||
                         (last.headers_popped == resync_index && last.resync_at_head);
          CHECK(visible, "port %d: last word of a cut fragment popped before its resync record showed\n",
                index);
          ++truncated;
          truncated_before = true;
        }
        if (next < sent.size() && sent[next].errors == 3) expect_resync = true;
      }
      skip_allowed = false;
      headers.pop_front();
      ++headers_checked;
      words.erase(words.begin(), words.begin() + (pli + 3) / 4);
    }
  }
};

static uint64_t field36(const VlWide<5>& bus, int p) {
  uint64_t value = 0;
  for (int k = 0; k < 36; ++k) {
    int bit = 36 * p + k;
    value |= uint64_t(bus[bit / 32] >> (bit % 32) & 1) << k;
  }
  return value;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  long length = 1200000;
  int sweep = -1;   // ports 0 to 3 take alignment classes 4 * sweep + p
  for (int k = 1; k < argc; ++k) {
    if (!std::strncmp(argv[k], "+seed=", 6)) seed = std::strtoull(argv[k] + 6, nullptr, 0);
    if (!std::strncmp(argv[k], "+cycles=", 8)) length = std::strtol(argv[k] + 8, nullptr, 0);
    if (!std::strncmp(argv[k], "+sweep=", 7)) sweep = std::atoi(argv[k] + 7);
  }
  std::printf("seed %llu, %ld rx cycles\n", (unsigned long long)seed, length);

  Schedule schedule{75000, 75000, sweep < 0 ? length / 2 : length + 1, length};
  const uint16_t dwell_search = 1500, dwell_run = 16384;

  auto* dut = new Vrx_device;
  Port ports[PORTS];
  for (int p = 0; p < PORTS; ++p) {
    ports[p].index = p;
    ports[p].rng.seed(seed * 1000 + p);
    ports[p].start(sweep < 0 ? -1 : 4 * sweep + p);
  }
  std::mt19937_64 core_rng(seed * 7 + 3);

  // clocks in ps, rx 125 MHz, core 100 MHz
  const long rx_half = 4000, core_half = 5000;
  long now = 0, rx_next = rx_half, core_next = core_half + 1234;
  long rx_cycle = 0, core_cycle = 0;
  bool rx_level = false, core_level = false;
  bool resetting = false;

  dut->rx_rst_n = 0;
  dut->fifo_wr_rst_n = 0;
  dut->fifo_rd_rst_n = 0;
  dut->align_dwell = dwell_search;
  dut->rx_clk = 0;
  dut->core_clk = 0;
  dut->eval();

  // the core pops at a steady rate, with slow and stopped spells per port
  auto pop_chance = [&](int p) -> uint32_t {
    long phase = (rx_cycle + 37000 * p) % 250000;
    if (rx_cycle < schedule.search_end) return 90;
    if (rx_cycle > schedule.reset_at && rx_cycle < schedule.reset_at + schedule.search_length) return 90;
    if (phase < 30000) return 0;      // stopped, FIFOs overflow
    if (phase < 60000) return 33;     // close to the line rate
    return 85;
  };

  long last_sync_change[PORTS] = {0, 0, 0, 0};
  long out_of_sync[PORTS] = {0, 0, 0, 0};
  long received_at_reset[PORTS] = {0, 0, 0, 0};
  long longest_out[PORTS] = {0, 0, 0, 0};
  uint8_t last_sync = 0;

  while (rx_cycle < schedule.end) {
    bool rx_edge = rx_next <= core_next;
    now = rx_edge ? rx_next : core_next;

    if (rx_edge) {
      rx_level = !rx_level;
      dut->rx_clk = rx_level;
      dut->eval();
      rx_next += rx_half;
      if (rx_level) continue;

      // falling edge: new lane words and reset controls
      ++rx_cycle;
      uint32_t lanes = 0;
      for (int p = 0; p < PORTS; ++p) {
        while (ports[p].lane[0].size() < 64 || ports[p].lane[1].size() < 64)
          ports[p].generate(rx_cycle, schedule);
        lanes |= ports[p].take(0) << (8 * p);
        lanes |= ports[p].take(1) << (8 * p + 4);
      }
      dut->lane_bits = lanes;

      if (rx_cycle == 20) { dut->fifo_wr_rst_n = 1; }
      if (rx_cycle == 30) { dut->fifo_rd_rst_n = 1; }
      if (rx_cycle == 40) { dut->rx_rst_n = 1; }
      if (rx_cycle == schedule.search_end || rx_cycle == schedule.reset_at + schedule.search_length)
        dut->align_dwell = dwell_run;
      if (rx_cycle == schedule.reset_at) dut->align_dwell = dwell_search;

      // device reset in mid-traffic, in the order of the receive monitor
      long r = rx_cycle - schedule.reset_at;
      if (r == 0) {
        dut->rx_rst_n = 0;
        resetting = true;
        for (int p = 0; p < PORTS; ++p) received_at_reset[p] = ports[p].received;
      }
      if (r == 30) {
        for (auto& port : ports) port.check();
        dut->fifo_rd_rst_n = 0;
        for (auto& port : ports) port.forget();
      }
      if (r == 40) dut->fifo_wr_rst_n = 0;
      if (r == 200) dut->fifo_wr_rst_n = 1;
      if (r == 220) dut->fifo_rd_rst_n = 1;
      if (r == 240) { dut->rx_rst_n = 1; resetting = false; }

      uint8_t sync = dut->port_sync;
      bool settled = rx_cycle > schedule.search_end &&
                     (rx_cycle < schedule.reset_at || rx_cycle > schedule.reset_at + schedule.search_length);
      for (int p = 0; p < PORTS; ++p) {
        if ((sync ^ last_sync) >> p & 1) last_sync_change[p] = rx_cycle;
        if (settled && !(sync >> p & 1)) {
          ++out_of_sync[p];
          longest_out[p] = std::max(longest_out[p], rx_cycle - last_sync_change[p]);
        }
      }
      last_sync = sync;
      dut->eval();
    } else {
      core_level = !core_level;
      dut->core_clk = core_level;
      dut->eval();
      core_next += core_half;
      if (!core_level) continue;

      // after the rising edge: take what the pops of this edge removed
      ++core_cycle;
      dut->time_gray = (core_cycle ^ (core_cycle >> 1)) & 0x7F;
      uint8_t hdr_pop = 0, pay_pop = 0;
      for (int p = 0; p < PORTS; ++p) {
        uint32_t chance = pop_chance(p);
        bool head_valid = dut->hdr_valid >> p & 1;
        uint64_t head = field36(dut->hdr_data, p);
        bool head_popped = head_valid && core_rng() % 100 < chance;
        if (head_popped) {
          hdr_pop |= 1 << p;
          ports[p].headers.push_back(head);
          ++ports[p].headers_popped;
        }
        if ((dut->pay_valid >> p & 1) && core_rng() % 100 < chance) {
          pay_pop |= 1 << p;
          bool resync_at_head = head_valid && !head_popped && (head >> 35 & 1) == 1;
          ports[p].words.push_back({field36(dut->pay_data, p), ports[p].headers_popped, resync_at_head});
        }
        ports[p].check();
      }
      if (!dut->fifo_rd_rst_n) hdr_pop = pay_pop = 0;
      dut->hdr_pop = hdr_pop;
      dut->pay_pop = pay_pop;
    }
  }
  (void)resetting;

  // summary and coverage
  long resyncs = 0, triples = 0, truncated = 0, short_fragments = 0, longest = 0;
  long presync_cases = 0, presync_forwarded = 0;
  const long settled_cycles = schedule.end - schedule.search_end -
                              (sweep < 0 ? schedule.search_length : 0);
  for (auto& port : ports) {
    long triple_sent = 0;
    for (auto& f : port.sent) triple_sent += f.errors == 3;
    std::printf("port %d: sent %zu, received %ld, skipped %ld, hec 0/1/2 %ld/%ld/%ld, short %ld, "
                "longest %ld, resync %ld (triple %ld of %ld sent), cut %ld, out of sync %ld cycles, longest %ld\n",
                port.index, port.sent.size(), port.received, port.skipped, port.corrected[0],
                port.corrected[1], port.corrected[2], port.short_fragments, port.longest,
                port.resyncs, port.triple_resyncs, triple_sent, port.truncated,
                out_of_sync[port.index], longest_out[port.index]);
    CHECK(out_of_sync[port.index] * 4 < settled_cycles, "port %d out of SYNC too long\n", port.index);
    CHECK(port.received > received_at_reset[port.index], "port %d received nothing after the reset\n", port.index);
    CHECK(sweep >= 0 || (port.corrected[1] > 0 && port.corrected[2] > 0),
          "port %d: no corrected header seen\n", port.index);
    resyncs += port.resyncs;
    triples += port.triple_resyncs;
    truncated += port.truncated;
    short_fragments += port.short_fragments;
    presync_cases += port.presync_cases;
    presync_forwarded += port.presync_forwarded;
    longest = std::max(longest, port.longest);
  }
  if (sweep < 0) {
    CHECK(short_fragments > 0 && longest == 4095, "fragment lengths not covered\n");
    CHECK(triples >= 8, "only %ld resyncs from three-bit errors\n", triples);
    CHECK(resyncs > triples, "no resync from a FIFO overflow\n");
    CHECK(truncated > 0, "no fragment cut by a payload overflow\n");
    CHECK(presync_cases >= 5 && presync_forwarded * 4 >= presync_cases * 3,
          "header completing PRESYNC forwarded in %ld of %ld cases\n", presync_forwarded, presync_cases);
  }

  std::printf("PRESYNC header forwarded in %ld of %ld cases\n", presync_forwarded, presync_cases);
  std::printf("%s: %ld failures\n", failures ? "FAILED" : "PASSED", failures);
  delete dut;
  return failures ? 1 : 0;
}
