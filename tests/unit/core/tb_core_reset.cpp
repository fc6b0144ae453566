// core_pipeline across core resets: what its ports do during the reset and the initialization sweep
#include "Vcore_pipeline.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr int PORTS = 8;
constexpr int CELLS = 3072;
constexpr int RESET_CYCLES = 16;

enum StatKind { STK_COMMIT = 0, STK_DROP = 1, STK_DISCARD = 2, STK_FORWARD = 3, STK_UNKNOWN = 4 };
enum Reason { RSN_CLOCK_LOSS = 7, RSN_CORE_RESET = 12 };

int errors = 0;
#define CHECK(cond, ...)                                   \
  do {                                                     \
    if (!(cond)) {                                         \
      errors++;                                            \
      if (errors <= 30) {                                  \
        std::printf("ERROR line %d: ", __LINE__);           \
        std::printf(__VA_ARGS__);                          \
        std::printf("\n");                                 \
      }                                                    \
    }                                                      \
  } while (0)

template <std::size_t N>
void put_bits(VlWide<N>& w, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) w[bit / 32] |= mask;
    else w[bit / 32] &= ~mask;
  }
}

struct Fragment {
  int pid = 0;
  bool end = false;
  int length = 0;
};

int ctx_of(int port, int pid) { return port * 256 + (pid & 0xFF); }

struct Stat { int kind, ctx, reason; uint64_t cycle; };

struct Bench {
  Vcore_pipeline* top = new Vcore_pipeline;
  uint64_t cycle = 0;
  std::mt19937_64 rng;

  // receivers
  struct Port {
    std::deque<std::pair<uint64_t, Fragment>> hdr;
    std::deque<uint64_t> pay;
  } port[PORTS];
  bool flush_req[2] = {false, false};

  // admission: every event admitted, answered in order after a few cycles
  struct Pending { uint64_t due; uint16_t word; };
  std::deque<Pending> decisions;

  // cell manager: cells come back only by a reset, which relinks them all
  std::deque<int> free_list, prefetch;
  bool fill_announce = false;

  // what the ports did
  std::vector<Stat> stats;
  struct Commit { int queue, port_id, length; };
  std::vector<Commit> commits;
  std::map<int, long> popped, events;   // per context, since the last reset
  std::map<int, uint64_t> last_pop;
  int cfg_acks = 0;
  uint32_t cfg_rdata = 0;

  // The datapath is quiet from the reset until start: nothing popped, no
  // event, no cell taken, no buffer write, no enqueue or free, no register
  // answer, and no statistics event except a drop of a frame lost to the reset.
  bool quiet_window = false;
  std::string quiet_name;

  explicit Bench(uint64_t seed) : rng(seed) {
    top->core_rst_n = 0;
    top->start = 0;
    top->age_tick = 1000000;
    top->age_limit = 127;
    relink();
  }
  ~Bench() {
    top->final();
    delete top;
  }

  void relink() {
    free_list.clear();
    for (int i = 0; i < CELLS; i++) free_list.push_back(i);
    prefetch.clear();
    fill_announce = false;
    decisions.clear();
  }

  // The record carries the core time of its write, as the receivers stamp it.
  uint64_t header_word(const Fragment& f) {
    uint32_t gray = top->time_gray, stamp = 0;
    for (int i = 0; i < 7; i++) stamp |= ((__builtin_popcount(gray >> i) & 1) << i);
    return (uint64_t(f.pid & 0xFFF) << 20) | (uint64_t(stamp) << 13) | (uint64_t(f.end ? 1 : 0) << 12) | uint64_t(f.length & 0xFFF);
  }

  void place(int p, const Fragment& f) {
    port[p].hdr.push_back({header_word(f), f});
    for (int i = 0; i < f.length; i += 4) {
      int k = std::min(4, f.length - i);
      uint64_t w = uint64_t(rng() & 0xFFFFFFFFu) | (uint64_t(k - 1) << 33) | (uint64_t(i + k == f.length) << 35);
      port[p].pay.push_back(w);
    }
  }

