// Traffic generator, pin logs and reference model of the top-level testbench
#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "admission_model.h"

namespace {

constexpr int PORTS = 8;
constexpr int CELLS = 3072;
constexpr uint64_t GEM_XOR = 0xB6AB31E055ull;
constexpr uint32_t BCH_POLY = 0x1539;  // x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1

unsigned errors = 0;

// Every error is counted, the first 200 are printed.
void fail(const char* format, ...) {
  if (++errors > 200) {
    if (errors == 201) std::printf("ERROR further errors are counted only\n");
    return;
  }
  va_list args;
  va_start(args, format);
  std::printf("ERROR ");
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
}

struct Random {
  uint64_t state = 1;
  uint64_t next() {
    state += 0x9E3779B97F4A7C15ull;
    uint64_t z = state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  unsigned below(unsigned n) { return n ? unsigned(next() % n) : 0; }
} rng;

// GEM header, ITU-T G.984.3 GEM header HEC: BCH(39,12,2) check bits and one
// even parity bit over the whole header, then the fixed XOR pattern.
uint64_t gem_header(unsigned length, unsigned port_id, unsigned pti) {
  uint32_t data = ((length & 0xFFF) << 15) | ((port_id & 0xFFF) << 3) | (pti & 7);
  uint64_t remainder = uint64_t(data) << 12;
  for (int bit = 38; bit >= 12; bit--)
    if (remainder & (1ull << bit)) remainder ^= uint64_t(BCH_POLY) << (bit - 12);
  uint64_t word = (uint64_t(data) << 13) | ((remainder & 0xFFF) << 1);
  word |= __builtin_popcountll(word) & 1;
  return word ^ GEM_XOR;
}

// payload byte i of frame id, the id itself leads so frames never look alike
uint8_t frame_byte(unsigned id, unsigned i) {
  if (i < 4) return uint8_t(id >> (24 - 8 * i));
  uint32_t x = id * 2654435761u + i * 40503u;
  x ^= x >> 13;
  x *= 0x5bd1e995u;
  return uint8_t(x >> 24);
}

struct Frame {
  unsigned id, port, port_id, bytes;
  unsigned sent = 0;         // payload bytes handed out in fragments
  int64_t last_in_ps = -1;   // last byte of the end fragment at the pins
  int64_t first_in_ps = -1;  // first byte of the first fragment
  bool finished = false;     // end fragment generated
  bool commit_possible = false, drop_possible = false;
  int tcont = -1, color = 0;
  bool received = false;
  std::vector<unsigned> plan;  // fragment sizes set by the scenario, random after them
  size_t plan_pos = 0;
  int ecc = 0;                 // 1 single-bit error injected, 2 double-bit
  bool overrun = false;        // end fragment cut by a full payload FIFO
  bool cut_on_wire = false;    // cut by TRAIN at a tx reset
  bool cut_counted = false;    // and its TX_RESET drop is sure

