// Admission unit against the bit-exact model, event by event
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vadmission_tb.h"
#include "admission_model.h"
#include "verilated.h"

namespace {

constexpr uint64_t CORE_HALF = 5000;   // ps, 100 MHz
constexpr uint64_t ADM_HALF = 6667;    // ps, 75 MHz

struct RegisterAccess {
  bool write;
  uint16_t address;
  uint32_t data;
};

struct Operation {
  enum Kind { EVENT, SWEEP, CONFIG } kind;
  adm::Event event;
  uint16_t tcont;
  uint16_t address;
  uint32_t data;
};

struct SentEvent {
  adm::Event event;
};

// Free cells at an event against the thresholds of the reserve and headroom
// rules, for normal and express T-CONTs. Only events that reach the test count.
enum Boundary {
  NORMAL_FIRST_RESERVE_LESS_1,
  NORMAL_FIRST_RESERVE,
  EXPRESS_FIRST_RESERVE_LESS_1,
  EXPRESS_FIRST_N_LESS_1,
  EXPRESS_FIRST_N,
  NORMAL_LATER_N_LESS_1,
  NORMAL_LATER_N,
  NORMAL_LATER_HEADROOM_LESS_1,
  NORMAL_LATER_HEADROOM,
  EXPRESS_LATER_N_LESS_1,
  EXPRESS_LATER_N,
  EXPRESS_LATER_HEADROOM_LESS_1,
  EXPRESS_LATER_HEADROOM,
  BOUNDARY_COUNT
};

const char* const BOUNDARY_NAMES[BOUNDARY_COUNT] = {
    "normal first, free = reserve + n - 1", "normal first, free = reserve + n",
    "express first, free = reserve + n - 1", "express first, free = n - 1",
    "express first, free = n", "normal later, free = n - 1",
    "normal later, free = n", "normal later, free = n + h - 1",
    "normal later, free = n + h", "express later, free = n - 1",
    "express later, free = n", "express later, free = n + h - 1",
    "express later, free = n + h",
};

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {
    top_ = new Vadmission_tb;
    top_->core_clk = 0;
    top_->adm_clk = 0;
    top_->core_rst_n = 0;
    top_->adm_rst_n = 0;
    top_->eval();
  }

  ~Bench() {
    top_->final();
    delete top_;
  }

  // stimulus queues, filled by the test
  std::deque<adm::Event> events;
  std::deque<RegisterAccess> accesses;
  bool free_enable = true;
  unsigned free_chance = 30;      // percent of core cycles with a free
  unsigned free_max = 24;         // cells per free
  unsigned dec_stall = 10;        // percent of core cycles without dec_ready
  unsigned event_gap = 0;         // core cycles between events

  // results
  int errors = 0;
  std::map<std::pair<int, int>, long> outcomes;
  long hits[10] = {};
  long boundaries[BOUNDARY_COUNT] = {};
  long decisions = 0;
  long sweeps = 0;

  // sweep slots while watched, in adm cycles
  bool watch = false;
  long watched_cycles = 0, watched_accepts = 0, watched_sweeps = 0, longest_sweep_gap = 0;

  void fail(const char* what) {
    if (errors < 20) std::printf("ERROR at %llu ps: %s\n", (unsigned long long)time_, what);
    errors++;
  }

  // reset both domains for a number of core cycles, then wait for init_done
  // pending stimulus is dropped, as the classifier drops it on a core reset
  void reset(unsigned cycles) {
    in_reset_ = true;
    events.clear();
    top_->core_rst_n = 0;
    top_->adm_rst_n = 0;

    // The resets are asynchronous, so evaluate once here. Otherwise a core
    // edge that comes ahead of the next adm edge sees the ports of the cycle
    // before the reset.
    top_->eval();
    for (unsigned i = 0; i < cycles; i++) core_cycle();
    model_.reset();
    operations_.clear();
    expected_.clear();
    sent_.clear();
    freed_updates_.clear();
    in_use_.fill(0);
    freed_.fill(0);
    total_freed_ = 0;
    access_busy_ = false;
    top_->core_rst_n = 1;
    top_->adm_rst_n = 1;
    in_reset_ = false;
    unsigned waited = 0;
    while (!top_->init_done) {
      core_cycle();
      if (++waited > 5000) {
        fail("init_done never rose");
        return;
      }
    }
  }

