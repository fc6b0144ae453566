# I/O timing budgets and the receive data delay

nextpnr does not time the LVDS pins against their forwarded clocks, so the pins get a budget of their own in `doc/interface.rst` (section I/O timing budgets), made by `flow/io_budget.py` from the Trellis timing data and the routed runs below.

## Cause and fix

The receive gearboxes sampled without an input delay, and the interface asked the MAC for a clock centered in the eye. The vendor's centered receive interface delays the data by the ECLK_CENTERED preset (11 taps as nextpnr writes it) to match the clock insertion delay, and by ECLKBRIDGE_CENTERED (29 taps) when the edge clock comes through the bridge, as MAC B's does. Taking those presets as the measure of the two clock paths, a centered clock sampled about 275 ps late on MAC A and 725 ps late on MAC B. MAC B's budget was then negative.

Each data pair now passes a DELAYG of 11 taps (MAC A) or 29 taps (MAC B) before its IDDRX2F (`rtl/top/rx_gearbox.sv`). Both devices then sample the middle of the bit, and MAC B's budget differs from MAC A's only by an assumed 100 ps left of the bridge delay.

| Margin on the hold side, ps | Grade 8 before | Grade 8 after | Grade 7 before | Grade 7 after |
|---|---|---|---|---|
| MAC A receive | 25 | 300 | -7 | 268 |
| MAC B receive | -425 | 200 | -457 | 168 |

The "before" figures are derived (the margin of the table less the preset delay), not run.

## Runs

The working tree had the RTL of commit 7e451d1. Synthesis gave netlist `f1c88f66b1f6` (first digits of the sha256 of `build/top/flow/synth/marettimo.json`) with 18 DELAYG: 16 on the receive data and 2 on the forwarded clocks.

```
make build/top/flow/g8_s1/done        # 1,401 s of place and route
make build/top/flow/g7_s1/done        # fails on core_clk, reports kept
make build/top/flow/g7_s2/done        # the same, and seeds 3 and 4
make io-budget
```

| Run | core_clk | adm_clk | tx_clk | rx_a_clk | rx_b_clk | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| grade 8, seed 1 | 109.52 met | 113.88 met | 171.94 met | 150.24 met | 142.43 met | none | 3,730 paths, 0 failures |
| grade 7, seed 1 | 91.79 FAILED | 103.34 met | 155.50 met | 154.39 met | 145.71 met | none | 3,730 paths, 0 failures |
| grade 7, seed 2 | 94.08 FAILED | 98.85 met | 157.48 met | 144.89 met | 139.30 met | none | 3,730 paths, 0 failures |
| grade 7, seed 3 | 89.63 FAILED | 99.90 met | 149.97 met | 134.88 met | 143.06 met | none | 3,730 paths, 0 failures |
| grade 7, seed 4 | 96.29 FAILED | 99.14 met | 145.84 met | 139.78 met | 144.51 met | none | 3,730 paths, 0 failures |

On grade 8 the run of record (run 7, the previous netlist) gave core_clk 111.63 to 114.35 MHz over four seeds. On grade 7 it gave 99.17, 99.84, 100.12 and 103.27 MHz on seeds 1 to 4; these runs give 91.79, 94.08, 89.63 and 96.29 MHz, so grade 7 now misses core_clk on every seed. Seed 1 is limited by a path from the reset controller's `tx_hold` through MAC B's receive monitor (2.66 and 1.89 ns of routing), seed 2 by link 0's `flush` register into its DRR quantum grant (3.90 ns of routing across the die), the same kinds of long control route as in known issue 1. The DELAYG sit in the I/O tiles and add no logic, but Yosys maps the changed netlist differently (25,180 LUT4 and 206 L6MUX21 against 25,127 and 241), so placement starts from another netlist.

To tell the two apart, the 16 DELAYG were spliced into the previous synthesized netlist (run 7, `f1cb129f180c`) with a short Python edit of its JSON, in front of the 16 IDDRX2F, and that netlist was placed and routed on grade 7 seed 1 with the flow's nextpnr arguments. core_clk reached 102.83 MHz against 99.17 MHz without the delays, and every other clock was met (tx_clk 147.69, adm_clk 99.36, rx_a_clk 152.56, rx_b_clk 152.65 MHz), with no hold violation. The delays themselves cost grade 7 nothing; the loss of the four seeds above comes with the new Yosys mapping, which any RTL change can bring.

