// Self-checking testbench of core_pipeline with admission and cell manager stubs
#include "Vcore_pipeline.h"
#include "Vcore_pipeline___024root.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int PORTS = 8;
constexpr int CONTEXTS = 2048;
constexpr int CELLS = 3072;
constexpr int MAX_FRAME = 9216;

enum Reason {
  RSN_NONE = 0, RSN_WRED_RANDOM = 1, RSN_NO_BUFFER = 5, RSN_RESYNC = 6, RSN_CLOCK_LOSS = 7,
  RSN_AGEING = 8, RSN_REMAP = 9, RSN_RUNT = 10, RSN_OVERSIZE = 11, RSN_CORE_RESET = 12,
  RSN_OVERRUN = 15
};
enum Verdict { VRD_ADMIT = 0, VRD_DROP = 1, VRD_ABORT = 2, VRD_DISCARD = 3 };
enum StatKind { STK_COMMIT = 0, STK_DROP = 1, STK_DISCARD = 2, STK_UNKNOWN = 4 };
enum Mode { IDLE, ACTIVE, DISCARDING };

int cells_for(int bytes) { return (bytes + 63) / 64; }

uint64_t mix(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

template <std::size_t N>
void put_bits(VlWide<N>& w, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) w[bit / 32] |= mask;
    else w[bit / 32] &= ~mask;
  }
}

template <std::size_t N>
uint64_t get_bits(const VlWide<N>& w, int lsb, int width) {
  uint64_t v = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    v |= uint64_t((w[bit / 32] >> (bit % 32)) & 1) << i;
  }
  return v;
}

int errors = 0;
#define CHECK(cond, ...)                                   \
  do {                                                     \
    if (!(cond)) {                                         \
      errors++;                                            \
      if (errors <= 20) {                                  \
        std::printf("ERROR %s:%d: ", __FILE__, __LINE__);  \
        std::printf(__VA_ARGS__);                          \
        std::printf("\n");                                 \
      }                                                    \
    }                                                      \
  } while (0)

struct Fragment {
  bool resync = false;
  int pid = 0;
  bool end = false;
  std::vector<uint8_t> data;
  int cut = -1;   // payload word from which the receiver pads with zero words
  uint64_t placed = 0, popped = 0;   // cycles of the header's write and pop
};

// The core cycle in which the last byte of a fragment placed at `placed` reaches
// the core, at 0.8 cycles per byte.
uint64_t end_time(const Fragment& f) { return f.placed + f.data.size() * 4 / 5; }

// Decisions of the admission stub, a pure function of each context's event sequence
struct AdmissionRule {
  uint64_t seed = 1;
  int drop_pct = 0;
  int abort_pct = 0;
  std::map<int, bool> drop_bit;
  std::map<int, int> count;
  std::map<int, std::deque<std::pair<int, int>>> forced;

  struct Decision { int verdict, reason, cells; };

  Decision decide(int ctx, bool first, int cells) {
    int n = count[ctx]++;
    auto& next = forced[ctx];
    if (!next.empty()) {
      auto [verdict, reason] = next.front();
      next.pop_front();
      drop_bit[ctx] = true;
      return {verdict, reason, 0};
    }
    uint64_t h = mix(seed ^ (uint64_t(ctx) << 32) ^ uint64_t(n)) % 100;
    if (first) {
      drop_bit[ctx] = int(h) < drop_pct;
      if (drop_bit[ctx]) return {VRD_DROP, RSN_WRED_RANDOM, 0};
      return {VRD_ADMIT, 0, cells};
    }
    if (drop_bit[ctx]) return {VRD_DISCARD, 0, 0};
    if (int(h) < abort_pct) {
      drop_bit[ctx] = true;
      return {VRD_ABORT, RSN_NO_BUFFER, 0};
    }
    return {VRD_ADMIT, 0, cells};
  }
};

struct Config { bool valid = false; int pid_hi = 0, tcont = 0, color = 0; };

struct ExpectedEvent { bool first; int cells, tcont, color; };

struct ExpectedCommit {
  int ctx, port_id, color;
  std::vector<uint8_t> data;
  bool uncertain = false;
  uint64_t end = 0, placed = 0, popped = 0;   // of the end fragment
};

// Reference reassembly, driven by the fragments in the order the core pops them
struct Model {
  Config cfg[CONTEXTS];
  struct Context {
    Mode mode = DISCARDING;
    int bytes = 0, tcont = 0, color = 0;
    bool live = false;
    std::vector<uint8_t> data;
  } ctx[CONTEXTS];
  AdmissionRule rule;
  std::map<int, std::deque<ExpectedEvent>> events;
  std::map<int, std::deque<ExpectedCommit>> commits;
  std::map<std::pair<int, int>, long> stats;
  bool exact = true;

  void stat(int kind, int reason) { stats[{kind, reason}]++; }

  void abort_frame(int c, int reason) {
    Context& x = ctx[c];
    if (x.mode == ACTIVE && x.live) stat(STK_DROP, reason);
    x.mode = DISCARDING;
    x.live = false;
  }

  void fragment(int port, const Fragment& f) {
    if (f.resync) {
      for (int lo = 0; lo < 256; lo++) abort_frame(port * 256 + lo, RSN_RESYNC);
      return;
    }
    int c = port * 256 + (f.pid & 0xFF);
    int len = int(f.data.size());
    const Config& k = cfg[c];
    if (!k.valid || k.pid_hi != (f.pid >> 8)) {
      stat(STK_UNKNOWN, 0);
      return;
    }
    Context& x = ctx[c];
    if (x.mode == DISCARDING) {
      stat(STK_DISCARD, 0);
      x.mode = f.end ? IDLE : DISCARDING;
      return;
    }
    if (x.mode == IDLE) {
      x.tcont = k.tcont;
      x.color = k.color;
      x.bytes = len;
      x.data = f.data;
      if (f.end && len < 64) {
        stat(STK_DROP, RSN_RUNT);
        return;
      }
      events[c].push_back({true, cells_for(len), port * 64 + x.tcont, x.color});
      AdmissionRule::Decision d = rule.decide(c, true, cells_for(len));
      x.live = d.verdict == VRD_ADMIT;
      if (!x.live) stat(STK_DROP, d.reason);
      x.mode = ACTIVE;
      overrun(f, x);
      if (f.end) finish(port, c, f);
      return;
    }
    int after = x.bytes + len;
    // a cut in the fragment that passes the maximum replaces OVERSIZE
    if (after > MAX_FRAME || (f.end && after < 64)) {
      int reason = after <= MAX_FRAME ? RSN_RUNT : f.cut >= 0 ? RSN_OVERRUN : RSN_OVERSIZE;
      if (x.live) stat(STK_DROP, reason);
      else stat(STK_DISCARD, 0);
      x.live = false;
      x.mode = f.end ? IDLE : DISCARDING;
      return;
    }
    int added = cells_for(after) - cells_for(x.bytes);
    if (added > 0) {
      events[c].push_back({false, added, port * 64 + x.tcont, x.color});
      AdmissionRule::Decision d = rule.decide(c, false, added);
      if (d.verdict == VRD_ABORT && x.live) {
        stat(STK_DROP, RSN_NO_BUFFER);
        x.live = false;
      } else if (d.verdict != VRD_ADMIT || !x.live) {
        stat(STK_DISCARD, 0);
        x.live = false;
      }
    } else if (!x.live) {
      stat(STK_DISCARD, 0);
    }
    overrun(f, x);
    x.bytes = after;
    x.data.insert(x.data.end(), f.data.begin(), f.data.end());
    if (f.end) finish(port, c, f);
  }

  // a cut fragment aborts a live frame, the context goes on discarding to the end fragment
  void overrun(const Fragment& f, Context& x) {
    if (f.cut < 0 || !x.live) return;
    stat(STK_DROP, RSN_OVERRUN);
    x.live = false;
  }

  void finish(int port, int c, const Fragment& f) {
    Context& x = ctx[c];
    if (x.live) {
      commits[port * 64 + x.tcont].push_back({c, f.pid, x.color, x.data, false, end_time(f), f.placed, f.popped});
      stat(STK_COMMIT, 0);
    }
    x.mode = IDLE;
    x.live = false;
  }

  // a device flush kills every partial frame of its ports, and a frame whose end
  // was already taken may still be queued and be aborted instead of committed
  void flush(int device) {
    exact = false;
    for (int port = 4 * device; port < 4 * device + 4; port++) {
      for (int lo = 0; lo < 256; lo++) abort_frame(port * 256 + lo, RSN_CLOCK_LOSS);
      for (int t = 0; t < 64; t++)
        for (auto& e : commits[port * 64 + t]) {
          e.uncertain = true;
          exact = false;
        }
    }
  }

  void remap(int c, const Config& k) {
    if (k.valid != cfg[c].valid || k.pid_hi != cfg[c].pid_hi) abort_frame(c, RSN_REMAP);
    cfg[c] = k;
  }
};

Fragment resync_probe() {
  Fragment f;
  f.resync = true;
  return f;
}

struct Bench {
  Vcore_pipeline* top;
  uint64_t cycle = 0;
  std::mt19937_64 rng;
  Model model;

  // receivers
  struct Port {
    std::deque<Fragment> pending;
    std::deque<std::pair<uint64_t, Fragment>> hdr;
    std::deque<uint64_t> pay;
    std::vector<uint64_t> streaming;
    std::size_t stream_pos = 0;
    std::deque<std::pair<uint64_t, uint64_t>> paced;   // payload words at the line rate, with their cycles
    uint64_t line_free = 0;
  } port[PORTS];
  int start_pct = 100, word_pct = 100;

  // admission stub
  AdmissionRule rule;
  struct PendingDecision { uint64_t due; uint16_t word; int port; };
  std::deque<PendingDecision> decisions;
  int latency_min = 4, latency_max = 30, evt_ready_pct = 100;
  uint64_t last_pop_cycle = 0, last_evt_cycle = 0, last_dec_cycle = 0, last_enq_cycle = 0;
  bool hold_decisions = false;
  long cells_granted = 0;

  // cell manager stub
  std::deque<int> free_list, prefetch;
  bool fill_announce = false;
  std::vector<int> next_cell = std::vector<int>(CELLS, -1);
  std::vector<uint8_t> owned = std::vector<uint8_t>(CELLS, 0);
  long cells_popped = 0, cells_freed = 0, cells_committed = 0, frames_committed = 0;
  int fl_valid_pct = 100, enq_ready_pct = 100, afree_ready_pct = 100, stat_ready_pct = 100;
  int fill_period = 1;   // a cell may enter the prefetch only in every fill_period-th cycle
  std::map<int, std::vector<int>> commit_log;   // queue -> ctx in commit order
  struct Enqueue { uint64_t cycle; int port, ctx; uint64_t end, placed, popped; };
  std::vector<Enqueue> enqueues;   // every matched commit, in enqueue order

  // buffer
  std::vector<std::array<uint8_t, 16>> buffer = std::vector<std::array<uint8_t, 16>>(CELLS * 4);
  std::vector<uint8_t> written = std::vector<uint8_t>(CELLS * 4, 0);

  std::map<std::pair<int, int>, long> stats;

  // register port
  bool cfg_busy = false;
  int cfg_acks = 0;
  uint32_t cfg_last_rdata = 0;

  bool flush_req[2] = {false, false};

  // what the DR-27 cases need to see at the ports
  uint64_t port_pop_cycle[PORTS] = {};
  uint64_t cfg_ack_cycle = 0;
  struct StatRecord { uint64_t cycle; int kind, reason, ctx; };
  std::vector<StatRecord> stat_log;
  bool defer_port[PORTS] = {};
  std::vector<std::pair<int, Fragment>> deferred;

  // what the commit order cases need
  struct Transfer { uint64_t cycle; int port; int cells = 0; };
  std::vector<Transfer> decision_log;

  // every cell taken, with the port whose frame it joined, known from its
  // commit or its abort free
  struct Grant { uint64_t cycle; int cell; int port; };
  std::vector<Grant> grant_log;
  std::vector<long> last_grant = std::vector<long>(CELLS, -1);
  std::vector<uint64_t> link_log;
  uint64_t flush_ack_cycle = 0;
  uint64_t time_offset = 0;

  explicit Bench(uint64_t seed) : rng(seed) {
    top = new Vcore_pipeline;
    model.rule.seed = rule.seed = seed * 7 + 3;
    reset_stubs();
  }
  ~Bench() {
    top->final();
    delete top;
  }

  bool chance(int pct) { return pct >= 100 || int(rng() % 100) < pct; }

  void reset_stubs() {
    std::vector<int> cells(CELLS);
    for (int i = 0; i < CELLS; i++) cells[i] = i;
    std::shuffle(cells.begin(), cells.end(), rng);
    free_list.assign(cells.begin(), cells.end());
    prefetch.clear();
    fill_announce = false;
    std::fill(owned.begin(), owned.end(), 0);
    std::fill(written.begin(), written.end(), 0);
    decisions.clear();
  }

  void set_rule(int drop_pct, int abort_pct) {
    model.rule.drop_pct = rule.drop_pct = drop_pct;
    model.rule.abort_pct = rule.abort_pct = abort_pct;
  }

  // the next decision for the context, in place of the rule's
  void force_decision(int ctx, int verdict, int reason) {
    rule.forced[ctx].push_back({verdict, reason});
    model.rule.forced[ctx].push_back({verdict, reason});
  }

  // The record carries the core time of its write, as the receivers stamp it.
  uint64_t header_word(const Fragment& f) {
    uint32_t gray = top->time_gray, stamp = 0;
    for (int i = 0; i < 7; i++) stamp |= ((__builtin_popcount(gray >> i) & 1) << i);
    if (f.resync) return uint64_t(1) << 35;
    return (uint64_t(f.pid & 0xFFF) << 20) | (uint64_t(stamp) << 13) | (uint64_t(f.end ? 1 : 0) << 12) | uint64_t(f.data.size() & 0xFFF);
  }