  void clear_fifos(int device) {
    for (int p = 4 * device; p < 4 * device + 4; p++) {
      port[p].hdr.clear();
      port[p].pay.clear();
    }
  }

  void drive() {
    for (int p = 0; p < PORTS; p++) {
      bool hv = !port[p].hdr.empty(), pv = !port[p].pay.empty();
      if (hv) top->hdr_valid |= (1u << p); else top->hdr_valid &= ~(1u << p);
      if (pv) top->pay_valid |= (1u << p); else top->pay_valid &= ~(1u << p);
      put_bits(top->hdr_data, 36 * p, 36, hv ? port[p].hdr.front().first : 0);
      put_bits(top->pay_data, 36 * p, 36, pv ? port[p].pay.front() : 0);
    }
    bool dv = !decisions.empty() && decisions.front().due <= cycle;
    top->dec_valid = dv;
    top->dec = dv ? decisions.front().word : 0;
    top->evt_ready = 1;
    // prefetch of four cells, each announced in the cycle after it enters
    top->fl_valid = !prefetch.empty();
    top->fl_cell = prefetch.empty() ? 0 : prefetch.front();
    top->fl_fill = fill_announce;
    top->enq_ready = 1;
    top->afree_ready = 1;
    top->stat_ready = 1;
    top->dev_flush_req = (flush_req[0] ? 1 : 0) | (flush_req[1] ? 2 : 0);
  }

  void step() {
    drive();
    top->core_clk = 0;
    top->eval();

    uint8_t hdr_pop = top->hdr_pop, pay_pop = top->pay_pop;
    bool evt = top->evt_valid && top->evt_ready;
    uint64_t evt_word = top->evt;
    bool dec = top->dec_valid && top->dec_ready;
    bool fl = top->fl_pop;
    bool enq = top->enq_valid && top->enq_ready;
    int enq_queue = top->enq_queue;
    uint64_t enq_desc = top->enq_desc;
    bool stat = top->stat_valid && top->stat_ready;
    uint64_t stat_ev = top->stat_ev;
    bool ack = top->cfg_ack;
    uint32_t rdata = top->cfg_rdata;

    if (quiet_window) {
      const char* n = quiet_name.c_str();
      CHECK(hdr_pop == 0 && pay_pop == 0, "%s: FIFO popped at cycle %lu before start", n, (unsigned long)cycle);
      CHECK(!top->evt_valid, "%s: admission event offered at cycle %lu before start", n, (unsigned long)cycle);
      CHECK(!fl && !top->link_wr, "%s: cell taken or linked at cycle %lu before start", n, (unsigned long)cycle);
      CHECK(!top->buf_wr_en, "%s: buffer write at cycle %lu before start", n, (unsigned long)cycle);
      CHECK(!top->enq_valid && !top->afree_valid, "%s: enqueue or free offered at cycle %lu before start", n,
            (unsigned long)cycle);
      CHECK(!ack, "%s: register access acknowledged at cycle %lu before start", n, (unsigned long)cycle);
      if (top->stat_valid) {
        int kind = int((stat_ev >> 31) & 7), reason = int((stat_ev >> 14) & 0xF);
        CHECK(kind == STK_DROP && reason == RSN_CORE_RESET,
              "%s: statistics event kind %d reason %d ctx %03x at cycle %lu before start", n, kind, reason,
              int((stat_ev >> 20) & 0x7FF), (unsigned long)cycle);
      }
    }

    top->core_clk = 1;
    top->eval();
    top->cfg_req = 0;

    for (int p = 0; p < PORTS; p++) {
      if (((hdr_pop >> p) & 1) && !port[p].hdr.empty()) {
        int c = ctx_of(p, port[p].hdr.front().second.pid);
        popped[c]++;
        last_pop[c] = cycle;
        port[p].hdr.pop_front();
      }
      if (((pay_pop >> p) & 1) && !port[p].pay.empty()) port[p].pay.pop_front();
    }
    if (evt) {
      int ctx = int((evt_word >> 19) & 0x7FF);
      int cells = int(evt_word & 0x7F);
      long n = ++events[ctx];
      CHECK(n <= popped[ctx], "event %ld of ctx %03x at cycle %lu, only %ld fragments popped", n, ctx,
            (unsigned long)cycle, popped[ctx]);
      uint16_t word = uint16_t(((ctx >> 8) << 13) | cells);
      uint64_t due = cycle + 6;
      if (!decisions.empty() && decisions.back().due >= due) due = decisions.back().due + 1;
      decisions.push_back({due, word});
    }
    if (dec) decisions.pop_front();
    if (fl && !prefetch.empty()) prefetch.pop_front();
    // The cell manager empties its prefetch in a core reset, as the write engine its count.
    if (!top->core_rst_n)
      while (!prefetch.empty()) {
        free_list.push_front(prefetch.back());
        prefetch.pop_back();
      }
    fill_announce = top->core_rst_n && prefetch.size() < 4 && !free_list.empty();
    if (fill_announce) {
      prefetch.push_back(free_list.front());
      free_list.pop_front();
    }
    if (enq) commits.push_back({enq_queue, int((enq_desc >> 14) & 0xFFF), int(enq_desc & 0x3FFF)});
    if (stat) stats.push_back({int((stat_ev >> 31) & 7), int((stat_ev >> 20) & 0x7FF), int((stat_ev >> 14) & 0xF), cycle});
    if (ack) {
      cfg_acks++;
      cfg_rdata = rdata;
    }
    cycle++;
  }

