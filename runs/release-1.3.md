# Release 1.3

Release 1.3 is commit 04265c6. It adds the express class (an express bit per T-CONT, EXPRESS_HEADROOM, strict service of express queues ahead of DRR on each link, the admission rules of the headroom and the express forwarded counters, design review rows DR-39 to DR-43), the grade 7 changes of full run 24 (`runs/full-run24.md`), register reads of the T-CONT table ahead of the quantum reads, and the units-alone changes of the receivers, the core pipeline, the cell manager and the transmitter. Its RTL, constraints and flow are those of commit 68c87bf, on which the sign-off runs below were made. Between the two, commit cd2bef6 takes the generated I/O budget tables of the interface document from the seed 1 runs of 68c87bf, commit 47f7ed2 merges the admission model's tests and planted faults of the express rules, and commit 04265c6 records the planted-fault and model runs of the sign-off. All three give the same netlist and the same bitstreams. The committed seed is seed 1 (`PNR_SEED` in `mk/top.mk`). Every run below was made in a clean detached checkout with an empty build folder, on one machine of 15 cores beside the other runs named.

## Place and route

`make release-all` in a clean checkout of 04265c6 (all eight runs side by side, 25 min 13 s beside the broken copies) wrote this record (`build/release/record.md`):

    commit 04265c6d65551e23190b6a4eae78db85468cc64d
    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    netlist sha256 8e805551b2ae5badefbfca8437d3d499441f9804a89c3436e48319d9ad537a56

| Clock | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 114.73 | 113.02 | 107.23 | 113.83 | 94.16 | 95.85 | 99.99 | 93.39 |
| core_clk | 100 | 106.48 | 117.41 | 119.66 | 121.14 | 106.83 | 108.97 | 106.87 | 108.47 |
| rx_a_clk | 125 | 172.98 | 195.12 | 168.58 | 191.31 | 162.34 | 161.66 | 162.02 | 164.23 |
| rx_b_clk | 125 | 187.16 | 176.34 | 185.80 | 182.08 | 151.26 | 154.15 | 156.59 | 164.20 |
| tx_clk | 125 | 154.44 | 175.44 | 184.33 | 150.67 | 158.96 | 156.27 | 146.22 | 159.03 |
| hold | | met | met | met | met | met | met | met | met |
| crossings | | 3951 paths, 0 over | 3951 paths, 0 over | 3951 paths, 0 over | 3951 paths, 0 over | 3951 paths, 0 over | 3951 paths, 0 over | 3951 paths, 0 over | 3951 paths, 0 over |

    Utilization (g8_s1): LUT4 43211 of 83640, FF 32640 of 83640, EBR 189 of 208, DSP 1 of 156, I/O 49 of 365

    g8_s1 bitstream sha256 0772c272886492ee8d166dcfc09d209ae0e17467b0a4d909f6779a4594b9ae14
    g8_s2 bitstream sha256 0a0e5810f860a9ddc1f3570833eb8558d368db929879bf860dfb8dc9b4217dd7
    g8_s3 bitstream sha256 aa2519148fac351cc7eccb839adc4802564a4fa4b2dac7f625120bd4550f7ce9
    g8_s4 bitstream sha256 8eb5838c95d906c9352974ae078bdd0d59223116c33d83b5d26e823531676daf
    g7_s1 bitstream sha256 b24423d7e1e3e48314969869ba3dac9375b09c5966a88b3480deb98eebbff0ea
    g7_s2 bitstream sha256 25880c8fb7877bcdbaaa1d304a0d881123854c51cf6eeb68ea724111a7f231af
    g7_s3 bitstream sha256 0f1465217e9d900e8e7ae07b7db3f04354a997a4dc59e51a357e1ebff213fdc2
    g7_s4 bitstream sha256 bad73fa61df70d89b76f2221764dcb1054c5a6d7ae94ae0b4a28f0da8c54a03a

    released runs: g8_s1, g7_s1; all met

