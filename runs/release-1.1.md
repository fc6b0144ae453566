# Release 1.1

Release 1.1 is commit bc1eb68. Its RTL, constraints, flow scripts and make rules are those of commit 8b38406; the one commit between changes only the run record `runs/egress-slot.md`. Every run below was made from a clean detached checkout of bc1eb68 on one machine. The committed seed is seed 1 (`PNR_SEED` in `mk/top.mk`), set before the runs.

## Place and route

`make release-all` (all eight runs side by side, 20 min 15 s) wrote this record (`build/release/record.md`):

    commit bc1eb68f83df99563f62f871511b6b570b898dfa
    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    netlist sha256 bfca0008abc9cba550201c976e7d22c0902c788ffb58e917628a8aae6afb1ebf

| Clock | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 118.95 | 121.23 | 115.33 | 115.69 | 104.48 | 103.73 | 104.88 | 101.25 |
| core_clk | 100 | 122.97 | 125.36 | 114.23 | 118.36 | 101.16 | 106.37 | 105.97 | **99.91** |
| rx_a_clk | 125 | 187.20 | 188.43 | 181.62 | 179.28 | 162.07 | 164.37 | 166.89 | 157.11 |
| rx_b_clk | 125 | 151.65 | 158.91 | 179.18 | 178.60 | 128.82 | 152.77 | 157.04 | 141.98 |
| tx_clk | 125 | 171.26 | 171.79 | 181.09 | 158.00 | 140.21 | 139.78 | 151.15 | 136.44 |
| hold | | met | met | met | met | met | met | met | met |
| crossings | | 3758 paths, 0 over | 3758 paths, 0 over | 3758 paths, 0 over | 3758 paths, 0 over | 3758 paths, 0 over | 3758 paths, 0 over | 3758 paths, 0 over | 3758 paths, 0 over |

Utilization (g8_s1): LUT4 37507 of 83640, FF 29202 of 83640, EBR 184 of 208, DSP 1 of 156, I/O 49 of 365

Every clock and hold is met on the committed seed of both grades. Grade 8 meets every clock on all four seeds. Grade 7 meets every clock on seeds 1, 2 and 3; seed 4 misses core_clk at 99.91 MHz against 100 MHz (0.1 %), so the flow packs no bitstream for it. On the committed seed grade 7 core_clk has 1.2 % of margin. The critical paths of the eight runs were not read again for this record; those of the same RTL are in `runs/full-run18.md` and the commits after it.

| Item | sha256 |
|---|---|
| netlist `build/top/flow/synth/marettimo.json` | `bfca0008abc9cba550201c976e7d22c0902c788ffb58e917628a8aae6afb1ebf` |
| g8_s1 bitstream | `52a70deb9b868d3ac30fd69cc69372db1319a75b7db65bd2e8e81578fb7a5a26` |
| g8_s2 bitstream | `faa6406942028edda19e9b34d95944dc2dfea19344a1c5371f7be15bf129ff19` |
| g8_s3 bitstream | `e2af7f81764b6b4a31a77ea053007eabd0e880acc546c14cb521a1d04024b9df` |
| g8_s4 bitstream | `067e59b1298b2fd3cd6a3120f8b00dc602a5b961292c207f33ad888953500e15` |
| g7_s1 bitstream | `c60fa5004d3c14111d2c4a27a99999632b007634b7a01ac5cb81900bb8925567` |
| g7_s2 bitstream | `49be8a190caf6d1e73a8fa3c5f5d097a802d86297f1b49708c7dcf3ebcf8a19d` |
| g7_s3 bitstream | `d1e2b58d1f8e93720e70eb6accbb4e67589d1b4cb0c189ec19f43ba89cbf662f` |

A second build, `make release` in another clean checkout of bc1eb68 (both seed 1 runs, 19 min 36 s), gave the same netlist sha256 and the same two seed 1 bitstreams (g8_s1 `52a70deb...`, g7_s1 `c60fa500...`) with the same figures on every clock ("released runs: g8_s1, g7_s1; all met"). A `make release-all` of commit 8b38406 on another machine gave the same core_clk on all eight runs; its hashes were not kept.

