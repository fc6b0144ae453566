# Release 1.2

Release 1.2 is commit f7f3dfa. It adds the receive delay training, the grade 7 fixes of `runs/g7-margin.md`, the registered statistics handshakes and tap engine decisions of `runs/full-run21.md`, the DRR passes and paused laps of the mixed link fill with their pipelined lap logic (`runs/egress-mixed-fill.md`, `runs/full-run22.md`), and the test gaps that release 1.1 left open. Its RTL differs from that of commit 9f9c87f by one line of a simulation assertion in the tap engine, rewritten for Icarus, and both give the same netlist. The place and route, the second build and the sign-off below were made from clean detached checkouts of 9f9c87f with empty build folders, and `make release-all` and a second `make release` were made again from clean checkouts of f7f3dfa with empty build folders (48 min 25 s and 47 min 16 s side by side, beside CI). Both records match those of 9f9c87f line for line apart from the commit: the same netlist, the same figure on every clock of all eight runs and the same bitstream sha256 on every run that met. The committed seed is seed 1 (`PNR_SEED` in `mk/top.mk`).

## Place and route

`make release-all` in a clean checkout of 9f9c87f (all eight runs side by side, 42 min 25 s beside the sign-off runs) wrote this record (`build/release/record.md`):

    commit 9f9c87fdc9382936b40b5276361c37e3e56855dd
    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    netlist sha256 0bd141634e609ffac4fa5301f29637fcdd9ad467db231cf4d3d9b8382bdde6fc

| Clock | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 117.69 | 118.11 | 118.25 | 117.55 | 101.49 | 101.78 | 100.87 | 103.10 |
| core_clk | 100 | 119.15 | 122.35 | 123.18 | 123.46 | 105.29 | 105.37 | **97.58** | 102.34 |
| rx_a_clk | 125 | 185.46 | 180.83 | 180.25 | 180.25 | 147.38 | 156.64 | 156.49 | 148.21 |
| rx_b_clk | 125 | 168.52 | 179.57 | 176.96 | 174.03 | 150.65 | 143.18 | 148.46 | 149.21 |
| tx_clk | 125 | 159.82 | 155.69 | 147.38 | 158.20 | 151.13 | 135.14 | 138.97 | 138.43 |
| hold | | met | met | met | met | met | met | met | met |
| crossings | | 3932 paths, 0 over | 3932 paths, 0 over | 3932 paths, 0 over | 3932 paths, 0 over | 3932 paths, 0 over | 3932 paths, 0 over | 3932 paths, 0 over | 3932 paths, 0 over |

Utilization (g8_s1): LUT4 41223 of 83640, FF 32327 of 83640, EBR 185 of 208, DSP 1 of 156, I/O 49 of 365

Every clock and hold is met on the committed seed of both grades. Grade 8 meets every clock on all four seeds. Grade 7 meets every clock on seeds 1, 2 and 4; seed 3 misses core_clk at 97.58 MHz, on the cell manager's list write path, so the flow packs no bitstream for it. On the committed seed the least margin is grade 7 core_clk at 5.3 % (105.29 MHz), and every other clock of grade 7 seed 1 keeps 17 % or more. The figures equal those of full run 22 on the same commit, whose record gives the worst paths (`runs/full-run22.md`).

| Item | sha256 |
|---|---|
| netlist `build/top/flow/synth/marettimo.json` | `0bd141634e609ffac4fa5301f29637fcdd9ad467db231cf4d3d9b8382bdde6fc` |
| g8_s1 bitstream | `238d9d5dd5cdd936c946dd49aff59c26f981cf8e1b34bddfdd4f57ac3e32e14b` |
| g8_s2 bitstream | `bd010111ed02af9d777cc2435ee1c235cdc85473b91ebf4b035e65ea513cf8ac` |
| g8_s3 bitstream | `2e365cd13e2f51def0c4328f5f6058cc0fcd7c7047d95c88e9f7843a9aa84c6e` |
| g8_s4 bitstream | `96d90ebbbbc1e35aa57f0c8da526adb3f5bcad14766b2115585ab31644c3d776` |
| g7_s1 bitstream | `607c430c70a86204f5e7cfb24973a05d932d1e13cb142db9bf615b15b7d3e3fe` |
| g7_s2 bitstream | `95a4215857412c1484b40c06795b60b4ce00b0c7bf450fe041f34ccb2ab38e06` |
| g7_s3 bitstream | none, timing missed |
| g7_s4 bitstream | `3bca257f109401ed99ebec1c7a31b1d9bd82a2ce07ff57e463377ff6b502a242` |

A second build, `make release` in another clean checkout of 9f9c87f with an empty build folder (both seed 1 runs, 41 min 16 s beside the first), gave the same netlist sha256 and the same two seed 1 bitstreams (g8_s1 `238d9d5d...`, g7_s1 `607c430c...`) with the same figure on every clock ("released runs: g8_s1, g7_s1; all met").

The placement of grade 7 seed 1 is `full-run22.png`.

## Release candidate without the passes

Commit 479328c, the same RTL without the mixed link fill, was built first as the release candidate: `make release-all` from a clean checkout (40 min 25 s) met every clock and hold on all four seeds of both grades, with grade 7 core_clk at 105.33, 109.21, 106.51 and 106.62 MHz (netlist `b2657fa3...`, g8_s1 `3b91a0fb...`, g7_s1 `fa485147...`), the figures of full run 21, and a second `make release` in another clean checkout gave the same netlist and seed 1 bitstreams. The passes then met the bar in full run 22, so 9f9c87f replaced it and the mixed link-fill cases pass in the release. The sign-off set below also passed on 479328c (50 min 37 s; coverage 98.4 %, 2,126 of 2,160 points).

