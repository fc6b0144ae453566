// Checks the reference model on hand-made link traffic: a clean run passes and
// each planted fault fails
#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <string>
#include <vector>

extern "C" {
void tb_init(int seed);
void tb_port_setup(int port, int rate_permille, int frag_min, int frag_max, int interleave);
int tb_queue_frame(int port, int port_id, int bytes);
int tb_port_byte(int port, long long time_ps);
int tb_port_busy(int port);
void tb_cfg_write(int address, int data, long long time_ps);
void tb_link_word(int link, int word, long long time_ps);
void tb_pause_edge(int link, int level, long long time_ps);
void tb_link_event(int link_mask, long long start_ps);
int tb_finish(const char* scenario, long long latency_limit_ps);
void tb_selftest_clear();
int tb_gem_header_hi(int length, int port_id, int pti);
int tb_gem_header_lo(int length, int port_id, int pti);
void tb_frame_plan(int frame, int size);
void tb_counter_value(int address, long long value);
void tb_adm_attach();
void tb_stat_attach();
void tb_stat_event(long long word, long long time_ps);
void tb_stat_access(int we, int address, int wdata, int rdata, long long request_ps, long long answer_ps);
long long tb_fragment_start_ps(int frame, int index);
}

namespace {

struct Sent {
  unsigned port, port_id, bytes, id;
};

uint8_t frame_byte(unsigned id, unsigned i) {
  if (i < 4) return uint8_t(id >> (24 - 8 * i));
  uint32_t x = id * 2654435761u + i * 40503u;
  x ^= x >> 13;
  x *= 0x5bd1e995u;
  return uint8_t(x >> 24);
}

long long now = 0;

// A tx reset cuts one frame after some of its data words, or after all of
// them: TRAIN for the rest of the frame and the training, then idle. Faults: no tx reset is
// reported, a byte before the cut is wrong, or the rest of the frame follows
// the training.
struct CutPlan {
  int frame = -1;
  unsigned words = 3;
  bool reported = true, resumed = false;
  int corrupt = -1;
} cut_plan;

void send_frame(int link, const Sent& s, long long at, int corrupt_byte, bool bad_end) {
  std::vector<uint32_t> words;
  words.push_back((5u << 29) | ((s.port & 7) << 26) | ((s.port_id & 0xFFF) << 14) | (s.bytes & 0x3FFF));
  for (unsigned i = 0; i < s.bytes; i += 4) {
    uint32_t w = 0;
    for (unsigned j = 0; j < 4; j++) {
      uint8_t b = i + j < s.bytes ? frame_byte(s.id, i + j) : 0;
      if (int(i + j) == corrupt_byte) b ^= 0x40;
      w |= uint32_t(b) << (24 - 8 * j);
    }
    words.push_back(w);
  }
  words.push_back(bad_end ? 0xE0000001u : 0xE0000000u);
  for (uint32_t w : words) tb_link_word(link, int(w), at += 8000);
}

long long send_cut_frame(int link, const Sent& s, long long at) {
  std::vector<uint32_t> words;
  words.push_back((5u << 29) | ((s.port & 7) << 26) | ((s.port_id & 0xFFF) << 14) | (s.bytes & 0x3FFF));
  for (unsigned i = 0; i < s.bytes; i += 4) {
    uint32_t w = 0;
    for (unsigned j = 0; j < 4; j++) {
      uint8_t b = i + j < s.bytes ? frame_byte(s.id, i + j) : 0;
      if (int(i + j) == cut_plan.corrupt) b ^= 0x40;
      w |= uint32_t(b) << (24 - 8 * j);
    }
    words.push_back(w);
  }
  for (unsigned i = 0; i <= cut_plan.words; i++) tb_link_word(link, int(words[i]), at += 8000);
  if (cut_plan.reported) tb_link_event(1 << link, at - 100000);
  for (unsigned i = 0; i < 1030; i++) tb_link_word(link, int(0xCCCCCCCCu), at += 8000);
  for (unsigned i = 0; i < 20; i++) tb_link_word(link, 0, at += 8000);
  if (cut_plan.resumed) {
    for (size_t i = cut_plan.words + 1; i < words.size(); i++) tb_link_word(link, int(words[i]), at += 8000);
    tb_link_word(link, int(0xE0000000u), at += 8000);
  }
  return at;
}

// Counters after a clean run, worked out by hand: each context commits two
// frames (64 + 138 and 101 + 175 bytes) and discards the two fragments of its
// first frame, and link 0 forwards four frames.
using Counters = std::map<unsigned, long long>;
Counters clean_counters() {
  Counters c;
  for (unsigned ctx : {0x110u, 0x135u})
    for (unsigned f = 0; f < 4; f++) c[0x4000 + 8 * ctx + 2 * f] = 0;
  for (unsigned i = 0; i < 64; i++) c[0x100 + 2 * i] = 0;
  c[0x4000 + 8 * 0x110 + 0] = 2;
  c[0x4000 + 8 * 0x110 + 2] = 202;
  c[0x4000 + 8 * 0x110 + 6] = 2;
  c[0x4000 + 8 * 0x135 + 0] = 2;
  c[0x4000 + 8 * 0x135 + 2] = 276;
  c[0x4000 + 8 * 0x135 + 6] = 2;
  c[0x100 + 2 * 48] = 4;
  c[0x2000 + 2 * 64] = 0;
  return c;
}

// One run: two contexts on port 1, a discarded first frame each, then four
// frames that the model must see on link 0.
int run(const std::string& name, const std::function<void(std::vector<Sent>&)>& plant, bool reorder,
        int corrupt, bool bad_end, bool extra, long long pause_at,
        const std::function<void(Counters&)>* counters = nullptr, bool admission = false) {
  tb_selftest_clear();
  if (admission) tb_adm_attach();
  tb_init(5);
  tb_port_setup(1, 900, 20, 40, 2);
  tb_cfg_write(0x1840, 0x0FFF, 0);
  tb_cfg_write(0x1000 + 256 + 0x10, (1 << 17) | (2 << 13) | (0 << 7), 0);
  tb_cfg_write(0x1000 + 256 + 0x35, (1 << 17) | (3 << 13) | (0 << 7), 0);

  std::vector<Sent> sent;
  int first = tb_queue_frame(1, 0x210, 64);
  int second = tb_queue_frame(1, 0x335, 80);
  tb_frame_plan(first, 30);
  tb_frame_plan(first, 34);
  tb_frame_plan(second, 40);
  tb_frame_plan(second, 40);
  for (int i = 0; i < 4; i++) {
    unsigned id = unsigned(tb_queue_frame(1, i % 2 ? 0x335 : 0x210, 64 + 37 * i));
    sent.push_back({1, i % 2 ? 0x335u : 0x210u, 64u + 37u * i, id});
  }
  now = 0;
  while (tb_port_busy(1)) tb_port_byte(1, now += 8000);

  for (int i = 0; i < 1100; i++) tb_link_word(0, int(0xCCCCCCCCu), now += 8000);
  tb_link_word(0, 0, now += 8000);
  plant(sent);
  if (reorder && sent.size() > 2) std::swap(sent[0], sent[2]);
  if (pause_at >= 0) tb_pause_edge(0, 1, now + pause_at);
  for (size_t i = 0; i < sent.size(); i++) {
    if (int(i) == cut_plan.frame) {
      now = send_cut_frame(0, sent[i], now) + 8000;
      continue;
    }
    send_frame(0, sent[i], now, i == 1 ? corrupt : -1, bad_end && i == 2);
    now += 8000 * (sent[i].bytes / 4 + 4);
  }
  if (extra) send_frame(0, {1, 0x210, 64, 0}, now, -1, false);
  if (counters) {
    Counters c = clean_counters();
    (*counters)(c);
    for (const auto& [address, value] : c) tb_counter_value(int(address), value);
  }
  int errors = tb_finish(name.c_str(), 0);
  return errors;
}

// Port 1 with contexts 0x210 and 0x335 on T-CONT 64, for the maximum frame
// length cases
void max_setup() {
  tb_selftest_clear();
  tb_init(5);
  tb_port_setup(1, 1000, 5, 4095, 1);
  tb_cfg_write(0x1840, 0x0FFF, 0);
  tb_cfg_write(0x1000 + 256 + 0x10, (1 << 17) | (2 << 13), 0);
  tb_cfg_write(0x1000 + 256 + 0x35, (1 << 17) | (3 << 13), 0);
}

// Maximum frame length of T-CONT 64 (port 1, T-CONT 0) with both contexts on
// it, after the discarded first frame of each. With 100 bytes written before
// the traffic, frame X of 150 bytes is dropped and frame Y of 90 bytes passes.
int max_basic_run(const char* name, bool send_oversize) {
  max_setup();
  tb_cfg_write(0x1C40, 100, 0);
  tb_frame_plan(tb_queue_frame(1, 0x210, 64), 64);
  tb_frame_plan(tb_queue_frame(1, 0x335, 64), 64);
  unsigned oversize = unsigned(tb_queue_frame(1, 0x210, 150));
  unsigned passing = unsigned(tb_queue_frame(1, 0x335, 90));
  now = 0;
  while (tb_port_busy(1)) tb_port_byte(1, now += 8000);

  for (int i = 0; i < 1100; i++) tb_link_word(0, int(0xCCCCCCCCu), now += 8000);
  tb_link_word(0, 0, now += 8000);
  if (send_oversize) {
    send_frame(0, {1, 0x210, 150, oversize}, now, -1, false);
    now += 8000 * (150 / 4 + 4);
  }
  send_frame(0, {1, 0x335, 90, passing}, now, -1, false);
  return tb_finish(name, 0);
}

// The maximum is lowered to 64 at an SCLK edge placed so that the end
// fragment of frame A (60 and 10 bytes) and the one fragment of frame B
// (65 bytes) right behind it both start inside the window of the write.
// Either frame may pass alone, both or neither, but A dropped with B passed
// means that A met the new value and the later B the old one. Frame C of 64
// bytes follows well after the window and passes. Returns -1 if the
// fragments miss the window.
int max_window_run(const char* name, bool send_a, bool send_b) {
  max_setup();
  tb_frame_plan(tb_queue_frame(1, 0x210, 64), 64);
  tb_frame_plan(tb_queue_frame(1, 0x335, 64), 64);
  int a = tb_queue_frame(1, 0x210, 70);
  int b = tb_queue_frame(1, 0x335, 65);
  int c = tb_queue_frame(1, 0x210, 64);
  tb_frame_plan(a, 60);
  tb_frame_plan(a, 10);
  tb_frame_plan(b, 65);
  tb_frame_plan(c, 64);
  now = 0;
  while (tb_port_busy(1)) tb_port_byte(1, now += 8000);

  // window of the write: header end 261 ns before the edge, header start 83 ns before it
  long long a_end = tb_fragment_start_ps(a, 1), b_start = tb_fragment_start_ps(b, 0);
  long long edge = b_start + 120000;
  if (a_end + 40000 < edge - 261000 || b_start > edge - 83000) {
    std::printf("%s: fragments at %lld and %lld ps miss the window of an edge at %lld ps\n", name, a_end, b_start,
                edge);
    return -1;
  }
  tb_cfg_write(0x1C40, 64, edge);

  for (int i = 0; i < 1100; i++) tb_link_word(0, int(0xCCCCCCCCu), now += 8000);
  tb_link_word(0, 0, now += 8000);
  if (send_a) {
    send_frame(0, {1, 0x210, 70, unsigned(a)}, now, -1, false);
    now += 8000 * (70 / 4 + 4);
  }
  if (send_b) {
    send_frame(0, {1, 0x335, 65, unsigned(b)}, now, -1, false);
    now += 8000 * (65 / 4 + 4);
  }
  send_frame(0, {1, 0x210, 64, unsigned(c)}, now, -1, false);
  return tb_finish(name, 0);
}

}  // namespace

