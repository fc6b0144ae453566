# Sweep visits, write-state reads and ECC_INJECT at a reset

Three faults were found at the pins of release 1.3 (commit ff2bd5e has its RTL), and each became a top-level scenario that fails there. Design review rows DR-44 to DR-46 give the cases and DR-47 to DR-51 the faults found in their fixes.

## What failed

| Scenario, seed | Release 1.3 RTL (ff2bd5e) |
|---|---|
| `lap_burst_min`, 80 | a port left SYNC between 370.2 and 390.4 us; header FIFOs 252 to 254 entries and payload FIFOs 508 words on every port |
| `latency_interleave`, 81 | 4 of 87 frames checked over 2 us, worst 2.923 us |
| `latency_interleave_lap`, 82 | 9 of 91 over, worst 3.091 us |
| `latency_min_frag`, 83 | 9 of 29 over, worst 4.235 us with no frame ahead; header FIFOs 149 to 176 entries |
| `ecc_inject_board_reset`, 84 | IRQ_STATUS 0x0200, one 360-byte frame forwarded bad |
| `ecc_inject_board_reset_1`, 85 | IRQ_STATUS 0x0100 |

The sweep lap forced a visit in every eighth cycle, and with all eight ports waiting the header round robin fell into step with it, so the port under the visits was held back by its own visit whenever its turn came. The port engines needed about 10 cycles for a fragment of another context (the write-state read, the merge and the store grant in a row) against one every 8 cycles in a 1 Gb/s burst of 10-byte fragments. The shared buffer kept a requested ECC flip through every reset until the next buffer write.

## Fixes

- The write state of the next queue entry is read while the entry in hand runs and is kept in a read register, a store waits in a store register while the next entry starts, and each receive device has its own write-state RAM of 1,024 x 144 (16 EBRs, as before). The core unit testbench's rate case rose from 0.800 to 0.988 fragments per cycle, as fast as the classifier selects.
- A sweep visit is forced only after 1,024 cycles without one.
- A port that loses its turn to an operation of its own port is granted out of turn. The first form held the round robin's pointer on that port, and the review of the fix showed that this charged every stolen slot to the ports behind it (DR-47): with a context table write every 160 cycles during the burst, port 7 held 64 records and a record waited 506 cycles. The second form leaves the pointer where it was.
- A core or board reset drops a pending ECC flip.

## After

Top-level scenarios at commit 009001a, whose RTL differs from the final one only by the retiming of full runs 25 and 26, which keeps every value:

| Scenario | Figure |
|---|---|
| `lap_burst_min`, 80 | passes; header and payload FIFO peaks 1 to 2 entries and 10 to 12 words; 16 laps, the longest 114 us |
| `latency_interleave`, `latency_interleave_lap`, `latency_min_frag`, seeds 81 to 83 and 86 to 93 | 18 of 27 runs pass; frames that no later frame overtook left within 1.491 us; 9 runs have 1 to 3 frames over 2 us (worst 2.563 us, `latency_min_frag` seed 87), each behind 2 or 3 frames of other T-CONTs that ended up to 80 ns later and added no cell (DR-51) |
| `ecc_inject_board_reset`, `_1` | pass |

Core unit cases, each column built against the RTL it names (peak header FIFO over the eight ports, worst wait from FIFO write to pop):

| Case | Release 1.3 RTL | First fix (held pointer, 1fd003e) | Final |
|---|---|---|---|
| `burst_fair` | 221 records, 2,184 cycles | 2, 10 | 2, 10 |
| `burst_fair_lap` | 299, 3,029 | 8, 57 | 3, 19 |
| `burst_fair_writes`, writes on port 0 | 290, 2,980 | 64 (port 7), 506 | 10 on every port, 78 |
| `burst_fair_writes`, writes on port 7 | 302, 3,002 | 58 (port 6) | 10 on every port, 78 |
| `rate` | 0.800 fragments per cycle | 0.988 | 0.988 |

The core pipeline alone on grade 7 (`make core-ooc`, seeds 1 to 4) reached 118.64, 114.68, 116.25 and 119.25 MHz at 6ca1ebf, against 110.47, 115.39, 115.61 and 107.67 MHz at release 1.3. Full runs 25 and 26 missed grade 7 core_clk on the committed seed, by the classifier's cell count in stage F and by the pop register's copy beside the receive FIFOs (`full-run25.md`, `full-run26.md`).

## Not checked

The first-byte latency at the pins was not measured with register writes during a burst; only the core unit case shows the header waits then. The window of a maximum frame length write (DR-50) has no committed test. A stress probe of the core alone with device flushes, written for the review and not committed, disagreed with its own reference on both the release 1.3 RTL and the first fix; it was not traced.
