# Rate run: drain of 1,518-byte frames after a pause

This is scenario `rate_drain_1518` (seed 32) of `make -j2 -k tb-rates`, run at
commit a7290e3, whose RTL is that of commit e0c5509 (the final RTL). The
build and the summary are those of the fragment run
(`runs/rates-fragments.md`).

Every port sends 1,518-byte frames, each in one fragment, at 750 Mb/s, so
6 Gb/s come in throughout. After 100 us of free flow both pause pins are
asserted for 150 us while the input goes on, the testbench reads FREE_CELLS
(which holds the pause about 7 us longer), and both pins are released. The
backlog then drains with both links busy, and the drain is measured over
300 us from 2 us after the release. Each T-CONT has a DRR quantum of 24
(1,536 bytes). Two links carry 8 Gb/s raw, which is 7.95 Gb/s of these frames
once the header and end words are counted, and the run must reach 90 % of it.

## Result

The run passed.

```
rates free cells at the end of the pause: 1080 of 3072
rate_drain_1518: 368 frames queued, 368 started, 368 fragments, 344 delivered, 24 predicted drops, 0 optional not seen, 0 missing, 0 unexpected, 0 cut by a reset
rate_drain_1518: admission 344 events, 344 decisions (admit 344, drop 0, abort 0, discard 0), 0 model mismatches
invariant: FREE_CELLS 3072, cell manager 3072, admission in use 0
tb_top rate_drain_1518 PASSED
```

| Phase | Length (us) | Write slots | Read slots | Frames out | Gb/s of frames |
|---|---|---|---|---|---|
| 6 Gb/s in | 100 | 41.5 % | 41.0 % | 42 | 5.10 |
| both links paused | 150 | 46.0 % | 1.8 % | 2 | 0.16 |
| drain | 300 | 46.3 % | 63.0 % | 196 | 7.93 |

The drain reached 7.93 Gb/s of frames, 99.8 % of what the links carry, with
63.0 % of the read slots and 46.3 % of the write slots, both under the 70 %
ceiling. These are the figures of the earlier RTL (commit 0433b73) to the
digit. At the end of the pause the buffer held 1,992 of its 3,072 cells. Over
aligned windows of 1,000 core cycles the peaks were 64.3 % of the write slots
and 90.1 % of the read slots.

A frame of 1,518 bytes takes 95 buffer reads and 382 link words, so full
links need 62.2 % of the read slots. The read monitor split the 63.0 % of the
drain into 62.1 % for the frames that left in it and 0.9 points for the
reads held between the buffer and the pins, which grew from 376 to 654 while
the readers filled their egress FIFOs (`runs/read-slots.md`). Every one of the
32,680 reads was a word of its frame, with none extra, repeated or stray.

The first phase shows 41.5 % of the write slots, where 6 Gb/s of these frames
need 46.8 %. Contexts are picked at random, so some first frames on a
context, which are dropped after reset, still fall into it.

| FIFO | Peak | Depth |
|---|---|---|
| header FIFO, each of the 8 ports | 1 | 512 |
| payload FIFO, per port | 7 to 56 | 512 |
| fragment queue, decision queue and cell FIFO of each port engine | 1, 1, 16 | 16 each |
| classifier event FIFO, enqueue and statistics output queues | 1, 5, 2 | 16 each |
| admission event, decision and freed-count FIFOs | 7, 5, 2 | 16 each |
| egress FIFO, link 0 and link 1 | 493 | 512 |
| egress statistics FIFO, each link | 1 | 16 |

No `async_fifo` was written while full, and no small FIFO of the core
overflowed or underflowed. The cell FIFOs of the port engines ran full,
because a 1,518-byte fragment is granted 24 cells at once, the engine takes
them from the free list ahead of the words that fill them, and the full flag
holds back its next request. The egress FIFO peaks are the registered write
level. The run took 27 s of wall time.

## Not checked

* The first-byte latency is not checked here, because every frame that
  waited out the pause counts from its arrival. The worst with the link idle
  was 155.5 us, the pause itself. The fragment run checks the 2 us budget.
* The DRR quantum of 24 was set for the run. With the reset value, which
  counts as 64 bytes, a 1,518-byte frame needs 24 rounds of its queue, and
  that case was not run.