  static std::vector<uint64_t> payload_words(const Fragment& f) {
    std::vector<uint64_t> words;
    std::size_t n = f.data.size();
    for (std::size_t i = 0; i < n; i += 4) {
      std::size_t k = std::min<std::size_t>(4, n - i);
      uint32_t data = 0;
      for (std::size_t j = 0; j < k; j++) data |= uint32_t(f.data[i + j]) << (24 - 8 * j);
      bool pad = f.cut >= 0 && int(i / 4) >= f.cut;
      if (pad) data = 0;
      uint64_t w = data | (uint64_t(pad) << 32) | (uint64_t(k - 1) << 33) | (uint64_t(i + k == n) << 35);
      words.push_back(w);
    }
    return words;
  }

  // The header goes in at once and the payload follows word by word, often
  // faster than the line. A header waits until the bytes ahead of it would
  // have passed at the line rate, with its own 5 bytes, so that the ends of a
  // port's fragments come in order as at the pins.
  void feed_ports() {
    for (int p = 0; p < PORTS; p++) {
      Port& x = port[p];
      if (flush_req[p / 4]) continue;
      if (x.stream_pos < x.streaming.size()) {
        if (x.pay.size() < 512 && chance(word_pct)) x.pay.push_back(x.streaming[x.stream_pos++]);
      } else if (!x.pending.empty() && x.hdr.size() < 512 && cycle >= x.line_free && chance(start_pct)) {
        Fragment f = x.pending.front();
        x.pending.pop_front();
        f.placed = cycle;
        x.line_free = f.resync ? cycle : end_time(f) + 4;
        x.hdr.push_back({header_word(f), f});
        x.streaming = f.resync ? std::vector<uint64_t>() : payload_words(f);
        x.stream_pos = 0;
      }
      while (!x.paced.empty() && x.paced.front().first <= cycle && x.pay.size() < 512) {
        x.pay.push_back(x.paced.front().second);
        x.paced.pop_front();
      }
    }
  }

  // a fragment placed straight into both FIFOs
  void place(int p, Fragment f) {
    f.placed = cycle;
    port[p].hdr.push_back({header_word(f), f});
    if (!f.resync)
      for (uint64_t w : payload_words(f)) port[p].pay.push_back(w);
  }

  // The header goes in now and each payload word when its last byte has
  // arrived at the line rate, the first `words` of them only (a stopped clock).
  void send(int p, Fragment f, int words = -1) {
    f.placed = cycle;
    port[p].hdr.push_back({header_word(f), f});
    std::vector<uint64_t> all = payload_words(f);
    int n = int(f.data.size());
    for (int k = 0; k < int(all.size()) && (words < 0 || k < words); k++)
      port[p].paced.push_back({cycle + uint64_t(std::min(4 * k + 4, n)) * 4 / 5, all[k]});
  }

  void drive() {
    for (int p = 0; p < PORTS; p++) {
      bool hv = !port[p].hdr.empty();
      bool pv = !port[p].pay.empty();
      if (hv) top->hdr_valid |= (1u << p); else top->hdr_valid &= ~(1u << p);
      if (pv) top->pay_valid |= (1u << p); else top->pay_valid &= ~(1u << p);
      put_bits(top->hdr_data, 36 * p, 36, hv ? port[p].hdr.front().first : 0);
      put_bits(top->pay_data, 36 * p, 36, pv ? port[p].pay.front() : 0);
    }
    bool dv = !decisions.empty() && decisions.front().due <= cycle && !hold_decisions;
    top->dec_valid = dv;
    top->dec = dv ? decisions.front().word : 0;
    top->evt_ready = chance(evt_ready_pct);
    // prefetch of four cells, each announced in the cycle after it enters
    top->fl_valid = !prefetch.empty();
    top->fl_cell = prefetch.empty() ? 0 : prefetch.front();
    // left out when built against a write engine from before fl_fill
#ifndef CORE_WITHOUT_FL_FILL
    top->fl_fill = fill_announce;
#endif
    top->enq_ready = chance(enq_ready_pct);
    top->afree_ready = chance(afree_ready_pct);
    top->stat_ready = chance(stat_ready_pct);
    top->dev_flush_req = (flush_req[0] ? 1 : 0) | (flush_req[1] ? 2 : 0);
  }

  void on_event(uint64_t evt) {
    int ctx = int((evt >> 19) & 0x7FF);
    int tcont = int((evt >> 10) & 0x1FF);
    int color = int((evt >> 8) & 3);
    bool first = (evt >> 7) & 1;
    int cells = int(evt & 0x7F);
    auto& q = model.events[ctx];
    CHECK(!q.empty(), "unexpected event ctx %03x first %d cells %d", ctx, first, cells);
    if (!q.empty()) {
      ExpectedEvent e = q.front();
      q.pop_front();
      CHECK(e.first == first && e.cells == cells && e.tcont == tcont && e.color == color,
            "event ctx %03x: got first %d cells %d tcont %d color %d, expected %d %d %d %d", ctx, first, cells,
            tcont, color, e.first, e.cells, e.tcont, e.color);
    }
    AdmissionRule::Decision d = rule.decide(ctx, first, cells);
    if (d.verdict == VRD_ADMIT) cells_granted += d.cells;
    uint64_t due = cycle + latency_min + rng() % (latency_max - latency_min + 1);
    if (!decisions.empty() && decisions.back().due >= due) due = decisions.back().due + 1;
    uint16_t word = uint16_t(((ctx >> 8) << 13) | (d.verdict << 11) | (d.reason << 7) | d.cells);
    decisions.push_back({due, word, ctx >> 8});
  }

  std::vector<int> walk(int head, int tail, int count, const char* what) {
    std::vector<int> chain;
    int c = head;
    for (int i = 0; i < count; i++) {
      if (c < 0 || c >= CELLS || !owned[c]) {
        CHECK(false, "%s: chain from %d reaches unowned cell %d at %d of %d", what, head, c, i, count);
        return chain;
      }
      chain.push_back(c);
      if (i + 1 < count) c = next_cell[c];
    }
    CHECK(c == tail, "%s: chain of %d cells from %d ends at %d, tail says %d", what, count, head, c, tail);
    return chain;
  }

  void release(const std::vector<int>& chain) {
    for (int c : chain) {
      owned[c] = 0;
      for (int w = 0; w < 4; w++) written[c * 4 + w] = 0;
      free_list.push_back(c);
    }
  }

  void on_commit(int queue, int head, int tail, uint64_t desc) {
    int length = int(desc & 0x3FFF);
    int port_id = int((desc >> 14) & 0xFFF);
    int src = int((desc >> 26) & 7);
    int color = int((desc >> 29) & 3);
    CHECK((desc >> 31) == 0, "descriptor spare or bad bits set");
    CHECK(src == queue / 64, "descriptor port %d on queue %d", src, queue);
    std::vector<int> chain = walk(head, tail, cells_for(length), "commit");
    auto& q = model.commits[queue];
    while (!q.empty() && q.front().uncertain &&
           !(q.front().port_id == port_id && int(q.front().data.size()) == length))
      q.pop_front();
    CHECK(!q.empty(), "unexpected commit on queue %d, Port-ID %03x, %d bytes", queue, port_id, length);
    if (!q.empty() && int(chain.size()) == cells_for(length)) {
      ExpectedCommit e = q.front();
      q.pop_front();
      CHECK(e.port_id == port_id && e.color == color && int(e.data.size()) == length,
            "commit queue %d: got Port-ID %03x color %d length %d, expected %03x %d %zu", queue, port_id, color,
            length, e.port_id, e.color, e.data.size());
      int bad = 0;
      for (int i = 0; i < length && i < int(e.data.size()); i++) {
        int word = chain[i / 64] * 4 + (i / 16) % 4;
        if (!written[word] || buffer[word][i % 16] != e.data[i]) bad++;
      }
      CHECK(bad == 0, "commit queue %d Port-ID %03x: %d of %d bytes wrong", queue, port_id, bad, length);
      commit_log[queue].push_back(e.ctx);
      enqueues.push_back({cycle, queue / 64, e.ctx, e.end, e.placed, e.popped});
    }
    cells_committed += long(chain.size());
    frames_committed++;
    attribute(chain, queue / 64);
    release(chain);
  }

  void attribute(const std::vector<int>& chain, int p) {
    for (int c : chain)
      if (last_grant[c] >= 0) grant_log[last_grant[c]].port = p;
  }

  void step() {
    feed_ports();
    drive();
    top->core_clk = 0;
    top->eval();

    // transfers of this cycle
    uint8_t hdr_pop = top->hdr_pop, pay_pop = top->pay_pop;
    bool evt = top->evt_valid && top->evt_ready;
    uint64_t evt_word = top->evt;
    bool dec = top->dec_valid && top->dec_ready;
    bool fl = top->fl_pop;
    bool link = top->link_wr;
    int link_from = top->link_from, link_to = top->link_to;
    bool enq = top->enq_valid && top->enq_ready;
    int enq_queue = top->enq_queue, enq_head = top->enq_head, enq_tail = top->enq_tail;
    uint64_t enq_desc = top->enq_desc;
    bool afree = top->afree_valid && top->afree_ready;
    int afree_head = top->afree_head, afree_tail = top->afree_tail, afree_count = top->afree_count;
    int afree_tcont = top->afree_tcont;
    bool wr = top->buf_wr_en;
    int wr_addr = top->buf_wr_addr;
    std::array<uint8_t, 16> wr_bytes;
    for (int i = 0; i < 16; i++) wr_bytes[i] = uint8_t(get_bits(top->buf_wr_data, 120 - 8 * i, 8));
    bool stat = top->stat_valid && top->stat_ready;
    uint64_t stat_ev = top->stat_ev;
    bool ack = top->cfg_ack;
    uint32_t rdata = top->cfg_rdata;
    CHECK(top->dec_ready, "dec_ready low");

    top->core_clk = 1;
    top->eval();
    top->cfg_req = 0;

    for (int p = 0; p < PORTS; p++) {
      if ((hdr_pop >> p) & 1) {
        CHECK(!port[p].hdr.empty(), "header pop on empty FIFO %d", p);
        if (!port[p].hdr.empty()) {
          Fragment f = port[p].hdr.front().second;
          f.popped = cycle;
          if (defer_port[p]) deferred.push_back({p, f});
          else model.fragment(p, f);
          port[p].hdr.pop_front();
        }
        port_pop_cycle[p] = cycle;
      }
      if ((pay_pop >> p) & 1) {
        CHECK(!port[p].pay.empty(), "payload pop on empty FIFO %d", p);
        if (!port[p].pay.empty()) port[p].pay.pop_front();
      }
    }
    if (hdr_pop) last_pop_cycle = cycle;
    if (evt) last_evt_cycle = cycle;
    if (dec) last_dec_cycle = cycle;
    if (enq) last_enq_cycle = cycle;
    if (evt) on_event(evt_word);
    if (dec) {
      uint16_t w = decisions.front().word;
      decision_log.push_back({cycle, decisions.front().port, ((w >> 11) & 3) == VRD_ADMIT ? int(w & 0x7F) : 0});
    }
    if (dec) decisions.pop_front();
    if (fl) {
      CHECK(!prefetch.empty(), "fl_pop with an empty prefetch");
      if (!prefetch.empty()) {
        int c = prefetch.front();
        prefetch.pop_front();
        owned[c] = 1;
        next_cell[c] = -1;
        cells_popped++;
        last_grant[c] = long(grant_log.size());
        grant_log.push_back({cycle, c, -1});
      }
    }
    // The cell manager empties its prefetch in a core reset, as the write engine its count.
    if (!top->core_rst_n)
      while (!prefetch.empty()) {
        free_list.push_front(prefetch.back());
        prefetch.pop_back();
      }
    fill_announce = top->core_rst_n && prefetch.size() < 4 && !free_list.empty() && cycle % fill_period == 0 &&
                    chance(fl_valid_pct);
    if (fill_announce) {
      prefetch.push_back(free_list.front());
      free_list.pop_front();
    }
    if (link) {
      CHECK(owned[link_from] && owned[link_to], "link %d -> %d on unowned cells", link_from, link_to);
      next_cell[link_from] = link_to;
      link_log.push_back(cycle);
    }
    if (wr) {
      CHECK(owned[wr_addr >> 2], "buffer write to unowned cell %d", wr_addr >> 2);
      buffer[wr_addr] = wr_bytes;
      written[wr_addr] = 1;
    }
    if (afree) {
      CHECK(afree_count > 0, "abort free of zero cells");
      std::vector<int> chain = walk(afree_head, afree_tail, afree_count, "abort");
      cells_freed += afree_count;
      attribute(chain, afree_tcont / 64);
      release(chain);
    }
    if (enq) on_commit(enq_queue, enq_head, enq_tail, enq_desc);
    if (stat) stats[{int((stat_ev >> 31) & 7), int((stat_ev >> 14) & 0xF)}]++;
    if (ack) {
      cfg_busy = false;
      cfg_acks++;
      cfg_last_rdata = rdata;
      cfg_ack_cycle = cycle;
    }
    if (stat) stat_log.push_back({cycle, int((stat_ev >> 31) & 7), int((stat_ev >> 14) & 0xF), int((stat_ev >> 20) & 0x7FF)});
    cycle++;
  }

  void run(int n) {
    for (int i = 0; i < n; i++) step();
  }

  void reset() {
    top->core_rst_n = 0;
    top->start = 0;
    top->cfg_req = 0;
    top->age_tick = 1000000;
    top->age_limit = 127;
    run(4);
    top->core_rst_n = 1;
    place(0, resync_probe());
    int limit = 10000;
    while (!top->init_done && limit--) step();
    CHECK(top->init_done, "init_done never rose");
    // nothing may be popped before start
    int popped = 0;
    for (int i = 0; i < 50; i++) {
      drive();
      top->core_clk = 0;
      top->eval();
      popped += top->hdr_pop != 0 || top->pay_pop != 0;
      top->core_clk = 1;
      top->eval();
      cycle++;
    }
    CHECK(popped == 0, "FIFO popped before start");
    // a record leaves a FIFO only by a pop, so the probe goes a few cycles ahead of start
    port[0].hdr.clear();
    run(3);
    top->start = 1;
    time_offset = cycle - design_time();
  }