Lines from the grade 8 run that the script checks:

```
mac_a_data[0]$tr_io$IOL  DELAY.DEL_VALUE 11, IOLOGIC X0/Y44/IOLOGICC
mac_b_data[3]$TRELLIS_IO_IN  X0/Y53/0_0_INDDA_IOLOGIC->0_0_JDIA; X0/Y53/0_0_JDIA->0_0_DIA_IOLOGIC
mac_b_clk$TRELLIS_IO_IN  ... G_JPCLKT61 -> JECLKI1 -> JCLK0_ECLKBRIDGECS1
sw0_clk$tr_io$IOL  DELAY.DEL_VALUE 40, DELAY.OUTDEL ENABLED
sw1_data[7]$tr_io$IOL  X126/Y47/IOLOGICA on tx_eclk$eclk3_0
```

## Checks

- `make build/top/unit/gearbox.ok`, `make build/top/top_lint.ok`, `make build/top/pinout/lint.ok` and `make build/top/pinout/pnr8.ok` pass with the delays; the stub bitstream text has 8 IOLOGIC with DEL_VALUE 11, 8 with 29 and 2 with 40.
- Top-level scenarios `short_interleave` (232 frames delivered, as before the change), `dr4_clock_stop`, `dr3_rx_resets`, `resets` and `hec_errors` pass. The simulation model applies 25 ps a tap, so the data reaches the gearbox 275 or 725 ps later than before, still ahead of the clock edge that samples it.
- `make io-budget` passes on the two seed 1 runs. It failed on the grade 7 run 7 reports (`FAIL missing figure: mac_a_data[0] DELAYG of 11 taps on the input, routed 0`), on a run folder without `report.json`, and on a copy of the interface with one margin changed.

Not run: grade 8 seeds 2 to 4, the other top-level scenarios, the long and rate scenarios, the netlist smoke test.

## Release 1.1

`make io-budget` on the two seed 1 runs of `make release-all` at commit bc1eb68 (netlist `bfca0008abc9`) first failed with "doc/interface.rst does not hold the tables of this run", since the tables were those of release 1.0. The generated block was replaced with the output of that run, and the script's check then passed against the new document. Every margin is positive:

| Interface | Grade 8 (ps) | Grade 7 (ps) |
|---|---|---|
| MAC A receive | 300 | 268 |
| MAC B receive | 200 | 168 |
| Switch link 0, link 1 pairs in bank 2 | 359 | 335 |
| Switch link 1, `sw1_data[7]` | 209 | 185 |
| SPI read at 10 MHz | 3,739 | 2,442 |
| SPI write at 20 MHz | 9,344 | 9,360 |
| Status, `irq_n`, MISO outputs | 3,016 | 2,233 |
| Pause inputs | 8,182 | 7,923 |

The LVDS margins are unchanged from release 1.0, because they rest on the DELAYG taps, the edge clocks and assumed figures, not on routes. The SPI and board control margins move with their routes.

## Receive delay training

The receive data delays are now DELAYF, loaded with the same presets and stepped by a tap engine per device, and a trained pair gets a budget of its own (design review table, DR-37). `flow/io_budget.py` now requires a DELAYF on every receive pin: its DEL_VALUE must be the preset, and LOADN, MOVE and DIRECTION must each be driven by a fabric cell. A DELAYG leaves the three pins on the packer's ground net, which the packer drives from a LUT of its own (`$PACKER_GND`), so a first version of the check that accepted any LUT as driver passed the release 1.1 runs. It now leaves out the packer's cells. Each receive interface gets a second table, trained, from half the eye that the preset table's own rows predict, the centre error of the bring-up rule, the rounding, tap 0 on MAC A, and the drift of the taps added to the preset. Every row of it is assumed.

On the release 1.1 runs (`g8_s1` and `g7_s1` of bc1eb68, netlist `bfca0008abc9`), read in place, the script now fails as it must, since that release has DELAYG:

```
FAIL missing figure: mac_a_data[0] DELAYF stepped from the fabric, routed with LOADN, MOVE, DIRECTION not driven by a fabric cell
```

A scratch copy of the script with that check cut out gave the release 1.1 figures unchanged for every table of that record, and the trained tables below. The same figures came from the committed script on copies of those runs whose 16 receive IOLOGIC had their control pins moved to fabric flops. Neither copy is kept.

