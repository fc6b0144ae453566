# Core pipeline out of context on grade 7

The classifier and write engine (`core_pipeline`) were placed and routed alone on the LFE5U-85F, CABGA554, speed grade 7, against 133 MHz, a third above the 100 MHz core clock. `make core-ooc` synthesizes the unit and places it with seeds 1 and 2:

```
yosys -p "read_slang <package, ram_sdp, rtl/core/*.sv> --top core_pipeline -DSYNTHESIS; synth_ecp5 -top core_pipeline -json core_pipeline.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --json core_pipeline.json --freq 133 --seed N
```

No option allows a timing failure, so every run below ended with nextpnr's error.

## Earlier runs, heap placer

| Run | Change | core_clk Fmax |
|---|---|---|
| 1 | first version | 52.5 MHz |
| 2 | classifier pipelined around registered table reads, shared grants registered | 80.0 MHz |
| 3 | port eligibility and the write-state RAM output registered | 95.1 MHz |
| 4 | payload skid | 91.9 MHz |
| 5 | early store request dropped | 96.1 MHz |
| 6 | write-state prefetch judged from a flop | 98.5 MHz (seed 2: 94.6 MHz) |

These runs used nextpnr's default heap placer. Run 6 is the state of the RTL at commit 48cd0f7 apart from the classifier's sweep change of commit 2362c31, which was not timed alone.

## Registered requests and a flatter merge

From here on the unit is placed with the static placer, as in the full-chip flow. The starting point is commit 7a717f6, which reaches 97.51 and 96.55 MHz (seeds 1 and 2) and 94.67 MHz with the heap placer on seed 1. Its worst path ran from a grant flop of the write engine through a port engine's finish logic and the write-state prefetch request into the read arbiter's carry chain, with three quarters of the delay in routing:

```
clk-to-q  0.46  0.46 Source write_engine.port[1].engine.ws_wr_grant_TRELLIS_FF_Q.Q
routing   1.37  1.83 Net write_engine.ws_wr_grant[1] (76,32) -> (62,33)
...
routing   2.13  6.87 ... (60,32) -> (89,35)   into write_engine.rd_grant.arbiter
...
setup     0.00 10.26 Source write_engine.port[5].engine.ws_rd_grant_TRELLIS_FF_Q.M
2.75 ns logic, 7.51 ns routing
```

We registered the write-state read and free-list requests in each port engine, so every request now reaches its arbiter from a flop. The store, buffer write, enqueue, abort and statistics requests were flops already. The registered read costs a cycle, and the rate case of the unit testbench (5-byte fragments that all miss the write-state cache) fell from 0.801 to 0.731 fragments per cycle against the 0.75 needed. We won that cycle back by planning an entry in the cycle it stops waiting, instead of in a state of its own, which brought the rate case back to 0.800.

The next reports showed paths inside one port engine, from its state through the word merge to the 128 merge-register flops, and these took the rest of the work. Each change below removed the logic that the worst path of the run before went through. The flush mode and the write enable come from flops. Whether an entry needs a write-state read is judged at its pop. The skid keeps its head word in a fixed register. Byte enables and the word-complete test come from a one-hot of the fill level, because the sums and compares were mapped to carry chains. The word's cell and position move on at the write grant. The merge no longer waits for a cell, so the cell check left the merge enables.

| Step | Change | Seed 1 | Seed 2 |
|---|---|---|---|
| base | commit 7a717f6 | 97.51 MHz | 96.55 MHz |
| 1 | read and free-list requests registered | 92.44 MHz | not run |
| 2 | plan merged into the decision wait | 93.48 MHz | not run |
| 3 | flush flop, write-enable flop | 86.15 MHz | not run |
| 4 | read need judged at the pop, read done from a flop, fixed skid head | 96.83 MHz | 100.23 MHz |
| 5 | one-hot byte enables, finish fields sampled through the run (commit 04e2c1d) | 101.28 MHz | 100.47 MHz |
| 6 | word completion from the one-hot form | 100.74 MHz | 97.84 MHz |
| 7 | word cell moved at the write grant, frame bytes and head mark registered | 98.34 MHz | 102.88 MHz |
| 8 | overflow and byte-count tests without carry chains | 106.39 MHz | 103.81 MHz |
| 9 | merge without the cell check | 111.93 MHz | 98.67 MHz |
| 10 | skip flop, merge enables reordered | 106.80 MHz | 102.05 MHz |
| 11 | FIFO flags in flops, not kept | 97.35 MHz | 98.52 MHz |
| 12 | granted cell enters the port's cell queue a cycle later, not kept | 102.42 MHz | 104.67 MHz |
| final | `make -k -j2 core-ooc`, RTL of commit c5b16f4 (step 10) | 106.80 MHz | 102.05 MHz |