  void run(int n) {
    for (int i = 0; i < n; i++) step();
  }

  bool wait_for(bool (*done)(Bench&), int limit) {
    while (limit-- > 0) {
      if (done(*this)) return true;
      step();
    }
    return done(*this);
  }

  // reset held for the controller's minimum, then the sweep, then start
  void core_reset(const std::string& name) {
    quiet_name = name;
    quiet_window = true;
    top->core_rst_n = 0;
    top->start = 0;
    for (auto& x : port) {
      x.hdr.clear();
      x.pay.clear();
    }
    relink();
    popped.clear();
    events.clear();
    run(RESET_CYCLES);
    top->core_rst_n = 1;
    bool up = wait_for([](Bench& b) { return bool(b.top->init_done); }, 10000);
    CHECK(up, "%s: init_done never rose", name.c_str());
    run(20);
    quiet_window = false;
    top->start = 1;
  }

  void cfg_write(int addr, uint32_t data) {
    int before = cfg_acks;
    top->cfg_req = 1;
    top->cfg_we = 1;
    top->cfg_addr = addr;
    top->cfg_wdata = data;
    int limit = 200;
    while (cfg_acks == before && limit--) step();
    CHECK(cfg_acks > before, "register write to %04x never acknowledged", addr);
  }

  void configure(int ctx, int pid_hi, int tcont) {
    cfg_write(0x1000 + ctx, (1u << 17) | (uint32_t(pid_hi) << 13) | (uint32_t(tcont) << 7));
  }

  bool idle() {
    for (auto& x : port)
      if (!x.hdr.empty() || !x.pay.empty()) return false;
    return decisions.empty() && !top->evt_valid && !top->enq_valid && !top->afree_valid && !top->stat_valid;
  }

  void drain(const char* name) {
    int quiet = 0, limit = 200000;
    while (quiet < 100 && limit--) {
      step();
      quiet = idle() ? quiet + 1 : 0;
    }
    CHECK(quiet >= 100, "%s: traffic did not drain", name);
  }

  // the device goes down as the clock monitor takes it: request, acknowledge, FIFOs reset
  void flush_device(int d, const char* name) {
    flush_req[d] = true;
    int limit = 100000;
    while (!((top->dev_flush_ack >> d) & 1) && limit--) step();
    CHECK((top->dev_flush_ack >> d) & 1, "%s: dev_flush_ack %d never rose", name, d);
    clear_fifos(d);
  }

