# Marettimo upstream traffic manager

Marettimo is the upstream traffic-manager FPGA of a GPON OLT line card. Two PON MAC devices send the GEM fragments of eight PON ports over source-synchronous LVDS. The design rebuilds the frames of every GEM port in a shared buffer of 3,072 cells of 64 bytes, admits or drops each frame at its first fragment by color-aware WRED on the average occupancy of its T-CONT, and sends whole frames to the switch over two LVDS links of eight pairs. The device is an LFE5U-85F in CABGA554, speed grade 8 first and grade 7 after, built with Yosys, nextpnr-ecp5 and ecppack.

The design is described in `doc/specification.rst`, the pins and registers in `doc/interface.rst`, and the faults found in the plan and the design with their fixes in `doc/design_review.rst`.

## Since release 1.1

Release 1.1 (commit bc1eb68, below) is the current release. Main has moved on with the receive delay training, the grade 7 fixes of `runs/g7-margin.md` and the test gaps that release 1.1 left open, and the release candidate made from them, commit 13f5148, misses grade 7 on three of its four seeds, so release 1.2 was not made. The DRR passes that carry mixed frames at the quantum after configuration were merged and taken out again, because with them core_clk missed on every grade 7 seed (`runs/full-run19.md`). The figures below come from the commits and runs named in each row.

| Item | State | Figure | Run |
|---|---|---|---|
| Receive delay training | in the specification, the interface, the RTL and the bring-up document | a DELAYF per data pair at the preset, RX_TAP at 0x0020, sweeps of the idle stream with the lane check of DR-34, eye maps at 0x0200, holds and restores; `eye_scan`, `eye_skewed_out` and `eye_during_traffic` pass in CI (every chosen tap within one tap of the predicted centre in `eye_scan`), and `eye_scan_bringup` with the bring-up dwell in the long set; 37 lane checker cases, the DELAYF model's own test, three broken copies and six planted faults | `tests/top/README.rst`, `doc/bringup.rst` |
| Full chip, grade 8, commit 13f5148 | met on all four seeds | core_clk 114.57, 109.10, 101.50 and 108.87 MHz; hold met | `runs/full-run20.md` |
| Full chip, grade 7, commit 13f5148 | not met | every clock met on seed 4 only (core_clk 101.11 MHz); core_clk 96.23, 93.93 and 93.61 MHz on seeds 1 to 3, rx_a_clk 120.35 MHz on seed 1, rx_b_clk 123.46 and 122.49 MHz on seeds 2 and 3 | `runs/full-run20.md` |
| Clock crossings, commit 13f5148 | met | 3,932 paths, no failure, on all eight runs | `runs/full-run20.md` |
| Grade 7 fixes on the RTL of release 1.1 | met on all four grade 7 seeds | core_clk 106.52, 111.01, 109.55 and 106.00 MHz at commit 1a6e6cf (101.16 and 99.91 MHz on seeds 1 and 4 before) | `runs/g7-margin.md` |
| Link fill with mixed frames at the quantum after configuration | open, three cases listed in `tests/known_failures.txt` | 90.01 and 91.08 %, 77.84 % and 89.84 and 90.82 % of link words; the DRR passes reach 97.88 to 99.44 % but are not in main | `runs/egress-mixed-fill.md` |
| Test gaps of release 1.1 | closed | DR-32 case `dr32` (fails on the copy without the yield), OVERRUN in the core model with `cut_oversize`, skid assertions with the copy `skid_pop_empty`, the write order rule of the reference with 33 self-test cases (an oversize frame among them), `collide_maxlen_phase` at three more phases of MAC A, `rate_pause_reset` through the read monitor's slot-flush path | `tests/top/README.rst`, `tests/top/README_regs.rst` |
| I/O timing budgets | untrained and trained receive budgets in `make io-budget`, positive, every trained row assumed | trained margins MAC A 407 and 375 ps, MAC B 425 and 393 ps (grade 8, grade 7), from the seed 1 runs of commit 4781e4c, not from a release run | `runs/io-budget.md` |
| Sign-off runs, commit 13f5148 | pass | all eight rate runs (`rate_fragments` first byte 1.010 us with the link idle; drains of 7.93 Gb/s with the quanta never written, 6.84 Gb/s of 65-byte frames, 7.60 Gb/s of the mixed frames), all 13 long scenarios, `short_interleave` on the netlist, the four-state run; the coverage run stopped there on a port check that allowed one cycle too few for the classifier's header pop, and after the check was corrected (commit 52012a9) `make coverage-top` gave 98.4 % (2,106 of 2,140 line points) | `runs/full-run20.md` |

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

