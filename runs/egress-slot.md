# Egress: reader slot, four-cycle visits and extra rounds after a missed lap

With 16 backlogged queues of 1,518-byte frames per link at the quantum after
configuration (64 bytes), `many_1518_q1` of `make egress-rates` carried frames
in 61.12 % of the link words (DR-26). Each frame needs about 24 visits of its
queue, and the scheduler made no visit while a head that fitted waited for
the reader. With 64 such queues (DR-28) the visits alone would outlast what
the reader and the egress FIFO hold, even if they overlapped the reads.

## Change

A taken frame now goes into a one-frame slot in front of the reader, and is
popped in the next cycle as before. The reader starts it when it has freed
the frame before, and a frame taken while the reader is idle and the slot
empty goes straight to the reader. The scheduler reads the next list entry
ahead and asks for its quantum as it loads it, so a visit that sends nothing
takes four cycles (three plus the quantum register beside the link). This is
the slot of an earlier unmerged attempt, ported onto the current RTL.

A lap of the active list ends when the entry loaded next was written during
it (one lap bit per entry). Every queue that goes back to the list without a
take is sent to an eight-stage divider for s = floor(floor((L - D - 1) / 64)
/ Q), the rounds it could skip and still not fit. A lap that sent queues back,
took nothing and had no queue in the pending register is missed, and every
entry of the next lap that holds a head frame then adds m + 1 quanta at its
visit, m being the least s of the missed lap. An activation during the missed
lap gets no extra rounds. The rules are in the specification, section
Egress, Scheduling. `quantum_bytes` is gone; every addition uses the
registered quantum.

## Timing

The first working RTL missed core_clk badly out of context (98.72 MHz on seed
1), first on the extra-rounds multiplier, then on paths that the larger unit
spread over the die. We kept every fix that is a register, a precomputed flag
or a narrower compare, and reran both seeds after each step
(`flow/ooc_egress.sh 7 SEED DIR`, grade 7, `--placer static`).

| Step | core_clk seed 1 | core_clk seed 2 |
|---|---|---|
| before, commit 65cec1c | 141.34 | 127.18 |
| slot, laps, divider, one-cycle multiplier | 98.72 | not run |
| multiplier as an adder tree, a level a cycle | 117.79 | 126.68 |
| settling flag, reload without the requeue term, take picks a prepared sum | 120.92 | 122.19 |
| packer count flags from the count before the entry | 122.16 | 123.27 |
| read reservation from a flop, read request from a flop (commit 8f8ff18) | 121.12 | 112.26 |
| slot, reader and command entries loaded while free, divider busy flop | 128.17 | not run |
| fit flag a cycle ahead, 13-bit need limit | 123.38 | not run |
| T-CONT table and active list without collision logic | 128.72 | not run |
| read request flop without the count arithmetic | 132.45 | 133.99 |
| `loading` flop from the next state, cells after the head precomputed | 135.08 | 127.96 |
| quantum compared as the table word arrives (commit 7a82291) | 141.78 | 134.32 |

```
Info: Max frequency for clock 'core_clk': 141.78 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'core_clk': 134.32 MHz (PASS at 133.01 MHz)
```

On seeds 3 and 4 the same commit reaches 139.90 and 140.83 MHz, against
123.99 and 135.98 MHz before (tx_clk 159.62 and 162.87 MHz, before 157.75 and
159.97 MHz).

The worst core_clk path of seed 2 is now the packer's skid count into its
state (7.45 ns), logic that this change did not touch. tx_clk stays below its
166 MHz aim on both seeds (151.84 and 155.35 MHz, 153.02 and 156.94 MHz
before), a listed miss.

Of the two run-16 paths named for grade 7, the T-CONT table bypass now
compares the write address with each read source at once, and the table is a
`ram_sdp_nocheck`, because synthesis had put a collision register and
comparator of its own (33 flops) behind the same read address. The active
list counters were reached through the flush request, which now passes a
register beside the links, and through the requeue term of the reload, which
no longer feeds the load. The active list lost its collision logic as well
(87 flops per link). Neither path was checked on the full chip here.

## Results

