# rx_device room check on grade 7

We ran `make rx-ooc` on seeds 1 to 4 (rx_device alone, out of context, LFE5U-85F CABGA554 grade 7, rx_clk at 166 MHz and core_clk at 133 MHz) on main at 690c70d and on the room check change (974a96e). The receiver RTL of 690c70d is that of release 1.2, and its four seeds gave exactly the release figures. Yosys 0.69 and nextpnr-ecp5 0.11.1 were used. The four seeds ran side by side from one netlist, each through `make rx-ooc RX_OOC_SEED=n`.

## Cause

Each port registers the HEC decoder output in the framer input stage (`hit_*`) and takes its forwarding decision one stage later (`send_presync`, `send_sync`). The input stage also formed the payload reserve, min(ceil(PLI / 4), 256) + 4, as an add of 3, a compare with 256, an add of 4 and a select. Yosys mapped the select of 260 onto the set/reset input of `hit_reserve`, so a carry chain and three LUT levels sat between the decoder's `info` flops and an LSR pin with 0.36 ns of setup. Seeds 2 to 4 stopped there. On seed 1 the next stage limited, where the PLI zero test of `hit_info` and the reserve compare fed `send_presync` through six LUT levels.

```
ERROR: Max frequency for clock   'rx_clk': 157.98 MHz (FAIL at 166.00 MHz)
Info:   clk-to-q  0.46  0.46 Source g_port[1].port.decoder.info_TRELLIS_FF_Q_2.Q
Info:      logic  0.40  2.14 Source g_port[1].port.dec_words_CCU2C_S1_CIN_CCU2C_COUT$CCU2_COMB1.FCO
Info:      setup  0.36  6.33 Source g_port[1].port.hit_reserve_TRELLIS_FF_Q_7.LSR
Info: 2.31 ns logic, 4.02 ns routing
```

## Fix

The reserve is gone. The input stage keeps the word count, ceil(PLI / 4), and a flag for a PLI other than zero. The level stage, which used to hold the free words, now holds the free words less four (`pay_spare`, zero when more than 508 are used) and a flag for 260 or more free words (`pay_wide`). A header has room when `pay_wide` is set or the word count is at most `pay_spare`. For every level from 0 to 512 this is the old rule, which we checked for every PLI from 1 to 4,095 with a short script outside the repository, which does report the levels above 512. Above 512, which the FIFO never shows, the old subtraction wrapped and the new form refuses. Every stage between the decoder and the decision now has one carry chain, and no register and no cycle count moved. The header record is still written about 13 rx cycles after its last nibble leaves the gearbox, and the levels are still seen 3 rx cycles late.

## Result

| Seed | rx_clk, 690c70d | rx_clk, 974a96e | core_clk, 690c70d | core_clk, 974a96e |
|---|---|---|---|---|
| 1 | **162.89 MHz** | 171.38 MHz | 141.10 MHz | 140.11 MHz |
| 2 | 166.75 MHz | 173.43 MHz | 142.71 MHz | 142.37 MHz |
| 3 | 168.92 MHz | 174.83 MHz | 144.26 MHz | 138.27 MHz |
| 4 | **157.98 MHz** | 181.36 MHz | 141.76 MHz | 141.58 MHz |

Both clocks meet their aims on all four seeds, with the least margin on seed 1 (3.2 % on rx_clk). The worst rx_clk path of each seed moved as below. The decoder output no longer appears in any of them.

| Seed | Worst rx_clk path, 690c70d | Worst rx_clk path, 974a96e |
|---|---|---|
| 1 | `hit_info` (PLI) of port 3 into `send_presync`, 6.14 ns | a framer counter of port 3, placed 32 columns away, through the state logic into `in_sync`, 5.84 ns (4.51 ns routing) |
| 2 | decoder `info` of port 3 into the LSR of `hit_reserve`, 6.00 ns | a framer counter of port 2 into `take_presync`, 5.77 ns (4.42 ns routing) |
| 3 | decoder `info` of port 3 into the LSR of `hit_reserve`, 5.92 ns | header window of port 2 through the S1 and S3 parity trees, 5.72 ns |
| 4 | decoder `info` of port 1 into the LSR of `hit_reserve`, 6.33 ns | synchronized read pointer of port 0's header FIFO through the split Gray decode into the full flag, 5.51 ns |

```
Info: Max frequency for clock 'core_clk': 140.11 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock   'rx_clk': 171.38 MHz (PASS at 166.00 MHz)
```

nextpnr packs 5,784 TRELLIS_COMB, 4,809 FF and 8 EBR, against 5,828, 4,841 and 8 before. Each port loses the 20 flops of `hit_reserve` and the free words and gains 12. Yosys alone gives 3,924 LUT4, 631 CCU2C and 4,809 FF, against 3,920, 647 and 4,841.

## Checks

`make rx-test rx-lane-check` passed on 974a96e: lint and the table check, the HEC decoder (53,505 patterns), the device testbench (two long runs and twelve sweeps), the gearbox and clocking models, the four-state run, the DELAYF model, the training testbench and the lane checker. The device testbench logs of both long runs and all twelve sweeps are byte for byte the same as on 690c70d, counts of resyncs, cut fragments and cycles out of SYNC included. The planted faults M009 and M022 of `rx_port.sv` are still caught by the device testbench.

The top-level testbench was built on 974a96e with the rest of the design as at 690c70d, and all 31 scenarios of the CI list passed (`make tb-top`), among them `short_interleave`, `hec_errors`, `dr2_first_fragment`, `dr19_overrun`, `rx_corners`, `rx_recovery` and the three eye scenarios. The long set was not run.

## Not checked

`make lint` was not run as a whole. Its document check fails on 690c70d already, at the Block RAMs table of the specification, where the Egress row runs into the EBR column. A copy with that row rewrapped builds without a warning, with the receiver lines of this change in it. Hold time, speed grade 8 and the full chip were not run, so the placement of the receivers beside the I/O banks and the rest of the design is not covered here. The paths between rx_clk and core_clk are not constrained out of context.
