# DR-22: pop at take, free after the reads

The drain of 65-byte frames (`rate_drain_65`, `runs/rates-drain-65.md`) left
each link at 74 % of its rate, because a queue in its round took a frame only
after the cell manager had answered the done of the frame before and then a
head request, about 20.6 core cycles per frame against 15.2 of link time.

## Change

The done of the cell manager is split in two. A pop, sent by the scheduler in
the cycle after it hands a frame to the reader, removes the head frame and is
answered 8 cycles later with the queue's new head frame (cell, descriptor and
last cell) or with empty. A free, sent by the reader after the last read, puts
the chain back in the free list and has no answer. The cell manager keeps each
frame's last cell beside its descriptor and in the head copy, and it holds
activations back to the stage of the pop answers, so both leave in pipeline
order (activation 8 cycles after the enqueue instead of 5).

Egress takes the new head from the pop answer while the round lasts. A queue
whose round ends waits in one pending register for its pop answer, and the
active list keeps every queue's head frame, so a head request is needed only
after an activation. The reader holds the free until the pop is answered.

Egress seed 1 first missed core_clk out of context (128.75 MHz) on a packer
path from the command RAM through the prefill rule into the skid and
reservation counters, logic that this change did not touch. The prefill rule
is now registered as the packer leaves idle (commit 666cc9d).

## Results

Unit testbenches (`make build/cellmgr/test.ok build/egress/test.ok
egress-drain`, commit 666cc9d):

```
answers: activation 8, head 5, pop 8, next pointer 3 cycles
PASS after 79195 cycles
drain 65-byte frames, one queue per link, quantum 1, link 0: 2999 of 3000 words in frames (100.0 %), 4.00 Gb/s, 12.5 core cycles per frame, 11 at least
drain 65-byte frames, one queue per link, quantum 24, link 0: 2998 of 3000 words in frames (99.9 %), 4.00 Gb/s, 12.6 core cycles per frame, 11 at least
drain 65-byte frames, one queue per link, quantum 4095, link 0: 2999 of 3000 words in frames (100.0 %), 4.00 Gb/s, 12.6 core cycles per frame, 11 at least
egress: 1 passed, 0 failed
egress single-queue drain: 1 passed, 0 failed
```

The cycles per frame count takes in the window, while the egress FIFO still
fills, and the last figure is the shortest take interval. With `+exact` (the
cell manager's idle answer times, both links in step) the shortest interval
was 12 cycles. Queue 20 sent 12 of the first 48 frames against queue 21 in the
DRR share case, as before.

| Check | Before (f9cbf00) | After |
|---|---|---|
| Lone queue, 65-byte frames, quantum 24, egress unit testbench | 21.6 cycles per frame, a listed miss | 99.9 to 100 % of the link words, at quanta 1, 24 and 4,095 |
| Four queues per link, quantum 0 | 100 % | 100 % |
| Cell manager alone, grade 7, seeds 1 and 2 | 143.80, 144.61 MHz | 148.15, 143.08 MHz |
| Egress alone, grade 7, core_clk, seeds 1 and 2 | 134.26, 137.32 MHz | 137.57, 136.17 MHz |
| Egress alone, grade 7, tx_clk, seeds 1 and 2 | 155.13, 154.61 MHz | 152.04, 145.75 MHz |
| Whole design, `synth_ecp5` | 174 EBR, 25,127 LUT4, 27,504 FF | 182 EBR, 25,658 LUT4, 28,150 FF |

The tx_clk paths (pause synchronizer and look-ahead pointers of
`egress_tx`) are logic this change did not touch. They moved with the
placement of the larger unit and stay a listed miss.

The EBRs grow by 4 in the cell manager (last cells in the frame table, 9 EBRs
in place of 6, and the head copy 2 in place of 1) and by 4 in egress (each
active list 85 bits wide, 3 EBRs in place of 1).

Top-level scenarios at -O0 on commit 652ff7a (before the packer register):
`short_interleave`, `dr5_commit_offsets`, `collide_queue` (20 meetings of an
enqueue and a pop within 8 cycles, 11 shown enqueue first, none pop first)
and `reset_tx1` passed.
The same four on commit 666cc9d passed again, `collide_queue` with the same
20 meetings. The `queue_empty` broken copy (pop answers never empty) failed
`collide_queue` with `queue check: pop of queue 0 reports a new head in an
empty queue`. `make four-state-top` passed with `hd_pop` among the checked
signals.

## Rate runs

`make -j4 -k tb-rates` at commit 666cc9d, every T-CONT of the drains at a
quantum of 24 (1,536 bytes), as before. All five scenarios passed.

```
rates 6 Gb/s in: 100000 ns, 10000 core cycles, write slots 53.6 %, read slots 53.6 %, 1070 frames out, 5.56 Gb/s of frames
rates drain: 250000 ns, 25000 core cycles, write slots 53.5 %, read slots 67.4 %, 3290 frames out, 6.84 Gb/s of frames
tb_top rate_drain_65 PASSED
```

| Scenario | Result | Output rate | Write slots | Read slots | Egress FIFO peak | Payload FIFO peak |
|---|---|---|---|---|---|---|
| `rate_fragments` 31 | passed | first byte 0.979 us with the link idle | 40.7 % steady, 54.3 % in a burst | 41.0 %, 54.9 % | 493 | 10 |
| `rate_drain_1518` 32 | passed | drain 7.93 Gb/s | 46.3 % | 63.6 % | 493 | 56 |
| `rate_drain_65` 33 | passed | drain 6.84 Gb/s, 5.56 Gb/s out while 6 Gb/s come in | 53.5 % | 67.4 % | 490 | 11 |
| `dr8_rates` 22 | passed | drain 6.35 Gb/s (6.2 needed), burst 6.75 Gb/s | 49.0 %, 66.0 % in the burst | 76.3 % after the pause, 64.5 % | 491 | 14 |
| `rate_fragments` 34 | passed | first byte 1.042 us with the link idle | 40.8 %, 54.3 % | 40.7 %, 56.8 % | 493 | 10 |

| `rate_drain_65` | e0c5509 | 666cc9d |
|---|---|---|
| Gb/s out while 6 Gb/s come in | 4.99 | 5.56 |
| Read slots then | 47.9 % | 53.6 % |
| Drain, Gb/s | 5.05 | 6.84 |
| Drain read slots | 48.6 % | 67.4 % |
| Egress FIFO peak | 13 | 490 |
| Free cells at the end of the pause | not recorded | 1,280 of 3,072 |

The header FIFOs peaked at 1 entry, the admission FIFOs at 7, 5 and 2 of 16,
and no `async_fifo` was written while full. The read monitor charged every
buffer read to a word of its frame on both links. Each link made one pop per
frame and a head request only after an activation or a round that ended on a
frame that did not fit (3,328 head requests and pops for 2,702 frames on link 0, so 626 head requests).

## Not checked

* The long set, coverage and the netlist smoke test were not run on this
  RTL. The 25 CI scenarios and 11 register scenarios all passed at -O0
  (`make -j2 -k` of their stamps, commit 666cc9d), every bound check quiet,
  and `make build/mutation/ci.ok` caught all 11 planted faults.
* The ownership model was not rerun here; its update for the pop and free is
  separate work.
* The first-byte budget now has three more cycles in the activation, which
  no run here measured against the budget table.
