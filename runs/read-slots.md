# Read slots of the shared buffer in the drains

The drain runs showed more read slots than the budget: 67.6 % in the 65-byte
drain of `make tb-rates` against the 66 % of the specification, and 74.9 % to
77.7 % in the drain phase of `dr8_rates` (long set), above the 70 % ceiling.
We traced every buffer read and found that the RTL issues exactly the reads
the specification gives, and that the budget is right. The excess comes from
the measurement, which counts the refill of the egress FIFOs after a pause.

## Reads a frame must take

The egress reader of a link walks the frame's cell chain and reads
ceil(L / 16) buffer words for a frame of L bytes. The descriptor arrives with
the cell manager's head answer and the next pointers come from the cell
manager's own RAM, so neither takes a buffer slot. The reader never reads a
word twice, and only a flush (a tx reset before a core reset) abandons a frame
part way through its reads.

Two links send one 32-bit word per tx cycle each, 8 Gb/s, and every frame
adds a header and an end word. The read port has one slot per core cycle,
100 M/s.

| Frame | Buffer reads | Link words | Frames per second, full links | Read slots |
|---|---|---|---|---|
| 65 bytes | 5 | 19 | 13.16 M | 65.8 % |
| 73 bytes | 5 | 21 | 11.90 M | 59.5 % |
| 65 and 73 bytes in turn (`dr8_rates`) | 5 | 20 on average | 12.50 M | 62.5 % |
| 1,518 bytes | 95 | 382 | 0.654 M | 62.2 % |

The 65-byte row is the 66 % of the budget. The budget is a steady state with
both links full, counted in slots of core_clk.

## What the RTL reads

`tests/signoff/read_monitor.sv` is bound to each egress link. It charges
every granted read to the frame in the reader, checks the word index against
the address and the head cell, checks that no cell is read twice in a frame,
and follows each frame to its statistics event at the link output, where a
frame is counted as forwarded or dropped. In every run of `make -j2 -k
tb-rates` at commit a7290e3 (RTL of commit e0c5509) each read was a word of
its frame:

| Scenario and seed | Frames | Reads granted | Words of the frames taken | Extra, misaddressed, repeated, stray or abandoned |
|---|---|---|---|---|
| `rate_fragments` 31 | 1,225 | 60,656 | 60,656 | 0 |
| `rate_fragments` 34 | 1,169 | 60,485 | 60,485 | 0 |
| `rate_drain_1518` 32 | 344 | 32,680 | 32,680 | 0 |
| `rate_drain_65` 33 | 5,384 | 26,920 | 26,920 | 0 |
| `dr8_rates` 22 | 3,480 | 17,400 | 17,400 | 0 |

```
read words link 0: 8700 granted, 8700 for the lengths taken, 8700 of frames at the output
read faults link 0: beyond 0, misaddressed 0, repeated cell 0, stray 0, after abandon 0, abandoned frames 0, taken again 0, dropped frame reads 0
```

No frame was dropped at the output, and the runs had no flush. The repeated
head requests of `dr8_rates` (2,424 for 1,740 frames on link 0) are DRR
rounds whose head did not fit. They go to the cell manager, not to the buffer.

## Where the extra slots come from

A rate phase divides the reads issued at the buffer in a window by the core
cycles of the window, and counts frames when they reach the pins. Between the
two, each link holds words in its read command queue, its 16-word return skid
and its egress FIFO of 512 entries. The reader fetches at up to 6.4 Gb/s
until its FIFO reservation stops it, which for 65-byte frames is about
45 frames (225 reads) per link. During a pause the FIFOs hold little, so
after the release both readers refill them while the links drain. In
`dr8_rates` the refill took 30 us, during which the readers used 75 % of the
read slots while frames left at 61 % worth. After that the reads ran at
62.2 % of the slots, the steady figure of the table above.