Every clock and hold is met on all four seeds of both grades, and the crossing check passes on every run (3,951 paths, none over). On the committed seed the least margin is grade 8 core_clk at 6.5 % (106.48 MHz) and grade 7 core_clk at 6.8 % (106.83 MHz). Every other clock of seed 1 keeps 21 % or more on grade 7 (rx_b_clk 151.26 MHz against 125) and 23 % or more on grade 8 (tx_clk 154.44 MHz against 125). Grade 7 core_clk reaches 106.83 to 108.97 MHz on the four seeds, against 97.58 to 105.37 MHz in release 1.2. Grade 8 core_clk on seed 1 falls from 119.15 MHz in release 1.2 to 106.48 MHz, on a route from the egress take flop (`runs/full-run24.md`).

The figures equal those of full run 24 at a68b517, whose RTL is that of the release, and whose record gives the worst core_clk path of each grade 7 seed: the classifier's `f_entry` into a write engine fragment queue (seed 1), the egress take flop `taken` into the reservation sums (seed 2) and into the cell manager's `done_full` (seed 4), and the write engine's store arbiter into the write-state RAM address (seed 3), each with 6.9 to 8.1 ns of routing. The placement of grade 7 seed 1 is `full-run24.png`, the same file byte for byte as `build/top/flow/g7_s1/placement.png` of this run.

| Item | sha256 |
|---|---|
| netlist `build/top/flow/synth/marettimo.json` | `8e805551b2ae5badefbfca8437d3d499441f9804a89c3436e48319d9ad537a56` |
| g8_s1 bitstream | `0772c272886492ee8d166dcfc09d209ae0e17467b0a4d909f6779a4594b9ae14` |
| g8_s2 bitstream | `0a0e5810f860a9ddc1f3570833eb8558d368db929879bf860dfb8dc9b4217dd7` |
| g8_s3 bitstream | `aa2519148fac351cc7eccb839adc4802564a4fa4b2dac7f625120bd4550f7ce9` |
| g8_s4 bitstream | `8eb5838c95d906c9352974ae078bdd0d59223116c33d83b5d26e823531676daf` |
| g7_s1 bitstream | `b24423d7e1e3e48314969869ba3dac9375b09c5966a88b3480deb98eebbff0ea` |
| g7_s2 bitstream | `25880c8fb7877bcdbaaa1d304a0d881123854c51cf6eeb68ea724111a7f231af` |
| g7_s3 bitstream | `0f1465217e9d900e8e7ae07b7db3f04354a997a4dc59e51a357e1ebff213fdc2` |
| g7_s4 bitstream | `bad73fa61df70d89b76f2221764dcb1054c5a6d7ae94ae0b4a28f0da8c54a03a` |

A second build, `make release` in another clean checkout of 04265c6 with an empty build folder (both seed 1 runs, 23 min 56 s beside the first), gave the same netlist sha256 and the same two seed 1 bitstreams (g8_s1 `0772c272...`, g7_s1 `b24423d7...`) with the same figure on every clock ("released runs: g8_s1, g7_s1; all met").

The same two targets were run before, each in clean checkouts of 68c87bf (21 min 36 s and 20 min 58 s side by side, beside the sign-off set and the broken copies) and of cd2bef6 (26 min 28 s and 25 min 31 s, beside the broken copies, the planted faults and the units alone). Both pairs wrote the records above line for line apart from the commit: the same netlist, every clock of all eight runs and every bitstream sha256. `make io-budget` on the seed 1 runs of 68c87bf failed, because the interface document still held the tables of release 1.2 (`FAIL doc/interface.rst does not hold the tables of this run`), and cd2bef6 copies the new tables into it.

## Sign-off on the release RTL

The RTL, the top-level and unit tests and the build files of 04265c6 are those of 68c87bf, on which the runs below were made. The admission model tests that 04265c6 adds were run at 47f7ed2: `make build/admtests/unit.ok build/admtests/planted.ok` gave "51 passed, 0 failed", and each of the 29 planted faults was caught.