Steps 1 to 12 were timed from copies of the RTL with the same commands, and `make core-ooc` on the RTL of step 10 gave the same figures to the last digit. The two seeds of one netlist differ by up to 13 MHz, so a single run says little about a single change. Step 11 failed: the empty and full flags of the small FIFOs were made flops, which put the level's carry chain and the compare into the path from the grants through the entry pop, and that path became the worst on both seeds. The FIFO was left as it was.

The final run is step 10 through `make core-ooc`. Its worst path on seed 2 starts at a port engine's state, crosses the engine twice and ends in the level counter of the engine's cell FIFO, through the free-list push:

```
clk-to-q  0.46  0.46 Source write_engine.port[5].engine.pay_pop_..._TRELLIS_FF_Q.Q
routing   1.73  2.19 Net ... (65,59) -> (46,56)
routing   2.00  5.47 Net write_engine.port[6].engine.writing_LUT4_B_Z[1] (46,56) -> (66,37)
routing   2.40  8.08 Net write_engine.port[6].engine.cells_push (66,37) -> (45,50)
setup     0.00  9.80 ... cell FIFO level, carry chain into its flop
2.25 ns logic, 7.55 ns routing
```

On seed 1 (9.36 ns) the worst path runs from the registered write-state read grant through a port engine's plan into its payload pop, with two hops of 2.1 ns.

Step 12 also failed. It registered the push of a granted cell into the port's cell queue, which then counted as full from 15 entries. The path above left the worst list, seed 1 was then limited by the classifier's header selection (9.76 ns, into the round-robin carry chain and the stage I port register) and seed 2 by the plan (9.55 ns). The unit testbench passed, but the top-level scenario `resets` (seed 4) reported frame 209 of port 4 (Port-ID 0x410, 85 bytes) missing before a later frame. The cause was not found, so the change was taken out, and with the RTL of step 10 the scenario passes again.

## Registered header pop

The full chip of run 5 showed the classifier's pop of a header FIFO at the left edge as the worst core_clk path, so the pop now leaves a register in the table read stage and a port stays passed over one cycle longer (commit 68d21a7). `make core-ooc` on that RTL:

| Run | Seed 1 | Seed 2 |
|---|---|---|
| RTL of c5b16f4 | 106.80 MHz | 102.05 MHz |
| registered pop, 68d21a7 | 107.42 MHz | 106.41 MHz |

The worst paths now start in a port engine's flush register (seed 1, 9.31 ns with 7.02 ns of routing, into the word count carry chain) and end in the classifier's stage I port register (seed 2, 9.40 ns, 6.68 ns of routing). The aim of 133 MHz is still missed by a fifth.

## Rates and latency at the top level

The CI scenarios of the top-level testbench (`make tb-top`) and `dr8_rates` of the long list were run on commit 7a717f6 and on the RTL of c5b16f4. All 14 CI scenarios pass on c5b16f4, and so do `dr8_rates` (seed 22) and `dr1_full_rate` (seed 24).

| Figure | 7a717f6 | c5b16f4 |
|---|---|---|
| `dr1_full_rate` seed 5, first byte with the link idle, worst | 0.906 us | 0.917 us |
| `dr1_full_rate` seed 24, first byte with the link idle, worst | 0.939 us | 0.966 us |
| `dr8_rates`, write and read slots at 6 Gb/s in | 49.5 %, 49.4 % | 49.5 %, 49.4 % |
| `dr8_rates`, drain after the pause | 49.0 %, 77.7 %, 6.51 Gb/s out | 49.0 %, 77.6 %, 6.57 Gb/s out |
| `dr8_rates`, 1 Gb/s burst on every port | 66.0 %, 65.9 %, 6.83 Gb/s out | 66.0 %, 65.8 %, 6.83 Gb/s out |
| `dr8_rates`, peak payload and header FIFO fill | 12 and 1 of 512 | 12 and 1 of 512 |
| unit rate case, 5-byte fragments | 0.801 per cycle | 0.800 per cycle |