The sampler in the same file records the counters every microsecond from the
last pause edge, so the summary of `make tb-rates` splits a drain phase into
the reads of frames that left in it and the change in reads held between the
buffer and the pins. We ran the RTL of commit 0433b73, on which the earlier
figures were taken, with the same monitor (testbench of commit b73dfea, built
at -O0), and the final RTL in `make tb-rates`:

| Scenario, window | RTL | Read slots as measured | Reads of frames that left | Reads held at start and end | Refill |
|---|---|---|---|---|---|
| `rate_drain_65`, 25,000 cycles from 2 us after the release | 0433b73 | 67.6 % | 65.8 % | 25 and 470 | 1.8 points |
| `rate_drain_1518`, 30,000 cycles from 2 us after the release | 0433b73 | 63.0 % | 62.1 % | 381 and 660 | 0.9 points |
| `rate_drain_1518`, the same | e0c5509 | 63.0 % | 62.1 % | 376 and 654 | 0.9 points |
| `dr8_rates`, 1,000 cycles from the release | 0433b73 | 77.7 % | 59.1 % | 15 and 204 | 18.9 points |
| `dr8_rates`, the same | e0c5509 | 74.9 % | 58.1 % | 20 and 190 | 17.0 points |
| `rate_drain_65`, as the first row | e0c5509 | 48.6 % | 48.6 % | 17 and 15 | none |

For the 65-byte drain on the earlier RTL the frames that left need
5 x 3,289 reads in 25,000 cycles, 65.8 %, which is the budget, and the other
445 reads filled both egress FIFOs. The `dr8_rates` window is 10 us long
and opens at the release, so it covers the first third of the refill, and
17 of its 74.9 points are refill. Its frames leave at 58 to 59 %, below the
62.5 % of full links, because the links start only once the release has
crossed the synchronizers and the first frames have been read (8 frames in
each of the first two microseconds, 12 to 14 in each later one). The 1 Gb/s
burst phase of `dr8_rates` (65.2 %) holds 337 more reads at its end than at
its start, 3.7 points of refill, counted on samples within a microsecond of
the phase edges.

The final RTL no longer fills the links with the 65-byte frames of
`rate_drain_65` (5.05 Gb/s), so that run has no refill and its read slot use
fell to 48.6 %. That is a separate fault of the egress scheduler, recorded in
`runs/rates-drain-65.md`.

## Verdict and fix

The measurement is at fault. It uses the plan's clock (core_clk slots) and
link rate (two links of 4 Gb/s), but over windows in which the egress FIFOs
fill, and for `dr8_rates` over a window shorter than the refill. Neither the
RTL nor the budget needs a change.

The refill itself is a real burst on the read port. Over aligned windows of
1,000 core cycles the read peaks were 75.5 % (`dr8_rates`), 79.6 %
(`rate_fragments`) and 90.1 % (`rate_drain_1518`). The read port takes a read
in every cycle, so the burst is carried, as the budget accepts for the write
burst, and its size is bounded by the room of the two egress FIFOs, 450 to
470 reads for 65-byte frames in these runs.

`make tb-rates` now prints the split for every drain phase, so its figures
can be compared with the budget, and `dr8_rates` is part of the set. The
phase figures printed by the testbench itself still count reads as issued.

## Not checked

* The runs had no tx reset or core reset, so the monitor's counts of reads
  of abandoned or dropped frames were never above zero in a real run. A copy
  of the RTL that reads one word too many per frame was caught in
  `dr8_short` (`beyond 16` and `long 16` on each link, summary exit 1), and
  so was a log with one fault count planted.
* The monitor checks the word order within each cell and that no cell comes
  twice in a frame, not that the chain follows the cell manager's next
  pointers.
* A frame is counted at its statistics event, two tx cycles after its END
  word is chosen and a few cycles before it reaches the pins.
* The windows of the summary are rebuilt only for the drain phases, which
  start on the sample grid. Other phases were split by hand, within a
  microsecond.
