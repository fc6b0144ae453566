# Grade 7 margin

Release 1.1 (bc1eb68) met core_clk on grade 7 seed 1 by 1.2 % (101.16 MHz) and rx_b_clk by 3.1 % (128.82 MHz), and seed 4 missed core_clk at 99.91 MHz. A fresh `make release-all` of bc1eb68 in a clean checkout gave the same netlist sha256 (`bfca0008...`), the same bitstream hashes and the same figure on every clock of all eight runs, and its nextpnr logs are the "before" paths below. nextpnr reports one critical path per clock, so every row is the worst path of its clock and run, not a list of the worst few.

## Worst paths of release 1.1

core_clk, total and routing in ns:

| Run | Path | Total | Routing | Longest net |
|---|---|---|---|---|
| g7_s1 | cell manager free-list flag, refill decision, next-pointer read address into `next_ram[1]` | 9.89 | 7.99 | 2.28 ns, (80,43) to (85,68) |
| g7_s2 | cell manager `c_freed_hit[1]`, freed-count adder, freed RAM write data | 9.40 | 7.08 | 4.11 ns, (71,75) to (55,23) |
| g7_s3 | arbiter mask flop (placed in statistics), classifier header arbiter, `i_port` | 9.44 | 6.88 | 4.15 ns, (85,73) to (44,39) |
| g7_s4 | the same | 10.01 | 7.54 | 4.20 ns, (80,74) to (40,40) |
| g8_s1 | cell manager freed-update flag (`frd_valid` or `frd_spare_valid`, by its source line), stall decision, free push, free-list flag | 8.13 | 6.82 | 2.23 ns, (63,40) to (73,66) |
| g8_s2 | egress `act_read`, link 0 pending test, `loading` | 7.98 | 6.02 | 1.92 ns |
| g8_s3 | arbiter mask flop, classifier `i_port` | 8.75 | 6.43 | 3.48 ns |
| g8_s4 | the same | 8.45 | 6.27 | 3.89 ns |

The other clocks:

| Clock | Worst path, by run | Total, ns |
|---|---|---|
| rx_b_clk | Gray decode of a receive FIFO's read pointer into `rd_bin_seen` on g7_s1 (port 0 payload, six LUTs from (7,80) to (2,67), 5.85 ns routing), g8_s1 and g8_s2 (port 3 header); `rx_port` framer (`next_candidate` into itself or into the `port_sync` flop) on g7_s3, g7_s4, g8_s3, g8_s4; header decoder into `hit_reserve` on g7_s2 | 5.58 to 7.76 |
| rx_a_clk | the same Gray decode on g7_s2; `rx_port` framer, decoder and `port_sync` on g7_s1, g7_s3, g7_s4, g8_s2, g8_s4; header FIFO full flag on g8_s1 and g8_s3 | 5.31 to 6.36 |
| tx_clk | every run: the flush synchronizer that synthesis shares between the two links, into link 1 training or link 0 head slot (longest net 1.03 to 1.91 ns, (112,62) to (112,32) on g7_s1) | 5.52 to 7.33 |
| adm_clk | every run: the admission loop's WRED average, `w_total` carry chains into `w_avg_step` | 8.25 to 9.88 |

Two thirds to four fifths of every path is routing. The paths on tx_clk and adm_clk recur on all eight runs but leave 9 % or more on grade 7, so they were left alone.

## Causes and fixes

The receivers alone reach 172 to 189 MHz, and the FIFO level was already formed from a registered binary read pointer. The slow part was the register before it: the Gray decode of the synchronized pointer, which synthesis mapped on the full chip as one chain of six LUTs sharing each bit with the next. `async_fifo` has a new parameter `SPLIT_DECODE`, set only on the eight header and payload FIFOs of each receive device. It decodes the upper half of the pointer in one write cycle and the lower half in the next. The level then shows the reads of the last two write cycles late instead of one, at most two entries with the slower core clock. Writes are counted at once as before, so the three cycles of writes in flight that the framer's spare words and entries cover are unchanged. The other FIFOs keep the default and their behaviour. The specification's paragraph on `async_fifo` in Clocks says so.

