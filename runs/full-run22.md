# Full run 22: the DRR passes, pipelined, on the full chip

Commit 9f9c87f is release candidate 479328c with the mixed link fill of `runs/egress-mixed-fill.md` merged in: the DRR passes and paused laps, their lap and load logic pipelined (list writes registered, a read-ahead of the list through two spare registers, the quantum request and T-CONT table address from flops). Egress alone reaches 115.98 and 124.35 MHz of core_clk on grade 7 (seeds 1 and 2) against the 133 MHz aim, up from 112.92 and 114.65 MHz for the design that run 19 placed. `make -k -j8 pnr-full pnr-grade7` in a clean checkout of 9f9c87f (1,540 to 1,823 s a run, side by side with simulation work):

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 117.69 | 118.11 | 118.25 | 117.55 | 101.49 | 101.78 | 100.87 | 103.10 |
| core_clk | 100 | 119.15 | 122.35 | 123.18 | 123.46 | 105.29 | 105.37 | **97.58** | 102.34 |
| rx_a_clk | 125 | 185.46 | 180.83 | 180.25 | 180.25 | 147.38 | 156.64 | 156.49 | 148.21 |
| rx_b_clk | 125 | 168.52 | 179.57 | 176.96 | 174.03 | 150.65 | 143.18 | 148.46 | 149.21 |
| tx_clk | 125 | 159.82 | 155.69 | 147.38 | 158.20 | 151.13 | 135.14 | 138.97 | 138.43 |

Hold is met and the crossing check passes on all eight runs (3,932 paths, none over). Grade 8 meets every clock on all four seeds, and grade 7 on seeds 1, 2 and 4; seed 3 misses core_clk at 97.58 MHz. The committed seed keeps 5.3 % on grade 7 core_clk, as in run 21. Utilization on g8_s1: 41,223 LUT4, 32,327 FF, 185 EBR (40,277, 31,975 and 185 without the passes).

Against run 21, which has the same RTL without the passes, grade 7 core_clk moves from 105.33, 109.21, 106.51 and 106.62 MHz to 105.29, 105.37, 97.58 and 102.34 MHz.

## Worst core_clk paths on grade 7

| Run | Path | Total, routing |
|---|---|---|
| g7_s1 | egress link 0 `act_push` through `pend_empty`, `bonus_short` and `load_now` into `lap_step` | 9.50 ns, 7.58 ns |
| g7_s2 | egress link 0 `act_push` through `pend_empty`, `fits_q` and the list read enable into the read-ahead registers | 9.49 ns, 7.57 ns |
| g7_s3 | cell manager `c_queue_raw` through `c_single` and `c_link_write` into the write enable of `next_ram[0]` | 10.25 ns, 8.39 ns |
| g7_s4 | egress link 1 `act_push` through `pend_empty`, `fits_q`, `bonus_short` and `ahead_move` into `list_q` | 9.77 ns, 8.06 ns |

The egress paths start at the registered activation push beside the links and end on wide register enables of the lap logic after four to six LUT levels, with 7.6 to 8.1 ns of routing. The miss on seed 3 is the cell manager's list write path, which run 19 also showed on g7_s3 and which the passes do not touch; the placement the larger egress gives moved it. The placement of grade 7 seed 1 is `full-run22.png`.

The bar of the requirements (every clock and hold on the committed seed and one other, on each grade) is met, so 9f9c87f was taken as the release candidate of release 1.2 (`runs/release-1.2.md`). Registering `pend_empty` and the activation push into the lap logic, and the cell manager's `c_single` decision, are the next steps for margin.
