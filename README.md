# Marettimo upstream traffic manager

Marettimo is the upstream traffic-manager FPGA of a GPON OLT line card. Two PON MAC devices send the GEM fragments of eight PON ports over source-synchronous LVDS. The design rebuilds the frames of every GEM port in a shared buffer of 3,072 cells of 64 bytes, admits or drops each frame at its first fragment by color-aware WRED on the average occupancy of its T-CONT, and sends whole frames to the switch over two LVDS links of eight pairs. The device is an LFE5U-85F in CABGA554, speed grade 8 first and grade 7 after, built with Yosys, nextpnr-ecp5 and ecppack.

The design is described in `doc/specification.rst`, the pins and registers in `doc/interface.rst`, and the faults found in the plan and the design with their fixes in `doc/design_review.rst`.

## Main after release 1.2

Release 1.2 (below) is still the current release; release 1.3 has not been made. Main adds the express class: an express bit per T-CONT (bit 28 of the T-CONT word) and EXPRESS_HEADROOM (0x0016), strict service of express queues ahead of DRR on each link, the admission rules of the headroom, and express forwarded counters (global counters 52 and 53), in the specification, the interface, both models and the RTL, with design review rows DR-39 to DR-43. VERSION reads 0x00010300.

| Target | State | Figure |
|---|---|---|
| Both grades with the express class, every clock and hold | met on all eight runs | full run 24 at a68b517: grade 7 core_clk 106.83 to 108.97 MHz (6.8 % on the committed seed), grade 8 106.48 to 121.14 MHz, 3,951 crossing paths without failure (`runs/full-run24.md`); run 23 at ee021ba missed grade 7 on all four seeds on the express take (`runs/full-run23.md`) |
| Express latency, 1,518-byte normal frames | met | `express_latency_1518` worst 14.690 us against 20 us; 1,007.6 us with the express bit left zero (`tests/top/README.rst`, commit 17e7c49) |
| Express latency, 9,216-byte normal frames | met | `express_latency_9216` worst 44.546 us against the 47.2 us bound of the specification; 192.7 us before |
| No express frame dropped for lack of buffer | met | `express_headroom`, `make curves` load run `express_fill` (0 of 103 express frames dropped, 20 with neither register written) |
| Link fill with express traffic | met | five express link-fill cases at 98.83 to 100 %, 44 light cases at 95 % or more, all 45 existing cases with their release 1.2 figures (`tests/unit/egress/README_rates.rst`) |
| Register reads of the T-CONT table | bounded | reads go ahead of the quantum reads; longest answer 3 cycles in `make egress-rates-reads`, where 60 cycles against the 64-cycle time-out were seen before (08d4a0a) |
| Units alone, grade 7 | receivers met (171.38 to 181.36 MHz, `runs/rx-ooc-g7.md`); cell manager met (138.20 to 146.97 MHz); egress core_clk 138.75 and 138.29 MHz on seeds 1 and 2 (`runs/egress-express-take.md`); not met: core pipeline 107.67 to 115.61 MHz (`runs/core-ooc-g7.md`), tx_clk 150.90 to 160.80 MHz, limited by the egress FIFO EBR output (`runs/egress-tx-g7.md`), admission 98.81 MHz on its committed seed (`runs/ooc-admission.md`) |

CI of 2ed596f from a fresh clone with an empty HOME and only the system directories on PATH (CHECK_JOBS=12, quiet machine): 163 passed, 0 failed, no known failure, 16 min 57 s. Not run on main yet: `make release-all`, the long set, the other rate runs, coverage, the netlist smoke test, the four-state run, `make tb-regs-bad` as a whole (each new copy was run alone), `make mutation-all` (M023 to M028 caught at ac45e7d), `make model` as a whole after the merges (the six cuts passed on their branch, 42 to 138 s each), and `make io-budget`.

New known issues of main, beside those listed below: the statistics slots of an express drain of 65-byte frames with a clear sweep reach 102.8 M/s against 100 M/s, so core events wait (`runs/express-counters.md`); the statistics and admission broken copies of the express rules were run by hand and are not make targets; the reference bounds counters 52 and 53 within 2 us of a class write; the ownership model checks the headroom with one express T-CONT of one context only; existing top-level scenarios pass with the jitter and skew of the receive budget (`+rx_budget=1`) but CI runs without it, because it makes them 2.4 times slower.

