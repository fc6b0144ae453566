# Full chip on grade 7 with the receive reset request registered beside each monitor

`make -j4 -k` of `g7_s1` to `g7_s4` at commit 9681399, from a clean worktree, `--placer static`, with the EBR floorplan of run 7. Against run 7 (68d21a7) only the reset path changed.

## Cause

In run 7 the register bus's reset request reached the sequencer of MAC B's receive monitor through logic. `request` was the OR of the RESET_CTRL level, a flop of the register bus at the top of the die, and the pulse stretcher's `pulse_count != 0`, and it went straight into the monitor's next-state logic and from there into its output flops (`div_reset`, `eclk_stop` and the others). The monitor is pulled toward the left edge by its outputs to the bank 6 gearboxes and FIFO resets, and toward the classifier by `dev_flush_req`, so the request crossed the die once from the register bus to the OR gate and a second time from there to the monitor, 10.08 ns in all with 8.17 ns of routing. The core hold and the classifier's flush acknowledge entered the same next-state logic in the same way.

## Fix

The reset controller registers `request`, and each monitor registers the request, the core hold and `dev_flush_ack` again before its sequencer uses them (`request_seen`, `hold_seen`, `ack_seen`). Every input of a monitor's state machine is now a flop beside it, apart from its own activity synchronizer. A monitor reacts three core cycles after the RESET_CTRL write instead of one, which leaves every step and its order unchanged. One hazard followed from the registered acknowledge: a monitor asked down again in its last recovery step, after `dev_flush_req` had fallen, would have seen the acknowledge of the last flush and skipped the new handshake. It now waits in that step until it sees the acknowledge fall. The reset controller test (`tb_reset_ctrl`), the step-length test (`tb_reset_ctrl_steps`), the core unit test and the core reset test pass. The top-level reset scenarios were not run on this commit.

## Result

| Clock | Target | run 7 s1 | s2 | s3 | s4 | run 10 s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 100 | **99.17** | **99.84** | 100.12 | 103.27 | 101.54 | **93.84** | 102.32 | **97.64** |
| tx_clk | 125 | 144.07 | 152.56 | 149.43 | 147.54 | 156.54 | 162.47 | 161.52 | 158.53 |
| adm_clk | 75 | 98.57 | 92.96 | 93.01 | 92.04 | 104.91 | 94.85 | 102.18 | 96.72 |
| rx_a_clk | 125 | 151.01 | 146.86 | 144.01 | 149.75 | 142.67 | 128.14 | 150.78 | 130.51 |
| rx_b_clk | 125 | 143.47 | 146.26 | 156.86 | 147.62 | **124.32** | 137.17 | 138.93 | 142.96 |

Figures are MHz from nextpnr, bold misses. No hold violation on any run, and the crossing check passed 3,730 paths on all four. Place and route took 1,364 to 1,462 s per run with four side by side.

The reset request left the worst paths. On seed 1 the monitor endpoints now arrive at 8.47 to 8.49 ns (10.08 ns in run 7), and only 4 of 47,714 core_clk endpoints arrive after 9.5 ns, all at the deficit register of link 0, from the T-CONT table copy by the register bus:

```
Info: Max frequency for clock '$glbnet$core_clk': 101.54 MHz (PASS at 100.00 MHz)
Info:   clk-to-q  0.46  0.46 Source egr.table_word_TRELLIS_FF_Q_24.Q
Info:      setup  0.00  9.85 Source egr.link[0].core_side.deficit_TRELLIS_FF_Q_13.DI
```

Seed 3 meets every clock. Seed 1 now meets core_clk but misses rx_b_clk by 0.5 %, in the header FIFO level of MAC B's port 0 (8.04 ns, of which 5.71 ns are short detours between x 2 and 6 near the bottom left corner, where the receivers of MAC B's ports 0 and 1 put 1,649 cells into x 0 to 10, y 72 to 90 and little else is placed). Seeds 2 and 4 miss core_clk inside port engine 0, from the write-state RAM's registered answer through the plan into `orphan` and `outcome` (10.66 and 10.24 ns), with one route of 2.6 to 2.8 ns between two halves of the same engine, from (72,66) to (52,43). The port engines are spread over x 18 to 72 (10th to 90th percentile of their cells on seed 2).

So the committed seed is met for core_clk for the first time, but not for every clock on the same seed, and the next limits are the spread of the port engines and the egress DRR logic. The next run adds a region per port engine (run 11).

The placement of seed 1 is `full-run10.png`.
