# Full run 24: the express class closed on both grades

Commit a68b517 is full run 23's RTL (ee021ba) with the express take moved off the FIFO reservation (`runs/egress-express-take.md`), the buffer's single-error lookup as a shift (1b3a51d), register reads ahead of the quantum reads (08d4a0a), and the units-alone changes of the receivers (`runs/rx-ooc-g7.md`), the core pipeline (`runs/core-ooc-g7.md`) and the transmitter (`runs/egress-tx-g7.md`). `make -k -j8 pnr-full pnr-grade7` in a clean checkout of a68b517 on a quiet machine, 1,323 to 1,519 s a run, 30 min 11 s in all:

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 114.73 | 113.02 | 107.23 | 113.83 | 94.16 | 95.85 | 99.99 | 93.39 |
| core_clk | 100 | 106.48 | 117.41 | 119.66 | 121.14 | 106.83 | 108.97 | 106.87 | 108.47 |
| rx_a_clk | 125 | 172.98 | 195.12 | 168.58 | 191.31 | 162.34 | 161.66 | 162.02 | 164.23 |
| rx_b_clk | 125 | 187.16 | 176.34 | 185.80 | 182.08 | 151.26 | 154.15 | 156.59 | 164.20 |
| tx_clk | 125 | 154.44 | 175.44 | 184.33 | 150.67 | 158.96 | 156.27 | 146.22 | 159.03 |

Every clock is met on all eight runs, hold is met and the crossing check passes on every run (3,951 paths, none over). Grade 7 core_clk rises from 97.90 to 99.83 MHz in run 23 to 106.83 to 108.97 MHz, and the committed seed keeps 6.8 % of margin on grade 7 core_clk and 6.5 % on grade 8, the least of its clocks. Utilization on g8_s1: 43,211 LUT4, 32,640 FF, 189 EBR (43,040, 33,054 and 189 in run 23; the core's RAMs without read-first emulation take 362 flip-flops less).

## Worst core_clk paths

| Run | Path | Logic, routing |
|---|---|---|
| g7_s1 | classifier `f_entry` into the fragment queue of write engine port 7 (LUT RAM write data) | 2.47 ns, 6.89 ns |
| g7_s2 | egress link 1 take flop `taken` into the reservation sums | 1.93 ns, 7.24 ns |
| g7_s3 | write engine store arbiter grant into the write-state RAM address | 1.31 ns, 8.05 ns |
| g7_s4 | egress link 0 `taken` into the cell manager's `done_full` | 1.73 ns, 7.49 ns |
| g8_s1 | egress link 1 `taken` into the reservation sums | 1.67 ns, 7.72 ns |

The express take of run 23 is gone. What is left are routes of 7 to 8 ns across the die with one to four LUT levels: the take flop, which synthesis shares with the pop request flop, drives both the packer and the cell manager interface, and the core's fragment queues and store arbiter sit far from their sources. The placement of grade 7 seed 1 is `full-run24.png`.

Not run on a68b517: `make release` from a clean checkout of a release commit, the sign-off set, the I/O budgets and the other release checks; this run decides the RTL, not the release.
