# Marettimo upstream traffic manager

Marettimo is the upstream traffic-manager FPGA of a GPON OLT line card. Two PON MAC devices send the GEM fragments of eight PON ports over source-synchronous LVDS. The design rebuilds the frames of every GEM port in a shared buffer of 3,072 cells of 64 bytes, admits or drops each frame at its first fragment by color-aware WRED on the average occupancy of its T-CONT, and sends whole frames to the switch over two LVDS links of eight pairs. The device is an LFE5U-85F in CABGA554, speed grade 8 first and grade 7 after, built with Yosys, nextpnr-ecp5 and ecppack.

The design is described in `doc/specification.rst`, the pins and registers in `doc/interface.rst`, and the faults found in the plan and the design with their fixes in `doc/design_review.rst`.

## Release 1.1

Release 1.1 is commit bc1eb68. Its RTL, constraints, flow scripts and make rules are those of commit 8b38406, and the one commit between changes only a run record. It adds the per-T-CONT maximum frame length, the egress reader slot with the extra rounds of DR-28 (links full at the quantum after configuration), and the cell manager's own free order. `make release` builds both bitstreams from a clean checkout with the committed seed, and `make release-all` all eight runs. The record is `runs/release-1.1.md`; every figure below comes from it.

| Target | State | Figure |
|---|---|---|
| Grade 8, every clock and hold, committed seed and one other | met | core_clk 122.97 MHz on seed 1, every clock met on all four seeds (core_clk 114.23 to 125.36 MHz) |
| Grade 7, every clock and hold, committed seed and one other | met | core_clk 101.16 MHz on seed 1 (1.2 % of margin), 106.37 and 105.97 MHz on seeds 2 and 3; seed 4 misses at 99.91 MHz |
| Clock crossings bounded in the routed delays | met | 3,758 crossing paths, no failure, on all eight runs |
| Bitstreams reproduce | met | `make release-all` and a second `make release`, each from a clean checkout of bc1eb68, gave the same netlist and the same seed 1 bitstreams |
| 6 Gb/s in, drain at the link rate | met | all six rate runs pass; `rate_drain_65` 6.84 Gb/s, `rate_drain_default_quantum` 7.93 Gb/s with the quanta never written |
| First byte within 2 us with the link idle | met | 1.010 us worst in `rate_fragments` |
| Link fill at the quantum after configuration (DR-26, DR-28) | met | all 41 egress link-fill cases pass, `many_1518_q1` among them (`runs/egress-slot.md`, commit 1716c23; in CI at bc1eb68) |
| Per-T-CONT maximum frame length | met | table, check, precedence and counter in the specification, interface and RTL; its CI scenarios and `maxlen_full_rate` pass; growth of the context unit under 1 % in LUT4 and FF (the classifier alone grows by one EBR, known issue 8) |
| I/O timing budgets, both grades | positive on every interface, with assumed figures marked | receive 300 and 200 ps (grade 8), 268 and 168 ps (grade 7) |
| Line coverage, netlist smoke test, four-state run, long set | pass | 98.5 % (1,939 of 1,969 line points); `short_interleave` on the netlist; no unknown control output after reset; all 12 long scenarios |
| Broken copies of `make tb-regs-bad` | 21 of 21 | at bc1eb68, 20 copies failed with the message of their own check and `stats_in_reset` no longer applied to the statistics RTL; with its edit expression rewritten for the new text (the release RTL unchanged), it fails with its own message, "port check, statistics event" |

CI of bc1eb68 from a fresh clone with an empty HOME: 95 passed, 0 failed, 7 min 59 s. The known issues below are open in the release.

## Release 1.0 (history)

Release 1.0 is commit 158b699. Its RTL, constraints, flow scripts and full-chip make rules are those of commit 0de4862, on which the release runs were made, and the commits between change only documents, run records, the list of known test failures and the CI rules of the egress link-fill checks. CI passes on it. `make release` builds both bitstreams from a clean checkout with the committed seed, and `make release-all` all eight runs. The record of the release is `runs/release-1.0.md`.

