# Egress alone on grade 7: tx_clk

We placed and routed the egress unit alone on grade 7 (`flow/ooc_egress.sh 7 <seed>`, the flow of `make ooc-egress`, tx_clk at 166 MHz and core_clk at 133 MHz) on seeds 1 to 4, side by side, before and after the change. The tools were Yosys 0.69 and nextpnr-0.11.1. The aim of 166 MHz in tx_clk is still missed on every seed, and the limit is the block RAM of the egress FIFO.

## Cause

On commit 690c70d the worst tx_clk path of every seed is the clock-to-output of an egress FIFO block RAM without its output register (5.05 ns), routed into the fabric copy `hold_q`:

```
ERROR: Max frequency for clock   'tx_clk': 155.64 MHz (FAIL at 166.00 MHz)
clk-to-q  5.05  5.05 Source link[0].egress_fifo.mem.0.1.DOB13
 routing  1.38  6.43 Net link[0].egress_fifo.ram_q[68] (49,46) -> (48,51)
   setup  0.00  6.43 Source link[0].egress_fifo.hold_q_TRELLIS_FF_Q_67.M
```

At 166 MHz that leaves 0.97 ns for the route. A probe design of one DP16KD alone on the device, its 36 outputs into 36 flops, needed 1.07 ns of route (163.48 MHz). With 18 outputs it needed 0.95 ns (166.67 MHz, 24 ps of slack on an empty device), so no placement of the two 36-bit RAMs of a link meets the aim. With `REGMODE_B = "OUTREG"` the 18-output probe reports 0.84 ns clock-to-output, so nextpnr does time the output register. Yosys does not infer it, so it needs the RAM instantiated.

To see what comes after the block RAM, we ran a trial copy of `rtl/egress` in which the FIFO of style `block` is two instantiated DP16KD in the 36-bit mode with both output registers on, the output register taking the place of `hold_q` with the same enable. This copy is not committed. With the transmitter of 690c70d it reached 169.61, 163.56, 154.75 and 152.04 MHz in tx_clk on seeds 1 to 4, and the worst paths were then inside the transmitter:

- the look-ahead read pointer through the distributed RAM read, the decode of the entry (the END compare, the zero-length decode, the word count) and the spare mux into the head register (seeds 1 to 3, 5.90 to 6.46 ns);
- `head_header` through the state machine into `word_next` and `frame_word` (seed 4, 6.58 ns, five LUT levels).

## Fix

Commit 7149122 changes the transmitter and one paragraph of the specification.

- Each entry is decoded as it is written into the look-ahead, from the FIFO output register, and its flags are stored beside it, which adds eight TRELLIS_DPR16X4 to the unit. The look-ahead read now reaches the head register through the spare mux alone.
- The next link word is picked by three selects (word a, word b, END_BAD) worked out from flops and the stored flags, beside the case statement, and idle and pad words are zero. Two more flags (a data entry, an END entry not cut) are stored to keep these selects short.

The timing of every word and event is unchanged. The look-ahead of four, the start decision, the pause and room register, the room of six statistics entries and the END/TX_RESET decision two tx cycles after the END choice stay as they were, and the specification (Egress, Switch link) now says where the decode happens. The egress unit testbench log of 7149122 equals that of 690c70d line for line apart from Verilator's wall time, and so do all 45 link-fill logs.

## Results

| Seed | 690c70d tx_clk | 690c70d worst tx path | 7149122 tx_clk | 7149122 worst tx path | trial RAM, old transmitter | trial RAM, 7149122 transmitter |
|---|---|---|---|---|---|---|
| 1 | 155.64 MHz | RAM to `hold_q`, 1.38 ns route | 160.80 MHz | RAM to `hold_q`, 1.17 ns route | 169.61 MHz | 179.82 MHz |
| 2 | 158.43 MHz | RAM to `hold_q`, 1.27 ns route | 156.05 MHz | RAM to `hold_q`, 1.36 ns route | 163.56 MHz | 182.98 MHz |
| 3 | 155.01 MHz | RAM to `hold_q`, 1.40 ns route | 150.90 MHz | RAM to `hold_q`, 1.58 ns route | 154.75 MHz | 166.53 MHz |
| 4 | 156.25 MHz | RAM to `hold_q`, 1.35 ns route | 159.44 MHz | RAM to `hold_q`, 1.23 ns route | 152.04 MHz | 173.55 MHz |

