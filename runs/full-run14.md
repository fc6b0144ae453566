# Full chip with the pop and free of the egress, both grades

`make -j8 -k` of the four seeds of each grade at commit f1ff817, from a clean worktree. Against run 12 (the best state of the grade 7 work, commit 6fb5eff), the egress pops a frame when it takes it and frees it after its reads (design review table, DR-22), the active lists keep each queue's head frame, and every receive data pair passes a fixed DELAYG (DR-23). The netlist has 35,451 LUT4, 28,552 FF and 182 EBR (174 before).

| Clock | Target | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 | g7 s2 | g7 s3 | g7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 100 | 109.24 | **99.67** | **98.61** | 107.96 | **98.60** | **94.91** | **90.29** | **87.59** |
| tx_clk | 125 | 179.69 | 175.38 | 179.79 | 173.01 | 150.92 | 150.01 | 148.08 | 152.25 |
| adm_clk | 75 | 111.51 | 113.88 | 113.19 | 118.23 | 97.27 | 106.09 | 101.98 | 102.83 |
| rx_a_clk | 125 | 185.74 | 181.13 | 166.94 | 182.78 | 162.97 | 149.95 | 156.30 | 156.45 |
| rx_b_clk | 125 | 168.01 | 171.44 | 177.37 | 165.84 | 141.74 | 156.08 | 142.65 | 153.68 |

Figures are MHz from nextpnr, bold misses. No hold violation, and the crossing check passed 3,764 paths on every run. Place and route took 1,276 to 1,484 s per run with eight side by side.

## Cause

Grade 8 still meets every clock on the committed seed and on seed 4, but seeds 2 and 3 fell below 100 MHz, and grade 7 lost 3 to 14 MHz on every seed. On all six misses the worst core_clk path is the same. It starts at the activation flops beside the egress T-CONT table in the middle of the die, crosses to the link's scheduler beside the right banks, and then runs through the list write priority (an activation has the list's write port first, so the pending and requeue writes and the next list read all wait on it) into the active list's pointer and count adders:

```
Info:   clk-to-q  0.40  0.40 Source egr.act_link_TRELLIS_FF_Q.Q
Info:    routing  2.63  3.03 Net egr.act_link (66,23) -> (93,44)
Info:      logic  0.18  3.21 Source egr.link[0].core_side.act_push_LUT4_Z.F
Info:    routing  1.82  5.03 Net egr.link[0].core_side.act_push (93,44) -> (98,69)
...
Info:      logic  0.18  7.32 Source egr.link[0].core_side.list_re_LUT4_Z.F
ERROR: Max frequency for clock '$glbnet$core_clk': 98.61 MHz (FAIL at 100.00 MHz)
```

(grade 8 seed 3). The old scheduler used the activation only for the list write, so the path did not exist before the pending register and the known-head entries of the DR-22 change. Below it, with arrivals of 9.5 to 10.5 ns on grade 7, are the link's deficit enable, read issue and chain-walk registers.

## Fix

The activation is registered once more on its way to each link (commit a9535ed), so the list write decision starts from a flop that the placer can put beside the link. It adds one core cycle to an activation as seen by egress. The egress unit tests, the egress link-fill testbench (unchanged 37 of 39) and seven top-level scenarios, among them the tx reset and collision scenarios, pass on that commit. Run 15 is the same flow on it.

The placement of grade 7 seed 1 is `full-run14.png`.