From a clean checkout of 68c87bf, `make -k -j4 tb-rates tb-top-long coverage-top netlist-smoke four-state-top` passed in 30 min 16 s beside the release place and route.

| Run | Result |
|---|---|
| `rate_fragments` seeds 31 and 34 | pass; first byte 1.034 and 1.026 us worst with the link idle, as in release 1.2 |
| `rate_drain_1518` | pass; 7.93 Gb/s of frames in the drain, 63.0 % of read slots |
| `rate_drain_65` | pass; 6.84 Gb/s in the drain, 67.4 % of read slots |
| `rate_drain_default_quantum` | pass; 7.93 Gb/s in the drain with the quanta never written |
| `rate_drain_mixed_default_quantum` | pass; 7.86 Gb/s in the drain |
| `rate_drain_express` | pass; 7.93 Gb/s in the drain with express and normal traffic mixed, 63.0 % of read slots |
| `rate_pause_reset` | pass; first byte 0.866 us with the link idle |
| `dr8_rates` | pass; 6.57 Gb/s in the 10 us after the pause, 6.75 Gb/s in the 1 Gb/s burst |
| the 17 long scenarios | all pass; `express_latency_1518` worst 14.690 us against 20 us over 23 express frames (1,007.642 us in `express_latency_1518_before`, with the express bit left zero), `express_latency_9216` worst 44.546 us against the 47.2 us bound over 25 frames (192.730 us before) |
| line coverage | 98.4 %, 2,302 of 2,340 line points (section Coverage) |
| netlist smoke test | `short_interleave` passes on the synthesized netlist (testbench build 688 s, run 136 s) |
| four-state run | no unknown sample on the status pins or any watched control output after reset |

Every rate figure equals that of release 1.2, and `rate_drain_express` equals `rate_drain_1518`.

### Coverage

`make coverage-top` ran 58 scenarios: the 37 of `tests/cases/top/ci.txt`, the 16 register scenarios, the 3 coverage scenarios, and `rx_overload` and `rx_recovery_sweep` of the long set (`build/signoff/coverage/cases.txt`). All passed. The total is 2,302 of 2,340 line points, 98.4 % (98.5 %, 2,185 of 2,219, in release 1.2), and every file is at 93.8 % or more.

| File | Points | Reached |
|---|---|---|
| rtl/adm/admission_loop.sv | 151 | 151 (100.0 %) |
| rtl/cellmgr/cell_manager.sv | 260 | 258 (99.2 %) |
| rtl/core/core_classifier.sv | 198 | 197 (99.5 %) |
| rtl/core/core_port_engine.sv | 197 | 194 (98.5 %) |
| rtl/egress/egress_link.sv | 531 | 517 (97.4 %) |
| rtl/egress/egress_tx.sv | 96 | 90 (93.8 %) |
| rtl/regbus/spi_regbus.sv | 105 | 103 (98.1 %) |
| rtl/rx/rx_tap_engine.sv | 89 | 87 (97.8 %) |
| rtl/stats/statistics.sv | 106 | 104 (98.1 %) |
| rtl/top/rx_monitor.sv | 90 | 86 (95.6 %) |

Of the other 23 files 21 are at 100 %, `rx_training.sv` at 97.5 % and `reset_ctrl.sv` at 97.8 %. `egress_link.sv` had 436 of 447 points in release 1.2. The points of earlier RTL that stay unreached, with their reasons, are in `runs/coverage.md`, whose line numbers are those of older RTL. The express class adds these unreached points to `egress_link.sv` (line numbers of the release):

* 227 to 229, the list entry of a queue that turned normal and joins the active list from its join register. It needs an express queue that still holds a frame at its first turn after a T-CONT write made it normal; in `express_class_change` no queue did.
* 997 and 998, the express list entry of a turn answer that the turn register kept, because an express activation took the list's write port in the cycle of the answer. It needs an express activation in the one cycle of another express queue's pop answer, which no scenario produced.
* 389 to 391, the three arms of the function `units_needed`, which the scheduler calls at every visit (lines 702 and 703). Verilator counts the function's first line 60,136,600 times and no arm, because each arm ends in a `return`. We read this as a counting artifact: the link-fill cases whose fit decisions depend on the function pass.

