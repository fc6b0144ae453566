# Release 1.4

Release 1.4 is commit 2a0072f. It fixes the faults of design review rows DR-44 to DR-46 (a sweep lap that starves a port in a burst of minimum fragments, port engines too slow for small fragments of several GEM ports, an ECC_INJECT flip kept through a reset) with the faults found in their fixes, DR-47 to DR-51. The write state of the next entry is read ahead, stores go through a register, each receive device has its own write-state RAM, a sweep visit is forced only after 1,024 cycles without one, a port that loses its turn to an operation of its own port is granted out of turn without moving the round robin's pointer, and a reset drops a pending flip. VERSION reads 0x00010400. The RTL, constraints and flow of 2a0072f synthesize to the netlist of commit ace733d, whose `make release-all` is full run 27, and its tests and build files are those of commit da93493, on which the sign-off runs were made. The commits between change documents and run records, except 2a0072f, which adds a Verilator lint waiver as comments at the ends of two lines of the shared buffer and drives the buffer's new `core_rst_n` port in its Icarus testbench; CI of af55808 failed on both (section CI). Synthesis of 2a0072f gave the netlist sha256 `f84248cf...` again. The committed seed is seed 1 (`PNR_SEED` in `mk/top.mk`). The place and route, the sign-off set and the broken copies were run in clean detached checkouts with empty build folders; the planted faults, the models, the curves and the units alone were run in the working tree at the commit named, which held no change to the files they use. All ran on one machine of 15 cores beside the other runs named.

## Place and route

`make release-all` in a clean checkout of ace733d (24 min 10 s, beside top-level testbench runs and the buffer alone) wrote this record (`build/release/record.md`):

    commit ace733dff300ad27f9b6105944a65694b824c5d4
    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    netlist sha256 f84248cf1f8299d5c503708c8e3b9cd3572d85d2686f89b6f09a13989a774286

| Clock | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 114.63 | 114.43 | 111.54 | 125.50 | 106.71 | 100.16 | 101.19 | 100.35 |
| core_clk | 100 | 111.42 | 123.59 | 111.32 | 121.52 | 102.21 | **98.63** | 100.79 | 102.30 |
| rx_a_clk | 125 | 179.08 | 180.96 | 199.84 | 191.06 | 166.81 | 169.15 | 164.99 | 166.14 |
| rx_b_clk | 125 | 170.50 | 169.61 | 185.67 | 154.01 | 140.23 | 141.10 | 144.63 | 150.72 |
| tx_clk | 125 | 169.69 | 158.38 | 166.53 | 181.03 | 150.51 | 144.47 | 153.89 | 156.45 |
| hold | | met | met | met | met | met | met | met | met |
| crossings | | 3955 paths, 0 over | 3955 paths, 0 over | 3955 paths, 0 over | 3955 paths, 0 over | 3955 paths, 0 over | 3955 paths, 0 over | 3955 paths, 0 over | 3955 paths, 0 over |

    Utilization (g8_s1): LUT4 44055 of 83640, FF 35334 of 83640, EBR 189 of 208, DSP 1 of 156, I/O 49 of 365

    g8_s1 bitstream sha256 dd72d2fbc1f579193a1a55aeac269f5a4a1cf736c9cedd4f01665cc58764df67
    g8_s2 bitstream sha256 59d2add913f9c06cb68cb3f5b5557f984a2d49d8b8faee9a1c553d5e84fb9f0d
    g8_s3 bitstream sha256 f69efa644ef91c95966230d8b659c4cc56ce1ba19b4d0e575893bfb338a13d34
    g8_s4 bitstream sha256 146c594d9d6ff44cbb6530f32c34090111276fa07775329402de9d1bd0477a93
    g7_s1 bitstream sha256 33805f1fb4e3452fb7f1695945196f848f7de41f62f8b509c699bf9309a65c44
    g7_s2 bitstream sha256 none
    g7_s3 bitstream sha256 adcd95c6b383fb1e22585ccc776acaba90ce26f9b60bca515a98f9416ffc0f01
    g7_s4 bitstream sha256 dde79c087f699343203c90cf4bc9e2b561cc4dfc8aac7fccaa8e8b7b8723ebb6

    released runs: g8_s1, g7_s1; all met