Every `core_rr_arbiter` reset its mask to all ones and then loaded `~((last << 1) - 1)`, whose bit 0 is always zero. Bit 0 was therefore a flop with constant input, set by reset, and synthesis merged the eight of them (classifier and write engine) into one flop with 25 loads that the placer put in statistics, 4 ns from the classifier. The mask now resets to zero. With a zero mask the arbiter takes the lowest request, as the all-ones mask did, so every pick is the same, and bit 0 is a constant.

In the cell manager the freed-count update added `c_count` after the forwarding choice, so the late hit flag passed a 16-bit carry chain. The three sums (RAM word, newest and older forwarded word) are now formed from flops and the hit only selects, for 16 more CCU2C. The refill decision took five flops through two LUTs before steering the next-pointer read address. `fl_one || fl_many` is now kept in a flop of its own (`fl_any`), written from the same next values, so the decision is one LUT of four flops, and it picks last between the list head and the pop or walk address.

For the core pipeline alone, the worst path on both seeds ran from the write grant through a port engine's finish logic and the entry pop into the level counter of its fragment queue. Every `core_small_fifo` level is now the difference of its pointers, which is the same value in every cycle, and every user registers its compare. M004 of the planted faults, an equivalent fault on the deleted counter line, left the table.

## Full chip after the fixes

Commit 1a6e6cf (netlist sha256 `1ad1cdfe5134bc9bd2b9bd3d2338b318968ff003dda93f01560b6f4aa76d9a88`, synthesis 327 s), `make -k -j4 pnr-grade7` and then the two grade 8 runs, with the flow of `mk/top.mk` in a build folder of its own. Each run took 30 to 36 minutes beside other work on the machine. 37,421 LUT4 and 29,303 FF (37,507 and 29,202 before).

| Clock, MHz | Target | g7_s1 | g7_s2 | g7_s3 | g7_s4 | g8_s1 | g8_s2 |
|---|---|---|---|---|---|---|---|
| core_clk, before | 100 | 101.16 | 106.37 | 105.97 | **99.91** | 122.97 | 125.36 |
| core_clk, after | 100 | 106.52 | 111.01 | 109.55 | 106.00 | 121.89 | 123.62 |
| rx_b_clk, before | 125 | 128.82 | 152.77 | 157.04 | 141.98 | 151.65 | 158.91 |
| rx_b_clk, after | 125 | 152.95 | 145.79 | 131.42 | 134.05 | 170.30 | 163.37 |
| rx_a_clk, before | 125 | 162.07 | 164.37 | 166.89 | 157.11 | 187.20 | 188.43 |
| rx_a_clk, after | 125 | 161.94 | 157.70 | 158.70 | 169.20 | 181.26 | 188.15 |
| tx_clk, before | 125 | 140.21 | 139.78 | 151.15 | 136.44 | 171.26 | 171.79 |
| tx_clk, after | 125 | 140.10 | 143.16 | 149.97 | 147.15 | 162.34 | 155.71 |
| adm_clk, before | 75 | 104.48 | 103.73 | 104.88 | 101.25 | 118.95 | 121.23 |
| adm_clk, after | 75 | 101.36 | 103.52 | 99.01 | 101.15 | 120.05 | 119.05 |

No run reports a hold violation, and the crossing check passes on all of them (3,728 paths, none over). The count fell from 3,758 because the register hold rule now finds 3,156 paths into admission instead of 3,186; every other rule has the same count as before.

The placement of grade 7 seed 1 is `g7-margin-g7s1.png` (core red, egress green, receive devices A orange and B blue, buffer purple, admission cyan, cell manager magenta, statistics yellow-green, register bus teal).

Grade 7 meets every clock on all four seeds, and seed 1 has 6.5 % of margin on core_clk and 22 % on rx_b_clk. The worst core_clk paths after the fixes:

| Run | Path | Total | Routing | Longest net |
|---|---|---|---|---|
| g7_s1 | receive clock monitor `rx_clock_ok[1]` into the register bus read data | 9.39 | 7.66 | 2.62 ns, (55,72) to (55,32) |
| g7_s2 | device 1 flush request (a flop of the reset controller, shared with the receivers and write engine) through the classifier's header selection into `i_port` | 9.01 | 6.61 | 2.38 ns |
| g7_s3 | port engine 4 flush into its statistics event register | 9.13 | 7.20 | 1.39 ns |
| g7_s4 | as g7_s2 | 9.43 | 7.04 | 3.00 ns, (47,71) to (43,40) |

