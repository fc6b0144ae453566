# Full chip on grade 7 with the core paths of run 10 shortened

`make -j4 -k` of `g7_s1` to `g7_s4` at commit 6fb5eff (RTL of 4a1991a), from a clean worktree, with the EBR-only floorplan, and `g8_s1` alone beside them. Against run 10 (9681399) only the core pipeline changed.

## Cause

Run 10 missed core_clk on seeds 2 and 4 inside port engine 0, from the write-state RAM's registered answer through the plan into `orphan` and `outcome`, and the next endpoints of all four seeds were the classifier's header selection (`i_port`, the header arbiter's grant) and the port engines' `writing` logic. Out of context (`make core-ooc`) the port engines limited the unit through the free-list push into the cell FIFO's level counter, a carry chain, and the classifier through a decoder of its stage I port in front of the round-robin carry chain. The regions of run 11 could not hold the engines together, so this run shortens the logic instead.

## Fix

| Change | Logic removed from the path |
|---|---|
| merge register stage in each port engine: the rotated payload word and its byte enables are registered before the 128 merge flops | rotation and one-hot decode in front of the merge flops; no added cycle |
| small FIFOs of the core take empty and full from pointers with a wrap bit | the push and pop no longer enter a level carry chain (the level is kept where it is read) |
| classifier holds the ports of stages I and A one-hot in flops | the decoder in the selection loop |
| skid level of each port engine by a case | a 2-bit carry chain behind the payload pop |
| the plan tells the head mark 0xFFF from a cell by its two top bits (cells end at 0xBFF) | a LUT level of the 12-bit compare on the write-state answer |

The core unit test (`make core-test`, latency case 13 cycles from decision to enqueue and rate case 0.800 fragments per cycle, both unchanged) and the core reset test pass, and an assertion compares the two-bit mark test with the full compare at every plan. The top-level scenarios `resets`, `dr2_reset_and_clock`, `dr3_rx_resets`, `reset_rx_a`, `reset_rx_b` and `reset_core` passed on the testbench built from commit 778e983 (reset change, merge stage and FIFO flags, without the last three rows). The synthesized design grew by 549 LUT4 and 392 FF (35,186 and 27,906), the flops being the merge registers of the eight engines.

## Result

| Clock | Target | run 10 s1 | s2 | s3 | s4 | run 12 s1 | s2 | s3 | s4 | run 12 g8 s1 |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clk | 100 | 101.54 | **93.84** | 102.32 | **97.64** | **97.51** | 104.46 | **98.77** | 101.20 | 111.05 |
| tx_clk | 125 | 156.54 | 162.47 | 161.52 | 158.53 | 151.40 | 156.30 | 153.92 | 148.13 | 149.14 |
| adm_clk | 75 | 104.91 | 94.85 | 102.18 | 96.72 | 101.49 | 102.10 | 101.26 | 96.24 | 116.71 |
| rx_a_clk | 125 | 142.67 | 128.14 | 150.78 | 130.51 | 147.54 | 139.61 | 149.72 | 142.25 | 179.18 |
| rx_b_clk | 125 | **124.32** | 137.17 | 138.93 | 142.96 | 153.80 | 142.15 | 152.84 | 150.88 | 178.28 |

Figures are MHz from nextpnr, bold misses. No hold violation on any run, and the crossing check passed all 3,764 crossing paths on all five. Place and route took 1,275 to 1,349 s per grade 7 run and 1,225 s for grade 8, five side by side.

Seeds 2 and 4 meet every clock, and grade 8 seed 1 still closes. The core pipeline left the worst paths on every seed: the latest core_clk endpoint outside egress arrives at 9.55 ns on seed 1 (classifier `select_init`), 9.10 ns on seed 2, 9.08 ns on seed 3 and 9.75 ns on seed 4 (the cell manager's next-pointer write enable). Seeds 1 and 3 miss core_clk only in the DRR logic of egress, 10 and 12 endpoints after 9.8 ns, all at a link's `deficit` or `park_now` register:

```
Info: Max frequency for clock '$glbnet$core_clk': 97.51 MHz (FAIL at 100.00 MHz)
Info:   clk-to-q  0.46  0.46 Source egr.table_word_TRELLIS_FF_Q_19.Q
Info:    routing  1.96  2.42 Net egr.table_word[19] (76,24) -> (76,47)
Info:    routing  2.86  5.48 Net egr.link[0].core_side.quantum_bytes[1] (76,47) -> (104,68)
Info:      setup  0.00 10.26 Source egr.link[0].core_side.deficit_TRELLIS_FF_Q_3.DI
```

The T-CONT table that feeds both deficit adders sits in the upper EBR row beside the register bus (x 73 to 78, y 21 to 24), while both links' core sides are placed around x 107, y 61 to 66. Seed 3's worst path starts at the link flush register and also ends in the DRR logic (`park_now`, 10.12 ns). The egress scheduler is being rewritten for DR-22, so its logic was not changed here, and the next run moves the table beside the links in the floorplan (run 13).

The placement of grade 7 seed 1 is `full-run12.png`.