  // the design's core time in cycles from its fifths, read only to count wraps
  // of the end times, before the 17-bit count of fifths first wraps
  uint64_t design_time() { return top->rootp->core_pipeline__DOT__core_fifths / 5; }

  // the request goes out with the next step
  void cfg_start(bool we, int addr, uint32_t wdata) {
    top->cfg_req = 1;
    top->cfg_we = we;
    top->cfg_addr = addr;
    top->cfg_wdata = wdata;
    cfg_busy = true;
  }

  uint32_t cfg_access(bool we, int addr, uint32_t wdata) {
    cfg_start(we, addr, wdata);
    int limit = 200;
    while (cfg_busy && limit--) step();
    CHECK(!cfg_busy, "register access to %04x never acknowledged", addr);
    return cfg_last_rdata;
  }

  static uint32_t config_word(const Config& k) {
    return (uint32_t(k.valid) << 17) | (uint32_t(k.pid_hi) << 13) | (uint32_t(k.tcont) << 7) | (uint32_t(k.color) << 5);
  }

  void configure(int ctx, const Config& k) {
    uint32_t word = config_word(k);
    cfg_access(true, 0x1000 + ctx, word);
    model.remap(ctx, k);
    uint32_t back = cfg_access(false, 0x1000 + ctx, 0);
    CHECK(back == word, "context %03x reads back %05x, wrote %05x", ctx, back, word);
  }

  bool idle() {
    for (int p = 0; p < PORTS; p++)
      if (!port[p].pending.empty() || !port[p].hdr.empty() || !port[p].pay.empty() || !port[p].paced.empty() ||
          port[p].stream_pos < port[p].streaming.size())
        return false;
    if (!decisions.empty() || top->evt_valid || top->enq_valid || top->afree_valid || top->stat_valid)
      return false;
    return true;
  }

  // run until everything offered has gone through, then a little longer
  void drain(int limit = 2000000) {
    int quiet = 0;
    while (quiet < 200 && limit--) {
      step();
      quiet = idle() ? quiet + 1 : 0;
    }
    CHECK(quiet >= 200, "traffic did not drain");
    if (quiet < 200) dump();
  }

  void dump() {
    for (int p = 0; p < PORTS; p++)
      std::printf("port %d: pending %zu hdr %zu pay %zu stream %zu/%zu\n", p, port[p].pending.size(), port[p].hdr.size(),
                  port[p].pay.size(), port[p].stream_pos, port[p].streaming.size());
    std::printf("decisions %zu evt_valid %d enq %d afree %d stat %d fl %zu\n", decisions.size(), top->evt_valid,
                top->enq_valid, top->afree_valid, top->stat_valid, free_list.size());
  }

  void begin_flush(int d) {
    flush_req[d] = true;
    model.flush(d);
  }

  void flush_device(int d) {
    begin_flush(d);
    finish_flush(d);
  }

  void finish_flush(int d) {
    int limit = 100000;
    while (!((top->dev_flush_ack >> d) & 1) && limit--) step();
    CHECK((top->dev_flush_ack >> d) & 1, "dev_flush_ack %d never rose", d);
    flush_ack_cycle = cycle;
    // the monitor resets the FIFOs of the device
    for (int p = 4 * d; p < 4 * d + 4; p++) {
      port[p].hdr.clear();
      port[p].pay.clear();
      port[p].paced.clear();
      port[p].streaming.clear();
      port[p].stream_pos = 0;
    }
    run(5);
    flush_req[d] = false;
    limit = 1000;
    while (((top->dev_flush_ack >> d) & 1) && limit--) step();
    CHECK(!((top->dev_flush_ack >> d) & 1), "dev_flush_ack %d never fell", d);
  }

  // fragments held back from the model, in the order the core popped them
  void release_deferred(int p) {
    defer_port[p] = false;
    for (auto& [q, f] : deferred) model.fragment(q, f);
    deferred.clear();
  }

  long stat_count(int kind, int reason = 0) {
    auto it = stats.find({kind, reason});
    return it == stats.end() ? 0 : it->second;
  }

  void final_checks(const char* name, bool report = true) {
    for (auto& [ctx, q] : model.events) CHECK(q.empty(), "%s: %zu events of ctx %03x never seen", name, q.size(), ctx);
    for (auto& [queue, q] : model.commits)
      for (auto& e : q) CHECK(e.uncertain, "%s: frame of Port-ID %03x on queue %d never committed", name, e.port_id, queue);
    CHECK(cells_granted == cells_freed + cells_committed,
          "%s: %ld cells granted, %ld freed by abort, %ld committed", name, cells_granted, cells_freed, cells_committed);
    CHECK(cells_popped == cells_granted, "%s: %ld cells popped, %ld granted", name, cells_popped, cells_granted);
    CHECK(int(free_list.size() + prefetch.size()) == CELLS, "%s: free list and prefetch hold %zu cells", name,
          free_list.size() + prefetch.size());
    if (model.exact) {
      for (auto& [key, n] : model.stats)
        CHECK(stat_count(key.first, key.second) == n, "%s: statistics kind %d reason %d: %ld, expected %ld", name,
              key.first, key.second, stat_count(key.first, key.second), n);
      for (auto& [key, n] : stats)
        CHECK(model.stats.count(key), "%s: unexpected statistics kind %d reason %d (%ld)", name, key.first,
              key.second, n);
    }
    if (report)
      std::printf("%s: %ld cycles, %ld frames committed, %ld cells granted, %ld freed by abort, stats%s checked\n",
                  name, (long)cycle, frames_committed, cells_granted, cells_freed, model.exact ? "" : " not");
  }
};

Fragment frag(int pid, bool end, int len, std::mt19937_64& rng) {
  Fragment f;
  f.pid = pid;
  f.end = end;
  f.data.resize(len);
  for (auto& b : f.data) b = uint8_t(rng());
  return f;
}

Fragment resync_record() {
  Fragment f;
  f.resync = true;
  return f;
}

int ctx_of(int port, int pid) { return port * 256 + (pid & 0xFF); }

// a context leaves the discarding state of the init sweep at its first end fragment
void prime(Bench& b, int port, int pid) {
  b.place(port, frag(pid, true, 5, b.rng));
}

// (a) receive reset while the end header of C's frame waits in the header FIFO
void test_reset_end_waiting() {
  Bench b(11);
  b.reset();
  const int p = 1, pid = 0x322, c = ctx_of(p, pid), pid_early = 0x323;
  b.configure(c, {true, 3, 5, 1});
  b.configure(ctx_of(p, pid_early), {true, 3, 5, 1});
  prime(b, p, pid_early);
  b.drain();

  // a header already selected when the device goes down stays in its FIFO
  b.place(p, frag(pid_early, false, 100, b.rng));
  b.run(2);
  b.begin_flush(0);
  b.run(3);
  CHECK(b.port[p].hdr.size() == 1, "header selected before the flush was popped");
  b.finish_flush(0);

  prime(b, p, pid);
  b.place(p, frag(pid, false, 100, b.rng));
  b.drain();

  // the end fragment arrives in the cycle the device goes down
  b.place(p, frag(pid, true, 50, b.rng));
  b.begin_flush(0);
  b.run(3);
  CHECK(b.port[p].hdr.size() == 1, "end header of C was popped during the flush");
  b.finish_flush(0);

  // the tail of a frame whose head was lost, then a whole frame
  b.place(p, frag(pid, false, 40, b.rng));
  b.place(p, frag(pid, true, 30, b.rng));
  b.place(p, frag(pid, false, 120, b.rng));
  b.place(p, frag(pid, true, 80, b.rng));
  b.drain();
  CHECK(b.frames_committed == 1, "(a) %ld frames committed, expected 1", b.frames_committed);
  CHECK(b.stat_count(STK_DROP, RSN_CLOCK_LOSS) == 1, "(a) clock-loss drops %ld", b.stat_count(STK_DROP, RSN_CLOCK_LOSS));
  b.final_checks("reset_end_waiting");
}

// (b) receive reset with three 10-byte fragments queued and their payload in the FIFO
void test_reset_queued_payload() {
  Bench b(12);
  b.reset();
  const int p = 5;
  const int pid_a = 0x410, pid_b = 0x411, pid_c = 0x412;
  b.configure(ctx_of(p, pid_a), {true, 4, 7, 0});
  b.configure(ctx_of(p, pid_b), {true, 4, 7, 2});
  b.configure(ctx_of(p, pid_c), {true, 4, 8, 0});
  for (int pid : {pid_a, pid_b, pid_c}) prime(b, p, pid);
  b.place(p, frag(pid_a, false, 10, b.rng));
  b.drain();

  // B's first fragment waits for its decision and holds the three fragments of A behind it
  b.hold_decisions = true;
  b.place(p, frag(pid_b, false, 100, b.rng));
  for (int i = 0; i < 3; i++) b.place(p, frag(pid_a, false, 10, b.rng));
  b.run(60);
  // the engine may hold two words of B while it waits, the words of A are all still in the FIFO
  CHECK(b.port[p].hdr.empty() && b.port[p].pay.size() >= 3 * 3 + 25 - 2, "(b) setup: %zu headers, %zu words left",
        b.port[p].hdr.size(), b.port[p].pay.size());
  b.begin_flush(1);
  b.run(20);
  b.hold_decisions = false;
  b.finish_flush(1);

  // after the link returns every frame must carry its own payload
  for (int pid : {pid_a, pid_b, pid_c}) prime(b, p, pid);
  for (int i = 0; i < 6; i++) {
    int pid = i % 2 ? pid_c : pid_a;
    b.place(p, frag(pid, false, 10 + i, b.rng));
    b.place(p, frag(pid, true, 70 + 13 * i, b.rng));
  }
  b.drain();
  CHECK(b.frames_committed == 6, "(b) %ld frames committed, expected 6", b.frames_committed);
  CHECK(b.stat_count(STK_DROP, RSN_CLOCK_LOSS) == 2, "(b) clock-loss drops %ld, expected 2",
        b.stat_count(STK_DROP, RSN_CLOCK_LOSS));
  b.final_checks("reset_queued_payload");
}

// (c) remap mid-frame: F is aborted, G is discarded to its end
void test_remap() {
  Bench b(13);
  b.reset();
  const int p = 2, c = ctx_of(p, 0x34);
  b.configure(c, {true, 1, 3, 0});
  prime(b, p, 0x134);
  b.place(p, frag(0x134, false, 100, b.rng));
  b.drain();
  b.configure(c, {true, 2, 3, 0});
  b.place(p, frag(0x134, false, 100, b.rng));
  b.place(p, frag(0x134, true, 60, b.rng));
  b.place(p, frag(0x234, false, 80, b.rng));
  b.place(p, frag(0x234, false, 80, b.rng));
  b.place(p, frag(0x234, true, 50, b.rng));
  b.place(p, frag(0x234, false, 90, b.rng));
  b.place(p, frag(0x234, true, 90, b.rng));
  b.drain();
  CHECK(b.stat_count(STK_DROP, RSN_REMAP) == 1, "(c) remap drops %ld", b.stat_count(STK_DROP, RSN_REMAP));
  CHECK(b.stat_count(STK_DISCARD) == 3 + 1, "(c) discards %ld", b.stat_count(STK_DISCARD));
  CHECK(b.stat_count(STK_UNKNOWN) == 2, "(c) unknown %ld", b.stat_count(STK_UNKNOWN));
  CHECK(b.frames_committed == 1, "(c) %ld frames committed", b.frames_committed);
  b.final_checks("remap");
}

// (d) an uncorrectable header, also when it hid the first fragment
void test_resync() {
  Bench b(14);
  b.reset();
  const int p = 6, pid_x = 0x0A1, pid_y = 0x0A2;
  b.configure(ctx_of(p, pid_x), {true, 0, 9, 1});
  b.configure(ctx_of(p, pid_y), {true, 0, 9, 1});
  prime(b, p, pid_x);
  prime(b, p, pid_y);
  b.place(p, frag(pid_x, false, 200, b.rng));
  b.place(p, resync_record());
  b.place(p, frag(pid_y, false, 70, b.rng));   // Y's first fragment was the one lost
  b.place(p, frag(pid_x, false, 100, b.rng));
  b.place(p, frag(pid_y, true, 70, b.rng));
  b.place(p, frag(pid_x, true, 100, b.rng));
  b.place(p, frag(pid_x, true, 100, b.rng));
  b.place(p, frag(pid_y, false, 64, b.rng));
  b.place(p, frag(pid_y, true, 1, b.rng));
  b.drain();
  CHECK(b.stat_count(STK_DROP, RSN_RESYNC) == 1, "(d) resync drops %ld", b.stat_count(STK_DROP, RSN_RESYNC));
  CHECK(b.frames_committed == 2, "(d) %ld frames committed", b.frames_committed);
  b.final_checks("resync");
}

// (e) ageing aborts a silent frame, a busy one survives
void test_ageing() {
  Bench b(15);
  b.reset();
  b.top->age_tick = 40;
  b.top->age_limit = 3;
  const int p = 3, pid_z = 0x7F0, pid_w = 0x7F1;
  b.configure(ctx_of(p, pid_z), {true, 7, 1, 2});
  b.configure(ctx_of(p, pid_w), {true, 7, 2, 2});
  prime(b, p, pid_z);
  prime(b, p, pid_w);
  b.place(p, frag(pid_z, false, 100, b.rng));
  // a lap of the scan takes at least 2,048 cycles and moves the time by one tick
  for (int i = 0; i < 60; i++) {
    b.place(p, frag(pid_w, false, 20, b.rng));
    b.run(300);
  }
  b.place(p, frag(pid_w, true, 20, b.rng));
  b.place(p, frag(pid_z, true, 20, b.rng));
  b.drain();
  // the model knows no time, so the ageing abort is counted here
  CHECK(b.stat_count(STK_DROP, RSN_AGEING) == 1, "(e) ageing drops %ld", b.stat_count(STK_DROP, RSN_AGEING));
  CHECK(b.frames_committed == 1, "(e) %ld frames committed", b.frames_committed);
  b.model.exact = false;
  b.model.commits.clear();
  b.final_checks("ageing");
}

