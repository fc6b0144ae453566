# Rate run: eight ports of fragments at 750 Mb/s with 1 Gb/s bursts

This is scenario `rate_fragments` of `make -j2 -k tb-rates`, run at commit
a7290e3, whose RTL is that of commit e0c5509 (the final RTL). The target
builds the top-level testbench at -O2 on its own, with the slot monitor
(`tests/signoff/slot_monitor.sv`) bound to the shared buffer and the read
monitor (`tests/signoff/read_monitor.sv`) bound to both egress links, runs
every line of `tests/cases/top/rates.txt` and prints the tables below from the
log (`tests/signoff/rate_summary.py`). A third file
(`tests/signoff/fifo_peaks.sv`) keeps the peak fill of the egress FIFOs and of
the small FIFOs of the core. The build took 1,088 s.

Every port sends frames of 64 to 1,518 bytes, cut into fragments of 5 to 60
payload bytes and interleaved over three GEM ports. The ports run 500 us at
750 Mb/s and then alternate 93.75 us at 1 Gb/s with 31.25 us of silence,
seven times, so every 125 us window still averages 750 Mb/s as the traffic
contract allows. That is 6 Gb/s in, and 8 Gb/s during a burst. Every T-CONT
in use has a DRR quantum of 24 (1,536 bytes), and the WRED profile never
drops. Phases are measured from 60 us after the links train.

## Result

Of the five rows, `rate_fragments` seed 34, `rate_drain_1518` and `dr8_rates`
passed, and `rate_fragments` seed 31 and `rate_drain_65` failed, so the target
ended with an error, as it must. Seed 31, the row the earlier record used, failed at its time limit of
3,000 us. Every frame had been delivered and checked by then, and the run was
reading the statistics counters at the end (136 of 160 read, all exact). The
same scenario needs about 3,200 us of simulated time on the current
testbench, whose end-of-run counter reads were added after the earlier
record, so seed 34 was added with a limit of 4,000 us, and it passed.

The time limit of seed 31 was then raised to 4,000 us as well, because the
failure was the testbench's own time budget and not a check. The same
binary (commit a7290e3) then passed seed 31: all 15,628 admission events
matched the bit-exact model, every counter was exact, and the summary found
no read it could not charge. Its slot figures are those of the table below,
which stop at the last drain phase.

```
rate_fragments: 1193 frames queued, 1193 started, 30559 fragments, 1169 delivered, 24 predicted drops, 0 optional not seen, 0 missing, 0 unexpected, 0 cut by a reset
rate_fragments: admission 15565 events, 15565 decisions (admit 15565, drop 0, abort 0, discard 0), 0 model mismatches
invariant: FREE_CELLS 3072, cell manager 3072, admission in use 0
tb_top rate_fragments PASSED
```

Slot use is counted in core cycles against one write and one read slot per
cycle, and the ceiling is 70 % (8.96 Gb/s of 12.8).

| Phase | Length (us) | Seed 31 write | Seed 31 read | Seed 34 write | Seed 34 read |
|---|---|---|---|---|---|
| 750 Mb/s steady | 500 | 40.7 % | 41.0 % | 40.8 % | 40.7 % |
| first gap | 31.25 | 0.7 % | 0.0 % | 0.7 % | 3.6 % |
| 1 Gb/s bursts, seven | 93.75 each | 54.1 to 54.3 % | 51.2 to 54.9 % | 54.1 to 54.3 % | 51.1 to 56.8 % |
| gaps after the bursts, seven | 31.25 each | 0.9 to 1.1 % | 0.0 to 20.2 % | 0.8 to 1.2 % | 0.0 to 3.7 % |

Every phase stays under the ceiling. The seed 31 figures equal those of the
earlier RTL (commit 0433b73) to the digit. Over aligned windows of 1,000 core
cycles the peaks were 55.4 % of the write slots and 79.6 % of the read slots
(seed 34). The read peaks are the readers filling their egress FIFOs, which
`runs/read-slots.md` explains.

The read monitor charged every buffer read to a word of its frame:

| Link | Frames | Reads granted | Words of the frames taken | Extra, repeated or stray reads |
|---|---|---|---|---|
| 0 | 542 | 29,339 | 29,339 | 0 |
| 1 | 627 | 31,146 | 31,146 | 0 |

| FIFO | Peak | Depth |
|---|---|---|
| header FIFO, each of the 8 ports | 1 | 512 |
| payload FIFO, per port | 9 to 10 | 512 |
| fragment queue, decision queue and cell FIFO of each port engine | 2 to 3, 1, 1 | 16 each |
| classifier event FIFO, enqueue and statistics output queues | 1, 2, 1 | 16 each |
| admission event, decision and freed-count FIFOs | 6, 5, 2 | 16 each |
| egress FIFO, link 0 and link 1 | 493 | 512 |
| egress statistics FIFO, each link | 1 | 16 |

The egress FIFO peaks are the registered write level, because that FIFO has
no full flag. No `async_fifo` was written while full, and no small FIFO of
the core overflowed or underflowed. The abort-free output queue of the core
stayed empty, since nothing was aborted.

The worst first byte with the link idle left 1.010 us after the last
fragment of its frame reached the pins (seed 34, 0.947 us with seed 31),
against the 2 us budget, which the scenario checks. The earlier RTL gave
0.859 us. Counted without excluding the time a frame waits behind others on
its link, the worst was 12.9 us.

The runs took 33 s (seed 34) and 39 s (seed 31) of wall time, at about 97 us of simulated time per second.

## Not checked

* The ceiling is checked on phase averages. The windowed peaks are printed
  only.
* The input rate is set by the generator's token bucket and was not measured
  at the pins.
* The MAC clocks run at their nominal rate here. The 200 ppm case and 10-byte
  fragments are the CI scenario `dr1_full_rate`.