The RTL of branch w-rxrtl at commit 4781e4c, merged into this branch (06fe23d), was synthesized (netlist `8afa7e45f130`, 377 s, 16 DELAYF and 2 DELAYG, 40,845 LUT4, 30,822 FF, 185 EBR) and placed and routed on seed 1 of both grades side by side:

```
make -k -j2 build/top/flow/g8_s1/done build/top/flow/g7_s1/done
make io-budget
make io-budget-bad
```

| Run | core_clk | adm_clk | tx_clk | rx_a_clk | rx_b_clk | Hold | Crossings | Time |
|---|---|---|---|---|---|---|---|---|
| grade 8, seed 1 | 113.29 met | 117.16 met | 187.76 met | 145.43 met | 133.49 met | none | 3,934 paths, 0 failures | 1,772 s |
| grade 7, seed 1 | 97.39 FAILED | 102.08 met | 159.95 met | 115.31 FAILED | 118.06 FAILED | none | 3,934 paths, 0 failures | 1,778 s |

Both receive clocks of grade 7 miss on the lane checkers: the worst rx_b_clk path runs from `rx_b.g_check[3].lane.window` through seven LUT levels to `window_ok` (8.47 ns, 6.39 ns of it routing), and rx_a_clk has the same path in `rx_a.g_check[1].lane`. The match of a 20-bit window against 20 rotations is made in one receive cycle. The budgets do not depend on it, but the row "IDDRX2F outputs into the fabric" of both grade 7 receive tables reads timed while the routed report shows the receive clocks below 125 MHz, and the script does not fail on that.

Lines of the grade 8 run that the check reads:

```
mac_a_data[0]$tr_io$IOL  DELAY.DEL_VALUE 11, X0/Y44/IOLOGICC
  LOADN rx_a.engine.delay_loadn_TRELLIS_FF_Q_7, MOVE rx_a.engine.delay_move_TRELLIS_FF_Q_7, DIRECTION rx_a.engine.direction_TRELLIS_FF_Q_2
mac_b_data[3]$tr_io$IOL  DELAY.DEL_VALUE 29, X0/Y53/IOLOGICA
  LOADN rx_b.engine.delay_loadn_TRELLIS_FF_Q_5, MOVE rx_b.engine.delay_move_TRELLIS_FF_Q_5, DIRECTION rx_b.engine.direction_TRELLIS_FF_Q_3
```

`make io-budget` first failed with "doc/interface.rst does not hold the tables of this run", and passed once the generated block was replaced with its output. Those tables come from these two runs, one of which misses timing, and only show that the script works; they are to be made again from the release runs.

| Margin each side, ps | Grade 8 at the preset | Grade 8 trained | Grade 7 at the preset | Grade 7 trained |
|---|---|---|---|---|
| MAC A receive | 300 | 407 | 268 | 375 |
| MAC B receive | 200 | 425 | 168 | 393 |

The switch link margins are those of release 1.1 (359, 209, 335 and 185 ps). The SPI read and board pin margins moved with their routes: SPI read 3,393 and 2,116 ps, status, `irq_n` and MISO 2,272 and 1,226 ps, pause 8,586 and 8,524 ps.

`make io-budget-bad` passed: every bad input failed with its own message.

```
FAIL missing figure: mac_b_data[5] DELAYF stepped from the fabric, routed with LOADN, MOVE, DIRECTION not driven by a fabric cell
FAIL missing figure: DELAY.DEL_VALUE of mac_a_data[2] in build/iobudget/bad/no_tap/g7_s1/routed.json
MISS grade 8 MAC B receive trained: margin -125 ps
```

With 30 ps a tap of drift the trained budgets of all four receive interfaces go negative (-5, -125, -37 and -157 ps).

Not run: the other seeds, the top-level training scenarios (`eye_scan`, `eye_skewed_out`, `eye_during_traffic`), the lane checker unit cases, the broken copies of `make tb-regs-bad` and CI. No trained margin was measured on a board, and no map of a real board has been read.

## Runs of commit 0d9d4d7 and release 1.2