// back-to-back fragments of one context on two and three ports, so the classifier
// forwards the decisions two and three operations ahead, and on one port alone
void test_burst() {
  Bench b(16);
  b.reset();
  b.latency_max = 8;
  const int pids[3] = {0x155, 0x255, 0x355};
  for (int p = 0; p < 3; p++) b.configure(ctx_of(p, pids[p]), {true, p + 1, 4, p});
  b.run(20);
  for (int p = 0; p < 3; p++) {
    prime(b, p, pids[p]);
    for (int frame = 0; frame < (p == 2 ? 6 : 12); frame++) {
      int n = 2 + frame % 9;
      for (int i = 0; i < n; i++) b.place(p, frag(pids[p], i == n - 1, 5 + (frame * 7 + i * 13 + p) % 70, b.rng));
    }
  }
  b.drain();
  CHECK(b.frames_committed >= 25, "(burst) %ld frames committed", b.frames_committed);
  b.final_checks("burst");
}

// a run of RESYNC records waits for the sweep instead of wrapping the epoch
void test_epoch_window() {
  Bench b(17);
  b.reset();
  const int p = 4, pid = 0x0C4;
  b.configure(ctx_of(p, pid), {true, 0, 12, 3});
  prime(b, p, pid);
  b.place(p, frag(pid, false, 300, b.rng));
  b.drain();
  // 48 advances bring a 4-bit epoch back to the value the context holds
  for (int i = 0; i < 48; i++) b.place(p, resync_record());
  b.place(p, frag(pid, true, 30, b.rng));
  b.place(p, frag(pid, false, 100, b.rng));
  b.place(p, frag(pid, true, 100, b.rng));
  uint64_t before = b.cycle;
  b.drain();
  CHECK(b.stat_count(STK_DROP, RSN_RESYNC) == 1, "(epoch) resync drops %ld", b.stat_count(STK_DROP, RSN_RESYNC));
  CHECK(b.frames_committed == 1, "(epoch) %ld frames committed", b.frames_committed);
  // at most fifteen advances fit between two lap ends of the port, and lap ends are 2,048 cycles apart
  CHECK(b.cycle - before > 2 * 2048, "(epoch) records went through in %ld cycles", long(b.cycle - before));
  b.final_checks("epoch_window");
}

// core reset in mid-traffic, a register access in the first cycle after it, then traffic again
void test_core_reset() {
  Bench b(18);
  b.reset();
  const int p = 7, pid_a = 0x3E0, pid_b = 0x3E1;
  b.configure(ctx_of(p, pid_a), {true, 3, 60, 0});
  b.configure(ctx_of(p, pid_b), {true, 3, 61, 0});
  prime(b, p, pid_a);
  prime(b, p, pid_b);
  b.place(p, frag(pid_a, false, 500, b.rng));
  b.place(p, frag(pid_b, true, 200, b.rng));
  b.drain();
  b.place(p, frag(pid_a, false, 700, b.rng));
  b.run(12);

  // the reset controller holds the receivers and empties their FIFOs
  b.top->core_rst_n = 0;
  b.run(3);
  for (auto& x : b.port) {
    x.hdr.clear();
    x.pay.clear();
    x.paced.clear();
    x.streaming.clear();
    x.stream_pos = 0;
  }
  b.reset_stubs();
  b.cells_granted = b.cells_popped = b.cells_freed = b.cells_committed = 0;
  // configuration survives a datapath reset, the context state does not
  std::vector<Config> kept(b.model.cfg, b.model.cfg + CONTEXTS);
  b.model = Model();
  std::copy(kept.begin(), kept.end(), b.model.cfg);
  b.model.rule.seed = b.rule.seed;
  b.rule.count.clear();
  b.rule.drop_bit.clear();
  b.model.exact = false;
  b.top->start = 0;
  b.top->core_rst_n = 1;
  b.top->cfg_req = 1;
  b.top->cfg_we = 0;
  b.top->cfg_addr = 0x1000 + ctx_of(p, pid_a);
  b.cfg_busy = true;
  b.place(p, frag(pid_a, true, 100, b.rng));
  int limit = 10000;
  while (!b.top->init_done && limit--) b.step();
  CHECK(b.cfg_busy, "(reset) register access acknowledged during the init sweep");
  CHECK(b.port[p].hdr.size() == 1, "(reset) header popped before start");
  b.cfg_busy = false;
  b.top->start = 1;
  b.place(p, frag(pid_b, true, 5, b.rng));
  b.place(p, frag(pid_a, false, 90, b.rng));
  b.place(p, frag(pid_a, true, 90, b.rng));
  b.place(p, frag(pid_b, true, 190, b.rng));
  b.drain();
  CHECK(b.stat_count(STK_DROP, RSN_CORE_RESET) == 1, "(reset) core-reset drops %ld",
        b.stat_count(STK_DROP, RSN_CORE_RESET));
  CHECK(b.frames_committed == 1 + 2, "(reset) %ld frames committed", b.frames_committed);
  b.final_checks("core_reset");
}

// service rate with 5-byte fragments of four interleaved contexts on every port,
// so each fragment misses the write-state cache; the in-spec worst case needs
// 75 M fragments/s, 0.75 per core cycle
void test_rate() {
  Bench b(19);
  b.reset();
  b.latency_min = 20;
  b.latency_max = 40;
  for (int p = 0; p < PORTS; p++)
    for (int k = 0; k < 4; k++) {
      int pid = 0x600 + p * 16 + k;
      b.configure(ctx_of(p, pid), {true, 6, k, 0});
      prime(b, p, pid);
    }
  b.drain();
  for (int frame = 0; frame < 5; frame++)
    for (int i = 0; i < 20; i++)
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < PORTS; p++) b.place(p, frag(0x600 + p * 16 + k, i == 19, 5, b.rng));
  long fragments = 0;
  for (int p = 0; p < PORTS; p++) fragments += long(b.port[p].hdr.size());
  uint64_t begin = b.cycle;
  int limit = 100000;
  auto busy = [&]() {
    for (int p = 0; p < PORTS; p++)
      if (!b.port[p].hdr.empty() || !b.port[p].pay.empty()) return true;
    return false;
  };
  while (busy() && limit--) b.step();
  double rate = double(fragments) / double(b.cycle - begin);
  std::printf("rate: %ld fragments in %ld cycles, %.3f per cycle\n", fragments, long(b.cycle - begin), rate);
  std::printf("rate: aggregate %.1f M fragments/s at the 100 MHz core clock, %.2f M/s per port\n", rate * 100.0,
              rate * 100.0 / PORTS);
  CHECK(rate >= 0.75, "(rate) %.3f fragments per cycle", rate);
  b.drain();
  CHECK(b.frames_committed == PORTS * 4 * 5, "(rate) %ld frames committed", b.frames_committed);
  b.final_checks("rate");
}

// A 1 Gb/s burst on all eight ports for 93.75 us (the traffic contract's 750 Mb/s
// over 125 us), 10-byte fragments (5 payload bytes) every 8 cycles, four contexts
// in turn on every port (A B C D A ...) and frames of 20 fragments. A context's
// last frame ends with the burst at its 13th fragment (65 bytes), so every frame
// is committed. Each record's wait runs from the cycle it is placed in its header
// FIFO, where the core sees it at once, to its pop.
constexpr int BURST_CYCLES = 9375;
constexpr int BURST_SPACING = 8;
constexpr int BURST_CONTEXTS = 4;
constexpr int BURST_FRAME = 20;
constexpr int WRITE_PERIOD = 160;   // one SPI word every 1.6 us
constexpr int WRITE_ACK_MAX = 16;

struct BurstFigures {
  long peak[PORTS] = {}, wait[PORTS] = {};
  long visits = 0, writes = 0, ack_worst = 0;
};

BurstFigures burst_run(const char* name, uint32_t age_tick, int write_port) {
  Bench b(35);
  b.reset();
  b.latency_min = 20;
  b.latency_max = 40;
  auto pid_of = [](int p, int k) { return 0x700 + p * 16 + k; };
  for (int p = 0; p < PORTS; p++)
    for (int k = 0; k < BURST_CONTEXTS; k++) {
      b.configure(ctx_of(p, pid_of(p, k)), {true, 7, k, 0});
      prime(b, p, pid_of(p, k));
    }
  b.drain();

  // The counter is past age_tick when it is lowered, so the first tick comes at
  // once and a lap is under way when the burst starts.
  b.top->age_tick = age_tick;
  b.run(50);

  // A lap shows at no port, so its visits are counted from the scan pointer.
  auto scan_ptr = [&]() { return int(b.top->rootp->core_pipeline__DOT__classifier__DOT__scan_ptr); };

  BurstFigures fig;
  const int per_port = (BURST_CYCLES + BURST_SPACING - 1) / BURST_SPACING;
  const int per_context = per_port / BURST_CONTEXTS;
  const int write_ctx = write_port >= 0 ? ctx_of(write_port, pid_of(write_port, 0)) : 0;
  const Config write_cfg{true, 7, 0, 0};
  std::deque<uint64_t> placed[PORTS];
  int sent[PORTS] = {};
  uint64_t request = 0;
  uint64_t begin = b.cycle;
  while (true) {
    uint64_t t = b.cycle - begin;
    bool queued = false;
    for (int p = 0; p < PORTS; p++) queued = queued || !b.port[p].hdr.empty();
    if (t >= uint64_t(BURST_CYCLES) && !queued) break;
    if (t > uint64_t(4 * BURST_CYCLES)) {
      CHECK(false, "(%s) records still queued %ld cycles after the burst", name, long(t) - BURST_CYCLES);
      break;
    }

    // fragments
    if (t < uint64_t(BURST_CYCLES) && t % BURST_SPACING == 0)
      for (int p = 0; p < PORTS; p++) {
        int n = sent[p]++;
        int k = n % BURST_CONTEXTS, i = n / BURST_CONTEXTS;
        bool end = i % BURST_FRAME == BURST_FRAME - 1 || i == per_context - 1;
        b.place(p, frag(pid_of(p, k), end, 5, b.rng));
        placed[p].push_back(b.cycle);
      }

    // the same word again, so no frame is touched
    if (write_port >= 0 && t < uint64_t(BURST_CYCLES) && t % WRITE_PERIOD == 0) {
      CHECK(!b.cfg_busy, "(%s) write %ld still unacknowledged after %d cycles", name, fig.writes, WRITE_PERIOD);
      if (!b.cfg_busy) {
        b.cfg_start(true, 0x1000 + write_ctx, Bench::config_word(write_cfg));
        b.model.remap(write_ctx, write_cfg);
        request = b.cycle;
        fig.writes++;
      }
    }

    std::size_t level[PORTS];
    for (int p = 0; p < PORTS; p++) {
      level[p] = b.port[p].hdr.size();
      fig.peak[p] = std::max(fig.peak[p], long(level[p]));
    }
    int acks = b.cfg_acks, ptr = scan_ptr();
    uint64_t now = b.cycle;
    b.step();
    for (int p = 0; p < PORTS; p++)
      if (b.port[p].hdr.size() < level[p]) {
        fig.wait[p] = std::max(fig.wait[p], long(now - placed[p].front()));
        placed[p].pop_front();
      }
    if (b.cfg_acks != acks) fig.ack_worst = std::max(fig.ack_worst, long(b.cfg_ack_cycle - request));
    if (t < uint64_t(BURST_CYCLES) && scan_ptr() != ptr) fig.visits++;
  }
  for (int p = 0; p < PORTS; p++) CHECK(sent[p] == per_port, "(%s) port %d sent %d fragments", name, p, sent[p]);
  if (b.cfg_busy) fig.ack_worst = std::max(fig.ack_worst, long(b.cycle - request));
  if (b.cfg_busy) b.run(200);
  CHECK(!b.cfg_busy, "(%s) last register write never acknowledged", name);
  b.drain();
  CHECK(b.frames_committed == PORTS * BURST_CONTEXTS * ((per_context + BURST_FRAME - 1) / BURST_FRAME),
        "(%s) %ld frames committed", name, b.frames_committed);

  std::printf("%s: header FIFO peak per port", name);
  for (int p = 0; p < PORTS; p++) std::printf(" %ld", fig.peak[p]);
  std::printf(", worst wait per port");
  for (int p = 0; p < PORTS; p++) std::printf(" %ld", fig.wait[p]);
  std::printf(" cycles, %ld lap visits in the burst", fig.visits);
  if (write_port >= 0)
    std::printf(", %ld writes to port %d, worst acknowledge %ld cycles", fig.writes, write_port, fig.ack_worst);
  std::printf("\n");
  b.final_checks(name);
  return fig;
}

long burst_peak(const BurstFigures& fig) { return *std::max_element(fig.peak, fig.peak + PORTS); }
long burst_wait(const BurstFigures& fig) { return *std::max_element(fig.wait, fig.wait + PORTS); }

// no lap: 8 records in every 8 cycles against one selection per cycle
void test_burst_fair() {
  BurstFigures fig = burst_run("burst_fair", 100000000, -1);
  CHECK(fig.visits == 0, "(burst_fair) %ld lap visits in the burst", fig.visits);
  CHECK(burst_peak(fig) <= 3, "(burst_fair) header FIFO peak %ld records, bound 3", burst_peak(fig));
  CHECK(burst_wait(fig) <= 12, "(burst_fair) wait %ld cycles, bound 12", burst_wait(fig));
}

// Laps through the burst take forced visits only, one slot in 1,025, about 9.
void test_burst_fair_lap() {
  BurstFigures fig = burst_run("burst_fair_lap", 3000, -1);
  CHECK(fig.visits >= BURST_CYCLES / 1025, "(burst_fair_lap) %ld lap visits in the burst", fig.visits);
  CHECK(burst_peak(fig) <= 4, "(burst_fair_lap) header FIFO peak %ld records, bound 4", burst_peak(fig));
  CHECK(burst_wait(fig) <= 30, "(burst_fair_lap) wait %ld cycles, bound 30", burst_wait(fig));
}