The placement of grade 7 seed 1 is `release-1.1-g7s1.png`.

## Sign-off on the release RTL

From a clean checkout of bc1eb68, `make -j4 -k tb-rates tb-top-long coverage-top netlist-smoke four-state-top` passed in 17 min 43 s.

| Run | Result |
|---|---|
| `rate_fragments` seeds 31 and 34 | pass; write slots at most 54.4 %; first byte 1.010 and 0.995 us worst with the link idle |
| `rate_drain_1518` | pass; 7.93 Gb/s of frames in the drain, 63.0 % of read slots |
| `rate_drain_65` | pass; 6.84 Gb/s in the drain, 67.4 % of read slots, 5.56 Gb/s out in the 6 Gb/s phase |
| `rate_drain_default_quantum` | pass; 7.93 Gb/s in the drain with the quanta never written, 63.0 % of read slots |
| `dr8_rates` | pass; 6.46 Gb/s in the 10 us after the pause, 6.77 Gb/s in the 1 Gb/s burst |
| the 12 long scenarios, `maxlen_full_rate` among them | all pass |
| line coverage | 98.5 %, 1,939 of 1,969 line points |
| netlist smoke test | `short_interleave` passes on the synthesized netlist (build 447 s, run 103 s) |
| four-state run | no unknown sample on the status pins or any watched control output after reset |

No FIFO overflowed in the rate runs: the peak monitor (`tests/signoff/fifo_peaks.sv`) reports a push into a full FIFO as an error, and none was reported. The port engines' cell FIFOs reach their depth of 16 in `rate_drain_1518`; whether release 1.0 showed the same peak was not looked up.

`make io-budget` on the two seed 1 runs: every margin positive; the interface tables were replaced with those of this run (`runs/io-budget.md`).

`make -k -j8 tb-regs-bad` (16 min 26 s): 20 of the 21 broken copies fail with the message of their own check. The copy `stats_in_reset` no longer applies: its edit expression changes nothing in `rtl/stats/statistics.sv`, whose text moved with the oversize counter, and the target stops on it by design. Its expression was then rewritten to make the same fault in the new text (the core statistics stream taken while the statistics unit is in reset): `take_core` loses the reset term of `slot_free` and keeps only `!second_pending`. The expected message was not changed. `make build/tbregs/bad/stats_in_reset.ok` on the release RTL with the new copy list failed as it must, with "ERROR port check, statistics event: statistics event taken in reset" (3 min 50 s).

CI of bc1eb68 from a fresh clone with an empty HOME (`CHECK_JOBS=5`, beside the runs above): 95 passed, 0 failed, 7 min 59 s.

## Not run on this commit

`make model` (last run at the cell manager protocol of this RTL, `runs/cellmgr-free-order.md`), `make curves`, `make mutation-all`, `make core-ooc` and `make ooc-egress` (last run at ba766cb and 1716c23, `runs/maxlen-growth.md` and `runs/egress-slot.md`).

## Reruns on a new machine

On a replaced machine, `make release-all` in a clean checkout of bc1eb68 (27 min) gave the same netlist sha256 (`bfca0008...`), the same bitstream sha256 on every run that met (g8_s1 `52a70deb...`, g7_s1 `c60fa500...` among them) and the same figure on every clock of all eight runs, seed 4 of grade 7 missing core_clk at 99.91 MHz as before.

`make model` at commit a30dd76, whose models are those of this release, took 13 min 52 s: the admission loop 10,805,118 states in 105 s, the ownership cuts one_context 1,915,540 states in 124 s, two_contexts 2,123,526 in 150 s, egress 1,895,592 in 118 s and clock_loss 3,490,333 in 183 s, each with no error; the broken copies no_forwarding (both models), early_activation and free_ahead_of_pop fail as they must. `make curves` at the same commit passed and wrote the committed figures unchanged. The machine lacked rumur and matplotlib, which were installed from Debian's packages and PyPI before these runs.
