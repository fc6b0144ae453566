# Release 1.6

Release 1.6 has the RTL, constraints and flow of commit 05b8d26; the commits after it up to 026da0d, the release commit, add the unit and top-level tests of the change, the records, the I/O budget tables and the documents, and change no RTL, constraint or flow file. It mends the two faults of release 1.5 at the pins and on the die: a burst of 5-byte fragments that each add a cell held a frame that found its link idle for up to 11 us, because the free-list arbiter spent picks in cycles without a cell and the free list gave 50 M cells/s (design review rows DR-59 to DR-66), and grade 7 core_clk missed on every seed. VERSION reads 0x00010600. All runs below were made on one machine of 15 cores beside each other.

## Place and route

`make release-all` in a clean checkout of 05b8d26 took 38 min 8 s (`runs/full-run33.md`), beside the broken copies and the top-level CI set:

    commit 05b8d26908a4dc59005fd6d846d7444c6d160caf
    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    netlist sha256 35b755eb074b6ba330b8021458d4c613f9b749694bdb56b9df2a3d288394213f

| Clock | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 111.71 | 120.86 | 117.37 | 107.61 | 100.39 | 102.20 | 99.39 | 98.66 |
| core_clk | 100 | 119.05 | 114.72 | 113.47 | 113.62 | 101.47 | 104.91 | 100.25 | 104.46 |
| rx_a_clk | 125 | 186.22 | 188.47 | 182.32 | 193.09 | 156.05 | 162.73 | 159.13 | 164.66 |
| rx_b_clk | 125 | 174.61 | 175.65 | 176.18 | 177.43 | 147.71 | 158.93 | 149.57 | 155.38 |
| tx_clk | 125 | 166.53 | 173.94 | 172.21 | 167.81 | 157.83 | 136.67 | 144.53 | 139.33 |
| hold | | met | met | met | met | met | met | met | met |
| crossings | | 3963 paths, 0 over | 3963 paths, 0 over | 3963 paths, 0 over | 3963 paths, 0 over | 3963 paths, 0 over | 3963 paths, 0 over | 3963 paths, 0 over | 3963 paths, 0 over |

    Utilization (g8_s1): LUT4 47341 of 83640, FF 35897 of 83640, EBR 192 of 208, DSP 1 of 156, I/O 49 of 365
    g8_s1 bitstream sha256 4d54ef1899d36426095f522472fe36391255cf3e5931aad07260536ebae5f69c
    g7_s1 bitstream sha256 8f75c0906cfb940e868d2999ffd38a255d8b6239effbd293fe8af26e93f61537
    released runs: g8_s1, g7_s1; all met

Every clock and hold is met on all eight runs. Full runs 31 and 32 came before it, each on the way to this RTL (`runs/full-run31.md`, `runs/full-run32.md`). A second `make release` from a clean checkout of 13ab5ab, whose RTL, constraints and flow are those of 05b8d26, took 31 min 57 s and gave the same netlist (`35b755eb...`) and the same seed 1 bitstreams of both grades.

## Sign-off on the release RTL

From a clean checkout of 05b8d26, `make -k -j3 tb-rates tb-top-long coverage-top netlist-smoke four-state-top` passed in 66 min 17 s beside the broken copies, the planted faults, the units alone and CI.

| Run | Result |
|---|---|
| `rate_fragments` seeds 31 and 34 | pass; first byte 1.034 and 1.010 us worst with the link idle |
| `rate_drain_1518` | pass; 7.93 Gb/s in the drain, 63.0 % of read slots |
| `rate_drain_65` | pass; 6.84 Gb/s in the drain, 67.4 % of read slots |
| `rate_drain_default_quantum` | pass; 7.93 Gb/s with the quanta never written |
| `rate_drain_mixed_default_quantum` | pass; 7.86 Gb/s |
| `rate_drain_express` | pass; 7.93 Gb/s with express and normal traffic mixed, 63.0 % of read slots |
| `rate_pause_reset` | pass; first byte 1.098 us with the link idle |
| `dr8_rates` | pass; 6.46 Gb/s after the pause (6.51 in release 1.5), 6.75 Gb/s in the 1 Gb/s burst |
| the 17 long scenarios of 05b8d26 | all pass; `express_latency_1518` worst 14.690 us against 20 us (1,007.642 us before), `express_latency_9216` 44.546 us against 47.2 us (192.730 us before), `dr1_full_rate` 1.049 us with the link idle |
| line coverage | 98.5 %, 2,425 of 2,463 line points over 70 scenarios, all passed; the write engine 75 of 75, the cell manager 276 of 278, the classifier 215 of 216, the port engine 214 of 217, `egress_link` 536 of 550 |
| netlist smoke test | `short_interleave` passes on the synthesized netlist (testbench build 1,109 s, run 150 s) |
| four-state run | no unknown sample on the status pins or any watched control output after reset |