// Every header must be a codeword: the 39 bits before the parity bit divide
// by the generator polynomial, and the parity over all 40 bits is even.
bool header_ok(uint64_t header) {
  uint64_t word = header ^ 0xB6AB31E055ull;
  if (__builtin_popcountll(word) & 1) return false;
  uint64_t rest = word >> 1;
  for (int bit = 38; bit >= 12; bit--)
    if (rest & (1ull << bit)) rest ^= 0x1539ull << (bit - 12);
  return rest == 0;
}

int main() {
  int failed = 0;
  auto expect = [&](const char* name, int errors, bool should_fail) {
    bool ok = should_fail ? errors > 0 : errors == 0;
    std::printf("%s %s (%d errors)\n", ok ? "PASS" : "FAIL", name, errors);
    if (!ok) failed++;
  };
  auto none = [](std::vector<Sent>&) {};

  // header coding: a known answer worked by hand from the HEC rules, and the
  // codeword property over the whole PLI range
  bool coding = uint32_t(tb_gem_header_hi(37, 0x100, 1)) == 0xB4FA31C4u;
  for (unsigned pli = 0; pli < 4096 && coding; pli++) {
    uint64_t high = uint32_t(tb_gem_header_hi(int(pli), int((pli * 7) & 0xFFF), int(pli & 7)));
    uint64_t low = uint32_t(tb_gem_header_lo(int(pli), int((pli * 7) & 0xFFF), int(pli & 7)));
    coding = header_ok((high << 8) | low);
  }
  std::printf("%s header coding\n", coding ? "PASS" : "FAIL");
  if (!coding) failed++;

  expect("clean", run("clean", none, false, -1, false, false, -1), false);
  expect("missing frame", run("missing frame", [](std::vector<Sent>& s) { s.erase(s.begin() + 1); },
                              false, -1, false, false, -1), true);
  expect("reordered frames", run("reordered frames", none, true, -1, false, false, -1), true);
  expect("corrupt byte", run("corrupt byte", none, false, 30, false, false, -1), true);
  expect("frame marked bad", run("frame marked bad", none, false, -1, true, false, -1), true);
  expect("discarded frame sent", run("discarded frame sent", none, false, -1, false, true, -1), true);
  expect("frame started in a pause", run("frame started in a pause", none, false, -1, false, false, 300000),
         true);

  // statistics counters against the reference
  std::function<void(Counters&)> exact = [](Counters&) {};
  std::function<void(Counters&)> committed = [](Counters& c) { c[0x4000 + 8 * 0x110]++; };
  std::function<void(Counters&)> bytes = [](Counters& c) { c[0x4000 + 8 * 0x135 + 2] -= 1; };
  std::function<void(Counters&)> discards = [](Counters& c) { c[0x4000 + 8 * 0x110 + 6] = 1; };
  std::function<void(Counters&)> reason = [](Counters& c) { c[0x100 + 2 * 1] = 1; };
  std::function<void(Counters&)> forwarded = [](Counters& c) { c[0x100 + 2 * 49] = 4; c[0x100 + 2 * 48] = 0; };
  std::function<void(Counters&)> unread = [](Counters& c) { c.erase(0x4000 + 8 * 0x135 + 4); };
  std::function<void(Counters&)> oversize = [](Counters& c) { c[0x2000 + 2 * 64] = 1; };
  expect("counters exact", run("counters exact", none, false, -1, false, false, -1, &exact), false);
  expect("frames committed off by one", run("committed", none, false, -1, false, false, -1, &committed), true);
  expect("bytes committed off by one", run("bytes", none, false, -1, false, false, -1, &bytes), true);
  expect("fragments discarded short", run("discards", none, false, -1, false, false, -1, &discards), true);
  expect("drop counted with a reason", run("reason", none, false, -1, false, false, -1, &reason), true);
  expect("forwarded on the other link", run("forwarded", none, false, -1, false, false, -1, &forwarded), true);
  expect("counter not read", run("unread", none, false, -1, false, false, -1, &unread), true);
  expect("oversize count without an oversize frame",
         run("oversize", none, false, -1, false, false, -1, &oversize), true);

  // Frame 1 (context 0x135, green, 101 bytes) cut by TRAIN at a tx reset:
  // a TX_RESET drop, and three frames forwarded.
  std::function<void(Counters&)> cut_drop = [](Counters& c) {
    c[0x4000 + 8 * 0x135 + 4] = 1;
    c[0x100 + 2 * 13] = 1;
    c[0x100 + 2 * 48] = 3;
  };
  std::function<void(Counters&)> cut_forwarded = [](Counters& c) { c[0x100 + 2 * 48] = 4; };
  auto cut_run = [&](const char* name, CutPlan plan, const std::function<void(Counters&)>* counters) {
    cut_plan = plan;
    cut_plan.frame = 1;
    int errors = run(name, none, false, -1, false, false, -1, counters);
    cut_plan = CutPlan{};
    return errors;
  };
  CutPlan unreported, resumed, corrupted, at_end;
  at_end.words = 26;
  unreported.reported = false;
  resumed.resumed = true;
  corrupted.corrupt = 9;
  expect("frame cut at a tx reset", cut_run("cut", CutPlan{}, &cut_drop), false);
  expect("END replaced at a tx reset", cut_run("cut at the END", at_end, &cut_drop), false);
  expect("frame cut without a tx reset", cut_run("cut unreported", unreported, &cut_drop), true);
  expect("cut frame counted as forwarded", cut_run("cut forwarded", CutPlan{}, &cut_forwarded), true);
  expect("cut frame resumed after training", cut_run("cut resumed", resumed, &cut_drop), true);
  expect("cut frame wrong before the cut", cut_run("cut corrupted", corrupted, &cut_drop), true);

  // with admission watched, every first fragment needs its event
  expect("admission events missing", run("no events", none, false, -1, false, false, -1, nullptr, true), true);
  // Counter reads at the statistics unit: one commit of context 0x110 at
  // 1 us, a read of its frames committed at 1.5 us, a clear at 2 us and the
  // read at the end. Each fault changes one of these. No frame is sent, so
  // every run has the one error for that, which is not counted.
  auto stat_run = [](unsigned mid_value, int mid_cycles, bool sweep) {
    tb_selftest_clear();
    tb_stat_attach();
    unsigned address = 0x4000 + 8 * 0x110;
    tb_stat_event((0x110ll << 20) | 100, 1000000);
    tb_stat_access(0, int(address), 0, int(mid_value), 1500000, 1500000 + 10000ll * mid_cycles);
    if (sweep) {
      tb_stat_access(1, 0x01F0, 1, 0, 2000000, 2020000);
      tb_stat_access(0, 0x01F0, 0, 0, 2100000, 2120000);
    } else {
      tb_stat_access(1, int(address), 0, 0, 2000000, 2060000);
    }
    tb_stat_access(0, int(address), 0, 0, 3000000, 3060000);
    tb_counter_value(int(address), 0);
    for (int i = 0; i < 64; i++) {
      tb_stat_access(0, 0x100 + 2 * i, 0, 0, 3100000 + 100000ll * i, 3160000 + 100000ll * i);
      tb_counter_value(0x100 + 2 * i, 0);
    }
    return tb_finish("statistics port", 0) - 1;
  };
  expect("counter read during updates", stat_run(1, 6, false), false);
  expect("counter read misses an event", stat_run(0, 6, false), true);
  expect("counter read answered early", stat_run(1, 5, false), true);
  expect("clear sweep over too soon", stat_run(1, 6, true), true);

  // maximum frame length, and the order of a write against two fragments
  auto max_expect = [&](const char* name, int errors, bool should_fail) {
    if (errors < 0) {
      std::printf("FAIL %s (setup)\n", name);
      failed++;
      return;
    }
    expect(name, errors, should_fail);
  };
  max_expect("oversize frame dropped", max_basic_run("oversize dropped", false), false);
  max_expect("oversize frame forwarded", max_basic_run("oversize forwarded", true), true);
  max_expect("maximum write, earlier frame old", max_window_run("window A only", true, false), false);
  max_expect("maximum write, both frames old", max_window_run("window both", true, true), false);
  max_expect("maximum write, both frames new", max_window_run("window neither", false, false), false);
  max_expect("maximum write, later frame old", max_window_run("window B only", false, true), true);

  std::printf("%d passed, %d failed\n", 33 - failed, failed);
  return failed ? 1 : 0;
}