A run of `.ci/run` at commit 52012a9, from a fresh clone with an empty HOME and `CHECK_JOBS=6`, beside other runs on the machine, took 18 min 18 s and ended with `104 passed, 0 failed`, with the three mixed link-fill cases of `tests/known_failures.txt` run and reported as known failures. At release 1.1 (commit bc1eb68, `CHECK_JOBS=5`) it took 7 min 59 s for 95 targets. The netlist smoke test stays outside CI: from an empty build it took 17 min 33 s (synthesis 249 s, C++ build 666 s on two jobs, run 129 s), which would end CI at 18 to 21 minutes against the aim of twenty.

What CI runs:

| Check | Targets |
|---|---|
| Lint | Verilator `-Wall` per unit and through the whole top level, the pinout database check, the document build |
| Unit testbenches | receiver (HEC decoder, device, primitive models, four-state run), common FIFO against a behavioural model, admission against the bit-exact model, shared buffer, cell manager (with the three directed cases of the ownership model and its port-depth check on the netlist), core pipeline and its reset test, egress with its one-queue drain bound, the egress link-fill testbench with the real cell manager (41 cases, the 1:24 share over a long window, two bad builds and nine broken copies of the egress RTL, and three cases of mixed frame lengths listed as known failures), register bus, statistics, reset controller, gearboxes, the lane checker of the receive delay training (DR-34) |
| Admission model | unit tests written from the specification, with planted faults that they must catch, and a build of the curve generator |
| Top-level testbench | the 47 scenarios of `tests/cases/top/ci.txt` and `tests/cases/top/regs.txt` at the pins (three of them sweep and train the receive delays), built at -O2, every statistics counter read and compared at the end of each, and a self-test of the reference with 33 cases and planted faults |
| Planted faults | every live row of `tests/mutation/faults.tsv` (21 rows, two in the constraints and one in a flow script, four drawn from the lines changed for release 1.1 and six from those of the receive delay training; M017 and M020 are marked equivalent), each of which a project check must catch |
| Implementation | synthesis of the whole design with `synth_ecp5`, the pinout check on the synthesized top, nextpnr packing onto the device with the committed LPF, and the crossing check on a small two-clock design that must pass and three bad inputs that must fail, a check that the netlist build of the top-level testbench names only what the synthesized netlist keeps (the RTL build of the same files must fail it), and a Verilator elaboration of that netlist build (`build/signoff/netlist/elab.ok`, about 4 minutes, without compiling or running it) |

Full-size runs are make targets outside CI:

| Target | Run |
|---|---|
| `make release` | from a clean checkout, both grades on the committed seed (seed 1) with reports, crossing check and bitstream, and the release record `build/release/record.md` (commit, tools, netlist and bitstream sha256, every clock, hold, crossings, utilization); it fails if a released run misses |
| `make release-all` | the same for all four seeds of both grades, eight runs side by side (about 35 minutes, 35 min 46 s for run 20) |
| `make pack` | synthesis, place and route on grade 8 with the committed seed, reports, crossing check, placement picture and bitstream (about 25 minutes alone) |
| `make -j4 pnr-full`, `make -j4 pnr-grade7` | the committed seed and three others on grade 8, and on grade 7 |
| `make io-budget` | the I/O timing budgets of `doc/interface.rst` from the Trellis timing data and the routed runs of the committed seed, which it checks against the document; each receive interface has a budget at the preset and a trained one |
| `make io-budget-bad` | the budget script on three bad inputs made from the same runs (a receive pair with a DELAYG, a pair without its tap figure, a drift that makes the trained budgets negative), each of which must fail with its own message |
| `make pinout-check` | the pinout stub placed and routed on grades 8 and 7 |
| `make model` | both Murphi models with rumur (about 15 minutes, of which the ownership model's four cuts take 12) |
| `make curves` | admission drop curves and load runs into `doc/figures/`, with a load run that has a share of oversize frames beside the same load without them |
| `make tb-top-long` | the 13 longer top-level scenarios of `tests/cases/top/long.txt` |
| `make tb-rates` | full-length rate runs at the pins (`tests/cases/top/rates.txt`, eight scenarios, `rate_drain_default_quantum`, `rate_pause_reset` and `rate_drain_mixed_default_quantum` among them) with the buffer slot monitor, a read monitor that charges every buffer read to a word of its frame, and the peak fill of every FIFO |
| `make coverage-top` | line coverage of the top-level CI, register and coverage scenarios with two long ones, per RTL file (`make coverage` without the long ones) |
| `make netlist-smoke` | the short top-level scenario on the synthesized netlist (about 15 minutes) |
| `make four-state-top` | a four-state Icarus run of the whole top level after reset |
| `make tb-regs-bad` | 25 broken copies of the RTL, each built into its own testbench and run on one scenario, which must fail with the message of the check that catches it (`tests/cases/top/regs_bad_copies.txt`); the 17 older copies all caught with their own message at commit 9889043 (`runs/cellmgr-free-order.md`), the four maximum frame length copies at commit 7864dd2; at release 1.1 20 of 21, and `stats_in_reset` with its expression rewritten for the statistics text of the release; the three copies of the receive delay training each caught with its own message on the RTL of the training and `skid_pop_empty` by its assertion (`tests/top/README_regs.rst`) On commit 52012a9 the expressions of `checker_never_flags` and `move_inverted` no longer matched the reworked lane checker and tap engine and were rewritten (commits b9d9231 and the one after it); each then failed with its own message. A full `make tb-regs-bad` of that commit had 14 of the 25 copies caught with their own message when this was written, and the rest not yet run |
| `make cellmgr-copies` | eight broken copies of the cell manager against the directed cases of the ownership model (about 5 minutes on one core) |
| `make ooc-admission`, `make buf-ooc`, `make rx-ooc`, `make core-ooc`, `make ooc-cellmgr`, `make ooc-egress` | units alone, out of context on grade 7 |
| `make mutation-all`, `make core-mutants` | every planted-fault row, and the core's own list of planted faults |

## Status

The figures below come from the commits and runs named in each row. Targets are those of the requirements and are not eased; a unit alone is aimed at about a third faster than its clock, which the full device takes back.

| Item | State | Evidence |
|---|---|---|
| Pinout | fixed, every port placed with its I/O standard, accepted by nextpnr on grade 8 and grade 7 | `runs/pinout-acceptance.md`, `make pinout-check` |
| Murphi models | ownership protocol with the pop at take, the free after the reads and the cell manager holding a link's free behind its pop, four cuts of 1.90 to 3.49 M states in 118 to 183 s each, no error, and broken copies (queue forwarding removed, the free hold removed as `free_ahead_of_pop`, an activation ahead of the pop answer) that fail; admission loop 10.8 M states in 105 s; both cut down to stay under five minutes (what each leaves out is in its document). `make model` at commit a30dd76 (models unchanged since release 1.1), 13 min 52 s | `model/murphi/*.md`, `runs/cellmgr-free-order.md` |
| Bit-exact admission model | 35 unit tests written from the specification pass and catch all 7 planted faults; drop curves and load runs generated with the reserved sweep slot; `make curves` at commit a30dd76 passes and writes the committed figures unchanged | `model/admission/tests/`, `doc/figures/` |
| Main path RTL | every unit at full size: 8 receivers with the receive delay training, classifier and write engine with 2,048 contexts, admission for 512 T-CONTs, 12-bank buffer with SECDED, cell manager for 3,072 cells and 512 queues, two egress links, statistics, SPI register bus with the tap registers, sweep control and eye maps, clocking and resets | `rtl/` |
| Top-level testbench | 47 CI scenarios at the pins (31 in `tests/cases/top/ci.txt`, three of them for the receive delay training, and 16 register, collision, reset, DR-14 and maximum frame length scenarios in `tests/cases/top/regs.txt`) and 13 long ones, every admission decision checked against the bit-exact model, every statistics counter (the oversize counters included) read and compared at the end, bound checks at the unit ports in reset, and the cell accounting invariant; a MAC model with a skew per pair, seeded jitter and an idle-only mode per port, and a prediction of every eye map; a self-test of the reference with 33 cases | `tests/top/README.rst`, `tests/cases/top/` |
| Egress link fill | with the reader slot and the extra rounds of DR-28, all 41 cases pass with every link 100 % busy, among them `many_1518_q1` (61.1 % at release 1.0) and `many64_1518_q0` (60.4 % at release 1.0); the 1:24 byte share holds over 1,000,000 words (3.97 %, bound 4.00 +- 0.04), at commit 1716c23 and in CI since. The three cases of mixed frame lengths at the quantum after configuration miss the 95 % bound and are listed as known failures (known issue 4) | `tests/unit/egress/README_rates.rst`, `runs/egress-slot.md`, `runs/egress-mixed-fill.md` |
| Admission alone, grade 7 | met on five of six seeds, missed on the committed seed: 98.42 MHz (seed 1), 102.98 to 105.99 MHz (seeds 2 to 6) against 100 MHz, at commit 793b180 | `runs/ooc-admission.md` |
| Shared buffer alone, grade 7 | met: 148.9 to 153.8 MHz (seeds 1 to 4) against 133 MHz, with its floorplan | `runs/ooc-buffer.md` |
| Receivers alone, grade 7 | with the receive delay training not met on two of four seeds: rx_clk 170.4, 167.3, 170.5 and 164.0 MHz against 166 MHz, core_clk 139.6, 140.6, 133.01 and 142.9 MHz against 133 MHz (seeds 1 to 4, commit 1c278c2); 188.5, 172.6, 185.1 and 179.8 MHz of rx_clk and 139.7 to 144.2 MHz of core_clk at release 1.1 | `runs/ooc-rx-training.md` |
| Core pipeline alone, grade 7 | not met: 114.34 and 107.76 MHz (seeds 1 and 2, commit 1a6e6cf, whose core RTL main keeps) against 133 MHz; 109.52 and 115.30 MHz at release 1.1 | `runs/g7-margin.md` |
| Cell manager alone, grade 7 | met: 151.79 MHz (seed 1, commit 1a6e6cf, whose cell manager main keeps) against 133 MHz; 151.47 MHz at release 1.1 | `runs/g7-margin.md` |
| Egress alone, grade 7 | core_clk met at 138.68 MHz against 133 MHz, tx_clk not met at 157.16 MHz against 166 MHz (`make ooc-egress`, seed 1, commit 13f5148) | `runs/full-run20.md`, `runs/egress-mixed-fill.md` |
| Full chip, grade 8 | met on all four seeds at release 1.1 (bc1eb68): core_clk 122.97, 125.36, 114.23 and 118.36 MHz, tx_clk 158.00 to 181.09, adm_clk 115.33 to 121.23, rx_a_clk 179.28 to 188.43, rx_b_clk 151.65 to 179.18 MHz; no hold violation; 37,507 LUT4, 29,202 FF, 184 EBR, 1 DSP, 49 I/O | `runs/release-1.1.md`; release 1.0 in `runs/full-run16.md` |
| Full chip, grade 7 | met on seeds 1, 2 and 3 at release 1.1 (bc1eb68): core_clk 101.16, 106.37 and 105.97 MHz, missed on seed 4 (99.91 MHz); every other clock met on all four seeds (tx_clk 136.44 to 151.15, adm_clk 101.25 to 104.88, rx_a_clk 157.11 to 166.89, rx_b_clk 128.82 to 157.04 MHz); no hold violation | `runs/release-1.1.md`; the runs before it in `runs/full-run17.md` and `runs/full-run18.md` |
| Clock crossings | every crossing of the routed design matched to a rule of `constraints/crossings.txt` and within its bound, checked in every full-chip run against nextpnr's arrival time at each crossing sink: 3,758 paths, no failure, on all eight runs of bc1eb68 | `runs/release-1.1.md`, `runs/crossing-check-arrival.md` |
| I/O timing budgets | every pin interface budgeted on both grades, with every assumed figure marked. The tables of the interface document come from the seed 1 runs of commit 4781e4c (an early version of the training RTL, not a release run): receive margins at the preset of 300 and 200 ps (MAC A and MAC B, grade 8) and 268 and 168 ps (grade 7), trained margins of 407 and 425 ps (grade 8) and 375 and 393 ps (grade 7), switch links 359 and 335 ps (209 and 185 ps for `sw1_data[7]` in bank 3), SPI read at 10 MHz 3.39 and 2.12 ns; every LVDS margin rests on assumed figures (known issue 9). At release 1.1 the same tables came from its routed runs | `doc/interface.rst` (I/O timing budgets), `runs/io-budget.md`, `make io-budget` |
| Rates at the pins | at bc1eb68: eight ports at 750 Mb/s with 1 Gb/s bursts pass on seeds 31 and 34 (write slots at most 54.4 %, first byte 1.010 us with the link idle), the drain of 1,518-byte frames after a pause at 7.93 Gb/s (63.0 % of read slots), the same with the quanta never written at 7.93 Gb/s, the drain of 65-byte frames at 6.84 Gb/s with every quantum at 1,536 bytes (67.4 % of read slots), and `dr8_rates` | `runs/release-1.1.md` |
| Long top-level scenarios | all 12 of `tests/cases/top/long.txt` pass at bc1eb68, `maxlen_full_rate` among them | `runs/release-1.1.md` |
| Line coverage | 98.5 % (1,939 of 1,969 line points) over the CI, register and coverage scenarios with two long ones, at bc1eb68 (`make coverage-top`) | `runs/release-1.1.md`, `runs/coverage.md` |
| Netlist smoke test | `short_interleave` passes on the synthesized netlist of bc1eb68; CI elaborates the netlist build and checks that it names only what the netlist keeps | `runs/release-1.1.md`, `runs/netlist-smoke.md` |
| Four-state run of the top level | no unknown value on any pin or on the watched internal signals after the reset sequence, at bc1eb68 | `runs/release-1.1.md`, `runs/four-state-top.md` |
| Per-T-CONT maximum frame length | in the specification, interface and RTL: the 512-entry table at 0x1C00, the check against the T-CONT latched at the first fragment, the precedence of OVERRUN and CLOCK_LOSS over a queued OVERSIZE, and the oversize counters at 0x2000. Top-level scenarios `maxlen_basic`, `maxlen_races`, `maxlen_midframe` and `collide_maxlen` in CI and `maxlen_full_rate` in the long set, classifier cases for DR-27 and statistics cases for DR-30, four broken copies in `make tb-regs-bad`. Growth against release 1.0: context unit (classifier and write engine) +0.7 % LUT4, +0.9 % FF, +1 EBR of 22; statistics +2.2 % LUT4, +3.2 % FF, +1 EBR of 16; the classifier alone grows from 6 to 7 EBRs (known issue 8) | `runs/maxlen-growth.md`, `tests/top/README.rst` |

## Known issues

Each item is open. The record of the run or test that shows it is named.

1. Grade 7 is not met on the release candidate 13f5148, where every clock meets only on seed 4 (`runs/full-run20.md`). core_clk reaches 96.23, 93.93 and 93.61 MHz on seeds 1 to 3, limited on all three by the write engine's statistics queue through the statistics unit's slot choice into the read enable of an egress statistics FIFO (8.1 to 8.4 ns of routing across three units), and the receive clocks fall to 120.35 MHz (rx_a, seed 1) and 123.46 and 122.49 MHz (rx_b, seeds 2 and 3) on paths of the tap engine. On the RTL of release 1.1 the grade 7 fixes met every clock on all four grade 7 seeds (core_clk 106.00 to 111.01 MHz, commit 1a6e6cf, `runs/g7-margin.md`), with the shared device flush flop into the classifier's header selection and the receive clock monitor into the register bus read data as the remaining worst paths. Release 1.1 itself meets grade 7 on seeds 1 to 3, with 1.2 % of margin on seed 1.
2. The core pipeline alone reaches 114.34 and 107.76 MHz on grade 7 against the 133 MHz aim (`runs/g7-margin.md`, commit 1a6e6cf), limited on both seeds by the classifier's header selection, and it is about 10,100 LUT4 against the 4,500 of the requirements' estimate for the context unit. A placement region for each port engine left the static placer's legaliser running for over 9 minutes on all four seeds, so the regions were taken out (`runs/full-run11.md`).
3. The egress transmitter alone reaches 157.16 MHz of tx_clk against the 166 MHz aim (`make ooc-egress`, seed 1, commit 13f5148; core_clk 138.68 MHz against 133). On the full chip tx_clk is met by 20 % or more on every run of `runs/full-run20.md`. The DRR passes of the mixed link fill lower egress alone to 112.92 and 114.65 MHz of core_clk (`runs/egress-mixed-fill.md`). Admission alone misses its aim on the committed seed of `make ooc-admission` (98.42 MHz against 100, five of six seeds meet it). The receivers alone with the delay training reach 164.0 to 170.5 MHz of rx_clk against 166 MHz (seed 4 misses) and 133.01 to 142.9 MHz of core_clk against 133 MHz (seed 3 misses by 0.01 MHz); before the training all four seeds met (`runs/ooc-rx-training.md`).
4. With 64 queues per link at the quantum after configuration and frames of 65 or 1,518 bytes at random, the links carry frames in 90.01 and 91.08 % of their words, with 256 queues on one link in 77.84 %, and with 64, 594 and 1,518-byte frames at 7:4:1 in 89.84 and 90.82 % (`many64_mixed_q0`, `all256_mixed_q0` and `many64_mix3_q1`, listed in `tests/known_failures.txt`). The short heads take frames in almost every lap, so no lap is missed and each long head still needs all 24 visits of four cycles, and with 256 queues the head requests of the queues that joined during a pause take 2,000 cycles. Passes over queues that are not yet due and laps that only ask for heads while the link is paused reach 97.88 to 99.44 % and keep every share case (merge 7c985ee), but they lowered egress alone to 113 to 115 MHz and the full chip below 100 MHz on every grade 7 seed (`runs/full-run19.md`), so commit 35d2cb2 took them out again until their lap logic is pipelined. At the pins `rate_drain_mixed_default_quantum` drains at 7.60 Gb/s of 7.88 without them, and the scenario passes either way (`runs/egress-mixed-fill.md`).
5. `collide_events` reaches back-to-back events of one T-CONT and one context only in a window of one or two adm cycles: a T-CONT write, swept in 60 steps of 2 ns across an event pair, holds admission's intake, and 10 of the 60 steps close the pair. A change of SPI, register bus, receive or admission latency can move the window out of the sweep, and the scenario then fails rather than passes (`tests/top/README_regs.rst`).
6. The top-level testbench's own slot figures (`rate_phase` and `slot_report`) count buffer reads when they are issued and frames when they leave, so a window that starts at a pause release includes the refill of the egress FIFOs (`runs/read-slots.md`). The rate summary splits the two, the testbench figures do not.
7. The line coverage run and the netlist smoke test are outside CI. The smoke test took 17 min 33 s from an empty build (synthesis 249 s, C++ build 666 s on two jobs, run 129 s), which would end CI at about 18 to 21 minutes against the aim of twenty, so it stays a release target. CI elaborates the netlist build of the top-level testbench with Verilator (`build/signoff/netlist/elab.ok`) but does not compile its C++ or run it. The netlist runs one scenario, without the register, maximum frame length, receive training or coverage scenarios, `dr19_overrun` or any check bound to a unit port. The rate monitors and several bound checks bind to internal names of `egress_link`, `egress_tx` and the cell manager, and the training scenarios read the DELAYF model's tap and the FIFO monitor by name.
8. The design uses 185 EBRs, against 172 in the plan and 152 in the requirements' estimate (admission 5 instead of 3, egress 11 instead of 5 for the head frames in the active lists, the cell manager 16 instead of 11 for the last cells and the head descriptors, one for the eye maps of the register bus). The maximum frame length adds one EBR to the classifier, which grows from 6 to 7, a sixth and above the tenth allowed per unit. The table is read at a T-CONT address in a stage after the context RAMs, which are full, so it needs a block RAM of its own. Counted as the context unit with the write engine, the growth is 1 EBR of 22 (4.5 %), and LUT4 and flip-flops grow by under 1 % (`runs/maxlen-growth.md`). The receive delay training grows the receivers by 30 % in LUT4 and flip-flops (4,474 to 5,826 LUT4, 3,654 to 4,743 FF for one device), about 1,460 LUT4 per port receiver against the requirements' 1,400; the RX_TAP crossing alone takes 256 flops per device (`runs/ooc-rx-training.md`).
9. The I/O timing budgets rest on assumed figures: 25 ps per DELAYF tap with 20 % spread, 100 ps of bridge delay left after the 18 extra taps of MAC B, 150 ps of edge-clock skew between banks 2 and 3, the grade 8 pin figures scaled to grade 7 by the ratio of the Trellis delays, and the board, MAC and switch figures of the budget tables. The datasheet figures were taken as a technical note quotes them, because the search tool did not have the datasheet itself. No margin was measured on a board. Every row of the trained receive budget is assumed as well: the predicted eye (1,100 ps on grade 8, 1,036 ps on grade 7), a centre error of two taps at up to 30 ps a tap, half a tap of rounding and a drift of 2.5 ps per added tap, which has no source. A scratch model of the centering rule (not committed), with two taps near each edge passing by chance, put the centre up to 74 ps beyond rounding off, above the 60 ps that the budget allows, and on a device whose maps show no matching edges the centre can be about 200 ps off for a wide eye; the bring-up rule reports those pairs. The budget tables of the interface document come from the seed 1 runs of commit 4781e4c, an early version of the training RTL whose grade 7 run misses timing, and not from a release run. `make io-budget` does not fail when a receive clock misses its rate, and `make io-budget-bad` needs routed runs, so it is outside CI (`runs/io-budget.md`).
10. The top-level reference is looser than the specification in a few places: frames discarded from the egress FIFO at a tx reset are bounded 0 to 1 each, a cut in a frame's first data word names no frame, the bytes of a frame cut near a core reset are not compared, a frame marked bad within -2 to +20 us of a tx reset is excused as cut, and the training length after a cut is not checked. `reset_tx_wire` needs a frame of 1,000 bytes or more within 100 us. A double-bit ECC injection outside a reset window cannot be checked by the reference, and several bound checks and monitors name internal signals, so renaming them breaks the testbench build. The statistics event check at the unit ports was never seen to fail on a realistic broken copy, because both of its sources are cleared by the same reset as the statistics unit (`tests/top/README_regs.rst`). The coverage scenario `pll_lock_loss` relies on the lock-loss and relock timing of the simulation PLL model, not on device data.
11. The reference places a fragment near a maximum frame length write by the order rule (no later fragment of a T-CONT on an older value than an earlier one) only when its frame left, or when nothing but OVERSIZE could have dropped it, and takes the others both ways. In `collide_maxlen` only one fragment falls in each write's window, so the order check can fail only in the self-test. The window W1 assumes no backlog in the port's header FIFO, and the header-to-classifier time behind it was measured at one phase; `collide_maxlen_phase` moves only MAC A against core_clk. The OVERRUN, CLOCK_LOSS and NO_BUFFER outcomes of `maxlen_races` are exact only in the scenario's own counter reads, since the reference bounds them inside event windows (`tests/top/README.rst`).
12. Frames queued at a core reset stay counted as committed and are never counted as dropped or forwarded (DR-17, stated in the specification and checked by `dr17_queued`).
13. The Murphi models are cut down. The ownership model checks one port, one T-CONT and one link in four cuts, and in two of them the answers and the reader's free take effect in one step, the reader holds one frame and a round never ends early. With one link it cannot show that one link's waiting pop does not hold back the other link's free, which only the cell manager's unit copies check. Its clock-loss cut takes 183 to 196 of the 300 s limit, so a loaded machine can make `make model` fail by time-out. The admission loop model leaves out decision-FIFO back-pressure, configuration writes and resets (`model/murphi/*.md`). The admission model's tests were written from the specification, but the model is a header-only file, so its code was visible through the API.
14. The first initialization of the classifier after configuration relies on its context RAM holding zero, as the configured device does; a four-state run with unknown memories fails (`runs/four-state-top.md`).
15. The distance between a sweep visit and a fragment cannot be seen at the ports, so the DR-27 cases would not notice if a change of the forced-visit pattern stopped covering every distance. The statistics testbench sends no OVERSIZE drop on the egress stream, which never carries one. The core unit case `cut_oversize` checks OVERRUN at the 9,216-byte device maximum only, since the core model has no maximum per T-CONT. The DR-32 row gives the longest acknowledge as 12 cycles, counted another way than the 8 to 11 cycles of the `dr32` case.
16. A flush request of egress that fell without a core reset would leak the cells of a frame already popped. The reset controller always follows a flush with a core reset, so this cannot happen in the design, and the specification states it. A free of one link also waits behind a later pop of that link that reached the cell manager's request register first, which costs latency only.
17. Synthesis merges the four identical flush flops of each receive device into one, and that shared flop of device 1 into the classifier's header selection is the worst core_clk path on two grade 7 seeds of `runs/g7-margin.md`. The port engines tell the head mark 0xFFF from a cell by its two top bits, which holds because cells never exceed 0xBFF; an assertion checks it in simulation only. The receive FIFOs' split Gray decode relies on synthesis not folding the two halves back into one chain, which only the placed runs show.
18. The egress link-fill testbench repeats about 20 lines of the egress unit testbench's link receiver and the cell manager testbench's port setup, and the broken-copy runners of the cell manager and the egress share the shape of their loop; they were left as they are. Two of the egress broken copies (`round_skip_off`, `fitting_head_passed`) match lines of the scheduler by text, so a rewrite of those lines breaks them.
19. The receive training is checked in simulation with a simplified eye: jitter on the data edges only (up to 450 ps either way, standing for the pin window, the duty cycle and the jitter together), an IDDRX2F model without a setup and hold window, and taps within 112 to 500 ps of an edge, about 15 per edge, excluded from the map compare. The skews of `eye_scan` were chosen with a model outside the repository, and the two-tap centering check rests on them and on the fixed seeds. `eye_skewed_out` assumes that the port never reaches SYNC by chance with a pair on the bit edge. The DR-35 check takes the header FIFO peak of the whole run (bound 8) under light traffic. In `eye_during_traffic` 23 of 176 counters are bounded by the clock-loss window instead of exact. No top-level scenario runs a receive reset, core reset or board reset during a sweep, a tap write to the other device during a sweep, or looks at the `irq_n` pin for bits 10 and 11; the reset in mid-sweep is checked only by the receiver unit testbench `tb_rx_training`. The existing scenarios keep the clock placement of release 1.1, which samples 275 and 725 ps into the bit, and are correct only because they run without jitter. The broken copy `move_inverted` is caught by the DELAYF model's check of a MOVE given at an end of the range, before any check of the scenario. Planted faults M017 and M020 survive and are marked equivalent, M020 only against the specification (the engine starts one receive cycle later after a reset). The lane checker's unit test does not run on Icarus 13, which crashes on it, and the DELAYF model has a separate delay-line construct for Verilator and for Icarus.