  void core_cycle() {
    uint64_t end = core_next_ + 2 * CORE_HALF;
    while (core_next_ < end) step();
  }

  // run until the stimulus is used up and every decision is back
  bool drain(unsigned limit) {
    for (unsigned i = 0; i < limit; i++) {
      if (events.empty() && accesses.empty() && !access_busy_ && expected_.empty() &&
          sent_.empty() && operations_.empty() && freed_updates_.empty())
        return true;
      core_cycle();
    }
    fail("pipeline did not drain");
    return false;
  }

  void run(unsigned cycles) {
    for (unsigned i = 0; i < cycles; i++) core_cycle();
  }

  // cells still held per T-CONT must equal what the model allocated less what was freed
  void check_accounting() {
    uint16_t total = 0;
    for (unsigned t = 0; t < adm::TCONTS; t++) {
      uint16_t held = uint16_t(model_.alloc(t) - freed_[t]);
      if (held != in_use_[t]) {
        char text[128];
        std::snprintf(text, sizeof text, "T-CONT %u holds %u cells, allocated minus freed is %u", t,
                      in_use_[t], held);
        fail(text);
      }
      total = uint16_t(total + in_use_[t]);
    }
    if (uint16_t(model_.total_alloc() - total_freed_) != total) fail("total allocation differs");
  }

  // free every held cell so that the next phase starts with an empty buffer
  void release_all() {
    for (unsigned t = 0; t < adm::TCONTS; t++)
      if (in_use_[t]) free_cells(t, in_use_[t]);
  }

  // a free of any size, even past what the T-CONT holds
  void free_now(unsigned t, unsigned count) { free_cells(t, count); }

  adm::Config& config() { return shadow_; }

 private:
  void step() {
    bool core_edge = core_next_ <= adm_next_;
    if (core_edge) {
      time_ = core_next_;
      core_next_ += CORE_HALF;
      if (!top_->core_clk) {
        before_core_edge();
        top_->core_clk = 1;
        top_->eval();
        after_core_edge();
      } else {
        top_->core_clk = 0;
      }
    } else {
      time_ = adm_next_;
      adm_next_ += ADM_HALF;
      if (!top_->adm_clk) {
        before_adm_edge();
        top_->adm_clk = 1;
      } else {
        top_->adm_clk = 0;
      }
    }
    top_->eval();
  }

  // core_clk: transfers taken at this edge
  void before_core_edge() {
    if (in_reset_) {
      if (top_->evt_ready || top_->frd_ready || top_->dec_valid || top_->cfg_ack)
        fail("a port is open while the unit is in reset");
      return;
    }
    if (!top_->init_done && (top_->evt_ready || top_->frd_ready || top_->cfg_ack))
      fail("a port is open while the unit initializes");

    if (top_->evt_valid && top_->evt_ready) {
      sent_.push_back(SentEvent{adm::unpack_event(top_->evt)});
      events.pop_front();
      gap_left_ = event_gap;
    }

    if (top_->dec_valid && top_->dec_ready) take_decision(uint16_t(top_->dec));

    if (top_->frd_valid && top_->frd_ready) freed_updates_.pop_front();

    if (top_->cfg_ack) {
      if (!access_busy_) fail("cfg_ack without a request");
      if (!current_.write) {
        uint32_t expected = expected_read(current_.address);
        if (top_->cfg_rdata != expected) fail("register read data");
      }
      access_busy_ = false;
    }
    if (top_->cfg_req) access_busy_ = true;
  }