// Each write takes a slot from its own port, and the turn rule must spread the
// 59 slots over all eight ports.
void test_burst_fair_writes() {
  for (int port : {0, 7}) {
    std::string name = "burst_fair_writes_port" + std::to_string(port);
    BurstFigures fig = burst_run(name.c_str(), 3000, port);
    long low = *std::min_element(fig.peak, fig.peak + PORTS);
    CHECK(fig.visits >= BURST_CYCLES / 1025, "(%s) %ld lap visits in the burst", name.c_str(), fig.visits);
    CHECK(fig.writes == (BURST_CYCLES + WRITE_PERIOD - 1) / WRITE_PERIOD, "(%s) %ld writes", name.c_str(), fig.writes);
    CHECK(burst_peak(fig) <= 12, "(%s) header FIFO peak %ld records, bound 12", name.c_str(), burst_peak(fig));
    CHECK(burst_peak(fig) - low <= 3, "(%s) header FIFO peaks from %ld to %ld records, bound 3 apart", name.c_str(),
          low, burst_peak(fig));
    CHECK(burst_wait(fig) <= 100, "(%s) wait %ld cycles, bound 100", name.c_str(), burst_wait(fig));
    CHECK(fig.ack_worst <= WRITE_ACK_MAX, "(%s) write acknowledged %ld cycles after its request, bound %d",
          name.c_str(), fig.ack_worst, WRITE_ACK_MAX);
  }
}

// Ports that ask for cells faster than the prefetch is filled. Each sends a
// 10-byte first fragment (5 payload bytes) every 8 cycles, on one context after
// another, and every decision admits one cell, so five ports ask for 0.625 cells
// a cycle against about 0.5 announced. A grant is matched to its port by the
// commit of its frame, and to the port's decisions in order. From a decision to
// the grant of its last cell, the other ports may take at most 8 cells for each
// cell that the port takes in that time.
constexpr int FAIR_CONTEXTS = 160;
constexpr int FAIR_SPACING = 8;
constexpr int FAIR_OTHERS_PER_CELL = 8;

void fair_grant_run(const char* name, const std::vector<int>& ports, int fill_period, int fill_pct) {
  Bench b(41);
  b.reset();
  auto pid_of = [](int k) { return 0x800 | k; };
  for (int p : ports)
    for (int k = 0; k < FAIR_CONTEXTS; k++) {
      b.configure(ctx_of(p, pid_of(k)), {true, 8, k % 64, 0});
      prime(b, p, pid_of(k));
    }
  b.drain();

  // first fragments at the line rate
  const long total = long(ports.size()) * FAIR_CONTEXTS;
  std::size_t grants_before = b.grant_log.size(), decisions_before = b.decision_log.size();
  b.fill_period = fill_period;
  b.fl_valid_pct = fill_pct;
  uint64_t begin = b.cycle;
  int sent = 0, limit = 40 * FAIR_CONTEXTS * FAIR_SPACING;
  while (long(b.grant_log.size() - grants_before) < total && limit--) {
    if (sent < FAIR_CONTEXTS && (b.cycle - begin) % FAIR_SPACING == 0) {
      for (int p : ports) b.place(p, frag(pid_of(sent), false, 5, b.rng));
      sent++;
    }
    b.step();
  }
  uint64_t end = b.cycle;
  long granted = long(b.grant_log.size() - grants_before);
  CHECK(granted == total, "(%s) %ld of %ld cells granted after %ld cycles", name, granted, total, long(end - begin));

  // end fragments of 59 bytes close every frame at 64 bytes without another cell
  b.fill_period = 1;
  b.fl_valid_pct = 100;
  for (int k = 0; k < FAIR_CONTEXTS; k++)
    for (int p : ports) b.place(p, frag(pid_of(k), true, 59, b.rng));
  b.drain();

  // grants of each port, and how many went to other ports meanwhile
  std::vector<Bench::Grant> grants(b.grant_log.begin() + long(grants_before),
                                   b.grant_log.begin() + long(grants_before + granted));
  std::vector<long> own[PORTS];
  std::vector<std::vector<long>> before(PORTS, std::vector<long>(grants.size() + 1, 0));
  for (std::size_t i = 0; i < grants.size(); i++) {
    int p = grants[i].port;
    CHECK(p >= 0 && p < PORTS, "(%s) cell %d granted in cycle %ld joined no frame", name, grants[i].cell,
          long(grants[i].cycle));
    for (int q = 0; q < PORTS; q++) before[q][i + 1] = before[q][i] + (q == p);
    if (p >= 0 && p < PORTS) own[p].push_back(long(i));
  }

  long wait[PORTS] = {}, others_worst[PORTS] = {};
  double ratio_worst[PORTS] = {};
  int over = 0;
  for (int p : ports) {
    std::size_t next = 0;
    for (std::size_t d = decisions_before; d < b.decision_log.size(); d++) {
      const auto& dec = b.decision_log[d];
      if (dec.port != p || dec.cells == 0) continue;
      next += std::size_t(dec.cells);
      if (next > own[p].size()) {
        CHECK(false, "(%s) port %d: decision in cycle %ld never got its cells", name, p, long(dec.cycle));
        wait[p] = std::max(wait[p], long(end - dec.cycle));
        break;
      }
      long last = own[p][next - 1];
      long first = long(std::lower_bound(grants.begin(), grants.end(), dec.cycle,
                                         [](const Bench::Grant& g, uint64_t c) { return g.cycle < c; }) -
                        grants.begin());
      long mine = before[p][last + 1] - before[p][first];
      long others = (last + 1 - first) - mine;
      double ratio = mine > 0 ? double(others) / double(mine) : double(others);
      wait[p] = std::max(wait[p], long(grants[last].cycle - dec.cycle));
      others_worst[p] = std::max(others_worst[p], others);
      ratio_worst[p] = std::max(ratio_worst[p], ratio);
      if (others > long(FAIR_OTHERS_PER_CELL) * mine) over++;
    }
  }

  std::printf("%s: %ld cells to %zu ports in %ld cycles (%.3f a cycle), cells per port", name, granted,
              ports.size(), long(end - begin), double(granted) / double(end - begin));
  for (int p : ports) std::printf(" %zu", own[p].size());
  std::printf("\n%s: worst wait per port from a decision to its last cell", name);
  for (int p : ports) std::printf(" %ld", wait[p]);
  std::printf(" cycles, most grants to other ports in that time");
  for (int p : ports) std::printf(" %ld", others_worst[p]);
  std::printf(", most per cell of the port");
  for (int p : ports) std::printf(" %.2f", ratio_worst[p]);
  std::printf("\n");
  CHECK(over == 0, "(%s) %d decisions saw more than %d grants to other ports per cell of their port", name, over,
        FAIR_OTHERS_PER_CELL);
  CHECK(b.frames_committed == total, "(%s) %ld frames committed", name, b.frames_committed);
  b.final_checks(name);
}

// Five ports, then all eight, each with a cell announced every other cycle and
// then in each cycle with a chance of one half. With an even number of ports
// asking, a grant that may be spent on a cycle without a cell lets every other
// port fall into step with the empty cycles.
void test_fair_grant() {
  for (const std::vector<int>& ports : {std::vector<int>{0, 1, 3, 4, 6}, std::vector<int>{0, 1, 2, 3, 4, 5, 6, 7}}) {
    std::string tag = " " + std::to_string(ports.size()) + " ports";
    fair_grant_run(("fair_grant_alternate" + tag).c_str(), ports, 2, 100);
    fair_grant_run(("fair_grant_random" + tag).c_str(), ports, 1, 50);
  }
}

// Eight ports start a long first fragment within eight cycles, every decision
// admits all its cells and the stub announces a cell in every cycle, so the
// ports together could take a cell in every cycle. The write engine grants the
// free list at most three times in a row, which leaves the cell manager a
// cycle without a link write in every four.
constexpr int LONG_FIRST_BYTES = 1536;
constexpr int GRANT_STREAK = 3;

long longest_streak(const std::vector<uint64_t>& cycles, std::size_t from) {
  long longest = 0, streak = 0;
  for (std::size_t i = from; i < cycles.size(); i++) {
    streak = i > from && cycles[i] == cycles[i - 1] + 1 ? streak + 1 : 1;
    longest = std::max(longest, streak);
  }
  return longest;
}

void test_long_fragment_grants() {
  const char* name = "long_fragment_grants";
  Bench b(44);
  b.reset();
  auto pid_of = [](int p) { return 0xA40 | p; };
  for (int p = 0; p < PORTS; p++) {
    b.configure(ctx_of(p, pid_of(p)), {true, 0xA, p, 0});
    prime(b, p, pid_of(p));
  }
  b.drain();

  std::size_t grants_before = b.grant_log.size(), links_before = b.link_log.size();
  const long total = long(PORTS) * cells_for(LONG_FIRST_BYTES);
  uint64_t begin = b.cycle;
  for (int p = 0; p < PORTS; p++) {
    b.place(p, frag(pid_of(p), false, LONG_FIRST_BYTES, b.rng));
    b.step();
  }
  int limit = 20000;
  while (long(b.grant_log.size() - grants_before) < total && limit--) b.step();
  long granted = long(b.grant_log.size() - grants_before);
  CHECK(granted == total, "(%s) %ld of %ld cells granted after %ld cycles", name, granted, total,
        long(b.cycle - begin));
  uint64_t first = granted > 0 ? b.grant_log[grants_before].cycle : 0;
  uint64_t last = granted > 0 ? b.grant_log.back().cycle : 0;

  // end fragments of 40 bytes, one more cell each
  for (int p = 0; p < PORTS; p++) b.place(p, frag(pid_of(p), true, 40, b.rng));
  b.drain();

  std::vector<uint64_t> grant_cycles;
  for (std::size_t i = grants_before; i < b.grant_log.size(); i++) grant_cycles.push_back(b.grant_log[i].cycle);
  long pop_streak = longest_streak(grant_cycles, 0);
  long link_streak = longest_streak(b.link_log, links_before);
  std::printf("%s: %ld cells of the first fragments granted in cycles %ld to %ld after the first header (%.3f a cycle), "
              "longest run of fl_pop %ld cycles and of link_wr %ld cycles over the case (%zu grants, %zu link writes)\n",
              name, granted, long(first - begin), long(last - begin),
              granted > 0 ? double(granted) / double(last - first + 1) : 0.0, pop_streak, link_streak,
              grant_cycles.size(), b.link_log.size() - links_before);
  CHECK(pop_streak <= GRANT_STREAK, "(%s) fl_pop high in %ld cycles in a row, at most %d allowed", name, pop_streak,
        GRANT_STREAK);
  CHECK(link_streak <= GRANT_STREAK, "(%s) link_wr high in %ld cycles in a row, at most %d allowed", name,
        link_streak, GRANT_STREAK);
  CHECK(b.frames_committed == PORTS, "(%s) %ld frames committed", name, b.frames_committed);
  b.final_checks(name);
}

// fragments cut by a full payload FIFO: each aborts its frame with OVERRUN, whether
// the cut is in a first, middle or end fragment, with or without the resync record
// that the receiver writes behind it
Fragment cut_frag(int pid, bool end, int len, int cut, std::mt19937_64& rng) {
  Fragment f = frag(pid, end, len, rng);
  f.cut = cut;
  return f;
}

void test_cut() {
  Bench b(20);
  b.reset();
  const int p = 2, pid_a = 0x1A0, pid_b = 0x1A1, pid_c = 0x1A2, pid_d = 0x1A3;
  const int pids[4] = {pid_a, pid_b, pid_c, pid_d};
  for (int pid : pids) {
    b.configure(ctx_of(p, pid), {true, 1, 9, 1});
    prime(b, p, pid);
  }
  b.drain();

  // an end fragment padded from its sixth word
  b.place(p, frag(pid_a, false, 100, b.rng));
  b.place(p, cut_frag(pid_a, true, 80, 5, b.rng));
  b.place(p, resync_record());
  b.drain();
  CHECK(b.frames_committed == 0, "(cut) end fragment: %ld frames committed", b.frames_committed);
  CHECK(b.stat_count(STK_DROP, RSN_OVERRUN) == 1, "(cut) end fragment: %ld overrun drops",
        b.stat_count(STK_DROP, RSN_OVERRUN));

  // a middle fragment cut, the resync record behind it, then the rest of the frame and a new one
  prime(b, p, pid_b);
  b.place(p, frag(pid_b, false, 100, b.rng));
  b.place(p, cut_frag(pid_b, false, 100, 3, b.rng));
  b.place(p, resync_record());
  b.place(p, frag(pid_b, false, 60, b.rng));
  b.place(p, frag(pid_b, true, 40, b.rng));
  b.place(p, frag(pid_b, true, 70, b.rng));
  b.drain();
  CHECK(b.frames_committed == 1, "(cut) middle fragment: %ld frames committed", b.frames_committed);

  // a middle fragment padded from its first word and no resync record, so the write
  // engine alone must discard the rest, including a fragment that adds cells
  for (int pid : pids) prime(b, p, pid);
  b.place(p, frag(pid_c, false, 200, b.rng));
  b.place(p, cut_frag(pid_c, false, 100, 0, b.rng));
  b.place(p, frag(pid_c, false, 150, b.rng));
  b.place(p, frag(pid_c, true, 30, b.rng));
  b.place(p, frag(pid_c, true, 90, b.rng));
  b.drain();
  CHECK(b.frames_committed == 2, "(cut) no resync: %ld frames committed", b.frames_committed);

  // a frame of one fragment cut in its last word
  b.place(p, cut_frag(pid_d, true, 90, 22, b.rng));
  b.place(p, resync_record());
  b.place(p, frag(pid_d, true, 65, b.rng));
  b.place(p, frag(pid_d, true, 65, b.rng));
  b.drain();

  CHECK(b.stat_count(STK_DROP, RSN_OVERRUN) == 4, "(cut) %ld overrun drops, expected 4",
        b.stat_count(STK_DROP, RSN_OVERRUN));
  CHECK(b.frames_committed == 3, "(cut) %ld frames committed, expected 3", b.frames_committed);
  b.final_checks("cut");
}