  void resume_device(int d, const char* name) {
    int limit = 100000;
    while (!((top->dev_flush_ack >> d) & 1) && limit--) step();
    CHECK((top->dev_flush_ack >> d) & 1, "%s: dev_flush_ack %d not raised after the reset", name, d);
    clear_fifos(d);
    run(5);
    flush_req[d] = false;
    limit = 1000;
    while (((top->dev_flush_ack >> d) & 1) && limit--) step();
    CHECK(!((top->dev_flush_ack >> d) & 1), "%s: dev_flush_ack %d never fell", name, d);
  }

  long count(int kind, int reason, uint64_t from) {
    long n = 0;
    for (auto& s : stats)
      if (s.cycle >= from && s.kind == kind && s.reason == reason) n++;
    return n;
  }
};

// Contexts in use, two per port. Every Port-ID has high nibble 0, and context
// 0 of every port stays unmapped.
struct Plan {
  std::vector<std::pair<int, int>> contexts;   // (port, Port-ID)
  Plan() {
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 2; k++) contexts.push_back({p, 0x010 + 0x31 * k + 3 * p});
  }
};

void configure_all(Bench& b, const Plan& plan) {
  for (auto& [p, pid] : plan.contexts) b.configure(ctx_of(p, pid), 0, (pid + p) % 64);
}

// After a reset every context discards up to its first end fragment, and the
// frame after that commits whole.
void traffic_after_reset(Bench& b, const Plan& plan, const char* name) {
  uint64_t from = b.cycle;
  std::size_t commits_before = b.commits.size();
  for (auto& [p, pid] : plan.contexts) {
    b.place(p, {pid, false, 40});
    b.place(p, {pid, true, 30});
    b.place(p, {pid, false, 100});
    b.place(p, {pid, true, 100});
  }
  b.drain(name);
  long expected = long(plan.contexts.size());
  CHECK(long(b.commits.size() - commits_before) == expected, "%s: %zu frames committed after the reset, expected %ld",
        name, b.commits.size() - commits_before, expected);
  for (std::size_t i = commits_before; i < b.commits.size(); i++)
    CHECK(b.commits[i].length == 200, "%s: frame of Port-ID %03x committed with %d bytes, expected 200", name,
          b.commits[i].port_id, b.commits[i].length);
  CHECK(b.count(STK_DISCARD, 0, from) == 2 * expected, "%s: %ld fragments discarded after the reset, expected %ld",
        name, b.count(STK_DISCARD, 0, from), 2 * expected);
  CHECK(b.count(STK_UNKNOWN, 0, from) == 0, "%s: %ld unknown fragments after the reset", name,
        b.count(STK_UNKNOWN, 0, from));
}

// Open a frame on every context, so that each one is active when the reset comes.
void open_frames(Bench& b, const Plan& plan) {
  for (auto& [p, pid] : plan.contexts) {
    b.place(p, {pid, true, 5});
    b.place(p, {pid, false, 150});
  }
}

