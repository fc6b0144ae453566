# Marettimo upstream traffic manager

Marettimo is the upstream traffic-manager FPGA of a GPON OLT line card. Two PON MAC devices send the GEM fragments of eight PON ports over source-synchronous LVDS. The design rebuilds the frames of every GEM port in a shared buffer of 3,072 cells of 64 bytes, admits or drops each frame at its first fragment by color-aware WRED on the average occupancy of its T-CONT, and sends whole frames to the switch over two LVDS links of eight pairs. The device is an LFE5U-85F in CABGA554, speed grade 8 first and grade 7 after, built with Yosys, nextpnr-ecp5 and ecppack.

The design is described in `doc/specification.rst`, the pins and registers in `doc/interface.rst`, and the faults found in the plan and the design with their fixes in `doc/design_review.rst`.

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

A run of `.ci/run` at commit b1a8ace, from a fresh clone with an empty HOME, took 16 min 11 s and ended with `84 passed, 0 failed` and no known failure, while a testbench build ran beside it. The slowest targets were the register-map scenario (526 s, the testbench runs about six times slower at -O0), whole-design synthesis (348 s) and the planted-fault run (294 s). At commit 1f02485, with the testbench compiled at -O2, a run took 22 min 34 s, of which 1,251 s went into the testbench build.

What CI runs:

| Check | Targets |
|---|---|
| Lint | Verilator `-Wall` per unit and through the whole top level, the pinout database check, the document build |
| Unit testbenches | receiver (HEC decoder, device, primitive models, four-state run), common FIFO against a behavioural model, admission against the bit-exact model, shared buffer, cell manager (with its port-depth check on the netlist), core pipeline and its reset test, egress, register bus, statistics, reset controller, gearboxes |
| Admission model | unit tests written from the specification, with planted faults that they must catch, and a build of the curve generator |
| Top-level testbench | the scenarios of `tests/cases/top/ci.txt` and `tests/cases/top/regs.txt` at the pins, every statistics counter read and compared at the end of each, and a self-test of the reference with planted faults |
| Planted faults | every live row of `tests/mutation/faults.tsv` (11 rows, two in the constraints and one in a flow script), each of which a project check must catch |
| Implementation | synthesis of the whole design with `synth_ecp5`, the pinout check on the synthesized top, nextpnr packing onto the device with the committed LPF, and the crossing check on a small two-clock design that must pass and three bad inputs that must fail, and a check that the netlist build of the top-level testbench names only what the synthesized netlist keeps (the RTL build of the same files must fail it) |

Full-size runs are make targets outside CI:

| Target | Run |
|---|---|
| `make pack` | synthesis, place and route on grade 8 with the committed seed, reports, crossing check, placement picture and bitstream (about 27 minutes alone, 35 with eight runs side by side) |
| `make -j4 pnr-full` | the committed seed and three others on grade 8 |
| `make -j4 pnr-grade7` | the same on grade 7 |
| `make pinout-check` | the pinout stub placed and routed on grades 8 and 7 |
| `make model` | both Murphi models with rumur (about 8 minutes) |
| `make curves` | admission drop curves and load runs into `doc/figures/` |
| `make tb-top-long` | the longer top-level scenarios (`tests/cases/top/long.txt`), all 11 passed at commit 2cbeeab (`runs/tb-top-long.md`) |
| `make tb-rates` | full-length rate runs at the pins (`tests/cases/top/rates.txt`, five scenarios) with the buffer slot monitor, a read monitor that charges every buffer read to a word of its frame, and the peak fill of every FIFO; `rate_drain_65` fails (known issue 4) |
| `make coverage-top` | line coverage of the top-level CI, register and coverage scenarios with two long ones, per RTL file (`make coverage` without the long ones) |
| `make netlist-smoke` | the short top-level scenario on the synthesized netlist (about 20 minutes) |
| `make four-state-top` | a four-state Icarus run of the whole top level after reset |
| `make tb-regs-bad` | 16 broken copies of the RTL, each built into its own testbench and run on one scenario, which must fail with the message of the check that catches it (`tests/cases/top/regs_bad_copies.txt`; all 16 caught at commit 6887ee6 in 20 minutes with `-j8`) |
| `make egress-drain` | the egress unit's one-queue drain bound (a listed miss) |
| `make ooc-admission`, `make buf-ooc`, `make rx-ooc`, `make core-ooc`, `make ooc-cellmgr`, `make ooc-egress` | units alone, out of context on grade 7 |
| `make mutation-all`, `make core-mutants` | every planted-fault row, and the core's own list of planted faults |