## Release 1.2

Release 1.2 is commit f7f3dfa. It adds the receive delay training (a DELAYF per data pair, tap registers, sweeps with eye maps, `doc/bringup.rst`), the DRR passes and paused laps that keep the links full with mixed frames at the quantum after configuration, the grade 7 fixes of `runs/g7-margin.md`, the registered statistics handshakes and tap engine decisions of `runs/full-run21.md`, and the test gaps that release 1.1 left open. `make release` builds both bitstreams from a clean checkout with the committed seed, and `make release-all` places and routes all four seeds of both grades. Its RTL differs from that of commit 9f9c87f by one line of a simulation assertion and gives the same netlist, and the figures below come from clean checkouts of the two, or of the commit named (`runs/release-1.2.md`).

| Target | State | Figure |
|---|---|---|
| Grade 8, every clock and hold, committed seed and one other | met | every clock met on all four seeds; core_clk 119.15 MHz on seed 1 (119.15 to 123.46 MHz over the four) |
| Grade 7, every clock and hold, committed seed and one other | met | every clock met on seeds 1, 2 and 4; core_clk 105.29 MHz on seed 1 (5.3 % of margin, the least of its clocks), 105.37 and 102.34 MHz on seeds 2 and 4; seed 3 misses core_clk at 97.58 MHz (known issue 1) |
| Clock crossings bounded in the routed delays | met | 3,932 crossing paths, no failure, on all eight runs |
| Bitstreams reproduce | met | `make release-all` from clean checkouts of f7f3dfa and of 9f9c87f, and a second `make release` of each, gave the same netlist (`0bd14163...`) and the same seed 1 bitstreams (g8_s1 `238d9d5d...`, g7_s1 `607c430c...`) |
| 6 Gb/s in, drain at the link rate | met | all eight rate runs pass; drains of 7.93 Gb/s (1,518-byte frames, and the same with the quanta never written), 6.84 Gb/s (65-byte frames at quantum 1,536) and 7.86 Gb/s (`rate_drain_mixed_default_quantum`, 65 and 1,518-byte frames on 64 queues per link with the quanta never written) |
| First byte within 2 us with the link idle | met | 1.034 us worst in `rate_fragments` |
| Link fill with mixed frames at the quantum after configuration | met | `many64_mixed_q0` 98.50 and 98.84 %, `all256_mixed_q0` 97.83 %, `many64_mix3_q1` 98.78 and 99.72 % of link words against 95 %; all 41 other link-fill cases at 100 %, the 1:24 share over the long window and `make egress-drain` pass (`runs/egress-mixed-fill.md`) |
| Receive delay training | met in simulation | `eye_scan`, `eye_skewed_out` and `eye_during_traffic` in CI and `eye_scan_bringup` (dwell 4,096) in the long set pass; no board has been trained (known issues 9 and 19) |
| I/O timing budgets, both grades | positive on every interface, with assumed figures marked | receive at the preset 300 and 200 ps (grade 8), 268 and 168 ps (grade 7); trained 407 and 425 ps (grade 8), 375 and 393 ps (grade 7) |
| Line coverage, netlist smoke test, four-state run, long set | pass | 98.5 % (2,185 of 2,219 line points); `short_interleave` on the netlist; no unknown control output after reset; all 13 long scenarios |
| Broken copies of `make tb-regs-bad` | 25 of 25 | at 9f9c87f every copy failed with the message of its own check |
| Planted faults, models, curves | pass | every live planted fault caught in CI of the release and by `make mutation-all` at 0d9d4d7 (19 of 19); `make model` with no error and every broken copy failing and `make curves` unchanged, at 0d9d4d7 |

CI of f7f3dfa from a fresh clone with an empty HOME: 107 passed, 0 failed, no known failure, 31 min 25 s on a machine loaded with the release runs. The known issues below are open in the release.

## Release 1.1 (history)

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

`.ci/run` installs the Debian packages it uses (docutils among them, and from PyPI for another Python on the PATH that lacks it), checks that the tools of the machine image are present and runs `python3 tests/run_checks.py`. That script makes every lint and test target of the Makefile, `CHECK_JOBS` at a time (every core by default), building the prerequisites that several targets share once first. It prints `PASS` or `FAIL` for each target and the slowest targets, and ends with `N passed, N failed`. A target listed in `tests/known_failures.txt` is run and reported as a known failure, and an unexpected pass of such a target, a listed name that is no check, a missing target and a time-out each fail the run. `make test` makes the same targets without the summary.

