# Full run 26: grade 7 seeds 1 and 3 miss by a route from the receive FIFOs

Commit 6ca1ebf is full run 25's RTL with the classifier's cells counted in stage E (run 25's fix), the owed turn of the classifier granted out of turn with the round robin's pointer kept (design review table, DR-47) and the forced sweep visit after 1,024 cycles without one. `make release-all` in a clean checkout of 6ca1ebf, beside top-level testbench runs:

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 117.58 | 119.39 | 117.38 | 119.29 | 106.68 | 102.12 | 103.18 | 101.87 |
| core_clk | 100 | 109.93 | 113.21 | 117.80 | 113.07 | **99.14** | 102.57 | **99.10** | 101.73 |
| rx_a_clk | 125 | 196.46 | 180.70 | 187.06 | 175.65 | 160.46 | 166.89 | 165.62 | 165.23 |
| rx_b_clk | 125 | 165.67 | 172.59 | 174.89 | 162.18 | 138.58 | 145.99 | 150.97 | 138.85 |
| tx_clk | 125 | 161.76 | 167.17 | 173.25 | 162.00 | 160.46 | 154.18 | 149.54 | 159.29 |

Hold is met and the crossing check passes on all eight runs (3,951 paths, none over). The f_entry path of run 25 is gone from the worst paths. Utilization on g8_s1: 44,003 LUT4, 35,334 FF, 189 EBR.

## Cause

On grade 7 seeds 1 and 3 the worst core_clk path starts at a flop whose D input is the read enable of a receive header FIFO of MAC B. The netlist names it after that read enable, and the only such flop in the RTL is `popped_last`, loaded from the pop register `hdr_pop`; placement put both beside the FIFOs at the left edge that `hdr_pop` drives. On seed 2 the worst path starts at another flop named after the same read enable, which we did not identify. From there the route into the classifier's selection (recent ports, eligible headers, the selection of stage I) is 3.2 to 3.4 ns:

```
clk-to-q  0.46  0.46  Source rx_b.g_port[1].hdr_fifo.rd_en_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
routing   3.24  3.70  Net core.classifier.i_op_LUT4_D_Z[2]
...       seven LUT levels of the selection
setup     0.00 10.09  core.classifier.a_valid_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.DI
1.87 ns logic, 8.22 ns routing
```

Seed 4 is limited by a port engine's statistics request into the statistics arbiter (9.83 ns), and grade 8 seed 1 by the commit and statistics arbiters into a port engine's entry pop (9.10 ns).

## Fix

Commit ace733d takes `popped_last` from the stage A port mask, which holds the same one-hot of the popped port, so no flop that placement pulls to the FIFOs enters the selection. The selections are the same, and the core unit and reset testbenches give the same figures. Full run 27 places and routes that commit. The placement of grade 7 seed 1 is `full-run26.png`.

Not run on 6ca1ebf: the sign-off set; this run decides the RTL.