| Check | Before (65cec1c) | After |
|---|---|---|
| `many_1518_q1`, busy link words | 61.12 % | 100.00 / 100.00 % |
| `many_256_q1` | 96.69 / 96.48 % | 100.00 / 100.00 % |
| `make egress-rates` | 38 passed, 1 listed failure | 39 passed |
| `make egress-rates-bad`, `make egress-rates-copies` | pass, 7 of 7 caught | pass, 7 of 7 caught |
| lone 65-byte queue, shortest take interval, `+exact`, quanta 1 / 24 / 4,095 | 12 / 12 / 12 | 10 / 12 / 12 |
| same, answers late at random (`make egress-drain`) | 11 / 11 / 11 | 10 to 11 / 10 / 10 to 12 |
| egress alone, core_clk seeds 1 to 4 | 141.34, 127.18, 123.99, 135.98 MHz | 141.78, 134.32, 139.90, 140.83 MHz |
| egress alone, `synth_ecp5` | 2,678 LUT4, 404 CCU2C, 3,437 FF, 11 EBR | 3,082 LUT4, 754 CCU2C, 3,894 FF, 11 EBR |

The take intervals are printed by the egress unit testbench for both links.
The `free_early` broken copy is caught only because a frame taken while the
reader is idle starts at once. Without that, the pop answer always came
before the free in `lone_65_q24` and the copy passed.

We also ran a copy of the link-fill testbench widened to 64 queues per link
(queue `8i + 2l + 1`), with a printout of the bytes each queue sent in the
window. It is not committed, because the link-fill cases of DR-28 are being
written separately.

| Case (64 queues per link unless noted) | Extra rounds on | Extra rounds off |
|---|---|---|
| 1,518-byte frames, quantum 1 | 100.00 / 100.00 % | 64.42 / 66.22 % |
| 1,518-byte frames, quantum 0 | 100.00 / 100.00 % | 64.42 / 66.22 % |
| 32 queues, 1,518 bytes, quantum 1 | 100.00 / 100.00 % | 72.50 / 72.39 % |
| 16 queues, 1,518 bytes, quantum 1 | 100.00 / 100.00 % | 89.42 / 89.42 % |
| 256-byte frames, quantum 1 | 100.00 / 100.00 % | 97.78 / 97.78 % |
| 65 or 1,518 bytes at random, quantum 1 | 89.94 / 89.83 % (fails) | 69.52 / 68.02 % |

The shares held with quanta below the frame length: two queues per link at
quanta 1 and 24 sent 12,144 and 305,118 bytes (8 and 201 frames), 16 queues
at quanta 1 and 3 sent 77,418 and 241,362 bytes (1:3.12), 8 queues at 1 and 3
sent 78,936 and 238,326 bytes (1:3.02), and 4 queues at 2 and 5 sent 91,080
and 226,182 bytes (1:2.48), all on link 0 over windows of 80,000 words. A
trace of the 64-queue case showed the lap after a batch of takes cancelled by
the last queue still pending, the next one missed with m = 21, and the first
take of the next batch 725 cycles after the last take of the batch before.

All 37 top-level scenarios of `tests/cases/top/ci.txt` and
`tests/cases/top/regs.txt` passed (`make -j3 -k tb-top tb-regs`, RTL of commit
7a82291), among them `short_interleave`, `collide_queue` (20 meetings, 11
enqueue first) and `reset_tx1`. The three coverage scenarios of
`tests/cases/top/cover.txt` (`pll_lock_loss`, `drain_core_reset`,
`traffic_corners`) passed on the same build.

## Not checked or failed

* The mixed case with 64 queues per link at quantum 1 misses the 95 % bound
  (89.9 %). Laps with a few 65-byte takes are never missed, so the 1,518-byte
  heads still need all their visits.
* The full chip was not placed and routed with this change, so neither grade
  is known to close with it.
* The rate runs at the pins (`make tb-rates`) were not run. Their read
  monitor binds to `job_take`, `take_desc` and `take_cell`, which now name
  the take into the slot, so it would charge reads to the wrong frame. Its
  bind needs `.job_take(reader_start), .take_desc(start_desc),
  .take_cell(start_cell)`.
* The ownership model was not rerun. Its reader already holds up to two
  popped frames (the one it reads and the one taken next), as the slot does.