A run of `.ci/run` at commit f7f3dfa, from a fresh clone with an empty HOME, only the system directories on PATH and `CHECK_JOBS=5`, beside the release place and route and the broken-copy runs (a load of about 20 on 15 cores), took 31 min 25 s and ended with `107 passed, 0 failed` and no known failure. Its slowest targets were the planted faults (768 s) and the top-level testbench build (760 s). At commit 52012a9 on a less loaded machine it took 18 min 18 s, and at release 1.1 7 min 59 s for 95 targets. The netlist smoke test stays outside CI: from an empty build it took 17 min 33 s (synthesis 249 s, C++ build 666 s on two jobs, run 129 s), which would end CI at 18 to 21 minutes against the aim of twenty.

What CI runs:

| Check | Targets |
|---|---|
| Lint | Verilator `-Wall` per unit and through the whole top level, the pinout database check, the document build |
| Unit testbenches | receiver (HEC decoder, device, primitive models, four-state run), common FIFO against a behavioural model, admission against the bit-exact model, shared buffer, cell manager (with the three directed cases of the ownership model and its port-depth check on the netlist), core pipeline and its reset test, egress with its one-queue drain bound, the egress link-fill testbench with the real cell manager (44 cases, three of them of mixed frame lengths, the 1:24 share over a long window, two bad builds and 11 broken copies of the egress RTL), register bus, statistics, reset controller, gearboxes, the lane checker of the receive delay training (DR-34) |
| Admission model | unit tests written from the specification, with planted faults that they must catch, and a build of the curve generator |
| Top-level testbench | the 47 scenarios of `tests/cases/top/ci.txt` and `tests/cases/top/regs.txt` at the pins (three of them sweep and train the receive delays), built at -O2, every statistics counter read and compared at the end of each, and a self-test of the reference with 33 cases and planted faults |
| Planted faults | every live row of `tests/mutation/faults.tsv` (21 rows, two in the constraints and one in a flow script, four drawn from the lines changed for release 1.1 and six from those of the receive delay training; M017 and M020 are marked equivalent), each of which a project check must catch; `make mutation-all` at 0d9d4d7 caught all 19 live rows |
| Implementation | synthesis of the whole design with `synth_ecp5`, the pinout check on the synthesized top, nextpnr packing onto the device with the committed LPF, and the crossing check on a small two-clock design that must pass and three bad inputs that must fail, a check that the netlist build of the top-level testbench names only what the synthesized netlist keeps (the RTL build of the same files must fail it), and a Verilator elaboration of that netlist build (`build/signoff/netlist/elab.ok`, about 4 minutes, without compiling or running it) |

Full-size runs are make targets outside CI:

| Target | Run |
|---|---|
| `make release` | from a clean checkout, both grades on the committed seed (seed 1) with reports, crossing check and bitstream, and the release record `build/release/record.md` (commit, tools, netlist and bitstream sha256, every clock, hold, crossings, utilization); it fails if a released run misses |
| `make release-all` | the same for all four seeds of both grades, eight runs side by side (about 40 minutes, 42 min 25 s at release 1.2 beside other runs) |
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
| `make tb-regs-bad` | 25 broken copies of the RTL, each built into its own testbench and run on one scenario, which must fail with the message of the check that catches it (`tests/cases/top/regs_bad_copies.txt`); at release 1.2 (9f9c87f) all 25 failed with the message of their own check (`runs/release-1.2.md`, `tests/top/README_regs.rst`) |
| `make cellmgr-copies` | eight broken copies of the cell manager against the directed cases of the ownership model (about 5 minutes on one core) |
| `make ooc-admission`, `make buf-ooc`, `make rx-ooc`, `make core-ooc`, `make ooc-cellmgr`, `make ooc-egress` | units alone, out of context on grade 7 |
| `make mutation-all`, `make core-mutants` | every planted-fault row, and the core's own list of planted faults |

## Status

The figures below come from the commits and runs named in each row. Targets are those of the requirements and are not eased; a unit alone is aimed at about a third faster than its clock, which the full device takes back.

