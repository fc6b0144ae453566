# Full run 27: the release 1.4 RTL

Commit ace733d is full run 26's RTL with `popped_last` taken from the classifier's stage A port mask. `make release-all` in a clean checkout of ace733d (24 min 10 s, beside top-level testbench runs and the buffer alone on four seeds):

    commit ace733dff300ad27f9b6105944a65694b824c5d4
    netlist sha256 f84248cf1f8299d5c503708c8e3b9cd3572d85d2686f89b6f09a13989a774286

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 114.63 | 114.43 | 111.54 | 125.50 | 106.71 | 100.16 | 101.19 | 100.35 |
| core_clk | 100 | 111.42 | 123.59 | 111.32 | 121.52 | 102.21 | **98.63** | 100.79 | 102.30 |
| rx_a_clk | 125 | 179.08 | 180.96 | 199.84 | 191.06 | 166.81 | 169.15 | 164.99 | 166.14 |
| rx_b_clk | 125 | 170.50 | 169.61 | 185.67 | 154.01 | 140.23 | 141.10 | 144.63 | 150.72 |
| tx_clk | 125 | 169.69 | 158.38 | 166.53 | 181.03 | 150.51 | 144.47 | 153.89 | 156.45 |

Hold is met and the crossing check passes on all eight runs (3,955 paths, none over). Every clock of both grades is met on the committed seed and on seeds 3 and 4 of grade 7 and all four of grade 8. Grade 7 seed 2 misses core_clk at 98.63 MHz. The committed seed keeps 2.2 % of core_clk margin on grade 7 (6.8 % in release 1.3) and 11.4 % on grade 8 (6.5 %). The record ends "released runs: g8_s1, g7_s1; all met". Utilization on g8_s1: 44,055 LUT4, 35,334 FF, 189 EBR, 1 DSP, 49 I/O.

## Worst core_clk paths

| Run | Path | Logic, routing |
|---|---|---|
| g7_s1 | statistics and commit arbiters of the write engine into port 4's entry pop and the enable of its statistics event | 1.71 ns, 8.08 ns |
| g7_s2 | a flop beside write engine port 5 (named after its entry pop) into the classifier's header selection, 3.38 ns for the first route | 2.46 ns, 7.68 ns |
| g7_s3 | the same start and end as seed 2, 3.11 ns for the first route | 2.46 ns, 7.46 ns |
| g7_s4 | the classifier's header grant into write engine port 3's entry pop, 3.35 ns for the first route | 2.25 ns, 7.53 ns |
| g8_s1 | the classifier's header grant into its round robin's pointer, 3.16 ns for the first route | 2.00 ns, 6.97 ns |

The paths of runs 25 and 26 are gone. What limits grade 7 now are routes of 7.5 to 8.1 ns between the write engine and the classifier. On seeds 2 and 3 the first flop sits beside a port engine and feeds the classifier's selection, which has the look of the queue level flop `room`, whose input is the fragment queue's pointers; we did not confirm it from the netlist. A further register there would move a queue limit that the specification derives, so it was left for a later release (README, known issues). The placement of grade 7 seed 1 is `full-run27.png`.