| Target | State | Figure | Run |
|---|---|---|---|
| Grade 8, every clock and hold, committed seed and one other | met | core_clk 112.61 MHz on seed 1, every clock met on all four seeds (core_clk 111.86 to 122.10 MHz) | `runs/full-run16.md` |
| Grade 7, every clock and hold, committed seed and one other | met | core_clk 100.74 MHz on seed 1 and 103.04 MHz on seed 3; seeds 2 and 4 miss (97.75 and 97.96 MHz) | `runs/full-run16.md` |
| Clock crossings bounded in the routed delays | met | 3,732 crossing paths, no failure, on all eight runs | `runs/full-run16.md` |
| Bitstreams reproduce | met | four builds from clean checkouts, among them `make release` at 158b699 and `make release-all`, gave the same netlist and the same bitstreams | `runs/release-1.0.md` |
| 6 Gb/s in, drain at the link rate with 65-byte frames (DR-22) | met | `rate_drain_65` drains at 6.84 Gb/s with every quantum at 1,536 bytes and keeps up with the 6 Gb/s input; all five rate runs pass | `runs/release-1.0.md` |
| First byte within 2 us with the link idle | met | 0.987 us worst in `rate_fragments` | `runs/release-1.0.md` |
| I/O timing budgets, both grades | positive on every interface, with assumed figures marked | receive 300 and 200 ps (grade 8), 268 and 168 ps (grade 7) | `doc/interface.rst`, `runs/io-budget.md` |
| Line coverage of the top-level testbench | 98.5 % | 1,756 of 1,783 line points | `runs/release-1.0.md` |
| Netlist smoke test, four-state run | pass | `short_interleave` on the netlist; no unknown control output after reset | `runs/release-1.0.md` |
| Link fill with many queues of a small quantum | open | `many_1518_q1` at 61.1 % (DR-26, known issue 4) | `make egress-rates` |
| Per-T-CONT maximum frame length | not started | | known issue 14 |

The issue numbers in this paragraph and the table are those of release 1.0. The core pipeline alone and the egress transmitter alone miss their out-of-context aims (known issues 2 and 3), and grade 7 closes with 0.7 % of margin on the committed seed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the design, one folder per unit (`pkg` and `common` are shared) |
| `sim/ecp5/` | simulation models of the ECP5 primitives that Yosys gives no model for |
| `constraints/` | the LPF (pins, I/O standards and clocks) and the clock crossing bounds |
| `flow/` | synthesis, place-and-route and report scripts, the pinout and crossing checks, the full-chip floorplan |
| `model/murphi/` | Murphi models of the cell ownership protocol and the admission loop |
| `model/admission/` | bit-exact C++ model of admission, its unit tests and the curve generator |
| `tests/` | unit testbenches (`unit/`), the top-level testbench (`top/`), sign-off runs (`signoff/`), planted faults (`mutation/`), test inputs (`cases/`) |
| `doc/` | specification, interface, design review table and generated admission figures |
| `runs/` | records of the runs that decided something |

## Test command

```
bash .ci/run
```

`.ci/run` installs the Debian packages it uses (and docutils from PyPI if the image lacks it), checks that the tools of the machine image are present and runs `python3 tests/run_checks.py`. That script makes every lint and test target of the Makefile, `CHECK_JOBS` at a time (every core by default), building the prerequisites that several targets share once first. It prints `PASS` or `FAIL` for each target and the slowest targets, and ends with `N passed, N failed`. A target listed in `tests/known_failures.txt` is run and reported as a known failure, and an unexpected pass of such a target, a listed name that is no check, a missing target and a time-out each fail the run. `make test` makes the same targets without the summary.

A run of `.ci/run` at commit bc1eb68 (release 1.1), from a fresh clone with an empty HOME and `CHECK_JOBS=5`, took 7 min 59 s and ended with `95 passed, 0 failed`, with no known failure listed.

What CI runs:

| Check | Targets |
|---|---|
| Lint | Verilator `-Wall` per unit and through the whole top level, the pinout database check, the document build |
| Unit testbenches | receiver (HEC decoder, device, primitive models, four-state run), common FIFO against a behavioural model, admission against the bit-exact model, shared buffer, cell manager (with the three directed cases of the ownership model and its port-depth check on the netlist), core pipeline and its reset test, egress with its one-queue drain bound, the egress link-fill testbench with the real cell manager (41 cases, the 1:24 share over a long window, two bad builds and nine broken copies of the egress RTL), register bus, statistics, reset controller, gearboxes, the lane checker of the receive delay training (DR-34) |
| Admission model | unit tests written from the specification, with planted faults that they must catch, and a build of the curve generator |
| Top-level testbench | the 44 scenarios of `tests/cases/top/ci.txt` and `tests/cases/top/regs.txt` at the pins (three of them sweep and train the receive delays), built at -O2, every statistics counter read and compared at the end of each, and a self-test of the reference with 27 cases and planted faults |
| Planted faults | every live row of `tests/mutation/faults.tsv` (22 rows, two in the constraints and one in a flow script, four drawn from the lines changed for release 1.1 and six from those of the receive delay training; M004, M017 and M020 are equivalent), each of which a project check must catch |
| Implementation | synthesis of the whole design with `synth_ecp5`, the pinout check on the synthesized top, nextpnr packing onto the device with the committed LPF, and the crossing check on a small two-clock design that must pass and three bad inputs that must fail, a check that the netlist build of the top-level testbench names only what the synthesized netlist keeps (the RTL build of the same files must fail it), and a Verilator elaboration of that netlist build (`build/signoff/netlist/elab.ok`, about 4 minutes, without compiling or running it) |

Full-size runs are make targets outside CI:

| Target | Run |
|---|---|
| `make release` | from a clean checkout, both grades on the committed seed (seed 1) with reports, crossing check and bitstream, and the release record `build/release/record.md` (commit, tools, netlist and bitstream sha256, every clock, hold, crossings, utilization); it fails if a released run misses |
| `make release-all` | the same for all four seeds of both grades, eight runs side by side (about 35 minutes) |
| `make pack` | synthesis, place and route on grade 8 with the committed seed, reports, crossing check, placement picture and bitstream (about 25 minutes alone) |
| `make -j4 pnr-full`, `make -j4 pnr-grade7` | the committed seed and three others on grade 8, and on grade 7 |
| `make io-budget` | the I/O timing budgets of `doc/interface.rst` from the Trellis timing data and the routed runs of the committed seed, which it checks against the document; each receive interface has a budget at the preset and a trained one |
| `make io-budget-bad` | the budget script on three bad inputs made from the same runs (a receive pair with a DELAYG, a pair without its tap figure, a drift that makes the trained budgets negative), each of which must fail with its own message |
| `make pinout-check` | the pinout stub placed and routed on grades 8 and 7 |
| `make model` | both Murphi models with rumur (about 15 minutes, of which the ownership model's four cuts take 12) |
| `make curves` | admission drop curves and load runs into `doc/figures/`, with a load run that has a share of oversize frames beside the same load without them |
| `make tb-top-long` | the 13 longer top-level scenarios of `tests/cases/top/long.txt` |
| `make tb-rates` | full-length rate runs at the pins (`tests/cases/top/rates.txt`, six scenarios, `rate_drain_default_quantum` among them) with the buffer slot monitor, a read monitor that charges every buffer read to a word of its frame, and the peak fill of every FIFO |
| `make coverage-top` | line coverage of the top-level CI, register and coverage scenarios with two long ones, per RTL file (`make coverage` without the long ones) |
| `make netlist-smoke` | the short top-level scenario on the synthesized netlist (about 15 minutes) |
| `make four-state-top` | a four-state Icarus run of the whole top level after reset |
| `make tb-regs-bad` | 24 broken copies of the RTL, each built into its own testbench and run on one scenario, which must fail with the message of the check that catches it (`tests/cases/top/regs_bad_copies.txt`); the 17 older copies all caught with their own message at commit 9889043 (`runs/cellmgr-free-order.md`), the four maximum frame length copies at commit 7864dd2; at release 1.1 20 of 21, and `stats_in_reset` with its expression rewritten for the statistics text of the release; the three copies of the receive delay training each caught with its own message on the RTL of the training (`tests/top/README_regs.rst`) |
| `make cellmgr-copies` | eight broken copies of the cell manager against the directed cases of the ownership model (about 5 minutes on one core) |
| `make ooc-admission`, `make buf-ooc`, `make rx-ooc`, `make core-ooc`, `make ooc-cellmgr`, `make ooc-egress` | units alone, out of context on grade 7 |
| `make mutation-all`, `make core-mutants` | every planted-fault row, and the core's own list of planted faults |

## Status

The figures below come from the commits and runs named in each row. Targets are those of the requirements and are not eased; a unit alone is aimed at about a third faster than its clock, which the full device takes back.

| Item | State | Evidence |
|---|---|---|
| Pinout | fixed, every port placed with its I/O standard, accepted by nextpnr on grade 8 and grade 7 | `runs/pinout-acceptance.md`, `make pinout-check` |
| Murphi models | ownership protocol with the pop at take, the free after the reads and the cell manager holding a link's free behind its pop, four cuts of 1.90 to 3.49 M states in 129 to 196 s each, no error, and broken copies (queue forwarding removed, the free hold removed as `free_ahead_of_pop`, an activation ahead of the pop answer) that fail (`runs/cellmgr-free-order.md`); admission loop 10.8 M states in 137 s; both cut down to stay under five minutes (what each leaves out is in its document) | `model/murphi/*.md` |
| Bit-exact admission model | 35 unit tests written from the specification pass and catch all 7 planted faults; drop curves and load runs generated with the reserved sweep slot | `model/admission/tests/`, `doc/figures/` |
| Main path RTL | every unit at full size: 8 receivers, classifier and write engine with 2,048 contexts, admission for 512 T-CONTs, 12-bank buffer with SECDED, cell manager for 3,072 cells and 512 queues, two egress links, statistics, SPI register bus, clocking and resets | `rtl/` |
| Top-level testbench | 44 CI scenarios at the pins (31 in `tests/cases/top/ci.txt`, three of them for the receive delay training, 13 register, collision, reset, DR-14 and maximum frame length scenarios in `tests/cases/top/regs.txt`) and 13 long ones, every admission decision checked against the bit-exact model, every statistics counter (the oversize counters included) read and compared at the end, bound checks at the unit ports in reset, and the cell accounting invariant; a self-test of the reference with 27 cases. Built at -O2 in about 4 minutes | `tests/top/README.rst`, `tests/cases/top/` |
| Egress link fill | with the reader slot and the extra rounds of DR-28, all 41 cases pass with every link 100 % busy, among them `many_1518_q1` (61.1 % at release 1.0) and 64 queues of 1,518-byte frames at the quantum after configuration (`many64_1518_q0`, 60.4 % at release 1.0); the 1:24 byte share holds over 1,000,000 words (3.97 %, bound 4.00 +- 0.04), at commit 1716c23 | `tests/unit/egress/README_rates.rst`, `runs/egress-slot.md`, `make egress-rates egress-rates-long` |
| Admission alone, grade 7 | met on five of six seeds, missed on the committed seed: 98.42 MHz (seed 1), 102.98 to 105.99 MHz (seeds 2 to 6) against 100 MHz, at commit 793b180 | `runs/ooc-admission.md` |
| Shared buffer alone, grade 7 | met: 148.9 to 153.8 MHz (seeds 1 to 4) against 133 MHz, with its floorplan | `runs/ooc-buffer.md` |
| Receivers alone, grade 7 | met: rx_clk 188.54, 172.56, 185.08 and 179.79 MHz (seeds 1 to 4) against 166 MHz, core_clk 139.7 to 144.2 MHz | `runs/ooc-rx.md` |
| Core pipeline alone, grade 7 | not met: 109.52 and 115.30 MHz (seeds 1 and 2, commit ba766cb, with the maximum frame length) against 133 MHz; 110.28 and 117.56 MHz at release 1.0 | `runs/maxlen-growth.md` |
| Cell manager alone, grade 7 | met: 151.47 and 143.70 MHz (seeds 1 and 2, commit abe8227, with the free held behind its pop and the late queue table write) against 133 MHz | `runs/cellmgr-free-order.md` |
| Egress alone, grade 7 | core_clk met at 136.02 and 135.83 MHz against 133 MHz (seeds 1 and 2, commit 1716c23, with the reader slot); tx_clk not met, 157.78 and 135.34 MHz in the same runs against 166 MHz | `runs/egress-slot.md` |
| Full chip, grade 8 | met on all four seeds at release 1.1 (bc1eb68): core_clk 122.97, 125.36, 114.23 and 118.36 MHz, tx_clk 158.00 to 181.09, adm_clk 115.33 to 121.23, rx_a_clk 179.28 to 188.43, rx_b_clk 151.65 to 179.18 MHz; no hold violation; 37,507 LUT4, 29,202 FF, 184 EBR, 1 DSP, 49 I/O | `runs/release-1.1.md`; release 1.0 in `runs/full-run16.md` |
| Full chip, grade 7 | met on seeds 1, 2 and 3 at release 1.1 (bc1eb68): core_clk 101.16, 106.37 and 105.97 MHz, missed on seed 4 (99.91 MHz); every other clock met on all four seeds (tx_clk 136.44 to 151.15, adm_clk 101.25 to 104.88, rx_a_clk 157.11 to 166.89, rx_b_clk 128.82 to 157.04 MHz); no hold violation | `runs/release-1.1.md`; the runs before it in `runs/full-run17.md` and `runs/full-run18.md` |
| Clock crossings | every crossing of the routed design matched to a rule of `constraints/crossings.txt` and within its bound, checked in every full-chip run against nextpnr's arrival time at each crossing sink: 3,758 paths, no failure, on all eight runs of bc1eb68 | `runs/release-1.1.md`, `runs/crossing-check-arrival.md` |
| I/O timing budgets | every pin interface budgeted on both grades, with every assumed figure marked: receive margins of 300 and 200 ps (MAC A and MAC B, grade 8) and 268 and 168 ps (grade 7), switch links 359 and 335 ps (209 and 185 ps for `sw1_data[7]` in bank 3), SPI read at 10 MHz 3.74 and 2.44 ns, from the routed runs of the committed seed of bc1eb68; every LVDS margin rests on assumed figures (known issue 9) | `doc/interface.rst` (I/O timing budgets), `runs/io-budget.md`, `make io-budget` |
| Rates at the pins | at bc1eb68: eight ports at 750 Mb/s with 1 Gb/s bursts pass on seeds 31 and 34 (write slots at most 54.4 %, first byte 1.010 us with the link idle), the drain of 1,518-byte frames after a pause at 7.93 Gb/s (63.0 % of read slots), the same with the quanta never written at 7.93 Gb/s, the drain of 65-byte frames at 6.84 Gb/s with every quantum at 1,536 bytes (67.4 % of read slots), and `dr8_rates` | `runs/release-1.1.md` |
| Long top-level scenarios | all 12 of `tests/cases/top/long.txt` pass at bc1eb68, `maxlen_full_rate` among them | `runs/release-1.1.md` |
| Line coverage | 98.5 % (1,939 of 1,969 line points) over the CI, register and coverage scenarios with two long ones, at bc1eb68 (`make coverage-top`) | `runs/release-1.1.md`, `runs/coverage.md` |
| Netlist smoke test | `short_interleave` passes on the synthesized netlist of bc1eb68; CI elaborates the netlist build and checks that it names only what the netlist keeps | `runs/release-1.1.md`, `runs/netlist-smoke.md` |
| Four-state run of the top level | no unknown value on any pin or on the watched internal signals after the reset sequence, at bc1eb68 | `runs/release-1.1.md`, `runs/four-state-top.md` |
| Per-T-CONT maximum frame length | in the specification, interface and RTL: the 512-entry table at 0x1C00, the check against the T-CONT latched at the first fragment, the precedence of OVERRUN and CLOCK_LOSS over a queued OVERSIZE, and the oversize counters at 0x2000. Top-level scenarios `maxlen_basic`, `maxlen_races`, `maxlen_midframe` and `collide_maxlen` in CI and `maxlen_full_rate` in the long set, classifier cases for DR-27 and statistics cases for DR-30, four broken copies in `make tb-regs-bad`. Growth against release 1.0: context unit (classifier and write engine) +0.7 % LUT4, +0.9 % FF, +1 EBR of 22; statistics +2.2 % LUT4, +3.2 % FF, +1 EBR of 16; the classifier alone grows from 6 to 7 EBRs (known issue 8) | `runs/maxlen-growth.md`, `tests/top/README.rst` |

## Known issues

Each item is open. The record of the run or test that shows it is named.

1. Grade 7 closes core_clk on the committed seed with 1.2 % of margin (101.16 MHz) and on seeds 2 and 3 (106.37 and 105.97 MHz), and misses seed 4 at 99.91 MHz at release 1.1 (`runs/release-1.1.md`). The critical paths of the release runs were not read; in run 18 of nearly the same RTL the one grade 7 miss was a single long net of the cell manager's freed-count forwarding (`runs/full-run18.md`). A small change anywhere in the core_clk logic can move the committed seed below 100 MHz.
2. The core pipeline alone reaches 109.52 and 115.30 MHz on grade 7 against the 133 MHz aim (`runs/maxlen-growth.md`, commit ba766cb), and it is about 10,100 LUT4 against the 4,500 of the requirements' estimate for the context unit. A placement region for each port engine left the static placer's legaliser running for over 9 minutes on all four seeds, so the regions were taken out (`runs/full-run11.md`).
3. The egress transmitter alone reaches 135.34 to 157.78 MHz of tx_clk against the 166 MHz aim (`runs/egress-slot.md`, commit 1716c23). On the full chip tx_clk is met by 15 % or more on every run. Admission alone misses its aim on the committed seed of `make ooc-admission` (98.42 MHz against 100, five of six seeds meet it).
4. With 64 queues per link at quantum 1 and frames of 65 or 1,518 bytes at random, the links carry frames in 89.9 % of their words. Laps with a few short takes are never missed, so the long heads still need all their visits. This was seen with a widened copy of the link-fill testbench that is not committed (`runs/egress-slot.md`). `rate_drain_default_quantum` also passes without the extra rounds (7.41 Gb/s), so at the pins only the unit case `many64_1518_q0` checks DR-28.
5. `collide_events` reaches back-to-back events of one T-CONT and one context only in a window of one or two adm cycles: a T-CONT write, swept in 60 steps of 2 ns across an event pair, holds admission's intake, and 10 of the 60 steps close the pair. A change of SPI, register bus, receive or admission latency can move the window out of the sweep, and the scenario then fails rather than passes (`tests/top/README_regs.rst`).
6. The top-level testbench's own slot figures (`rate_phase` and `slot_report`) count buffer reads when they are issued and frames when they leave, so a window that starts at a pause release includes the refill of the egress FIFOs (`runs/read-slots.md`). The rate summary splits the two, the testbench figures do not. The read monitor follows the frame the reader starts, and its path for a frame flushed out of the reader slot is exercised by no rate scenario.
7. The line coverage run and the netlist smoke test are outside CI. CI elaborates the netlist build of the top-level testbench with Verilator (`build/signoff/netlist/elab.ok`) but does not compile its C++ or run it. The netlist runs one scenario, without the register, maximum frame length or coverage scenarios, `dr19_overrun` or any check bound to a unit port. The rate monitors and several bound checks bind to internal names of `egress_link`, `egress_tx` and the cell manager.
8. The design uses 184 EBRs, against 172 in the plan and 152 in the requirements' estimate (admission 5 instead of 3, egress 11 instead of 5 for the head frames in the active lists, the cell manager 16 instead of 11 for the last cells and the head descriptors). The maximum frame length adds one EBR to the classifier, which grows from 6 to 7, a sixth and above the tenth allowed per unit. The table is read at a T-CONT address in a stage after the context RAMs, which are full, so it needs a block RAM of its own. Counted as the context unit with the write engine, the growth is 1 EBR of 22 (4.5 %), and LUT4 and flip-flops grow by under 1 % (`runs/maxlen-growth.md`).
9. The I/O timing budgets rest on assumed figures: 25 ps per DELAYG tap with 20 % spread, 100 ps of bridge delay left after the 18 extra taps of MAC B, 150 ps of edge-clock skew between banks 2 and 3, the grade 8 pin figures scaled to grade 7 by the ratio of the Trellis delays, and the board, MAC and switch figures of the budget tables. The datasheet figures were taken as a technical note quotes them, because the search tool did not have the datasheet itself. No margin was measured on a board.
10. The top-level reference is looser than the specification in a few places: frames discarded from the egress FIFO at a tx reset are bounded 0 to 1 each, a cut in a frame's first data word names no frame, the bytes of a frame cut near a core reset are not compared, a frame marked bad within -2 to +20 us of a tx reset is excused as cut, and the training length after a cut is not checked. `reset_tx_wire` needs a frame of 1,000 bytes or more within 100 us. A double-bit ECC injection outside a reset window cannot be checked by the reference, and several bound checks and monitors name internal signals, so renaming them breaks the testbench build. The statistics event check at the unit ports was never seen to fail on a realistic broken copy, because both of its sources are cleared by the same reset as the statistics unit (`tests/top/README_regs.rst`). The coverage scenario `pll_lock_loss` relies on the lock-loss and relock timing of the simulation PLL model, not on device data.
11. The reference takes every fragment near a maximum frame length write both ways on its own, so it would accept a later fragment that sees the old value after an earlier one saw the new. The window W1 assumes no backlog in the port's header FIFO, the header-to-classifier time of 153 to 181 ns behind it was measured at one clock phase and estimated for the others, and `collide_maxlen` runs the MAC and core clocks at one phase. The OVERRUN, CLOCK_LOSS and NO_BUFFER outcomes of `maxlen_races` are exact only in the scenario's own counter reads, since the reference bounds them inside event windows. The reference self-test has no case with an oversize frame (`tests/top/README.rst`).
12. Frames queued at a core reset stay counted as committed and are never counted as dropped or forwarded (DR-17, stated in the specification and checked by `dr17_queued`).
13. The Murphi models are cut down. The ownership model checks one port, one T-CONT and one link in four cuts, and in two of them the answers and the reader's free take effect in one step, the reader holds one frame and a round never ends early. With one link it cannot show that one link's waiting pop does not hold back the other link's free, which only the cell manager's unit copies check. Its clock-loss cut takes 196 of the 300 s limit, so a loaded machine can make `make model` fail by time-out. The admission loop model leaves out decision-FIFO back-pressure, configuration writes and resets (`model/murphi/*.md`). The admission model's tests were written from the specification, but the model is a header-only file, so its code was visible through the API.
14. The first initialization of the classifier after configuration relies on its context RAM holding zero, as the configured device does; a four-state run with unknown memories fails (`runs/four-state-top.md`).
15. The core unit testbench's model counts OVERSIZE where the RTL counts OVERRUN when a cut fragment passes 9,216 bytes, a case its seeds never hit. The distance between a sweep visit and a fragment cannot be seen at the ports, so the DR-27 cases would not notice if a change of the forced-visit pattern stopped covering every distance. The statistics testbench sends no OVERSIZE drop on the egress stream, which never carries one. The fix of DR-32 (sweep laps starving register accesses of their port) has no committed regression test.
16. A flush request of egress that fell without a core reset would leak the cells of a frame already popped. The reset controller always follows a flush with a core reset, so this cannot happen in the design, and the specification states it. A free of one link also waits behind a later pop of that link that reached the cell manager's request register first, which costs latency only.
17. Synthesis merges the four identical flush flops of each receive device into one. The port engines tell the head mark 0xFFF from a cell by its two top bits, which holds because cells never exceed 0xBFF; an assertion checks it in simulation only. The egress packer's skid flags assume that a pop only comes while the skid holds a word, which the RTL keeps but no assertion checks.
18. The egress link-fill testbench repeats about 20 lines of the egress unit testbench's link receiver and the cell manager testbench's port setup, and the broken-copy runners of the cell manager and the egress share the shape of their loop; they were left as they are. Two of the egress broken copies (`round_skip_off`, `fitting_head_passed`) match lines of the scheduler by text, so a rewrite of those lines breaks them.
