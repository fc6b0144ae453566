# Marettimo upstream traffic manager

Marettimo is the upstream traffic-manager FPGA of a GPON OLT line card. Two PON MAC devices send the GEM fragments of eight PON ports over source-synchronous LVDS. The design rebuilds the frames of every GEM port in a shared buffer of 3,072 cells of 64 bytes, admits or drops each frame at its first fragment by color-aware WRED on the average occupancy of its T-CONT, and sends whole frames to the switch over two LVDS links of eight pairs. The device is an LFE5U-85F in CABGA554, speed grade 8 first and grade 7 after, built with Yosys, nextpnr-ecp5 and ecppack.

The design is described in `doc/specification.rst`, the pins and registers in `doc/interface.rst`, and the faults found in the plan and the design with their fixes in `doc/design_review.rst`.

## Release 1.0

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

The known issues below are open in the release. The core pipeline alone and the egress transmitter alone miss their out-of-context aims (known issues 2 and 3), and grade 7 closes with 0.7 % of margin on the committed seed.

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

A run of `.ci/run` at commit 158b699, from a fresh clone with an empty HOME, took 7 min 13 s and ended with `88 passed, 0 failed` and one known failure (`many_1518_q1` of the egress link-fill testbench), while ten place-and-route runs of the release went on beside it. The slowest targets were whole-design synthesis (281 s), the -O2 build of the top-level testbench (276 s) and the planted-fault run (239 s).

What CI runs:

| Check | Targets |
|---|---|
| Lint | Verilator `-Wall` per unit and through the whole top level, the pinout database check, the document build |
| Unit testbenches | receiver (HEC decoder, device, primitive models, four-state run), common FIFO against a behavioural model, admission against the bit-exact model, shared buffer, cell manager (with the three directed cases of the ownership model and its port-depth check on the netlist), core pipeline and its reset test, egress with its one-queue drain bound, the egress link-fill testbench with the real cell manager (39 cases, two bad builds and seven broken copies of the egress RTL), register bus, statistics, reset controller, gearboxes |
| Admission model | unit tests written from the specification, with planted faults that they must catch, and a build of the curve generator |
| Top-level testbench | the 37 scenarios of `tests/cases/top/ci.txt` and `tests/cases/top/regs.txt` at the pins, built at -O2, every statistics counter read and compared at the end of each, and a self-test of the reference with 26 cases and planted faults |
| Planted faults | every live row of `tests/mutation/faults.tsv` (11 rows, two in the constraints and one in a flow script), each of which a project check must catch |
| Implementation | synthesis of the whole design with `synth_ecp5`, the pinout check on the synthesized top, nextpnr packing onto the device with the committed LPF, and the crossing check on a small two-clock design that must pass and three bad inputs that must fail, and a check that the netlist build of the top-level testbench names only what the synthesized netlist keeps (the RTL build of the same files must fail it) |

Full-size runs are make targets outside CI:

| Target | Run |
|---|---|
| `make release` | from a clean checkout, both grades on the committed seed (seed 1) with reports, crossing check and bitstream, and the release record `build/release/record.md` (commit, tools, netlist and bitstream sha256, every clock, hold, crossings, utilization); it fails if a released run misses |
| `make release-all` | the same for all four seeds of both grades, eight runs side by side (about 35 minutes) |
| `make pack` | synthesis, place and route on grade 8 with the committed seed, reports, crossing check, placement picture and bitstream (about 25 minutes alone) |
| `make -j4 pnr-full`, `make -j4 pnr-grade7` | the committed seed and three others on grade 8, and on grade 7 |
| `make io-budget` | the I/O timing budgets of `doc/interface.rst` from the Trellis timing data and the routed runs of the committed seed, which it checks against the document |
| `make pinout-check` | the pinout stub placed and routed on grades 8 and 7 |
| `make model` | both Murphi models with rumur (about 15 minutes, of which the ownership model's four cuts take 12) |
| `make curves` | admission drop curves and load runs into `doc/figures/` |
| `make tb-top-long` | the 11 longer top-level scenarios of `tests/cases/top/long.txt` |
| `make tb-rates` | full-length rate runs at the pins (`tests/cases/top/rates.txt`, five scenarios) with the buffer slot monitor, a read monitor that charges every buffer read to a word of its frame, and the peak fill of every FIFO |
| `make coverage-top` | line coverage of the top-level CI, register and coverage scenarios with two long ones, per RTL file (`make coverage` without the long ones) |
| `make netlist-smoke` | the short top-level scenario on the synthesized netlist (about 15 minutes) |
| `make four-state-top` | a four-state Icarus run of the whole top level after reset |
| `make tb-regs-bad` | 17 broken copies of the RTL, each built into its own testbench and run on one scenario, which must fail with the message of the check that catches it (`tests/cases/top/regs_bad_copies.txt`); 16 caught at 158b699, one by another check first (known issue 19) |
| `make cellmgr-copies` | five broken copies of the cell manager against the directed cases of the ownership model (about 5 minutes on one core) |
| `make ooc-admission`, `make buf-ooc`, `make rx-ooc`, `make core-ooc`, `make ooc-cellmgr`, `make ooc-egress` | units alone, out of context on grade 7 |
| `make mutation-all`, `make core-mutants` | every planted-fault row, and the core's own list of planted faults |

## Status

The figures below come from the commits and runs named in each row. Targets are those of the requirements and are not eased; a unit alone is aimed at about a third faster than its clock, which the full device takes back.

| Item | State | Evidence |
|---|---|---|
| Pinout | fixed, every port placed with its I/O standard, accepted by nextpnr on grade 8 and grade 7 | `runs/pinout-acceptance.md`, `make pinout-check` |
| Murphi models | ownership protocol with the pop at take and the free after the reads, four cuts of 1.73 to 3.49 M states in 103 to 206 s each, no error, and three broken copies (queue forwarding removed, a free ahead of its pop, an activation ahead of the pop answer) that fail, at commit e6cd433; admission loop 10.8 M states in 137 s; both cut down to stay under five minutes (what each leaves out is in its document) | `model/murphi/*.md` |
| Bit-exact admission model | 35 unit tests written from the specification pass and catch all 7 planted faults; drop curves and load runs generated with the reserved sweep slot | `model/admission/tests/`, `doc/figures/` |
| Main path RTL | every unit at full size: 8 receivers, classifier and write engine with 2,048 contexts, admission for 512 T-CONTs, 12-bank buffer with SECDED, cell manager for 3,072 cells and 512 queues, two egress links, statistics, SPI register bus, clocking and resets | `rtl/` |
| Top-level testbench | 37 CI scenarios at the pins (25 in `tests/cases/top/ci.txt`, 12 register, collision, reset and DR-14 scenarios in `tests/cases/top/regs.txt`, among them `reset_tx_wire`, a tx reset of each link with a frame on the wire) and 11 long ones, every admission decision checked against the bit-exact model, every statistics counter read and compared at the end, bound checks at the unit ports in reset, and the cell accounting invariant. Built at -O2 in about 4 minutes, against 31 before the scenarios were split into blocks of their own | `tests/top/README.rst`, `tests/cases/top/` |
| Egress link fill | a lone queue and 16 queues per link fill the link for frames of 65 to 1,518 bytes at quanta of 64, 1,536 and 262,080 bytes, and DRR shares hold per round (38 of 39 cases pass at commit 0de4862); 16 queues of 1,518-byte frames with a 64-byte quantum miss (known issue 4) | `tests/unit/egress/README_rates.rst`, `make egress-rates` |
| Admission alone, grade 7 | met on five of six seeds, missed on the committed seed: 98.42 MHz (seed 1), 102.98 to 105.99 MHz (seeds 2 to 6) against 100 MHz, at commit 793b180 | `runs/ooc-admission.md` |
| Shared buffer alone, grade 7 | met: 148.9 to 153.8 MHz (seeds 1 to 4) against 133 MHz, with its floorplan | `runs/ooc-buffer.md` |
| Receivers alone, grade 7 | met: rx_clk 188.54, 172.56, 185.08 and 179.79 MHz (seeds 1 to 4) against 166 MHz, core_clk 139.7 to 144.2 MHz | `runs/ooc-rx.md` |
| Core pipeline alone, grade 7 | not met: 110.28 and 117.56 MHz (seeds 1 and 2, commit 4a1991a, with the merge register stage of the port engines) against 133 MHz | `runs/ooc-core.md` |
| Cell manager alone, grade 7 | met: 148.15 and 143.08 MHz (seeds 1 and 2, commit 666cc9d, with the pop and free) against 133 MHz | `runs/dr22-pop-and-free.md` |
| Egress alone, grade 7 | core_clk met at 137.57 and 136.17 MHz against 133 MHz (seeds 1 and 2, commit 666cc9d) and 141.34 MHz with the activation and quantum registers (seed 1, commit 0de4862, `flow/ooc_egress.sh 7 1`); tx_clk not met, 152.04, 145.75 and 153.02 MHz in the same runs against 166 MHz | `runs/dr22-pop-and-free.md`, `runs/ooc-egress-tx.md` |
| Full chip, grade 8 | met on all four seeds at commit 0de4862: core_clk 112.61, 121.48, 111.86 and 122.10 MHz, tx_clk 161.71 to 185.84, adm_clk 111.89 to 117.51, rx_a_clk 179.79 to 189.11, rx_b_clk 159.52 to 178.44 MHz; no hold violation; 35,618 LUT4, 28,589 FF, 182 EBR, 1 DSP, 49 I/O | `runs/full-run16.md`; runs 14 and 15 of the pop and free missed on seeds 2 and 3, then 1, 2 and 4 (`runs/full-run14.md`, `runs/full-run15.md`) |
| Full chip, grade 7 | met on the committed seed and seed 3 at commit 0de4862: core_clk 100.74 and 103.04 MHz, missed on seeds 2 and 4 (97.75 and 97.96 MHz); every other clock met on all four seeds (tx_clk 140.10 to 161.19, adm_clk 98.03 to 102.27, rx_a_clk 156.35 to 160.82, rx_b_clk 141.78 to 155.55 MHz); no hold violation | `runs/full-run16.md`; the attempts before it in `runs/full-run10.md` to `runs/full-run15.md` |
| Clock crossings | every crossing of the routed design matched to a rule of `constraints/crossings.txt` and within its bound, checked in every full-chip run against nextpnr's arrival time at each crossing sink: 3,732 paths, no failure, on all eight runs of commit 0de4862 | `runs/full-run16.md`, `runs/crossing-check-arrival.md` |
| I/O timing budgets | every pin interface budgeted on both grades, with every assumed figure marked: receive margins of 300 and 200 ps (MAC A and MAC B, grade 8) and 268 and 168 ps (grade 7), switch links 359 and 335 ps (209 and 185 ps for `sw1_data[7]` in bank 3), SPI read at 10 MHz 2.89 and 2.08 ns, from the routed runs of the committed seed of commit 0de4862; every LVDS margin rests on assumed figures (known issue 9) | `doc/interface.rst` (I/O timing budgets), `runs/io-budget.md`, `make io-budget` |
| Rates at the pins | at commit 0de4862: eight ports at 750 Mb/s with 1 Gb/s bursts pass on seeds 31 and 34 (write slots at most 54.3 %, first byte 0.987 us with the link idle), the drain of 1,518-byte frames after a pause at 7.93 Gb/s (63.6 % of read slots), the drain of 65-byte frames at 6.84 Gb/s with every quantum at 1,536 bytes (67.4 % of read slots, 5.05 Gb/s before the fix of DR-22), and `dr8_rates` | `runs/release-1.0.md`, `runs/dr22-pop-and-free.md` |
| Long top-level scenarios | all 11 of `tests/cases/top/long.txt` pass at commit 0de4862 | `runs/release-1.0.md` |
| Line coverage | 98.5 % (1,756 of 1,783 line points) over the CI, register and coverage scenarios with two long ones, at commit 0de4862 (`make coverage-top`) | `runs/release-1.0.md`, `runs/coverage.md` |
| Netlist smoke test | `short_interleave` passes on the synthesized netlist of commit 0de4862 with the same 232 frames delivered as the RTL run; CI checks that the netlist build of the testbench names only what the netlist keeps | `runs/release-1.0.md`, `runs/netlist-smoke.md` |
| Four-state run of the top level | no unknown value on any pin or on the watched internal signals after the reset sequence, at commit 0de4862 | `runs/release-1.0.md`, `runs/four-state-top.md` |
| Per-T-CONT maximum frame length | not started; it follows closure on both grades | |

## Known issues

Each item is open. The record of the run or test that shows it is named.

1. Grade 7 closes core_clk on the committed seed with 0.7 % of margin (100.74 MHz) and misses seeds 2 and 4 (97.75 and 97.96 MHz) at commit 0de4862 (`runs/full-run16.md`). What limits those seeds is spread over the active list counters of link 0, the cell manager's queue table read, the egress T-CONT table bypass and the classifier's port selection. A small change anywhere in the core_clk logic can move the committed seed below 100 MHz, as runs 14 and 15 showed.
2. The core pipeline alone reaches 110.28 and 117.56 MHz on grade 7 against the 133 MHz aim (`runs/ooc-core.md`, commit 4a1991a), and it is 9,863 LUT4 against the 4,500 of the requirements' estimate for the context unit. A placement region for each port engine left the static placer's legaliser running for over 9 minutes on all four seeds, so the regions were taken out (`runs/full-run11.md`).
3. The egress transmitter alone reaches 145.75 to 153.02 MHz of tx_clk against the 166 MHz aim (`runs/dr22-pop-and-free.md`, and seed 1 of commit 0de4862). On the full chip tx_clk is met by 4 % or more on every run. Admission alone misses its aim on the committed seed of `make ooc-admission` (98.42 MHz against 100, five of six seeds meet it).
4. With 16 backlogged queues on a link, a 64-byte quantum and 1,518-byte frames, the link carries frames in only 61.1 % of its words (`many_1518_q1` of `make egress-rates`, listed in `tests/known_failures.txt`). Each frame needs 24 visits of its queue, and the scheduler makes no visit while a head that fits waits for the reader, so the visits no longer overlap the reads. With a quantum of at least the frame length, or fewer queues, the links stay full. A scheduler with a one-frame slot in front of the reader and pipelined visits passed all 39 cases of the unit testbench but was not placed and routed for this release, so it is not in the design.
5. `collide_events` reaches back-to-back events of one T-CONT and one context only in a window of one or two adm cycles: a T-CONT write, swept in 60 steps of 2 ns across an event pair, holds admission's intake, and 10 of the 60 steps close the pair. A change of SPI, register bus, receive or admission latency can move the window out of the sweep, and the scenario then fails rather than passes (`tests/top/README_regs.rst`).
6. The top-level testbench's own slot figures (`rate_phase` and `slot_report`) count buffer reads when they are issued and frames when they leave, so a window that starts at a pause release includes the refill of the egress FIFOs (`runs/read-slots.md`). The rate summary splits the two, the testbench figures do not.
7. The line coverage run and the netlist smoke test are outside CI (builds of about 6 and 14 minutes). CI checks only that the netlist build names what the netlist keeps (`build/signoff/netlist/refs.ok`), and that check preprocesses the files without building them, so a netlist build that fails to elaborate passes it. The netlist runs one scenario, without the register or coverage scenarios, `dr19_overrun` or any check bound to a unit port. The rate monitors and several bound checks bind to internal names of `egress_link`, `egress_tx` and the cell manager.
8. The design uses 182 EBRs, against 170 in the plan and 152 in the requirements' estimate (admission 5 instead of 3, egress 11 instead of 5 for the head frames in the active lists, and the cell manager 16 instead of 11 for the last cells and the head descriptors).
9. The I/O timing budgets rest on assumed figures: 25 ps per DELAYG tap with 20 % spread, 100 ps of bridge delay left after the 18 extra taps of MAC B, 150 ps of edge-clock skew between banks 2 and 3, the grade 8 pin figures scaled to grade 7 by the ratio of the Trellis delays, and the board, MAC and switch figures of the budget tables. The datasheet figures were taken as a technical note quotes them, because the search tool did not have the datasheet itself. No margin was measured on a board.
10. The top-level reference is looser than the specification in a few places: frames discarded from the egress FIFO at a tx reset are bounded 0 to 1 each, a cut in a frame's first data word names no frame, the bytes of a frame cut near a core reset are not compared, a frame marked bad within -2 to +20 us of a tx reset is excused as cut, and the training length after a cut is not checked. `reset_tx_wire` needs a frame of 1,000 bytes or more within 100 us. A double-bit ECC injection outside a reset window cannot be checked by the reference, and several bound checks and monitors name internal signals, so renaming them breaks the testbench build. The statistics event check at the unit ports was never seen to fail on a realistic broken copy, because both of its sources are cleared by the same reset as the statistics unit (`tests/top/README_regs.rst`). The coverage scenario `pll_lock_loss` relies on the lock-loss and relock timing of the simulation PLL model, not on device data.
11. Frames queued at a core reset stay counted as committed and are never counted as dropped or forwarded (DR-17, stated in the specification and checked by `dr17_queued`).
12. The Murphi models are cut down. The ownership model checks one port, one T-CONT and one link in four cuts, and in two of them the answers and the reader's free take effect in one step, the reader holds one frame and a round never ends early. Its clock-loss cut takes 206 of the 300 s limit, so a loaded machine can make `make model` fail by time-out. Its broken copy with the early free fails when the free is sent, and the damage at the splice is argued, not traced. The admission loop model leaves out decision-FIFO back-pressure, configuration writes and resets (`model/murphi/*.md`). The admission model's tests were written from the specification, but the model is a header-only file, so its code was visible through the API.
13. The first initialization of the classifier after configuration relies on its context RAM holding zero, as the configured device does; a four-state run with unknown memories fails (`runs/four-state-top.md`).
14. The per-T-CONT maximum frame length of the requirements is not started. The requirements add it once both grades close, which they did first in the release run, so it is the next feature, with both grades to be closed again after it.
15. The cell manager relies on egress for the order of a frame's pop and its free: its arbiter can grant a link's free ahead of that link's pop waiting in its request register, and a splice from the other link between them then gives a wrong pop answer. Egress holds every free until its pop is answered, and the directed case `free_before_pop` of the cell manager testbench shows the failure when the cell manager is driven without that rule. An arbiter term that keeps a link's free behind its waiting pop passes the unit testbench but was not adopted (`make cellmgr-copies`, copy `free_behind_pop`).
16. A flush request of egress that fell without a core reset would leak the cells of a frame already popped. The reset controller always follows a flush with a core reset, so this cannot happen in the design, and the specification states it.
17. Synthesis merges the four identical flush flops of each receive device into one. The port engines tell the head mark 0xFFF from a cell by its two top bits, which holds because cells never exceed 0xBFF; an assertion checks it in simulation only. Planted core fault 1 (the classifier's state forwarding removed) survives the core unit test.
18. The egress link-fill testbench repeats about 20 lines of the egress unit testbench's link receiver and the cell manager testbench's port setup, and the broken-copy runners of the cell manager and the egress share the shape of their loop; they were left as they are.
19. `make tb-regs-bad` fails on one of its 17 broken copies at the release commit: `prefetch_init_sweep` is caught, but by the port engine's head-mark assertion before the cell manager's port check, so that port check is no longer seen to fail on a copy of its own (`runs/release-1.0.md`).