  // core_clk: drive the inputs for the next cycle
  void after_core_edge() {
    if (in_reset_) {
      top_->evt_valid = 0;
      top_->frd_valid = 0;
      top_->cfg_req = 0;
      top_->dec_ready = 0;
      return;
    }

    if (gap_left_) gap_left_--;
    top_->evt_valid = !events.empty() && gap_left_ == 0;
    if (top_->evt_valid) top_->evt = adm::pack_event(events.front());

    top_->dec_ready = percent() >= dec_stall;

    if (free_enable && percent() < free_chance) {
      unsigned t = pick_held();
      if (t < adm::TCONTS) free_cells(t, 1 + random_() % std::min<unsigned>(free_max, in_use_[t]));
    }
    top_->frd_valid = !freed_updates_.empty();
    if (top_->frd_valid) top_->frd = freed_updates_.front();

    top_->cfg_req = 0;
    if (!access_busy_ && !accesses.empty() && top_->init_done) {
      current_ = accesses.front();
      accesses.pop_front();
      if (current_.write) shadow_.write(current_.address, current_.data);
      top_->cfg_req = 1;
      top_->cfg_we = current_.write;
      top_->cfg_addr = current_.address;
      top_->cfg_wdata = current_.data;
    }
  }

  // adm_clk: the loop's view, in pipeline order
  void before_adm_edge() {
    if (!top_->adm_rst_n) return;
    if (!top_->tr_init_done) {
      loop_cycle_ = 0;
    } else {
      bool slot = adm::sweep_slot(loop_cycle_);
      if (bool(top_->tr_sweep) != slot) fail(slot ? "sweep slot not taken" : "sweep outside its slot");
      if (slot && top_->tr_sweep_tcont != adm::sweep_tcont(loop_cycle_)) fail("sweep of the wrong T-CONT");
      if (slot && top_->tr_accept) fail("event taken in a sweep slot");
      loop_cycle_++;
    }
    if (top_->tr_commit) commit();
    if (top_->tr_cfg_write)
      operations_.push_back(Operation{Operation::CONFIG, {}, 0, uint16_t(top_->tr_cfg_addr),
                                      uint32_t(top_->tr_cfg_wdata)});
    if (top_->tr_accept)
      operations_.push_back(Operation{Operation::EVENT, adm::unpack_event(top_->tr_event), 0, 0, 0});
    if (top_->tr_sweep)
      operations_.push_back(Operation{Operation::SWEEP, {}, uint16_t(top_->tr_sweep_tcont), 0, 0});
    if (watch) {
      watched_cycles++;
      watched_accepts += top_->tr_accept;
      sweep_gap_ = top_->tr_sweep ? 0 : sweep_gap_ + 1;
      watched_sweeps += top_->tr_sweep;
      longest_sweep_gap = std::max(longest_sweep_gap, sweep_gap_);
    } else {
      sweep_gap_ = 0;
    }
    for (int i = 0; i < 10; i++)
      if ((top_->tr_hits >> i) & 1) hits[i]++;
  }

  void commit() {
    while (!operations_.empty() && operations_.front().kind == Operation::CONFIG) {
      model_.config().write(operations_.front().address, operations_.front().data);
      operations_.pop_front();
    }
    if (operations_.empty()) {
      fail("loop committed an operation that was never taken");
      return;
    }
    Operation op = operations_.front();
    operations_.pop_front();
    uint16_t freed = uint16_t(top_->tr_freed);
    uint16_t total = uint16_t(top_->tr_total_freed);
    if (op.kind == Operation::SWEEP) {
      if (top_->tr_commit_event) fail("sweep slot committed as an event");
      model_.sweep(op.tcont, freed);
      sweeps++;
      return;
    }
    if (!top_->tr_commit_event) fail("event committed as a sweep slot");
    count_boundaries(op.event, freed, total);
    adm::Decision d = model_.event(op.event, freed, total);
    expected_.push_back(adm::pack_decision(d, op.event.ctx >> 8));
  }

