# Full run 31: the free list at one cell per cycle

Commit d2604c6 with VERSION 0x00010500 is release 1.5's RTL with the two free
lists refilled in turn from a copy of the next pointers, the free-list grant
given only with an announced cell, and three shorter paths of full run 30
(the classifier's header eligibility formed a cycle ahead, the egress first
mark counted in gates, the pop strobe and the stall copy kept apart from
their twins). The eight runs were made with `make -k -j8` of the place and
route targets in the working tree, beside the top-level CI set:

    netlist: 32,268 LUT4, 35,852 FF, 192 DP16KD after synthesis (Yosys stat)

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 112.63 | 110.38 | 110.89 | 111.23 | 100.04 | 96.84 | 99.39 | 97.85 |
| core_clk | 100 | 111.37 | 110.94 | 107.18 | 113.28 | **95.01** | **93.54** | **95.11** | 101.40 |
| rx_a_clk | 125 | 192.83 | 190.84 | 203.38 | 188.36 | 163.56 | 164.74 | 164.18 | 161.37 |
| rx_b_clk | 125 | 168.92 | 164.72 | 164.02 | 164.31 | 159.18 | 155.71 | 151.91 | 148.10 |
| tx_clk | 125 | 180.28 | 165.07 | 152.49 | 164.10 | 143.29 | 150.67 | 139.24 | 139.76 |

Hold is met and the crossing check passes on all eight runs (3,993 paths,
none over). Grade 8 meets every clock on all four seeds and grade 7 on seed
4 only. The placer's core_clk estimates of grade 7 rose from 66.3 to 69.2 MHz
in run 30 to 69.3 to 74.8 MHz. Utilization: 47,836 LUT4, 35,852 FF, 192 EBR.

## Worst core_clk paths, grade 7

| Run | Path | Arrival |
|---|---|---|
| g7_s1 | stage C of the cell manager (the free's stall and splice) into the next-pointer write enable, then 4.43 ns to an EBR at (64, 82) | 10.52 ns |
| g7_s2 | the same into an EBR at (64, 22), 3.40 ns for the last route; port 0's commit queue write data behind it (10.32 ns) | 10.69 ns |
| g7_s3 | the free-list arbiter's pick loop through the allow flag, placed 30 columns away at (77, 79) and back | 10.51 ns |

The three paths of full run 30 are gone from the lists. The write enable
of the next pointers now reaches six EBRs, the three of the new refill
copy among them, and the cell manager's EBRs take whatever sites the
buffer, the receive FIFOs and the egress FIFOs leave in the outer rows.

## Fix

Commit 3f995ea gives the refill copy its writes a cycle late from flops,
with a refill rule that keeps every refill behind the late write, so the
main copy's write enable no longer waits for the stall or the refill. The
free-list allow and pop flags of the write engine are flops formed a cycle
ahead, so the pick loop holds only the request mask. It is full run 32.
The placement of grade 7 seed 1 is `full-run31.png`.
