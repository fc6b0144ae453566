# Full run 21: registered statistics handshakes and tap engine decisions meet grade 7

Run 20 (`runs/full-run20.md`, commit 13f5148) met grade 8 on all four seeds but grade 7 only on seed 4. Its worst core_clk path ran from the write engine's statistics queue pointers through the queue's empty compare and the statistics unit's slot choice into the read enable of an egress statistics FIFO, 8.06 to 8.35 ns of routing across three units. Its worst receive paths ran from the tap engine's step counters and the ports' hold flops through the engine's batch and hold decisions.

## Fixes

Commit 0d9d4d7 makes three changes, all of them from those paths:

- The write engine's statistics queue and the egress statistics output leave through a new two-entry register slice (`rtl/common/stream_slice.sv`). Its ready and valid are flops on both sides, so the statistics unit's slot choice no longer reaches the egress FIFO's read pointers, and the write engine's empty compare no longer reaches the slot choice. The statistics unit itself is unchanged, so every event is still counted in the cycle it is taken at the unit's port, which the top-level statistics check relies on.
- The tap engine registers its all-held compare of the port acknowledges, and each entry to the hold state waits one cycle for it.
- The tap engine keeps a flag per pair for a step count of zero, set with the count, instead of a seven-bit compare per pair in the step decision, and loads the one-tap step counts of a sweep in a state of its own after the result handshake. A sweep tap now takes 56 receive cycles instead of 55 (specification, Receive delay training).

`make -k -j12 test` passed apart from the three listed mixed link-fill cases. The broken copy `stats_in_reset` was rewritten for the new write engine text.

## Results

`make -k -j8 pnr-full pnr-grade7` in a clean checkout of 0d9d4d7 (1,378 to 1,698 s a run, eight side by side with simulation work). `make release-all` in the same checkout then found every run up to date and wrote the record:

```
netlist sha256 b2657fa360d009e77ad05f298d2f292d43a0054430ebb04381fb341e0c20406e
released runs: g8_s1, g7_s1; all met
```

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 106.51 | 117.50 | 115.75 | 111.93 | 101.10 | 105.29 | 90.59 | 102.46 |
| core_clk | 100 | 124.15 | 116.29 | 126.47 | 123.56 | 105.33 | 109.21 | 106.51 | 106.62 |
| rx_a_clk | 125 | 195.27 | 184.03 | 190.77 | 182.15 | 152.51 | 149.50 | 161.47 | 153.61 |
| rx_b_clk | 125 | 182.08 | 181.36 | 163.72 | 177.62 | 151.33 | 154.77 | 158.03 | 157.78 |
| tx_clk | 125 | 176.65 | 157.31 | 169.12 | 169.03 | 144.74 | 132.68 | 147.65 | 151.56 |

Hold is met and the crossing check passes on all eight runs (3,936 paths, none over). Every clock is met on every run, and the committed seed keeps 5.3 % of margin on core_clk on grade 7, the least of its clocks. Utilization on g8_s1: 40,277 LUT4, 31,975 FF and 185 EBR, against 39,891 LUT4, 31,822 FF and 185 EBR in run 20.

Before and after on grade 7:

| Clock, MHz | Run 20, seeds 1 to 4 | Run 21, seeds 1 to 4 |
|---|---|---|
| core_clk | 96.23, 93.93, 93.61, 101.11 | 105.33, 109.21, 106.51, 106.62 |
| rx_a_clk | 120.35, 133.56, 127.71, 140.21 | 152.51, 149.50, 161.47, 153.61 |
| rx_b_clk | 130.77, 123.46, 122.49, 129.40 | 151.33, 154.77, 158.03, 157.78 |

## Worst paths now

| Run | Clock | Path | Total, routing |
|---|---|---|---|
| g7_s1 | core_clk | egress `act_read` through link 0's scheduler (`pend_empty`, `load_now`) into `loading` | 9.49 ns, 7.41 ns |
| g7_s2 | core_clk | buffer read register through the SECDED syndrome decode into the corrected word | 9.16 ns, 6.87 ns |
| g7_s3 | core_clk | write engine read grant through a receive header FIFO's read enable into the classifier's port select | 9.39 ns, 6.58 ns |
| g7_s4 | core_clk | write engine `link_wr` through the cell manager's completion and free-list push into its free-list level flags | 9.38 ns, 7.86 ns |
| g7_s2 | rx_a_clk | tap engine `arrived` flag through a port's hold logic | 6.69 ns, 4.96 ns |
| g7_s3 | adm_clk | admission loop average step through the `w_total` adder chain | 11.04 ns, 7.12 ns |

No unit holds the worst path on more than one grade 7 seed. The statistics path is gone, and the receive clocks now reach 149 to 162 MHz on grade 7, close to the receivers alone (164 to 170 MHz, `runs/ooc-rx-training.md`). The placement of grade 7 seed 1 is `full-run21.png`.

Not run here: the long and rate scenarios, coverage and the other sign-off runs are recorded with the release (`runs/release-1.2.md`).