  void count_boundaries(const adm::Event& e, uint16_t freed, uint16_t total) {
    const adm::Config& c = model_.config();
    unsigned t = e.tcont & 0x1FF, n = e.cells & 0x7F;
    bool express = c.express[t] & 1;
    int free_cells = adm::CELLS - int(uint16_t(model_.total_alloc() - total));
    int reserve = c.reserve & 0xFFF, headroom = c.headroom & 0xFFF;
    auto at = [&](int level, Boundary point) {
      if (free_cells == level) boundaries[point]++;
    };
    if (e.first) {
      unsigned q = uint16_t(model_.alloc(t) - freed);
      if (q + n > (c.limit[t] & 0xFFFu)) return;
      if (!express) {
        at(reserve + int(n) - 1, NORMAL_FIRST_RESERVE_LESS_1);
        at(reserve + int(n), NORMAL_FIRST_RESERVE);
      } else {
        if (reserve > 0) at(reserve + int(n) - 1, EXPRESS_FIRST_RESERVE_LESS_1);
        at(int(n) - 1, EXPRESS_FIRST_N_LESS_1);
        at(int(n), EXPRESS_FIRST_N);
      }
      return;
    }
    if (model_.drop_bit(e.ctx) || headroom == 0) return;
    at(int(n) - 1, express ? EXPRESS_LATER_N_LESS_1 : NORMAL_LATER_N_LESS_1);
    at(int(n), express ? EXPRESS_LATER_N : NORMAL_LATER_N);
    at(int(n) + headroom - 1, express ? EXPRESS_LATER_HEADROOM_LESS_1 : NORMAL_LATER_HEADROOM_LESS_1);
    at(int(n) + headroom, express ? EXPRESS_LATER_HEADROOM : NORMAL_LATER_HEADROOM);
  }

  void take_decision(uint16_t word) {
    if (expected_.empty() || sent_.empty()) {
      fail("decision without an event");
      return;
    }
    if (word != expected_.front()) {
      char text[128];
      std::snprintf(text, sizeof text, "decision 0x%04x, model 0x%04x (ctx %u tcont %u first %d cells %u)",
                    word, expected_.front(), sent_.front().event.ctx, sent_.front().event.tcont,
                    sent_.front().event.first, sent_.front().event.cells);
      fail(text);
    }
    adm::Decision d = adm::unpack_decision(word);
    outcomes[{d.verdict, d.reason}]++;
    decisions++;
    in_use_[sent_.front().event.tcont] = uint16_t(in_use_[sent_.front().event.tcont] + d.cells);
    expected_.pop_front();
    sent_.pop_front();
  }

  void free_cells(unsigned t, unsigned count) {
    in_use_[t] = uint16_t(in_use_[t] - count);
    freed_[t] = uint16_t(freed_[t] + count);
    total_freed_ = uint16_t(total_freed_ + count);
    freed_updates_.push_back((uint64_t(t) << 32) | (uint64_t(freed_[t]) << 16) | total_freed_);
  }

  unsigned pick_held() {
    unsigned start = random_() % adm::TCONTS;
    for (unsigned i = 0; i < adm::TCONTS; i++) {
      unsigned t = (start + i) % adm::TCONTS;
      if (in_use_[t]) return t;
    }
    return adm::TCONTS;
  }

  uint32_t expected_read(uint16_t address) const {
    const adm::Config& c = shadow_;
    if (address == 0x0013) return c.reserve & 0xFFF;
    if (address == 0x0016) return c.headroom & 0xFFF;
    if (address >= 0x1A00 && address <= 0x1A3F) {
      unsigned p = (address - 0x1A00) / 8, i = (address - 0x1A00) % 8;
      if (i < 3) return (uint32_t(c.max[p][i] & 0xFFF) << 16) | (c.min[p][i] & 0xFFF);
      if (i == 3) return c.weight[p] & 0xF;
      if (i < 7) return c.slope[p][i - 4] & 0x3FFFF;
    }
    return 0;
  }

