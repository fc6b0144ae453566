# Release 1.0

Release 1.0 is commit 158b699. Its RTL, constraints, flow scripts and full-chip make rules are those of commit 0de4862, on which run 16 was made (`git diff 0de4862 158b699 -- rtl constraints flow sim mk/top.mk mk/release.mk` is empty), and the commits between change only documents, run records, `tests/known_failures.txt` and the CI rules of the egress link-fill checks. CI of 158b699 from a fresh clone with an empty HOME: 88 passed, 0 failed, one known failure (`many_1518_q1`), 7 min 13 s.

## Place and route

Run 16 (`runs/full-run16.md`): `make -j8 -k` of the four seeds of each grade from a clean worktree of commit 0de4862. Seed 1 is the committed seed (`PNR_SEED` in `mk/top.mk`), set before any of these runs.

| Clock | Target | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 | g7 s2 | g7 s3 | g7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 100 | 112.61 | 121.48 | 111.86 | 122.10 | 100.74 | **97.75** | 103.04 | **97.96** |
| tx_clk | 125 | 161.71 | 165.34 | 179.95 | 185.84 | 143.99 | 157.23 | 140.10 | 161.19 |
| adm_clk | 75 | 111.89 | 114.48 | 115.23 | 117.51 | 98.03 | 100.65 | 102.25 | 102.27 |
| rx_a_clk | 125 | 183.18 | 187.62 | 189.11 | 179.79 | 156.57 | 156.35 | 156.86 | 160.82 |
| rx_b_clk | 125 | 178.44 | 164.31 | 159.52 | 161.39 | 155.55 | 148.65 | 141.78 | 143.02 |
| hold | | met | met | met | met | met | met | met | met |
| crossings | | 3,732, none over | the same | the same | the same | the same | the same | the same | the same |

Both grades meet every clock and hold on the committed seed and at least one other: grade 8 on all four seeds, grade 7 on seeds 1 and 3. Utilization (grade 8 seed 1): 35,618 of 83,640 LUT4, 28,589 FF, 182 of 208 EBR, 1 DSP, 49 of 365 I/O.

| Item | sha256 |
|---|---|
| netlist `build/top/flow/synth/marettimo.json` | `e6807124990592b9f0ae2f8e06d854aeeda711b8a6a56d116918beaa2a9e09fa` |
| grade 8 seed 1 bitstream | `1a7c6aebbe391859f77317eb18c09f3d0dc26781f664f00e70daf42c5f91fd26` |
| grade 7 seed 1 bitstream | `eefe39102f0f339adc0140e21461b0c1987c8c937a5ca40c82737c96b77103c6` |

Four builds from clean worktrees gave the same netlist and the same bitstreams: run 16 at 0de4862, `make release` at 0de4862 (both seed 1 runs), `make release-all` at ec14f91 (all eight runs, same figures on every clock of every run), and `make release` at the release commit 158b699 (both seed 1 runs, "released runs: g8_s1, g7_s1; all met"). The six bitstreams of the runs that met timing:

| Run | Bitstream sha256 |
|---|---|
| g8 s2 | `afe63a18bdf94ebd9456bc4aadd055aa4959bc9c53050e3a6584b90ca613e37f` |
| g8 s3 | `62019fb357bae1b7dcb1cfe0755fd6fb7e05e6ad3cd57bade2ba43781fa825dd` |
| g8 s4 | `9cdac82dea0f7d65ac2460d2ff1b1a3bd957094adc5fad19bf4fe0f6e11afc13` |
| g7 s3 | `cdecf15c38cc457835a09ed03452c03d795f6d226df429c31d99503ea23ff18f` |

The two seed 1 bitstreams are in the table above. Grade 7 seeds 2 and 4 missed timing, so the flow packs no bitstream for them. Tools: Yosys 0.69+post, nextpnr-ecp5 0.11.1.

The placement of grade 7 seed 1 is `full-run16.png`.

## Simulation on the release RTL

Every run below was made from a clean worktree of commit 0de4862 with `make -j4 -k tb-rates tb-top-long coverage-top netlist-smoke four-state-top`, which passed.

| Run | Result |
|---|---|
| `rate_fragments` seeds 31 and 34 | pass; write slots at most 54.3 % in the 1 Gb/s bursts; first byte 0.987 us worst with the link idle |
| `rate_drain_1518` | pass; 7.93 Gb/s of frames in the drain, 63.6 % of read slots |
| `rate_drain_65` | pass; 6.84 Gb/s of frames in the drain with every quantum at 1,536 bytes, 67.4 % of read slots, 5.56 Gb/s out in the 6 Gb/s phase; every frame delivered intact and in order |
| `dr8_rates` | pass; 6.29 Gb/s in the 10 us after the pause, 6.75 Gb/s in the 1 Gb/s burst |
| the 11 long scenarios | all pass |
| line coverage | 98.5 %, 1,756 of 1,783 line points |
| netlist smoke test | `short_interleave` passes on the synthesized netlist, 232 frames delivered and 40 predicted drops, as on the RTL |
| four-state run | no unknown sample on the status pins or any watched control output after reset |

The egress link-fill testbench (`make egress-rates`) passes 38 of 39 cases on this commit; `many_1518_q1` misses at 61.1 % (design review table, DR-26). The I/O timing budgets of `doc/interface.rst` were made from the two seed 1 runs above (`make io-budget`).

## Not run

`make -k -j10 tb-regs-bad` at the release commit 158b699 (RTL of 0de4862) caught 16 of the 17 broken copies with the message of their own check. `prefetch_init_sweep` (the cell manager refills during its initialization sweep) fails the scenario too, but first through the port engine's head-mark assertion ("head ffe taken for the mark" at 151.1 us), added with the core clock work, before the cell manager's port check reports it, so the target fails on the message. `make model` was last run at commit e6cd433, whose cell manager protocol is that of the release. The core and cell manager alone were not run out of context on this commit.