The long set of 026da0d adds `latency_cell_burst` seed 96 and `latency_cell_burst_256` seed 130, which ran on the merged tests (below) but not in this set; coverage did not count them either.

## First byte with the link idle

The new scenarios ran on the RTL of 05b8d26 merged with the tests: `latency_cell_burst` seeds 120 and 124 (CI) and 96 (long set) and `latency_cell_burst_256` seed 130 (long set) pass, the frames that end in the burst leaving 1.035 to 1.099 us after their last fragment, with header FIFO peaks of one record; on the RTL of release 1.5 the same runs gave 8.459 to 20.451 us. The 24 runs of `latency_interleave`, `latency_interleave_lap` and `latency_min_frag` on seeds 86 to 93 ran on a testbench build of 05b8d26, two at a time: 3,608 frames met their link idle, none over 2 us, the worst at 1.859 us (`latency_min_frag` seed 86, as in release 1.5), and the 3,550 that no later frame left ahead of left within 1.123 us.

## I/O budgets

`make io-budget` on the seed 1 runs of full run 33: every margin positive, and the tables of the interface document were replaced by this run's (SPI read at 10 MHz 3,764 and 2,123 ps, the other interfaces as in release 1.5). `make io-budget-bad` failed on all three bad inputs with their own messages.

## Broken copies, planted faults and models

`make tb-regs-bad` at 05b8d26: all 31 broken copies failed with the message of their own check (the make rule fails a copy whose scenario passes or whose log lacks the copy's message), three copies at a time in one clean checkout, 148 min 10 s beside the other runs. The copy `prefetch_init_sweep` follows the rewritten refill line of the cell manager with the same fault, a refill during the initialization sweep once it has passed the list head.

`make mutation-all` at 026da0d (three copies at a time, 14 min 53 s beside the other runs): all 38 live rows caught, M017, M020, M032 and M037 skipped as equivalent (`tests/mutation/results.tsv`). M040 left the table, because the length chain of its line was deleted, and M042 to M046 were drawn with seed 47 from the lines changed since d276db1, all in the cell manager. An earlier run at 9f6a31e stopped before any row, because the link-fill testbench of the egress did not build with the new `fl_fill` port; that check failing without a fault is what the run reports, and CI found the same.

`make -j2 model` (12 min 35 s at a load average of 15 to 29): the admission loop 10,805,118 states in 133 s, and the ownership cuts one context 1,106,582 states in 107 s, two contexts 1,061,958 in 223 s, clock loss 1,236,928 in 161 s, egress 911,478 in 125 s, express 451,964 in 70 s and two queues 910,012 in 109 s, with the state counts of release 1.5, and every broken copy failed on its expected check. The ownership model keeps one free list. `make curves` passed and wrote the committed figures unchanged.

## Units alone on grade 7

| Unit | Aim, MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.5 | State |
|---|---|---|---|---|---|---|---|
| core pipeline | 133 | 115.67 | 118.12 | 113.39 | 115.43 | 116.54, 110.85, 111.23, 107.64 | not met |
| egress core_clk | 133 | 124.61 | 125.77 | | | 113.24, 116.88 | not met |
| egress tx_clk | 166 | 159.24 | 155.62 | | | 154.77, 160.26 | not met |
| cell manager | 133 | 146.13 | 132.47 | | | 145.31, 139.18 | seed 2 not met |

`make core-ooc CORE_SEEDS="1 2 3 4"`, `flow/ooc_egress.sh 7 n` and `flow/ooc_cellmgr.sh 7 n` for seeds 1 and 2, in a clean checkout of 05b8d26. The cell manager's seed 2 path runs from stage C's operation through the refill rule (a free waiting in stage C keeps a list with one cell from refilling) into the refill copy's read address, 1.69 ns of logic and 5.86 ns of routing. The receivers, the shared buffer and admission keep their RTL and were not run.

## CI

CI of 7c4b179, whose checks are those of the release (its later commits change records and documents only), from a fresh clone with an empty HOME, only the system directories on PATH and `CHECK_JOBS=10`: 184 passed, 0 failed, no known failure, 19 min 2 s. The slowest targets were the planted faults (547 s), the top-level testbench build (441 s), the two `latency_cell_burst` runs (399 and 393 s) and synthesis (339 s). A CI run of 026da0d in a clean worktree with `CHECK_JOBS=8`, beside the sign-off runs, also passed 184 of 184 (23 min 56 s); the run of efb9375 before it failed five targets (the register bus testbench's VERSION, two link-fill cases and the egress copies, whose stand-in write engine popped a cell every cycle, and the planted faults behind them), which 026da0d mended.
