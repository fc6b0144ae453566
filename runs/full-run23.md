# Full run 23: the express class on the full chip

Commit ee021ba is release 1.2 with the express class merged (egress express lists and hold, admission rules and EXPRESS_HEADROOM, express forwarded counters), the egress lap logic from flops of `runs/egress-lap-timing.md` and the cell manager link write of `runs/cellmgr-g7-path.md`. `make -k -j8 pnr-full pnr-grade7` in a clean checkout of ee021ba, the eight runs side by side with simulation work (load 20 to 46 on 15 cores), 3,028 to 3,268 s a run:

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 102.75 | 111.10 | 100.50 | 110.69 | 98.53 | 96.60 | 91.08 | 94.71 |
| core_clk | 100 | 116.60 | 111.35 | 112.20 | 115.69 | **99.30** | **99.83** | **97.90** | **99.13** |
| rx_a_clk | 125 | 173.79 | 164.77 | 176.96 | 179.53 | 145.24 | 146.50 | 150.11 | 159.31 |
| rx_b_clk | 125 | 169.61 | 169.92 | 175.22 | 174.92 | 145.65 | 137.70 | 141.66 | 149.66 |
| tx_clk | 125 | 149.21 | 168.07 | 163.75 | 160.80 | 139.28 | 139.84 | 137.87 | 127.57 |

Hold is met and the crossing check passes on all eight runs (3,981 paths, none over). Grade 8 meets every clock on all four seeds. Grade 7 misses core_clk on all four seeds, by 0.2 to 2.1 %. Utilization: 43,040 LUT4, 33,054 FF, 189 EBR (41,223, 32,327 and 185 in run 22), so the express lists take the four EBRs that the plan expects.

## Worst core_clk paths

On all four grade 7 seeds and on g8_s2 the worst path is the express take of one egress link: from a command queue or list write flop through four LUT levels of `express_take` and the express state update into the take's downstream registers, 2.27 ns of logic and 7.80 to 7.95 ns of routing.

```
g7_s1  Source egr.link[0].core_side.entry_write...Q   -> express_take (4 levels) -> express_next -> 4 levels, PFUMX
       Info: 2.27 ns logic, 7.80 ns routing       core_clk 99.30 MHz (FAIL at 100.00 MHz)
g7_s4  Source egr.link[1].core_side.cmd_pop...Q       -> express_take (4 levels) -> express_next -> 4 levels, PFUMX
       Info: 2.27 ns logic, 7.82 ns routing       core_clk 99.13 MHz (FAIL at 100.00 MHz)
```

The lap logic paths of run 22 (`act_push` through `pend_empty`) and the cell manager's list write are gone from the worst paths. On g8_s3 the buffer's SECDED decoder is the worst path: the single-error lookup had become a ROM whose read port took in the syndrome register, 11 LUT levels from the read merge register, which the cell manager branch's own grade 7 runs also showed as the worst path on all four seeds. Commit 1b3a51d makes the lookup a shift, which keeps the register in front of it (5 levels to the syndrome, 7 to the flags).

## What follows

The express take decision is made from flops a cycle ahead, as the DRR fit is, so that the express class no longer adds levels to the take (`runs/egress-express-take.md`). The next full run takes that change with the buffer fix, the register read order of 08d4a0a and the changes to the units alone that follow from their out-of-context runs. The placement of grade 7 seed 1 is `full-run23.png`.
