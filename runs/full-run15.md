# Full chip with the activation registered beside each link

`make -j8 -k` of the four seeds of each grade at commit a9535ed, from a clean worktree. Against run 14 (f1ff817) only the activation register beside each link is new.

| Clock | Target | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 | g7 s2 | g7 s3 | g7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 100 | **97.52** | **99.59** | 100.95 | **99.12** | 101.73 | **91.67** | **99.35** | **97.58** |
| tx_clk | 125 | 170.27 | 175.04 | 158.50 | 178.79 | 130.68 | 146.48 | 151.06 | 142.80 |
| adm_clk | 75 | 114.31 | 119.27 | 117.37 | 112.35 | 99.69 | 99.99 | 99.84 | 98.84 |
| rx_a_clk | 125 | 178.89 | 160.77 | 166.58 | 169.89 | 150.51 | 150.63 | 156.76 | 151.40 |
| rx_b_clk | 125 | 170.68 | 159.29 | 171.23 | 181.03 | 132.68 | 142.15 | 131.75 | 146.28 |

Figures are MHz from nextpnr, bold misses. No hold violation, and the crossing check passed 3,732 paths on every run. 35,233 LUT4, 28,563 FF and 182 EBR.

The activation left the worst paths, and grade 7 seed 1 met every clock, but no grade met the rule of the committed seed and one other. A second build of the same commit in another clean worktree (`make release`) gave the same netlist (sha256 `20fb6d1d...`), the same figures for both seed 1 runs and the same grade 7 bitstream (sha256 `8a014b47...`).

## Cause

On every run the core_clk endpoints that arrive latest are the deficit registers of both links (9.8 to 10.9 ns), with the buffer read enable of egress behind them. The path starts at the T-CONT table word in the middle of the die, crosses to the link beside the right banks (2.4 to 4.0 ns of routing), and then goes through the zero test of the quantum and the 20-bit deficit adder:

```
Info:   clk-to-q  0.40  0.40 Source egr.table_word_TRELLIS_FF_Q_2.Q
Info:    routing  3.95  4.35 Net egr.table_word[24] (61,27) -> (101,61)
...
Info:      setup  0.00  10.25 Source egr.link[0].core_side.deficit_TRELLIS_FF_Q_13.DI
```

(grade 8 seed 1). Run 8 registered this path once before, when other long routes of the egress and the reset request took its place. Those are gone now.

## Fix

The quantum is registered beside each link before the adder uses it (commit 0de4862), one more core cycle in each visit of a queue. Run 16 is the same flow on it.

The placement of grade 7 seed 1 is `full-run15.png`.