## Status

The figures below come from the commits and runs named in each row. The RTL of the final commit synthesizes to exactly the netlist of commit 68d21a7 (same sha256 of the Yosys output), so the full-chip figures of that commit are those of the final design. Targets are those of the requirements and are not eased; a unit alone is aimed at about a third faster than its clock, which the full device takes back.

| Item | State | Evidence |
|---|---|---|
| Pinout | fixed, every port placed with its I/O standard, accepted by nextpnr on grade 8 and grade 7 | `runs/pinout-acceptance.md`, `make pinout-check` |
| Murphi models | ownership protocol and admission loop pass `make model`, both cut down to stay under five minutes (what each leaves out is in its document); the ownership model was rerun for the registered cell manager (three cuts in 21, 105 and 122 s) and the loop model for the reserved sweep slot (10.8 M states, 137 s) | `model/murphi/*.md` |
| Bit-exact admission model | 35 unit tests written from the specification pass and catch all 7 planted faults; drop curves and load runs generated with the reserved sweep slot | `model/admission/tests/`, `doc/figures/` |
| Main path RTL | every unit at full size: 8 receivers, classifier and write engine with 2,048 contexts, admission for 512 T-CONTs, 12-bank buffer with SECDED, cell manager for 3,072 cells and 512 queues, two egress links, statistics, SPI register bus, clocking and resets | `rtl/` |
| Top-level testbench | 36 CI scenarios at the pins (25 in `tests/cases/top/ci.txt`, 11 register, collision, reset and DR-14 scenarios in `tests/cases/top/regs.txt`) and 11 long ones, every admission decision checked against the bit-exact model, every statistics counter read and compared at the end, bound checks at the unit ports in reset, and the cell accounting invariant; all pass in the CI run of commit b1a8ace. The collision of back-to-back events of one T-CONT and one context is reached at the pins at one and two adm cycles (`collide_events`). Every port check was seen to fail on a broken copy of the RTL (`make tb-regs-bad`, 16 copies), the statistics event check only on an artificial pair of faults, because no single realistic fault reaches it | `tests/top/README.rst`, `tests/cases/top/` |
| Admission alone, grade 7 | met on five of six seeds, missed on the committed seed: 98.42 MHz (seed 1), 102.98 to 105.99 MHz (seeds 2 to 6) against 100 MHz, at commit 793b180 | `runs/ooc-admission.md` |
| Shared buffer alone, grade 7 | met: 148.9 to 153.8 MHz (seeds 1 to 4) against 133 MHz, with its floorplan | `runs/ooc-buffer.md` |
| Receivers alone, grade 7 | met: rx_clk 188.54, 172.56, 185.08 and 179.79 MHz (seeds 1 to 4) against 166 MHz, core_clk 139.7 to 144.2 MHz | `runs/ooc-rx.md` |
| Core pipeline alone, grade 7 | not met: 107.42 and 106.41 MHz (seeds 1 and 2, commit 68d21a7; 97.51 and 96.55 MHz at the start of this work) against 133 MHz | `runs/ooc-core.md` |
| Cell manager alone, grade 7 | met: 143.80, 144.61, 151.35 and 146.50 MHz (seeds 1 to 4) against 133 MHz | `runs/ooc-cellmgr.md` |
| Egress alone, grade 7 | core_clk met at 134.26 and 137.32 MHz against 133 MHz; tx_clk not met, 155.13 and 154.61 MHz (seeds 1 and 2) against 166 MHz; a DP16KD with its output register (156.8 to 159.9 MHz on four seeds) was tried and not kept | `runs/ooc-egress-tx.md` |
| Full chip, grade 8 | met on all four seeds at commit 68d21a7: core_clk 111.63 to 114.35 MHz, tx_clk 157.04 to 177.27, adm_clk 106.80 to 113.75, rx_a_clk 161.71 to 181.13, rx_b_clk 166.06 to 176.62 MHz; no hold violation; 34,513 LUT4, 27,504 FF, 174 EBR, 1 DSP, 49 I/O | `runs/full-run7.md`; earlier `runs/full-g8-run1.md` to `runs/full-g8-run5.md`, `runs/full-run6.md`, and runs 8 and 9 of commits taken back |
| Full chip, grade 7 | not met on the committed seed: core_clk 99.17 MHz (seed 1) and 99.84 MHz (seed 2) against 100, met on seeds 3 and 4 (100.12 and 103.27 MHz); every other clock met on all four seeds (tx_clk 144.07 to 152.56, adm_clk 92.04 to 98.57, rx_a_clk 144.01 to 151.01, rx_b_clk 143.47 to 156.86 MHz); no hold violation; commit 68d21a7, after three RTL attempts and a fourth with the heap placer and router2 (known issue 1) | `runs/full-run7.md`, `runs/full-run8.md`, `runs/full-run9.md`, `runs/g7-flow-variants.md` |
| Clock crossings | every crossing of the routed design matched to a rule of `constraints/crossings.txt` and within its bound, checked in every full-chip run against nextpnr's arrival time at each crossing sink | `runs/crossing-check-arrival.md` (grade 7 seed 1 of the run 7 netlist at commit 4313f31: 3,730 paths, no failure); `runs/full-run7.md` (no failure on all eight runs, with figures then 0.46 ns or more too high); the check itself is tested in CI |
| Rates at the pins | at commit a7290e3 (final RTL): eight ports at 750 Mb/s with 1 Gb/s bursts pass on seeds 31 and 34, write slots at most 54.3 %, read slots at most 56.8 %, first byte 1.010 us with the link idle; the drain of 1,518-byte frames after a pause passes at 7.93 Gb/s (63.0 % of read slots); `dr8_rates` passes; the drain of 65-byte frames fails at 5.05 Gb/s against 6.16 Gb/s (DR-22, known issue 4). Every buffer read was charged to a word of its frame, and the read slots above the budget after a pause are the refill of the egress FIFOs | `runs/rates-*.md`, `runs/read-slots.md` |
| Line coverage | 98.3 % (1,712 of 1,742 line points) over 40 scenarios: the CI scenarios of `tests/cases/top/ci.txt` with two long ones, the register scenarios of `tests/cases/top/regs.txt` other than `collide_events` (then a listed failure), and the three coverage scenarios of `tests/cases/top/cover.txt`; every file at 93.8 % or more, `spi_regbus` 98.0 %; run of commit df1ef66 with the final RTL (`make coverage-top`) | `runs/coverage.md` |
| Netlist smoke test | `short_interleave` passes on the synthesized netlist with the same 232 frames, latencies and counters as the RTL run, at commit 40d1141 (final RTL); CI checks that the netlist build of the testbench names only what the netlist keeps | `runs/netlist-smoke.md` |
| Four-state run of the top level | no unknown value on any pin or on 51 internal signals from 43.4 to 99.5 us, after the reset sequence, at commit 534e530 (final RTL) | `runs/four-state-top.md` |
| Per-T-CONT maximum frame length | not started; it follows closure on both grades | |

