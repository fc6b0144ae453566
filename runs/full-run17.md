# Full run 17: the release 1.1 RTL in progress on both grades

Run 17 placed and routed the design at commit 59acb29, the first state with the
maximum frame length (classifier, port engines, statistics), the cell
manager's own free order and its late queue table write, and the egress reader
slot with the extra rounds of DR-28. It was made from a clean detached
checkout with `make -j8 -k build/top/flow/g{8,7}_s{1..4}/marettimo.bit`
(place and route 2,476 s for the slowest run, 47 min in all with synthesis,
beside other work on the machine).

| Run | core_clk | adm_clk | tx_clk | rx_a_clk | rx_b_clk |
|---|---|---|---|---|---|
| g8_s1 | 105.61 | 115.49 | 167.03 | 184.84 | 176.80 |
| g8_s2 | 114.81 | 111.77 | 183.05 | 186.12 | 174.40 |
| g8_s3 | 114.50 | 114.98 | 163.37 | 185.53 | 170.01 |
| g8_s4 | 122.35 | 112.87 | 176.12 | 181.23 | 167.73 |
| g7_s1 | 106.92 | 101.60 | 154.13 | 145.01 | 145.92 |
| g7_s2 | 102.73 | 100.92 | 152.86 | 167.42 | 146.65 |
| g7_s3 | 103.65 | 100.68 | 157.53 | 160.36 | 146.99 |
| g7_s4 | **93.93** | 101.10 | 157.70 | 152.46 | 149.30 |

Figures are MHz against 100 (core), 75 (adm) and 125 (tx, rx). No run reports
a hold violation, and the crossing check passes on all eight (3,760 paths,
none over its bound). 37,718 LUT4, 29,548 FF, 184 EBR, 1 DSP, 49 I/O.

Against run 16 (release 1.0, core_clk on grade 7 100.74 / 97.75 / 103.04 /
97.96 MHz) three grade 7 seeds now meet core_clk, among them the committed
seed 1 at 106.92 MHz (0.7 % of margin before, 6.9 % now). Grade 8 seed 1 fell
from 112.61 to 105.61 MHz.

## Worst paths

The worst core_clk endpoint of six of the eight runs is the same path in
egress: the activation strobe of the cell manager picks the T-CONT table's
read address, and synthesis had merged the bypass compare behind that
address mux, so the strobe went on across the die to the bypass flop.

```
clk-to-q  0.46  0.46 Source egr.link[0].pause_sync.chain_..._TRELLIS_FF_Q_1.Q
routing   1.70  2.16 Net cells.act_valid_LUT4_A_B[3] (101,71) -> (99,55)
...
routing   2.32  7.53 Net egr.table_raddr[8] (98,44) -> (70,32)
...
setup     0.00 10.65 Source egr.tcont_table.mem.0.0_DOA0_TRELLIS_FF_Q.M
2.10 ns logic, 8.55 ns routing
```

The next endpoints are the cell manager's next-pointer read address (9.55 ns,
g7_s2) and the short-frame flag of link 0's scheduler (9.70 ns, g7_s4).

## Fix

Egress now registers the write hit of each read source and the granted
source apart and ANDs them after the flops (commit 39f17c5). The strobe then
ends at one flop beside the read source logic. The later commits of the
maximum frame length (the compare moved behind a register, the merge-word
flag of the port engines) and of the scheduler are also not in this run. Run
18 places the integrated state.