Every clock and hold is met on the committed seed of both grades, on all four grade 8 seeds and on grade 7 seeds 3 and 4, and the crossing check passes on every run (3,955 paths, none over). Grade 7 seed 2 misses core_clk at 98.63 MHz, so it has no bitstream. On the committed seed the least margin is grade 7 core_clk at 2.2 % (102.21 MHz, 6.8 % in release 1.3) and grade 8 core_clk at 11.4 % (111.42 MHz, 6.5 %). The worst paths are in `runs/full-run27.md`, and the placement of grade 7 seed 1 is `full-run27.png`, the same file as `build/top/flow/g7_s1/placement.png` of this run.

A second build, `make release` in a clean checkout of e932114 with an empty build folder (both seed 1 runs, 26 min 4 s beside the sign-off runs and the broken copies), gave the same netlist sha256 (`f84248cf...`) and the same two seed 1 bitstreams (g8_s1 `dd72d2fb...`, g7_s1 `33805f1f...`) with the same figure on every clock ("released runs: g8_s1, g7_s1; all met").

`make release` in a clean checkout of the release commit 2a0072f (both seed 1 runs, 25 min 15 s beside its CI) gave the same netlist sha256 and the same two seed 1 bitstreams, with the same figure on every clock ("released runs: g8_s1, g7_s1; all met").

| Item | sha256 |
|---|---|
| netlist `build/top/flow/synth/marettimo.json` | `f84248cf1f8299d5c503708c8e3b9cd3572d85d2686f89b6f09a13989a774286` |
| g8_s1 bitstream | `dd72d2fbc1f579193a1a55aeac269f5a4a1cf736c9cedd4f01665cc58764df67` |
| g7_s1 bitstream | `33805f1fb4e3452fb7f1695945196f848f7de41f62f8b509c699bf9309a65c44` |

## Sign-off on the release RTL

From a clean checkout of da93493, `make -k -j4 tb-rates tb-top-long coverage-top netlist-smoke four-state-top` passed in 34 min 30 s beside the release place and route and the broken copies.

| Run | Result |
|---|---|
| `rate_fragments` seeds 31 and 34 | pass; first byte 1.034 and 1.026 us worst with the link idle, counted from the moment the link is free, as in release 1.3 |
| `rate_drain_1518` | pass; 7.93 Gb/s of frames in the drain, 63.0 % of read slots |
| `rate_drain_65` | pass; 6.84 Gb/s in the drain, 67.4 % of read slots |
| `rate_drain_default_quantum` | pass; 7.93 Gb/s in the drain with the quanta never written |
| `rate_drain_mixed_default_quantum` | pass; 7.86 Gb/s in the drain |
| `rate_drain_express` | pass; 7.93 Gb/s in the drain with express and normal traffic mixed, 63.0 % of read slots |
| `rate_pause_reset` | pass; first byte 0.866 us with the link idle |
| `dr8_rates` | pass; 6.57 Gb/s in the 10 us after the pause, 6.75 Gb/s in the 1 Gb/s burst |
| the 17 long scenarios | all pass; `express_latency_1518` worst 14.690 us against 20 us over 23 express frames (1,007.642 us in `express_latency_1518_before`), `express_latency_9216` worst 44.546 us against the 47.2 us bound over 25 frames (192.730 us before) |
| line coverage | 98.5 %, 2,339 of 2,375 line points over 64 scenarios, all passed |
| netlist smoke test | `short_interleave` passes on the synthesized netlist (testbench build 724 s, run 124 s) |
| four-state run | no unknown sample on the status pins or any watched control output after reset |

Every rate and express figure equals that of release 1.3.

### Coverage

`make coverage-top` ran 64 scenarios: the 44 of `tests/cases/top/ci.txt` less the listed known failure `latency_min_frag` seed 87, the 16 register scenarios, the 3 coverage scenarios, and `rx_overload` and `rx_recovery_sweep` of the long set. All passed. The total is 2,339 of 2,375 line points, 98.5 % (98.4 %, 2,302 of 2,340, in release 1.3), and every file is at 93.8 % or more. The core files count 208 of 209 (classifier), 214 of 217 (port engine), 43 of 43 (write engine) and 15 of 15 (round robin); the classifier and the port engine leave as many points unreached as in release 1.3, which we did not compare line by line. The other files are as in release 1.3 (`runs/release-1.3.md`, section Coverage).

## I/O budgets