| Item | State | Evidence |
|---|---|---|
| Pinout | fixed, every port placed with its I/O standard, accepted by nextpnr on grade 8 and grade 7 | `runs/pinout-acceptance.md`, `make pinout-check` |
| Murphi models | ownership protocol with the pop at take, the free after the reads and the cell manager holding a link's free behind its pop, four cuts of 1.90 to 3.49 M states in 140 to 209 s each, no error, and broken copies (queue forwarding removed, the free hold removed as `free_ahead_of_pop`, an activation ahead of the pop answer) that fail; admission loop 10.8 M states in 121 s; both cut down to stay under five minutes (what each leaves out is in its document). `make model` at commit 0d9d4d7 (models unchanged since release 1.1) | `model/murphi/*.md`, `runs/release-1.2.md` |
| Bit-exact admission model | 51 unit tests written from the specification pass and catch all 29 planted faults (16 of the tests and 22 of the faults for the express class); drop curves and load runs generated with the reserved sweep slot; `make curves` at commit 0d9d4d7 passes and writes the committed figures unchanged | `model/admission/tests/`, `doc/figures/` |
| Main path RTL | every unit at full size: 8 receivers with the receive delay training, classifier and write engine with 2,048 contexts, admission for 512 T-CONTs, 12-bank buffer with SECDED, cell manager for 3,072 cells and 512 queues, two egress links, statistics, SPI register bus with the tap registers, sweep control and eye maps, clocking and resets | `rtl/` |
| Top-level testbench | 47 CI scenarios at the pins (31 in `tests/cases/top/ci.txt`, three of them for the receive delay training, and 16 register, collision, reset, DR-14 and maximum frame length scenarios in `tests/cases/top/regs.txt`) and 13 long ones, every admission decision checked against the bit-exact model, every statistics counter (the oversize counters included) read and compared at the end, bound checks at the unit ports in reset, and the cell accounting invariant; a MAC model with a skew per pair, seeded jitter and an idle-only mode per port, and a prediction of every eye map; a self-test of the reference with 33 cases | `tests/top/README.rst`, `tests/cases/top/` |
| Egress link fill | with the reader slot and the extra rounds of DR-28, the DRR passes and paused laps of DR-38, all 44 cases pass: every link 100 % busy in the 41 cases of one frame length, among them `many_1518_q1` (61.1 % at release 1.0), and 97.83 to 99.72 % in the three mixed cases at the quantum after configuration (about 90 % and 77.84 % at release 1.1); the 1:24 byte share holds over 1,000,000 words (3.97 %, bound 4.00 +- 0.04) | `tests/unit/egress/README_rates.rst`, `runs/egress-slot.md`, `runs/egress-mixed-fill.md` |
| Admission alone, grade 7 | met on five of six seeds, missed on the committed seed: 98.42 MHz (seed 1), 102.98 to 105.99 MHz (seeds 2 to 6) against 100 MHz, at commit 793b180 | `runs/ooc-admission.md` |
| Shared buffer alone, grade 7 | met: 148.9 to 153.8 MHz (seeds 1 to 4) against 133 MHz, with its floorplan | `runs/ooc-buffer.md` |
| Receivers alone, grade 7 | not met on two of four seeds: rx_clk 162.89, 166.75, 168.92 and 157.98 MHz against 166 MHz, core_clk 141.10 to 144.26 MHz against 133 MHz (seeds 1 to 4, commit 0d9d4d7); 170.4, 167.3, 170.5 and 164.0 MHz of rx_clk at commit 1c278c2 and 172.6 to 188.5 MHz at release 1.1 | `runs/release-1.2.md`, `runs/ooc-rx-training.md` |
| Core pipeline alone, grade 7 | not met: 113.90 and 104.95 MHz (seeds 1 and 2, commit 0d9d4d7) against 133 MHz; 114.34 and 107.76 MHz at commit 1a6e6cf, 109.52 and 115.30 MHz at release 1.1 | `runs/release-1.2.md`, `runs/g7-margin.md` |
| Cell manager alone, grade 7 | met: 151.79 MHz (seed 1, commit 0d9d4d7, the same as at 1a6e6cf) against 133 MHz; 151.47 MHz at release 1.1 | `runs/release-1.2.md`, `runs/g7-margin.md` |
| Egress alone, grade 7 | not met: core_clk 128.11 MHz against 133 MHz and tx_clk 158.58 MHz against 166 MHz (`make ooc-egress`, seed 1, commit 9f9c87f, with the DRR passes); 142.11 and 152.25 MHz at commit 0d9d4d7 without them | `runs/release-1.2.md`, `runs/egress-mixed-fill.md` |
| Full chip, grade 8 | met on all four seeds at release 1.2 (9f9c87f): core_clk 119.15, 122.35, 123.18 and 123.46 MHz, tx_clk 147.38 to 159.82, adm_clk 117.55 to 118.25, rx_a_clk 180.25 to 185.46, rx_b_clk 168.52 to 179.57 MHz; no hold violation; 41,223 LUT4, 32,327 FF, 185 EBR, 1 DSP, 49 I/O | `runs/release-1.2.md`, `runs/full-run22.md` |
| Full chip, grade 7 | met on seeds 1, 2 and 4 at release 1.2 (9f9c87f): core_clk 105.29, 105.37 and 102.34 MHz, missed on seed 3 (97.58 MHz); every other clock met on all four seeds (tx_clk 135.14 to 151.13, adm_clk 100.87 to 103.10, rx_a_clk 147.38 to 156.64, rx_b_clk 143.18 to 150.65 MHz); no hold violation. Without the passes (479328c) every clock met on all four seeds (core_clk 105.33 to 109.21 MHz) | `runs/release-1.2.md`, `runs/full-run22.md`, `runs/full-run21.md` |
| Clock crossings | every crossing of the routed design matched to a rule of `constraints/crossings.txt` and within its bound, checked in every full-chip run against nextpnr's arrival time at each crossing sink: 3,932 paths, no failure, on all eight runs of 9f9c87f | `runs/release-1.2.md`, `runs/crossing-check-arrival.md` |
| I/O timing budgets | every pin interface budgeted on both grades, with every assumed figure marked. The tables of the interface document come from the seed 1 runs of release 1.2: receive margins at the preset of 300 and 200 ps (MAC A and MAC B, grade 8) and 268 and 168 ps (grade 7), trained margins of 407 and 425 ps (grade 8) and 375 and 393 ps (grade 7), switch links 359 and 335 ps (209 and 185 ps for `sw1_data[7]` in bank 3), SPI read at 10 MHz 3.14 and 1.99 ns; every LVDS margin rests on assumed figures (known issue 9) | `doc/interface.rst` (I/O timing budgets), `runs/io-budget.md`, `make io-budget` |
| Rates at the pins | at 9f9c87f: eight ports at 750 Mb/s with 1 Gb/s bursts pass on seeds 31 and 34 (write slots at most 54.4 %, first byte 1.034 us with the link idle), the drain of 1,518-byte frames after a pause at 7.93 Gb/s (63.0 % of read slots), the same with the quanta never written at 7.93 Gb/s, the drain of 65-byte frames at 6.84 Gb/s with every quantum at 1,536 bytes (67.4 % of read slots), the mixed 65 and 1,518-byte drain on 64 queues per link with the quanta never written at 7.86 Gb/s, `rate_pause_reset` and `dr8_rates` | `runs/release-1.2.md` |
| Long top-level scenarios | all 13 of `tests/cases/top/long.txt` pass at 9f9c87f, `eye_scan_bringup` and `maxlen_full_rate` among them | `runs/release-1.2.md` |
| Line coverage | 98.5 % (2,185 of 2,219 line points) over the CI, register and coverage scenarios with two long ones, at 9f9c87f (`make coverage-top`) | `runs/release-1.2.md`, `runs/coverage.md` |
| Netlist smoke test | `short_interleave` passes on the synthesized netlist of 9f9c87f; CI elaborates the netlist build and checks that it names only what the netlist keeps | `runs/release-1.2.md`, `runs/netlist-smoke.md` |
| Four-state run of the top level | no unknown value on any pin or on the watched internal signals after the reset sequence, at 9f9c87f | `runs/release-1.2.md`, `runs/four-state-top.md` |
| Per-T-CONT maximum frame length | in the specification, interface and RTL: the 512-entry table at 0x1C00, the check against the T-CONT latched at the first fragment, the precedence of OVERRUN and CLOCK_LOSS over a queued OVERSIZE, and the oversize counters at 0x2000. Top-level scenarios `maxlen_basic`, `maxlen_races`, `maxlen_midframe` and `collide_maxlen` in CI and `maxlen_full_rate` in the long set, classifier cases for DR-27 and statistics cases for DR-30, four broken copies in `make tb-regs-bad`. Growth against release 1.0: context unit (classifier and write engine) +0.7 % LUT4, +0.9 % FF, +1 EBR of 22; statistics +2.2 % LUT4, +3.2 % FF, +1 EBR of 16; the classifier alone grows from 6 to 7 EBRs (known issue 8) | `runs/maxlen-growth.md`, `tests/top/README.rst` |

