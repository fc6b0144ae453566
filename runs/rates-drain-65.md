# Rate run: drain of 65-byte frames after a pause

This is scenario `rate_drain_65` (seed 33) of `make -j2 -k tb-rates`, run at
commit a7290e3, whose RTL is that of commit e0c5509 (the final RTL). It is the
drain run of `runs/rates-drain-1518.md` with 65-byte frames, the worst in-spec
case of the buffer budget: each frame takes two cells and five buffer words,
70 link bytes in and 76 out.

The ports send 6 Gb/s, both links pause for 80 us (and about 7 us more for
the FREE_CELLS read) while the input goes on, and the drain is measured over
250 us from 2 us after the release. Each T-CONT has a DRR quantum of 24
(1,536 bytes). Two links carry 6.84 Gb/s of these frames, and the run must
reach 90 % of it.

## Result

The run failed. The links sent 5.05 Gb/s of frames while the backlog drained,
74 % of what they carry, where the earlier RTL (commit 0433b73) kept them
full.

```
rates drain: 250000 ns, 25000 core cycles, write slots 53.5 %, read slots 48.6 %, 2429 frames out, 5.05 Gb/s of frames
ERROR rates drain: 5.05 Gb/s of frames, 90 % of 6.84 needed
rate_drain_65: 5408 frames queued, 5408 started, 5408 fragments, 5384 delivered, 24 predicted drops, 0 optional not seen, 0 missing, 0 unexpected, 0 cut by a reset
invariant: FREE_CELLS 3072, cell manager 3072, admission in use 0
tb_top rate_drain_65 FAILED with 1 errors
```

| Phase | Length (us) | Write slots, 0433b73 | Read slots, 0433b73 | Gb/s out, 0433b73 | Write slots, e0c5509 | Read slots, e0c5509 | Gb/s out, e0c5509 |
|---|---|---|---|---|---|---|---|
| 6 Gb/s in | 100 | 53.6 % | 53.5 % | 5.56 | 53.6 % | 47.9 % | 4.99 |
| both links paused | 80 | 53.5 % | 0.0 % | 0.01 | 53.5 % | 0.1 % | 0.01 |
| drain | 250 | 53.5 % | 67.6 % | 6.84 | 53.5 % | 48.6 % | 5.05 |

Every frame arrived intact and in order, so only the rate fails. The output
falls behind even before the pause: 959 frames left in the first 100 us
against about 1,070 that came in, and at the end of the pause the buffer held
2,160 cells against 1,787 on the earlier RTL. Both slot figures stay under the
70 % ceiling, the write slots at the 54 % of the budget.

| FIFO | Peak | Depth |
|---|---|---|
| header FIFO, each of the 8 ports | 1 | 512 |
| payload FIFO, per port | 7 to 11 | 512 |
| fragment queue, decision queue and cell FIFO of each port engine | 1, 1, 1 to 2 | 16 each |
| classifier event FIFO, enqueue and statistics output queues | 1, 4, 3 | 16 each |
| admission event, decision and freed-count FIFOs | 7, 5, 2 | 16 each |
| egress FIFO, link 0 and link 1 | 13 and 6 | 512 |
| egress statistics FIFO, each link | 1 | 16 |

No `async_fifo` was written while full, and no small FIFO of the core
overflowed or underflowed. The run took 28 s of wall time.

## Cause

The egress FIFOs never held more than 13 entries, so the readers, not the
links, set the pace. Each link took a frame every 20.6 core cycles
(25,000 cycles for 1,215 frames per link), against 15.2 cycles of link time
for 19 words. With a quantum of 1,536 bytes a queue still has at least
64 bytes of deficit after each 65-byte frame, so the scheduler does not park
it. It waits for the cell manager's answer to the frame's done and only then
asks for the next head of the same queue, and the other queues of the link
wait behind it for the 23 frames of its round. Each frame then costs its five
reads, the done (5 cycles), the registered head request and the head answer
(5 cycles) with its answer and fit registers, which is the lone-queue pace of
the egress unit testbench (21.6 cycles per frame). At commit 0433b73 the cell
manager answered head and done requests in 3 cycles instead of 5, and egress
raised the head request and took its answer without registers, which kept
this loop within the link time.

To confirm it we ran a copy of the testbench with the quantum of the rate
scenarios set to 1 (64 bytes) in place of 24, built at -O0 outside the
repository. Each frame then ends its queue's round, the queue is parked until
its done is answered, and the scheduler serves the next queue meanwhile:

| DRR quantum | Drain, Gb/s of frames | Read slots | Egress FIFO peak | Result |
|---|---|---|---|---|
| 24 (1,536 bytes) | 5.05 | 48.6 % | 13 | failed |
| 1 (64 bytes) | 6.84 | 67.4 % | full | passed |

`dr8_rates`, whose queues keep the reset quantum, drains 65 and 73-byte frames
with full links on the same RTL (`runs/read-slots.md`).

## Fix

No RTL change was made, and the obvious one does not do. We tried it on a
copy of the RTL outside the repository: `egress_link` parks a queue after
every frame whenever another queue waits, and a bit in the active list entry
keeps its round open, so that it gets no new quantum when it comes back. This
run then passed at 6.84 Gb/s with 67.4 % of the read slots, but the egress
unit testbench failed its DRR share check (queue 20, quantum 4 against 12,
sent 24 of the first 48 frames, where 10 to 14 are required). Serving one
frame per visit makes every backlogged queue equal.

A fix must keep each queue's round whole and still use the wait for the done
answer. One way is to let the scheduler hold two rounds at once, the current
queue's and the next one from the list, taking a frame of whichever has its
head answer, and to pop no further queue while the older round is open. The
other is to shorten the loop itself, for example by returning the new head
cell and descriptor with the done answer, which changes the cell manager's
port list. Neither was tried. The specification says that two or more queues
per link keep the link full, which holds only while each frame ends its
queue's round.

## Not checked

* The first-byte latency is not checked here, because every frame that
  waited out the pause counts from its arrival. The worst with the link idle
  was 87.6 us.
* The 1 Gb/s burst on all ports with 65-byte frames, which needs 71 % of the
  write slots by the budget, is part of `dr8_rates`.
* Quanta between 2 and 23 were not run.
