# Growth and timing of the maximum frame length

The requirements allow the per-T-CONT maximum frame length to grow the context and statistics units by less than a tenth. We synthesized the classifier, the write engine with its eight port engines, and the statistics unit each alone, at release 1.0 (commit 158b699) and with the change (commit ba766cb), and placed the core pipeline alone on grade 7 before and after.

## Units alone

Each unit was synthesized from its own sources with the package and, for the core units, `ram_sdp`:

```
yosys -p "read_slang <sources> --top <unit> -DSYNTHESIS; synth_ecp5 -nowidelut -top <unit>; stat"
```

The full-chip and `make core-synth` flows run `synth_ecp5` without `-nowidelut`, so their LUT4 counts leave out the PFUMX and L6MUX21 cells. The bound was taken on the `-nowidelut` counts, where every wide multiplexer is built from LUT4s.

| Unit | LUT4 158b699 | LUT4 ba766cb | FF 158b699 | FF ba766cb | EBR 158b699 | EBR ba766cb |
|---|---|---|---|---|---|---|
| Classifier (`core_classifier`) | 1,115 | 1,156 (+3.7 %) | 946 | 947 (+0.1 %) | 6 | 7 (+16.7 %) |
| Write engine (`core_write_engine`) | 8,948 | 8,979 (+0.3 %) | 5,499 | 5,555 (+1.0 %) | 16 | 16 |
| Context unit, both together | 10,063 | 10,135 (+0.7 %) | 6,445 | 6,502 (+0.9 %) | 22 | 23 (+4.5 %) |
| Statistics (`statistics`) | 1,241 | 1,268 (+2.2 %) | 1,057 | 1,091 (+3.2 %) | 16 | 17 (+6.3 %) |

The write engine of commit b8099d4, before the timing fix below, had 9,089 LUT4 (+1.6 %) and 5,547 FF (+0.9 %). The fix replaced a shared decode of the fill level by a flag of its own, which saved 110 LUT4 as a side effect. The bound holds with or without it.

One figure misses the bound: the classifier alone grows from 6 to 7 EBRs. The table of 512 maxima needs a block RAM of its own, because it is read at a T-CONT address in a later stage than the context RAMs, and those are full (the state word uses all 36 bits of 2,048 x 36, the context table 2,048 x 18 fills two EBRs). One EBR more on six is a sixth. The context unit of the requirements, classifier and write engine together, grows by 1 EBR of 22. No other unit was made smaller to make room.

The classifier's flip-flops stay level because the new stage replaced as many flops as it added. The state of the operation four ahead is now taken into the RAM register of stage B and the one three ahead from stage F, so the two 54-bit forwarding registers behind stage F are gone. The context table is written in stage C of its own write, from the request register that holds the word anyway, so only the 5 bits of the remap compare still travel down the pipeline. The old 9,216-byte limit and its two 14-bit registers were replaced by the table. Stage D adds a register for the state, the context word and the flags, and stage E one for the maximum and its compares.

The write engine carries the 6-bit T-CONT in each port engine's statistics event and in its output queue, and the port engines choose between OVERSIZE, OVERRUN and CLOCK_LOSS. The statistics unit widens the global lane's index from 6 to 10 bits and holds the second operation of an OVERSIZE drop in a flag and its index.

## Core pipeline alone on grade 7

`make -k -j2 core-ooc` places `core_pipeline` with seeds 1 and 2 against 133 MHz (static placer). We also placed both netlists with seeds 3 to 5 by the same nextpnr command, and the classifier alone with seeds 1 to 4.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Mean |
|---|---|---|---|---|---|---|
| `core_pipeline`, 158b699 | 110.28 | 117.56 | 118.58 | 113.35 | 99.77 | 111.9 MHz |
| `core_pipeline`, commit 7783ecd (compare behind the table RAM) | 104.42 | 107.58 | not run | not run | not run | |
| `core_pipeline`, commit b8099d4 (compare in stage E) | 95.62 | 102.41 | 117.94 | 110.11 | 112.01 | 107.6 MHz |
| `core_pipeline`, ba766cb (end-of-run flag) | 109.52 | 115.30 | 112.59 | 113.35 | 111.26 | 112.4 MHz |
| `core_classifier` alone, 158b699 | 127.50 | 122.26 | 129.70 | 118.54 | not run | 124.5 MHz |
| `core_classifier` alone, b8099d4 | 123.05 | 125.19 | 119.98 | 124.95 | not run | 123.3 MHz |

The first version compared the frame bytes with the table output in the cycle of the read. The EBR's clock-to-output alone takes 5.05 ns on grade 7, and that path became the worst on both seeds:

```
clk-to-q  5.05  5.05 Source classifier.max_table.0.0.DOB4
logic     0.40  6.74 Source classifier.oversize_..._CCU2C_COUT$CCU2_COMB0.FC
...
setup     0.00  9.58 Source classifier.e_oversize_TRELLIS_FF_Q.M
6.52 ns logic, 3.06 ns routing
```

We registered the table word in stage D and moved the compare into stage E, where it overrides the decision taken without it at the last multiplexer. The classifier alone then times as before within the spread of the seeds, and its worst paths on every seed, before and after, run through the port selection into `i_port`.

On seeds 1 and 2 the pipeline then lost 15 MHz, and on seeds 3 to 5 it stayed within 3 MHz of the release or above it. The worst paths of seeds 1 and 2 lay inside one port engine, from the fill level through the byte enables to the end-of-run logic, with 8.54 and 7.85 ns of routing, the same path family as the release's worst path on seed 1 (7.15 ns of routing):

```
clk-to-q  0.46  0.46 Source write_engine.port[7].engine.fill_TRELLIS_FF_Q_2.Q
routing   2.65  3.11 Net ... (83,33) -> (42,31)
routing   2.64  6.20 Net write_engine.port[7].engine.byte_enable[15] (42,31) -> (87,33)
...
setup     0.00 10.46 Source write_engine.port[7].engine.orphan_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI.CE
1.92 ns logic, 8.54 ns routing
```

The end of a run tested the fill level for zero, which is the same function as the byte enable of byte 0, so synthesis shared one decode between them, and the placer put it beside the merge register, far from the finish logic. A flag of its own for an empty merge word, written wherever the fill level is, takes the decode off that path (a simulation assertion checks it against the fill level in every cycle of a run). With it, seeds 1 and 2 reach 109.52 and 115.30 MHz and the mean of five seeds is 112.4 MHz against 111.9 MHz at the release. The worst paths now run from the write-state grant through a port engine's finish logic and the pop of its fragment queue into the queue's level counter:

```
clk-to-q  0.46  0.46 Source write_engine.wr_grant_arbiter.arbiter.grant_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
...
logic     0.21  4.70 Source write_engine.port[3].engine.entry_pop_LUT4_Z.F
routing   2.51  7.21 Net ... (61,21) -> (90,31)
...
setup     0.00  9.13 Source ..._CCU2C_A0_S0_CCU2C_S1_B1_..._TRELLIS_FF_Q.DI
2.35 ns logic, 6.78 ns routing
```

The core alone still misses its 133 MHz aim, as at the release. Not run: the full chip on either grade with this change. The whole design was synthesized and packed by the CI targets at commit b8099d4: 184 EBRs, 28,672 flip-flops.