  unsigned percent() { return random_() % 100; }

  Vadmission_tb* top_;
  std::mt19937 random_;
  adm::Model model_;
  adm::Config shadow_;
  uint64_t time_ = 0, core_next_ = CORE_HALF, adm_next_ = ADM_HALF + 1234;
  bool in_reset_ = false;
  unsigned gap_left_ = 0;
  long sweep_gap_ = 0;
  uint64_t loop_cycle_ = 0;   // adm cycles since init_done, as the model's sweep schedule counts
  std::deque<Operation> operations_;
  std::deque<uint16_t> expected_;
  std::deque<SentEvent> sent_;
  std::deque<uint64_t> freed_updates_;
  std::array<uint16_t, adm::TCONTS> in_use_{};
  std::array<uint16_t, adm::TCONTS> freed_{};
  uint16_t total_freed_ = 0;
  bool access_busy_ = false;
  RegisterAccess current_{};
};

uint32_t minmax(unsigned min, unsigned max) { return (max << 16) | min; }

// profiles 0 to 3 and a few T-CONTs across the ports
void configure(Bench& b) {
  const unsigned weight[4] = {2, 0, 4, 9};
  const unsigned min[4] = {300, 20, 60, 1000};
  const unsigned max[4] = {900, 80, 160, 2000};
  for (unsigned p = 0; p < 4; p++) {
    for (unsigned c = 0; c < 3; c++) {
      unsigned lo = min[p] >> c, hi = max[p] >> c;
      b.accesses.push_back({true, uint16_t(0x1A00 + 8 * p + c), minmax(lo, hi)});
      b.accesses.push_back({true, uint16_t(0x1A04 + 8 * p + c), uint32_t(2 * (hi - lo))});
    }
    b.accesses.push_back({true, uint16_t(0x1A03 + 8 * p), weight[p]});
  }
  for (unsigned t = 0; t < adm::TCONTS; t++) {
    unsigned limit = (t % 5 == 1) ? 60 : 4095;
    b.accesses.push_back({true, uint16_t(0x1800 + t), (uint32_t(t % 4) << 12) | limit});
  }
  b.accesses.push_back({true, 0x0013, 64});
  for (unsigned a = 0x1A00; a < 0x1A20; a++) b.accesses.push_back({false, uint16_t(a), 0});
  b.accesses.push_back({false, 0x0013, 0});
}

struct Traffic {
  std::mt19937 random;
  std::vector<uint16_t> contexts;
  std::map<uint16_t, uint16_t> tcont_of;
  std::map<uint16_t, bool> in_frame;

  explicit Traffic(uint32_t seed) : random(seed) {
    const uint16_t tconts[] = {0, 1, 2, 3, 66, 131, 200, 511};
    for (unsigned i = 0; i < 24; i++) {
      uint16_t ctx = uint16_t((i * 389 + 7) % adm::CONTEXTS);
      contexts.push_back(ctx);
      tcont_of[ctx] = tconts[i % 8];
    }
  }

  // a hot few contexts, so events of one T-CONT and one context often meet
  adm::Event next(unsigned max_cells) {
    unsigned pick = random() % 100 < 60 ? random() % 4 : random() % contexts.size();
    uint16_t ctx = contexts[pick];
    bool first = !in_frame[ctx] || random() % 100 < 25;
    in_frame[ctx] = true;
    uint8_t cells = uint8_t(1 + (random() % 100 < 80 ? random() % 4 : random() % max_cells));
    uint8_t color = uint8_t(random() % 4);
    return adm::Event{ctx, tcont_of[ctx], color, first, cells};
  }
};