// Fragments that take a frame past 9,216 bytes, cut or not. A cut end or
// middle fragment aborts the frame with OVERRUN in place of the OVERSIZE that
// the classifier queued, and an uncut one with OVERSIZE.
void test_cut_oversize() {
  Bench b(26);
  b.reset();
  const int p = 4, pid = 0x3D5, other = 0x3D6;
  b.configure(ctx_of(p, pid), {true, 3, 17, 2});
  b.configure(ctx_of(p, other), {true, 3, 18, 0});
  prime(b, p, pid);
  prime(b, p, other);
  b.drain();

  // end fragment cut at its 101st word, 9,500 bytes
  b.place(p, frag(pid, false, 4000, b.rng));
  b.place(p, frag(pid, false, 4000, b.rng));
  b.place(p, cut_frag(pid, true, 1500, 100, b.rng));
  b.place(p, resync_record());
  b.drain();
  CHECK(b.stat_count(STK_DROP, RSN_OVERRUN) == 1 && b.stat_count(STK_DROP, RSN_OVERSIZE) == 0,
        "(cut oversize) end fragment: %ld OVERRUN, %ld OVERSIZE", b.stat_count(STK_DROP, RSN_OVERRUN),
        b.stat_count(STK_DROP, RSN_OVERSIZE));

  // the same frame uncut, then a middle fragment cut in its first word with
  // the rest of the frame behind it, and a frame of the other context beside it
  prime(b, p, pid);
  prime(b, p, other);
  b.place(p, frag(pid, false, 4000, b.rng));
  b.place(p, frag(pid, false, 4000, b.rng));
  b.place(p, frag(pid, true, 1500, b.rng));
  b.place(p, frag(pid, false, 4095, b.rng));
  b.place(p, frag(other, false, 300, b.rng));
  b.place(p, frag(pid, false, 4095, b.rng));
  b.place(p, cut_frag(pid, false, 1100, 0, b.rng));
  b.place(p, resync_record());
  b.place(p, frag(pid, false, 200, b.rng));
  b.place(p, frag(pid, true, 60, b.rng));
  b.place(p, frag(other, true, 90, b.rng));
  b.place(p, frag(pid, false, 100, b.rng));
  b.place(p, frag(pid, true, 100, b.rng));
  b.drain();
  CHECK(b.stat_count(STK_DROP, RSN_OVERRUN) == 2, "(cut oversize) %ld OVERRUN drops, expected 2",
        b.stat_count(STK_DROP, RSN_OVERRUN));
  CHECK(b.stat_count(STK_DROP, RSN_OVERSIZE) == 1, "(cut oversize) %ld OVERSIZE drops, expected 1",
        b.stat_count(STK_DROP, RSN_OVERSIZE));
  CHECK(b.stat_count(STK_DROP, RSN_RESYNC) == 1, "(cut oversize) %ld RESYNC drops, expected 1",
        b.stat_count(STK_DROP, RSN_RESYNC));
  CHECK(b.frames_committed == 1, "(cut oversize) %ld frames committed, expected 1", b.frames_committed);
  b.final_checks("cut_oversize");
}

// Cycles of the last fragment's path through an idle core, as counted in the
// first-byte latency of the specification: header pop to event, and decision to
// enqueue. The decision arrives 22 cycles after the event, as admission's does,
// so the enqueue waits for the decision and not for the commit order's minimum
// age of the end.
constexpr int CLASSIFY_CYCLES = 6;
constexpr int COMMIT_CYCLES = 13;

void test_latency() {
  Bench b(25);
  b.reset();
  b.latency_min = b.latency_max = 22;
  const int p = 3, pid = 0x2C7;
  b.configure(ctx_of(p, pid), {true, 2, 4, 0});
  prime(b, p, pid);
  b.place(p, frag(pid, false, 60, b.rng));
  b.drain();

  // a 5-byte end fragment that adds the frame's second cell
  b.place(p, frag(pid, true, 5, b.rng));
  b.drain();
  int classify = int(b.last_evt_cycle - b.last_pop_cycle);
  int commit = int(b.last_enq_cycle - b.last_dec_cycle);
  std::printf("latency: header pop to event %d cycles, decision to enqueue %d cycles\n", classify, commit);
  CHECK(classify == CLASSIFY_CYCLES, "(latency) header pop to event %d cycles, expected %d", classify, CLASSIFY_CYCLES);
  CHECK(commit == COMMIT_CYCLES, "(latency) decision to enqueue %d cycles, expected %d", commit, COMMIT_CYCLES);
  CHECK(b.frames_committed == 1, "(latency) %ld frames committed", b.frames_committed);
  b.final_checks("latency");
}

// DR-27: a sweep visit or a context table write of one port close to a fragment of
// the same context. Each case moves one of the two in steps of one cycle across
// the other, so every distance that the selection allows is taken, in both orders.
// A header pop leaves its register two cycles after the selection, and a context
// table write is acknowledged seven cycles after its selection, one more than
// before the maximum-length stage (specification, Decisions, Classifier).
constexpr int POP_AFTER_SELECT = 2;
constexpr int CFG_ACK_AFTER_SELECT = 7;

long stat_cycle(const Bench& b, int kind, int reason, int ctx, uint64_t from) {
  for (const auto& r : b.stat_log)
    if (r.cycle >= from && r.kind == kind && r.reason == reason && r.ctx == ctx) return long(r.cycle - from);
  return -1;
}

// A remap of context C, written with its cfg_req `lead` cycles after the end
// fragment of C's frame is placed (before it for a negative lead). Write and
// fragment take effect in the order of their selection, so either the frame is
// committed and the next one discarded by the remap, or the frame is aborted with
// REMAP and the end fragment misses the table. Returns the write's selection
// minus the fragment's.
long dr27_write_trial(int lead) {
  Bench b(31);
  b.reset();
  const int p = 6, pid = 0x5A7, moved = 0x6A7, c = ctx_of(p, pid);
  const Config before{true, 5, 11, 1}, after{true, 6, 11, 1};
  b.configure(c, before);
  prime(b, p, pid);
  b.place(p, frag(pid, false, 200, b.rng));
  b.drain();

  // commits wait until the order is known, the 50-byte end fragment adds no cell
  b.enq_ready_pct = 0;
  b.defer_port[p] = true;
  uint64_t pop_before = b.port_pop_cycle[p], ack_before = b.cfg_ack_cycle;
  for (int i = 0; i < 60; i++) {
    if (i == std::max(0, -lead)) b.place(p, frag(pid, true, 50, b.rng));
    if (i == std::max(0, lead)) b.cfg_start(true, 0x1000 + c, Bench::config_word(after));
    b.step();
  }
  CHECK(b.port_pop_cycle[p] != pop_before && b.cfg_ack_cycle != ack_before,
        "(dr27 write) lead %d: end fragment or write not taken", lead);
  long distance = (long(b.cfg_ack_cycle) - CFG_ACK_AFTER_SELECT) - (long(b.port_pop_cycle[p]) - POP_AFTER_SELECT);
  bool write_first = distance < 0;
  if (write_first) b.model.remap(c, after);
  b.release_deferred(p);
  if (!write_first) b.model.remap(c, after);
  b.enq_ready_pct = 100;

  // the next frame on the new Port-ID is discarded to its end, the one after passes
  b.place(p, frag(moved, false, 100, b.rng));
  b.place(p, frag(moved, true, 50, b.rng));
  b.place(p, frag(moved, false, 120, b.rng));
  b.place(p, frag(moved, true, 70, b.rng));
  b.drain();
  CHECK(b.frames_committed == (write_first ? 1 : 2), "(dr27 write) distance %ld: %ld frames committed, expected %d",
        distance, b.frames_committed, write_first ? 1 : 2);
  CHECK(b.stat_count(STK_DROP, RSN_REMAP) == (write_first ? 1 : 0), "(dr27 write) distance %ld: %ld REMAP drops",
        distance, b.stat_count(STK_DROP, RSN_REMAP));
  b.final_checks("dr27_write", false);
  return distance;
}

// The end fragment of a stale, active context placed `place_at` cycles after the
// resync record that made it stale and started a sweep lap. The fragment or the
// visit, whichever is selected first, aborts the frame with RESYNC, the end
// fragment is discarded and leaves the context idle, and the next frame passes.
// Returns the cycle of the RESYNC drop of the context, from the record's placing.
long dr27_stale_trial(int pid, long place_at) {
  Bench b(32);
  b.reset();
  const int p = 3, c = ctx_of(p, pid);
  b.configure(c, {true, 2, 21, 2});
  prime(b, p, pid);
  b.place(p, frag(pid, false, 200, b.rng));
  b.drain();

  uint64_t start = b.cycle;
  b.place(p, resync_record());
  while (long(b.cycle - start) < place_at) b.step();
  b.place(p, frag(pid, true, 50, b.rng));
  b.drain();
  b.place(p, frag(pid, false, 100, b.rng));
  b.place(p, frag(pid, true, 80, b.rng));
  b.drain();
  CHECK(b.stat_count(STK_DROP, RSN_RESYNC) == 1, "(dr27 stale) placed at %ld: %ld RESYNC drops", place_at,
        b.stat_count(STK_DROP, RSN_RESYNC));
  CHECK(b.frames_committed == 1, "(dr27 stale) placed at %ld: next frame not committed (%ld frames)", place_at,
        b.frames_committed);
  b.final_checks("dr27_stale", false);
  return stat_cycle(b, STK_DROP, RSN_RESYNC, c, start);
}

// The end fragment of an active context placed `place_at` cycles after the frame's
// first fragment went through, near the visit that finds the context aged. Either
// the frame is committed and the visit finds the context idle, or the visit aborts
// it with AGEING and the end fragment is discarded, never both. The next frame
// passes. Returns the cycle of the AGEING drop, from the same start.
long dr27_aged_trial(int pid, long place_at) {
  Bench b(33);
  b.reset();
  // a lap per tick, so the frame is aborted at the second lap after its fragment
  b.top->age_tick = 2600;
  b.top->age_limit = 1;
  const int p = 5, c = ctx_of(p, pid);
  b.configure(c, {true, 0, 40, 0});
  prime(b, p, pid);
  b.place(p, frag(pid, false, 200, b.rng));
  b.drain();

  uint64_t start = b.cycle;
  while (long(b.cycle - start) < place_at) b.step();
  b.enq_ready_pct = 0;
  b.defer_port[p] = true;
  b.place(p, frag(pid, true, 50, b.rng));
  b.run(400);
  bool visit_first = stat_cycle(b, STK_DROP, RSN_AGEING, c, start) >= 0;
  if (visit_first) b.model.abort_frame(c, RSN_AGEING);
  b.release_deferred(p);
  b.enq_ready_pct = 100;
  b.drain();
  b.place(p, frag(pid, false, 100, b.rng));
  b.place(p, frag(pid, true, 80, b.rng));
  b.drain();
  CHECK(b.frames_committed == (visit_first ? 1 : 2), "(dr27 aged) placed at %ld: %ld frames committed, expected %d",
        place_at, b.frames_committed, visit_first ? 1 : 2);
  b.final_checks("dr27_aged", false);
  return stat_cycle(b, STK_DROP, RSN_AGEING, c, start);
}

// table write, from 12 cycles ahead of the fragment to 12 behind it
void test_dr27_write() {
  std::map<long, int> seen;
  for (int lead = -12; lead <= 12; lead++) seen[dr27_write_trial(lead)]++;
  std::printf("dr27 write: distances (write minus fragment selection):");
  for (auto& [d, n] : seen) std::printf(" %ld", d);
  std::printf("\n");
  for (int side : {-1, 1}) {
    int closest = 99;
    for (auto& [d, n] : seen)
      if (d * side > 0) closest = std::min(closest, int(d * side));
    CHECK(closest <= 4, "(dr27 write) closest write %s the fragment is %d cycles", side > 0 ? "after" : "before",
          closest);
    for (int d = closest; d <= 6; d++)
      CHECK(seen.count(d * side), "(dr27 write) no write %d cycles %s the fragment", d, side > 0 ? "after" : "before");
  }
}

// The visits of a lap follow each other a cycle apart while no header waits, so
// 64 placements up to just after the drop of the visit alone hold every distance
// between the visit and the fragment, less the one in eight where the forced
// visit of the sweep moves both. Two contexts four apart in the lap take
// different ones.
void test_dr27_stale() {
  for (int pid : {0x2B4, 0x2B8}) {
    int errors_before = errors;
    long drop = dr27_stale_trial(pid, 6000);
    CHECK(drop > 0, "(dr27 stale) Port-ID %03x: the visit alone aborted nothing", pid);
    for (long at = drop - 56; at <= drop + 8; at++) dr27_stale_trial(pid, at);
    std::printf("dr27 stale, Port-ID %03x: visit alone drops at %ld, end fragment placed at %ld to %ld, %d errors\n",
                pid, drop, drop - 56, drop + 8, errors - errors_before);
  }
}

void test_dr27_aged() {
  for (int pid : {0x0C2, 0x0C6}) {
    int errors_before = errors;
    long drop = dr27_aged_trial(pid, 12000);
    CHECK(drop > 0, "(dr27 aged) Port-ID %03x: the visit alone aborted nothing", pid);
    for (long at = drop - 56; at <= drop + 8; at++) dr27_aged_trial(pid, at);
    std::printf("dr27 aged, Port-ID %03x: visit alone drops at %ld, end fragment placed at %ld to %ld, %d errors\n",
                pid, drop, drop - 56, drop + 8, errors - errors_before);
  }
}

// DR-32: with AGE_TICK at 2,500 an idle core runs sweep laps back to back, and
// each lap visits the 256 contexts of one port in a row. Context and maximum
// table accesses to random ports at random times must each be acknowledged
// within ACK_AFTER_REQ_MAX cycles of cfg_req: selection 1 to 4 cycles after
// the request, acknowledge 7 cycles after selection (specification,
// Decisions, Classifier). The register bus gives up after 64.
constexpr int ACK_AFTER_REQ_MIN = 8;
constexpr int ACK_AFTER_REQ_MAX = 11;
constexpr int REGBUS_TIMEOUT = 64;

