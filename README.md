# Marettimo upstream traffic manager

Marettimo is the upstream traffic-manager FPGA of a GPON OLT line card. Two PON MAC devices send the GEM fragments of eight PON ports over source-synchronous LVDS. The design rebuilds the frames of every GEM port in a shared buffer of 3,072 cells of 64 bytes, admits or drops each frame at its first fragment by color-aware WRED on the average occupancy of its T-CONT, and sends whole frames to the switch over two LVDS links of eight pairs. The device is an LFE5U-85F in CABGA554, speed grade 8 first and grade 7 after, built with Yosys, nextpnr-ecp5 and ecppack.

The design is described in `doc/specification.rst`, the pins and registers in `doc/interface.rst`, and the faults found in the plan and the design with their fixes in `doc/design_review.rst`.

## Release 1.6

Release 1.6 is commit 026da0d. Its RTL, constraints and flow are those of commit 05b8d26, on which full run 33 was made (`runs/full-run33.md`); the commits between add the unit and top-level tests of the change, the I/O budget tables and the documents, and the commits after 026da0d add records and documents only. It mends two faults of release 1.5 (design review rows DR-59 to DR-66):

- A burst of 5-byte fragments that each add a cell left a frame that found its link idle up to 11 us behind its last fragment, inside the traffic contract and under admission's event slots. The write engine's free-list arbiter spent a pick in every cycle without a cell, so one port could fall into step with the empty cycles and get no cell, and the free list gave 50 M cells/s. The cell manager now keeps two free lists refilled in turn from a copy of the next pointers (100 M cells/s), announces every cell to the write engine, which grants only announced cells and at most three in a row (75 M cells/s, so the enqueues and frees of the cell manager keep a write cycle in four), and the lists take turns whenever both can refill.
- Grade 7 core_clk, missed on every seed of release 1.5, is met on all four seeds. Runs 31 to 33 took the paths of each run off the lists: the classifier's header eligibility formed a cycle ahead, the egress first mark counted in gates, the pop strobe and a stall copy kept apart from their twins, the refill copy written a cycle late from flops, the free-list allow and pop flags formed a cycle ahead, and a splice counted into its list's length a cycle late.

The specification now counts one admission event per fragment that starts a frame or adds a cell (37.5 M/s sustained, 53.9 M/s over a 125 us window, up to 100 M/s for 41 us in a burst), states in its traffic contract that the first-byte bound holds while the fragments that need a decision come at no more than 73.8 M a second, and the interface gives the limits of the order of close ends. VERSION reads 0x00010600.

| Target | State | Figure |
|---|---|---|
| First byte within 2 us with the link idle | met | in `latency_cell_burst` (seeds 120 and 124 in CI, 96 in the long set) and `latency_cell_burst_256` (seed 130) the frames that end in the burst leave 1.035 to 1.099 us after their last fragment (8.459 to 20.451 us on release 1.5), with header FIFO peaks of one record; 3,608 frames met their link idle over the 24 runs of `latency_interleave`, `latency_interleave_lap` and `latency_min_frag` on seeds 86 to 93, none over 2 us, worst 1.859 us, and 1.123 us for the 3,550 that no later frame left ahead of; `rate_fragments` 1.034 and 1.010 us |
| Grade 8, every clock and hold, committed seed and one other | met | every clock met on all four seeds of full run 33; core_clk 119.05 MHz on seed 1 (19.0 %), 114.72, 113.47 and 113.62 MHz on seeds 2 to 4 |
| Grade 7, every clock and hold, committed seed and one other | met | every clock met on all four seeds of full run 33; core_clk 101.47 MHz on seed 1 (1.5 %, the least margin of its clocks), 104.91, 100.25 and 104.46 MHz on seeds 2 to 4 (95.68 to 98.24 MHz in release 1.5, known issue 1) |
| Clock crossings bounded in the routed delays | met | 3,963 crossing paths, no failure, on all eight runs |
| Bitstreams | both grades | `make release-all` of 05b8d26 wrote all eight bitstreams (g8_s1 `4d54ef18...`, g7_s1 `8f75c090...`); netlist `35b755eb...`; a second `make release` from a clean checkout of 13ab5ab gave the same netlist and the same seed 1 bitstreams |
| Free list | met | 100 M cells/s refilled while both lists hold cells (`free_list_rate`), 400 cells in 400 greedy cycles after 1,600 sparse draws (`free_list_sparse`, 203 on the first fix), no more than three grants in a row with eight long fragments starting together (`long_fragment_grants`, 173 on the first fix), every port granted within 8 grants of the others per cell (`fair_grant`) |
| Pause buffering, about 260 us of 6 Gb/s | met for 1,518-byte frames; not met for small frames | 260 us of 1,518-byte frames; 143 us of 65-byte frames (known issue 23) |
| 6 Gb/s in, drain at the link rate | met | all nine rate runs pass with the drains of release 1.5: 7.93 Gb/s (1,518-byte frames, with the quanta never written, and with express traffic mixed in), 6.84 Gb/s (65-byte frames), 7.86 Gb/s (mixed lengths on 64 queues per link); `dr8_rates` 6.46 Gb/s after the pause (6.51 in release 1.5) and 6.75 Gb/s in the burst |
| Express latency | met | `express_latency_1518` worst 14.690 us against 20 us, `express_latency_9216` 44.546 us against the 47.2 us bound, as in release 1.5 |
| Line coverage, netlist smoke test, four-state run, long set | pass | 98.5 % (2,425 of 2,463 line points; the write engine 75 of 75, the cell manager 276 of 278); `short_interleave` on the netlist; no unknown control output after reset; all 17 long scenarios of 05b8d26, and the two burst runs that the long set now adds |
| Broken copies of `make tb-regs-bad` | 31 of 31 | at 05b8d26 every copy failed with the message of its own check |
| Planted faults, models, curves | pass | `make mutation-all` caught all 38 live rows, M042 to M046 drawn from the lines changed for release 1.6; `make model` with the state counts of release 1.5 and every broken copy failing; `make curves` wrote the committed figures unchanged |
| I/O timing budgets, both grades | positive on every interface, with assumed figures marked | receive at the preset 300 and 200 ps (grade 8), 268 and 168 ps (grade 7); trained 407, 425, 375 and 393 ps; switch links 359 and 335 ps (209 and 185 ps for `sw1_data[7]`); SPI read at 10 MHz 3,764 and 2,123 ps; tables of the interface document from the seed 1 runs of full run 33; `make io-budget-bad` fails on all three bad inputs |
| Units alone, grade 7 | cell manager met on seed 1; core pipeline, egress and the cell manager on seed 2 not met (known issues 2 and 3) | core pipeline 115.67, 118.12, 113.39 and 115.43 MHz against 133; egress core_clk 124.61 and 125.77 MHz, tx_clk 159.24 and 155.62 MHz (seeds 1 and 2); cell manager 146.13 and 132.47 MHz; the receivers, the buffer and admission keep their RTL and were not run |

CI of 7c4b179, whose checks are those of the release (its later commits change records and documents only), from a fresh clone with an empty HOME, only the system directories on PATH and `CHECK_JOBS=10`: 184 passed, 0 failed, no known failure, 19 min 2 s. The slowest targets were the planted faults (547 s), the top-level testbench build (441 s), the two `latency_cell_burst` runs (399 and 393 s) and synthesis (339 s). The known issues below are open in the release.

## Release 1.5 (history)

Release 1.5 is commit d276db1, the RTL, constraints, flow and tests on which every run below was made; the commits after it add the records, the figures of the specification, interface and test documents, the I/O budget tables and the planted-fault table and results. It keeps a frame that finds its switch link idle from being passed by a frame that ends after it, which broke the 2 us first byte in release 1.4 in two ways (design review rows DR-51 and DR-52, with the faults found in the review of the fixes, DR-53 to DR-58):

