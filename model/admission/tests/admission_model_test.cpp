// Unit tests of the bit-exact admission model, with expected values worked out by hand
#include <cstdint>
#include <cstdio>
#include <vector>

#include "admission_model.h"

namespace {

using adm::Decision;
using adm::Event;
using adm::Model;

int case_failures = 0;

template <class Actual, class Expected>
void expect_equal(const Actual& actual, const Expected& expected, const char* text, int line) {
  if (static_cast<long long>(actual) == static_cast<long long>(expected)) return;
  case_failures++;
  std::printf("  line %d: %s is 0x%llx, expected 0x%llx\n", line, text,
              static_cast<unsigned long long>(actual), static_cast<unsigned long long>(expected));
}

#define EXPECT(actual, expected) expect_equal((actual), (expected), #actual, __LINE__)

// Values of u for the first eight first fragments after reset. They were computed
// outside the model, with a few lines of Python that apply the LFSR step 16 times
// per event from 0xACE1.
const uint16_t U[] = {0xE455, 0xDD17, 0xE30B, 0x161D, 0x3D27, 0x8475, 0x38AF, 0x0A8A};

const int CELLS = 3072;

// register writes
void set_tcont(Model& model, unsigned tcont, unsigned limit, unsigned profile, bool express = false) {
  model.config().write(uint16_t(0x1800 + tcont), limit | (profile << 12) | (unsigned(express) << 28));
}

void set_color(Model& model, unsigned profile, unsigned color, unsigned min, unsigned max,
               unsigned slope) {
  model.config().write(uint16_t(0x1A00 + 8 * profile + color), min | (max << 16));
  model.config().write(uint16_t(0x1A00 + 8 * profile + 4 + color), slope);
}

void set_weight(Model& model, unsigned profile, unsigned weight) {
  model.config().write(uint16_t(0x1A00 + 8 * profile + 3), weight);
}

void set_reserve(Model& model, unsigned reserve) { model.config().write(0x0013, reserve); }

void set_headroom(Model& model, unsigned headroom) { model.config().write(0x0016, headroom); }

void set_express(Model& model, unsigned tcont, unsigned limit, unsigned profile) {
  set_tcont(model, tcont, limit, profile, true);
}

// Every color of the profile admits anything below 4,095 cells.
void open_profile(Model& model, unsigned profile) {
  for (unsigned color = 0; color < 3; color++) set_color(model, profile, color, 4095, 4095, 0);
}

// freed value that makes q come out as wanted
uint16_t freed_for(const Model& model, unsigned tcont, unsigned q) {
  return uint16_t(model.alloc(tcont) - q);
}

// total_freed value that leaves exactly free_cells free
uint16_t total_freed_for(const Model& model, int free_cells) {
  return uint16_t(model.total_alloc() - (CELLS - free_cells));
}

Decision first(Model& model, unsigned ctx, unsigned tcont, unsigned color, unsigned cells, unsigned q,
               int free_cells = CELLS) {
  Event event{uint16_t(ctx), uint16_t(tcont), uint8_t(color), true, uint8_t(cells)};
  return model.event(event, freed_for(model, tcont, q), total_freed_for(model, free_cells));
}

Decision later(Model& model, unsigned ctx, unsigned tcont, unsigned cells, unsigned q = 0,
               int free_cells = CELLS) {
  Event event{uint16_t(ctx), uint16_t(tcont), 0, false, uint8_t(cells)};
  return model.event(event, freed_for(model, tcont, q), total_freed_for(model, free_cells));
}

// Two sweeps place any average below 4,095 cells. A sweep with W = 0 sets it to
// whole cells, and one with W = 12 then moves it by exactly q - whole cells.
void set_average(Model& model, unsigned tcont, uint32_t average) {
  unsigned profile = model.config().profile[tcont] & 7;
  unsigned saved_weight = model.config().weight[profile];
  unsigned whole = average >> 12;
  unsigned fraction = average & 0xFFF;
  unsigned q = whole + fraction;
  if (q > 4095) {
    whole++;
    q = whole + fraction - 4096;
  }

  set_weight(model, profile, 0);
  model.sweep(uint16_t(tcont), freed_for(model, tcont, whole));
  set_weight(model, profile, 12);
  model.sweep(uint16_t(tcont), freed_for(model, tcont, q));
  set_weight(model, profile, saved_weight);
}

void expect_decision(const Decision& decision, unsigned verdict, unsigned reason, int line) {
  expect_equal(decision.verdict, verdict, "verdict", line);
  expect_equal(decision.reason, reason, "reason", line);
}

#define EXPECT_ADMIT(decision, count)                                          \
  do {                                                                         \
    Decision admitted = (decision);                                            \
    expect_decision(admitted, adm::VERDICT_ADMIT, adm::REASON_NONE, __LINE__); \
    expect_equal(admitted.cells, (count), "cells", __LINE__);                  \
  } while (0)

#define EXPECT_DROP(decision, expected) expect_decision((decision), adm::VERDICT_DROP, (expected), __LINE__)
#define EXPECT_VERDICT(decision, expected) expect_equal((decision).verdict, (expected), "verdict", __LINE__)

// A drop or an abort carries no cells
#define EXPECT_REFUSED(decision, verdict, expected)                     \
  do {                                                                  \
    Decision refused = (decision);                                      \
    expect_decision(refused, (verdict), (expected), __LINE__);          \
    expect_equal(refused.cells, 0, "cells", __LINE__);                  \
  } while (0)

// One T-CONT (0) with profile 0 wide open, limit 4,095, reserve 0
Model open_model() {
  Model model;
  open_profile(model, 0);
  set_tcont(model, 0, 4095, 0);
  set_reserve(model, 0);
  return model;
}

// formats and codes

void test_codes() {
  EXPECT(adm::VERDICT_ADMIT, 0);
  EXPECT(adm::VERDICT_DROP, 1);
  EXPECT(adm::VERDICT_ABORT, 2);
  EXPECT(adm::VERDICT_DISCARD, 3);
  EXPECT(adm::REASON_WRED_RANDOM, 1);
  EXPECT(adm::REASON_WRED_MAX, 2);
  EXPECT(adm::REASON_TCONT_LIMIT, 3);
  EXPECT(adm::REASON_RESERVE, 4);
  EXPECT(adm::REASON_NO_BUFFER, 5);
  EXPECT(adm::REASON_CORE_RESET, 12);
  EXPECT(adm::REASON_ECC_BAD, 14);
  EXPECT(adm::LFSR_SEED, 0xACE1);
  EXPECT(adm::CELLS, 3072);
}

void test_event_format() {
  Event event{0x5A5, 0x1C3, 2, true, 0x45};
  EXPECT(adm::pack_event(event), 0x2D2F0EC5);

  Event unpacked = adm::unpack_event(0xFC0000000ull | 0x2D2F0EC5);
  EXPECT(unpacked.ctx, 0x5A5);
  EXPECT(unpacked.tcont, 0x1C3);
  EXPECT(unpacked.color, 2);
  EXPECT(unpacked.first, true);
  EXPECT(unpacked.cells, 0x45);

  Event later_event = adm::unpack_event(0x00000007Full);
  EXPECT(later_event.first, false);
  EXPECT(later_event.cells, 0x7F);
}

void test_decision_format() {
  EXPECT(adm::pack_decision(Decision{adm::VERDICT_DROP, adm::REASON_RESERVE, 0}, 6), 0xCA00);
  EXPECT(adm::pack_decision(Decision{adm::VERDICT_ADMIT, adm::REASON_NONE, 24}, 2), 0x4018);
  EXPECT(adm::pack_decision(Decision{adm::VERDICT_DISCARD, adm::REASON_NONE, 0}, 7), 0xF800);

  Decision decision = adm::unpack_decision(0xB285);
  EXPECT(decision.verdict, adm::VERDICT_ABORT);
  EXPECT(decision.reason, adm::REASON_NO_BUFFER);
  EXPECT(decision.cells, 5);
}

void test_register_writes() {
  Model model;
  EXPECT(model.config().reserve, 64);

  EXPECT(model.config().write(0x0013, 0xFFFFF123), true);
  EXPECT(model.config().reserve, 0x123);

  EXPECT(model.config().write(0x19FF, 0xFFFF5ABC), true);
  EXPECT(model.config().limit[511], 0xABC);
  EXPECT(model.config().profile[511], 5);

  EXPECT(model.config().write(0x1A00 + 8 * 7 + 2, 0x0ABC0DEF), true);
  EXPECT(model.config().min[7][2], 0xDEF);
  EXPECT(model.config().max[7][2], 0xABC);
  EXPECT(model.config().write(0x1A00 + 8 * 7 + 3, 0xFF), true);
  EXPECT(model.config().weight[7], 15);
  EXPECT(model.config().write(0x1A00 + 8 * 7 + 5, 0xFFFFFFFF), true);
  EXPECT(model.config().slope[7][1], 0x3FFFF);

  // word 7 of a profile is read-only and other addresses belong to other units
  Model untouched;
  untouched.config().write(0x1A00 + 8 * 7 + 7, 0xFFFFFFFF);
  EXPECT(untouched.config().weight[7], 0);
  EXPECT(untouched.config().slope[7][2], 0);
  EXPECT(untouched.config().write(0x1A40, 1), false);
  EXPECT(untouched.config().write(0x17FF, 1), false);
}

// random value

void test_lfsr_step() {
  EXPECT(adm::lfsr_step(0xACE1), 0x59C3);

  uint16_t state = 0xACE1;
  for (int i = 0; i < 16; i++) state = adm::lfsr_step(state);
  EXPECT(state, U[0]);
}

// Every first fragment moves the LFSR 16 steps, also when it is dropped.
void test_lfsr_per_first_fragment() {
  Model model = open_model();
  set_tcont(model, 1, 0, 0);
  EXPECT(model.lfsr(), 0xACE1);

  for (int i = 0; i < 8; i++) {
    unsigned tcont = i % 2;
    first(model, unsigned(i), tcont, 0, 1, 0);
    EXPECT(model.lfsr(), U[i]);
  }
}

void test_lfsr_held_by_later_and_sweep() {
  Model model = open_model();
  set_tcont(model, 1, 0, 0);

  first(model, 1, 0, 0, 1, 0);
  first(model, 2, 1, 0, 1, 0);
  EXPECT(model.lfsr(), U[1]);

  EXPECT_VERDICT(later(model, 1, 0, 2), adm::VERDICT_ADMIT);
  EXPECT_VERDICT(later(model, 2, 1, 2), adm::VERDICT_DISCARD);
  EXPECT_VERDICT(later(model, 3, 0, 2, 0, 1), adm::VERDICT_ABORT);
  model.sweep(0, 0);
  model.sweep(1, 0);
  EXPECT(model.lfsr(), U[1]);

  first(model, 4, 0, 0, 1, 0);
  EXPECT(model.lfsr(), U[2]);
}

void test_reset() {
  Model model = open_model();
  first(model, 9, 0, 0, 10, 0);
  set_tcont(model, 0, 0, 0);
  first(model, 10, 0, 0, 10, 5);
  EXPECT(model.drop_bit(10), true);

  model.reset();
  EXPECT(model.lfsr(), 0xACE1);
  EXPECT(model.alloc(0), 0);
  EXPECT(model.total_alloc(), 0);
  EXPECT(model.avg(0), 0);
  EXPECT(model.drop_bit(10), false);
  EXPECT(model.config().reserve, 0);
  EXPECT(model.config().limit[0], 0);
}

// threshold

void test_threshold_helper() {
  EXPECT(adm::wred_threshold(256, 2048, 0x8000), 0x500000);
  EXPECT(adm::wred_threshold(0, 1, 0xE455), 0xE45);
  EXPECT(adm::wred_threshold(0xFFF, 0x3FFFF, 0xE455), 0x3A1521BA);
}

// avg equal to the threshold passes, one above drops (S = 16 makes the product u)
void test_random_boundary() {
  for (uint32_t above = 0; above <= 1; above++) {
    Model model = open_model();
    set_color(model, 0, 0, 10, 4000, 16);
    set_average(model, 0, (10u << 12) + U[0] + above);
    EXPECT(model.avg(0), (10u << 12) + U[0] + above);

    Decision decision = first(model, 1, 0, 0, 1, 0);
    if (above)
      EXPECT_DROP(decision, adm::REASON_WRED_RANDOM);
    else
      EXPECT_ADMIT(decision, 1);
  }
}

// S = 1 makes the product u >> 4, which must round down, with the second u
void test_random_product_rounding() {
  for (uint32_t above = 0; above <= 1; above++) {
    Model model = open_model();
    set_tcont(model, 1, 0, 0);
    set_color(model, 0, 0, 10, 4000, 1);
    first(model, 1, 1, 0, 1, 0);

    set_average(model, 0, (10u << 12) + (U[1] >> 4) + above);
    Decision decision = first(model, 2, 0, 0, 1, 0);
    if (above)
      EXPECT_DROP(decision, adm::REASON_WRED_RANDOM);
    else
      EXPECT_ADMIT(decision, 1);
  }
}

// first fragment tests

// All four tests fail at first, and each step clears the one that decided.
void test_precedence() {
  Model model;
  set_weight(model, 0, 0);
  set_color(model, 0, 0, 0, 1, 0);
  set_tcont(model, 0, 2, 0);
  set_reserve(model, 3072);
  set_average(model, 0, 2u << 12);

  EXPECT_DROP(first(model, 1, 0, 0, 1, 2), adm::REASON_TCONT_LIMIT);

  set_tcont(model, 0, 3, 0);
  EXPECT_DROP(first(model, 1, 0, 0, 1, 2), adm::REASON_RESERVE);

  set_reserve(model, 3071);
  EXPECT_DROP(first(model, 1, 0, 0, 1, 2), adm::REASON_WRED_MAX);

  set_color(model, 0, 0, 0, 3, 0);
  EXPECT_DROP(first(model, 1, 0, 0, 1, 2), adm::REASON_WRED_RANDOM);
  EXPECT(model.drop_bit(1), true);
  EXPECT(model.alloc(0), 0);

  set_color(model, 0, 0, 2, 3, 0);
  EXPECT_ADMIT(first(model, 1, 0, 0, 1, 2), 1);
  EXPECT(model.drop_bit(1), false);
  EXPECT(model.alloc(0), 1);
  EXPECT(model.avg(0), 2u << 12);
}

void test_limit_boundary() {
  Model model = open_model();
  set_tcont(model, 0, 15, 0);
  EXPECT_ADMIT(first(model, 1, 0, 0, 5, 10), 5);
  EXPECT(model.alloc(0), 5);
  EXPECT(model.total_alloc(), 5);

  set_tcont(model, 0, 14, 0);
  EXPECT_DROP(first(model, 2, 0, 0, 5, 10), adm::REASON_TCONT_LIMIT);
  EXPECT(model.alloc(0), 5);
  EXPECT(model.total_alloc(), 5);
}

// q comes from the allocated count and the freed value passed in
void test_limit_uses_freed() {
  Model model = open_model();
  set_tcont(model, 0, 100, 0);
  EXPECT_ADMIT(later(model, 1, 0, 100), 100);

  Event event{2, 0, 0, true, 1};
  EXPECT_DROP(model.event(event, 0, 0), adm::REASON_TCONT_LIMIT);
  EXPECT_ADMIT(model.event(event, 1, 0), 1);
}

void test_limit_zero() {
  Model model = open_model();
  set_tcont(model, 0, 0, 0);
  EXPECT_DROP(first(model, 1, 0, 0, 1, 0), adm::REASON_TCONT_LIMIT);
}

void test_reserve_boundary() {
  Model model;
  open_profile(model, 0);
  set_tcont(model, 0, 4095, 0);
  EXPECT(model.config().reserve, 64);

  EXPECT_ADMIT(first(model, 1, 0, 0, 3, 0, 67), 3);
  EXPECT_DROP(first(model, 2, 0, 0, 3, 0, 66), adm::REASON_RESERVE);

  set_reserve(model, 0);
  EXPECT_ADMIT(first(model, 3, 0, 0, 3, 0, 3), 3);
  EXPECT_DROP(first(model, 4, 0, 0, 3, 0, 2), adm::REASON_RESERVE);
}

// free follows total_alloc, which admits on any T-CONT raise
void test_free_shared() {
  Model model = open_model();
  set_tcont(model, 1, 4095, 0);
  set_reserve(model, 100);
  EXPECT_ADMIT(first(model, 1, 0, 0, 50, 0), 50);
  EXPECT(model.total_alloc(), 50);

  // T-CONT 0 holds 50 of the 2,963 cells in use, which leaves 109 free
  Event event{2, 1, 0, true, 10};
  EXPECT_DROP(model.event(event, 0, uint16_t(50 - 2963)), adm::REASON_RESERVE);
  EXPECT_ADMIT(model.event(event, 0, uint16_t(50 - 2962)), 10);
}

void test_max_boundary() {
  for (int offset = -1; offset <= 0; offset++) {
    Model model = open_model();
    set_color(model, 0, 0, 300, 300, 0);
    set_average(model, 0, uint32_t((300 << 12) + offset));
    EXPECT(model.avg(0), uint32_t((300 << 12) + offset));

    Decision decision = first(model, 1, 0, 0, 1, 0);
    if (offset == 0)
      EXPECT_DROP(decision, adm::REASON_WRED_MAX);
    else
      EXPECT_ADMIT(decision, 1);
  }
}

void test_red_max_zero() {
  Model model = open_model();
  set_color(model, 0, 2, 0, 0, 0);
  for (unsigned i = 0; i < 4; i++) {
    EXPECT_DROP(first(model, i, 0, 2, 1, 0), adm::REASON_WRED_MAX);
    EXPECT_DROP(first(model, i, 0, 3, 1, 0), adm::REASON_WRED_MAX);
    EXPECT_ADMIT(first(model, i, 0, 0, 1, 0), 1);
    EXPECT_ADMIT(first(model, i, 0, 1, 1, 0), 1);
  }
}

// each color and T-CONT reads its own profile entry
void test_color_and_profile() {
  Model model;
  set_reserve(model, 0);
  open_profile(model, 4);
  set_color(model, 4, 1, 0, 0, 0);
  set_tcont(model, 7, 4095, 4);
  set_tcont(model, 8, 4095, 0);

  EXPECT_ADMIT(first(model, 1, 7, 0, 1, 0), 1);
  EXPECT_DROP(first(model, 1, 7, 1, 1, 0), adm::REASON_WRED_MAX);
  EXPECT_ADMIT(first(model, 1, 7, 2, 1, 0), 1);
  EXPECT_DROP(first(model, 1, 8, 0, 1, 0), adm::REASON_WRED_MAX);
}

// average

void test_average_helper() {
  EXPECT(adm::average_step(0x180000, 400, 5), 0x180800);
  EXPECT(adm::average_step(0x180000, 383, 5), 0x17FF80);
  EXPECT(adm::average_step(1, 0, 1), 0);
  EXPECT(adm::average_step(3, 0, 1), 1);
  EXPECT(adm::average_step(1, 1, 12), 1);
  EXPECT(adm::average_step(0x123456, 0x321, 0), 0x321000);
  EXPECT(adm::average_step(0, 4095, 15), 0x1FF);
  EXPECT(adm::average_step(0xFFF000, 0, 15), 0xFFEE00);
}

// the worked example of the average, through the model
void test_average_example() {
  Model model = open_model();
  set_weight(model, 0, 5);
  set_color(model, 0, 0, 256, 512, 2048);
  set_average(model, 0, 0x180000);

  first(model, 1, 0, 0, 2, 400);
  EXPECT(model.avg(0), 0x180800);
}

void test_average_rounds_down() {
  Model model = open_model();
  set_weight(model, 0, 1);
  set_average(model, 0, 3);
  EXPECT(model.avg(0), 3);

  first(model, 1, 0, 0, 1, 0);
  EXPECT(model.avg(0), 1);
  first(model, 1, 0, 0, 1, 0);
  EXPECT(model.avg(0), 0);
}

void test_average_weights() {
  Model model = open_model();
  set_weight(model, 0, 0);
  first(model, 1, 0, 0, 1, 0x321);
  EXPECT(model.avg(0), 0x321000);

  set_weight(model, 0, 15);
  first(model, 1, 0, 0, 1, 0);
  EXPECT(model.avg(0), 0x321000 - 0x65);

  Model rising = open_model();
  set_weight(rising, 0, 15);
  first(rising, 1, 0, 0, 1, 4095);
  EXPECT(rising.avg(0), 0x1FF);
}

// q before the event, and a dropped first fragment updates too
void test_average_q_before() {
  Model model = open_model();
  set_weight(model, 0, 0);
  first(model, 1, 0, 0, 64, 0);
  EXPECT(model.alloc(0), 64);
  EXPECT(model.avg(0), 0);

  set_tcont(model, 0, 0, 0);
  EXPECT_DROP(first(model, 2, 0, 0, 1, 20), adm::REASON_TCONT_LIMIT);
  EXPECT(model.avg(0), 20u << 12);

  later(model, 3, 0, 5, 7);
  EXPECT(model.avg(0), 20u << 12);
}

// counter wrap

void test_alloc_wrap() {
  Model model = open_model();
  set_tcont(model, 0, 48, 0);
  for (int i = 0; i < 546; i++) later(model, 1, 0, 120);
  EXPECT(model.alloc(0), 0xFFF0);
  EXPECT(model.total_alloc(), 0xFFF0);

  Event event{2, 0, 0, true, 32};
  EXPECT_ADMIT(model.event(event, 0xFFE0, 0xFFF0), 32);
  EXPECT(model.alloc(0), 0x0010);
  EXPECT(model.total_alloc(), 0x0010);

  set_tcont(model, 0, 32, 0);
  Event short_event{3, 0, 0, true, 9};
  EXPECT_DROP(model.event(short_event, 0xFFF8, 0xFFF0), adm::REASON_TCONT_LIMIT);
  short_event.cells = 8;
  EXPECT_ADMIT(model.event(short_event, 0xFFF8, 0xFFF0), 8);
  EXPECT(model.alloc(0), 0x0018);
}

void test_total_wrap() {
  Model model = open_model();
  for (int i = 0; i < 546; i++) later(model, 1, 0, 120);
  later(model, 1, 0, 32);
  EXPECT(model.total_alloc(), 0x0010);

  // 32 cells in use across the wrap, so 3,040 are free
  Event event{2, 0, 0, true, 5};
  set_reserve(model, 3036);
  EXPECT_DROP(model.event(event, 0x0010, 0xFFF0), adm::REASON_RESERVE);
  set_reserve(model, 3035);
  EXPECT_ADMIT(model.event(event, 0x0010, 0xFFF0), 5);
}

// later fragments

void test_later_discard() {
  Model model = open_model();
  set_tcont(model, 0, 0, 0);
  EXPECT_DROP(first(model, 5, 0, 0, 1, 0), adm::REASON_TCONT_LIMIT);
  EXPECT(model.drop_bit(5), true);

  uint32_t average = model.avg(0);
  uint16_t state = model.lfsr();
  Decision decision = later(model, 5, 0, 2);
  EXPECT(decision.verdict, adm::VERDICT_DISCARD);
  EXPECT(model.alloc(0), 0);
  EXPECT(model.total_alloc(), 0);
  EXPECT(model.avg(0), average);
  EXPECT(model.lfsr(), state);
  EXPECT(model.drop_bit(5), true);
}

// only free cells count, not the limit, the reserve or WRED
void test_later_admit() {
  Model model;
  set_color(model, 0, 0, 0, 0, 0);
  set_tcont(model, 0, 0, 0);
  set_reserve(model, 4095);

  EXPECT_ADMIT(later(model, 6, 0, 7, 3000, 7), 7);
  EXPECT(model.alloc(0), 7);
  EXPECT(model.total_alloc(), 7);
  EXPECT(model.drop_bit(6), false);
  EXPECT(model.avg(0), 0);
  EXPECT(model.lfsr(), 0xACE1);
}

void test_later_abort() {
  Model model = open_model();
  EXPECT_ADMIT(first(model, 6, 0, 0, 1, 0), 1);
  uint32_t average = model.avg(0);
  uint16_t state = model.lfsr();

  Decision decision = later(model, 6, 0, 7, 1, 6);
  expect_decision(decision, adm::VERDICT_ABORT, adm::REASON_NO_BUFFER, __LINE__);
  EXPECT(model.drop_bit(6), true);
  EXPECT(model.alloc(0), 1);
  EXPECT(model.total_alloc(), 1);
  EXPECT(model.avg(0), average);
  EXPECT(model.lfsr(), state);

  EXPECT_VERDICT(later(model, 6, 0, 1), adm::VERDICT_DISCARD);
}

// the drop bit is per context
void test_drop_bit_per_context() {
  Model model = open_model();
  later(model, 6, 0, 7, 0, 6);
  EXPECT(model.drop_bit(6), true);
  EXPECT(model.drop_bit(7), false);
  EXPECT_ADMIT(later(model, 7, 0, 7), 7);
  EXPECT_ADMIT(later(model, 2047, 0, 1), 1);
}

// a first fragment rewrites the bit both ways
void test_first_rewrites_drop_bit() {
  Model model = open_model();
  set_tcont(model, 0, 0, 0);
  first(model, 9, 0, 0, 1, 0);
  EXPECT_VERDICT(later(model, 9, 0, 1), adm::VERDICT_DISCARD);

  set_tcont(model, 0, 4095, 0);
  EXPECT_ADMIT(first(model, 9, 0, 0, 1, 0), 1);
  EXPECT(model.drop_bit(9), false);
  EXPECT_ADMIT(later(model, 9, 0, 1), 1);

  later(model, 9, 0, 2, 0, 1);
  EXPECT(model.drop_bit(9), true);
  EXPECT_ADMIT(first(model, 9, 0, 0, 1, 0), 1);
  EXPECT(model.drop_bit(9), false);

  set_tcont(model, 0, 0, 0);
  first(model, 9, 0, 0, 1, 0);
  EXPECT(model.drop_bit(9), true);
}

// express class

// An express first fragment skips the reserve but never takes a cell that is not free.
void test_express_first_free() {
  Model model = open_model();
  set_express(model, 0x1C3, 4095, 0);
  set_tcont(model, 0x1C2, 4095, 0);
  set_reserve(model, 64);
  set_headroom(model, 100);

  EXPECT_REFUSED(first(model, 0x7FF, 0x1C3, 0, 3, 0, 2), adm::VERDICT_DROP, adm::REASON_RESERVE);
  EXPECT(model.drop_bit(0x7FF), true);
  EXPECT(model.alloc(0x1C3), 0);
  EXPECT(model.total_alloc(), 0);
  EXPECT(model.lfsr(), U[0]);

  EXPECT_ADMIT(first(model, 0x7FE, 0x1C3, 0, 3, 0, 3), 3);
  EXPECT(model.drop_bit(0x7FE), false);
  EXPECT(model.alloc(0x1C3), 3);
  EXPECT(model.total_alloc(), 3);
  EXPECT(model.lfsr(), U[1]);

  // a normal T-CONT beside it still meets the reserve
  EXPECT_DROP(first(model, 0x7FD, 0x1C2, 0, 3, 0, 3), adm::REASON_RESERVE);
  EXPECT_DROP(first(model, 0x7FD, 0x1C2, 0, 3, 0, 66), adm::REASON_RESERVE);
  EXPECT_ADMIT(first(model, 0x7FD, 0x1C2, 0, 3, 0, 67), 3);

  // reserve far above every possible free count
  set_reserve(model, 4095);
  EXPECT_ADMIT(first(model, 0x7FC, 0x1C3, 0, 3, 0, CELLS), 3);
  EXPECT_ADMIT(first(model, 0x7FC, 0x1C3, 0, 1, 0, 1), 1);
  EXPECT_DROP(first(model, 0x7FC, 0x1C3, 0, 1, 0, 0), adm::REASON_RESERVE);
  EXPECT_DROP(first(model, 0x7FD, 0x1C2, 0, 1, 0, CELLS), adm::REASON_RESERVE);
}

// The hard limit is still test 1 for an express T-CONT, ahead of the free test.
void test_express_first_limit() {
  Model model = open_model();
  set_express(model, 5, 10, 0);
  set_reserve(model, 64);

  EXPECT_DROP(first(model, 1, 5, 0, 3, 8, CELLS), adm::REASON_TCONT_LIMIT);
  EXPECT_DROP(first(model, 1, 5, 0, 3, 8, 2), adm::REASON_TCONT_LIMIT);
  EXPECT_ADMIT(first(model, 2, 5, 0, 2, 8, 2), 2);
  EXPECT(model.alloc(5), 2);

  // q + n compared in 17 bits
  set_express(model, 5, 4095, 0);
  EXPECT_DROP(first(model, 3, 5, 0, 1, 0xFFFF, CELLS), adm::REASON_TCONT_LIMIT);

  set_express(model, 5, 0, 0);
  EXPECT_DROP(first(model, 4, 5, 0, 1, 0, CELLS), adm::REASON_TCONT_LIMIT);
}

// WRED still decides after the free test, and the free test comes first.
void test_express_first_wred() {
  Model model = open_model();
  set_reserve(model, 64);
  set_headroom(model, 100);
  set_color(model, 1, 0, 300, 300, 0);
  set_express(model, 6, 4095, 1);

  // every first fragment moves the average, so it is placed again before each
  set_average(model, 6, 300u << 12);
  EXPECT_DROP(first(model, 1, 6, 0, 3, 0, CELLS), adm::REASON_WRED_MAX);
  set_average(model, 6, 300u << 12);
  EXPECT_DROP(first(model, 1, 6, 0, 3, 0, 3), adm::REASON_WRED_MAX);
  set_average(model, 6, 300u << 12);
  EXPECT_DROP(first(model, 1, 6, 0, 3, 0, 2), adm::REASON_RESERVE);
  set_average(model, 6, (300u << 12) - 1);
  EXPECT_ADMIT(first(model, 1, 6, 0, 3, 0, 3), 3);

  // S = 16 makes the product u, as in random_boundary
  for (uint32_t above = 0; above <= 1; above++) {
    Model random = open_model();
    set_reserve(random, 64);
    set_color(random, 1, 0, 10, 4000, 16);
    set_express(random, 6, 4095, 1);
    set_average(random, 6, (10u << 12) + U[0] + above);

    Decision decision = first(random, 1, 6, 0, 3, 0, 3);
    if (above)
      EXPECT_DROP(decision, adm::REASON_WRED_RANDOM);
    else
      EXPECT_ADMIT(decision, 3);
  }
}

// The headroom is not a first-fragment test for either class.
void test_first_ignores_headroom() {
  Model model = open_model();
  set_express(model, 5, 4095, 0);
  set_reserve(model, 64);
  set_headroom(model, 4095);

  EXPECT_ADMIT(first(model, 1, 0, 0, 3, 0, 67), 3);
  EXPECT_DROP(first(model, 2, 0, 0, 3, 0, 66), adm::REASON_RESERVE);
  EXPECT_ADMIT(first(model, 3, 5, 0, 3, 0, 3), 3);
  EXPECT_DROP(first(model, 4, 5, 0, 3, 0, 2), adm::REASON_RESERVE);
}

// A normal later fragment must leave the headroom free, whatever the reserve.
void test_normal_later_headroom() {
  for (unsigned reserve : {64u, 200u}) {
    Model model = open_model();
    set_reserve(model, reserve);
    set_headroom(model, 100);
    EXPECT_ADMIT(first(model, 1, 0, 0, 1, 0), 1);
    EXPECT_ADMIT(first(model, 2, 0, 0, 1, 0), 1);
    uint32_t average = model.avg(0);
    uint16_t state = model.lfsr();

    EXPECT_REFUSED(later(model, 1, 0, 5, 0, 104), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
    EXPECT(model.drop_bit(1), true);
    EXPECT(model.alloc(0), 2);
    EXPECT(model.total_alloc(), 2);
    EXPECT_REFUSED(later(model, 1, 0, 5), adm::VERDICT_DISCARD, adm::REASON_NONE);
    EXPECT_REFUSED(later(model, 1, 0, 1, 0, 105), adm::VERDICT_DISCARD, adm::REASON_NONE);
    EXPECT(model.drop_bit(1), true);

    EXPECT_ADMIT(later(model, 2, 0, 5, 0, 105), 5);
    EXPECT(model.drop_bit(2), false);
    EXPECT(model.alloc(0), 7);
    EXPECT(model.total_alloc(), 7);
    EXPECT(model.avg(0), average);
    EXPECT(model.lfsr(), state);
  }
}

// An express later fragment ignores the headroom and still needs n free cells.
void test_express_later_headroom() {
  Model model = open_model();
  set_express(model, 0x1C3, 4095, 0);
  set_reserve(model, 64);
  set_headroom(model, 100);
  EXPECT_ADMIT(first(model, 0x10, 0x1C3, 0, 1, 0), 1);
  EXPECT_ADMIT(first(model, 0x11, 0x1C3, 0, 1, 0), 1);

  EXPECT_REFUSED(later(model, 0x10, 0x1C3, 5, 0, 4), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
  EXPECT(model.drop_bit(0x10), true);
  EXPECT_REFUSED(later(model, 0x10, 0x1C3, 5), adm::VERDICT_DISCARD, adm::REASON_NONE);

  EXPECT_ADMIT(later(model, 0x11, 0x1C3, 5, 0, 5), 5);
  EXPECT(model.drop_bit(0x11), false);
  EXPECT(model.alloc(0x1C3), 7);
  EXPECT(model.total_alloc(), 7);
}

// The class is that of the event's own T-CONT, not of a neighbour or the context.
void test_later_class_per_tcont() {
  Model model = open_model();
  set_tcont(model, 0x1C2, 4095, 0);
  set_express(model, 0x1C3, 4095, 0);
  set_tcont(model, 0x1C4, 4095, 0);
  set_headroom(model, 100);
  for (unsigned ctx = 0x1C2; ctx <= 0x1C4; ctx++) EXPECT_ADMIT(first(model, ctx, 0x1C3, 0, 1, 0), 1);
  EXPECT_ADMIT(first(model, 0x3C2, 0x1C2, 0, 1, 0), 1);
  EXPECT_ADMIT(first(model, 0x3C4, 0x1C4, 0, 1, 0), 1);

  // contexts 0x1C2 and 0x1C4 carry the express T-CONT
  EXPECT_ADMIT(later(model, 0x1C2, 0x1C3, 5, 0, 5), 5);
  EXPECT_ADMIT(later(model, 0x1C4, 0x1C3, 5, 0, 5), 5);
  EXPECT_REFUSED(later(model, 0x3C2, 0x1C2, 5, 0, 5), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
  EXPECT_REFUSED(later(model, 0x3C4, 0x1C4, 5, 0, 5), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
  EXPECT_ADMIT(later(model, 0x1C3, 0x1C3, 5, 0, 5), 5);
}

// With the express bit and the headroom zero, the release rules hold exactly.
void test_release_rules() {
  Model model;
  open_profile(model, 0);

  // link, quantum and spare bits set, express clear
  model.config().write(0x1800, 0xEFFF8FFF);
  EXPECT(model.config().limit[0], 4095);
  EXPECT(model.config().profile[0], 0);
  EXPECT(model.config().reserve, 64);

  EXPECT_ADMIT(first(model, 1, 0, 0, 3, 0, 67), 3);
  EXPECT_DROP(first(model, 2, 0, 0, 3, 0, 66), adm::REASON_RESERVE);
  EXPECT_DROP(first(model, 2, 0, 0, 3, 0, 3), adm::REASON_RESERVE);
  EXPECT_ADMIT(later(model, 1, 0, 5, 0, 5), 5);
  EXPECT_ADMIT(first(model, 3, 0, 0, 1, 0), 1);
  EXPECT_REFUSED(later(model, 3, 0, 5, 0, 4), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);

  // settings written and taken back leave nothing behind
  Model restored;
  open_profile(restored, 0);
  set_express(restored, 0, 4095, 0);
  set_headroom(restored, 300);
  restored.config().write(0x1800, 0xEFFF8FFF);
  set_headroom(restored, 0);

  EXPECT_ADMIT(first(restored, 1, 0, 0, 3, 0, 67), 3);
  EXPECT_DROP(first(restored, 2, 0, 0, 3, 0, 3), adm::REASON_RESERVE);
  EXPECT_ADMIT(later(restored, 1, 0, 5, 0, 5), 5);
  EXPECT_ADMIT(first(restored, 3, 0, 0, 1, 0), 1);
  EXPECT_REFUSED(later(restored, 3, 0, 5, 0, 4), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
}

// The express bit is read at every event, so a frame that changes class is tested by the new class.
void test_class_change_mid_frame() {
  Model model = open_model();
  set_reserve(model, 64);
  set_headroom(model, 100);
  set_tcont(model, 7, 4095, 0);
  EXPECT_ADMIT(first(model, 10, 7, 0, 1, 0), 1);
  EXPECT_ADMIT(first(model, 11, 7, 0, 1, 0), 1);

  set_express(model, 7, 4095, 0);
  EXPECT(model.drop_bit(10), false);
  EXPECT(model.alloc(7), 2);
  EXPECT_ADMIT(later(model, 10, 7, 4, 0, 4), 4);

  set_tcont(model, 7, 4095, 0);
  EXPECT_REFUSED(later(model, 10, 7, 4, 0, 103), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
  EXPECT_ADMIT(later(model, 11, 7, 4, 0, 104), 4);

  // admitted as express inside the reserve, then moved to normal
  set_express(model, 8, 4095, 0);
  EXPECT_ADMIT(first(model, 12, 8, 0, 1, 0, 1), 1);
  EXPECT_ADMIT(first(model, 13, 8, 0, 1, 0, 1), 1);
  set_tcont(model, 8, 4095, 0);
  EXPECT_REFUSED(later(model, 12, 8, 2, 0, 101), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
  EXPECT_ADMIT(later(model, 13, 8, 2, 0, 102), 2);
}

// A headroom write applies from the next event on, also inside a frame.
void test_headroom_write_order() {
  Model model = open_model();
  EXPECT_ADMIT(first(model, 1, 0, 0, 1, 0), 1);
  EXPECT_ADMIT(later(model, 1, 0, 5, 0, 5), 5);

  set_headroom(model, 1);
  EXPECT_REFUSED(later(model, 1, 0, 5, 0, 5), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);

  EXPECT_ADMIT(first(model, 2, 0, 0, 1, 0), 1);
  EXPECT_ADMIT(later(model, 2, 0, 5, 0, 6), 5);
  set_headroom(model, 0);
  EXPECT_ADMIT(later(model, 2, 0, 5, 0, 5), 5);
}

// EXPRESS_HEADROOM holds bits 11:0 and sits at 0x0016 only.
void test_headroom_register() {
  Model model = open_model();
  EXPECT(model.config().write(0x0016, 0xFFFFF064), true);
  EXPECT_ADMIT(first(model, 1, 0, 0, 1, 0), 1);
  EXPECT_REFUSED(later(model, 1, 0, 5, 0, 104), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
  EXPECT_ADMIT(first(model, 2, 0, 0, 1, 0), 1);
  EXPECT_ADMIT(later(model, 2, 0, 5, 0, 105), 5);

  Model untouched = open_model();
  EXPECT(untouched.config().write(0x0015, 100), false);
  EXPECT(untouched.config().write(0x0017, 100), false);
  EXPECT_ADMIT(first(untouched, 1, 0, 0, 1, 0), 1);
  EXPECT_ADMIT(later(untouched, 1, 0, 5, 0, 5), 5);
}

// Bit 28 alone makes a T-CONT express; link, quantum and spare bits do not.
void test_express_bit_position() {
  Model model = open_model();
  set_reserve(model, 64);
  model.config().write(0x1801, 4095 | (1u << 28));
  model.config().write(0x1802, 4095 | 0xE0000000u);
  model.config().write(0x1803, 4095 | 0x0FFF8000u);

  EXPECT_ADMIT(first(model, 1, 1, 0, 3, 0, 3), 3);
  EXPECT_DROP(first(model, 2, 2, 0, 3, 0, 3), adm::REASON_RESERVE);
  EXPECT_DROP(first(model, 3, 3, 0, 3, 0, 3), adm::REASON_RESERVE);
  EXPECT(model.config().limit[1], 4095);
  EXPECT(model.config().profile[1], 0);
}

// A reset of admission keeps the express bits and the headroom, like every table.
void test_reset_keeps_express() {
  Model model = open_model();
  set_reserve(model, 64);
  set_headroom(model, 100);
  set_express(model, 5, 4095, 0);
  model.reset();

  EXPECT_ADMIT(first(model, 1, 5, 0, 3, 0, 3), 3);
  EXPECT_ADMIT(first(model, 2, 0, 0, 1, 0), 1);
  EXPECT_REFUSED(later(model, 2, 0, 5, 0, 104), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
}

// widths

// n + h is not wrapped: h = 4095 with one cell needs 4,096 free cells.
void test_headroom_no_wrap() {
  Model model = open_model();
  set_headroom(model, 4095);
  EXPECT_ADMIT(first(model, 1, 0, 0, 1, 0), 1);
  EXPECT_REFUSED(later(model, 1, 0, 1, 0, CELLS), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);

  set_headroom(model, 4000);
  EXPECT_ADMIT(first(model, 2, 0, 0, 1, 0), 1);
  EXPECT_REFUSED(later(model, 2, 0, 100, 0, CELLS), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);

  // n + h = 3,072 exactly fits an empty buffer
  set_headroom(model, 2972);
  EXPECT_ADMIT(first(model, 3, 0, 0, 1, 0), 1);
  EXPECT_ADMIT(later(model, 3, 0, 100, 0, CELLS), 100);
}

// Free goes negative once more than 3,072 cells appear in use, and fails every free test.
void test_free_negative() {
  Model model = open_model();
  set_express(model, 5, 4095, 0);
  EXPECT_ADMIT(first(model, 1, 5, 0, 1, 0), 1);
  EXPECT_ADMIT(first(model, 2, 0, 0, 1, 0), 1);

  EXPECT_REFUSED(first(model, 3, 5, 0, 0, 0, -1), adm::VERDICT_DROP, adm::REASON_RESERVE);
  EXPECT_ADMIT(first(model, 4, 5, 0, 0, 0, 0), 0);
  EXPECT_REFUSED(first(model, 5, 0, 0, 0, 0, -1), adm::VERDICT_DROP, adm::REASON_RESERVE);

  EXPECT_ADMIT(first(model, 6, 5, 0, 1, 0), 1);
  EXPECT_ADMIT(first(model, 7, 0, 0, 1, 0), 1);
  EXPECT_ADMIT(later(model, 6, 5, 0, 0, 0), 0);
  EXPECT_REFUSED(later(model, 1, 5, 0, 0, -1), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
  EXPECT_REFUSED(later(model, 2, 0, 0, 0, -1), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);

  // 65,535 cells in use give free = -62,463, which a 16-bit free would see as 3,073
  EXPECT_REFUSED(first(model, 8, 5, 0, 1, 0, CELLS - 0xFFFF), adm::VERDICT_DROP, adm::REASON_RESERVE);
  EXPECT_REFUSED(later(model, 6, 5, 1, 0, CELLS - 0xFFFF), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
  EXPECT_REFUSED(later(model, 7, 0, 1, 0, CELLS - 0xFFFF), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);
}

// The sizing example of the express headroom: one express T-CONT with a limit of
// 256 cells, two GEM ports and 24-cell frames needs h = RESERVE = 302. Normal
// traffic fills the buffer down to exactly 302 free cells, then express frames
// take all of it without a refusal, while normal frames keep meeting RESERVE.
// Nothing is freed, which is the worst case for the free count.
void test_express_headroom_example() {
  Model model;
  open_profile(model, 0);
  set_tcont(model, 1, 4095, 0);
  set_express(model, 2, 256, 0);
  set_reserve(model, 302);
  set_headroom(model, 302);

  Event normal_first{100, 1, 0, true, 1};
  Event normal_later{100, 1, 0, false, 16};
  EXPECT_ADMIT(model.event(normal_first, 0, 0), 1);
  unsigned commits = 0;
  while (commits < 200 && model.event(normal_later, 0, 0).verdict == adm::VERDICT_ADMIT) commits++;
  EXPECT(commits, 173);
  EXPECT(CELLS - model.total_alloc(), 303);

  Event probe{101, 1, 0, true, 1};
  EXPECT_ADMIT(model.event(probe, 0, 0), 1);
  EXPECT(CELLS - model.total_alloc(), 302);
  probe.ctx = 102;
  EXPECT_DROP(model.event(probe, 0, 0), adm::REASON_RESERVE);
  Event probe_later{101, 1, 0, false, 1};
  EXPECT_REFUSED(model.event(probe_later, 0, 0), adm::VERDICT_ABORT, adm::REASON_NO_BUFFER);

  // express frames whole in one fragment up to 254 cells, with a normal try after each
  for (unsigned frame = 0; frame < 11; frame++) {
    Event whole{200, 2, 0, true, uint8_t(frame < 10 ? 24 : 14)};
    EXPECT_ADMIT(model.event(whole, 0, 0), whole.cells);
    probe.ctx = uint16_t(103 + frame);
    EXPECT_DROP(model.event(probe, 0, 0), adm::REASON_RESERVE);
  }
  EXPECT(model.alloc(2), 254);

  // two frames in progress at once take the last 48 cells
  Event first_a{201, 2, 0, true, 1};
  Event first_b{202, 2, 0, true, 1};
  Event later_a{201, 2, 0, false, 23};
  Event later_b{202, 2, 0, false, 23};
  EXPECT_ADMIT(model.event(first_a, 0, 0), 1);
  EXPECT_ADMIT(model.event(first_b, 0, 0), 1);
  EXPECT_ADMIT(model.event(later_a, 0, 0), 23);
  EXPECT_DROP(model.event(probe, 0, 0), adm::REASON_RESERVE);
  EXPECT_ADMIT(model.event(later_b, 0, 0), 23);
  EXPECT(model.alloc(2), 302);
  EXPECT(model.total_alloc(), CELLS);

  Event over{203, 2, 0, true, 1};
  EXPECT_DROP(model.event(over, 0, 0), adm::REASON_TCONT_LIMIT);
}

// sweep

void test_sweep() {
  Model model = open_model();
  set_weight(model, 0, 0);
  later(model, 1, 0, 100);
  later(model, 2, 0, 6, 0, 1);

  model.sweep(0, 40);
  EXPECT(model.avg(0), 60u << 12);
  EXPECT(model.alloc(0), 100);
  EXPECT(model.total_alloc(), 100);
  EXPECT(model.drop_bit(2), true);
  EXPECT(model.lfsr(), 0xACE1);

  set_weight(model, 0, 1);
  model.sweep(0, 100);
  EXPECT(model.avg(0), 30u << 12);
}

// a sweep uses the weight of the T-CONT's own profile and touches no other T-CONT
void test_sweep_profile() {
  Model model;
  set_weight(model, 0, 0);
  set_weight(model, 3, 2);
  set_tcont(model, 5, 4095, 3);

  model.sweep(5, uint16_t(-400));
  EXPECT(model.avg(5), 100u << 12);
  EXPECT(model.avg(4), 0);
  EXPECT(model.avg(6), 0);
}

// Cycle 64k + 63 after the init sweep is the slot of T-CONT k mod 512, and no
// other cycle is a slot.
void test_sweep_schedule() {
  unsigned slots = 0;
  for (uint64_t cycle = 0; cycle < 64 * 512 * 2; cycle++) slots += adm::sweep_slot(cycle);
  EXPECT(slots, 1024);
  EXPECT(adm::sweep_slot(0), false);
  EXPECT(adm::sweep_slot(62), false);
  EXPECT(adm::sweep_slot(63), true);
  EXPECT(adm::sweep_slot(64), false);
  EXPECT(adm::sweep_slot(127), true);
  EXPECT(adm::sweep_tcont(63), 0);
  EXPECT(adm::sweep_tcont(127), 1);
  EXPECT(adm::sweep_tcont(64 * 511 + 63), 511);
  EXPECT(adm::sweep_tcont(64 * 512 + 63), 0);
  EXPECT(adm::sweep_tcont(64 * 1000 + 63), 1000 - 512);
}

struct Case {
  const char* name;
  void (*run)();
};

const Case CASES[] = {
    {"codes", test_codes},
    {"event_format", test_event_format},
    {"decision_format", test_decision_format},
    {"register_writes", test_register_writes},
    {"lfsr_step", test_lfsr_step},
    {"lfsr_per_first_fragment", test_lfsr_per_first_fragment},
    {"lfsr_held_by_later_and_sweep", test_lfsr_held_by_later_and_sweep},
    {"reset", test_reset},
    {"threshold_helper", test_threshold_helper},
    {"random_boundary", test_random_boundary},
    {"random_product_rounding", test_random_product_rounding},
    {"precedence", test_precedence},
    {"limit_boundary", test_limit_boundary},
    {"limit_uses_freed", test_limit_uses_freed},
    {"limit_zero", test_limit_zero},
    {"reserve_boundary", test_reserve_boundary},
    {"free_shared", test_free_shared},
    {"max_boundary", test_max_boundary},
    {"red_max_zero", test_red_max_zero},
    {"color_and_profile", test_color_and_profile},
    {"average_helper", test_average_helper},
    {"average_example", test_average_example},
    {"average_rounds_down", test_average_rounds_down},
    {"average_weights", test_average_weights},
    {"average_q_before", test_average_q_before},
    {"alloc_wrap", test_alloc_wrap},
    {"total_wrap", test_total_wrap},
    {"later_discard", test_later_discard},
    {"later_admit", test_later_admit},
    {"later_abort", test_later_abort},
    {"drop_bit_per_context", test_drop_bit_per_context},
    {"first_rewrites_drop_bit", test_first_rewrites_drop_bit},
    {"express_first_free", test_express_first_free},
    {"express_first_limit", test_express_first_limit},
    {"express_first_wred", test_express_first_wred},
    {"first_ignores_headroom", test_first_ignores_headroom},
    {"normal_later_headroom", test_normal_later_headroom},
    {"express_later_headroom", test_express_later_headroom},
    {"later_class_per_tcont", test_later_class_per_tcont},
    {"release_rules", test_release_rules},
    {"class_change_mid_frame", test_class_change_mid_frame},
    {"headroom_write_order", test_headroom_write_order},
    {"headroom_register", test_headroom_register},
    {"express_bit_position", test_express_bit_position},
    {"reset_keeps_express", test_reset_keeps_express},
    {"headroom_no_wrap", test_headroom_no_wrap},
    {"free_negative", test_free_negative},
    {"express_headroom_example", test_express_headroom_example},
    {"sweep", test_sweep},
    {"sweep_profile", test_sweep_profile},
    {"sweep_schedule", test_sweep_schedule},
};

}  // namespace

int main() {
  int passed = 0;
  int failed = 0;
  for (const Case& test : CASES) {
    case_failures = 0;
    test.run();
    std::printf("%s %s\n", case_failures ? "FAIL" : "PASS", test.name);
    if (case_failures)
      failed++;
    else
      passed++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