| Seed | 690c70d core_clk | 7149122 core_clk | trial RAM, 7149122 transmitter |
|---|---|---|---|
| 1 | 134.97 MHz | 135.87 MHz | 136.41 MHz |
| 2 | 135.57 MHz | 127.23 MHz | 131.84 MHz |
| 3 | 131.98 MHz | 124.81 MHz | 131.16 MHz |
| 4 | 131.16 MHz | 131.96 MHz | 135.85 MHz |

On 7149122 the tx_clk figures move only with the route out of the block RAM, 150.90 to 160.80 MHz against 155.01 to 158.43 MHz before, because the transmitter was not on the worst path. The core_clk paths of seeds 2 and 3 (`normal_join_set` in `egress_link`) do not pass through the transmitter, and their loss is placement. With the output register and the new transmitter every seed meets 166 MHz. Seed 3 keeps only 0.01 ns, on the flush synchronizer through the pop decision into the enable of the head register:

```
Info: Max frequency for clock   'tx_clk': 166.53 MHz (PASS at 166.00 MHz)
clk-to-q  0.46  0.46 Source link[0].tx_side.flush_sync.chain_TRELLIS_FF_DI.Q
   setup  0.00  6.01 Source link[0].tx_side.head_slot_TRELLIS_FF_Q_43.CE
```

| Run | LUT4 | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|
| 690c70d | 5,103 | 4,980 | 268 | 15 |
| 7149122 | 5,080 | 4,988 | 276 | 15 |

## What limits the aim

The egress FIFO block RAM without its output register. Turning the register on needs the RAM instantiated, and then more than the FIFO changes: a DP16KD simulation model with the output register for the RTL testbenches, the four-state run and the netlist model, the DP16KD declaration for `read_slang` in every synthesis script, and instance names that the full-chip floorplan still matches (`egress_fifo.mem.0.N`). None of that is in this change.

## Checks

Every check below ran on commit 7149122 and passed.

| Check | Result |
|---|---|
| Egress lint, synthesis, unit testbench, single-queue drain, ODDRX2F test (`mk/egress.mk`) | pass; the unit testbench log equals that of 690c70d |
| `egress-rates`, `egress-rates-long`, `egress-rates-mixed` | 41, 1 and 3 cases pass, and all 45 logs equal those of 690c70d (`EGRESS_RATES_RTL` naming a copy of its tree) |
| `egress-rates-bad`, `egress-rates-copies` | pass, 11 of 11 broken copies caught |
| Top-level `dr18_tx_reset_end` 20, `pause_both` 2, `tx_backlog` 42, `resets` 4 | pass |
| `make lint` | the egress and top-level lint pass, the document check fails on the Block RAMs table that this branch takes from 690c70d; with this change applied to main at eae693d, where that table is repaired, `make lint` passes |

The unit testbench repeats its figures exactly:

```
link 1 stopped 16032 ns after pause
offset -2: received 0, lost 1, forward events 0, tx reset drops 1
offset 2: received 1, lost 0, forward events 1, tx reset drops 0
```

Because the selects are written apart from the case statement, we also proved them equal to the case with Yosys. A miter of the case statement of 690c70d and the selects of 7149122, with the stored flags replaced by their decode from the entry, was proved with `sat -prove-asserts` for the next word, the next state and the start. Two faults planted in copies of the selects (a cut END entry sent as its word, and data words sent during a flush) were each found by the same proof. The unit testbench passed with both faults in the RTL, so it does not see them. It accepts any words inside a frame that a flush cuts, and it never ends a frame on a cut END entry with no words left.

## Not run

The full chip was not placed and routed, on either grade. The output register trial ran only out of context and was not simulated. The full `make tb-top` set, the long set, coverage, the netlist smoke test and the four-state run were not run. The equality proof is a one-off run in the build folder and is not a make target.