The tables in the interface document were made again by `make io-budget` from grade 8 and grade 7 seed 1 of full run 21 (`runs/full-run21.md`, commit 0d9d4d7). The receive and switch link margins are unchanged: preset 300 and 268 ps (MAC A), 200 and 168 ps (MAC B), trained 407 and 375 ps (MAC A), 425 and 393 ps (MAC B), switch link 0 359 and 335 ps, link 1 209 and 185 ps at `sw1_data[7]` (grade 8, grade 7). The board pin rows moved with their routes: SPI read 3,501 and 2,302 ps, SPI write 9,215 and 9,349 ps, status, `irq_n` and MISO 2,341 and 1,682 ps, pause 8,356 and 8,763 ps. `make io-budget` then passed against the document, and `make io-budget-bad` failed on all three bad inputs with their own messages on the same runs.

The release 1.2 runs (commit 9f9c87f, `runs/release-1.2.md`) keep every receive and switch link margin of those runs. The board pin rows moved again: SPI read 3,136 and 1,990 ps, SPI write 9,196 and 9,308 ps, status, `irq_n` and MISO 2,720 and 1,705 ps, pause 7,998 and 8,071 ps (grade 8, grade 7). The tables of the interface document are now those of the release runs; `make io-budget` passed against the document, and `make io-budget-bad` failed on all three bad inputs with their own messages.

## Release 1.3

`make io-budget` on the seed 1 runs of both grades at commit 68c87bf (netlist `8e805551...`, the release 1.3 netlist, `runs/release-1.3.md`) failed with `FAIL doc/interface.rst does not hold the tables of this run`, because the document held the tables of release 1.2. Every margin was positive. Commit cd2bef6 copies the generated tables into the document, and the check then passes on the same runs. The receive and switch link margins are unchanged: preset 300 and 268 ps (MAC A), 200 and 168 ps (MAC B), trained 407 and 375 ps (MAC A), 425 and 393 ps (MAC B), switch links 359 and 335 ps, `sw1_data[7]` 209 and 185 ps (grade 8, grade 7). The board pin rows moved with their routes: SPI read 3,578 and 2,231 ps, SPI write 9,206 and 9,333 ps, status, `irq_n` and MISO 2,256 and 1,456 ps, pause 9,052 and 8,791 ps. `make io-budget-bad` on the same runs failed on all three bad inputs with their own messages.

Not run: the other seeds. No margin was measured on a board.

## Release 1.4

`make io-budget` on the seed 1 runs of both grades of full run 27 (commit ace733d, netlist `f84248cf...`, the RTL of release 1.4) failed with `FAIL doc/interface.rst does not hold the tables of this run`, because the document held the tables of release 1.3. Every margin was positive. Commit 1c4140a copies the generated tables into the document, and the check then passes on the same runs. The receive and switch link margins are unchanged: preset 300 and 268 ps (MAC A), 200 and 168 ps (MAC B), trained 407 and 375 ps (MAC A), 425 and 393 ps (MAC B), switch links 359 and 335 ps, `sw1_data[7]` 209 and 185 ps (grade 8, grade 7). The board pin rows moved with their routes: SPI read 3,309 and 2,401 ps, SPI write 9,253 and 9,255 ps, status, `irq_n` and MISO 2,284 and 1,458 ps, pause 8,606 and 8,331 ps. `make io-budget-bad` on the same runs failed on all three bad inputs with their own messages.

Not run: the other seeds. No margin was measured on a board.

## Release 1.5

`make io-budget` on the seed 1 runs of both grades of full run 30 (commit d276db1, netlist `fb9baddd...`, the RTL of release 1.5) failed with `FAIL doc/interface.rst does not hold the tables of this run`, because the document held the tables of release 1.4. Every margin was positive. The generated tables were copied into the document, and the check then passes on the same runs. The grade 7 run misses core_clk (95.68 MHz), which no pin budget uses. The receive and switch link margins are unchanged: preset 300 and 268 ps (MAC A), 200 and 168 ps (MAC B), trained 407 and 375 ps (MAC A), 425 and 393 ps (MAC B), switch links 359 and 335 ps, `sw1_data[7]` 209 and 185 ps (grade 8, grade 7). The board pin rows moved with their routes: SPI read 3,881 and 1,527 ps, SPI write 9,422 and 8,921 ps, status, `irq_n` and MISO 2,385 and 1,398 ps, pause 8,592 and 8,672 ps. `make io-budget-bad` on the same runs failed on all three bad inputs with their own messages.

Not run: the other seeds. No margin was measured on a board.
