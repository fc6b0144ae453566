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