void test_dr32() {
  Bench b(34);
  b.reset();
  b.top->age_tick = 2500;
  b.run(5000);

  std::map<int, int> seen;
  int late = 0, timed_out = 0, accesses = 0;
  auto timed = [&](bool we, int addr, uint32_t wdata) {
    b.cfg_start(we, addr, wdata);
    uint64_t request = b.cycle;
    int limit = 400;
    while (b.cfg_busy && limit--) b.step();
    CHECK(!b.cfg_busy, "(dr32) access to %04x never acknowledged", addr);
    int cycles = int(b.cfg_ack_cycle - request);
    seen[cycles]++;
    accesses++;
    if (cycles > ACK_AFTER_REQ_MAX || cycles < ACK_AFTER_REQ_MIN) {
      late++;
      CHECK(late > 3, "(dr32) access to %04x acknowledged %d cycles after its request", addr, cycles);
    }
    if (cycles > REGBUS_TIMEOUT) timed_out++;
    return b.cfg_last_rdata;
  };

  for (int i = 0; i < 200; i++) {
    int ctx = int(b.rng() % CONTEXTS), tcont = int(b.rng() % 512);
    Config k{true, int(b.rng() % 16), int(b.rng() % 64), int(b.rng() % 4)};
    timed(true, 0x1000 + ctx, Bench::config_word(k));
    b.model.remap(ctx, k);
    b.run(int(b.rng() % 300));
    uint32_t back = timed(false, 0x1000 + ctx, 0);
    CHECK(back == Bench::config_word(k), "(dr32) context %03x reads back %05x", ctx, back);
    b.run(int(b.rng() % 300));
    int maximum = int(b.rng() % 0x4000);
    timed(true, 0x1C00 + tcont, uint32_t(maximum));
    b.run(int(b.rng() % 30));
    back = timed(false, 0x1C00 + tcont, 0);
    CHECK(back == uint32_t(maximum), "(dr32) maximum of T-CONT %d reads back %d, wrote %d", tcont, back, maximum);
    timed(true, 0x1C00 + tcont, 0);
    b.run(int(b.rng() % 300));
  }
  std::printf("dr32: %d accesses during back-to-back sweep laps, acknowledged after", accesses);
  for (auto& [cycles, n] : seen) std::printf(" %d:%d", cycles, n);
  std::printf(" cycles, %d outside %d to %d, %d past the register bus time-out\n", late, ACK_AFTER_REQ_MIN,
              ACK_AFTER_REQ_MAX, timed_out);
  CHECK(late == 0, "(dr32) %d of %d accesses acknowledged outside %d to %d cycles, %d past %d", late, accesses,
        ACK_AFTER_REQ_MIN, ACK_AFTER_REQ_MAX, timed_out, REGBUS_TIMEOUT);
  b.final_checks("dr32");
}

// Commit order. Port 4 (MAC B) and port 0 (MAC A) each have a frame open, and
// their end fragments are sent at the line rate so that the ends, by the
// record's stamp and 0.8 cycles per byte, lie a chosen distance apart.
constexpr int ORDER_PID0 = 0x0B1, ORDER_PID4 = 0x4B2;
constexpr int ORDER_LATENCY = 30;

// A frame whose end is complete waits at the head of its commit queue. The
// older end leaves its queue with its own grant, and then the hold and the
// grant of the waiting frame are each taken from a flop, so the two enqueues
// are three cycles apart. One cycle is spare.
constexpr int ORDER_GAP = 4;

// An end is enqueued ORDER_WAIT (32) cycles after it at the earliest, and the
// age flag and the enqueue grant each add a flop.
constexpr int ORDER_AGE = 34;

struct OrderTrial { long end4, end0, dec4, enq4, enq0; };

long enqueue_at(const Bench& b, int port, std::size_t from) {
  for (std::size_t i = from; i < b.enqueues.size(); i++)
    if (b.enqueues[i].port == port) return long(b.enqueues[i].cycle);
  return -1;
}

long decision_at(const Bench& b, int port, uint64_t from) {
  for (const auto& d : b.decision_log)
    if (d.cycle >= from && d.port == port) return long(d.cycle);
  return -1;
}

void order_setup(Bench& b) {
  b.reset();
  b.latency_min = b.latency_max = ORDER_LATENCY;
  b.configure(ctx_of(0, ORDER_PID0), {true, 0, 3, 0});
  b.configure(ctx_of(4, ORDER_PID4), {true, 4, 3, 1});
  prime(b, 0, ORDER_PID0);
  prime(b, 4, ORDER_PID4);
  b.drain();
}

void order_firsts(Bench& b, int bytes4, int bytes0) {
  if (bytes4 > 0) b.send(4, frag(ORDER_PID4, false, bytes4, b.rng));
  if (bytes0 > 0) b.send(0, frag(ORDER_PID0, false, bytes0, b.rng));
  b.drain();
}

// the two end fragments, port 0's ending `d` cycles after port 4's
OrderTrial order_ends(Bench& b, const Fragment& last4, const Fragment& last0, int d) {
  long time4 = long(last4.data.size() * 4 / 5), time0 = long(last0.data.size() * 4 / 5);
  long lead = time4 + d - time0;
  std::size_t mark = b.enqueues.size();
  uint64_t from = b.cycle;
  uint64_t t4 = b.cycle + uint64_t(std::max(0L, -lead)), t0 = t4 + lead;
  while (b.cycle <= std::max(t0, t4)) {
    if (b.cycle == t4) {
      b.send(4, last4);
      if (last4.cut >= 0) b.place(4, resync_record());
    }
    if (b.cycle == t0) b.send(0, last0);
    b.step();
  }
  b.drain();
  long end4 = long(t4) + time4;
  return {end4, long(t0) + time0, decision_at(b, 4, from), enqueue_at(b, 4, mark), enqueue_at(b, 0, mark)};
}

// cycles from a cycle of the trial to port 4's end, or none
std::string since(long cycle, long end4) { return cycle < 0 ? "none" : std::to_string(cycle - end4); }

// Port 0's 20-byte end fragment alone: cycles from its end to its enqueue.
long order_reference(Bench& b) {
  order_firsts(b, 0, 100);
  std::size_t mark = b.enqueues.size();
  Fragment last = frag(ORDER_PID0, true, 20, b.rng);
  long end = long(b.cycle + last.data.size() * 4 / 5);
  b.send(0, last);
  b.drain();
  long enq = enqueue_at(b, 0, mark);
  CHECK(enq >= 0, "(order) reference frame of port 0 not enqueued");
  return enq - end;
}

// Port 4's 5-byte end fragment adds the frame's second cell and waits 30
// cycles for its decision. Port 0's 20-byte end fragment adds none and ends d
// cycles later, so it would be enqueued first without the order. Port 4's own
// enqueue must take no longer from its decision than in case latency, which
// has the same frame. On a tie the lower port goes first, and a port 0 end
// that is not later waits for nothing.
void test_order_decision() {
  Bench b(41);
  order_setup(b);
  const int distances[] = {1, 2, 5, 10, 20, 0, -1};
  for (int d : distances) {
    order_firsts(b, 60, 100);
    Fragment last4 = frag(ORDER_PID4, true, 5, b.rng);
    Fragment last0 = frag(ORDER_PID0, true, 20, b.rng);
    OrderTrial t = order_ends(b, last4, last0, d);
    std::printf("order_decision: port 0 ends %+d cycles after port 4; from port 4's end: decision %s, "
                "enqueue of port 4 %s, of port 0 %s\n",
                d, since(t.dec4, t.end4).c_str(), since(t.enq4, t.end4).c_str(), since(t.enq0, t.end4).c_str());
    CHECK(t.enq4 >= 0 && t.enq0 >= 0 && t.dec4 >= 0, "(order_decision) %+d: enqueues %ld and %ld, decision %ld", d,
          t.enq4, t.enq0, t.dec4);
    if (t.enq4 < 0 || t.enq0 < 0 || t.dec4 < 0) continue;
    if (d > 0) {
      CHECK(t.enq4 < t.enq0, "(order_decision) %+d: port 0 enqueued %ld cycles before port 4", d, t.enq4 - t.enq0);
      long bound0 = std::max(t.enq4 + ORDER_GAP, t.end0 + ORDER_AGE);
      CHECK(t.enq0 <= bound0, "(order_decision) %+d: port 0 enqueued %ld cycles after port 4, bound %ld", d,
            t.enq0 - t.enq4, bound0 - t.enq4);
      CHECK(t.enq4 - t.dec4 <= COMMIT_CYCLES, "(order_decision) %+d: port 4 enqueued %ld cycles after its decision, "
            "bound %d", d, t.enq4 - t.dec4, COMMIT_CYCLES);
    } else {
      CHECK(t.enq0 < t.dec4, "(order_decision) %+d: port 0 enqueued %ld cycles after port 4's decision", d,
            t.enq0 - t.dec4);
    }
  }
  CHECK(b.frames_committed == 2 * long(std::size(distances)), "(order_decision) %ld frames committed",
        b.frames_committed);
  b.final_checks("order_decision");
}

// Port 4's 1,500-byte end fragment reaches the core first, but its end lies
// 1,200 cycles ahead. Port 0's 20-byte end fragment follows 10 cycles later,
// ends long before it and needs no decision, so it must be enqueued as soon as
// when it is alone (two cycles spare for the write port and free list that
// port 4 shares) and before port 4's end.
void test_order_no_false_hold() {
  Bench b(42);
  order_setup(b);
  long alone = order_reference(b);

  order_firsts(b, 60, 100);
  std::size_t mark = b.enqueues.size();
  uint64_t from = b.cycle;
  Fragment last4 = frag(ORDER_PID4, true, 1500, b.rng);
  long end4 = long(b.cycle + last4.data.size() * 4 / 5);
  b.send(4, last4);
  b.run(10);
  Fragment last0 = frag(ORDER_PID0, true, 20, b.rng);
  long end0 = long(b.cycle + last0.data.size() * 4 / 5);
  b.send(0, last0);
  b.drain();
  long enq0 = enqueue_at(b, 0, mark), enq4 = enqueue_at(b, 4, mark), dec4 = decision_at(b, 4, from);
  std::printf("order_no_false_hold: port 0 enqueued %ld cycles after its end (%ld alone), %ld cycles before port 4's "
              "end; port 4 decided %ld and enqueued %ld cycles after its end\n",
              enq0 - end0, alone, end4 - enq0, dec4 - end4, enq4 - end4);
  CHECK(enq0 >= 0 && enq4 >= 0, "(order_no_false_hold) enqueues %ld and %ld", enq0, enq4);
  if (enq0 >= 0) {
    CHECK(enq0 - end0 <= alone + 2, "(order_no_false_hold) port 0 enqueued %ld cycles after its end, %ld alone",
          enq0 - end0, alone);
    CHECK(enq0 < end4, "(order_no_false_hold) port 0 enqueued %ld cycles after port 4's end", enq0 - end4);
  }
  CHECK(b.frames_committed == 3, "(order_no_false_hold) %ld frames committed", b.frames_committed);
  b.final_checks("order_no_false_hold");
}

// Port 4's older end fragment belongs to a frame that is never committed:
// aborted with NO_BUFFER at its decision, cut by the payload FIFO, dropped at
// its first fragment, or dropped as a frame of one fragment (with a decision
// latency of 60 cycles, so that it comes after both ends). Port 0's end, 5
// cycles later, waits until port 4's entry has finished, which is not before
// port 4's decision. The entry sends its drop or discard count as it
// finishes, and port 0 must follow within ORDER_GAP of it. A RUNT end is
// dropped by the classifier, so port 0 never waits for it.
void test_order_abort() {
  Bench b(43);
  order_setup(b);
  long alone = order_reference(b);
  const int c4 = ctx_of(4, ORDER_PID4);
  const char* names[] = {"no_buffer", "cut", "dropped_first", "one_fragment_dropped", "runt"};
  const int kinds[] = {STK_DROP, STK_DROP, STK_DISCARD, STK_DROP, STK_DROP};
  const int reasons[] = {RSN_NO_BUFFER, RSN_OVERRUN, 0, RSN_WRED_RANDOM, RSN_RUNT};
  for (int v = 0; v < 5; v++) {
    uint64_t from = b.cycle;
    long committed = b.frames_committed;
    Fragment last4;
    b.latency_min = b.latency_max = v == 3 ? 2 * ORDER_LATENCY : ORDER_LATENCY;
    if (v == 0) {
      order_firsts(b, 60, 100);
      b.force_decision(c4, VRD_ABORT, RSN_NO_BUFFER);
      last4 = frag(ORDER_PID4, true, 5, b.rng);
    } else if (v == 1) {
      order_firsts(b, 60, 100);
      last4 = cut_frag(ORDER_PID4, true, 5, 1, b.rng);
    } else if (v == 2) {
      b.force_decision(c4, VRD_DROP, RSN_WRED_RANDOM);
      order_firsts(b, 60, 100);
      last4 = frag(ORDER_PID4, true, 5, b.rng);
    } else if (v == 3) {
      b.force_decision(c4, VRD_DROP, RSN_WRED_RANDOM);
      order_firsts(b, 0, 100);
      last4 = frag(ORDER_PID4, true, 70, b.rng);
    } else {
      order_firsts(b, 0, 100);
      last4 = frag(ORDER_PID4, true, 30, b.rng);
    }
    OrderTrial t = order_ends(b, last4, frag(ORDER_PID0, true, 20, b.rng), 5);

    // the resync record behind the cut leaves port 4's contexts stale
    if (v == 1) {
      prime(b, 4, ORDER_PID4);
      b.drain();
    }
    long count = stat_cycle(b, kinds[v], reasons[v], c4, from);
    long finished = count < 0 ? -1 : long(from) + count;
    std::printf("order_abort %s: from port 4's end: decision %s, its count %s, enqueue of port 4 %s, of port 0 %s "
                "(%ld after its end, %ld alone)\n",
                names[v], since(t.dec4, t.end4).c_str(), since(finished, t.end4).c_str(), since(t.enq4, t.end4).c_str(),
                since(t.enq0, t.end4).c_str(), t.enq0 - t.end0, alone);
    CHECK(finished >= 0, "(order_abort %s) no count of port 4's frame", names[v]);
    CHECK(t.enq4 < 0, "(order_abort %s) port 4's frame enqueued", names[v]);
    CHECK(t.enq0 >= 0, "(order_abort %s) port 0's frame never enqueued", names[v]);
    CHECK(b.frames_committed == committed + 1, "(order_abort %s) %ld frames committed", names[v],
          b.frames_committed - committed);
    if (t.enq0 < 0 || finished < 0) continue;
    if (v < 4) {
      CHECK(t.dec4 >= 0 && t.enq0 > t.dec4, "(order_abort %s) port 0 enqueued %ld cycles after port 4's decision",
            names[v], t.enq0 - t.dec4);
      CHECK(t.enq0 - finished <= ORDER_GAP,
            "(order_abort %s) port 0 enqueued %ld cycles after port 4's count, bound %d", names[v],
            t.enq0 - finished, ORDER_GAP);
    } else {
      CHECK(t.dec4 < 0, "(order_abort runt) port 4 sent an event");
      CHECK(t.enq0 - t.end0 <= alone + 2, "(order_abort runt) port 0 enqueued %ld cycles after its end, %ld alone",
            t.enq0 - t.end0, alone);
    }
  }
  CHECK(b.stat_count(STK_DROP, RSN_NO_BUFFER) == 1 && b.stat_count(STK_DROP, RSN_OVERRUN) == 1 &&
        b.stat_count(STK_DROP, RSN_WRED_RANDOM) == 2 && b.stat_count(STK_DROP, RSN_RUNT) >= 1,
        "(order_abort) drops: NO_BUFFER %ld, OVERRUN %ld, WRED_RANDOM %ld", b.stat_count(STK_DROP, RSN_NO_BUFFER),
        b.stat_count(STK_DROP, RSN_OVERRUN), b.stat_count(STK_DROP, RSN_WRED_RANDOM));
  b.final_checks("order_abort");
}

