# Full chip on grade 7 with the egress T-CONT table fixed beside the links

`make -j5 -k` of `g7_s1` to `g7_s4` and `g8_s1` at commit ad4704f, from a clean worktree. Against run 12 (6fb5eff) only `flow/floorplan_top.py` changed, so the netlist is the same.

## Cause and fix

Seeds 1 and 3 of run 12 missed core_clk only in the DRR logic of egress, on paths from the T-CONT table copy (`egr.tcont_table`, one EBR, with its output register `table_word`) into a link's deficit adder or its park decision. The placer had put the table in the upper EBR row beside the register bus, near x 76, y 22, while both links' core sides sat around x 107, y 61 to 66, so the quantum and link bit crossed the die in two routes of about 2 and 2.9 ns. The floorplan fixed the table on the lower middle row, on the second free site past the buffer banks (x 116, y 70), about 10 columns and 7 rows from both core sides.

## Result

| Clock | Target | run 12 s1 | s2 | s3 | s4 | g8 s1 | run 13 s1 | s2 | s3 | s4 | g8 s1 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| core_clk | 100 | **97.51** | 104.46 | **98.77** | 101.20 | 111.05 | **89.82** | 106.09 | **99.53** | **98.52** | 114.63 |
| tx_clk | 125 | 151.40 | 156.30 | 153.92 | 148.13 | 149.14 | 145.56 | 159.77 | 149.77 | 139.82 | 171.82 |
| adm_clk | 75 | 101.49 | 102.10 | 101.26 | 96.24 | 116.71 | 99.06 | 99.57 | 98.91 | 97.55 | 112.51 |
| rx_a_clk | 125 | 147.54 | 139.61 | 149.72 | 142.25 | 179.18 | 146.86 | 140.11 | 154.06 | 155.01 | 175.25 |
| rx_b_clk | 125 | 153.80 | 142.15 | 152.84 | 150.88 | 178.28 | **117.62** | 140.73 | **120.18** | 155.91 | 147.67 |

Figures are MHz from nextpnr, bold misses. No hold violation and no crossing failure (3,764 paths) on any run. Place and route took 1,262 to 1,658 s per run, five side by side.

The move did what it was meant to do for egress: the latest egress endpoint now arrives at 9.70, 8.98, 9.07 and 8.93 ns on seeds 1 to 4, against 10.26 and 10.12 ns on seeds 1 and 3 of run 12. But the placement around it changed, and on three seeds the classifier's last stage took the lead, from the registered F stage through the cells-added sum into the event FIFO push and the entry push (11.13 ns on seed 1, 10.05 ns on seed 3, 10.15 ns on seed 4, with routes of 1.5 to 2.2 ns up to y 42 to 47 and back):

```
Info:   clk-to-q  0.46  0.46 Source core.classifier.f_bytes_after_TRELLIS_FF_Q_3.Q
Info:    routing  1.79  7.73 Net core.classifier.event_fifo.push[2] (68,65) -> (70,42)
Info:    routing  2.23 10.16 Net core.entry[32] (70,42) -> (67,67)
Info: 3.40 ns logic, 7.73 ns routing
```

Seeds 1 and 3 also missed rx_b_clk in the FIFO level logic of MAC B's port 0 (8.50 and 8.32 ns, over 6 ns of it in detours between x 2 and 6, y 71 to 87), the same receiver path that seed 1 of run 10 missed.

Only seed 2 meets every clock here, against seeds 2 and 4 in run 12, and the committed seed fell from 97.51 to 89.82 MHz, so the table went back to the placer (the floorplan of run 12 again) and run 12 stays the best state. Grade 8 seed 1 closes on both. The table site is worth trying again once the DR-22 scheduler has landed, together with a register between the classifier's cells-added sum and the event push.

The placement of grade 7 seed 1 is `full-run13.png`.