- Frames are enqueued in the order their last fragments reached the core, across all ports. Each header record carries a core-time stamp to 2 ns, the classifier works out the end of every fragment, and an enqueue waits until its end is 32 cycles old and no other port holds an end fragment that came before it. Finished end fragments wait in a commit queue per port, so the port engines never stall on the order, and a receive device that is down or whose clock has stopped holds nobody. A last fragment that waits about 0.3 us for its decision is therefore no longer passed by a frame of another port that ended later and needed none.
- A queue that joins an idle link is marked and takes its head frame at its first visit whatever its deficit and quantum, ahead of the queues and express frames that join after it; one more queue that joins within 8 cycles is marked as well, for frames that end within the order's resolution of 8 ns.

VERSION reads 0x00010500. Its `make release-all` is full run 30 (`runs/full-run30.md`), and the sign-off runs are in `runs/release-1.5.md`.

| Target | State | Figure |
|---|---|---|
| First byte within 2 us with the link idle | met | 4,271 frames met their link idle over 28 runs of `latency_interleave`, `latency_interleave_lap` and `latency_min_frag` (seeds 81 to 83 and 86 to 93), none over 2 us, worst 1.859 us, and 1.123 us for the 4,197 that no later frame left ahead of (2.563 us in release 1.4); in `latency_end_cell`, `latency_long_head` and `latency_long_head_default_quantum` the frame that found the link idle left first at every end offset from 10 to 150 ns (0.920 to 1.001 us, 2.845 to 3.225 us before), and in `latency_close_ends` and `latency_close_ends_bit_late` the earlier frame left first in all 50 pairs 8 to 12 ns apart (0.980 to 1.006 us); `rate_fragments` 1.042 and 1.010 us |
| Grade 8, every clock and hold, committed seed and one other | met | every clock met on all four seeds of full run 30; core_clk 118.57 MHz on seed 1 (18.6 %), 112.44, 115.51 and 111.97 MHz on seeds 2 to 4 |
| Grade 7, every clock and hold, committed seed and one other | not met | core_clk misses on all four seeds of full run 30: 95.68 MHz on seed 1, 98.24, 98.19 and 98.18 MHz on seeds 2 to 4; every other clock and hold met (known issue 1) |
| Clock crossings bounded in the routed delays | met | 3,961 crossing paths, no failure, on all eight runs, the new core-time crossing into both receive devices among them |
| Bitstreams | grade 8 only | `make release-all` of d276db1 wrote the grade 8 bitstreams (g8_s1 `28c0fa02...`); no grade 7 bitstream, since every grade 7 run misses core_clk; netlist `fb9baddd...` |
| No frame lost in bursts of minimum fragments during a sweep lap | met | `lap_burst_min` passes; the burst cases of the core unit testbench keep their figures (header records wait at most 10, 19 and 78 cycles) |
| Pause buffering, about 260 us of 6 Gb/s | met for 1,518-byte frames; not met for small frames | 260 us of 1,518-byte frames; 143 us of 65-byte frames (known issue 23) |
| 6 Gb/s in, drain at the link rate | met | all nine rate runs pass with the drains of release 1.4: 7.93 Gb/s (1,518-byte frames, with the quanta never written, and with express traffic mixed in), 6.84 Gb/s (65-byte frames), 7.86 Gb/s (mixed lengths on 64 queues per link); `dr8_rates` 6.51 Gb/s after the pause and 6.75 Gb/s in the burst |
| Express latency | met | `express_latency_1518` worst 14.690 us against 20 us, `express_latency_9216` 44.546 us against the 47.2 us bound, as in release 1.4 |
| Link fill and DRR shares | met | every egress link-fill case within its bound (the figures were not compared with release 1.4 case by case), the 1:24 share over 1,000,000 words also from an idle start (3.97 %), and the first-visit cases of the egress unit testbench |
| I/O timing budgets, both grades | positive on every interface, with assumed figures marked | receive at the preset 300 and 200 ps (grade 8), 268 and 168 ps (grade 7); trained 407, 425, 375 and 393 ps; switch links 359 and 335 ps (209 and 185 ps for `sw1_data[7]`); SPI read at 10 MHz 3,881 and 1,527 ps; tables of the interface document from the seed 1 runs of full run 30 |
| Line coverage, netlist smoke test, four-state run, long set | pass | 98.4 % (2,395 of 2,433 line points); `short_interleave` on the netlist; no unknown control output after reset; all 17 long scenarios |
| Broken copies of `make tb-regs-bad` | 31 of 31 | at d276db1 every copy failed with the message of its own check |
| Planted faults, models, curves | pass | `make mutation-all` caught all 34 live rows, five of them drawn from the lines changed for release 1.5 (M037, drawn with them, is marked equivalent); `make model` with the state counts of release 1.4 and every broken copy failing; `make curves` wrote the committed figures unchanged |
| Units alone, grade 7 | core pipeline and egress not met; receivers and cell manager met (known issues 2 and 3) | core pipeline 116.54, 110.85, 111.23 and 107.64 MHz against 133; egress core_clk 113.24 and 116.88 MHz, tx_clk 154.77 and 160.26 MHz (seeds 1 and 2); receivers rx_clk 175.99 to 190.48 and core_clk 135.08 to 140.29 MHz; cell manager 145.31 and 139.18 MHz |

CI of 64349ba, whose checks are those of the release, from a fresh clone with an empty HOME, only the system directories on PATH and `CHECK_JOBS=10`, beside the broken copies: 182 passed, 0 failed, no known failure, 12 min 28 s. Its known issues were listed in the README of that release.

## Release 1.4 (history)

Release 1.4 is commit 2a0072f. It fixes three faults of release 1.3 that the top-level scenarios `lap_burst_min`, `latency_interleave`, `latency_interleave_lap`, `latency_min_frag` and `ecc_inject_board_reset` show at the pins (design review rows DR-44 to DR-46), with the faults found in their fixes (DR-47 to DR-51):

- A sweep visit is forced only after 1,024 cycles without one (every eighth cycle before), and a port that loses its round-robin turn to an operation of its own port is granted out of turn without moving the pointer, so no periodic visit or register access can keep a port's headers waiting. In a 93.75 us burst of 10-byte fragments on every port with a lap running, a port's header FIFO peaks at 3 records (299 in release 1.3), and at 10 on every port with a context table write every 1.6 us.
- Each port engine reads the write state of the next entry while one runs and stores through a register of its own, and each receive device has a write-state RAM of its own (16 EBRs, as before), so the engines keep up with one fragment of another context per core cycle over all ports (0.988 in the unit rate case, 0.800 in release 1.3).
- A board or core reset drops an ECC_INJECT flip that no buffer write has taken.

VERSION reads 0x00010400. The specification also gives the first-byte instants and the idle link, the lap and ageing bounds, and the time of adm cycle 0 against STATUS.init_done; the interface gives the SPI read timing of the command and address bits and `spi_miso` during the board reset. Its RTL gives the netlist of commit ace733d, whose `make release-all` is full run 27 (`runs/full-run27.md`); 2a0072f adds only a lint waiver comment to the shared buffer and the new reset port to its Icarus testbench, which CI of af55808 found missing. The sign-off runs were made on commit da93493, whose RTL, tests and build files are those of the release apart from those two lines (`runs/release-1.4.md`).