The planted faults of the core (`make core-mutants`) were all caught, 16 of 16. Four of them (rows 10 to 13) ran while the RTL of step 12 was in the tree, and the fault on the word-complete test is now caught by the assertion that compares it with the one-hot form.

Synthesis of the unit alone now gives 10,110 LUT4, 6,036 FF, 22 DP16KD and 222 DPR16X4, against 9,736 LUT4 and 6,003 FF at the start.

## What is not met or not checked

The aim of 133 MHz is not met. The worst paths run inside one port engine, and three quarters of each is routing between parts of the same engine that the placer spreads over 20 to 35 columns, because the merge register is pulled toward the shared write-state RAM and buffer write multiplexer. The next steps would be a merge register stage between the rotated payload word and the 128 merge flops, and a region per port engine.

The classifier did not change. Its selection path (flush request, header eligibility, round-robin carry chain, stage I registers) reached 8.9 ns in step 9 and 9.8 ns in step 12, so it limits the unit near 102 to 112 MHz once the port engines pass it.

The full chip was not placed with this RTL.

## Merge register stage, pointer flags and the selection loop

`make -k -j2 core-ooc` on the RTL of commit 4a1991a, the core of full-chip runs 12 and 13. Each step below was timed from the working tree with the same commands, and steps a to c on seed 1 only or until the next change was ready.

| Step | Change | Seed 1 | Seed 2 |
|---|---|---|---|
| base | registered header pop, 68d21a7 | 107.42 MHz | 106.41 MHz |
| a | merge register stage: rotated word and byte enables registered before the merge flops | 97.94 MHz | not run |
| b | with the small FIFOs' empty and full taken from pointers with a wrap bit (778e983) | 110.45 MHz | 104.66 MHz |
| c | with the classifier's stage I and A ports one-hot in flops | 108.57 MHz | stopped |
| final | with the skid level by a case and the head mark told by its two top bits (4a1991a) | 110.28 MHz | 117.56 MHz |

The base run's worst path on seed 1 ran from the flush flop, which synthesis shares between the four engines of a device, through the free-list push of port engine 6 into the level counter of its cell FIFO, a carry chain 38 rows away from the engine (9.31 ns). Step a alone left that path in place, and seed 1 fell to 97.94 MHz. Step b removed the level counter from every FIFO whose level nobody reads and made the push an enable of the write pointer, after which both seeds were limited by the classifier's header selection, from the arbiter's carry chain into the stage I port register. Step c took the port decoder out of that loop, and the final step the 2-bit carry chain of the skid level behind the payload pop.

The final run's worst paths are inside one port engine again, from `fill` through the byte enables and the word-complete test back into `fill` on seed 1 (9.07 ns, 7.15 ns of routing between (71,52), (75,33) and (72,39)), and from the abort-free arbiter's grant through port engine 1's finish logic on seed 2 (8.51 ns, 6.16 ns of routing). The aim of 133 MHz is still missed by 17 % on seed 1 and 12 % on seed 2, and three quarters of each path is still routing between parts of one engine.

The merge stage adds no cycle: the unit testbench's latency case still measures 5 cycles from the header pop to the event and 13 from the decision to the enqueue, and its rate case 0.800 fragments per cycle. Synthesis of the unit alone gives 9,863 LUT4, 6,444 FF, 22 DP16KD and 222 DPR16X4 (10,110 LUT4 and 6,036 FF before), the 408 added flops being mostly the merge registers.

Not tried: keeping the shared flush flop apart per engine (a keep attribute on the register did not stop synthesis from merging it), and a register between the classifier's cells-added sum and its event push, which limits three seeds of full-chip run 13.