void report(const Bench& b, const char* name) {
  std::printf("%s: %ld decisions, %ld sweep slots, %d errors\n", name, b.decisions, b.sweeps, b.errors);
  for (const auto& [key, count] : b.outcomes)
    std::printf("  verdict %d reason %d: %ld\n", key.first, key.second, count);
  std::printf("  forwarding hits:");
  for (long h : b.hits) std::printf(" %ld", h);
  std::printf("\n  reserve and headroom thresholds met:");
  for (long h : b.boundaries) std::printf(" %ld", h);
  std::printf("\n");
}

int require_boundaries(const Bench& b) {
  int missed = 0;
  for (int i = 0; i < BOUNDARY_COUNT; i++)
    if (!b.boundaries[i]) {
      std::printf("ERROR: threshold never met: %s\n", BOUNDARY_NAMES[i]);
      missed++;
    }
  return missed;
}

int random_test(uint32_t seed, unsigned rounds) {
  Bench b(seed);
  Traffic traffic(seed * 7 + 1);
  b.reset(20);
  configure(b);
  b.drain(200000);

  for (unsigned round = 0; round < rounds; round++) {
    // light load with fast frees
    b.free_chance = 40;
    b.dec_stall = 5;
    for (int i = 0; i < 3000; i++) b.events.push_back(traffic.next(65));
    b.drain(400000);

    // idle, so that sweep slots go round every T-CONT while cells are held
    b.free_chance = 1;
    b.run(60000);

    // congestion: frees stop until the buffer runs out
    b.free_chance = 2;
    b.free_max = 4;
    b.dec_stall = 20;
    for (int i = 0; i < 3000; i++) b.events.push_back(traffic.next(65));
    b.drain(400000);
    b.free_max = 24;

    // configuration changes while events flow
    b.free_chance = 30;
    for (int i = 0; i < 1500; i++) b.events.push_back(traffic.next(20));
    b.accesses.push_back({true, 0x0013, uint32_t(32 + 100 * round)});
    b.accesses.push_back({true, 0x1A03, round % 16});
    b.accesses.push_back({true, 0x1801, (2u << 12) | 30u});
    b.drain(400000);
    b.check_accounting();

    // reset in mid-traffic, then an access and an event in the first cycle after
    for (int i = 0; i < 500; i++) b.events.push_back(traffic.next(65));
    b.run(300);
    b.reset(40);
    b.accesses.push_back({false, 0x0013, 0});
    b.events.push_back(traffic.next(10));
    b.drain(100000);
    b.check_accounting();
    b.release_all();
    b.drain(100000);
  }
  report(b, "random");

  const int needed[][2] = {{0, 0}, {1, 1}, {1, 2}, {1, 3}, {1, 4}, {2, 5}, {3, 0}};
  for (const auto& n : needed)
    if (!b.outcomes.count({n[0], n[1]})) {
      std::printf("ERROR: verdict %d reason %d never seen\n", n[0], n[1]);
      b.errors++;
    }
  for (int i = 0; i < 10; i++)
    if (!b.hits[i]) {
      std::printf("ERROR: forwarding cover point %d never hit\n", i);
      b.errors++;
    }
  return b.errors;
}

// T-CONT word of the traffic T-CONTs with every field other than limit,
// profile and class drawn at random, so that only bit 28 can select the class
uint32_t tcont_word(uint16_t t, bool express, std::mt19937& random) {
  unsigned limit = (t % 5 == 1) ? 60 : 4095;
  uint32_t other = random() & 0xEFFF8000u;
  return other | (uint32_t(express) << 28) | (uint32_t(t % 4) << 12) | limit;
}