`make io-budget` on the seed 1 runs of full run 27: every margin positive, and the check passes once the interface document holds the tables of those runs (commit 1c4140a; `runs/io-budget.md`, section Release 1.4). The LVDS margins are those of release 1.3: receive at the preset 300 and 200 ps (MAC A, MAC B, grade 8) and 268 and 168 ps (grade 7), trained 407, 425, 375 and 393 ps, switch links 359 and 335 ps (209 and 185 ps for `sw1_data[7]`). SPI read 3,309 and 2,401 ps, SPI write 9,253 and 9,255 ps, status, `irq_n` and MISO outputs 2,284 and 1,458 ps, pause inputs 8,606 and 8,331 ps. `make io-budget-bad` on the same runs failed on all three bad inputs with their own messages.

## Broken copies, planted faults and models

`make tb-regs-bad` at da93493: all 31 broken copies failed with the message of their own check (the make rule fails a copy whose scenario passes or whose log lacks the copy's message), three copies at a time in one clean checkout, 108 min 29 s beside the other sign-off runs. A second clean checkout of the same commit ran the last 14 copies of the list with three more jobs, and each of them failed there too with its own message. The 14 rows of the copies in the classifier, the port engine and the write engine apply to the release RTL unchanged.

`make mutation-all` at da93493 (three copies at a time, about 13 minutes beside the sign-off runs): all 29 live rows caught, M017, M020 and M032 skipped as equivalent (`tests/mutation/results.tsv`). The rows drawn from the lines changed for this release (seed 31) were first run alone: M029, M030, M031 and M033 were caught by the core lint and unit testbench, and M032, the reset value of the write-state RAM's `rd_answer`, survived and is marked equivalent, because the flop follows `rd_issue` in every cycle and the reset holds `rd_issue` low; M033 was drawn in its place.

`make -j3 model` at e5d0c85, whose models are those of the release (5 min 35 s beside the sign-off runs): the admission loop 10,805,118 states in 90 s, and the six ownership cuts one context 1,106,582 states in 75 s, two contexts 1,061,958 in 88 s, clock loss 1,236,928 in 68 s, egress 911,478 in 66 s, express 451,964 in 32 s and two queues 910,012 in 103 s, each with no error and the same state counts as release 1.3, and the broken copies each failed on their expected check. The models do not hold the write state's RAM, its read-ahead or the classifier's port selection, which the release changes. rumur was installed with `apt-get install rumur` for the run, as `.ci/run` does not install it. `make curves` at e5d0c85 passed ("curves: PASS") and wrote the committed figures unchanged (`git status` clean); matplotlib was installed from PyPI for the run.

## Units alone on grade 7

The release changes the RTL of the core pipeline (classifier and write engine) and of the shared buffer only (`git diff 68c87bf ace733d -- rtl` also touches the VERSION parameter of the register bus and the buffer's reset connection in the top level). Those two units were placed and routed alone on grade 7 on seeds 1 to 4 from the release RTL (`make core-ooc CORE_SEEDS="1 2 3 4"` at 1c4140a and `flow/ooc_buffer.sh 7 n` at 1eb1e65). The receivers, the cell manager, egress and admission keep the RTL of release 1.3, and their figures are those of `runs/release-1.3.md`.

| Unit | Aim, MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.3 | State |
|---|---|---|---|---|---|---|---|
| core pipeline | 133 | 123.03 | 116.00 | 118.71 | 120.95 | 110.47, 115.39, 115.61, 107.67 | not met |
| shared buffer | 133 | 160.75 | 160.41 | 161.79 | 161.60 | 161.55, 160.36, 159.92, 158.76 | met |

The core pipeline was also placed at 6ca1ebf, before the stage A change of `popped_last`: 118.64, 114.68, 116.25 and 119.25 MHz.

## CI

CI of af55808, the first record of this release on e932114, from a fresh clone with an empty HOME, only the system directories on PATH and `CHECK_JOBS=12`, beside the broken copies: 167 passed, 2 failed, one known failure. The top-level lint failed on Verilator's SYNCASYNCNET warning for the synchronous clear of the pending ECC flip by `core_rst_n`, and `build/buf/icarus.ok` failed because the buffer's Icarus testbench did not drive the new `core_rst_n` port. Neither had been run on the fix before. Commit 2a0072f waives the warning with comments at the ends of two lines and adds the port, and its synthesized netlist has the same sha256.

CI of 2a0072f, the release commit, the same way beside `make release`: 169 passed, 0 failed, one known failure (`build/tbtop/latency_min_frag-87.ok`, as listed), 11 min 0 s. The slowest targets were the top-level testbench build (389 s), the planted faults (336 s), synthesis (266 s) and the netlist elaboration (228 s).