| Target | State | Figure |
|---|---|---|
| Grade 8, every clock and hold, committed seed and one other | met | every clock met on all four seeds; core_clk 111.42 MHz on seed 1 (11.4 %), 123.59, 111.32 and 121.52 MHz on seeds 2 to 4 |
| Grade 7, every clock and hold, committed seed and one other | met | every clock met on seeds 1, 3 and 4; core_clk 102.21 MHz on seed 1 (2.2 %, the least margin of its clocks), 100.79 and 102.30 MHz on seeds 3 and 4; seed 2 misses core_clk at 98.63 MHz (known issue 1) |
| Clock crossings bounded in the routed delays | met | 3,955 crossing paths, no failure, on all eight runs |
| Bitstreams reproduce | met | `make release-all` from a clean checkout of ace733d and `make release` from clean checkouts of e932114 and of 2a0072f: the same netlist (`f84248cf...`) and the same seed 1 bitstreams (g8_s1 `dd72d2fb...`, g7_s1 `33805f1f...`) |
| First byte within 2 us with the link idle | met for frames that no later frame overtakes; not met with later frames of other T-CONTs ahead | 1.491 us worst over 27 runs of the three latency scenarios for the frames that no later frame left ahead of, 1.331 us in `dr1_full_rate` from the moment the link is free; 2.563 us in `latency_min_frag` seed 87 behind three frames that ended up to 80 ns later, and 1 to 3 frames over 2 us in 9 of those 27 runs (known issue 22) |
| No frame lost in bursts of minimum fragments during a sweep lap | met | `lap_burst_min`: header FIFO peaks of 1 or 2 records, payload FIFO peaks of 10 to 12 words, no port leaves SYNC |
| Pause buffering, about 260 us of 6 Gb/s | met for 1,518-byte frames; not met for small frames | 260 us of 1,518-byte frames; 143 us of 65-byte frames (known issue 23) |
| A reset clears a pending ECC_INJECT flip | met | `ecc_inject_board_reset` and `ecc_inject_board_reset_1` |
| 6 Gb/s in, drain at the link rate | met | all nine rate runs pass with the figures of release 1.3: drains of 7.93 Gb/s (1,518-byte frames, with the quanta never written, and with express traffic mixed in), 6.84 Gb/s (65-byte frames) and 7.86 Gb/s (mixed lengths on 64 queues per link) |
| Express latency | met | `express_latency_1518` worst 14.690 us against 20 us, `express_latency_9216` 44.546 us against the 47.2 us bound, as in release 1.3 |
| Link fill | met | egress RTL unchanged since release 1.3; the egress link-fill testbench is in CI |
| I/O timing budgets, both grades | positive on every interface, with assumed figures marked | receive at the preset 300 and 200 ps (grade 8), 268 and 168 ps (grade 7); trained 407 and 425 ps, 375 and 393 ps; switch links 359 and 335 ps (209 and 185 ps for `sw1_data[7]`); SPI read at 10 MHz 3,309 and 2,401 ps; tables of the interface document from the seed 1 runs of full run 27 |
| Line coverage, netlist smoke test, four-state run, long set | pass | 98.5 % (2,339 of 2,375 line points); `short_interleave` on the netlist; no unknown control output after reset; all 17 long scenarios |
| Broken copies of `make tb-regs-bad` | 31 of 31 | at da93493 every copy failed with the message of its own check |
| Planted faults, models, curves | pass | `make mutation-all` caught all 29 live rows, five of them drawn from the lines changed for release 1.4 (M032 marked equivalent); `make model` passed in 5 min 35 s with the state counts of release 1.3 and every broken copy failing; `make curves` wrote the committed figures unchanged |
| Units alone, grade 7 | core pipeline not met, shared buffer met; the other units keep the RTL and figures of release 1.3 (known issues 2 and 3) | core pipeline 123.03, 116.00, 118.71 and 120.95 MHz against 133 (110.47 to 115.61 in release 1.3); shared buffer 160.41 to 161.79 MHz |

CI of 2a0072f from a fresh clone with an empty HOME, only the system directories on PATH and `CHECK_JOBS=12`, beside `make release`: 169 passed, 0 failed, one listed known failure (`latency_min_frag` seed 87), 11 min 0 s. Its known issues were listed in the README of that release.

## Release 1.3 (history)

Release 1.3 is commit 04265c6. It adds the express class: an express bit per T-CONT (bit 28 of the T-CONT word) and EXPRESS_HEADROOM (0x0016), strict service of express queues ahead of DRR on each link, the admission rules of the headroom, and express forwarded counters (global counters 52 and 53), in the specification, the interface, both models and the RTL, with design review rows DR-39 to DR-43. VERSION reads 0x00010300. It also takes the grade 7 fixes of full run 24 (the express take and the DRR lap logic from flops, the cell manager's list write, the buffer's single-error lookup), register reads of the T-CONT table ahead of the quantum reads, and the units-alone changes of the receivers, the core pipeline and the transmitter. Its RTL, constraints, flow and top-level and unit tests are those of commit 68c87bf, on which the sign-off runs were made; it adds the I/O budget tables of the release runs to the interface document, the admission model's tests and planted faults of the express rules, and the records of the planted-fault and model runs. `make release` and `make release-all` build it from a clean checkout (`runs/release-1.3.md`).

| Target | State | Figure |
|---|---|---|
| Grade 8, every clock and hold, committed seed and one other | met | every clock met on all four seeds; core_clk 106.48 MHz on seed 1 (6.5 %, the least margin of its clocks), 117.41 to 121.14 MHz on seeds 2 to 4 |
| Grade 7, every clock and hold, committed seed and one other | met | every clock met on all four seeds; core_clk 106.83 MHz on seed 1 (6.8 %, the least margin of its clocks), 108.97, 106.87 and 108.47 MHz on seeds 2 to 4 (97.58 to 105.37 MHz in release 1.2) |
| Clock crossings bounded in the routed delays | met | 3,951 crossing paths, no failure, on all eight runs |
| Bitstreams reproduce | met | `make release-all` and a second `make release` from clean checkouts of 04265c6, and the same pair of 68c87bf and of cd2bef6: the same netlist (`8e805551...`) and the same bitstreams (g8_s1 `0772c272...`, g7_s1 `b24423d7...`) |
| Express latency, 1,518-byte normal frames | met | `express_latency_1518` worst 14.690 us against 20 us; 1,007.642 us with the express bit left zero |
| Express latency, 9,216-byte normal frames | met | `express_latency_9216` worst 44.546 us against the 47.2 us bound of the specification; 192.730 us with the bit left zero |
| No express frame dropped for lack of buffer | met | `express_headroom` at the pins; `make curves` load run `express_fill`, 0 of 103 express frames dropped (20 with neither register written) |
| 6 Gb/s in, drain at the link rate | met | all nine rate runs pass with the figures of release 1.2; the drain with express and normal traffic mixed (`rate_drain_express`) at 7.93 Gb/s, as `rate_drain_1518` |
| First byte within 2 us with the link idle | met | 1.034 us worst in `rate_fragments` |
| Link fill | met | five express link-fill cases at 98.83 to 100 %, the 44 cases with a light express queue at 95 % or more, all 45 earlier cases with their release 1.2 figures (`tests/unit/egress/README_rates.rst`) |
| Register reads of the T-CONT table | measured and checked | longest answer 3 cycles in `make egress-rates-reads` against the bound of 8 that its cases check, where a read waited up to 60 cycles of the 64-cycle time-out before; both figures are in the interface (T-CONT table) |
| Receive delay training | met in simulation | six sweep scenarios in CI (a receive reset, a core reset and a tap write to the other device during a sweep among them, with the `irq_n` pin checked) and `eye_scan_bringup` in the long set; no board has been trained (known issues 9 and 19) |
| I/O timing budgets, both grades | positive on every interface, with assumed figures marked | receive at the preset 300 and 200 ps (grade 8), 268 and 168 ps (grade 7); trained 407 and 425 ps, 375 and 393 ps; tables of the interface document from the seed 1 runs of the release netlist |
| Line coverage, netlist smoke test, four-state run, long set | pass | 98.4 % (2,302 of 2,340 line points); `short_interleave` on the netlist; no unknown control output after reset; all 17 long scenarios |
| Broken copies of `make tb-regs-bad` | 31 of 31 | at 68c87bf every copy failed with the message of its own check, the four of the express class among them |
| Planted faults, models, curves | pass | `make mutation-all` caught all 25 live rows; `make model` passed in 6 min 19 s with every cut at 32 to 130 s of its 300 s and every broken copy failing; `make curves` wrote the committed figures unchanged |
| Units alone, grade 7 | met: receivers, cell manager, shared buffer; not met: core pipeline, egress tx_clk, egress core_clk on seeds 3 and 4, admission on seed 1 (known issues 2 and 3) | `runs/release-1.3.md`, section Units alone on grade 7 |