  // statistics, sure on the one path the reference can see, maybe on some
  bool commit_sure = false, commit_maybe = false;
  unsigned commit_bytes_max = 0;
  bool drop_sure = false, drop_maybe = false;
  unsigned drop_mask_sure = 0, drop_mask_maybe = 0;
  unsigned egress_drop_mask = 0;
};

struct Fragment {
  unsigned frame, port, port_id, offset, length;
  bool end;
  int bad_bits;  // header bit errors injected
  int64_t start_ps = -1, stop_ps = -1;
  bool discard_sure = false, discard_maybe = false;
  bool unknown_sure = false, unknown_maybe = false;
};

std::vector<Frame> frames;
std::vector<Fragment> fragments;

struct PortGen {
  unsigned rate_permille = 700;
  unsigned frag_min = 5, frag_max = 64, interleave = 4;
  bool hold = false;
  std::deque<unsigned> pending;  // frames not started
  std::vector<unsigned> active;  // frames started, not finished
  std::vector<uint8_t> out;      // bytes of the unit being sent
  size_t out_pos = 0;
  int current = -1;              // fragment index of out, -1 for idle
  double tokens = 0;
  int inject_bits = 0;
  bool inject_first_only = false;
  unsigned inject_quiet = 12;
  bool inject_end_next = false, force_end = false;
  unsigned quiet_idles = 0;      // idle frames forced after an uncorrectable header
  int presync_flip = -1;         // idle frame after such a header that gets one bit error
  int idle_flip = -1;            // idle frames to go until that one
  unsigned burst_limit = 32;
  int64_t release_ps = -1;       // hold ends at the first unit from this time
  int64_t unit_start_ps = -1;    // first byte slot of the unit being sent
  bool in_turn = false;          // new frames first, then the started ones in the order they last sent
} gen[PORTS];

void start_unit(unsigned p) {
  PortGen& g = gen[p];
  g.out.clear();
  g.out_pos = 0;
  g.current = -1;

  // pick a frame to continue or start
  int choice = -1;
  bool can_send = !g.hold && g.tokens >= 0 && g.quiet_idles == 0;
  if (can_send) {
    std::vector<unsigned> busy_ids;
    for (unsigned f : g.active) busy_ids.push_back(frames[f].port_id);
    bool can_start = !g.pending.empty() && g.active.size() < g.interleave &&
                     std::find(busy_ids.begin(), busy_ids.end(), frames[g.pending.front()].port_id) ==
                         busy_ids.end();
    bool want_first = g.inject_bits && g.inject_first_only;
    if (g.in_turn) {
      if (can_start)
        choice = int(g.pending.front());
      else if (!g.active.empty())
        choice = int(g.active.front());
    } else if (g.force_end && !g.active.empty())
      choice = int(g.active[rng.below(g.active.size())]);
    else if (can_start && (g.active.empty() || want_first || rng.below(2)))
      choice = int(g.pending.front());
    else if (!g.active.empty())
      choice = int(g.active[rng.below(g.active.size())]);
    else if (can_start)
      choice = int(g.pending.front());
  }
  if (g.quiet_idles) g.quiet_idles--;

  if (choice < 0) {
    uint64_t idle = GEM_XOR;
    if (g.idle_flip == 0) idle ^= 1ull << rng.below(40);
    if (g.idle_flip >= 0) g.idle_flip--;
    for (int i = 4; i >= 0; i--) g.out.push_back(uint8_t(idle >> (8 * i)));
    return;
  }

  Frame& fr = frames[choice];
  if (fr.sent == 0) {
    g.pending.pop_front();
    g.active.push_back(fr.id);
  }
  unsigned remain = fr.bytes - fr.sent;
  unsigned size = g.frag_min + rng.below(g.frag_max - g.frag_min + 1);
  if (remain <= size + 4 || remain < 10 || (g.force_end && remain <= 4095)) size = remain;
  if (fr.plan_pos < fr.plan.size()) size = std::min(fr.plan[fr.plan_pos++], remain);
  bool end = size == remain;
  g.force_end = false;

  int bits = 0;
  if (g.inject_bits && (!g.inject_first_only || fr.sent == 0)) {
    bits = g.inject_bits;
    g.inject_bits = 0;
  }
  Fragment fg{fr.id, p, fr.port_id, fr.sent, size, end, bits};
  uint64_t header = gem_header(size, fr.port_id, end ? 1 : 0);
  if (fg.bad_bits) {
    std::set<int> flipped;
    while (int(flipped.size()) < fg.bad_bits) flipped.insert(int(rng.below(40)));
    for (int b : flipped) header ^= 1ull << b;
    if (fg.bad_bits >= 3) {
      g.quiet_idles = g.inject_quiet;
      g.force_end = g.inject_end_next;
      g.idle_flip = g.presync_flip;
      g.presync_flip = -1;
    }
  }
  for (int i = 4; i >= 0; i--) g.out.push_back(uint8_t(header >> (8 * i)));
  for (unsigned i = 0; i < size; i++) g.out.push_back(frame_byte(fr.id, fr.sent + i));
  fr.sent += size;
  if (end || g.in_turn) g.active.erase(std::find(g.active.begin(), g.active.end(), fr.id));
  if (end)
    fr.finished = true;
  else if (g.in_turn)
    g.active.push_back(fr.id);
  g.current = int(fragments.size());
  fragments.push_back(fg);
  g.tokens -= g.out.size();
}

// configuration as written over SPI, in time order
struct ConfigWrite {
  int64_t time_ps;
  uint16_t address;
  uint32_t data;
};
std::vector<ConfigWrite> config_log;

// Maximum frame length writes per T-CONT, at the last SCLK edge of the word.
// A fragment whose header ends more than MAX_W1_PS before that edge is checked
// against the old value, one whose header starts more than MAX_W2_PS after it
// against the new one, and one in between against either.
struct MaxWrite {
  int64_t edge_ps;
  unsigned value;
};
std::map<unsigned, std::vector<MaxWrite>> max_writes;
constexpr int64_t MAX_W1_PS = 261000;
constexpr int64_t MAX_W2_PS = -83000;
constexpr int64_t HEADER_PS = 40000;
constexpr unsigned DEVICE_MAX = 9216;

unsigned effective_max(unsigned value) {
  value &= 0x3FFF;
  if (value == 0 || value > DEVICE_MAX) return DEVICE_MAX;
  return value < 64 ? 64 : value;
}

// The classifier reads the table in the order of its port's header records,
// so once a fragment is known to have seen a write of its T-CONT, every later
// fragment of the port has seen it too. max_floor holds, per T-CONT, the
// number of its writes that an earlier fragment is known to have seen.
std::map<unsigned, size_t> max_floor;

// The numbers of writes of the T-CONT that a fragment starting at start_ps
// may have seen, fewest and most. Version k is the value after k writes.
std::pair<size_t, size_t> max_versions(unsigned tcont, int64_t start_ps) {
  size_t fewest = 0, most = 0;
  auto it = max_writes.find(tcont);
  if (it != max_writes.end())
    for (const MaxWrite& w : it->second) {
      if (start_ps + HEADER_PS < w.edge_ps - MAX_W1_PS) break;
      most++;
      if (start_ps > w.edge_ps + MAX_W2_PS) fewest = most;
    }
  auto floor = max_floor.find(tcont);
  if (floor != max_floor.end()) fewest = std::max(fewest, std::min(floor->second, most));
  return {fewest, most};
}

unsigned max_version_value(unsigned tcont, size_t version) {
  return version == 0 ? DEVICE_MAX : effective_max(max_writes[tcont][version - 1].value);
}

// A fragment that more than one version of its maximum may have met, with
// what each version did to its frame: bit 0 the frame went on or was
// committed, bit 1 an OVERSIZE abort, none when the admission events ruled
// the version out.
struct MaxProbe {
  size_t fragment;
  unsigned tcont;
  size_t fewest, most;
  std::vector<unsigned> outcome;
  int frame = -1;        // frame that the OVERSIZE abort drops
  bool commits = false;  // a version that passes commits the frame good
};
std::vector<MaxProbe> max_probes;

struct PortEvent {
  int64_t start_ps, window_from_ps, window_to_ps;
  unsigned port_mask;
  int kind;
};
std::vector<PortEvent> event_log;

// EV_OVERLOAD is a stretch of traffic outside the contract in which full
// receive FIFOs may resync a port any number of times.
enum EventKind { EV_RESYNC = 1, EV_DEVICE = 2, EV_CORE_RESET = 3, EV_OVERLOAD = 4 };

// Delineation is taken to be back in SYNC this long after the idle frames
// that follow an uncorrectable header.
constexpr int64_t RESYNC_ALLOWANCE_PS = 600000;

struct LinkEvent {
  unsigned link_mask;
  int64_t start_ps;
};
std::vector<LinkEvent> link_events;

struct PauseInterval {
  int link;
  int64_t on_ps, off_ps;
};
std::vector<PauseInterval> pauses;
constexpr int64_t PAUSE_GRACE_PS = 200000;

// TRAIN reaches the pins about 90 ns after the RESET_PULSE write that the
// scenario reports, and the report may trail the write by the SPI frame.
constexpr int64_t TX_CUT_WINDOW_PS = 2000000;

struct Congestion {
  unsigned tcont;
  int64_t from_ps, to_ps;
};
std::vector<Congestion> congestion;

// switch link receivers
struct LinkFrame {
  int link;
  int64_t header_ps, end_ps;
  unsigned src, port_id, length;
  bool bad;
  std::vector<uint8_t> data;
};
std::vector<LinkFrame> received;

// link and header time of each frame of the testbench that ended at the pins, by frame id
std::map<unsigned, std::pair<int, int64_t>> frame_out;

// A frame that TRAIN cut short on the wire, with the bytes before the cut.
// at_end is set when every data word arrived and only the END was replaced.
struct CutFrame {
  int link;
  int64_t header_ps, cut_ps;
  unsigned src, port_id, length;
  bool at_end;
  std::vector<uint8_t> data;
};
std::vector<CutFrame> cut_frames;

struct LinkParser {
  enum { UNTRAINED, TRAIN, IDLE, DATA, END } state = UNTRAINED;
  unsigned train_words = 0, words_left = 0;
  LinkFrame frame;
  unsigned trainings = 0;
  unsigned headers = 0;
  int64_t header_ps = -1, train_start_ps = -1;
} parser[2];

// admission observation
struct AdmEvent {
  uint64_t word;
  int64_t time_ps;
};
std::deque<AdmEvent> adm_pending;
struct FreedSnapshot {
  int64_t time_ps;
  uint16_t tcont, freed, total;
};
std::vector<FreedSnapshot> freed_log;
uint16_t freed_now[512] = {};
uint16_t total_freed_now = 0;
uint16_t alloc_seen[512] = {};
uint16_t total_alloc_seen = 0;
adm::Model adm_model;

// sweep slots in event order: the slot comes after that many events since reset
struct SweepSlot {
  uint16_t tcont, freed;
  uint64_t after;
};
std::deque<SweepSlot> sweep_slots;
uint64_t adm_decided_since_reset = 0;

void apply_sweeps(uint64_t events) {
  while (!sweep_slots.empty() && sweep_slots.front().after <= events) {
    adm_model.sweep(sweep_slots.front().tcont, sweep_slots.front().freed);
    sweep_slots.pop_front();
  }
}
bool adm_model_check = true;
unsigned adm_events = 0, adm_decisions = 0, adm_mismatches = 0;
unsigned verdict_count[4] = {};
std::map<std::pair<unsigned, unsigned>, unsigned> adm_drops_by_tcont;  // (T-CONT, reason), drops and aborts

int64_t now_ps = 0;

// First-byte bound with the link idle, counted at the pins. The MAC model
// takes a byte at the start of its 8 ns slot, so the last bit of a fragment
// ends one slot later. The switch receiver hands a word on at the sample of
// its fourth bit, 500 ps after a clock edge that sits half a bit into the
// bit, so the word's first bit started 7.5 ns earlier.
int64_t idle_bound_ps = 0;
int idle_expected = -1;  // frames that must meet their link idle, any number when negative
std::set<unsigned> idle_required;  // frames that the scenario needs checked by the idle-link bound
constexpr int64_t MAC_LAST_BIT_END_PS = 8000;
constexpr int64_t LINK_FIRST_BIT_PS = 7500;

// Every admission event per context with its decision, in event order. The
// reference walks them alongside the fragments of the context.
struct AdmRecord {
  int64_t time_ps;
  bool first;
  unsigned cells;
  int verdict = -1;  // -1 while undecided, and for good when a core reset lost it
  unsigned reason = 0;
};
std::map<unsigned, std::vector<AdmRecord>> adm_by_ctx;
std::deque<std::pair<unsigned, size_t>> adm_open;
bool adm_attached = false;

// statistics counters as read at the end, by low-word address
std::map<unsigned, uint64_t> counter_values;
bool counters_read = false;
bool counters_required = true;

// events taken by the statistics unit, as counter address and amount
struct StatTaken {
  int64_t time_ps;
  unsigned address;
  uint64_t amount;
};
std::vector<StatTaken> stat_taken;
std::vector<int64_t> stat_resets;
bool stats_attached = false;
unsigned stat_events = 0;

// Counter clears as the statistics unit saw them on its register port. The
// last clear of a counter lies somewhere in [from_ps, to_ps], which is one
// cycle for a write to its low word and the whole lap for a COUNTER_CLEAR
// sweep. A sweep without a read that saw it end stays open.
constexpr int64_t OPEN_PS = INT64_MAX;
struct StatClear {
  int64_t from_ps, to_ps;
  unsigned group;    // 1 context counters, 2 global counters, 0 one counter
  unsigned address;  // low word, for a single counter
  bool uncertain;    // a sweep abandoned at a core reset
};
std::vector<StatClear> stat_clears;

// counter low words read during the run, with the cycle of the request
struct StatRead {
  int64_t time_ps;
  unsigned address;
  uint64_t value;
};
std::vector<StatRead> stat_reads;
unsigned stat_clear_polls = 0;

bool counter_address(unsigned address) {
  return (address >= 0x4000 && address < 0x8000) || (address >= 0x100 && address < 0x180) ||
         (address >= 0x2000 && address < 0x2400);
}
unsigned counter_group(unsigned address) { return address >= 0x4000 ? 1 : 2; }
unsigned oversize_counter(unsigned tcont) { return 0x2000 + 2 * (tcont & 0x1FF); }

// stretches in which a port read out of SYNC, so its fragments were lost
struct LostStretch {
  unsigned port;
  int64_t from_ps, to_ps;
};
std::vector<LostStretch> lost_stretches;

// drops decided outside the fragment stream
struct ContextAbort {
  unsigned ctx, reason;
  int64_t time_ps;
};
std::vector<ContextAbort> context_aborts;

// A data word that reads TRAIN is taken as a cut unless the frame named by
// its first word carries TRAIN there. A frame of the testbench never does in
// its first word, and later ones only by chance.
bool train_is_data(const LinkFrame& lf) {
  size_t at = lf.data.size();
  if (at < 4) return false;
  unsigned id = (unsigned(lf.data[0]) << 24) | (unsigned(lf.data[1]) << 16) | (unsigned(lf.data[2]) << 8) |
                lf.data[3];
  if (id >= frames.size()) return false;
  for (size_t i = at; i < at + 4; i++) {
    uint8_t b = i < lf.length ? frame_byte(id, unsigned(i)) : 0;
    if (frames[id].ecc == 2 && (i == 7 || i == 15)) b ^= 0x03;
    if (b != 0xCC) return false;
  }
  return true;
}

void start_cut(LinkParser& lp, int link, int64_t time_ps, bool at_end) {
  cut_frames.push_back({link, lp.frame.header_ps, time_ps, lp.frame.src, lp.frame.port_id, lp.frame.length,
                        at_end, lp.frame.data});
  lp.state = LinkParser::TRAIN;
  lp.train_words = 1;
  lp.train_start_ps = time_ps;
}

}  // namespace

extern "C" {

void tb_init(int seed) {
  rng.state = uint64_t(seed) * 0x2545F4914F6CDD1Dull + 7;
  adm_model.reset();
}

void tb_port_setup(int port, int rate_permille, int frag_min, int frag_max, int interleave) {
  PortGen& g = gen[port];
  g.rate_permille = rate_permille;
  // Fragments under 5 bytes lie outside the traffic contract and are asked
  // for only where a scenario overloads the receivers on purpose.
  g.frag_min = std::max(1, frag_min);
  g.frag_max = std::max(int(g.frag_min), std::min(frag_max, 4095));
  g.interleave = std::max(1, interleave);
}

void tb_port_hold(int port, int hold) { gen[port].hold = hold != 0; }

// Fragments in a fixed order: every frame waiting starts while the
// interleave allows, and then the started frames send one fragment each in
// turn, in the order they started.
void tb_port_in_turn(int port, int on) { gen[port].in_turn = on != 0; }

// A held port starts its next frame with the first unit that begins at or
// after time_ps. Units begin every 5 bytes while the port sends idle frames.
void tb_port_release_at(int port, long long time_ps) { gen[port].release_ps = time_ps; }
long long tb_port_unit_start_ps(int port) { return gen[port].unit_start_ps; }
int tb_port_unit_bytes(int port) { return int(gen[port].out.size()); }

int tb_port_busy(int port) {
  const PortGen& g = gen[port];
  return int(g.pending.size() + g.active.size()) + (g.current >= 0 && g.out_pos < g.out.size() ? 1 : 0);
}

int tb_queue_frame(int port, int port_id, int bytes) {
  Frame fr;
  fr.id = frames.size();
  fr.port = port;
  fr.port_id = port_id & 0xFFF;
  fr.bytes = std::max(5, bytes);
  frames.push_back(fr);
  gen[port].pending.push_back(fr.id);
  return int(fr.id);
}

void tb_inject_hec(int port, int bits) { gen[port].inject_bits = bits; }

// After the next uncorrectable header of the port, idle frame idle_index
// (from 0) gets a one-bit error, where PRESYNC looks for its second header.
void tb_inject_presync(int port, int idle_index) { gen[port].presync_flip = idle_index; }

void tb_inject_mode(int port, int first_only, int quiet_idles, int end_next) {
  gen[port].inject_first_only = first_only != 0;
  gen[port].inject_quiet = unsigned(quiet_idles);
  gen[port].inject_end_next = end_next != 0;
}

// 0 nothing sent, 1 some fragment sent, 2 the end fragment sent
int tb_frame_sent(int frame) {
  const Frame& fr = frames[frame];
  if (fr.last_in_ps >= 0) return 2;
  for (auto it = fragments.rbegin(); it != fragments.rend(); ++it)
    if (it->frame == unsigned(frame) && it->stop_ps >= 0) return 1;
  return 0;
}

long long tb_frame_first_ps(int frame) { return frames[frame].first_in_ps; }

// payload bytes of the frame in fragments whose last byte has left the pins
int tb_frame_done_bytes(int frame) {
  unsigned bytes = 0;
  for (const Fragment& fg : fragments)
    if (fg.frame == unsigned(frame) && fg.stop_ps >= 0) bytes += fg.length;
  return int(bytes);
}

// first header byte of fragment index of the frame at the pins, -1 before it
long long tb_fragment_start_ps(int frame, int index) {
  int n = 0;
  for (const Fragment& fg : fragments)
    if (fg.frame == unsigned(frame) && n++ == index) return fg.start_ps;
  return -1;
}
long long tb_frame_last_ps(int frame) { return frames[frame].last_in_ps; }
int tb_frame_progress(int frame) { return int(frames[frame].sent); }

int tb_port_in_fragment(int port) {
  const PortGen& g = gen[port];
  return g.current >= 0 && g.out_pos > 5 && g.out_pos < g.out.size();
}

void tb_link_event(int link_mask, long long start_ps) {
  link_events.push_back({unsigned(link_mask), start_ps});
}

void tb_pause_edge(int link, int level, long long time_ps) {
  if (level)
    pauses.push_back({link, time_ps, INT64_MAX});
  else
    for (auto& p : pauses)
      if (p.link == link && p.off_ps == INT64_MAX) p.off_ps = time_ps;
}

void tb_congested(int tcont, long long from_ps, long long to_ps) {
  congestion.push_back({unsigned(tcont), from_ps, to_ps});
}

int tb_adm_model_avg(int tcont) {
  apply_sweeps(adm_decided_since_reset);
  return int(adm_model.avg(unsigned(tcont)));
}

// Next byte on a port. The MAC model calls it once per 8 ns byte slot.
int tb_port_byte(int port, long long time_ps) {
  PortGen& g = gen[port];
  now_ps = std::max<int64_t>(now_ps, time_ps);
  g.tokens = std::min(g.tokens + g.rate_permille / 1000.0, double(g.burst_limit));
  if (g.out_pos >= g.out.size()) {
    if (g.release_ps >= 0 && time_ps >= g.release_ps) {
      g.hold = false;
      g.release_ps = -1;
    }
    start_unit(port);
    g.unit_start_ps = time_ps;
  }
  if (g.current >= 0) {
    Fragment& fg = fragments[g.current];
    if (g.out_pos == 0) {
      fg.start_ps = time_ps;
      if (fg.offset == 0) frames[fg.frame].first_in_ps = time_ps;
    }
    if (g.out_pos + 1 == g.out.size()) {
      fg.stop_ps = time_ps;
      if (fg.end) frames[fg.frame].last_in_ps = time_ps;
      if (fg.bad_bits >= 3)
        event_log.push_back({fg.start_ps, fg.start_ps,
                             time_ps + int64_t(g.inject_quiet) * 40000 + RESYNC_ALLOWANCE_PS, 1u << port,
                             EV_RESYNC});
    }
  }
  return g.out[g.out_pos++];
}

void tb_cfg_write(int address, int data, long long time_ps) {
  config_log.push_back({time_ps, uint16_t(address), uint32_t(data)});
  if (address >= 0x1C00 && address < 0x1E00) {
    auto& list = max_writes[unsigned(address) - 0x1C00];
    list.push_back({time_ps, unsigned(data) & 0x3FFF});
    std::stable_sort(list.begin(), list.end(),
                     [](const MaxWrite& a, const MaxWrite& b) { return a.edge_ps < b.edge_ps; });
  }
  adm_model.config().write(uint16_t(address), uint32_t(data));
}

// An epoch advance of the ports in mask at start_ps. Fragments that overlap
// [start_ps - before_ps, window_to_ps] may or may not have been taken.
void tb_port_event(int kind, int port_mask, long long start_ps, long long before_ps,
                   long long window_to_ps) {
  event_log.push_back({start_ps, start_ps - before_ps, window_to_ps, unsigned(port_mask), kind});
}

void tb_adm_check(int on) { adm_model_check = on != 0; }

void tb_idle_latency_bound(long long bound_ps) { idle_bound_ps = bound_ps; }
void tb_idle_latency_frames(int count) { idle_expected = count; }
void tb_idle_latency_require(int frame) { idle_required.insert(unsigned(frame)); }

// A counter read at the end of the run, by the address of its low word
void tb_counter_value(int address, long long value) {
  counter_values[unsigned(address) & 0xFFFF] = uint64_t(value) & 0xFFFFFFFFFull;
  counters_read = true;
}

// Scenario files written for the earlier counter report still link against
// this. The reference reads every counter itself.
void tb_counter(int, int, long long, int) {}

// Configured contexts in ascending order, -1 past the last one
int tb_configured_context(int i) {
  std::set<unsigned> seen;
  for (const ConfigWrite& w : config_log)
    if (w.address >= 0x1000 && w.address < 0x1800 && ((w.data >> 17) & 1)) seen.insert(w.address - 0x1000u);
  if (i < 0 || size_t(i) >= seen.size()) return -1;
  auto it = seen.begin();
  std::advance(it, i);
  return int(*it);
}

// T-CONTs that a configured context names or whose maximum was written, in
// ascending order, -1 past the last one. Their oversize counters are read.
int tb_touched_tcont(int i) {
  std::set<unsigned> seen;
  for (const ConfigWrite& w : config_log) {
    if (w.address >= 0x1000 && w.address < 0x1800 && ((w.data >> 17) & 1))
      seen.insert((((w.address - 0x1000u) >> 8) << 6) | ((w.data >> 7) & 0x3F));
    if (w.address >= 0x1C00 && w.address < 0x1E00) seen.insert(w.address - 0x1C00u);
  }
  if (i < 0 || size_t(i) >= seen.size()) return -1;
  auto it = seen.begin();
  std::advance(it, i);
  return int(*it);
}

void tb_frame_plan(int frame, int size) { frames[frame].plan.push_back(unsigned(std::max(1, size))); }
void tb_expect_ecc(int frame, int kind) { frames[frame].ecc = kind; }
void tb_mark_overrun(int frame) { frames[frame].overrun = true; }
void tb_context_abort(int ctx, int reason, long long time_ps) {
  context_aborts.push_back({unsigned(ctx) & 0x7FF, unsigned(reason) & 15, time_ps});
}

int tb_link_headers(int link) { return int(parser[link & 1].headers); }
long long tb_link_header_ps(int link) { return parser[link & 1].header_ps; }
long long tb_link_train_start_ps(int link) { return parser[link & 1].train_start_ps; }
int tb_link_frame_bytes(int link) {
  const LinkParser& lp = parser[link & 1];
  return lp.state == LinkParser::DATA || lp.state == LinkParser::END ? int(lp.frame.length) : 0;
}
int tb_link_wire_cuts(int link) {
  int n = 0;
  for (const CutFrame& c : cut_frames) n += c.link == link && !c.at_end;
  return n;
}
int tb_link_cut_count(int link) {
  int n = 0;
  for (const CutFrame& c : cut_frames) n += c.link == link;
  return n;
}
int tb_link_good_count(int link) {
  int n = 0;
  for (const LinkFrame& f : received) n += f.link == link && !f.bad;
  return n;
}
int tb_received_from(int port, int port_id) {
  int n = 0;
  for (const LinkFrame& f : received) n += int(f.src) == port && int(f.port_id) == (port_id & 0xFFF);
  return n;
}
int tb_link_bad_count(int link) {
  int n = 0;
  for (const LinkFrame& f : received) n += f.link == link && f.bad;
  return n;
}

void tb_adm_attach() { adm_attached = true; }

// The counters an event adds to, as in the register map: context counter f
// at 0x4000 + 8 ctx + 2 f, global counter i at 0x100 + 2 i.
void tb_stat_attach() { stats_attached = true; }

void tb_stat_event(long long word, long long time_ps) {
  stat_events++;
  unsigned kind = unsigned(word >> 31) & 7, ctx = unsigned(word >> 20) & 0x7FF;
  unsigned color = unsigned(word >> 18) & 3, reason = unsigned(word >> 14) & 15;
  unsigned tcont = ((ctx >> 8) << 6) | (unsigned(word >> 34) & 63);
  uint64_t bytes = uint64_t(word) & 0x3FFF;
  auto context = [&](unsigned f, uint64_t amount) {
    stat_taken.push_back({time_ps, 0x4000 + 8 * ctx + 2 * f, amount});
  };
  auto global = [&](unsigned i) { stat_taken.push_back({time_ps, 0x100 + 2 * i, 1}); };
  switch (kind) {
    case 0: context(0, 1); context(1, bytes); break;
    case 1:
      context(2, 1);
      global(16 * (color == 3 ? 2 : color) + reason);
      if (reason == 11) stat_taken.push_back({time_ps, oversize_counter(tcont), 1});
      break;
    case 2: context(3, 1); break;
    case 3:
      global(48 + (reason == 14 ? 2 : 0) + (color & 1));
      if (color & 2) global(52 + (color & 1));
      break;
    case 4: global(56 + (ctx >> 8)); break;
    default: break;
  }
}

// The board reset at the start counts only if an event came before it. A
// core reset abandons a running clear sweep, so the sweep clears for sure
// no word after it.
void tb_stat_reset(long long time_ps) {
  if (stat_events) stat_resets.push_back(time_ps);
  for (StatClear& c : stat_clears)
    if (c.group && c.to_ps == OPEN_PS) {
      c.to_ps = time_ps;
      c.uncertain = true;
    }
}

// One access of the register bus to the statistics unit, from its request
// to its answer.
void tb_stat_access(int we, int address, int wdata, int rdata, long long request_ps, long long answer_ps) {
  unsigned a = unsigned(address) & 0xFFFF;
  bool low = counter_address(a) && !(a & 1);
  int64_t cycles = (answer_ps - request_ps + 5000) / 10000;

  // A low word waits a cycle more behind the second operation of an
  // OVERSIZE drop or an express FORWARD taken in the cycle of the request
  // or the one before.
  bool late_ok = false;
  for (auto it = stat_taken.rbegin(); low && it != stat_taken.rend() && it->time_ps >= request_ps - 20000; ++it)
    if (it->time_ps <= request_ps &&
        ((it->address >= 0x2000 && it->address < 0x2400) || it->address == 0x100 + 2 * 52 ||
         it->address == 0x100 + 2 * 53))
      late_ok = true;
  if (cycles != (low ? 6 : 2) && !(late_ok && cycles == 7))
    fail("statistics answered %s %04x after %lld core cycles, not %d", we ? "a write to" : "a read of", a,
         (long long)cycles, low ? 6 : 2);

  if (we && a == 0x01F0) {
    for (unsigned g = 1; g <= 2; g++) {
      if (!(unsigned(wdata) & g)) continue;
      // The new lap clears every word of the group again after this cycle.
      // The lap it cuts short cleared some words, and which is not known.
      for (StatClear& c : stat_clears)
        if (c.group == g && c.to_ps == OPEN_PS) {
          c.to_ps = request_ps;
          c.uncertain = true;
        }
      stat_clears.push_back({request_ps, OPEN_PS, g, 0, false});
    }
    return;
  }
  if (we && low) {
    stat_clears.push_back({request_ps, request_ps, 0, a, false});
    return;
  }
  if (!we && low) {
    stat_reads.push_back({request_ps, a, uint64_t(uint32_t(rdata))});
    return;
  }

  // A sweep visits one word per cycle at most and takes at least one slot in
  // eight. With both groups set it runs over all 2,048 context words, and the
  // global bit stays set until then.
  if (!we && a == 0x01F0) {
    stat_clear_polls++;
    if (unsigned(rdata) & ~3u) fail("COUNTER_CLEAR reads %08x", unsigned(rdata));
    for (unsigned g = 1; g <= 2; g++) {
      bool running = unsigned(rdata) & g;
      int64_t words = g == 1 ? 2048 : 64;
      const StatClear* last = nullptr;
      for (const StatClear& c : stat_clears)
        if (c.group == g && c.from_ps < request_ps && (!last || c.from_ps > last->from_ps)) last = &c;
      if (running && (!last || last->to_ps != OPEN_PS))
        fail("COUNTER_CLEAR shows group %u sweeping at %.3f us without a clear command", g, request_ps / 1e6);
      if (!last || last->to_ps != OPEN_PS) continue;
      int64_t age = request_ps - last->from_ps;
      if (!running && age < words * 10000)
        fail("clear sweep of group %u over after %.3f us, it needs %lld cycles at least", g, age / 1e6,
             (long long)words);
      if (running && age > 8 * 2048 * 10000 + 1000000)
        fail("clear sweep of group %u still running after %.3f us", g, age / 1e6);
      if (!running)
        for (StatClear& c : stat_clears)
          if (c.group == g && c.to_ps == OPEN_PS) c.to_ps = request_ps;
    }
  }
}

void tb_port_lost(int port, long long from_ps, long long to_ps) {
  lost_stretches.push_back({unsigned(port) & 7, from_ps, to_ps});
}

// The cell manager counters restart from zero with admission, so the freed
// values seen before the reset are no candidates any more.
void tb_adm_reset() {
  adm_model.reset();
  adm_pending.clear();
  freed_log.clear();
  std::fill(std::begin(alloc_seen), std::end(alloc_seen), 0);
  std::fill(std::begin(freed_now), std::end(freed_now), 0);
  total_alloc_seen = 0;
  total_freed_now = 0;
  adm_open.clear();
  sweep_slots.clear();
  adm_decided_since_reset = 0;
}

void tb_adm_event(long long word, long long time_ps) {
  adm_pending.push_back({uint64_t(word), time_ps});
  adm_events++;
  adm::Event e = adm::unpack_event(uint64_t(word));
  auto& list = adm_by_ctx[e.ctx];
  list.push_back({time_ps, e.first != 0, e.cells});
  adm_open.push_back({e.ctx, list.size() - 1});
}

void tb_adm_freed(int tcont, int freed, int total, long long time_ps) {
  freed_now[tcont & 0x1FF] = uint16_t(freed);
  total_freed_now = uint16_t(total);
  freed_log.push_back({time_ps, uint16_t(tcont & 0x1FF), uint16_t(freed), uint16_t(total)});
}

// The decision is checked against the model with the freed values that the
// mirror may have held for this event, latest first.
void tb_adm_decision(int word, long long time_ps) {
  adm_decisions++;
  if (adm_pending.empty()) {
    fail("admission decision %04x without an event", word);
    return;
  }
  AdmEvent ev = adm_pending.front();
  adm_pending.pop_front();
  apply_sweeps(adm_decided_since_reset);
  adm_decided_since_reset++;
  adm::Event e = adm::unpack_event(ev.word);
  adm::Decision d = adm::unpack_decision(uint16_t(word));
  if (!adm_open.empty()) {
    AdmRecord& r = adm_by_ctx[adm_open.front().first][adm_open.front().second];
    r.verdict = int(d.verdict);
    r.reason = d.reason;
    adm_open.pop_front();
  }
  verdict_count[d.verdict & 3]++;
  if (d.verdict == adm::VERDICT_DROP || d.verdict == adm::VERDICT_ABORT) adm_drops_by_tcont[{e.tcont, d.reason}]++;
  if (((word >> 13) & 7) != ((e.ctx >> 8) & 7)) fail("decision port %d for ctx %03x", (word >> 13) & 7, e.ctx);
  if (d.verdict == adm::VERDICT_ADMIT) {
    alloc_seen[e.tcont] = uint16_t(alloc_seen[e.tcont] + d.cells);
    total_alloc_seen = uint16_t(total_alloc_seen + d.cells);
    if (d.cells != e.cells) fail("admitted %u cells of %u", d.cells, e.cells);
  }
  if (!adm_model_check) return;

  std::vector<std::pair<uint16_t, uint16_t>> candidates;
  uint16_t f = 0, total = 0;
  bool have = false;
  // The values before the first update of the window are a candidate too,
  // because that update may have reached the mirror after the event.
  for (const FreedSnapshot& s : freed_log) {
    if (s.time_ps > time_ps) break;
    bool in_window = s.time_ps >= ev.time_ps - 2000000;
    if (in_window && !have) candidates.push_back({f, total});
    if (s.tcont == e.tcont) f = s.freed;
    total = s.total;
    if (in_window) {
      have = true;
      candidates.push_back({f, total});
    }
  }
  if (candidates.empty()) candidates.push_back({f, total});
  std::reverse(candidates.begin(), candidates.end());
  for (const auto& c : candidates) {
    adm::Model trial = adm_model;
    adm::Decision m = trial.event(e, c.first, c.second);
    if (m.verdict == d.verdict && m.reason == d.reason && m.cells == d.cells) {
      adm_model = trial;
      return;
    }
  }
  adm::Decision m = adm_model.event(e, candidates.front().first, candidates.front().second);
  adm_mismatches++;
  fail("admission ctx %03x tcont %03x first %d cells %u: design %u/%u/%u, model %u/%u/%u",
       e.ctx, e.tcont, e.first, e.cells, d.verdict, d.reason, d.cells, m.verdict, m.reason, m.cells);
}

// A sweep reads the mirror two adm cycles after its slot. The freed count
// is taken as delivered 60 ns before the slot, which the crossing needs.
void tb_adm_sweep_after(int tcont, long long events, long long time_ps) {
  uint16_t t = uint16_t(tcont & 0x1FF), freed = 0;
  for (const FreedSnapshot& s : freed_log) {
    if (s.time_ps > time_ps - 60000) break;
    if (s.tcont == t) freed = s.freed;
  }
  sweep_slots.push_back({t, freed, uint64_t(events)});
}

// One 32-bit word per tx cycle from a switch link receiver.
void tb_link_word(int link, int word_in, long long time_ps) {
  uint32_t word = uint32_t(word_in);
  LinkParser& lp = parser[link];
  switch (lp.state) {
    case LinkParser::UNTRAINED:
    case LinkParser::TRAIN:
      if (word == 0xCCCCCCCCu) {
        if (lp.state == LinkParser::UNTRAINED) lp.train_start_ps = time_ps;
        lp.state = LinkParser::TRAIN;
        lp.train_words++;
      } else if (lp.state == LinkParser::TRAIN && word == 0) {
        lp.trainings++;
        lp.state = LinkParser::IDLE;
      } else if (lp.state == LinkParser::TRAIN) {
        fail("link %d: word %08x in training", link, word);
        lp.state = LinkParser::UNTRAINED;
      }
      return;
    case LinkParser::IDLE:
      if (word == 0) return;
      if (word == 0xCCCCCCCCu) {
        lp.state = LinkParser::TRAIN;
        lp.train_words = 1;
        lp.train_start_ps = time_ps;
        return;
      }
      if ((word >> 29) != 5) {
        fail("link %d: word %08x where a header or idle belongs", link, word);
        return;
      }
      lp.frame = LinkFrame{link, time_ps, 0, (word >> 26) & 7, (word >> 14) & 0xFFF, word & 0x3FFF,
                           false, {}};
      lp.words_left = (lp.frame.length + 3) / 4;
      lp.state = lp.words_left ? LinkParser::DATA : LinkParser::END;
      lp.headers++;
      lp.header_ps = time_ps;
      return;
    case LinkParser::DATA:
      if (word == 0xCCCCCCCCu && !train_is_data(lp.frame)) {
        start_cut(lp, link, time_ps, false);
        return;
      }
      for (int i = 3; i >= 0 && lp.frame.data.size() < lp.frame.length; i--)
        lp.frame.data.push_back(uint8_t(word >> (8 * i)));
      if (--lp.words_left == 0) lp.state = LinkParser::END;
      return;
    case LinkParser::END:
      if (word == 0xCCCCCCCCu) {
        start_cut(lp, link, time_ps, true);
        return;
      }
      if (word != 0xE0000000u && word != 0xE0000001u) {
        fail("link %d: word %08x where the end word belongs", link, word);
        lp.state = LinkParser::IDLE;
        return;
      }
      lp.frame.bad = word & 1;
      lp.frame.end_ps = time_ps;
      received.push_back(lp.frame);
      if (lp.frame.data.size() >= 4) {
        unsigned id = (unsigned(lp.frame.data[0]) << 24) | (unsigned(lp.frame.data[1]) << 16) |
                      (unsigned(lp.frame.data[2]) << 8) | lp.frame.data[3];
        if (id < frames.size() && !frame_out.count(id)) frame_out[id] = {link, lp.frame.header_ps};
      }
      lp.state = LinkParser::IDLE;
      return;
  }
}

int tb_link_trained(int link) { return parser[link].state >= 2 ? 1 : 0; }
int tb_link_train_words(int link) { return int(parser[link].train_words); }
int tb_received_count() { return int(received.size()); }
int tb_errors() { return int(errors); }

// cells the design holds for the model view at the end of a run
int tb_adm_in_use(int tcont) {
  if (tcont < 0) return uint16_t(total_alloc_seen - total_freed_now);
  return uint16_t(alloc_seen[tcont] - freed_now[tcont]);
}
int tb_adm_tcont_drops(int tcont, int reason) {
  auto it = adm_drops_by_tcont.find({unsigned(tcont) & 0x1FF, unsigned(reason) & 15});
  return it == adm_drops_by_tcont.end() ? 0 : int(it->second);
}

// header time at the pins of a frame of the testbench, -1 while it has not ended there
long long tb_frame_out_ps(int frame) {
  auto it = frame_out.find(unsigned(frame));
  return it == frame_out.end() ? -1 : it->second.second;
}
int tb_frame_out_link(int frame) {
  auto it = frame_out.find(unsigned(frame));
  return it == frame_out.end() ? -1 : it->second.first;
}

// From the last bit of the frame's last fragment at the MAC pins to the
// first bit of its HEADER word at the switch pins, as the idle-link check
// counts it, or -1 before the frame has left.
long long tb_frame_first_byte_ps(int frame) {
  auto it = frame_out.find(unsigned(frame));
  if (it == frame_out.end() || frames[frame].last_in_ps < 0) return -1;
  return (it->second.second - LINK_FIRST_BIT_PS) - (frames[frame].last_in_ps + MAC_LAST_BIT_END_PS);
}

// Link bytes (HEADER, DATA and END words) of the frames that ended on a link
// with their header in [from_ps, to_ps), leaving out one context.
long long tb_link_other_bytes(int link, long long from_ps, long long to_ps, int port, int port_id) {
  long long bytes = 0;
  for (const LinkFrame& f : received)
    if (f.link == link && f.header_ps >= from_ps && f.header_ps < to_ps &&
        !(int(f.src) == port && int(f.port_id) == (port_id & 0xFFF)))
      bytes += 4 * ((f.length + 3) / 4) + 8;
  return bytes;
}

// Frame bytes of one context's frames that ended on a link with their header in [from_ps, to_ps)
long long tb_link_context_bytes(int link, long long from_ps, long long to_ps, int port, int port_id) {
  long long bytes = 0;
  for (const LinkFrame& f : received)
    if (f.link == link && f.header_ps >= from_ps && f.header_ps < to_ps && int(f.src) == port &&
        int(f.port_id) == (port_id & 0xFFF))
      bytes += f.length;
  return bytes;
}

int tb_adm_counts(int which) {
  if (which < 4) return int(verdict_count[which]);
  return which == 4 ? int(adm_events) : int(adm_decisions);
}

}  // extern "C"

// Offline reference, run once at the end
namespace {

enum Reason : unsigned {
  RSN_WRED_RANDOM = 1, RSN_WRED_MAX = 2, RSN_TCONT_LIMIT = 3, RSN_RESERVE = 4, RSN_NO_BUFFER = 5,
  RSN_RESYNC = 6, RSN_CLOCK_LOSS = 7, RSN_AGEING = 8, RSN_REMAP = 9, RSN_RUNT = 10, RSN_OVERSIZE = 11,
  RSN_CORE_RESET = 12, RSN_TX_RESET = 13, RSN_ECC_BAD = 14, RSN_OVERRUN = 15
};
constexpr unsigned bit(unsigned reason) { return 1u << reason; }
enum Verdict : int { VRD_ADMIT = 0, VRD_DROP = 1, VRD_ABORT = 2, VRD_DISCARD = 3 };

struct ContextConfig {
  bool valid = false;
  unsigned high = 0, tcont = 0, color = 0;
};

struct TcontConfig {
  unsigned link = 0, limit = 0, profile = 0;
};

constexpr unsigned EV_LOST = ~0u;

// One branch of a context. fired marks a branch in which the epoch advance
// of an open window has already happened. ev is the next admission event of
// the context that the branch expects, EV_LOST once a window hid the count.
struct State {
  int kind;  // 0 idle, 1 active, 2 discard to the end fragment, 3 dropped by admission
  unsigned frame;
  bool lossy;
  unsigned bytes;
  bool fired;
  unsigned ev;
  unsigned tcont = 0;  // latched at the first fragment, port included
  bool operator<(const State& o) const {
    return std::tie(kind, frame, lossy, bytes, fired, ev, tcont) <
           std::tie(o.kind, o.frame, o.lossy, o.bytes, o.fired, o.ev, o.tcont);
  }
  bool operator==(const State& o) const { return !(*this < o) && !(o < *this); }
};

State discarding(const State& s, bool fired) { return State{2, 0, false, 0, fired, s.ev}; }

// What one branch did with one fragment
struct Action {
  bool discard = false;
  int drop_frame = -1;
  unsigned drop_mask = 0;
  int commit_frame = -1;
  unsigned commit_bytes = 0;
  bool commit_good = false;
  bool operator==(const Action& o) const {
    return std::tie(discard, drop_frame, drop_mask, commit_frame, commit_bytes, commit_good) ==
           std::tie(o.discard, o.drop_frame, o.drop_mask, o.commit_frame, o.commit_bytes, o.commit_good);
  }
};

unsigned cells_of(unsigned bytes) { return (bytes + 63) / 64; }

void record_drop(unsigned frame, unsigned mask, bool certain) {
  Frame& f = frames[frame];
  f.drop_possible = true;
  f.drop_maybe = true;
  f.drop_mask_maybe |= mask;
  if (certain) {
    f.drop_sure = true;
    f.drop_mask_sure |= mask;
  }
}

// The branch's next admission event, if it is the one this fragment raises
bool take_event(State& t, const std::vector<AdmRecord>* list, const Fragment& fg, bool first,
                unsigned cells, int& verdict, unsigned& reason) {
  verdict = VRD_ADMIT;
  reason = 0;
  if (!adm_attached) return true;
  if (!list) return false;
  size_t i = t.ev;
  if (t.ev == EV_LOST) {
    i = 0;
    while (i < list->size() && (*list)[i].time_ps < fg.start_ps) i++;
  }
  if (i >= list->size()) return false;
  const AdmRecord& r = (*list)[i];
  if (r.first != first || r.cells != cells || r.time_ps < fg.start_ps) return false;
  t.ev = unsigned(i + 1);
  verdict = r.verdict;
  reason = r.reason;
  return true;
}

// End fragment of an open frame that admission kept
void finish_frame(const State& t, const Fragment& fg, Action& a) {
  const Frame& fr = frames[t.frame];
  if (fr.overrun && t.frame == fg.frame) {
    a.drop_frame = int(t.frame);
    a.drop_mask = bit(RSN_OVERRUN);
    return;
  }
  a.commit_frame = int(t.frame);
  a.commit_bytes = t.bytes;
  a.commit_good = !t.lossy && t.frame == fg.frame && t.bytes == fr.bytes && fr.bytes >= 64 &&
                  fr.bytes <= 9216;
}

// The cut of an OVERRUN frame's end fragment, or a flush while the entry
// waits, takes the place of an OVERSIZE abort in the write engine.
unsigned oversize_mask(const State& s, const Fragment& fg) {
  const Frame& fr = frames[fg.frame];
  return fr.overrun && fg.end && s.frame == fg.frame ? bit(RSN_OVERRUN) : bit(RSN_OVERSIZE);
}

// One branch takes a fragment, checked against the maximum frame length
// maximum of its T-CONT. False when the admission events of the design rule
// the branch out.
bool take_fragment(const State& s, const Fragment& fg, const ContextConfig& cfg,
                   const std::vector<AdmRecord>* list, unsigned maximum, State& t, Action& a) {
  Frame& fr = frames[fg.frame];
  t = s;
  auto to_idle = [&]() { t = State{0, 0, false, 0, s.fired, t.ev}; };
  int verdict;
  unsigned reason;

  if (s.kind == 2) {
    a.discard = true;
    if (fg.end) to_idle();
    return true;
  }

  // first fragment, T-CONT and color latched
  if (s.kind == 0) {
    if (fg.end && fg.length < 64) {
      fr.tcont = int(cfg.tcont);
      fr.color = int(cfg.color);
      a.drop_frame = int(fg.frame);
      a.drop_mask = bit(RSN_RUNT);
      to_idle();
      return true;
    }

    // alone over the maximum: dropped without an admission event
    if (fg.length > maximum) {
      fr.tcont = int(cfg.tcont);
      fr.color = int(cfg.color);
      a.drop_frame = int(fg.frame);
      a.drop_mask = fr.overrun && fg.end ? bit(RSN_OVERRUN) : bit(RSN_OVERSIZE);
      if (fg.end)
        to_idle();
      else
        t = discarding(t, s.fired);
      return true;
    }
    if (!take_event(t, list, fg, true, cells_of(fg.length), verdict, reason)) return false;
    if (verdict == VRD_ABORT || verdict == VRD_DISCARD) return false;
    fr.tcont = int(cfg.tcont);
    fr.color = int(cfg.color);
    t.tcont = cfg.tcont;
    t.frame = fg.frame;
    t.lossy = fg.offset != 0;
    t.bytes = fg.length;
    t.kind = 1;
    if (verdict == VRD_DROP) {
      t.kind = 3;
      a.drop_frame = int(fg.frame);
      a.drop_mask = bit(reason);
    }
    if (fg.end) {
      if (t.kind == 1) finish_frame(t, fg, a);
      to_idle();
    }
    return true;
  }

  // later fragment of an open frame, kept (1) or dropped by admission (3)
  if (s.kind == 1 && s.frame != fg.frame) t.lossy = true;
  unsigned after = s.bytes + fg.length;
  if (after > maximum) {
    if (s.kind == 1) {
      a.drop_frame = int(s.frame);
      a.drop_mask = oversize_mask(s, fg);
    } else {
      a.discard = true;
    }
    if (fg.end)
      to_idle();
    else
      t = discarding(t, s.fired);
    return true;
  }
  if (fg.end && after < 64) {
    if (s.kind == 1) {
      a.drop_frame = int(s.frame);
      a.drop_mask = bit(RSN_RUNT);
    } else {
      a.discard = true;
    }
    to_idle();
    return true;
  }
  unsigned cells = cells_of(after) - cells_of(s.bytes);
  t.bytes = after;
  if (cells > 0) {
    if (!take_event(t, list, fg, false, cells, verdict, reason)) return false;
    if (s.kind == 1) {
      if (verdict == VRD_ABORT) {
        a.drop_frame = int(s.frame);
        a.drop_mask = bit(RSN_NO_BUFFER);
        t.kind = 3;
      } else if (verdict != VRD_ADMIT && verdict >= 0) {
        return false;
      }
    } else {
      if (verdict != VRD_DISCARD && verdict >= 0) return false;
      a.discard = true;
    }
  } else if (s.kind == 3) {
    a.discard = true;
  }
  if (fg.end) {
    if (t.kind == 1) finish_frame(t, fg, a);
    to_idle();
  }
  return true;
}

// Every branch of a context takes one fragment. An action is sure when only
// one branch is left and no window is open on the port.
void apply_fragment(std::set<State>& states, size_t index, bool maybe_lost, bool surely_lost,
                    bool in_window, unsigned window_mask, const ContextConfig& cfg,
                    const std::vector<AdmRecord>* list, unsigned ctx) {
  Fragment& fg = fragments[index];
  Frame& fr = frames[fg.frame];
  std::vector<std::pair<State, Action>> outcomes;
  MaxProbe probe{index, 0, 0, 0, {}};
  for (const State& s : states) {
    // Inside an open window the design loses a fragment only once the
    // receivers are held, and the epoch advance follows before any later
    // fragment is taken, so a loss moves an unfired branch to its advance.
    // In an overload window every lost fragment comes with a resync of its
    // own, fired or not.
    bool overload = in_window && window_mask == bit(RSN_RESYNC);
    if ((maybe_lost || surely_lost) && in_window && (!s.fired || overload)) {
      Action a;
      if (s.kind == 1) {
        a.drop_frame = int(s.frame);
        a.drop_mask = window_mask;
      }
      outcomes.push_back({discarding(s, true), a});
    } else if (maybe_lost || surely_lost) {
      outcomes.push_back({s, Action{}});
    }
    // The maximum is that of the T-CONT latched at the first fragment, or
    // latched by this one. Near a write of it the fragment is taken with
    // every version it may have seen.
    unsigned tcont = s.kind == 0 ? cfg.tcont : s.tcont;
    auto [fewest, most] = max_versions(tcont, fg.start_ps);
    if (probe.outcome.empty()) {
      probe = MaxProbe{index, tcont, fewest, most, std::vector<unsigned>(most - fewest + 1, 0)};
    } else if (probe.tcont != tcont || probe.fewest != fewest || probe.most != most) {
      probe.most = probe.fewest;
    }
    for (size_t version = fewest; version <= most; version++) {
      unsigned maximum = max_version_value(tcont, version);
      State t;
      Action a;
      if (surely_lost || !take_fragment(s, fg, cfg, list, maximum, t, a)) continue;
      outcomes.push_back({t, a});
      bool oversize = a.drop_frame >= 0 && (a.drop_mask & bit(RSN_OVERSIZE));
      if (probe.most > probe.fewest) {
        probe.outcome[version - fewest] |= oversize ? 2 : 1;
        if (oversize) probe.frame = probe.frame == -1 || probe.frame == a.drop_frame ? a.drop_frame : -2;
        if (a.commit_frame == int(fg.frame) && a.commit_good) probe.commits = true;
      }

      // A flush can also abort the frame while the fragment waits in its
      // queue for its payload, after the header raised its event. It also
      // replaces an OVERSIZE abort still queued.
      int taken = a.commit_frame >= 0 ? a.commit_frame : (t.kind == 1 ? int(t.frame) : -1);
      if (a.drop_frame >= 0 && a.drop_mask == bit(RSN_OVERSIZE)) taken = a.drop_frame;
      if (maybe_lost && in_window && (!s.fired || overload) && taken >= 0) {
        Action b;
        b.drop_frame = taken;
        b.drop_mask = window_mask;
        outcomes.push_back({discarding(t, true), b});
      }
    }
  }

  // A fragment taken whatever happened around it, for which the admission
  // events leave only versions from some number of writes on, shows that
  // every later fragment of the T-CONT has seen that many writes.
  if (probe.most > probe.fewest) {
    size_t seen = probe.fewest;
    while (seen < probe.most && probe.outcome[seen - probe.fewest] == 0) seen++;
    if (!maybe_lost && !surely_lost && !in_window && seen > probe.fewest)
      max_floor[probe.tcont] = std::max(max_floor[probe.tcont], seen);
    bool split = false;
    for (unsigned o : probe.outcome) split |= o != probe.outcome.front();
    if (split && probe.frame != -2) max_probes.push_back(probe);
  }

  // The same outcome reached with two maxima is one outcome.
  std::vector<std::pair<State, Action>> unique;
  for (const auto& o : outcomes)
    if (std::find(unique.begin(), unique.end(), o) == unique.end()) unique.push_back(o);
  outcomes.swap(unique);
  if (outcomes.empty()) {
    fail("context %03x: no branch fits the admission events of the design at fragment %zu (frame %u, "
         "offset %u, %u bytes, at %.3f us)",
         ctx, index, fg.frame, fg.offset, fg.length, fg.start_ps / 1e6);
    return;
  }

  // A device flush aborts for sure once a fragment is lost. At a core reset
  // the abort may be among the events lost in flight.
  bool certain = outcomes.size() == 1 && (!in_window || (surely_lost && __builtin_popcount(window_mask) == 1));
  std::set<State> next;
  for (const auto& [t, a] : outcomes) {
    next.insert(t);
    if (a.discard) {
      fg.discard_maybe = true;
      if (certain) fg.discard_sure = true;
    }
    if (a.drop_frame >= 0) record_drop(unsigned(a.drop_frame), a.drop_mask, certain);
    if (a.commit_frame >= 0) {
      Frame& c = frames[a.commit_frame];
      c.commit_maybe = true;
      c.commit_bytes_max = std::max(c.commit_bytes_max, a.commit_bytes);
      if (certain) c.commit_sure = true;
      if (a.commit_good)
        c.commit_possible = true;
      else
        c.drop_possible = true;
    }
    if (fg.end && !(a.commit_frame == int(fg.frame) && a.commit_good)) fr.drop_possible = true;
  }
  if (fr.overrun && fg.end) fg.discard_maybe = true;
  states.swap(next);
}

// Checks the order in which the fragments near maximum writes met the
// versions, once the frames are matched. A frame that left was passed by
// every such fragment. A frame that did not leave and that nothing else can
// have dropped was aborted by its end fragment, if that is its one such
// fragment. No fragment may have seen fewer writes than an earlier one.
bool lost_otherwise(const Frame& fr) {
  if ((fr.drop_mask_maybe & ~bit(RSN_OVERSIZE)) || fr.overrun || fr.ecc || fr.cut_on_wire || !fr.finished)
    return true;
  int64_t from_ps = fr.first_in_ps - 1000000000, to_ps = fr.last_in_ps + 1000000000;
  for (const Congestion& c : congestion)
    if (int(c.tcont) == fr.tcont) return true;
  if (!link_events.empty()) return true;
  for (const PortEvent& e : event_log)
    if (((e.port_mask >> fr.port) & 1) && e.window_to_ps >= from_ps && e.window_from_ps <= to_ps) return true;
  for (const ContextAbort& a : context_aborts)
    if (a.ctx >> 8 == fr.port && a.time_ps >= from_ps) return true;
  for (const LostStretch& l : lost_stretches)
    if (l.port == fr.port && l.to_ps >= from_ps && l.from_ps <= to_ps) return true;
  return false;
}

void check_max_order(const char* scenario) {
  std::map<int, unsigned> probes_of_frame;
  unsigned placed = 0;
  for (const MaxProbe& p : max_probes)
    if (p.frame >= 0) probes_of_frame[p.frame]++;

  std::map<unsigned, std::pair<size_t, size_t>> latest;  // per T-CONT: most writes seen, by which fragment
  for (const MaxProbe& p : max_probes) {
    const Fragment& fg = fragments[p.fragment];
    bool left = p.frame >= 0 && frames[p.frame].received;
    bool aborted = p.frame == int(fg.frame) && fg.end && p.commits && !frames[p.frame].received &&
                   probes_of_frame[p.frame] == 1 && !lost_otherwise(frames[p.frame]);
    size_t fewest = p.most + 1, most = 0;
    for (size_t version = p.fewest; version <= p.most; version++) {
      unsigned o = p.outcome[version - p.fewest];
      if (left) o &= 1;
      if (aborted) o &= 2;
      if (!o) continue;
      fewest = std::min(fewest, version);
      most = std::max(most, version);
    }
    if (fewest > most) continue;
    placed += fewest > p.fewest || most < p.most;
    auto it = latest.find(p.tcont);
    if (it != latest.end() && most < it->second.first) {
      const Fragment& earlier = fragments[it->second.second];
      fail("maximum of T-CONT %u: the fragment of frame %u at %.3f us met write %zu or later, and the "
           "later fragment of frame %u at %.3f us write %zu or earlier",
           p.tcont, earlier.frame, earlier.start_ps / 1e6, it->second.first, fg.frame, fg.start_ps / 1e6, most);
    }
    if (it == latest.end() || fewest > it->second.first) latest[p.tcont] = {fewest, p.fragment};
  }
  if (!max_probes.empty())
    std::printf("%s: %zu fragments near maximum writes met values that differ, %u of them placed\n", scenario,
                max_probes.size(), placed);
}

// Why a counter is only bounded
enum Why : unsigned {
  WHY_WINDOW = 1,       // fragment or frame inside an epoch window
  WHY_CORE_RESET = 2,   // events in flight at a core reset, frames in egress at it
  WHY_TX_RESET = 4,     // frames in the egress FIFO or on the wire at a tx reset
  WHY_REASON = 8,       // the drop is sure, its reason one of a few
  WHY_OVERRUN = 16,     // the cut fragment itself may count as discarded
  WHY_CLEARED = 32,     // COUNTER_CLEAR written during the run
  WHY_CLASS = 64,       // the express bit of its T-CONT was written while the frame waited
};

struct Bound {
  uint64_t lo = 0, hi = 0;
  unsigned why = 0;
  void add(bool sure, bool maybe, uint64_t amount, unsigned reason_why) {
    if (sure) {
      lo += amount;
      hi += amount;
    } else if (maybe) {
      hi += amount;
      why |= reason_why;
    }
  }
};

std::string why_text(unsigned why) {
  static const char* names[] = {"epoch window", "core reset", "tx reset", "drop reason open",
                                "overrun fragment", "cleared", "class write"};
  std::string text;
  for (int i = 0; i < 7; i++)
    if (why & (1u << i)) text += std::string(text.empty() ? "" : ", ") + names[i];
  return text.empty() ? "exact" : text;
}

std::string counter_name(unsigned address) {
  char text[64];
  static const char* fields[] = {"frames committed", "bytes committed", "frames dropped",
                                 "fragments discarded"};
  static const char* colors[] = {"green", "yellow", "red"};
  if (address >= 0x2000 && address < 0x2400) {
    unsigned tcont = (address - 0x2000) / 2;
    std::snprintf(text, sizeof text, "oversize count of T-CONT (%u, %u)", tcont >> 6, tcont & 63);
  } else if (address >= 0x4000) {
    unsigned ctx = (address - 0x4000) / 8;
    std::snprintf(text, sizeof text, "context %03x %s", ctx, fields[((address - 0x4000) / 2) & 3]);
  } else {
    unsigned i = (address - 0x100) / 2;
    if (i < 48)
      std::snprintf(text, sizeof text, "global %u, %s reason %u", i, colors[i / 16], i % 16);
    else if (i < 52)
      std::snprintf(text, sizeof text, "global %u, forwarded %s on link %u", i, i < 50 ? "good" : "bad",
                    i & 1);
    else if (i < 54)
      std::snprintf(text, sizeof text, "global %u, express forwarded on link %u", i, i & 1);
    else if (i < 56)
      std::snprintf(text, sizeof text, "global %u, unused", i);
    else
      std::snprintf(text, sizeof text, "global %u, unknown GEM port on port %u", i, i - 56);
  }
  return text;
}

}  // namespace

extern "C" int tb_finish(const char* scenario, long long latency_limit_ps) {
  // configuration replayed in time order
  std::map<unsigned, ContextConfig> contexts;
  std::map<unsigned, TcontConfig> tconts;
  std::map<unsigned, std::set<State>> state;  // per context
  std::set<unsigned> windowed;                // contexts whose event count a window hid

  auto state_of = [&](unsigned c) -> std::set<State>& {
    auto it = state.find(c);
    if (it == state.end()) it = state.emplace(c, std::set<State>{State{2, 0, false, 0, false, 0}}).first;
    return it->second;
  };
  auto events_of = [&](unsigned c) -> const std::vector<AdmRecord>* {
    auto it = adm_by_ctx.find(c);
    return it == adm_by_ctx.end() ? nullptr : &it->second;
  };

  // An epoch advance of a resync is exact. A later device or core event on
  // the port within 200 us can still change the reason the sweep records.
  auto resync_mask = [&](unsigned port, int64_t at_ps) {
    unsigned mask = bit(RSN_RESYNC);
    for (const PortEvent& e : event_log)
      if (e.kind != EV_RESYNC && ((e.port_mask >> port) & 1) && e.start_ps >= at_ps &&
          e.window_from_ps < at_ps + 200000000)
        mask |= bit(RSN_CLOCK_LOSS) | bit(RSN_CORE_RESET);
    return mask;
  };

  auto discard_all = [&](std::set<State>& st, unsigned mask) {
    std::set<State> next;
    for (const State& s : st) {
      if (s.kind == 1) record_drop(s.frame, mask, st.size() == 1);
      next.insert(discarding(s, false));
    }
    st.swap(next);
  };

  // A device flush aborts with CLOCK_LOSS. At a core reset the flush of step 1
  // or the initialization sweep aborts, CLOCK_LOSS or CORE_RESET.
  unsigned core_window_ports = 0, overload_window_ports = 0;
  auto window_mask = [&](unsigned port) {
    if ((overload_window_ports >> port) & 1) return bit(RSN_RESYNC);
    return ((core_window_ports >> port) & 1) ? bit(RSN_CLOCK_LOSS) | bit(RSN_CORE_RESET)
                                             : bit(RSN_CLOCK_LOSS);
  };

  // Inside a window the advance may come before any fragment, so every
  // branch in which it has not happened yet gets a twin in which it has.
  auto fire_branches = [&](std::set<State>& st, unsigned mask) {
    std::set<State> next = st;
    for (const State& s : st)
      if (!s.fired) {
        if (s.kind == 1) record_drop(s.frame, mask, false);
        next.insert(discarding(s, true));
      }
    st.swap(next);
  };

  // At the window end every branch has had its advance. The event count of
  // the branches may differ, so it is found again by time from here on.
  auto close_window = [&](std::set<State>& st, int kind) {
    bool certain = kind == EV_DEVICE && st.size() == 1;
    unsigned mask = kind == EV_DEVICE     ? bit(RSN_CLOCK_LOSS)
                    : kind == EV_OVERLOAD ? bit(RSN_RESYNC)
                                          : bit(RSN_CLOCK_LOSS) | bit(RSN_CORE_RESET);
    std::set<State> next;
    for (const State& s : st) {
      State t = s;

      // Every frame of an overload ended inside its window, and any number
      // of resyncs may have come after the last end fragment of a context.
      if (kind == EV_OVERLOAD) {
        if (s.kind == 1) record_drop(s.frame, mask, false);
        next.insert(State{0, 0, false, 0, false, EV_LOST});
        next.insert(State{2, 0, false, 0, false, EV_LOST});
        continue;
      }
      if (s.fired) {
        t.fired = false;
      } else {
        if (s.kind == 1) record_drop(s.frame, mask, certain);
        t = discarding(s, false);
      }
      t.ev = EV_LOST;
      next.insert(t);
    }
    st.swap(next);
  };
  unsigned open_ports = 0;

  struct Step {
    int64_t time;
    int order;
    size_t index;
  };
  std::vector<Step> steps;
  for (size_t i = 0; i < config_log.size(); i++) steps.push_back({config_log[i].time_ps, 0, i});
  // A resync takes effect exactly at its header. A reset or clock loss takes
  // effect at some time inside its window, so it is applied at the window end
  // and the fragments inside the window are taken both ways.
  for (size_t i = 0; i < event_log.size(); i++) {
    const PortEvent& e = event_log[i];
    if (e.kind == EV_RESYNC) {
      steps.push_back({e.start_ps, 1, i});
    } else {
      steps.push_back({e.window_from_ps, 3, i});
      steps.push_back({e.window_to_ps, 1, i});
    }
  }
  for (size_t i = 0; i < fragments.size(); i++)
    if (fragments[i].start_ps >= 0) steps.push_back({fragments[i].start_ps, 2, i});
  for (size_t i = 0; i < context_aborts.size(); i++) steps.push_back({context_aborts[i].time_ps, 4, i});
  std::stable_sort(steps.begin(), steps.end(), [](const Step& a, const Step& b) {
    return a.time != b.time ? a.time < b.time : (a.order % 3) < (b.order % 3);
  });

  for (const Step& st : steps) {
    if (st.order == 0) {
      const ConfigWrite& w = config_log[st.index];
      if (w.address >= 0x1000 && w.address < 0x1800) {
        unsigned c = w.address - 0x1000;
        ContextConfig n{bool((w.data >> 17) & 1), (w.data >> 13) & 0xF, (w.data >> 7) & 0x3F,
                        (w.data >> 5) & 3};
        ContextConfig& old = contexts[c];
        if (n.valid != old.valid || n.high != old.high) discard_all(state_of(c), bit(RSN_REMAP));
        n.tcont |= (c >> 8) << 6;
        old = n;
      } else if (w.address >= 0x1800 && w.address < 0x1A00) {
        TcontConfig& t = tconts[w.address - 0x1800];
        t.link = (w.data >> 15) & 1;
        t.profile = (w.data >> 12) & 7;
        t.limit = w.data & 0xFFF;
      }
      continue;
    }
    if (st.order == 3) {
      open_ports |= event_log[st.index].port_mask;
      if (event_log[st.index].kind == EV_CORE_RESET) core_window_ports |= event_log[st.index].port_mask;
      if (event_log[st.index].kind == EV_OVERLOAD) overload_window_ports |= event_log[st.index].port_mask;
      continue;
    }
    if (st.order == 4) {
      const ContextAbort& a = context_aborts[st.index];
      std::set<State>& s = state_of(a.ctx);
      bool certain = s.size() == 1;
      std::set<State> next;
      for (const State& b : s) {
        if (b.kind == 1) record_drop(b.frame, bit(a.reason), certain);
        next.insert(b.kind == 1 || b.kind == 3 ? discarding(b, b.fired) : b);
      }
      s.swap(next);
      continue;
    }
    if (st.order == 1) {
      const PortEvent& e = event_log[st.index];
      for (auto& [c, s] : state)
        if (e.port_mask & (1u << (c >> 8))) {
          if (e.kind == EV_RESYNC) {
            discard_all(s, resync_mask(c >> 8, e.start_ps));
          } else {
            close_window(s, e.kind);
            windowed.insert(c);
          }
        }
      if (e.kind != EV_RESYNC) open_ports &= ~e.port_mask;
      if (e.kind == EV_CORE_RESET) core_window_ports &= ~e.port_mask;
      if (e.kind == EV_OVERLOAD) overload_window_ports &= ~e.port_mask;
      if (e.kind == EV_CORE_RESET)
        for (Frame& fr : frames)
          if (fr.finished && fr.last_in_ps >= 0 && fr.last_in_ps < e.window_to_ps) fr.drop_possible = true;
      continue;
    }
    Fragment& fg = fragments[st.index];
    if (fg.bad_bits >= 3) {
      if (fg.end) frames[fg.frame].drop_possible = true;
      continue;  // the resync event of this header follows
    }
    bool maybe_lost = fg.stop_ps < 0;
    for (const PortEvent& e : event_log)
      if ((e.port_mask >> fg.port) & 1)
        if (fg.start_ps <= e.window_to_ps && (fg.stop_ps < 0 || fg.stop_ps >= e.window_from_ps))
          maybe_lost = true;

    // the header, 40 ns after the first byte, arrived 1 us inside a stretch out of SYNC
    bool surely_lost = false;
    for (const LostStretch& l : lost_stretches)
      if (l.port == fg.port && fg.start_ps + 40000 >= l.from_ps + 1000000 &&
          fg.start_ps + 40000 <= l.to_ps - 1000000)
        surely_lost = true;
    unsigned c = (fg.port << 8) | (fg.port_id & 0xFF);
    auto it = contexts.find(c);
    if (surely_lost && (it == contexts.end() || !it->second.valid || it->second.high != (fg.port_id >> 8)))
      continue;
    if (it == contexts.end() || !it->second.valid || it->second.high != (fg.port_id >> 8)) {
      fg.unknown_maybe = true;
      fg.unknown_sure = !maybe_lost;
      continue;
    }
    // A fragment that starts before a window and ends inside it may still be
    // in a queue when the flush aborts its frame, so it is taken as inside.
    bool in_window = (open_ports >> fg.port) & 1;
    unsigned mask = window_mask(fg.port);
    for (const PortEvent& e : event_log)
      if (!in_window && e.kind != EV_RESYNC && ((e.port_mask >> fg.port) & 1) && fg.start_ps < e.window_from_ps &&
          (fg.stop_ps < 0 || fg.stop_ps >= e.window_from_ps)) {
        in_window = true;
        mask = e.kind == EV_DEVICE     ? bit(RSN_CLOCK_LOSS)
               : e.kind == EV_OVERLOAD ? bit(RSN_RESYNC)
                                       : bit(RSN_CLOCK_LOSS) | bit(RSN_CORE_RESET);
      }
    if (in_window && !surely_lost) fire_branches(state_of(c), mask);
    apply_fragment(state_of(c), st.index, maybe_lost, surely_lost, in_window, mask, it->second, events_of(c), c);
  }

  // Every admission event of a context that no window touched belongs to one
  // of its fragments.
  if (adm_attached)
    for (const auto& [c, list] : adm_by_ctx) {
      auto it = state.find(c);
      if (windowed.count(c) || it == state.end() || it->second.size() != 1) continue;
      unsigned used = it->second.begin()->ev;
      if (used != EV_LOST && used < list.size())
        fail("context %03x: %zu admission events that no fragment explains, the first at %.3f us", c,
             list.size() - used, list[used].time_ps / 1e6);
    }

  // admission may drop in congested intervals, a tx reset empties its FIFO
  for (Frame& fr : frames) {
    for (const Congestion& c : congestion)
      if (fr.tcont == int(c.tcont) && fr.first_in_ps >= c.from_ps && fr.first_in_ps <= c.to_ps)
        fr.drop_possible = true;
    for (const LinkEvent& e : link_events)
      if (fr.tcont >= 0 && tconts.count(fr.tcont) && ((e.link_mask >> tconts[fr.tcont].link) & 1) &&
          fr.last_in_ps >= 0 && fr.last_in_ps < e.start_ps + 2000000)
        fr.drop_possible = true;
  }

  // expected frames per source port and Port-ID, in commit order
  std::map<std::pair<unsigned, unsigned>, std::deque<unsigned>> expected;
  std::vector<unsigned> order;
  for (const Frame& fr : frames)
    if (fr.finished && fr.commit_possible) order.push_back(fr.id);
  std::stable_sort(order.begin(), order.end(),
                   [](unsigned a, unsigned b) { return frames[a].last_in_ps < frames[b].last_in_ps; });
  for (unsigned id : order) expected[{frames[id].port, frames[id].port_id}].push_back(id);

  unsigned delivered = 0, unexpected = 0, missing = 0, optional_missing = 0, dropped = 0;
  int64_t worst_latency = 0, worst_idle_latency = 0;
  unsigned worst_frame = 0;
  int64_t link_free[2] = {0, 0};
  bool verbose = std::getenv("TB_VERBOSE") != nullptr;
  if (verbose) {
    for (const PortEvent& e : event_log)
      std::printf("event kind %d ports %02x at %.3f window %.3f to %.3f\n", e.kind, e.port_mask,
                  e.start_ps / 1e6, e.window_from_ps / 1e6, e.window_to_ps / 1e6);
    for (const Frame& fr : frames)
      std::printf("frame %u port %u id %03x bytes %u first %.3f last %.3f commit %d drop %d\n", fr.id,
                  fr.port, fr.port_id, fr.bytes, fr.first_in_ps / 1e6, fr.last_in_ps / 1e6,
                  fr.commit_possible, fr.drop_possible);
    for (const LinkFrame& lf : received) {
      unsigned id = 0;
      for (unsigned i = 0; i < 4 && i < lf.data.size(); i++) id = (id << 8) | lf.data[i];
      int first_bad = -1;
      if (id < frames.size())
        for (unsigned i = 0; i < lf.data.size() && first_bad < 0; i++)
          if (lf.data[i] != frame_byte(id, i)) first_bad = int(i);
      std::printf("out link %d at %.3f port %u id %03x bytes %u frame %u first wrong byte %d%s\n",
                  lf.link, lf.header_ps / 1e6, lf.src, lf.port_id, lf.length, id, first_bad,
                  lf.bad ? " marked bad" : "");
    }
    for (const CutFrame& cf : cut_frames)
      std::printf("cut link %d header at %.3f, TRAIN at %.3f, port %u id %03x bytes %u%s\n", cf.link,
                  cf.header_ps / 1e6, cf.cut_ps / 1e6, cf.src, cf.port_id, cf.length,
                  cf.at_end ? ", only the END replaced" : "");
  }

  // An uncorrectable word leaves with data bits 1:0 of both halves flipped,
  // bytes 7 and 15 of the first buffer word.
  auto expected_byte = [](const Frame& fr, unsigned i) {
    uint8_t b = frame_byte(fr.id, i);
    if (fr.ecc == 2 && (i == 7 || i == 15)) b ^= 0x03;
    return b;
  };
  auto same_frame = [&](const LinkFrame& lf, const Frame& fr) {
    bool same = lf.length == fr.bytes && lf.data.size() == fr.bytes;
    for (unsigned i = 0; same && i < fr.bytes; i++) same = lf.data[i] == expected_byte(fr, i);
    return same;
  };

  // A received frame is looked up in its queue first, so one stray frame
  // does not use up the frames behind it.
  // A core or tx reset ends the frame in flight marked bad, whatever it holds.
  auto cut_by_reset = [&](const LinkFrame& lf) {
    if (!lf.bad) return false;
    for (const PortEvent& e : event_log)
      if (e.kind == EV_CORE_RESET && lf.header_ps >= e.window_from_ps && lf.header_ps <= e.window_to_ps)
        return true;
    for (const LinkEvent& e : link_events)
      if (((e.link_mask >> lf.link) & 1) && lf.header_ps >= e.start_ps - 2000000 &&
          lf.header_ps <= e.start_ps + 20000000)
        return true;
    return false;
  };
  unsigned cut = 0;

  // A frame that TRAIN cuts short on the wire, or whose END alone it
  // replaces, must lie at a tx reset of its link and match a frame the
  // design committed, byte for byte up to the cut. It is then a TX_RESET drop
  // and never forwarded. Cut in its first data word it names no frame and
  // stays bounded like the frames in the egress FIFO. A core reset pads the
  // frame in flight with zero words and may lose events in flight, so a cut
  // near one is checked only for its frame and counted 0 to 1.
  auto in_core_reset = [&](int64_t t) {
    for (const PortEvent& e : event_log)
      if (e.kind == EV_CORE_RESET && t >= e.window_from_ps && t <= e.window_to_ps) return true;
    return false;
  };
  unsigned cut_wire = 0, cut_end = 0;
  for (const CutFrame& cf : cut_frames) {
    bool at_reset = false;
    for (const LinkEvent& e : link_events)
      if (((e.link_mask >> cf.link) & 1) && cf.cut_ps >= e.start_ps - TX_CUT_WINDOW_PS &&
          cf.cut_ps <= e.start_ps + TX_CUT_WINDOW_PS)
        at_reset = true;
    if (!at_reset) {
      fail("link %d: frame of port %u, Port-ID %03x, %u bytes cut by TRAIN at %.3f us without a tx reset",
           cf.link, cf.src, cf.port_id, cf.length, cf.cut_ps / 1e6);
      continue;
    }
    cf.at_end ? cut_end++ : cut_wire++;
    if (cf.data.size() < 4) continue;
    unsigned id = (unsigned(cf.data[0]) << 24) | (unsigned(cf.data[1]) << 16) | (unsigned(cf.data[2]) << 8) |
                  cf.data[3];
    if (id >= frames.size() || frames[id].port != cf.src || frames[id].port_id != cf.port_id ||
        frames[id].bytes != cf.length) {
      fail("link %d: frame cut by TRAIN at %.3f us (port %u, Port-ID %03x, %u bytes) is no frame sent",
           cf.link, cf.cut_ps / 1e6, cf.src, cf.port_id, cf.length);
      continue;
    }
    Frame& fr = frames[id];
    bool padded = in_core_reset(cf.header_ps) || in_core_reset(cf.cut_ps);
    if (!fr.commit_possible)
      fail("frame %u cut by TRAIN on link %d, but the reference has it dropped before egress", id, cf.link);
    for (unsigned i = 0; !padded && i < cf.data.size() && i < fr.bytes; i++)
      if (cf.data[i] != expected_byte(fr, i)) {
        fail("frame %u cut by TRAIN on link %d: byte %u wrong before the cut", id, cf.link, i);
        break;
      }
    fr.drop_possible = true;
    fr.cut_on_wire = true;
    fr.cut_counted = !padded;
  }

  // Frames of one queue leave their link in the order they were committed,
  // in either class. The frame of each received one is kept for the counters.
  std::map<std::pair<int, int>, std::pair<int64_t, unsigned>> last_commit;
  std::vector<int> received_frame(received.size(), -1);
  for (const LinkFrame& lf : received) {
    if (cut_by_reset(lf)) {
      cut++;
      link_free[lf.link] = lf.end_ps;
      continue;
    }
    auto& queue = expected[{lf.src, lf.port_id}];
    size_t position = 0;
    while (position < queue.size() && !same_frame(lf, frames[queue[position]])) position++;
    bool matched = position < queue.size();
    if (matched) {
      for (size_t i = 0; i < position; i++) {
        Frame& skipped = frames[queue.front()];
        if (!skipped.drop_possible) {
          fail("frame %u (port %u, Port-ID %03x, %u bytes) missing before a later frame", skipped.id,
               skipped.port, skipped.port_id, skipped.bytes);
          missing++;
        } else {
          optional_missing++;
        }
        queue.pop_front();
      }
      Frame& fr = frames[queue.front()];
      queue.pop_front();
      fr.received = true;
      delivered++;
      received_frame[size_t(&lf - received.data())] = int(fr.id);
      if (fr.tcont >= 0) {
        auto last = last_commit.find({fr.tcont, lf.link});
        if (last != last_commit.end() && fr.last_in_ps < last->second.first)
          fail("T-CONT (%d, %d): frame %u left link %d after frame %u, which was committed after it", fr.tcont >> 6,
               fr.tcont & 63, fr.id, lf.link, last->second.second);
        if (last == last_commit.end() || fr.last_in_ps > last->second.first)
          last_commit[{fr.tcont, lf.link}] = {fr.last_in_ps, fr.id};
      }
      unsigned want_link = tconts.count(fr.tcont) ? tconts[fr.tcont].link : 0;
      if (unsigned(lf.link) != want_link)
        fail("frame %u (port %u, Port-ID %03x) on link %d, T-CONT %d is on link %u", fr.id, fr.port,
             fr.port_id, lf.link, fr.tcont, want_link);
      if (lf.bad && fr.ecc != 2) fail("frame %u marked bad", fr.id);
      if (!lf.bad && fr.ecc == 2) fail("frame %u with an uncorrectable word not marked bad", fr.id);
      int64_t latency = lf.header_ps - fr.last_in_ps;
      int64_t idle_latency = lf.header_ps - std::max(fr.last_in_ps, link_free[lf.link]);
      worst_latency = std::max(worst_latency, latency);
      if (!fr.drop_possible && idle_latency > worst_idle_latency) {
        worst_idle_latency = idle_latency;
        worst_frame = fr.id;
      }
    }
    link_free[lf.link] = lf.end_ps;
    for (const PauseInterval& p : pauses)
      if (p.link == lf.link && lf.header_ps > p.on_ps + PAUSE_GRACE_PS && lf.header_ps < p.off_ps)
        fail("link %d started a frame %.3f us into a pause", lf.link, (lf.header_ps - p.on_ps) / 1e6);
    if (!matched) {
      unexpected++;
      fail("unexpected frame on link %d: port %u, Port-ID %03x, %u bytes, first word %02x%02x%02x%02x%s",
           lf.link, lf.src, lf.port_id, lf.length, lf.data.size() > 0 ? lf.data[0] : 0,
           lf.data.size() > 1 ? lf.data[1] : 0, lf.data.size() > 2 ? lf.data[2] : 0,
           lf.data.size() > 3 ? lf.data[3] : 0, lf.bad ? ", marked bad" : "");
    }
  }
  for (auto& [key, queue] : expected)
    for (unsigned id : queue) {
      if (frames[id].drop_possible) {
        optional_missing++;
      } else {
        missing++;
        fail("frame %u (port %u, Port-ID %03x, %u bytes) never left", id, frames[id].port,
             frames[id].port_id, frames[id].bytes);
      }
    }
  for (const Frame& fr : frames)
    if (!fr.commit_possible) dropped++;

  if (delivered == 0) fail("no frame left the design");

  // A frame meets its link idle when, at the end of its last fragment, no
  // other frame of the link is on the wire or has arrived whole and waits.
  // Every frame is then taken from the end of its last fragment (its header
  // word, if it never arrived matched) to the end of its END word.
  if (idle_bound_ps > 0) {
    struct Held {
      int link;
      int64_t from_ps, to_ps;
    };
    std::vector<Held> held;
    for (size_t i = 0; i < received.size(); i++) {
      const LinkFrame& lf = received[i];
      int id = received_frame[i];
      held.push_back({lf.link, id >= 0 ? frames[id].last_in_ps : lf.header_ps, lf.end_ps});
    }
    for (const CutFrame& cf : cut_frames) held.push_back({cf.link, cf.header_ps, cf.cut_ps});
    unsigned idle_frames = 0, over = 0, alone_frames = 0;
    int64_t worst = -1, worst_alone = -1;
    int worst_id = -1, worst_alone_id = -1;
    size_t worst_index = 0;
    for (size_t i = 0; i < received.size(); i++) {
      int id = received_frame[i];
      if (id < 0 || frames[id].drop_possible) continue;
      const LinkFrame& lf = received[i];
      int64_t in_ps = frames[id].last_in_ps;
      bool idle = true;
      for (size_t j = 0; j < held.size() && idle; j++)
        if (j != i && held[j].link == lf.link && held[j].from_ps <= in_ps && held[j].to_ps > in_ps) idle = false;
      if (!idle) continue;
      idle_frames++;
      idle_required.erase(unsigned(id));
      int64_t latency = (lf.header_ps - LINK_FIRST_BIT_PS) - (in_ps + MAC_LAST_BIT_END_PS);

      // frames that arrived later and left the link first
      unsigned ahead = 0, ahead_bytes = 0;
      std::string ahead_list;
      for (size_t k = 0; k < received.size(); k++) {
        const LinkFrame& other = received[k];
        if (other.link == lf.link && other.header_ps > in_ps && other.header_ps < lf.header_ps) {
          ahead++;
          ahead_bytes += 4 * ((other.length + 3) / 4) + 8;
          int other_id = received_frame[k];
          if (other_id >= 0 && ahead <= 4)
            ahead_list += " " + std::to_string(other_id) + " (port " + std::to_string(frames[other_id].port) +
                          ", last bit in " + std::to_string((frames[other_id].last_in_ps - in_ps) / 1000) + " ns after)";
        }
      }
      if (latency > idle_bound_ps && over < 20 && !ahead_list.empty())
        std::printf("%s: frames ahead of frame %d:%s\n", scenario, id, ahead_list.c_str());
      if (latency > idle_bound_ps && ++over <= 20)
        fail("frame %d (port %u, Port-ID %03x, %u bytes) met link %d idle and left %.3f us after its last "
             "fragment, bound %.3f us (last bit in at %.3f us, %u later frames of %u link bytes left ahead)",
             id, frames[id].port, frames[id].port_id, frames[id].bytes, lf.link, latency / 1e6,
             idle_bound_ps / 1e6, (in_ps + MAC_LAST_BIT_END_PS) / 1e6, ahead, ahead_bytes);
      if (latency > worst) {
        worst = latency;
        worst_id = id;
        worst_index = i;
      }
      if (ahead == 0) {
        alone_frames++;
        if (latency > worst_alone) {
          worst_alone = latency;
          worst_alone_id = id;
        }
      }
    }
    if (idle_expected >= 0 && idle_frames != unsigned(idle_expected))
      fail("%u frames met their link idle, the scenario expects %d", idle_frames, idle_expected);
    for (unsigned id : idle_required)
      fail("frame %u (port %u, Port-ID %03x) was not checked with the link idle, which the scenario needs", id,
           frames[id].port, frames[id].port_id);
    if (idle_frames == 0) {
      fail("no frame met its link idle, so the first-byte bound was not checked");
    } else {
      const Frame& fr = frames[worst_id];
      std::printf("%s: first byte with the link idle, %u of %u frames delivered, %u over %.3f us, worst "
                  "%.3f us: frame %d, port %u, Port-ID %03x, %u bytes, link %d, last bit in at %.3f us, "
                  "header out at %.3f us\n",
                  scenario, idle_frames, delivered, over, idle_bound_ps / 1e6, worst / 1e6, worst_id, fr.port,
                  fr.port_id, fr.bytes, received[worst_index].link, (fr.last_in_ps + MAC_LAST_BIT_END_PS) / 1e6,
                  (received[worst_index].header_ps - LINK_FIRST_BIT_PS) / 1e6);
      // the same without the frames that a later frame overtook on the link
      if (alone_frames > 0)
        std::printf("%s: first byte with the link idle and no later frame ahead, %u frames, worst %.3f us: "
                    "frame %d\n",
                    scenario, alone_frames, worst_alone / 1e6, worst_alone_id);
    }
  } else if (!idle_required.empty()) {
    fail("%zu frames must meet their link idle, but no first-byte bound is set", idle_required.size());
  }
  for (const Frame& fr : frames)
    if (fr.cut_on_wire && fr.received) fail("frame %u was cut by TRAIN and arrived as well", fr.id);
  check_max_order(scenario);

  // Statistics. Egress drops a committed frame that never arrived only at a
  // tx reset of its link or a core reset, and at a core reset only if the
  // frame could have left the queue, that is its link was not paused from
  // before its end fragment until after the reset.
  auto paused_through = [&](unsigned link, int64_t from_ps, int64_t to_ps) {
    for (const PauseInterval& p : pauses)
      if (unsigned(p.link) == link && p.on_ps < from_ps && p.off_ps > to_ps) return true;
    return false;
  };
  for (Frame& fr : frames) {
    if (!fr.commit_maybe || fr.received || fr.cut_counted) continue;
    unsigned link = tconts.count(fr.tcont) ? tconts[fr.tcont].link : 0;
    for (const LinkEvent& e : link_events)
      if (((e.link_mask >> link) & 1) && fr.last_in_ps < e.start_ps + 12000000)
        fr.egress_drop_mask |= bit(RSN_TX_RESET);
    for (const PortEvent& e : event_log)
      if (e.kind == EV_CORE_RESET && fr.last_in_ps < e.window_to_ps &&
          !paused_through(link, fr.last_in_ps, e.window_to_ps))
        fr.egress_drop_mask |= bit(RSN_CORE_RESET);
  }

  std::map<unsigned, Bound> bounds;
  for (int i = 0; tb_configured_context(i) >= 0; i++)
    for (unsigned f = 0; f < 4; f++) bounds[0x4000 + 8 * unsigned(tb_configured_context(i)) + 2 * f];
  for (unsigned i = 0; i < 64; i++) bounds[0x100 + 2 * i];
  for (int i = 0; tb_touched_tcont(i) >= 0; i++) bounds[oversize_counter(unsigned(tb_touched_tcont(i)))];
  auto context_counter = [](unsigned port, unsigned port_id, unsigned field) {
    return 0x4000 + 8 * ((port << 8) | (port_id & 0xFF)) + 2 * field;
  };
  auto global_counter = [](unsigned index) { return 0x100 + 2 * index; };
  auto add = [&](unsigned address, bool sure, bool maybe, uint64_t amount, unsigned why) {
    if (sure || maybe) bounds[address].add(sure, maybe, amount, why);
  };

  for (const Frame& fr : frames) {
    unsigned color = fr.color == 3 ? 2 : unsigned(fr.color);
    add(context_counter(fr.port, fr.port_id, 0), fr.commit_sure, fr.commit_maybe, 1, WHY_WINDOW);
    add(context_counter(fr.port, fr.port_id, 1), fr.commit_sure, fr.commit_maybe,
                                                        fr.commit_sure ? fr.bytes : fr.commit_bytes_max,
                                                        WHY_WINDOW);
    add(context_counter(fr.port, fr.port_id, 2), fr.drop_sure, fr.drop_maybe, 1, WHY_WINDOW);
    for (unsigned r = 1; r < 16; r++) {
      bool sure = fr.drop_sure && fr.drop_mask_sure == bit(r);
      bool maybe = ((fr.drop_mask_sure | fr.drop_mask_maybe) >> r) & 1;
      unsigned why = fr.drop_sure ? WHY_REASON : WHY_WINDOW;
      add(global_counter(16 * color + r), sure, maybe, 1, why);
    }
    if (fr.tcont >= 0) {
      bool sure = fr.drop_sure && fr.drop_mask_sure == bit(RSN_OVERSIZE);
      bool maybe = ((fr.drop_mask_sure | fr.drop_mask_maybe) >> RSN_OVERSIZE) & 1;
      add(oversize_counter(unsigned(fr.tcont)), sure, maybe, 1, fr.drop_sure ? WHY_REASON : WHY_WINDOW);
    }
    if (fr.cut_counted) {
      add(context_counter(fr.port, fr.port_id, 2), true, true, 1, 0);
      add(global_counter(16 * color + RSN_TX_RESET), true, true, 1, 0);
    }
    if (fr.egress_drop_mask) {
      unsigned why = (fr.egress_drop_mask & bit(RSN_TX_RESET) ? unsigned(WHY_TX_RESET) : 0u) |
                     (fr.egress_drop_mask & bit(RSN_CORE_RESET) ? unsigned(WHY_CORE_RESET) : 0u);
      add(context_counter(fr.port, fr.port_id, 2), false, true, 1, why);
      for (unsigned r : {RSN_TX_RESET, RSN_CORE_RESET})
        if (fr.egress_drop_mask & bit(r)) add(global_counter(16 * color + r), false, true, 1, why);
    }
  }
  for (const Fragment& fg : fragments) {
    if (fg.discard_maybe)
      add(context_counter(fg.port, fg.port_id, 3), 
          fg.discard_sure, true, 1, frames[fg.frame].overrun && fg.end ? WHY_OVERRUN : WHY_WINDOW);
    if (fg.unknown_maybe) add(global_counter(56 + fg.port), fg.unknown_sure, true, 1, WHY_WINDOW);
  }

  // Forwarded frames are seen at the pins. A FORWARD event can be lost only
  // when a core reset meets it in flight.
  auto near_core_reset = [&](int64_t t) {
    for (const PortEvent& e : event_log)
      if (e.kind == EV_CORE_RESET && t >= e.window_from_ps && t <= e.window_to_ps) return true;
    return false;
  };
  // The express counters count a frame in the class it was taken in. That
  // is the class of its T-CONT word at the visit or turn that took it,
  // somewhere between its commit and its header at the pins. A write is
  // logged after its SPI frame, so it reached egress up to 300 ns before its
  // log time, and 2 us before the commit covers a visit that read the word
  // before the frame was the head.
  std::map<unsigned, std::vector<std::pair<int64_t, bool>>> class_log;
  for (const ConfigWrite& w : config_log)
    if (w.address >= 0x1800 && w.address < 0x1A00)
      class_log[w.address - 0x1800u].push_back({w.time_ps, ((w.data >> 28) & 1) != 0});
  for (auto& [t, list] : class_log)
    std::stable_sort(list.begin(), list.end(), [](const auto& a, const auto& b) { return a.first < b.first; });
  auto classes_between = [&](int tcont, int64_t from_ps, int64_t to_ps) {
    bool current = false;
    unsigned seen = 0;  // bit 0 normal, bit 1 express
    auto it = class_log.find(unsigned(tcont));
    if (it != class_log.end())
      for (const auto& [time_ps, express] : it->second) {
        if (time_ps <= from_ps)
          current = express;
        else if (time_ps <= to_ps)
          seen |= express ? 2 : 1;
      }
    return seen | (current ? 2u : 1u);
  };
  for (size_t i = 0; i < received.size(); i++) {
    const LinkFrame& lf = received[i];
    if (cut_by_reset(lf)) continue;
    bool sure = !near_core_reset(lf.end_ps);
    add(global_counter((lf.bad ? 50 : 48) + unsigned(lf.link)), sure, true, 1, WHY_CORE_RESET);
    if (received_frame[i] < 0) continue;
    const Frame& fr = frames[unsigned(received_frame[i])];
    unsigned classes = classes_between(fr.tcont, fr.last_in_ps - 2000000, lf.header_ps + 1000000);
    if (classes & 2)
      add(global_counter(52 + unsigned(lf.link)), sure && classes == 2, true, 1,
          (classes == 2 ? 0u : unsigned(WHY_CLASS)) | (sure ? 0u : unsigned(WHY_CORE_RESET)));
  }

  // A COUNTER_CLEAR sweep is not atomic, so a cleared group keeps only its bound from above.
  unsigned cleared = 0;
  for (const ConfigWrite& w : config_log)
    if (w.address == 0x01F0) cleared |= w.data & 3;
  std::set<unsigned> cleared_one;
  for (const ConfigWrite& w : config_log)
    if (counter_address(w.address) && !(w.address & 1)) cleared_one.insert(w.address);
  for (auto& [address, b] : bounds)
    if ((cleared & counter_group(address)) || cleared_one.count(address)) {
      b.lo = 0;
      b.why |= WHY_CLEARED;
    }

  unsigned compared = 0, exact = 0, outside = 0;
  if (counters_read) {
    for (const auto& [address, b] : bounds) {
      auto it = counter_values.find(address);
      if (it == counter_values.end()) {
        fail("%s (%04x) was not read", counter_name(address).c_str(), address);
        continue;
      }
      compared++;
      if (b.lo == b.hi) exact++;
      if (it->second < b.lo || it->second > b.hi) {
        outside++;
        if (b.lo == b.hi)
          fail("%s (%04x) reads %llu, expected %llu", counter_name(address).c_str(), address,
               (unsigned long long)it->second, (unsigned long long)b.lo);
        else
          fail("%s (%04x) reads %llu, expected %llu to %llu (%s)", counter_name(address).c_str(), address,
               (unsigned long long)it->second, (unsigned long long)b.lo, (unsigned long long)b.hi,
               why_text(b.why).c_str());
      } else if (verbose) {
        std::printf("counter %s (%04x) %llu in %llu to %llu (%s)\n", counter_name(address).c_str(), address,
                    (unsigned long long)it->second, (unsigned long long)b.lo, (unsigned long long)b.hi,
                    why_text(b.why).c_str());
      }
    }
    for (const auto& [address, value] : counter_values)
      if (!bounds.count(address) && value != 0) {
        outside++;
        fail("%s (%04x) reads %llu, no event can reach it", counter_name(address).c_str(), address,
             (unsigned long long)value);
      }
  } else if (counters_required) {
    fail("the statistics counters were not read at the end of the run");
  }

  // Every counter read, during the run or at its end, must cover exactly the
  // events that the unit took up to the cycle of the request and after the
  // last clear of the counter. Where that clear is known only to lie in a
  // sweep lap, the read lies between the counts from either end of the lap.
  // A core reset loses up to four events in flight, taken in the cycles
  // just before it.
  if (counters_read && stats_attached) {
    std::map<unsigned, std::vector<std::pair<int64_t, uint64_t>>> taken;
    for (const StatTaken& t : stat_taken) taken[t.address].push_back({t.time_ps, t.amount});
    auto sum = [&](unsigned address, int64_t after_ps, int64_t upto_ps, bool in_flight) {
      uint64_t total = 0;
      auto it = taken.find(address);
      if (it == taken.end()) return total;
      for (const auto& [time_ps, amount] : it->second) {
        if (time_ps <= after_ps || time_ps > upto_ps) continue;
        bool lost = false;
        for (int64_t r : stat_resets)
          if (time_ps <= r && time_ps > r - 60000 && r <= upto_ps) lost = true;
        if (lost == in_flight) total += amount;
      }
      return total;
    };

    std::map<unsigned, const StatRead*> last_read;
    uint64_t lost_events = 0;
    unsigned exact_reads = 0, ranged_reads = 0;
    for (const StatRead& r : stat_reads) {
      int64_t first_ps = -1, last_ps = -1;
      for (const StatClear& c : stat_clears) {
        bool mine = c.group ? c.group == counter_group(r.address) : c.address == r.address;
        if (!mine || c.from_ps >= r.time_ps) continue;
        if (!c.uncertain) first_ps = std::max(first_ps, c.from_ps);
        last_ps = std::max(last_ps, std::min(c.to_ps, r.time_ps));
      }
      uint64_t hi = sum(r.address, first_ps, r.time_ps, false) + sum(r.address, first_ps, r.time_ps, true);
      uint64_t lo = sum(r.address, last_ps, r.time_ps, false);
      if (hi >= (1ull << 32)) continue;
      if (lo == hi) exact_reads++;
      else ranged_reads++;
      if (r.value < lo || r.value > hi) {
        if (lo == hi)
          fail("%s (%04x) read at %.3f us gives %llu, the statistics unit took %llu", counter_name(r.address).c_str(),
               r.address, r.time_ps / 1e6, (unsigned long long)r.value, (unsigned long long)hi);
        else
          fail("%s (%04x) read at %.3f us gives %llu, the statistics unit took %llu to %llu%s",
               counter_name(r.address).c_str(), r.address, r.time_ps / 1e6, (unsigned long long)r.value,
               (unsigned long long)lo, (unsigned long long)hi,
               first_ps != last_ps ? " with a clear in between" : " less events in flight at a core reset");
      }
      last_read[r.address] = &r;
    }

    // one counter per event: bytes go with frames committed, drops by reason with frames dropped
    for (const auto& [address, value] : counter_values) {
      auto it = last_read.find(address);
      if (it == last_read.end()) {
        fail("%s (%04x) was read at the end but never seen at the statistics unit", counter_name(address).c_str(),
             address);
        continue;
      }
      bool second_of_event = address >= 0x4000   ? ((address >> 1) & 3) == 1
                             : address >= 0x2000 ? true
                                                 : address < 0x100 + 2 * 48;
      uint64_t lost = sum(address, -1, it->second->time_ps, true);
      bool cleared = false;
      for (const StatClear& c : stat_clears)
        if (c.group ? c.group == counter_group(address) : c.address == address) cleared = true;
      if (!second_of_event && !cleared && lost) {
        uint64_t hi = sum(address, -1, it->second->time_ps, false) + lost;
        if (hi > it->second->value) lost_events += hi - it->second->value;
      }
    }
    if (lost_events > 4 * stat_resets.size())
      fail("%llu events lost at %zu core resets, at most four each", (unsigned long long)lost_events,
           stat_resets.size());
    std::printf("%s: statistics unit took %u events, %llu lost at %zu core resets; %u counter reads exact, "
                "%u within a clear, %zu clears, %u COUNTER_CLEAR reads\n",
                scenario, stat_events, (unsigned long long)lost_events, stat_resets.size(), exact_reads,
                ranged_reads, stat_clears.size(), stat_clear_polls);
  }
  if (latency_limit_ps > 0 && worst_idle_latency > latency_limit_ps)
    fail("first byte out %.3f us after the last fragment in, limit %.3f us (frame %u, port %u, "
         "Port-ID %03x, %u bytes, last fragment in at %.3f us)",
         worst_idle_latency / 1e6, latency_limit_ps / 1e6, worst_frame, frames[worst_frame].port,
         frames[worst_frame].port_id, frames[worst_frame].bytes, frames[worst_frame].last_in_ps / 1e6);

  unsigned started = 0;
  for (const Frame& fr : frames)
    if (fr.sent) started++;
  std::printf("%s: %zu frames queued, %u started, %zu fragments, %u delivered, %u predicted drops, "
              "%u optional not seen, %u missing, %u unexpected, %u cut by a reset\n",
              scenario, frames.size(), started, fragments.size(), delivered, dropped,
              optional_missing, missing, unexpected, cut);
  if (!cut_frames.empty())
    std::printf("%s: %u frames cut by TRAIN on the wire, %u with only the END replaced\n", scenario, cut_wire,
                cut_end);
  std::printf("%s: latency last fragment in to header out, worst %.3f us, worst with the link idle "
              "%.3f us\n",
              scenario, worst_latency / 1e6, worst_idle_latency / 1e6);
  std::printf("%s: admission %u events, %u decisions (admit %u, drop %u, abort %u, discard %u), "
              "%u model mismatches%s\n",
              scenario, adm_events, adm_decisions, verdict_count[0], verdict_count[1],
              verdict_count[2], verdict_count[3], adm_mismatches,
              adm_model_check ? "" : " (model check off)");
  if (counters_read)
    std::printf("%s: statistics %u counters compared, %u exact, %u bounded, %u outside\n", scenario,
                compared, exact, compared - exact, outside);
  std::fflush(stdout);
  return int(errors);
}

extern "C" void tb_note_error(const char* text) { fail("%s", text); }

extern "C" int tb_gem_header_hi(int length, int port_id, int pti) {
  return int(gem_header(unsigned(length), unsigned(port_id), unsigned(pti)) >> 8);
}

// Clears every log and generator between the runs of the reference self-test.
extern "C" void tb_selftest_clear() {
  errors = 0;
  frames.clear();
  fragments.clear();
  for (PortGen& g : gen) g = PortGen{};
  config_log.clear();
  max_writes.clear();
  max_floor.clear();
  max_probes.clear();
  event_log.clear();
  link_events.clear();
  pauses.clear();
  congestion.clear();
  received.clear();
  frame_out.clear();
  adm_drops_by_tcont.clear();
  parser[0] = LinkParser{};
  parser[1] = LinkParser{};
  adm_pending.clear();
  freed_log.clear();
  tb_adm_reset();
  adm_model = adm::Model{};
  adm_model_check = false;
  adm_events = adm_decisions = adm_mismatches = 0;
  std::fill(std::begin(verdict_count), std::end(verdict_count), 0);
  now_ps = 0;
  counter_values.clear();
  counters_read = false;
  counters_required = false;
  cut_frames.clear();
  context_aborts.clear();
  lost_stretches.clear();
  stat_taken.clear();
  stat_resets.clear();
  stat_clears.clear();
  stat_reads.clear();
  stat_clear_polls = 0;
  stats_attached = false;
  stat_events = 0;
  adm_by_ctx.clear();
  adm_open.clear();
  adm_attached = false;
  idle_bound_ps = 0;
  idle_expected = -1;
  idle_required.clear();
}

// Fragments of one port in a time range, for debugging a run
extern "C" void tb_dump_fragments(int port, long long from_ps, long long to_ps) {
  for (const Fragment& fg : fragments)
    if (int(fg.port) == port && fg.start_ps >= from_ps && fg.start_ps <= to_ps)
      std::printf("fragment port %u id %03x offset %u length %u end %d bad %d at %.3f to %.3f us\n",
                  fg.port, fg.port_id, fg.offset, fg.length, fg.end, fg.bad_bits, fg.start_ps / 1e6,
                  fg.stop_ps / 1e6);
}

extern "C" int tb_gem_header_lo(int length, int port_id, int pti) {
  return int(gem_header(unsigned(length), unsigned(port_id), unsigned(pti)) & 0xFF);
}

// Receive delay training: the MAC model takes its idle-only mode for a port
// only where the generator's next byte starts a frame or an idle frame.
extern "C" int tb_port_unit_end(int port) {
  const PortGen& g = gen[port & 7];
  return g.out_pos >= g.out.size() ? 1 : 0;
}