Grade 8 seeds 1 and 2 meet every clock by 21 % or more. Their core_clk fell by 1.1 and 1.7 MHz (121.89 and 123.62 MHz), with the cell manager's freed-update flag through the stall decision into the write enable of `next_ram[1]` (8.20 ns) and a register bus address into a write engine queue (8.09 ns, 2.38 ns from (49,26) to (88,26)) as the worst paths.

On rx_b_clk seeds 3 and 4 fell to 131.42 and 134.05 MHz. Their worst paths are the header FIFO's full flag of port 0 (the synchronized read pointer through the full compare on g7_s3, 7.61 ns, and the `wr_full` flop placed 24 rows from its compare on g7_s4, 7.46 ns), not the level.

## Units alone

| Unit, grade 7 | Seed | Before | After |
|---|---|---|---|
| core pipeline (`make -k -j2 core-ooc`), aim 133 MHz | 1 | 109.52 | 114.34 |
| | 2 | 115.30 | 107.76 |
| cell manager (`make ooc-cellmgr`), aim 133 MHz | 1 | 151.47 | 151.79 |

The before figures were run here on the release RTL and equal those of the earlier records. The cell manager alone is limited, as before, by the next-pointer EBR output into the free list head (6.59 ns, of which 5.05 ns is the EBR's clock to output). The fragment queue level has left the worst path of the core on both seeds. Both are now limited by the classifier's header selection: from a port engine's flush flop (seed 1, 8.75 ns, 6.33 ns routing) or state (seed 2, 9.28 ns, 6.87 ns routing) through the round-robin carry chain into the stage I registers, which the out-of-context record of the core had foreseen once the port engines passed it. Seed 2 fell by 7.5 MHz, within the spread of up to 13 MHz between the two seeds of one netlist that the same record shows.

## Tests

| Check | Result |
|---|---|
| `async_fifo` testbench, six lanes (two with `SPLIT_DECODE`), Icarus and Verilator | pass; the split lanes' level runs ahead of the fill by at most 2 (slow read) and 3 (fast read) |
| the same with the split lanes held to the bound of one cycle of lag | fails, 10,586 errors |
| the same with the lower half of the split decode shifted by one bit | fails, 58,153 errors |
| lint of common, cell manager, core and the whole top level | clean |
| cell manager testbench, seeds 1 and 2 | pass |
| `make cellmgr-copies` | 8 copies as expected (six caught by their own case, two pass) |
| core testbench with its reset test | pass; latency 6 and 13 cycles, rate 0.800 fragments per cycle, as the testbench requires |
| receiver tests (device with 2 long seeds and 12 sweeps, four-state run, lint) | pass |
| `make tb-top`, the 28 scenarios of the CI list | all pass |
| `make tb-regs`, the 13 register scenarios | all pass |
| cell manager port-depth check on the netlist | 44 ports, none over one level |
| planted faults of CI (`build/mutation/ci.ok`) | 15 caught, 0 not caught |
| `make core-mutants` | all 16 caught |
| `CHECK_JOBS=3 python3 tests/run_checks.py` on commit 00714fb, with the targets above up to date | 95 passed, 0 failed, 624 s; its synthesis of the whole design gave the same netlist sha256 as the runs |
| `dr1_full_rate` seed 5 on the release RTL and on this one | the same log but for four receive payload FIFOs, whose peak level is 7 instead of 6 because the level shows reads a cycle later; worst latency 2.025 us, 1.232 us with the link idle, on both |

## Not done

The long and rate scenarios, `make mutation-all`, the models, `make ooc-egress` and `make tb-regs-bad` were not run, and `.ci/run` was not run from a fresh clone. Grade 8 seeds 3 and 4 were not placed. The device flush path into the classifier's selection (two grade 7 seeds and the core alone) and the monitor path into the register bus read data (grade 7 seed 1) are the next candidates; both touch the receive flush or the register bus and were not changed here. The flush synchronizer of the two transmit links, which synthesis keeps only in link 1 and which is the worst tx_clk path of most runs, was not changed. Flop names in the reports come from their nets, so each path's source was told from the flop's source line in the netlist where the name was unclear.
