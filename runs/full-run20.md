# Full run 20: release candidate 13f5148 misses grade 7

Commit 13f5148 is run 19 without the DRR passes and with the register bus read registered in three parts (`runs/full-run19.md`). `make release-all` in a clean checkout of it (35 min 46 s, beside simulation work) wrote this record:

```
netlist sha256 ceaee6b77d42149aa9e82153a5632f21bdb7c3e8ece797654fe1740222d1ab85

| Clock | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 117.72 | 111.06 | 116.32 | 108.13 | 93.97 | 99.51 | 95.44 | 102.46 |
| core_clk | 100 | 114.57 | 109.10 | 101.50 | 108.87 | **96.23** | **93.93** | **93.61** | 101.11 |
| rx_a_clk | 125 | 161.81 | 148.35 | 149.93 | 156.01 | **120.35** | 133.56 | 127.71 | 140.21 |
| rx_b_clk | 125 | 152.49 | 134.64 | 146.01 | 148.65 | 130.77 | **123.46** | **122.49** | 129.40 |
| tx_clk | 125 | 165.81 | 166.44 | 156.01 | 165.37 | 158.63 | 152.67 | 150.94 | 152.95 |
| hold | | met | met | met | met | met | met | met | met |
| crossings | | 3932 paths, 0 over | (the same on all eight runs) |

Utilization (g8_s1): LUT4 39891 of 83640, FF 31822 of 83640, EBR 185 of 208, DSP 1 of 156, I/O 49 of 365
released runs: g8_s1, g7_s1; not met: g7_s1
```

Grade 8 meets every clock on all four seeds. Grade 7 meets every clock only on seed 4, so the bar of the committed seed and one other is missed and release 1.2 was not made from this commit. The second `make release` was stopped when this was seen.

The register bus path of run 19 is gone. The worst paths now:

| Clock | Runs | Path | Logic, routing |
|---|---|---|---|
| core_clk | g7_s1, g7_s2, g7_s3, g8_s1 | the write engine's statistics queue pointer, its empty compare, the statistics unit's slot choice between the core and egress streams, into the enable of an egress statistics FIFO's read register | 2.33 ns, 8.06 to 8.35 ns on grade 7 |
| core_clk | g7_s4, g8_s2 | egress `loading` into the T-CONT table read address | 1.90 ns, 7.99 ns on grade 7 |
| rx_a_clk, rx_b_clk | every run | the tap engine's `steps` counters or a port's hold flop through the engine's batch and hold decisions, across the device | about 2.1 ns, 5.0 to 6.2 ns on grade 7 |

The statistics path crosses three units: the write engine at the centre of the die, the statistics unit, and both egress links at the right. It was not the worst path of any run before the training and its placement moved the units. The tap engine paths show that the receivers' full-chip rate fell from 157 to 169 MHz (`runs/g7-margin.md`) to 120 to 140 MHz on grade 7; the receivers alone reach 164 to 170 MHz (`runs/ooc-rx-training.md`). Fixes that these paths justify, not made in this run: a registered empty flag in `core_small_fifo` or a registered valid on the statistics streams, a registered acknowledge and step decision in the tap engine, and the egress table read address from a flop. The placement of grade 7 seed 1 is `full-run20.png`.

Egress alone on the same commit (`make ooc-egress`, grade 7, seed 1): core_clk 138.68 MHz against 133 MHz, tx_clk 157.16 MHz against 166 MHz, the figures of the egress RTL of release 1.1 (`runs/egress-mixed-fill.md`), since only a simulation assertion was added to it.

## Sign-off runs on the same commit

`make -k -j4 tb-rates tb-top-long coverage-top netlist-smoke four-state-top` in another clean checkout of 13f5148 (45 min 35 s beside the place and route):

| Run | Result |
|---|---|
| `tb-rates`, eight scenarios | all pass; `rate_fragments` first byte 1.010 and 0.995 us with the link idle (seeds 31 and 34), write slots at most 54.3 %; drains after a pause of 7.93 Gb/s (1,518-byte frames, and the same with the quanta never written), 6.84 Gb/s (65-byte frames at quantum 1,536), 7.60 Gb/s (`rate_drain_mixed_default_quantum`); `rate_pause_reset` and `dr8_rates` pass |
| `tb-top-long`, 13 scenarios | all pass, `eye_scan_bringup` (dwell 4,096) among them |
| `netlist-smoke` | `short_interleave` passes on the synthesized netlist (testbench build 1,005 s, run 204 s) |
| `four-state-top` | no unknown control output after reset |
| `coverage-top` | stopped: `resets-4` and `reset_core-40` failed the port check "header popped with the datapath stopped", which allowed a pop one cycle after the stop where the classifier's pipeline pops up to two cycles after it. The check was corrected in commit 52012a9; both scenarios then pass. No coverage figure came from this run |

The CI run of commit 13f5148 in the main checkout had ended with the same two failures (102 passed, 2 failed).

`make -k -j6 coverage-top` in a clean checkout of commit 52012a9 (18 min 26 s) passed every scenario and gave 98.4 % line coverage (2,106 of 2,140 line points; `rtl/rx/rx_tap_engine.sv` 74 of 76).
