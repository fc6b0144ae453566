# Full run 33: release 1.6

Commit 05b8d26 is full run 32's RTL with the two faults that the review of
the free-list change found mended (the lists take turns when both can
refill, at most three free-list grants in a row) and a splice counted into
its list's length a cycle late from registers. `make release-all` in a
clean checkout of 05b8d26 took 38 min 8 s (synthesis 220 s, place and route
of g7_s1 1,937 s), beside the broken copies of `make tb-regs-bad` and the
top-level CI set:

    commit 05b8d26908a4dc59005fd6d846d7444c6d160caf
    netlist sha256 35b755eb074b6ba330b8021458d4c613f9b749694bdb56b9df2a3d288394213f

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 111.71 | 120.86 | 117.37 | 107.61 | 100.39 | 102.20 | 99.39 | 98.66 |
| core_clk | 100 | 119.05 | 114.72 | 113.47 | 113.62 | 101.47 | 104.91 | 100.25 | 104.46 |
| rx_a_clk | 125 | 186.22 | 188.47 | 182.32 | 193.09 | 156.05 | 162.73 | 159.13 | 164.66 |
| rx_b_clk | 125 | 174.61 | 175.65 | 176.18 | 177.43 | 147.71 | 158.93 | 149.57 | 155.38 |
| tx_clk | 125 | 166.53 | 173.94 | 172.21 | 167.81 | 157.83 | 136.67 | 144.53 | 139.33 |

Every clock and hold is met on all eight runs, and the crossing check passes
on each (3,963 paths, none over). The record ends "released runs: g8_s1,
g7_s1; all met". Utilization on g8_s1: 47,341 LUT4, 35,897 FF, 192 EBR,
1 DSP, 49 I/O.

| Run | Bitstream sha256 |
|---|---|
| g8_s1 | `4d54ef1899d36426095f522472fe36391255cf3e5931aad07260536ebae5f69c` |
| g7_s1 | `8f75c0906cfb940e868d2999ffd38a255d8b6239effbd293fe8af26e93f61537` |

## Margins on grade 7

The committed seed keeps 1.5 % on core_clk (101.47 MHz), the least of its
clocks; seeds 2 to 4 keep 0.25 to 4.9 %. The worst core_clk endpoints are
the classifier's stage B enables (9.85 ns on seed 1), port 0's end-time
queue push (9.53 and 9.57 ns on seeds 2 and 4) and the free-list lengths
of the cell manager, whose enables still follow the refill decision (9.98 ns
on seed 3, 30 endpoints over 9.5 ns). The paths of runs 30 to 32 are gone
from the lists.

| Run | Grade 7 core_clk, seeds 1 to 4 |
|---|---|
| 30 (release 1.5) | 95.68, 98.24, 98.19, 98.18 |
| 31 (d2604c6) | 95.01, 93.54, 95.11, 101.40 |
| 32 (3f995ea) | 94.23, 105.95, 107.26, 89.02 |
| 33 (05b8d26) | 101.47, 104.91, 100.25, 104.46 |

The margin is thin, and the free-list lengths remain the densest group of
near paths, so a later change of the cell manager should be timed on grade 7
before anything else. The placement of grade 7 seed 1 is `full-run33.png`.