// Core reset at every cycle offset into a burst of fragments. A context whose
// last fragment was popped within the last few cycles before the reset may or
// may not have been written, so its count of reset drops is 0 or 1. Every other
// context is counted exactly once if it was active and never otherwise.
void test_reset_offsets() {
  Bench b(31);
  Plan plan;
  long uncertain = 0;
  b.core_reset("first reset");
  configure_all(b, plan);

  for (int offset = 0; offset < 40; offset++) {
    std::string name = "offset " + std::to_string(offset);
    open_frames(b, plan);
    b.drain(name.c_str());

    // the burst: end fragments on even contexts, later fragments on odd ones
    std::map<int, bool> active, in_flight;
    for (std::size_t i = 0; i < plan.contexts.size(); i++) {
      auto [p, pid] = plan.contexts[i];
      bool closes = i % 2 == 0;
      b.place(p, {pid, closes, 20 + int(i)});
      active[ctx_of(p, pid)] = !closes;
    }
    b.run(offset);
    uint64_t reset_at = b.cycle;
    for (auto& [p, pid] : plan.contexts) {
      int c = ctx_of(p, pid);
      bool still_queued = false;
      for (auto& h : b.port[p].hdr) still_queued |= h.second.pid == pid;
      // a fragment still in its FIFO never reached the context, and one popped
      // in the last eight cycles may still be in the pipeline
      if (still_queued) active[c] = true;
      in_flight[c] = !still_queued && reset_at - b.last_pop[c] <= 8;
    }
    b.core_reset(name);

    std::map<int, int> drops;
    for (auto& s : b.stats)
      if (s.cycle >= reset_at && s.kind == STK_DROP && s.reason == RSN_CORE_RESET) drops[s.ctx]++;
    for (auto& [c, n] : drops)
      CHECK(active.count(c), "%s: reset drop counted for context %03x, which carried no frame", name.c_str(), c);
    for (auto& [c, was_active] : active) {
      int n = drops.count(c) ? drops[c] : 0;
      uncertain += in_flight[c];
      if (in_flight[c])
        CHECK(n <= 1, "%s: context %03x counted %d reset drops", name.c_str(), c, n);
      else
        CHECK(n == (was_active ? 1 : 0), "%s: context %03x counted %d reset drops, expected %d", name.c_str(), c, n,
              was_active ? 1 : 0);
    }
    traffic_after_reset(b, plan, name.c_str());
  }
  std::printf("reset_offsets: 40 resets, %zu statistics events, %zu frames committed, %ld context counts left open\n",
              b.stats.size(), b.commits.size(), uncertain);
}

// The order of the reset controller: both devices are flushed, then the core is
// reset while the flush sweep still runs, then the devices come back. Every
// frame that was partial at the flush is dropped exactly once, with CLOCK_LOSS
// or CORE_RESET.
void test_reset_after_flush() {
  Bench b(32);
  Plan plan;
  b.core_reset("first reset");
  configure_all(b, plan);

  for (int round = 0; round < 12; round++) {
    std::string name = "flush round " + std::to_string(round);
    open_frames(b, plan);
    b.drain(name.c_str());
    uint64_t from = b.cycle;

    b.flush_device(0, name.c_str());
    b.flush_device(1, name.c_str());
    b.run(1 + 150 * round);
    b.core_reset(name);
    b.resume_device(0, name.c_str());
    b.resume_device(1, name.c_str());

    std::map<int, int> drops;
    for (auto& s : b.stats) {
      if (s.cycle < from) continue;
      if (s.kind == STK_DROP && (s.reason == RSN_CLOCK_LOSS || s.reason == RSN_CORE_RESET)) drops[s.ctx]++;
      CHECK(s.kind == STK_DROP, "%s: statistics event kind %d reason %d ctx %03x during the reset", name.c_str(),
            s.kind, s.reason, s.ctx);
    }
    std::set<int> used;
    for (auto& [p, pid] : plan.contexts) used.insert(ctx_of(p, pid));
    for (auto& [c, n] : drops)
      CHECK(used.count(c), "%s: drop counted for context %03x, which carried no frame", name.c_str(), c);
    for (int c : used) {
      int n = drops.count(c) ? drops[c] : 0;
      CHECK(n == 1, "%s: partial frame of context %03x dropped %d times", name.c_str(), c, n);
    }
    traffic_after_reset(b, plan, name.c_str());
  }
  std::printf("reset_after_flush: 12 rounds, %zu statistics events, %zu frames committed\n", b.stats.size(),
              b.commits.size());
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  test_reset_offsets();
  test_reset_after_flush();
  if (errors) {
    std::printf("FAIL tb_core_reset: %d errors\n", errors);
    return 1;
  }
  std::printf("PASS tb_core_reset\n");
  return 0;
}
