# Full run 18: grade 7 on three seeds with the bypass fix

Run 18 placed and routed commit 7a34218: run 17's design with the T-CONT table
bypass of egress registered apart from its read source (39f17c5), the
maximum frame length compare behind its own register and the merge-word flag
of the port engines, and the later timing commits of the egress scheduler
(registered flush request, T-CONT table and active list without collision
logic). It was made from a clean detached checkout with `make -j8 -k
build/top/flow/g{8,7}_s{1..4}/marettimo.bit` in 35 min 41 s.

| Run | core_clk | adm_clk | tx_clk | rx_a_clk | rx_b_clk |
|---|---|---|---|---|---|
| g8_s1 | 117.80 | 109.60 | 181.13 | 159.62 | 159.08 |
| g8_s2 | 119.70 | 113.97 | 172.62 | 182.28 | 168.86 |
| g8_s3 | 116.10 | 112.94 | 163.91 | 172.38 | 157.55 |
| g8_s4 | 122.90 | 109.51 | 156.59 | 170.15 | 150.60 |
| g7_s1 | 109.71 | 95.75 | 144.40 | 150.22 | 155.64 |
| g7_s2 | 107.08 | 95.69 | 153.80 | 155.79 | 143.82 |
| g7_s3 | **99.72** | 91.38 | 147.43 | 149.52 | 140.35 |
| g7_s4 | 104.78 | 96.60 | 143.80 | 136.74 | 145.86 |

No run reports a hold violation, and the crossing check passes on all eight
(3,766 paths, none over). 37,498 LUT4, 29,204 FF, 184 EBR, 1 DSP, 49 I/O.

| core_clk, MHz | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 | g7 s2 | g7 s3 | g7 s4 |
|---|---|---|---|---|---|---|---|---|
| Run 16, release 1.0 | 112.61 | 121.48 | 111.86 | 122.10 | 100.74 | 97.75 | 103.04 | 97.96 |
| Run 17, 59acb29 | 105.61 | 114.81 | 114.50 | 122.35 | 106.92 | 102.73 | 103.65 | 93.93 |
| Run 18, 7a34218 | 117.80 | 119.70 | 116.10 | 122.90 | 109.71 | 107.08 | 99.72 | 104.78 |

The bypass path that limited six runs of run 17 is gone from every run. The
committed seed of grade 7 has 9.7 % of margin. Seed 3 misses by 0.3 %, on a
single net of the cell manager: the freed-count forwarding flag drives the
adder in front of the freed-count RAM across the die.

```
clk-to-q  0.46  0.46 Source cells.c_freed_hit_TRELLIS_FF_Q_1.Q
routing   4.55  5.01 Net cells.c_freed_hit[1] (90,75) -> (56,29)
...
```

Nothing was changed for seed 3. The cell manager's final free order and queue
table commits and the egress share fix came after this commit, so the
release is placed again in full.