The unit link-fill testbench changes classes under backlog in its flip cases (`runs/egress-express.md`), but its coverage was not measured, so whether it reaches the first two is not known.

## I/O budgets

`make io-budget` on the two seed 1 runs of 68c87bf: every margin positive. The LVDS margins are those of release 1.2: receive at the preset 300 and 200 ps (MAC A, MAC B, grade 8) and 268 and 168 ps (grade 7), trained 407, 425, 375 and 393 ps, switch links 359 and 335 ps (209 and 185 ps for `sw1_data[7]`). SPI read 3,578 and 2,231 ps, SPI write 9,206 and 9,333 ps, status, `irq_n` and MISO outputs 2,256 and 1,456 ps, pause inputs 9,052 and 8,791 ps. The check failed on the interface document of 68c87bf, as above, and passes on that of cd2bef6. `make io-budget-bad` failed on all three bad inputs with their own messages ("io-budget fails on all three bad inputs").

## Broken copies, planted faults and models

`make tb-regs-bad` at 68c87bf: all 31 broken copies failed with the message of their own check (the make rule fails a copy whose scenario passes or whose log lacks the copy's message). The run was started with three jobs in one clean checkout, and after 13 copies a second clean checkout of the same commit took the last 10 copies in the list with three more jobs; the two together took 89 min 53 s beside the place and route and the other sign-off runs, and the first was stopped once every copy had passed in one of them. The four copies of the express class (`headroom_unused`, `express_bit29`, `deficit_lost`, `class_ignored`) and the two of the sweep aborts (`sweep_abort_silent`, `restore_skipped`) were run here as part of the whole target for the first time; before, each had been run alone.

`make mutation-all` at 68c87bf (four copies at a time, 5 min 33 s): all 25 live rows caught, M017 and M020 skipped as equivalent (`tests/mutation/results.tsv`). The four egress rows of the express class (M023, M024, M025, M027) were caught by `build/egress/fault_check.ok`, the two cell manager rows (M026, M028) by its unit testbench.

`make -j3 model` at 68c87bf (6 min 19 s): the admission loop 10,805,118 states in 81 s, and the six ownership cuts one context 1,106,582 states in 68 s, two contexts 1,061,958 in 83 s, clock loss 1,236,928 in 66 s, egress 911,478 in 67 s, express 451,964 in 32 s and two queues 910,012 in 130 s, each with no error and every cover reached, with a load average of 5 to 9 as each started. The seven broken copies each failed on their expected check. The first attempt failed at once, because the fresh machine had no rumur (`rumur: command not found`); it was run again after `apt-get install rumur`, which `.ci/run` does not do, because the target is outside CI. `make curves` at 68c87bf passed ("curves: PASS") and wrote the committed figures unchanged (`git status` clean), after its first attempt failed on the missing Python package matplotlib, installed from PyPI for the run.

## Units alone on grade 7

Each unit was placed and routed alone on grade 7 on seeds 1 to 4 from a clean checkout of 68c87bf, six runs at a time (the commands of the make targets: `make rx-ooc RX_OOC_SEED=n`, `make core-ooc CORE_SEEDS=n`, `flow/ooc_cellmgr.sh 7 n`, `flow/ooc_egress.sh 7 n`, `SEED=n flow/ooc_admission.sh` with a build folder per seed, `flow/ooc_buffer.sh 7 n`). The aims are those of the unit flows, about a third above each clock. "Before" is release 1.2 or the commit named.

| Unit | Aim, MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Before | State |
|---|---|---|---|---|---|---|---|
| receivers, rx_clk | 166 | 171.38 | 173.43 | 174.83 | 181.36 | 162.89, 166.75, 168.92, 157.98 | met |
| receivers, core_clk | 133 | 140.11 | 142.37 | 138.27 | 141.58 | 141.10 to 144.26 | met |
| core pipeline | 133 | 110.47 | 115.39 | 115.61 | 107.67 | 113.90, 104.95, 118.30, 117.32 (690c70d, the core RTL of release 1.2) | not met |
| cell manager | 133 | 138.20 | 142.37 | 144.05 | 146.97 | 151.79, 149.23, 144.84, 138.50 (361354a) | met |
| egress, core_clk | 133 | 134.68 | 140.27 | **129.65** | **131.01** | 128.11 (seed 1, release 1.2) | met on seeds 1 and 2 |
| egress, tx_clk | 166 | 159.18 | 161.45 | 157.93 | 151.63 | 158.58 (seed 1, release 1.2) | not met |
| admission, adm_clk | 100 | **98.81** | 105.30 | 102.61 | 107.45 | 98.42 (seed 1, 793b180) | met on seeds 2 to 4 |
| shared buffer | 133 | 161.55 | 160.36 | 159.92 | 158.76 | 148.9 to 153.8 | met |

Every figure of the receivers, the core pipeline, the cell manager and admission equals that of its own record (`runs/rx-ooc-g7.md`, `runs/core-ooc-g7.md`, `runs/cellmgr-g7-path.md`, `runs/ooc-admission.md`), as the unchanged units' RTL leads one to expect. The egress figures are not those of `runs/egress-express-take.md` (138.75 and 138.29 MHz of core_clk on seeds 1 and 2 at 8823f56), whose branch did not hold the transmitter change 7149122 that the release merges with it. We did not find out which part of the merged netlist moved the figures.

Worst path of each unit that misses, from the nextpnr logs of these runs:

* Core pipeline, 1.50 to 2.59 ns of logic and 6.07 to 7.77 ns of routing on every seed: the write engine's grant arbiter into port 7's engine (seed 1), port 0's `take_word` into the classifier's stage E (seed 2), and an entry FIFO pointer of port 6 or port 5 through the read grant arbiter's carry chain into its enable (seeds 3 and 4). The four steps of `runs/core-ooc-g7.md` each removed the path they aimed at, and the figure moved by placement, between 104.95 and 120.25 MHz. No single path limits the unit. It is 9,994 LUT4, 6,166 FF and 23 EBR, and its parts sit 20 to 35 columns apart.
* Egress tx_clk on seeds 1 to 3: the clock-to-output of an egress FIFO block RAM without its output register (4.85 to 5.05 ns) and 1.15 to 1.48 ns of route into `hold_q`. On seed 4, the flush synchronizer through 1.50 ns of logic and 5.09 ns of routing into the enable of the head register. A copy with the FIFO RAMs instantiated and their output registers on met 166 MHz on all four seeds (166.53 to 182.98 MHz) out of context, and was not adopted (`runs/egress-tx-g7.md`, section What limits the aim).
* Egress core_clk on seeds 3 and 4: `cmd_pop` into the enable of `link_trained` (1.50 ns of logic, 6.21 ns of routing), and the link's flush flop into the packer state (1.93 ns, 5.70 ns).
* Admission on seed 1: `admit` into `w_avg_step`, 2.87 ns of logic and 7.25 ns of routing, the average recurrence of `runs/ooc-admission.md`.

The full chip meets every clock on all eight runs of the release, tx_clk by 17 % or more and adm_clk by 24 % or more on grade 7.

## CI

CI of 0a3e60a, the commit of this record, from a fresh clone with an empty HOME, only the system directories on PATH and `CHECK_JOBS=12`, on a quiet machine after the runs above: 163 passed, 0 failed, no known failure, 9 min 14 s. Its checks are those of 04265c6 apart from the document check, which since 23b6885 also builds the test and model documents. The slowest targets were the top-level testbench build (295 s), the planted faults (249 s), synthesis (227 s) and the netlist elaboration (201 s).
