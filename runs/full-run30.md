# Full run 30: the release 1.5 RTL

Commit d276db1 is full run 29's RTL with the cell manager's link write
through a second register, the receive core-time tracker of three flops, the
age gate against one registered line, the tie window of the first mark (one
more queue within 8 cycles), and a commit queue that does not ask in the
cycle after its pop. `make release-all` in a clean checkout of d276db1 took
29 min 9 s, beside the broken copies, the sign-off set and unit runs:

    commit d276db156e3cfd16242f247e96affd974fdb0900
    netlist sha256 fb9baddde1d1c3522028678526f57fc9e3821436674a8f7b28bd2575e16a97ba

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 110.07 | 109.29 | 114.81 | 102.18 | 98.67 | 97.74 | 90.25 | 93.04 |
| core_clk | 100 | 118.57 | 112.44 | 115.51 | 111.97 | **95.68** | **98.24** | **98.19** | **98.18** |
| rx_a_clk | 125 | 185.53 | 182.15 | 176.37 | 183.35 | 169.55 | 155.55 | 150.94 | 151.01 |
| rx_b_clk | 125 | 183.49 | 172.56 | 178.09 | 169.09 | 160.03 | 149.08 | 153.35 | 147.30 |
| tx_clk | 125 | 161.11 | 153.96 | 160.36 | 158.03 | 144.18 | 143.84 | 136.15 | 131.60 |

Hold is met and the crossing check passes on all eight runs (3,961 paths,
none over). Grade 8 meets every clock on all four seeds. Grade 7 meets every
clock but core_clk on all four seeds, and core_clk misses on all four by
1.8 to 4.3 %. The receive clocks are back at 147 to 170 MHz on grade 7.
Utilization on g8_s1: 47,705 LUT4 (44,055 in run 27), 35,790 FF, 189 EBR,
1 DSP, 49 I/O. The record ends "released runs: g8_s1, g7_s1; not met: g7_s1".

## Worst core_clk paths, grade 7

| Run | Path | Logic, routing |
|---|---|---|
| g7_s1 | egress link 0: the `taken` flop through the express turn answer and the gated express take into the activation and join logic | 2.90 ns, 7.55 ns |
| g7_s2 | the cell manager's second link write register, which the placer still keeps beside the write engine (x 72), into the stall of stage C and the free-list flags (x 80 to 107) | 1.74 ns, 8.44 ns |
| g7_s3 | the classifier's stage B valid into the header round robin and the stage I port | 2.47 ns, 7.71 ns |
| g7_s4 | the classifier's init selection into the header round robin and the stage I port, first route 2.46 ns | 2.21 ns, 7.98 ns |

The room flop and the receive estimate are gone from the lists. What limits
grade 7 now are 7.5 to 8.4 ns of routing in three different places: the
classifier's header selection, which had 7.5 to 8.1 ns in run 27, the cell
manager's link write, where the second register did not move away from the
write engine, and the egress take, which the first mark's express gating
lengthens. The commit order adds about 3,650 LUT4 to the design (8.3 %),
nearly all in the write engine (commit and end time queues in distributed
RAM, 28 end time compares), so the core spreads further across the die.
Three runs (28 to 30), each with the fix of the worst path of the run
before, moved the misses between these paths. This is not met in release
1.5 (README, known issue 1). The placement of grade 7 seed 1 is
`full-run30.png`.