// MAC B's clock stops 10 words into port 4's 200-byte end fragment, whose
// decision has come back. Port 0's end fragment ends 10 cycles after port 4's
// would have and waits for it. Port 4's frame is aborted by the device flush,
// and port 0's frame follows as soon as port 4's entry has finished, which is
// by the flush acknowledge.
void test_order_flush() {
  Bench b(44);
  order_setup(b);
  order_firsts(b, 60, 100);
  std::size_t mark = b.enqueues.size();
  uint64_t from = b.cycle;
  Fragment last4 = frag(ORDER_PID4, true, 200, b.rng), last0 = frag(ORDER_PID0, true, 20, b.rng);
  long end4 = long(b.cycle + last4.data.size() * 4 / 5);
  b.send(4, last4, 10);
  long end0 = end4 + 10;
  while (long(b.cycle + last0.data.size() * 4 / 5) < end0) b.step();
  b.send(0, last0);

  // well past the clock monitor's 64 cycles
  while (long(b.cycle) < end0 + 200) b.step();
  long early = enqueue_at(b, 0, mark);
  CHECK(early < 0, "(order_flush) port 0 enqueued %ld cycles after port 4's end, before the flush", early - end4);
  long drops = b.stat_count(STK_DROP, RSN_CLOCK_LOSS);
  long flush_at = long(b.cycle);
  b.flush_device(1);
  b.drain();
  long enq0 = enqueue_at(b, 0, mark), dec4 = decision_at(b, 4, from);
  std::printf("order_flush: from port 4's end: decision %ld, flush %ld, acknowledge %ld, enqueue of port 0 %s, "
              "of port 4 %s\n",
              dec4 - end4, flush_at - end4, long(b.flush_ack_cycle) - end4, since(enq0, end4).c_str(),
              since(enqueue_at(b, 4, mark), end4).c_str());
  CHECK(dec4 >= 0 && dec4 < flush_at, "(order_flush) port 4's decision at %ld, flush at %ld", dec4 - end4,
        flush_at - end4);
  CHECK(enq0 >= 0, "(order_flush) port 0's frame never enqueued");
  if (enq0 >= 0) {
    CHECK(enq0 >= flush_at, "(order_flush) port 0 enqueued %ld cycles before the flush", flush_at - enq0);
    CHECK(enq0 <= long(b.flush_ack_cycle) + ORDER_GAP, "(order_flush) port 0 enqueued %ld cycles after the "
          "acknowledge, bound %d", enq0 - long(b.flush_ack_cycle), ORDER_GAP);
  }
  CHECK(enqueue_at(b, 4, mark) < 0, "(order_flush) port 4's frame enqueued");
  CHECK(b.stat_count(STK_DROP, RSN_CLOCK_LOSS) == drops + 1, "(order_flush) %ld CLOCK_LOSS drops",
        b.stat_count(STK_DROP, RSN_CLOCK_LOSS) - drops);
  CHECK(b.frames_committed == 1, "(order_flush) %ld frames committed", b.frames_committed);
  b.final_checks("order_flush");
}

// Every two frames of different ports whose ends lie 2 cycles or more apart
// must be enqueued in end order. A pair is left out when one of its end
// records waited more than STAMP_WINDOW cycles in its header FIFO, because the
// 7-bit stamp then places its end 128 cycles late. It is also left out when
// the classifier read the earlier end's record less than READ_MARGIN cycles
// before the other frame's enqueue, because the write engine did not hold
// that end yet. The entry leaves the classifier with its event, 6 cycles after
// the header pop (case latency), and the end queue, the hold, the enqueue
// grant and the output queue take a cycle each. No cycle is spare: with 9,
// one pair of the second random run fails.
constexpr uint64_t STAMP_WINDOW = 120;
constexpr uint64_t READ_MARGIN = 10;

void check_commit_order(const Bench& b, const char* name) {
  const auto& log = b.enqueues;
  auto late = [&](const Bench::Enqueue& e) { return e.popped - e.placed > STAMP_WINDOW; };
  auto wrap = [&](const Bench::Enqueue& e) { return ((e.end - b.time_offset) * 5) >> 17; };
  long pairs = 0, near = 0, across = 0, wrong = 0, unread = 0, unread_after = 0, unread_gap = 0, waited = 0;
  for (const auto& e : log) waited += late(e);
  for (std::size_t i = 0; i < log.size(); i++) {
    if (late(log[i])) continue;
    for (std::size_t j = i + 1; j < log.size(); j++) {
      const auto& first = log[i];
      const auto& second = log[j];
      if (first.port == second.port || late(second)) continue;
      long gap = long(second.end) - long(first.end);
      if (gap > -2 && gap < 2) continue;
      if (gap <= -2 && second.popped + READ_MARGIN > first.cycle) {
        unread++;
        unread_after += second.popped >= first.cycle;
        unread_gap = std::max(unread_gap, -gap);
        continue;
      }
      pairs++;

      // pairs close enough to be compared, whose 17-bit end times in fifths wrap between them
      if (gap > -13107 && gap < 13107) {
        near++;
        across += wrap(first) != wrap(second);
      }
      if (gap <= -2 && ++wrong <= 5)
        std::printf("%s: port %d's frame ending at %ld enqueued at %ld, ahead of port %d's ending %ld cycles earlier "
                    "(read at %ld, enqueued at %ld)\n", name, first.port, long(first.end), long(first.cycle),
                    second.port, -gap, long(second.popped), long(second.cycle));
    }
  }
  long span = log.empty() ? 0 : long(log.back().end - log.front().end);
  std::printf("%s: commit order of %ld pairs of frames checked over %zu frames, %ld out of order; %ld pairs less "
              "than 13,107 cycles apart, %ld of them across a wrap of the 17-bit end time (%ld wraps)\n",
              name, pairs, log.size(), wrong, near, across, (span * 5) >> 17);
  std::printf("%s: left out %ld frames whose record waited over %ld cycles, and %ld pairs whose earlier end was read "
              "less than %ld cycles before the other's enqueue (%ld after it), up to %ld cycles earlier\n",
              name, waited, long(STAMP_WINDOW), unread, long(READ_MARGIN), unread_after, unread_gap);
  CHECK(wrong == 0, "(%s) %ld of %ld pairs enqueued against their end order", name, wrong, pairs);
  CHECK(pairs > 0, "(%s) no pair of frames checked for the commit order", name);
}

// random interleaved frames on all ports against the reference reassembly
void test_random(uint64_t seed, int frames_per_port, bool with_flush, int cuts_per_mille = 0) {
  Bench b(seed);
  b.reset();
  b.set_rule(10, 3);
  b.latency_max = 60;
  b.start_pct = 30;
  b.word_pct = 60;
  b.evt_ready_pct = 80;
  b.fl_valid_pct = 85;
  b.enq_ready_pct = 70;
  b.afree_ready_pct = 70;
  b.stat_ready_pct = 80;
  std::mt19937_64& rng = b.rng;

  // contexts: twelve per port, one of them unconfigured, one with a different nibble
  std::vector<int> pids[PORTS];
  for (int p = 0; p < PORTS; p++) {
    for (int i = 0; i < 12; i++) {
      int pid = int((rng() % 16) << 8 | (p * 29 + i * 17) % 256);
      pids[p].push_back(pid);
      int c = ctx_of(p, pid);
      if (i == 0) continue;
      int hi = i == 1 ? ((pid >> 8) + 1) % 16 : pid >> 8;
      b.configure(c, {true, hi, int(rng() % 64), int(rng() % 4)});
    }
  }

  // per port, up to four frames open at a time, fragments interleaved
  for (int p = 0; p < PORTS; p++) {
    struct Open { int pid; int left; bool first; };
    std::vector<Open> open;
    std::vector<bool> busy(12, false);
    int started = 0;
    for (int i = 1; i < 12; i++) b.port[p].pending.push_back(frag(pids[p][i], true, 5, rng));
    while (started < frames_per_port || !open.empty()) {
      if (started < frames_per_port && open.size() < 4 && rng() % 3 == 0) {
        int i = int(rng() % 12);
        if (!busy[i]) {
          int r = int(rng() % 100);
          int len = r < 5 ? 5 + int(rng() % 59) : r < 7 ? 9000 + int(rng() % 600) : 64 + int(rng() % 1600);
          open.push_back({i, len, true});
          busy[i] = true;
          started++;
        }
        continue;
      }
      if (open.empty()) continue;
      std::size_t k = rng() % open.size();
      Open& o = open[k];
      int piece = rng() % 4 == 0 ? 5 + int(rng() % 20) : 5 + int(rng() % 700);
      if (piece >= o.left) piece = o.left;
      o.left -= piece;
      b.port[p].pending.push_back(frag(pids[p][o.pid], o.left == 0, piece, rng));
      // a cut fragment is followed by the resync record the receiver writes
      if (cuts_per_mille > 0 && int(rng() % 1000) < cuts_per_mille) {
        b.port[p].pending.back().cut = int(rng() % ((piece + 3) / 4));
        b.port[p].pending.push_back(resync_record());
      }
      if (o.left == 0) {
        busy[o.pid] = false;
        open.erase(open.begin() + long(k));
      }
      if (rng() % 400 == 0) b.port[p].pending.push_back(resync_record());
    }
  }

  int flushes = 0;
  if (with_flush) {
    while (!b.idle() && flushes < 12) {
      b.run(1000 + int(rng() % 6000));
      b.flush_device(int(rng() % 2));
      flushes++;
    }
    CHECK(b.stat_count(STK_DROP, RSN_CLOCK_LOSS) > 0, "no frame aborted by the %d flushes", flushes);
  }
  b.drain();
  std::printf("%d device flushes, statistics:", flushes);
  for (auto& [key, n] : b.stats) std::printf(" %d/%d %ld", key.first, key.second, n);
  std::printf("\n");
  const char* name = with_flush ? "random_flush" : cuts_per_mille ? "random_cut" : "random";
  check_commit_order(b, name);
  b.final_checks(name);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string only = argc > 1 ? argv[1] : "";
  auto want = [&](const char* name) { return only.empty() || only == name; };
  if (want("a")) test_reset_end_waiting();
  if (want("b")) test_reset_queued_payload();
  if (want("c")) test_remap();
  if (want("d")) test_resync();
  if (want("e")) test_ageing();
  if (want("burst")) test_burst();
  if (want("epoch")) test_epoch_window();
  if (want("reset")) test_core_reset();
  if (want("rate")) test_rate();
  if (want("burst_fair")) test_burst_fair();
  if (want("burst_fair_lap")) test_burst_fair_lap();
  if (want("burst_fair_writes")) test_burst_fair_writes();
  if (want("fair_grant")) test_fair_grant();
  if (want("long_fragment_grants")) test_long_fragment_grants();
  if (want("latency")) test_latency();
  if (want("dr27") || want("dr27_write")) test_dr27_write();
  if (want("dr27") || want("dr27_stale")) test_dr27_stale();
  if (want("dr27") || want("dr27_aged")) test_dr27_aged();
  if (want("dr32")) test_dr32();
  if (want("cut") || want("cut_oversize")) test_cut_oversize();
  if (want("cut")) {
    test_cut();
    test_random(24, 300, false, 15);
  }
  if (want("random")) {
    test_random(21, 500, false);
    test_random(23, 500, false);
  }
  if (want("flush")) test_random(22, 400, true);
  if (want("order") || want("order_decision")) test_order_decision();
  if (want("order") || want("order_no_false_hold")) test_order_no_false_hold();
  if (want("order") || want("order_abort")) test_order_abort();
  if (want("order") || want("order_flush")) test_order_flush();
  if (errors) {
    std::printf("FAIL: %d errors\n", errors);
    return 1;
  }
  std::printf("PASS\n");
  return 0;
}