## Known issues

Each item is open. The record of the run or test that shows it is named.

1. Grade 7 seed 3 of release 1.2 misses core_clk at 97.58 MHz, on the cell manager's list write path (`c_queue_raw` through `c_single` and `c_link_write` into the write enable of `next_ram[0]`, 8.39 ns of routing), and the committed seed keeps 5.3 % of margin (105.29 MHz) (`runs/full-run22.md`). On the other grade 7 seeds the DRR passes' lap logic is the worst path (known issue 4). Without the passes every clock met on all four grade 7 seeds (`runs/full-run21.md`). adm_clk reaches 100.87 to 103.10 MHz against 75 on grade 7.
2. The core pipeline alone reaches 113.90 and 104.95 MHz on grade 7 against the 133 MHz aim (`make core-ooc` at commit 0d9d4d7, `runs/release-1.2.md`; 114.34 and 107.76 MHz at 1a6e6cf), limited on seed 2 by a port engine's state through the write state RAM's read address into its bypass compare, and it is about 10,100 LUT4 against the 4,500 of the requirements' estimate for the context unit. A placement region for each port engine left the static placer's legaliser running for over 9 minutes on all four seeds, so the regions were taken out (`runs/full-run11.md`).
3. The egress transmitter alone reaches 158.58 MHz of tx_clk against the 166 MHz aim, and with the DRR passes egress alone reaches 128.11 MHz of core_clk against 133 (`make ooc-egress`, seed 1, commit 9f9c87f; 115.98 to 124.35 MHz on four seeds of the passes' own commit 11513c5, `runs/egress-mixed-fill.md`). On the full chip tx_clk is met by 8 % or more on every run of release 1.2. Admission alone misses its aim on the committed seed of `make ooc-admission` (98.42 MHz against 100, five of six seeds meet it). The receivers alone with the delay training reach 162.89, 166.75, 168.92 and 157.98 MHz of rx_clk against 166 MHz (seeds 1 to 4, commit 0d9d4d7, seeds 1 and 4 miss) and 141.10 to 144.26 MHz of core_clk; the full chip meets rx_a_clk and rx_b_clk by 14 % or more on every grade 7 run.
4. The DRR passes keep the links full with mixed frames at the quantum after configuration (98.50 and 98.84 %, 97.83 %, 98.78 and 99.72 % of link words in the three mixed cases), but their lap logic is now the worst core_clk path on three grade 7 seeds: the registered activation push through `pend_empty` and the fit and pass decisions into the lap registers, the list read-ahead and `list_q`, with 7.6 to 8.1 ns of routing (`runs/full-run22.md`). The quantum is also asked for in cycles that no load follows, which can delay register reads of the T-CONT table and the other link's quanta, and was not measured. A list entry reaches `list_q` five cycles after its write instead of three, which only matters with few queues on a link. The take intervals of the specification (section Visits) were last measured on older RTL, and the ownership model was not run on the paused laps' head requests.
5. `collide_events` reaches back-to-back events of one T-CONT and one context only in a window of one or two adm cycles: a T-CONT write, swept in 60 steps of 2 ns across an event pair, holds admission's intake, and 10 of the 60 steps close the pair. A change of SPI, register bus, receive or admission latency can move the window out of the sweep, and the scenario then fails rather than passes (`tests/top/README_regs.rst`).
6. The top-level testbench's own slot figures (`rate_phase` and `slot_report`) count buffer reads when they are issued and frames when they leave, so a window that starts at a pause release includes the refill of the egress FIFOs (`runs/read-slots.md`). The rate summary splits the two, the testbench figures do not.
7. The line coverage run and the netlist smoke test are outside CI. The smoke test took 17 min 33 s from an empty build (synthesis 249 s, C++ build 666 s on two jobs, run 129 s), and its testbench build took 1,154 s in the sign-off of release 1.2 beside other runs, which would end CI at about 18 to 21 minutes or more against the aim of twenty, so it stays a release target. CI elaborates the netlist build of the top-level testbench with Verilator (`build/signoff/netlist/elab.ok`) but does not compile its C++ or run it. The netlist runs one scenario, without the register, maximum frame length, receive training or coverage scenarios, `dr19_overrun` or any check bound to a unit port. The rate monitors and several bound checks bind to internal names of `egress_link`, `egress_tx` and the cell manager, and the training scenarios read the DELAYF model's tap and the FIFO monitor by name.
8. The design uses 185 EBRs, against 172 in the plan and 152 in the requirements' estimate (admission 5 instead of 3, egress 11 instead of 5 for the head frames in the active lists, the cell manager 16 instead of 11 for the last cells and the head descriptors, one for the eye maps of the register bus). The maximum frame length adds one EBR to the classifier, which grows from 6 to 7, a sixth and above the tenth allowed per unit. The table is read at a T-CONT address in a stage after the context RAMs, which are full, so it needs a block RAM of its own. Counted as the context unit with the write engine, the growth is 1 EBR of 22 (4.5 %), and LUT4 and flip-flops grow by under 1 % (`runs/maxlen-growth.md`). The receive delay training grows the receivers by 30 % in LUT4 and flip-flops (4,474 to 5,826 LUT4, 3,654 to 4,743 FF for one device), about 1,460 LUT4 per port receiver against the requirements' 1,400; the RX_TAP crossing alone takes 256 flops per device (`runs/ooc-rx-training.md`).
9. The I/O timing budgets rest on assumed figures: 25 ps per DELAYF tap with 20 % spread, 100 ps of bridge delay left after the 18 extra taps of MAC B, 150 ps of edge-clock skew between banks 2 and 3, the grade 8 pin figures scaled to grade 7 by the ratio of the Trellis delays, and the board, MAC and switch figures of the budget tables. The datasheet figures were taken as a technical note quotes them, because the search tool did not have the datasheet itself. No margin was measured on a board. Every row of the trained receive budget is assumed as well: the predicted eye (1,100 ps on grade 8, 1,036 ps on grade 7), a centre error of two taps at up to 30 ps a tap, half a tap of rounding and a drift of 2.5 ps per added tap, which has no source. A scratch model of the centering rule (not committed), with two taps near each edge passing by chance, put the centre up to 74 ps beyond rounding off, above the 60 ps that the budget allows, and on a device whose maps show no matching edges the centre can be about 200 ps off for a wide eye; the bring-up rule reports those pairs. The budget tables of the interface document come from the seed 1 runs of both grades of release 1.2 (commit 9f9c87f, `runs/io-budget.md`, section Runs of commit 0d9d4d7 and release 1.2); the receive and switch link margins are those of the training RTL's first runs (commit 4781e4c), which the later runs did not move. `make io-budget` does not fail when a receive clock misses its rate, and `make io-budget-bad` needs routed runs, so it is outside CI (`runs/io-budget.md`).
10. The top-level reference is looser than the specification in a few places: frames discarded from the egress FIFO at a tx reset are bounded 0 to 1 each, a cut in a frame's first data word names no frame, the bytes of a frame cut near a core reset are not compared, a frame marked bad within -2 to +20 us of a tx reset is excused as cut, and the training length after a cut is not checked. `reset_tx_wire` needs a frame of 1,000 bytes or more within 100 us. A double-bit ECC injection outside a reset window cannot be checked by the reference, and several bound checks and monitors name internal signals, so renaming them breaks the testbench build. The statistics event check at the unit ports was never seen to fail on a realistic broken copy, because both of its sources are cleared by the same reset as the statistics unit (`tests/top/README_regs.rst`). The coverage scenario `pll_lock_loss` relies on the lock-loss and relock timing of the simulation PLL model, not on device data.
11. The reference places a fragment near a maximum frame length write by the order rule (no later fragment of a T-CONT on an older value than an earlier one) only when its frame left, or when nothing but OVERSIZE could have dropped it, and takes the others both ways. In `collide_maxlen` only one fragment falls in each write's window, so the order check can fail only in the self-test. The window W1 assumes no backlog in the port's header FIFO, and the header-to-classifier time behind it was measured at one phase; `collide_maxlen_phase` moves only MAC A against core_clk. The OVERRUN, CLOCK_LOSS and NO_BUFFER outcomes of `maxlen_races` are exact only in the scenario's own counter reads, since the reference bounds them inside event windows (`tests/top/README.rst`).
12. Frames queued at a core reset stay counted as committed and are never counted as dropped or forwarded (DR-17, stated in the specification and checked by `dr17_queued`).
13. The Murphi models are cut down. The ownership model checks one port, one T-CONT and one link in four cuts, and in two of them the answers and the reader's free take effect in one step, the reader holds one frame and a round never ends early. With one link it cannot show that one link's waiting pop does not hold back the other link's free, which only the cell manager's unit copies check. Its clock-loss cut takes 183 to 196 of the 300 s limit, so a loaded machine can make `make model` fail by time-out. The admission loop model leaves out decision-FIFO back-pressure, configuration writes and resets (`model/murphi/*.md`). The admission model's tests were written from the specification, but the model is a header-only file, so its code was visible through the API.
14. The first initialization of the classifier after configuration relies on its context RAM holding zero, as the configured device does; a four-state run with unknown memories fails (`runs/four-state-top.md`).
15. The distance between a sweep visit and a fragment cannot be seen at the ports, so the DR-27 cases would not notice if a change of the forced-visit pattern stopped covering every distance. The statistics testbench sends no OVERSIZE drop on the egress stream, which never carries one. The core unit case `cut_oversize` checks OVERRUN at the 9,216-byte device maximum only, since the core model has no maximum per T-CONT. The DR-32 row gives the longest acknowledge as 12 cycles, counted another way than the 8 to 11 cycles of the `dr32` case.
16. A flush request of egress that fell without a core reset would leak the cells of a frame already popped. The reset controller always follows a flush with a core reset, so this cannot happen in the design, and the specification states it. A free of one link also waits behind a later pop of that link that reached the cell manager's request register first, which costs latency only.
17. Synthesis merges the four identical flush flops of each receive device into one, and that shared flop of device 1 into the classifier's header selection is the worst core_clk path on two grade 7 seeds of `runs/g7-margin.md`. The port engines tell the head mark 0xFFF from a cell by its two top bits, which holds because cells never exceed 0xBFF; an assertion checks it in simulation only. The receive FIFOs' split Gray decode relies on synthesis not folding the two halves back into one chain, which only the placed runs show.
18. The egress link-fill testbench repeats about 20 lines of the egress unit testbench's link receiver and the cell manager testbench's port setup, and the broken-copy runners of the cell manager and the egress share the shape of their loop; they were left as they are. Two of the egress broken copies (`round_skip_off`, `fitting_head_passed`) match lines of the scheduler by text, so a rewrite of those lines breaks them.
19. The receive training is checked in simulation with a simplified eye: jitter on the data edges only (up to 450 ps either way, standing for the pin window, the duty cycle and the jitter together), an IDDRX2F model without a setup and hold window, and taps within 112 to 500 ps of an edge, about 15 per edge, excluded from the map compare. The skews of `eye_scan` were chosen with a model outside the repository, and the two-tap centering check rests on them and on the fixed seeds. `eye_skewed_out` assumes that the port never reaches SYNC by chance with a pair on the bit edge. The DR-35 check takes the header FIFO peak of the whole run (bound 8) under light traffic. In `eye_during_traffic` 23 of 176 counters are bounded by the clock-loss window instead of exact. No top-level scenario runs a receive reset, core reset or board reset during a sweep, a tap write to the other device during a sweep, or looks at the `irq_n` pin for bits 10 and 11; the reset in mid-sweep is checked only by the receiver unit testbench `tb_rx_training`. The existing scenarios keep the clock placement of release 1.1, which samples 275 and 725 ps into the bit, and are correct only because they run without jitter. The broken copy `move_inverted` is caught by the DELAYF model's check of a MOVE given at an end of the range, before any check of the scenario. Planted faults M017 and M020 survive and are marked equivalent, M020 only against the specification (the engine starts one receive cycle later after a reset). The lane checker's unit test does not run on Icarus 13, which crashes on it, and the DELAYF model has a separate delay-line construct for Verilator and for Icarus. The tap engine's registered terms (the all-held compare, the goal, span and direction of each pair, the zero-count flags) are checked by simulation assertions where they are used, each seen to fire on a broken copy in `tb_rx_training`; the changed flags still trail a tap write by one or two cycles without an assertion, which only moves the batch a cycle later.
