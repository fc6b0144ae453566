# Full run 25: the sweep and write-state fixes miss grade 7 on the committed seed

Commit 5e9bc1a is release 1.3's RTL with the fixes of design review rows DR-44 to DR-46 in their first form: the write state read ahead of the next entry, stores through a register of their own, one write-state RAM per receive device, a sweep visit forced after 256 cycles without one, the first owed-turn rule of the classifier (the pointer held on the owed port, later replaced, DR-47), and a reset that drops a pending ECC flip. `make release-all` in a clean checkout of 5e9bc1a, beside the top-level testbench runs:

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 114.05 | 115.87 | 114.40 | 107.42 | 99.22 | 103.06 | 102.67 | 101.95 |
| core_clk | 100 | 115.23 | 109.75 | 121.60 | 121.46 | **96.98** | 105.52 | 104.13 | 102.73 |
| rx_a_clk | 125 | 184.40 | 190.88 | 186.19 | 188.54 | 161.52 | 167.73 | 166.75 | 159.39 |
| rx_b_clk | 125 | 168.83 | 186.12 | 173.82 | 183.96 | 149.70 | 147.12 | 153.19 | 149.97 |
| tx_clk | 125 | 172.29 | 173.52 | 182.88 | 157.13 | 135.12 | 156.96 | 137.89 | 131.73 |

Hold is met and the crossing check passes on all eight runs (3,947 paths, none over). Grade 7 seed 1, the committed seed, misses core_clk at 96.98 MHz; the record ends "not met: g7_s1". Utilization on g8_s1: 43,949 LUT4, 35,315 FF, 189 EBR (43,211, 32,640 and 189 in run 24); the read and store registers of the eight port engines take most of the added flip-flops.

## Cause

The worst core_clk path of grade 7 seeds 1 to 3 is the one that run 24 already showed on seed 1: the classifier's `f_entry` into the fragment queue of a port engine (port 5 on seed 1, 10.31 ns, 2.56 ns of logic and 7.76 ns of routing). In stage F the bytes before and after the fragment went through `cells_of` twice and a subtraction, and `needs_dec` compared the two cell counts, all in the cycle that also crosses the die to the queue's LUT RAM (3.42 ns for the last route). Seed 4's worst path is the egress take flop into the cell manager request, as in run 24.

```
clk-to-q  0.46  Source core.classifier.f_entry_TRELLIS_FF_Q_3.Q
routing   1.25  Net core.entry[16]
logic ... 2.59  cells_added carry chain
routing   3.42  10.24  Net core.entry[32]
setup     0.00  10.31  core.write_engine.port[5].entry_fifo.mem.0.8$DPRAM_COMB0.WD
```

## Fix

Commit 6ca1ebf counts the cells in stage E (`e_cells_after`, `e_cells_held`) and registers the cells a later fragment adds and whether it adds any, so `needs_dec` leaves stage F through one gate. The values do not change, and the core unit and reset testbenches pass with the same figures. Full run 26 places and routes that commit. The placement of grade 7 seed 1 is `full-run25.png`.

Not run on 5e9bc1a: the sign-off set; this run decides the RTL.
