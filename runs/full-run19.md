# Full run 19: the receive delay training, the grade 7 fixes and the DRR passes together

Commit 7c985ee carries the receive delay training, the grade 7 fixes of `runs/g7-margin.md`, the test gaps of release 1.1 and the DRR passes of the mixed link fill (branch w-fill). `make -k -j8 pnr-full pnr-grade7` placed and routed it on all four seeds of both grades, side by side with other work (1,866 s for grade 7 seed 1). 41,067 LUT4, 31,865 FF and 185 EBR on grade 7 seed 1, against 37,507, 29,202 and 184 at release 1.1.

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 100 | 103.61 | 109.57 | 104.52 | 102.04 | **95.22** | **96.23** | **96.19** | **95.60** |
| adm_clk | 75 | 112.25 | 107.38 | 116.50 | 114.89 | 98.15 | 95.66 | 103.14 | 101.48 |
| rx_a_clk | 125 | 162.23 | 161.32 | 162.81 | 160.18 | 135.85 | 148.85 | 147.15 | 141.68 |
| rx_b_clk | 125 | 138.50 | 162.63 | 153.26 | 148.83 | 137.27 | 131.37 | 139.06 | 136.61 |
| tx_clk | 125 | 166.36 | 173.22 | 171.53 | 175.01 | 154.51 | 138.52 | 141.48 | 155.26 |

Hold is met and the crossing check passes on all eight runs (3,938 paths, none over). core_clk misses on every grade 7 seed and falls by 12 to 20 MHz on grade 8 against the runs of `runs/g7-margin.md`.

The worst core_clk path of each run:

| Run | Path | Total | Routing |
|---|---|---|---|
| g7_s1, g7_s2, g7_s4, g8_s4 | register bus `access_addr` through the global register decode, the eye map word and the read mux into `access_rdata` (seven LUT levels) | 10.39 to 10.50 ns on grade 7 | 8.16 to 8.36 ns |
| g7_s3 | cell manager `c_queue_raw` through `c_single` and `c_link_write` into the write enable of `next_ram[2]` | 10.40 ns | 8.54 ns |
| g8_s1, g8_s2 | egress link 0 pause synchronizer and `lap_missed_now` through `entry_load` into the T-CONT table read enable and address | 9.13 to 9.65 ns | 7.6 to 8.2 ns |
| g8_s3 | egress link 1 `list_q` through `bonus_short`, the configuration read grant and `lap_missed_now` into the active list address | 9.57 ns | 8.07 ns |

The register bus path is new with the training: the local read selected among the global registers, the training registers and the map word in the cycle it answered. It is now registered in three parts and answered one cycle later (commit 13f5148), which leaves at most two LUT levels between flops. The egress paths come from the passes and paused laps of the mixed link fill, which lowered egress alone from 138.68 and 138.35 to 112.92 and 114.65 MHz of core_clk on grade 7. With too little time left to pipeline the lap logic and place it again, the passes were taken out of the release (commit 35d2cb2); the branch keeps them, and the three mixed link-fill cases are listed as known failures with their release 1.1 figures. The cell manager path of g7_s3 was left as it is.

An earlier pair of runs on commit 4781e4c, the first version of the training RTL, met every clock on grade 8 seed 1 and missed core_clk (97.39 MHz), rx_a_clk (115.31) and rx_b_clk (118.06) on grade 7 seed 1, with a lane checker that matched each 20-bit window against all rotations in one cycle. The checker was reworked before this run (`runs/ooc-rx-training.md`), and both receive clocks now leave 5 % or more on grade 7.

The placement of grade 7 seed 1 is `full-run19.png`.
