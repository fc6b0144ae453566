# Full chip with the quantum registered beside each link

`make -j8 -k` of the four seeds of each grade at commit 0de4862, from a clean worktree. Against run 15 (a9535ed) only the quantum register beside each link is new: the T-CONT table word is registered in the link before the deficit adder uses it, one more core cycle in each visit of a queue.

| Clock | Target | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 | g7 s2 | g7 s3 | g7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 100 | 112.61 | 121.48 | 111.86 | 122.10 | 100.74 | **97.75** | 103.04 | **97.96** |
| tx_clk | 125 | 161.71 | 165.34 | 179.95 | 185.84 | 143.99 | 157.23 | 140.10 | 161.19 |
| adm_clk | 75 | 111.89 | 114.48 | 115.23 | 117.51 | 98.03 | 100.65 | 102.25 | 102.27 |
| rx_a_clk | 125 | 183.18 | 187.62 | 189.11 | 179.79 | 156.57 | 156.35 | 156.86 | 160.82 |
| rx_b_clk | 125 | 178.44 | 164.31 | 159.52 | 161.39 | 155.55 | 148.65 | 141.78 | 143.02 |

Figures are MHz from nextpnr, bold misses. No hold violation on any run, and the crossing check passed 3,732 paths on every run. 35,618 LUT4, 28,589 FF, 182 EBR, 1 DSP and 49 I/O. Place and route took 1,174 to 1,292 s per run with eight side by side and other work on the machine.

Grade 8 meets every clock on all four seeds, and grade 7 on the committed seed (seed 1) and seed 3. This is the release run. The deficit registers left the worst paths. What remains on grade 7 seeds 2 and 4 is spread: the active list counters of link 0 (10.23 ns), the cell manager's queue table read, the egress T-CONT table bypass (10.21 ns), the classifier's port selection and a next-pointer write enable, each a handful of endpoints.

```
Info: Max frequency for clock '$glbnet$core_clk': 100.74 MHz (PASS at 100.00 MHz)
```

(grade 7 seed 1). Its margin is 0.7 %, so grade 7 closes on the committed seed but only just, and two seeds of four still miss.

A second build of the same commit in another clean worktree (`make release`) gave the same netlist (sha256 `e6807124...`) and the same bitstreams for both seed 1 runs (grade 8 `1a7c6aeb...`, grade 7 `eefe3910...`).

The egress alone on grade 7 seed 1 of this commit reaches core_clk 141.34 MHz and tx_clk 153.02 MHz (`flow/ooc_egress.sh 7 1`). In the egress link-fill testbench `many_256_q1` now passes (96.7 %), because every visit is a cycle longer and the frames of the window move, and `many_1518_q1` still misses (61.1 %, design review table, DR-26).

The placement of grade 7 seed 1 is `full-run16.png`.
