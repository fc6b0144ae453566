# Receive delay training: rx_device and register bus before and after

We ran `make rx-ooc` on seeds 1 to 4 (rx_device alone, out of context, LFE5U-85F CABGA554 grade 7, rx_clk at 166 MHz and core_clk at 133 MHz) on release 1.1 (bc1eb68, in a detached worktree) and on the receive delay training RTL (1c278c2). Yosys 0.69 and nextpnr-ecp5 0.11.1 were used. The earlier record `runs/ooc-rx.md` is for commit 4324752, whose receiver and FIFO RTL differ from release 1.1, so it was not used as the before figure.

## Result

LUT4 is the packed TRELLIS_COMB count of nextpnr, FF and EBR are from the same report.

| Design | LUT4 | FF | EBR |
|---|---|---|---|
| rx_device, release 1.1 | 4,474 | 3,654 | 8 |
| rx_device, delay training | 5,826 | 4,743 | 8 |
| Growth | 1,352 (30 %) | 1,089 (30 %) | 0 |

Yosys alone gives 2,964 LUT4, 528 CCU2C and 3,654 FF before, and 3,918 LUT4, 647 CCU2C and 4,743 FF after. The flip-flops are mostly the crossings of RX_TAP (64 bits in four stages) and of the sweep fields (24 bits in four stages), the eight lane checkers (49 each) and the tap engine. Per port the receiver now takes about 1,460 LUT4, against about 1,400 in the requirements' table.

| Seed | rx_clk before | rx_clk after | core_clk before | core_clk after |
|---|---|---|---|---|
| 1 | 188.54 MHz | 170.36 MHz | 140.19 MHz | 139.59 MHz |
| 2 | 172.56 MHz | 167.25 MHz | 139.72 MHz | 140.63 MHz |
| 3 | 185.08 MHz | 170.53 MHz | 144.18 MHz | **133.01 MHz** (fails at 133.01) |
| 4 | 179.79 MHz | **164.02 MHz** | 143.27 MHz | 142.92 MHz |

Seeds 1 and 2 meet both clocks. Seed 3 misses core_clk by a few kHz on the payload FIFO read path (EBR output into the write-pointer synchronizer region, 5.05 ns of EBR clock to output and 2.47 ns of routing), and seed 4 misses rx_clk on the framer of port 3 (1.52 ns of logic and 4.58 ns of routing). Neither path is new logic, and both have lost to the placement of a design 30 % larger.

```
Info: Max frequency for clock 'core_clk': 133.01 MHz (FAIL at 133.01 MHz)
Info: Max frequency for clock   'rx_clk': 164.02 MHz (FAIL at 166.00 MHz)
```

## How we got there

The first netlist ran rx_clk at 120 MHz on seed 1. Its lane checkers looked up the rotation of every window from its first 5 or 8 bits (90 and 201 LUT4 a lane), and its tap engine compared positions with goals selected from the applied registers in the cycle of the step decision. We replaced the checker by a compare of each new nibble with the nibble 20 bits back and one full test of the first window, rotated one bit a cycle (about 50 LUT4 a lane), and registered the changed pairs and goals. The engine still limited every seed, through the position compares, the near flag that followed them and a subtractor per pair. Counting the steps left per pair from a registered span, registering the hold in each port and taking each RX_TAP pair on its own compare gave the figures above.

| Step | rx_clk, seeds 1 to 4 |
|---|---|
| Prefix lookup checkers, combinational goals | 120.24 MHz on seed 1, the other seeds not kept |
| Nibble checkers, registered goals (efa2183) | 145.20, 147.86, 136.33, 140.47 MHz |
| Registered compares with a near flag | 139.88, 153.82, 161.45, 160.90 MHz |
| One subtractor a pair, registered hold (d464980) | 162.36, 156.10, 148.77, 147.62 MHz |
| Step counts, per-pair RX_TAP compare (1c278c2) | 170.36, 167.25, 170.53, 164.02 MHz |

## Register bus

The register bus was synthesized alone with Yosys (`synth_ecp5 -top spi_regbus`), release 1.1 against 1c278c2. It grows from 727 to 1,075 LUT4 (48 %), from 501 to 775 FF (55 %) and from 0 to 1 EBR (the eye maps, 256 x 8). It was not placed.

## Not run

The full chip was not placed and routed on the new RTL, so the crossing check of the new rules in `constraints/crossings.txt` was not run on routed delays.