CI of 0a3e60a, whose checks are those of the release apart from the document check that now also builds the test and model documents, from a fresh clone with an empty HOME, only the system directories on PATH and `CHECK_JOBS=12` on a quiet machine: 163 passed, 0 failed, no known failure, 9 min 14 s. Release 1.4 fixes the faults of design review rows DR-44 to DR-46 that release 1.3 has (a sweep lap can starve a port in a burst of minimum fragments, small fragments of several GEM ports can miss the 2 us first byte, and an ECC_INJECT flip survives a reset).

## Release 1.2 (history)

The known issue numbers in this section and the older ones are those of the list at each release; the list below is that of release 1.3.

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

CI of f7f3dfa from a fresh clone with an empty HOME: 107 passed, 0 failed, no known failure, 31 min 25 s on a machine loaded with the release runs. Of its known issues, the grade 7 seed 3 miss and the training scenarios at the pins are closed in release 1.3, and the others are listed below as they stand now.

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

CI of bc1eb68 from a fresh clone with an empty HOME: 95 passed, 0 failed, 7 min 59 s.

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

A run of `.ci/run` at commit 7c4b179 (a release 1.6 record, with the checks of the release), from a fresh clone with an empty HOME, only the system directories on PATH and `CHECK_JOBS=10`, took 19 min 2 s and ended with `184 passed, 0 failed` and no known failure; its slowest targets were the planted faults (547 s), the top-level testbench build (441 s), the two runs of `latency_cell_burst` (399 and 393 s) and synthesis (339 s).

What CI runs:

| Check | Targets |
|---|---|
| Lint | Verilator `-Wall` per unit and through the whole top level, the pinout database check, the document build of `doc/` and of the test and model documents (`tests/`, `model/`) |
| Unit testbenches | receiver (HEC decoder, device, primitive models, four-state run), common FIFO against a behavioural model, admission against the bit-exact model, shared buffer, cell manager (with the free-list cases of the two lists, their splices and turns and the answer times under link writes, the three directed cases of the ownership model and its port-depth check on the netlist), core pipeline (with the free-list grant cases `fair_grant` and `long_fragment_grants`, the commit order cases and random runs that check the enqueue order of every pair of frames) and its reset test, egress with its one-queue drain bound, the first-visit cases of the egress unit testbench, the egress link-fill testbench with the real cell manager (45 cases of one or mixed frame lengths, five express cases, the same 44 cases with a light express queue, register reads of the T-CONT table, the 1:24 share over a long window, two bad builds and 18 broken copies of the egress RTL), register bus, statistics, reset controller, gearboxes, the lane checker of the receive delay training (DR-34) |
| Admission model | 51 unit tests written from the specification, with 29 planted faults that they must catch, and a short run of the curve generator |
| Top-level testbench | the 67 scenarios of `tests/cases/top/ci.txt` and `tests/cases/top/regs.txt` at the pins (six of them sweep and train the receive delays, three exercise the express class, seven the sweep, small-fragment latency and ECC_INJECT fixes of release 1.4, five the order of frames that end close together, two a burst of fragments that each add a cell, about 7 minutes each), built at -O2, every statistics counter read and compared at the end of each, and a self-test of the reference with 33 cases and planted faults |
| Planted faults | every live row of `tests/mutation/faults.tsv` (42 rows, two in the constraints and one in a flow script, four drawn from the lines changed for release 1.1, six from those of the receive delay training, six from those of the express class, five from those of release 1.4, five from those of release 1.5 and five from those of release 1.6; M017, M020, M032 and M037 are marked equivalent, M035 and M036 left the table because the logic of their lines was deleted before release 1.5, and M040 because the length chain of its line was deleted in release 1.6), each of which a project check must catch; `make mutation-all` at the release caught all 38 live rows |
| Implementation | synthesis of the whole design with `synth_ecp5`, the pinout check on the synthesized top, nextpnr packing onto the device with the committed LPF, and the crossing check on a small two-clock design that must pass and three bad inputs that must fail, a check that the netlist build of the top-level testbench names only what the synthesized netlist keeps (the RTL build of the same files must fail it), and a Verilator elaboration of that netlist build (`build/signoff/netlist/elab.ok`, about 4 minutes, without compiling or running it) |

Full-size runs are make targets outside CI:

| Target | Run |
|---|---|
| `make release` | from a clean checkout, both grades on the committed seed (seed 1) with reports, crossing check and bitstream, and the release record `build/release/record.md` (commit, tools, netlist and bitstream sha256, every clock, hold, crossings, utilization); it fails if a released run misses |
| `make release-all` | the same for all four seeds of both grades, eight runs side by side (38 min 8 s at release 1.6 beside the broken copies, 29 min 9 s at release 1.5 and 24 min 10 s at release 1.4 and 21 min 36 s at release 1.3 beside other runs, 42 min 25 s at release 1.2) |
| `make pack` | synthesis, place and route on grade 8 with the committed seed, reports, crossing check, placement picture and bitstream (about 25 minutes alone) |
| `make -j4 pnr-full`, `make -j4 pnr-grade7` | the committed seed and three others on grade 8, and on grade 7 |
| `make io-budget` | the I/O timing budgets of `doc/interface.rst` from the Trellis timing data and the routed runs of the committed seed, which it checks against the document; each receive interface has a budget at the preset and a trained one |
| `make io-budget-bad` | the budget script on three bad inputs made from the same runs (a receive pair with a DELAYG, a pair without its tap figure, a drift that makes the trained budgets negative), each of which must fail with its own message |
| `make pinout-check` | the pinout stub placed and routed on grades 8 and 7 |
| `make model` | both Murphi models with rumur, from the Debian package `rumur`, which `.ci/run` does not install (7 min 25 s with `-j2` beside other runs at release 1.5, 5 min 35 s with `-j3` at release 1.4, 6 min 19 s at release 1.3: six ownership cuts of 32 to 130 s, the admission loop, seven broken copies) |
| `make curves` | admission drop curves and load runs into `doc/figures/`, with a load run that has a share of oversize frames beside the same load without them and one with an express T-CONT beside normal traffic that fills the buffer; the plots need the Python package matplotlib, which `.ci/run` does not install |
| `make tb-top-long` | the 19 longer top-level scenarios of `tests/cases/top/long.txt`, the express latency runs and their before runs and the burst of fragments that each add a cell over 256 GEM ports among them |
| `make tb-rates` | full-length rate runs at the pins (`tests/cases/top/rates.txt`, nine scenarios, `rate_drain_default_quantum`, `rate_pause_reset`, `rate_drain_mixed_default_quantum` and `rate_drain_express` among them) with the buffer slot monitor, a read monitor that charges every buffer read to a word of its frame, and the peak fill of every FIFO |
| `make coverage-top` | line coverage of the top-level CI, register and coverage scenarios with two long ones, per RTL file (`make coverage` without the long ones) |
| `make netlist-smoke` | the short top-level scenario on the synthesized netlist (about 15 minutes) |
| `make four-state-top` | a four-state Icarus run of the whole top level after reset |
| `make tb-regs-bad` | 31 broken copies of the RTL, each built into its own testbench and run on one scenario, which must fail with the message of the check that catches it (`tests/cases/top/regs_bad_copies.txt`); at 05b8d26, the RTL of release 1.6, all 31 failed with the message of their own check (`runs/release-1.6.md`, `tests/top/README_regs.rst`) |
| `make cellmgr-copies` | eight broken copies of the cell manager against the directed cases of the ownership model (about 5 minutes on one core) |
| `make ooc-admission`, `make buf-ooc`, `make rx-ooc`, `make core-ooc`, `make ooc-cellmgr`, `make ooc-egress` | units alone, out of context on grade 7 |
| `make mutation-all`, `make core-mutants` | every planted-fault row, and the core's own list of planted faults |

