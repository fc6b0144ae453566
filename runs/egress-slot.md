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

# Lap end waits for the pending register

The long 1:24 share case (`share_1518_1_24_long` of `make egress-rates-long`,
two queues of 1,518-byte frames at quanta of 64 and 1,536 bytes on each
link) gave the small queue 4.16 and 4.13 % of the bytes against
4.00 +- 0.04 %. It was a listed known failure.

## Cause

We traced it with a copy of `egress_link.sv` that printed every lap turn,
load, quantum addition, take and write to the list of both links (built
under `build/`, not committed). On link 0 queue 35 has the 1,536-byte
quantum and queue 3 the 64-byte one:

```
144694 TAKE q 35 def 1578 len 1518 pend 1 lone 0
144696 TURN lap 0 pend 1 missed 0 rounds 5
144696 LOAD q 3 def 1156 known 1
144699 QADD q 3 def 1156 add 64 kind 100
144700 REQ q 3 def 1220 lapbit 1
144703 PANS empty 0
144704 PENDW q 35 def 60 lapbit 1
144711 TURN lap 1 pend 0 missed 0 rounds 4
144714 QADD q 3 def 1220 add 64 kind 100
144715 LOAD q 35 def 60 known 1
```

The take left queue 35 with 60 bytes, so it waited in the pending register
for its pop answer. Two cycles later the lap ended with the queue still
there, queue 3 was loaded as the first entry of the new lap and got its
quantum, and queue 35 came back eight cycles later with the lap bit of the
lap after that. It skipped a lap, and queue 3 got two quanta for its one.
Over the run, 121 of the 2,656 lap turns of link 0 found a queue pending,
and 113 laps gave a quantum to queue 3 alone. The large queue's deficit
grows by 18 bytes a round, so its take leaves under 64 bytes in about 3.5
rounds of every 84, and 87.5 quanta of 64 bytes against 84 of 1,536 bytes is
the 4.16 % measured.

## Fix

The end of a lap now waits until the pending register is empty, so a queue
is always written back in the lap of its take and visited in the next, like
every other queue. A lap with a queue pending always took a frame, so the
rule that such a lap is never missed is now implied, and its flop
(`lap_pending`) is gone. The wait for the divider and the wait for the
pending register come from one flop (`turn_block`), set from the figures of
the cycle before. That is late only in cycles after a take or a turn, which
never end a lap, and a requeue enters the flop in its own cycle. The wait
costs up to about 10 cycles at the end of a lap whose last take left its
queue pending, only when the scheduler gets there before the pop answer.

Trace copies of the first form of the fix, with `pend_valid` in the wait
itself, and of the final RTL both showed every one of the 2,547 laps of
link 0 giving both queues their quantum, with no lap turn that found a queue
pending, and the small queue got 3.97 % on both links. In `many64_1518_q0`
on the first copy the lap after each batch of takes
was missed at once (m = 22 or 21), and the first take of the next batch came
307, 390 and 344 core cycles after the last take of the batch before (725 in
the trace of the first slot RTL above).

## Timing

Egress alone, grade 7, `flow/ooc_egress.sh 7 SEED DIR` (`--placer static`),
core_clk in MHz against 133:

| Step | Seed 1 | Seed 2 |
|---|---|---|
| before, RTL of commit c34f9a5 | 139.70 | 141.06 |
| `pend_valid` in the lap turn wait | 132.03 | not run |
| packer skid flags picked without the adder | 137.63 | 129.65 |
| one `turn_block` flop for both waits | 136.02 | 135.83 |

```
Info: Max frequency for clock 'core_clk': 136.02 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'core_clk': 135.83 MHz (PASS at 133.01 MHz)
```

The first step put `pend_valid` into `load_now`, and seed 1 missed on the
packer's skid count (7.57 ns, link 1), logic the change did not touch.
The skid flags for one and two words are now picked from the current flags
and a compare on the registered count, so the late pop no longer runs
through the count adder. Seed 2 of that tree then missed through the lap
turn wait into `load_now` and the deficit load (7.71 ns). With the single
flop the worst core_clk path of both seeds starts at link 1's `flush`
register (7.35 and 7.36 ns). The egress synthesizes to 3,046 LUT4, 758 CCU2C,
3,892 FF and 11 EBR, against 3,114, 754, 3,894 and 11 before.

tx_clk was 161.47 and 158.65 MHz before and 157.78 and 135.34 MHz after, on
logic this change does not touch. It stays a listed miss against the 166 MHz
aim. The "before" figures were run here on commit c34f9a5; the egress RTL
there differs from that of commit 7a82291 (141.78 and 134.32 MHz above) by
the T-CONT field of the statistics event.