## Sign-off on the release RTL

From a clean checkout of 9f9c87f, `make -k -j4 tb-rates tb-top-long coverage-top netlist-smoke four-state-top` passed in 50 min 18 s beside the place and route.

| Run | Result |
|---|---|
| `rate_fragments` seeds 31 and 34 | pass; write slots at most 54.4 %; first byte 1.034 and 1.026 us worst with the link idle (1.010 and 0.995 us without the passes) |
| `rate_drain_1518` | pass; 7.93 Gb/s of frames in the drain, 63.0 % of read slots |
| `rate_drain_65` | pass; 6.84 Gb/s in the drain, 67.4 % of read slots |
| `rate_drain_default_quantum` | pass; 7.93 Gb/s in the drain with the quanta never written |
| `rate_drain_mixed_default_quantum` | pass; 7.86 Gb/s in the drain, 65 and 1,518-byte frames on 64 queues per link with the quanta never written (7.60 Gb/s without the passes) |
| `rate_pause_reset` | pass; first byte 0.866 us with the link idle |
| `dr8_rates` | pass; 6.57 Gb/s in the 10 us after the pause, 6.75 Gb/s in the 1 Gb/s burst |
| the 13 long scenarios, `eye_scan_bringup` and `maxlen_full_rate` among them | all pass |
| line coverage | 98.5 %, 2,185 of 2,219 line points (`rtl/egress/egress_link.sv` 436 of 447, `rtl/common/stream_slice.sv` 12 of 12, `rtl/rx/rx_tap_engine.sv` 87 of 89) |
| netlist smoke test | `short_interleave` passes on the synthesized netlist (build 1,175 s, run 195 s) |
| four-state run | no unknown sample on the status pins or any watched control output after reset |

`make io-budget` on the two seed 1 runs of the release: every margin positive, receive margins at the preset 300 and 200 ps (MAC A, MAC B, grade 8) and 268 and 168 ps (grade 7), trained 407, 425, 375 and 393 ps, switch links 359 and 335 ps (209 and 185 ps for `sw1_data[7]`). SPI read 3,136 and 1,990 ps. The tables of the interface document were replaced with those of these runs, and `make io-budget-bad` failed on all three bad inputs with their own messages (`runs/io-budget.md`).

`make tb-regs-bad` in a clean checkout of 9f9c87f: all 25 broken copies failed with the message of their own check. The run was started with three jobs and restarted with seven after 9 copies had passed, so it took about two hours beside the place and route. The copy `stats_in_reset` was rewritten for the write engine's statistics slice (commit 0d9d4d7), and each of the others applied to the release text unchanged.

`make mutation-all` at 0d9d4d7 (9 minutes, two copies at a time): all 19 live rows caught, M017 and M020 skipped as equivalent (`tests/mutation/results.tsv`). CI of the release runs every live row again (below). The tap engine assertions were each seen to fire on a broken copy of the engine in `tb_rx_training`.

`make model` and `make curves` at 0d9d4d7 (14 min 20 s together): the admission loop 10,805,118 states in 121 s, the ownership cuts one_context 1,915,540 states in 143 s, two_contexts 2,123,526 in 162 s, egress 1,895,592 in 140 s and clock_loss 3,490,333 in 209 s, each with no error and each broken copy failing; the curves passed and wrote the committed figures unchanged. The models were not run on the passes, whose paused laps add head requests while a link is paused; the ownership model does not tell those from other head requests.

## Units alone on grade 7

| Unit | Target | Figure | Before |
|---|---|---|---|
| core pipeline (`make core-ooc`, 0d9d4d7, core RTL of the release) | 133 MHz | 113.90 and 104.95 MHz (seeds 1 and 2), not met | 114.34 and 107.76 MHz at 1a6e6cf |
| cell manager (`make ooc-cellmgr`, 0d9d4d7) | 133 MHz | 151.79 MHz, met | 151.79 MHz at 1a6e6cf |
| egress (`make ooc-egress`, 9f9c87f) | 133 and 166 MHz | core_clk 128.11 MHz and tx_clk 158.58 MHz, neither met | 142.11 and 152.25 MHz at 0d9d4d7 without the passes |
| receivers (`make rx-ooc`, seeds 1 to 4, 0d9d4d7) | 166 and 133 MHz | rx_clk 162.89, 166.75, 168.92 and 157.98 MHz (seeds 1 and 4 miss), core_clk 141.10 to 144.26 MHz | rx_clk 170.4, 167.3, 170.5 and 164.0 MHz at 1c278c2 |

The core pipeline's worst path on seed 2 runs from a port engine's state through the write state RAM's read address into its bypass compare, logic the release did not change; the write engine's statistics slice moved the placement. The receivers' worst path on seed 4 is a port's HEC decoder output into its hit counters, also unchanged. The full chip meets both clocks with room on every seed.

## CI

CI of f7f3dfa from a fresh clone with an empty HOME, only the system directories on PATH and `CHECK_JOBS=5` ran beside the release place and route and the broken copies, on a machine with a load of about 20 on 15 cores. It took 31 min 25 s and ended with `107 passed, 0 failed` and no known failure; the slowest targets were the planted faults (768 s) and the top-level testbench build (760 s). The CI of a146ae0 before it failed `build/rx/four_state.ok`, because Icarus rejected a double index in the new tap engine assertion, which f7f3dfa rewrote. On a quiet machine CI has taken 13 to 18 minutes. A bare PATH also showed that `.ci/run` could install docutils only with pip, which the Debian system Python refuses; it now installs `python3-docutils` as well.