// Express classes and a headroom on the configuration of the random test. Each
// round draws the express T-CONTs, the headroom and a reserve at, above or
// below the headroom, fills the buffer with slow frees so that the free cells
// pass every threshold of both rules, and changes them while events flow.
int express_test(uint32_t seed, unsigned rounds) {
  Bench b(seed);
  Traffic traffic(seed * 7 + 5);
  std::mt19937 random(seed * 13 + 2);
  const uint16_t tconts[] = {0, 1, 2, 3, 66, 131, 200, 511};
  b.reset(20);
  configure(b);
  b.drain(200000);

  for (unsigned round = 0; round < rounds; round++) {
    unsigned express_mask = 1 + random() % 255;
    const unsigned headrooms[] = {8, 40, 150, 400};
    unsigned headroom = headrooms[round % 4] + random() % 16;
    const unsigned reserves[] = {headroom, headroom + 64, headroom / 2, 0};
    unsigned reserve = reserves[(round / 4 + random() % 2) % 4];
    for (unsigned i = 0; i < 8; i++)
      b.accesses.push_back({true, uint16_t(0x1800 + tconts[i]), tcont_word(tconts[i], (express_mask >> i) & 1, random)});
    b.accesses.push_back({true, 0x0016, 0xFFFFF000u | headroom});
    b.accesses.push_back({true, 0x0013, reserve});
    b.accesses.push_back({false, 0x0016, 0});
    b.accesses.push_back({false, 0x0013, 0});

    // the buffer fills and the free cells stay low
    b.free_chance = 3;
    b.free_max = 4;
    b.dec_stall = 20;
    for (int i = 0; i < 4000; i++) b.events.push_back(traffic.next(65));
    b.drain(600000);

    // class, headroom and reserve changed while events flow
    b.free_chance = 8;
    for (int i = 0; i < 2000; i++) b.events.push_back(traffic.next(20));
    unsigned flipped = random() % 8;
    b.accesses.push_back({true, uint16_t(0x1800 + tconts[flipped]),
                          tcont_word(tconts[flipped], !((express_mask >> flipped) & 1), random)});
    b.accesses.push_back({true, 0x0016, headroom + 30});
    b.accesses.push_back({true, 0x0013, reserve + 10});
    b.drain(600000);
    b.check_accounting();

    // a datapath reset keeps both registers and the classes
    for (int i = 0; i < 300; i++) b.events.push_back(traffic.next(65));
    b.run(300);
    b.reset(40);
    b.accesses.push_back({false, 0x0016, 0});
    b.accesses.push_back({false, 0x0013, 0});
    b.events.push_back(traffic.next(10));
    b.drain(100000);
    b.check_accounting();
    b.release_all();
    b.free_max = 24;
    b.dec_stall = 5;
    b.drain(100000);
  }
  report(b, "express");
  b.errors += require_boundaries(b);
  return b.errors;
}

// Events waiting in every adm cycle for longer than one sweep round. The
// sweep must keep its period of 64 adm cycles and reach every T-CONT.
int saturation_test(uint32_t seed) {
  Bench b(seed);
  Traffic traffic(seed * 7 + 3);
  b.reset(20);
  configure(b);
  b.drain(200000);

  b.dec_stall = 0;
  b.free_chance = 40;
  for (int i = 0; i < 40000; i++) b.events.push_back(traffic.next(4));
  b.run(20);
  b.watch = true;
  while (b.events.size() > 16) b.run(1);
  b.watch = false;
  b.drain(400000);
  b.check_accounting();
  report(b, "saturation");
  std::printf("  %ld adm cycles under load, events taken in %ld, %ld sweep slots, longest gap %ld cycles\n",
              b.watched_cycles, b.watched_accepts, b.watched_sweeps, b.longest_sweep_gap);

  if (b.watched_accepts * 64 < b.watched_cycles * 62) {
    std::printf("ERROR: events were not waiting in every cycle\n");
    b.errors++;
  }
  if (b.longest_sweep_gap >= 64) {
    std::printf("ERROR: %ld adm cycles without a sweep slot, the period is 64\n", b.longest_sweep_gap);
    b.errors++;
  }
  if (b.watched_sweeps < long(adm::TCONTS)) {
    std::printf("ERROR: %ld sweep slots under load, fewer than the %u T-CONTs\n", b.watched_sweeps,
                adm::TCONTS);
    b.errors++;
  }
  return b.errors;
}