## Results

| Check | Before (c34f9a5) | After (1716c23) |
|---|---|---|
| `share_1518_1_24_long`, small queue's byte share | 4.16 / 4.13 %, 3.82 of the bound (fail) | 3.97 / 3.97 %, 0.64 of the bound |
| `share_1518_1_24` | 4.20 / 4.01 % at commit 8f8ff18 | 4.01 / 4.01 %, 0.04 of the bound |
| `make egress-rates` | not run here | 41 passed, every link 100.00 % busy |
| `make egress-rates-bad` | not run here | pass |
| `make egress-rates-copies` | `free_early` missed by `lone_65_q24` | 9 of 9 caught, `free_early` by `many_65_q4095` |
| `build/egress/test.ok`, `drain.ok` | not run here | pass, 65-byte drains at 99.9 to 100 % of link words, shortest take interval 10 to 12 cycles |
| egress alone, core_clk seeds 1 and 2 | 139.70, 141.06 MHz | 136.02, 135.83 MHz |

`short_interleave`, `collide_queue` (20 meetings, 11 enqueue first) and
`reset_tx1` of the top-level testbench pass on the RTL of commit 1716c23, and
so do all 41 scenarios of `tests/cases/top/ci.txt` and
`tests/cases/top/regs.txt` (`make -j3 -k tb-top tb-regs`).

## Rate runs at the pins

The read monitor of `make tb-rates` charged each granted buffer read to the
frame taken last, which with the slot is often the frame waiting there, not
the one read. It now keeps every taken frame in take order, marks the frame
the reader starts (`reader_start`, matched by `start_cell`), and charges
reads to that frame. A start that matches no waiting frame is counted as a
stray start, which the rate summary fails. All six scenarios passed with
`make -j3 -k tb-rates`, first on the RTL of commit c34f9a5 (commit 797741a)
and again on that of commit 1716c23, with no read fault on either link.
The figures of the second run differ from the first by at most 0.6 points
of read slots and 0.05 Gb/s in each phase. Only the peak read window of
`rate_drain_default_quantum` moved more, from 83.5 to 76.7 %.

| Scenario | First byte, worst with link idle | Drain | Read slots, drain | Peak read slots (1,000 cycles) | Egress FIFO peaks | Payload FIFO peak |
|---|---|---|---|---|---|---|
| `rate_fragments` 31 | 1.010 us | | | 87.0 % | 492 / 492 | 10 |
| `rate_fragments` 34 | 0.995 us | | | 79.3 % | 492 / 492 | 10 |
| `rate_drain_1518` 32 | 155.464 us | 7.93 Gb/s | 63.0 % | 88.7 % | 492 / 492 | 66 |
| `rate_drain_65` 33 | 87.608 us | 6.84 Gb/s | 67.4 % | 84.3 % | 489 / 489 | 11 |
| `dr8_rates` 22 | 50.352 us | 6.46 Gb/s after the pause | 76.3 % | 80.0 % | 489 / 490 | 14 |
| `rate_drain_default_quantum` 35 | 155.800 us | 7.93 Gb/s | 63.0 % | 76.7 % | 492 / 492 | 56 |

The first-byte figures of the drain scenarios include the pause. Every
header FIFO peaked at 1 entry.

To see the monitor fail, we built `rate_drain_65` with the start bound to
the take (`.reader_start(job_take), .start_cell(take_cell)`), which is what
the old monitor did. The summary failed with 4,131 and 3,839 misaddressed
reads, 179 and 198 reads beyond their frame, and 105 and 143 short and 84
and 110 long frames at the output on links 0 and 1.

## The free_early broken copy

`make egress-rates-copies` missed `free_early` at commit c34f9a5 already:
`lone_65_q24` passed with it, because the first frame of a link, taken while
the reader is idle, no longer finishes its reads before its pop answer (done
at cycle 9185, answer at 9183 in a trace of that copy). We ran the copy with
a printout of every early free through all 41 cases. On the RTL of c34f9a5
the free came before the answer in `many_65_q24`, `many_65_q4095` and
`many_96_q1`, and the testbench failed the last two. On the RTL with the lap
wait only `many_65_q1` (20 errors) and `many_65_q4095` (6 errors) catch it.
The copy is now run on `many_65_q4095`, which caught it on both trees.

## Not checked

* The full chip was not placed and routed with this change.
* The ownership model was not rerun. The change adds no state that it models.
