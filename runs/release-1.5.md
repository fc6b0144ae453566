# Release 1.5

Release 1.5 is commit d276db1, the RTL, constraints, flow and tests on which every run below was made; the commits after it add the records, the figures of the specification, interface and test documents, the I/O budget tables and the planted-fault table and results. It keeps a frame that finds its switch link idle from being passed by a frame that ends after it, the faults of design review rows DR-51 and DR-52, with the faults that the review of the fixes found, DR-53 to DR-58. Frames are enqueued in the order their last fragments reached the core: each header record carries a core-time stamp to 2 ns, the classifier works out each fragment's end, and an enqueue waits until its end is 32 cycles old and no other port holds an end fragment that came before it. A queue that joins an idle link takes its head at its first visit whatever its deficit, ahead of the queues and express frames that join after it, and one more queue that joins within 8 cycles is marked as well. VERSION reads 0x00010500. The place and route, the sign-off set and the broken copies ran in clean detached checkouts with empty build folders, the planted faults, the models, the curves and the units alone in the working tree at commits whose RTL and tests are those of d276db1. All ran on one machine of 15 cores beside each other.

## Place and route

`make release-all` in a clean checkout of d276db1 took 29 min 9 s (`runs/full-run30.md`):

    commit d276db156e3cfd16242f247e96affd974fdb0900
    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    netlist sha256 fb9baddde1d1c3522028678526f57fc9e3821436674a8f7b28bd2575e16a97ba

| Clock | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 110.07 | 109.29 | 114.81 | 102.18 | 98.67 | 97.74 | 90.25 | 93.04 |
| core_clk | 100 | 118.57 | 112.44 | 115.51 | 111.97 | **95.68** | **98.24** | **98.19** | **98.18** |
| rx_a_clk | 125 | 185.53 | 182.15 | 176.37 | 183.35 | 169.55 | 155.55 | 150.94 | 151.01 |
| rx_b_clk | 125 | 183.49 | 172.56 | 178.09 | 169.09 | 160.03 | 149.08 | 153.35 | 147.30 |
| tx_clk | 125 | 161.11 | 153.96 | 160.36 | 158.03 | 144.18 | 143.84 | 136.15 | 131.60 |
| hold | | met | met | met | met | met | met | met | met |
| crossings | | 3961 paths, 0 over | 3961 paths, 0 over | 3961 paths, 0 over | 3961 paths, 0 over | 3961 paths, 0 over | 3961 paths, 0 over | 3961 paths, 0 over | 3961 paths, 0 over |

    Utilization (g8_s1): LUT4 47705 of 83640, FF 35790 of 83640, EBR 189 of 208, DSP 1 of 156, I/O 49 of 365

    g8_s1 bitstream sha256 28c0fa025cd70b6ada064a6ae836eeaa87b056cb2728c8d73f204880bd484db9
    g8_s2 bitstream sha256 09ee89a9ef7aad4d12f75f59f52a6865d416bf71eaff2bf7f64467718d7e5a4f
    g8_s3 bitstream sha256 01524e716be98471c33a323d30306d62373c057c2e6db2624719ec02e898ab6a
    g8_s4 bitstream sha256 2868e7875b37a3d13985a9771ce4b4136137f43d7525af5071793b3e967af16a
    g7_s1 bitstream sha256 none
    g7_s2 bitstream sha256 none
    g7_s3 bitstream sha256 none
    g7_s4 bitstream sha256 none

    released runs: g8_s1, g7_s1; not met: g7_s1

Grade 8 meets every clock and hold on all four seeds. Grade 7 meets every clock but core_clk on all four seeds, and core_clk misses on all four by 1.8 to 4.3 %, so grade 7 is not met in this release and has no bitstream. Full runs 28 and 29 came before it, each on the way to this RTL (`runs/full-run28.md`, `runs/full-run29.md`). A second `make release` to show that the bitstreams reproduce was not run.

## Sign-off on the release RTL

From a clean checkout of d276db1, `make -k -j3 tb-rates tb-top-long coverage-top netlist-smoke four-state-top` passed in 53 min 56 s beside the place and route, the broken copies and other runs.

| Run | Result |
|---|---|
| `rate_fragments` seeds 31 and 34 | pass; first byte 1.042 and 1.010 us worst with the link idle |
| `rate_drain_1518` | pass; 7.93 Gb/s in the drain, 63.0 % of read slots |
| `rate_drain_65` | pass; 6.84 Gb/s in the drain, 67.4 % of read slots |
| `rate_drain_default_quantum` | pass; 7.93 Gb/s with the quanta never written |
| `rate_drain_mixed_default_quantum` | pass; 7.86 Gb/s |
| `rate_drain_express` | pass; 7.93 Gb/s with express and normal traffic mixed, 63.0 % of read slots |
| `rate_pause_reset` | pass; first byte 1.098 us with the link idle |
| `dr8_rates` | pass; 6.51 Gb/s after the pause, 6.75 Gb/s in the 1 Gb/s burst |
| the 17 long scenarios | all pass; `express_latency_1518` worst 14.690 us against 20 us (1,007.642 us before), `express_latency_9216` 44.546 us against 47.2 us (192.730 us before), `dr1_full_rate` 1.049 us with the link idle |
| line coverage | 98.4 %, 2,395 of 2,433 line points over 70 scenarios, all passed; the write engine 74 of 74, the receive device 35 of 35, the classifier 209 of 210, the port engine 214 of 217, `egress_link` 531 of 545, the cell manager 258 of 260 |
| netlist smoke test | `short_interleave` passes on the synthesized netlist (testbench build 876 s, run 142 s) |
| four-state run | no unknown sample on the status pins or any watched control output after reset |