## Status

The figures below come from the commits and runs named in each row. Targets are those of the requirements and are not eased; a unit alone is aimed at about a third faster than its clock, which the full device takes back. Runs named "the release" were made on 05b8d26, whose RTL, constraints and flow are those of release 1.6, or on later commits with the same RTL, as each record says (`runs/release-1.6.md`).

| Item | State | Evidence |
|---|---|---|
| Pinout | fixed, every port placed with its I/O standard, accepted by nextpnr on grade 8 and grade 7 | `runs/pinout-acceptance.md`, `make pinout-check` |
| Murphi models | ownership protocol with the pop at take, the free after the reads, the cell manager holding a link's free behind its pop, the express list, class changes, the paused laps' and express heads' requests and the headroom rule, in six cuts of 0.45 to 1.24 M states, each 32 to 103 s at the release 1.4 run (32 to 130 s at release 1.3, load average 5 to 9, and 42 to 138 s at a load average of 12 to 35), no error, and broken copies (among them `no_headroom`, `headroom_of_one`, `late_turn_read` and `frozen_pending`) that fail; admission loop 10.8 M states in 81 s at release 1.3 and 90 s at release 1.4; both cut down to stay under five minutes (what each leaves out is in its document) | `model/murphi/*.md`, `runs/release-1.3.md` |
| Bit-exact admission model | 51 unit tests written from the specification pass and catch all 29 planted faults (16 of the tests and 22 of the faults for the express class); drop curves and load runs generated with the reserved sweep slot, and a load run with an express T-CONT beside normal traffic that fills the buffer (`express_fill`); `make curves` at the release passes and writes the committed figures unchanged | `model/admission/tests/`, `doc/figures/` |
| Main path RTL | every unit at full size: 8 receivers with the receive delay training, classifier and write engine with 2,048 contexts (one write-state RAM per receive device, the next entry's write state read ahead, stores through a register), admission for 512 T-CONTs with the express headroom, 12-bank buffer with SECDED, cell manager for 3,072 cells and 512 queues, two egress links with an active list and an express list each, statistics, SPI register bus with the tap registers, sweep control and eye maps, clocking and resets | `rtl/` |
| Top-level testbench | 67 CI scenarios at the pins (51 in `tests/cases/top/ci.txt`, six of them for the receive delay training, three for the express class, seven for the sweep, small-fragment latency and ECC_INJECT faults of release 1.4, five for the order of frames that end close together and two for a burst of fragments that each add a cell; and 16 register, collision, reset, DR-14 and maximum frame length scenarios in `tests/cases/top/regs.txt`) and 19 long ones, every admission decision checked against the bit-exact model, every statistics counter (the oversize and express counters included) read and compared at the end, bound checks at the unit ports in reset, and the cell accounting invariant; a first-byte check at the pins over every frame that meets its link idle, which names the frames ahead of one over the bound; a MAC model with a skew per pair, seeded jitter, an idle-only mode per port, the receive budget's eye as an option (`+rx_budget=1`), and ports released and clocks slewed to place ends to the picosecond; a prediction of every eye map; a self-test of the reference | `tests/top/README.rst`, `tests/cases/top/` |
| Egress link fill | all 45 cases of one or mixed frame lengths with their release 1.2 figures (every link 100 % busy in the 41 cases of one frame length, 97.83 to 99.72 % in the three mixed cases at the quantum after configuration), the five express cases at 98.83 to 100 %, the 44 cases with a light express queue at 95 % or more, the register read cases (longest answer 3 cycles); the 1:24 byte share holds over 1,000,000 words (3.97 %, bound 4.00 +- 0.04) | `tests/unit/egress/README_rates.rst`, `runs/egress-express.md`, `runs/egress-mixed-fill.md` |
| Units alone, grade 7 | at the release RTL: core pipeline not met (115.67, 118.12, 113.39 and 115.43 MHz against 133, seeds 1 to 4), egress not met (core_clk 124.61 and 125.77 MHz against 133, tx_clk 159.24 and 155.62 against 166, seeds 1 and 2), cell manager met on seed 1 (146.13 MHz) and not on seed 2 (132.47 MHz). The receivers keep the RTL of release 1.5 and its figures (rx_clk 175.99 to 190.48 MHz against 166, core_clk 135.08 to 140.29), the shared buffer and admission those of release 1.4: buffer met (160.41 to 161.79 MHz), admission met on seeds 2 to 4 (102.61 to 107.45 MHz) and missed on seed 1 (98.81 against 100) | `runs/release-1.6.md`, `runs/release-1.5.md`, `runs/release-1.4.md`, known issues 2 and 3 |
| Full chip, grade 8 | met on all four seeds of full run 33 (the release RTL): core_clk 119.05, 114.72, 113.47 and 113.62 MHz, tx_clk 166.53 to 173.94, adm_clk 107.61 to 120.86, rx_a_clk 182.32 to 193.09, rx_b_clk 174.61 to 177.43 MHz; no hold violation; 47,341 LUT4, 35,897 FF, 192 EBR, 1 DSP, 49 I/O | `runs/full-run33.md`, `runs/release-1.6.md` |
| Full chip, grade 7 | met on all four seeds of full run 33: core_clk 101.47, 104.91, 100.25 and 104.46 MHz, tx_clk 136.67 to 157.83, adm_clk 98.66 to 102.20, rx_a_clk 156.05 to 164.66, rx_b_clk 147.71 to 158.93 MHz; no hold violation (known issue 1 on the margin) | `runs/full-run33.md`, `runs/full-run31.md`, `runs/full-run32.md` |
| Clock crossings | every crossing of the routed design matched to a rule of `constraints/crossings.txt` and within its bound, checked in every full-chip run against nextpnr's arrival time at each crossing sink: 3,963 paths, no failure, on all eight runs of full run 33 | `runs/full-run33.md`, `runs/crossing-check-arrival.md` |
| I/O timing budgets | every pin interface budgeted on both grades, with every assumed figure marked. The tables of the interface document come from the seed 1 runs of full run 33: receive margins at the preset of 300 and 200 ps (MAC A and MAC B, grade 8) and 268 and 168 ps (grade 7), trained margins of 407 and 425 ps (grade 8) and 375 and 393 ps (grade 7), switch links 359 and 335 ps (209 and 185 ps for `sw1_data[7]` in bank 3), SPI read at 10 MHz 3.76 and 2.12 ns; every LVDS margin rests on assumed figures (known issue 9) | `doc/interface.rst` (I/O timing budgets), `runs/io-budget.md`, `make io-budget` |
| Rates at the pins | at the release: eight ports at 750 Mb/s with 1 Gb/s bursts pass on seeds 31 and 34 (first byte 1.042 and 1.010 us with the link idle), the drain of 1,518-byte frames after a pause at 7.93 Gb/s (63.0 % of read slots), the same with the quanta never written and with express and normal traffic mixed at 7.93 Gb/s, the drain of 65-byte frames at 6.84 Gb/s with every quantum at 1,536 bytes, the mixed 65 and 1,518-byte drain on 64 queues per link with the quanta never written at 7.86 Gb/s, `rate_pause_reset` and `dr8_rates`; small interleaved fragments at the contract in `latency_interleave`, `latency_interleave_lap` and `latency_min_frag` | `runs/release-1.5.md` |
| Long top-level scenarios | all 17 of `tests/cases/top/long.txt` pass at the release, `eye_scan_bringup`, `maxlen_full_rate` and the four express latency runs among them | `runs/release-1.5.md` |
| Line coverage | 98.4 % (2,395 of 2,433 line points) over the CI, register and coverage scenarios with two long ones, at the release (`make coverage-top`) | `runs/release-1.5.md`, `runs/coverage.md` |
| Netlist smoke test | `short_interleave` passes on the synthesized netlist of the release; CI elaborates the netlist build and checks that it names only what the netlist keeps | `runs/release-1.5.md`, `runs/netlist-smoke.md` |
| Four-state run of the top level | no unknown value on any pin or on the watched internal signals after the reset sequence, at the release | `runs/release-1.5.md`, `runs/four-state-top.md` |
| Per-T-CONT maximum frame length | in the specification, interface and RTL: the 512-entry table at 0x1C00, the check against the T-CONT latched at the first fragment, the precedence of OVERRUN and CLOCK_LOSS over a queued OVERSIZE, and the oversize counters at 0x2000. Top-level scenarios `maxlen_basic`, `maxlen_races`, `maxlen_midframe` and `collide_maxlen` in CI and `maxlen_full_rate` in the long set, classifier cases for DR-27 and statistics cases for DR-30, four broken copies in `make tb-regs-bad`. Growth against release 1.0: context unit (classifier and write engine) +0.7 % LUT4, +0.9 % FF, +1 EBR of 22; statistics +2.2 % LUT4, +3.2 % FF, +1 EBR of 16; the classifier alone grows from 6 to 7 EBRs (known issue 8) | `runs/maxlen-growth.md`, `tests/top/README.rst` |
| Express class | in the specification, interface, both models and the RTL (DR-39 to DR-43): express latency 14.690 us worst against 20 us with 1,518-byte normal frames and 44.546 us against the 47.2 us bound with 9,216-byte ones; no express frame dropped for lack of buffer in `express_headroom`; four express copies in `make tb-regs-bad`; planted faults M023 to M028 drawn from the changed lines | `doc/design_review.rst`, `tests/top/README.rst`, `runs/egress-express.md`, `runs/egress-express-take.md`, `runs/express-counters.md` |

## Known issues

Each item is open in release 1.6. The record of the run or test that shows it is named.

1. Grade 7 core_clk is met with a thin margin: 101.47 MHz on the committed seed (1.5 %), 100.25 MHz on seed 3 (0.25 %), 104.91 and 104.46 MHz on seeds 2 and 4 (`runs/full-run33.md`). The worst endpoints are the classifier's stage B enables, port 0's end-time queue push and the free-list lengths of the cell manager, the densest group, whose enables still follow the refill decision. A change of the core units may cost the margin and should be placed and routed on grade 7 first.
2. The core pipeline alone reaches 115.67, 118.12, 113.39 and 115.43 MHz on grade 7 against the 133 MHz aim (seeds 1 to 4 at the release RTL, `runs/release-1.6.md`; 116.54 to 107.64 in release 1.5, 123.03 to 116.00 in release 1.4). Four steps before release 1.3, each removing the worst path of the step before, moved the figures only by placement, between 104.95 and 120.25 MHz (`runs/core-ooc-g7.md`). No single path limits the unit: every worst path has 6 to 8 ns of routing between parts placed 20 to 35 columns apart. It is about 12,000 LUT4 against the 4,500 of the requirements' estimate for the context unit. A placement region for each port engine left the static placer's legaliser running for over 9 minutes on all four seeds, so the regions were taken out (`runs/full-run11.md`).
3. Egress alone misses both aims at the release RTL: core_clk 124.61 and 125.77 MHz against 133 and tx_clk 159.24 and 155.62 MHz against 166 (seeds 1 and 2, `runs/release-1.6.md`; core_clk 113.24 and 116.88 MHz in release 1.5, 134.68 and 140.27 MHz in release 1.3). The cell manager alone meets 133 MHz on seed 1 (146.13 MHz) and misses it on seed 2 (132.47 MHz), where its aim was met in release 1.5 (145.31 and 139.18 MHz); it gained the second free list, the refill copy and the refill rule. The core_clk paths end in the express list's join and turn logic, which the first mark's hold now gates. On three seeds of release 1.3 the tx_clk limit was the clock-to-output of an egress FIFO block RAM without its output register (4.85 to 5.05 ns) into `hold_q`; a copy with the FIFO RAMs instantiated and their output registers on met 166 MHz on all four seeds out of context (166.53 to 182.98 MHz) and was not adopted, because it needs a DP16KD simulation model with the output register, the primitive declared in every synthesis script and instance names that the floorplan still matches (`runs/egress-tx-g7.md`). Admission alone misses 100 MHz on seed 1 (98.81 MHz, seeds 2 to 4 at 102.61 to 107.45 MHz), on the average recurrence from `admit` into `w_avg_step` with 7.25 ns of routing (`runs/ooc-admission.md`).
4. A DRR list entry reaches the read-ahead register five cycles after its write (the write is registered once, and a read takes three cycles), which matters only with few queues on a link (specification, Read-ahead and list writes). The links ask for the quantum in cycles that no load follows. Register reads of the T-CONT table now go ahead of those requests (longest answer 3 cycles in `make egress-rates-reads`), but link 1's quantum reads still give way to link 0's, and how long they wait was not measured; the link-fill figures hold with it.
5. `collide_events` reaches back-to-back events of one T-CONT and one context only in a window of one or two adm cycles: a T-CONT write, swept in 60 steps of 2 ns across an event pair, holds admission's intake, and 10 of the 60 steps close the pair. A change of SPI, register bus, receive or admission latency can move the window out of the sweep, and the scenario then fails rather than passes (`tests/top/README_regs.rst`).
6. The top-level testbench's own slot figures (`rate_phase` and `slot_report`) count buffer reads when they are issued and frames when they leave, so a window that starts at a pause release includes the refill of the egress FIFOs (`runs/read-slots.md`). The rate summary splits the two, the testbench figures do not.
7. The line coverage run and the netlist smoke test are outside CI. The smoke test's testbench build took 688 s and its run 136 s in the sign-off of release 1.3, which would end CI above the aim of twenty minutes, so it stays a release target. CI elaborates the netlist build of the top-level testbench with Verilator (`build/signoff/netlist/elab.ok`) but does not compile its C++ or run it. The netlist runs one scenario, without the register, maximum frame length, receive training, express or coverage scenarios, `dr19_overrun` or any check bound to a unit port. The rate monitors and several bound checks bind to internal names of `egress_link`, `egress_tx` and the cell manager, and the training scenarios read the DELAYF model's tap and the FIFO monitor by name. At the pins no scenario reaches two express-class points of `egress_link.sv`: a queue that turned normal while it still held a frame, and a turn answer kept while an express activation took the list's write port (`runs/release-1.3.md`, section Coverage).
8. The design uses 192 of the 208 EBRs, as the plan expects with the express class, against 152 in the requirements' estimate (specification, Block RAMs): admission 5, egress 15 for the head frames kept in the active and express lists, the cell manager 19 for the last cells, the head descriptors and the refill copy of the next pointers, and one for the eye maps of the register bus. The maximum frame length adds one EBR to the classifier, which grows from 6 to 7, a sixth and above the tenth allowed per unit. The table is read at a T-CONT address in a stage after the context RAMs, which are full, so it needs a block RAM of its own. Counted as the context unit with the write engine, the growth is 1 EBR of 22 (4.5 %), and LUT4 and flip-flops grow by under 1 % (`runs/maxlen-growth.md`). The receive delay training grows the receivers by 30 % in LUT4 and flip-flops (4,474 to 5,826 LUT4, 3,654 to 4,743 FF for one device), about 1,460 LUT4 per port receiver against the requirements' 1,400; the RX_TAP crossing alone takes 256 flops per device (`runs/ooc-rx-training.md`).
9. The I/O timing budgets rest on assumed figures: 25 ps per DELAYF tap with 20 % spread, 100 ps of bridge delay left after the 18 extra taps of MAC B, 150 ps of edge-clock skew between banks 2 and 3, the grade 8 pin figures scaled to grade 7 by the ratio of the Trellis delays, and the board, MAC and switch figures of the budget tables. The datasheet figures were taken as a technical note quotes them, because the search tool did not have the datasheet itself. No margin was measured on a board. Every row of the trained receive budget is assumed as well: the predicted eye (1,100 ps on grade 8, 1,036 ps on grade 7), a centre error of two taps at up to 30 ps a tap, half a tap of rounding and a drift of 2.5 ps per added tap, which has no source. A scratch model of the centering rule (not committed), with two taps near each edge passing by chance, put the centre up to 74 ps beyond rounding off, above the 60 ps that the budget allows, and on a device whose maps show no matching edges the centre can be about 200 ps off for a wide eye; the bring-up rule reports those pairs. The budget tables of the interface document come from the seed 1 runs of both grades of full run 27 (commit ace733d, netlist `f84248cf...`, the release 1.4 RTL, `runs/io-budget.md`, section Release 1.4); its receive and switch link margins equal those of releases 1.2 and 1.3. `make io-budget` does not fail when a receive clock misses its rate, and `make io-budget-bad` needs routed runs, so both are outside CI (`runs/io-budget.md`).
10. The top-level reference is looser than the specification in a few places: frames discarded from the egress FIFO at a tx reset are bounded 0 to 1 each, a cut in a frame's first data word names no frame, the bytes of a frame cut near a core reset are not compared, a frame marked bad within -2 to +20 us of a tx reset is excused as cut, and the training length after a cut is not checked. `reset_tx_wire` needs a frame of 1,000 bytes or more within 100 us. A double-bit ECC injection outside a reset window cannot be checked by the reference, and several bound checks and monitors name internal signals, so renaming them breaks the testbench build. The statistics event check at the unit ports was never seen to fail on a realistic broken copy, because both of its sources are cleared by the same reset as the statistics unit (`tests/top/README_regs.rst`). The reference bounds counters 52 and 53 (express frames forwarded) within 2 us of a class write instead of counting them exactly. The coverage scenario `pll_lock_loss` relies on the lock-loss and relock timing of the simulation PLL model, not on device data.
11. The reference places a fragment near a maximum frame length write by the order rule (no later fragment of a T-CONT on an older value than an earlier one) only when its frame left, or when nothing but OVERSIZE could have dropped it, and takes the others both ways. In `collide_maxlen` only one fragment falls in each write's window, so the order check can fail only in the self-test. The window W1 assumes no backlog in the port's header FIFO, and the header-to-classifier time behind it was measured at one phase; `collide_maxlen_phase` moves only MAC A against core_clk. The OVERRUN, CLOCK_LOSS and NO_BUFFER outcomes of `maxlen_races` are exact only in the scenario's own counter reads, since the reference bounds them inside event windows (`tests/top/README.rst`).
12. Frames queued at a core reset stay counted as committed and are never counted as dropped or forwarded (DR-17, stated in the specification and checked by `dr17_queued`).
13. The Murphi models are cut down. The ownership model checks one port and one link in six cuts, four of them with one T-CONT in the normal class; the express cut has one T-CONT whose class changes, and the two-queue cut an express-capable T-CONT and a normal one with the pause and the headroom rule, so the headroom is checked with one express T-CONT of one context only. Three cuts take the answers and the reader's free in one step. With one link it cannot show that one link's waiting pop does not hold back the other link's free, which only the cell manager's unit copies check, and it leaves out the DRR deficits and laps and the cycle timing of the express class (`model/murphi/ownership.md`, with the full list). In the release run (`make -j3 model` at 68c87bf, load average 5 to 9) the cuts took 32 to 130 s of their 300 s, and at a load average of 12 to 35 they took 42 to 138 s; the document estimates a time-out at a load average of about 37. The ownership model keeps one free list, so the two lists of the RTL, their refill rule and their turns are checked only by the cell manager's unit cases. The admission loop model leaves out decision-FIFO back-pressure, configuration writes and resets (`model/murphi/admission_loop.md`). The admission model's tests were written from the specification, but the model is a header-only file, so its code was visible through the API. `make model` needs the Debian package rumur and `make curves` the Python package matplotlib; `.ci/run` installs neither, because neither target is in CI.
14. The first initialization of the classifier after configuration relies on its context RAM holding zero, as the configured device does; a four-state run with unknown memories fails (`runs/four-state-top.md`).
15. The distance between a sweep visit and a fragment cannot be seen at the ports, so the DR-27 cases would not notice if a change of the forced-visit pattern stopped covering every distance. Release 1.4 forces a visit only after 1,024 cycles without one, so the visits of these cases are now mostly unforced; the cases pass, but whether they still reach every distance was not examined. The statistics testbench sends no OVERSIZE drop on the egress stream, which never carries one. The core unit case `cut_oversize` checks OVERRUN at the 9,216-byte device maximum only, since the core model has no maximum per T-CONT. The DR-32 row gives the longest acknowledge as 12 cycles, counted another way than the 8 to 11 cycles of the `dr32` case.
16. A flush request of egress that fell without a core reset would leak the cells of a frame already popped. The reset controller always follows a flush with a core reset, so this cannot happen in the design, and the specification states it. A free of one link also waits behind a later pop of that link that reached the cell manager's request register first, which costs latency only.
17. Each port engine keeps a flush flop of its own only because the flop's input holds a term of its own engine (held clear while the engine is quiet), and only the flop count of the core pipeline (6,166) shows that synthesis kept it; with identical inputs synthesis merged the four flops of a receive device into one, whose fan-out was the worst core_clk path on two grade 7 seeds of `runs/g7-margin.md` and on core seeds of `runs/core-ooc-g7.md`. The port engines tell the head mark 0xFFF from a cell by its two top bits, which holds because cells never exceed 0xBFF; an assertion checks it in simulation only. The receive FIFOs' split Gray decode relies on synthesis not folding the two halves back into one chain, which only the placed runs show.
18. The egress link-fill testbench repeats about 20 lines of the egress unit testbench's link receiver and the cell manager testbench's port setup, and the broken-copy runners of the cell manager and the egress share the shape of their loop; they were left as they are. Two of the egress broken copies (`round_skip_off`, `fitting_head_passed`) match lines of the scheduler by text, so a rewrite of those lines breaks them.
19. The receive training is checked in simulation with a simplified eye: jitter on the data edges only (up to 450 ps either way, standing for the pin window, the duty cycle and the jitter together), an IDDRX2F model without a setup and hold window, and taps within 112 to 500 ps of an edge, about 15 per edge, excluded from the map compare. The skews of `eye_scan` were chosen with a model outside the repository, and the two-tap centering check rests on them and on the fixed seeds. `eye_skewed_out` assumes that the port never reaches SYNC by chance with a pair on the bit edge. The DR-35 check takes the header FIFO peak of the whole run (bound 8) under light traffic. In `eye_during_traffic` 23 of 176 counters are bounded by the clock-loss window instead of exact. A receive reset, a core reset and a tap write to the other device during a sweep run at the pins in CI (`eye_reset_rx`, `eye_reset_core`, `eye_other_device`), with every edge of `irq_n` counted for bits 10 and 11; a board reset during a sweep does not, and is left to the receiver unit testbench `tb_rx_training`. The other scenarios keep the clock placement of release 1.1, which samples 275 and 725 ps into the bit and is right only because they run without jitter. With `+rx_budget=1` they run with the jitter and skew that the receive budget at the preset allows and the clock at mid-bit, and all 44 of them at commit 88d5db8 passed so, but CI runs them without it, because it makes them 2.4 times slower, and the three express scenarios added later were not run with it (`tests/top/README.rst`, Receive budget in the other scenarios). The broken copy `move_inverted` is caught by the DELAYF model's check of a MOVE given at an end of the range, before any check of the scenario. Planted faults M017 and M020 survive and are marked equivalent, M020 only against the specification (the engine starts one receive cycle later after a reset). The lane checker's unit test does not run on Icarus 13, which crashes on it, and the DELAYF model has a separate delay-line construct for Verilator and for Icarus. The tap engine's registered terms (the all-held compare, the goal, span and direction of each pair, the zero-count flags) are checked by simulation assertions where they are used, each seen to fire on a broken copy in `tb_rx_training`; the changed flags still trail a tap write by one or two cycles without an assertion, which only moves the batch a cycle later.
20. The statistics unit is asked for 102.8 M slots/s against its 100 M/s in a drain of buffered express frames at up to 6.94 M frames/s on each link, and 115.3 M/s with a clear sweep, so core events wait in the drain; with a sweep during such a drain the payload FIFOs of 10-byte fragments overflow when the express hard limits total more than about 1,800 cells. These figures are arithmetic and were not simulated (`runs/express-counters.md`).
21. The broken copies of the express rules in the statistics unit and in admission were built and run by hand, each into its unit testbench, and are not make targets (`runs/express-counters.md`, `runs/ooc-admission.md`, section Express class). Two faults planted in the transmitter's word selects (a cut END entry sent as its word, data words sent during a flush) pass the egress unit testbench; a one-off equality proof with Yosys found both, and it is not a make target either (`runs/egress-tx-g7.md`).
22. Two frames of one link whose last fragments end within 8 ns of each other at the pins of different ports are enqueued in either order: a record is stamped to 2 ns and a port's latency from the pins depends on its lane alignment by up to 6 ns. The frame that leaves second then waits for the other's link time, so it can pass 2 us when the other frame is long; one more queue that joins within 8 cycles is marked so that no later frame goes between them. In the 28 latency runs 74 of 4,271 frames that met their link idle had a frame of the link ahead that ended after them, the worst at 1.859 us; the testbench names such frames only when one passes the bound, so whether each of the 74 ended within 8 ns was not checked. The order also needs every earlier end fragment to reach the write engine within ORDER_WAIT (32 cycles) of its end: with a context table write every 1.6 us during a burst of 10-byte fragments a record waits up to 78 cycles, and frames that end up to about 0.5 us apart can then be enqueued out of order (specification, Commit order). A record that waits more than 128 cycles in its header FIFO gets a stamp 1.28 us late. A burst inside the traffic contract can need more admission decisions than the 73.8 M/s of the slots, which the specification's traffic contract calls congestion of admission; neither the first byte nor the order is claimed under it. With 128 contexts per port primed and their end fragments sent back to back on all eight ports, records wait up to 939 cycles (DR-58), and with all 256 contexts of every port primed a frame that ends at the end of the run would leave about 15.6 us after its last fragment (DR-62, arithmetic of the review, not run).
23. The requirements' 192 KB holds about 260 us of full-rate upstream while the switch pauses. That holds for 1,518-byte frames (24 cells each, 260 us at 6 Gb/s) but not for small frames: cells of 64 bytes are filled per frame, so a 65-byte frame takes two cells and the buffer holds 1,536 such frames, 143 us of 65-byte frames at 6 Gb/s (specification, Sizes and margins). A pause of more than about 143 us of 65-byte frames at 6 Gb/s therefore drops frames with RESERVE or NO_BUFFER. Meeting it would need cells shared by frames, which the per-frame chains and the cell ownership rules do not allow; it was not attempted.
24. The first byte at the pins was not measured with register writes during a 1 Gb/s burst of 10-byte fragments on every port. The core unit case `burst_fair_writes` shows the header waits then: with a context table write every 1.6 us, the highest SPI write rate, a record waits up to 78 cycles from its FIFO write to its pop, against 19 with a lap alone, which would add about 0.6 us to the first byte. The window of a maximum frame length write rests on header records that reach the head of their FIFO being popped within 16 cycles (design review table, DR-50), and no committed test checks that; a probe of the review, not committed, saw 10 at most on the release RTL. The burst cases read the lap visits from an internal signal of the classifier.
25. The latency scenarios check the first byte of the frames that meet their link idle, 112 to 190 of 1,600 in a run, and print the header and payload FIFO peaks without checking them. That no lap runs in the bursts of `latency_interleave` and `latency_min_frag` rests on AGE_TICK written to its maximum, and the testbench prints the number of laps and the longest without checking either. The first-byte offsets of the pins (8 ns and 7.5 ns) assume the MAC model without its eye option and no ppm offset. `maxlen_full_rate` runs at 750 Mb/s straight into a 1 Gb/s burst, which is outside the traffic contract; it passes and was left as it is.
26. A stress probe of the core alone with device flushes at full rate, written for the review of the release 1.4 fixes and not committed, disagreed with its own reference on 3 of 4 seeds on the first fix and on 2 of 3 seeds on the release 1.3 RTL. It was not traced, so whether the probe's flush model or the RTL is at fault is not known.
27. `make core-mutants`, outside CI, fails: the search line of its fault 7 stopped matching the RTL at commit 6ca1ebf, and its fault 1 (the forwarding of `cur` removed) survives the core unit testbench, also with the testbench of commit 4ac8b29. Both were found while the commit order cases were written and were not traced.
28. Some parts of the commit order and the first mark have no test of their own. A device is left out of the order after 8 core cycles without an activity edge; the core unit testbench has no clock monitor, so its flush case leaves the device out only from the flush request, and the top-level clock-loss scenarios pass without checking when. The review's case of a delayed flush after four quick ones (DR-55) is not a committed test. The mark of a second queue within 8 cycles is reached by `latency_min_frag` at the pins but has no egress unit case, and the egress first-visit cases time the take against the path of an ordinary take (18 to 20 cycles), not against the specification. The core unit cases model the end time as the specification gives it, with exact stamps, so the 2 ns sampling of the receive devices is checked only at the pins, by `latency_close_ends`, at one seed.
29. The free list's limit of three grants in a row is what keeps the egress readers fed when every port starts long fragments together. Before the link-fill testbench's stand-in write engine took the limit, it popped a cell in every cycle: the cell manager's stage C then waited behind a link write in every cycle, a pop held in its grant register kept the readers' chain walks waiting up to 22 cycles, one link filled 93.83 % of its words (`all256_mixed_q0`, bound 95 %) and `share_1518_1_24_idle` sent one frame with wrong bytes and a bad END. Why the frame left bad was not traced; the limit is checked only from the write engine's ports (`long_fragment_grants`). The refill rule (no refill while a free in stage C would splice into a list with one cell left, nor in the cycle after a splice into it) is checked at the cell manager's ports only in `free_list_one_list` and `free_list_splice`, and its stage C half only through the absence of same-cycle races. The rule puts stage C on the refill copy's read address, the worst path of the cell manager alone on seed 2 (132.47 MHz against 133).
30. `latency_cell_burst` takes about 7 minutes a run, most of it the end-of-run counter reads of 649 contexts, and checks two or three frames with the link idle per run, with sweep laps running. Verilator 5.046 pushed onto the wrong queue of an array of queues indexed by a loop variable in a first version of the scenario, which now uses one flat queue; the other scenarios were not searched for that pattern beyond `tb_check_queues.sv`.