## Known issues

Each item is open. The record of the run or test that shows it is named.

1. Grade 7 misses core_clk on the committed seed: 99.17 MHz on seed 1 and 99.84 MHz on seed 2 against 100 MHz, while seeds 3 and 4 meet it (`runs/full-run7.md`, commit 68d21a7). Seed 1 is limited by the reset request from the register bus into MAC B's receive monitor and seed 2 by the DRR quantum from the T-CONT table copy into a link's deficit adder, both long routes across the die. Only 4 of 47,694 core_clk endpoints of seed 1 arrive after 10 ns, all behind that reset request (`runs/crossing-check-arrival.md`). Registering the two paths (run 8) and then the egress activation (run 9) did not help: the next long route took their place and the spread between seeds was larger than the gain. The heap placer with a timing weight of 30 and router2 did not meet the committed seed either (`runs/g7-flow-variants.md`: 91.90 MHz on seed 1, 105.17 MHz on seed 2; router2 did not converge). Grade 8 meets every clock on all four seeds.
2. The core pipeline alone reaches 107.42 and 106.41 MHz on grade 7 against the 133 MHz aim, limited by port-engine paths that the placer spreads over 20 to 35 columns (`runs/ooc-core.md`), and it is 10,110 LUT4 against the 4,500 of the requirements' estimate for the context unit. A merge register stage and a region per port engine were not tried.
3. The egress transmitter alone reaches 154.6 to 155.1 MHz of tx_clk against the 166 MHz aim (`runs/ooc-egress-tx.md`). The egress FIFO's EBR output was the limit; a DP16KD instance with its output register moved it into the transmitter's frame-start logic (156.8 to 159.9 MHz) but was not kept, because the output register enable of the low half in the 36-bit mode could not be confirmed from documentation. On the full chip tx_clk is met by 15 % or more on both grades. Admission alone misses its aim on the committed seed of `make ooc-admission` (98.42 MHz against 100, five of six seeds meet it).
4. DR-22, high: 65-byte frames of a queue whose DRR quantum covers more than one frame leave at about 74 % of the link rate, so the drain of `rate_drain_65` (`make tb-rates`, every quantum 1,536 bytes) reaches 5.05 Gb/s against the 6.16 Gb/s it requires, and even the 6 Gb/s input phase falls behind (`runs/rates-drain-65.md`, commit a7290e3 with the final RTL). Each frame waits for the done answer of the frame before and then for a head answer, 20.6 core cycles against 15.2 of link time. The registered answers of the core clock closure made this loop longer; the RTL of commit 0433b73 kept the links full. With a quantum of 64 bytes the same run passes at 6.84 Gb/s. Parking the queue after every frame with its round kept open fills the links but breaks the DRR shares of the egress unit testbench; a second open round, or the new head returned with the done answer, are not tried.
5. `collide_events` reaches back-to-back events of one T-CONT and one context only in a window of one or two adm cycles: a T-CONT write, swept in 60 steps of 2 ns across an event pair, holds admission's intake, and 10 of the 60 steps close the pair. A change of SPI, register bus, receive or admission latency can move the window out of the sweep, and the scenario then fails rather than passes (`tests/top/README_regs.rst`).
6. The top-level testbench's own slot figures (`rate_phase` and `slot_report`) count buffer reads when they are issued and frames when they leave, so a window that starts at a pause release includes the refill of the egress FIFOs: 74.9 % of read slots in the first 1,000 cycles of `dr8_rates`, of which 58.1 points are reads of frames that left (`runs/read-slots.md`). The rate summary splits the two, the testbench figures do not.
7. The line coverage run and the netlist smoke test are outside CI, and both need the -O2 or -O1 testbench builds (15 to 36 minutes each on a loaded machine). Three line groups of egress (a flush in a one- or two-cycle reader or packer state, or in the tx cycle of an END word) are reachable from the pins but no scenario reaches them (`runs/coverage.md`). CI checks only that the netlist build names what the netlist keeps (`build/signoff/netlist/refs.ok`), and the netlist runs one scenario, without the register scenarios, `dr19_overrun` or any check bound to a unit port. The rate monitors bind to internal names of `egress_link` and `egress_tx`.
8. The design uses 174 EBRs, against 170 in the plan and 152 in the requirements' estimate (admission 5 instead of 3, egress 7 instead of 5, and the cell manager's head descriptor table).
9. The crossing check's pin-output bound of one core cycle is a sanity bound: the interface budgets of the pins are in `doc/interface.rst` with assumed figures. nextpnr does not time the LVDS pins against the forwarded clocks, and MAC B's forwarded clock passes one more edge-clock buffer than MAC A's.
10. The top-level reference treats TRAIN inside a frame at a tx reset as an error, so the tx reset scenarios pause the link before the reset; a double-bit ECC injection outside a reset window cannot be checked by the reference; and several bound checks and monitors name internal signals, so renaming them breaks the testbench build. The statistics event check at the unit ports was never seen to fail on a realistic broken copy, because both of its sources are cleared by the same reset as the statistics unit; an artificial copy with both faults made it fail (`tests/top/README_regs.rst`). The five new broken copies depend on the sweep timing of `reset_core` seed 40, with about 6 us of margin at most. The coverage scenario `pll_lock_loss` relies on the lock-loss and relock timing of the simulation PLL model (loss after 1.5 reference periods, relock after 32 edges), not on device data.
11. Frames queued at a core reset stay counted as committed and are never counted as dropped or forwarded (DR-17, stated in the specification and checked by `dr17_queued`).
12. The Murphi models are cut down: the ownership model checks one port, one T-CONT and one link in three cuts, and the admission loop model leaves out decision-FIFO back-pressure, configuration writes and resets (`model/murphi/*.md`). The admission model's tests were written from the specification, but the model is a header-only file, so its code was visible through the API.
13. The first initialization of the classifier after configuration relies on its context RAM holding zero, as the configured device does; a four-state run with unknown memories fails (`runs/four-state-top.md`).
14. The per-T-CONT maximum frame length of the requirements is not started, because both grades are not closed.
15. The top-level testbench is compiled at -O0, because g++ takes 15 to 20 minutes on its scenario function at -O1 or -O2, so its scenarios run about six times slower; the register-map scenario alone takes almost nine minutes of a CI run. CI stayed under twenty minutes in the run of record only with this setting.