Every rate and express figure equals that of release 1.4 but `dr8_rates` after the pause (6.51 against 6.57 Gb/s) and the first bytes, which now wait 32 cycles after the end of a frame whose last fragment needs no decision.

## First byte with the link idle

The 24 runs of `latency_interleave`, `latency_interleave_lap` and `latency_min_frag` on seeds 86 to 93 (the long set) ran on a build of d276db1, three at a time, and the CI seeds 81 to 83 and 87 ran in the coverage build. Over the 28 runs 4,271 frames met their link idle, none over 2 us, the worst at 1.859 us (`latency_min_frag` seed 86); the 4,197 that no later frame left ahead of left within 1.123 us. On release 1.4, 1 to 3 frames passed 2 us in 9 of 27 such runs, the worst at 2.563 us. The order scenarios (`tests/top/README.rst`): in `latency_end_cell`, `latency_long_head` and `latency_long_head_default_quantum` the port 4 frame left first at every offset from 10 to 150 ns, 0.920 to 1.001 us after its last fragment (2.845 to 3.225 us on release 1.4); in `latency_close_ends` and `latency_close_ends_bit_late` the frame that ended first left first in all 50 pairs 8 to 12 ns apart, 0.980 to 1.006 us.

## I/O budgets

`make io-budget` on the seed 1 runs of full run 30: every margin positive, with the tables now in the interface document (`runs/io-budget.md`, section Release 1.5). `make io-budget-bad` failed on all three bad inputs with their own messages.

## Broken copies, planted faults and models

`make tb-regs-bad` at d276db1: all 31 broken copies failed with the message of their own check (the make rule fails a copy whose scenario passes or whose log lacks the copy's message), three copies at a time in one clean checkout, 119 min 14 s beside the other runs. Every expression of `tests/cases/top/regs_bad_copies.txt` still changes its file on the release RTL, checked before the run.

`make mutation-all` (three copies at a time, 7 min 33 s beside the other runs): all 34 live rows caught, M017, M020, M032 and M037 skipped as equivalent (`tests/mutation/results.tsv`). Five rows were first drawn with seed 41 from the lines changed since e62fbfb, before the RTL was final, and run alone: M034 and M038 were caught; M035 and M036 were reported gone, because the 14-bit origin of the end time and the `keep_visit` term of the first visit had been deleted, so they left the table; M037, the reset of `visit_first`, survived and is marked equivalent, because the flop clears itself in the first cycle after a reset, before any load. M039 to M041 were drawn with seed 43 in their place, and M039 to M041 and M034, M038 were caught when run alone.

`make -j2 model` (7 min 25 s beside the other runs): the admission loop 10,805,118 states in 87 s, and the ownership cuts one context 1,106,582 states in 75 s, two contexts 1,061,958 in 91 s, clock loss 1,236,928 in 69 s, egress 911,478 in 70 s, express 451,964 in 34 s and two queues 910,012 in 96 s, with the state counts of release 1.4, and every broken copy failed on its expected check. The models hold neither the commit order nor the first mark. `make curves` passed and wrote the committed figures unchanged.

## Units alone on grade 7

| Unit | Aim, MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.4 or earlier | State |
|---|---|---|---|---|---|---|---|
| core pipeline | 133 | 116.54 | 110.85 | 111.23 | 107.64 | 123.03, 116.00, 118.71, 120.95 | not met |
| egress core_clk | 133 | 113.24 | 116.88 | | | 134.68, 140.27 (release 1.3) | not met |
| egress tx_clk | 166 | 154.77 | 160.26 | | | 151.63 to 161.45 (release 1.3) | not met |
| receivers rx_clk | 166 | 184.84 | 190.48 | 176.74 | 175.99 | 171.38 to 181.36 (release 1.3) | met |
| receivers core_clk | 133 | 140.29 | 135.08 | 139.28 | 138.22 | 138.27 to 142.37 (release 1.3) | met |
| cell manager | 133 | 145.31 | 139.18 | | | 138.20 to 146.97 (release 1.3) | met |

`make core-ooc CORE_SEEDS="1 2 3 4"`, `make rx-ooc RX_OOC_SEED=n` for seeds 1 to 4, `flow/ooc_egress.sh 7 n` and `flow/ooc_cellmgr.sh 7 n` for seeds 1 and 2. The egress core_clk paths end in the express list's join and turn logic, which the first mark's hold gates. The shared buffer and admission keep the RTL of release 1.4 and were not run.

## CI

CI of 64349ba, whose checks are those of the release (its later commits change documents and records only), from a fresh clone with an empty HOME, only the system directories on PATH and `CHECK_JOBS=10`, beside the broken copies: 182 passed, 0 failed, no known failure, 12 min 28 s. The slowest targets were the planted faults (428 s), the top-level testbench build (400 s), synthesis (287 s) and the netlist elaboration (232 s).