// directed case: lines of "event ctx tcont color first cells", "cfg address data",
// "free tcont cells", "drain" and "thresholds" (every threshold of the reserve
// and headroom rules must be met), run at several event spacings
int case_test(const char* path) {
  int errors = 0;
  for (unsigned gap = 0; gap < 5; gap++) {
    std::ifstream in(path);
    if (!in) {
      std::printf("ERROR: cannot read %s\n", path);
      return 1;
    }
    Bench b(gap + 11);
    b.free_enable = false;
    b.dec_stall = 0;
    b.event_gap = gap;
    b.reset(20);
    configure(b);
    b.drain(200000);

    std::string line;
    unsigned number = 0;
    bool thresholds = false;
    while (std::getline(in, line)) {
      number++;
      std::istringstream words(line);
      std::string word;
      if (!(words >> word) || word[0] == '#') continue;
      if (word == "event") {
        unsigned ctx, tcont, color, first, cells;
        if (!(words >> ctx >> tcont >> color >> first >> cells)) {
          std::printf("ERROR: %s:%u: bad event line\n", path, number);
          return 1;
        }
        b.events.push_back(adm::Event{uint16_t(ctx), uint16_t(tcont), uint8_t(color), first != 0,
                                      uint8_t(cells)});
      } else if (word == "cfg") {
        std::string address, data;
        if (!(words >> address >> data)) {
          std::printf("ERROR: %s:%u: bad cfg line\n", path, number);
          return 1;
        }
        b.accesses.push_back({true, uint16_t(std::stoul(address, nullptr, 0)),
                              uint32_t(std::stoul(data, nullptr, 0))});
      } else if (word == "free") {
        unsigned tcont, cells;
        if (!(words >> tcont >> cells) || tcont >= adm::TCONTS) {
          std::printf("ERROR: %s:%u: bad free line\n", path, number);
          return 1;
        }
        b.free_now(tcont, cells);
      } else if (word == "drain") {
        b.drain(100000);
      } else if (word == "thresholds") {
        thresholds = true;
      } else {
        std::printf("ERROR: %s:%u: unknown line\n", path, number);
        return 1;
      }
    }
    b.drain(100000);
    b.check_accounting();
    if (b.decisions == 0) {
      std::printf("ERROR: %s gave no decisions\n", path);
      b.errors++;
    }
    char name[256];
    std::snprintf(name, sizeof name, "%s, gap %u", path, gap);
    report(b, name);
    if (thresholds) b.errors += require_boundaries(b);
    errors += b.errors;
  }
  return errors;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  int errors = 0;
  bool ran = false;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--random" && i + 2 < argc) {
      errors += random_test(uint32_t(std::atoi(argv[i + 1])), unsigned(std::atoi(argv[i + 2])));
      i += 2;
      ran = true;
    } else if (arg == "--express" && i + 2 < argc) {
      errors += express_test(uint32_t(std::atoi(argv[i + 1])), unsigned(std::atoi(argv[i + 2])));
      i += 2;
      ran = true;
    } else if (arg == "--saturate" && i + 1 < argc) {
      errors += saturation_test(uint32_t(std::atoi(argv[++i])));
      ran = true;
    } else if (arg == "--case" && i + 1 < argc) {
      errors += case_test(argv[++i]);
      ran = true;
    }
  }
  if (!ran) {
    std::printf("usage: admission_tb [--random seed rounds] [--express seed rounds] [--saturate seed] [--case file]...\n");
    return 2;
  }
  std::printf(errors ? "FAIL: %d errors\n" : "PASS\n", errors);
  return errors ? 1 : 0;
}
