# Full run 28: first commit of the frame order

Commit 4ac8b29 adds the commit order of the write engine (end times from a
7-bit core-time stamp in each header record, a per-port end time queue, a
commit queue per port and an order compare across the ports) and the first
visit of the egress scheduler. `make release-all` in a clean checkout of
4ac8b29 took 28 min, beside unit and top-level testbench runs:

    commit 4ac8b2932a36f7ca5c83ee89f851b58ef5e552d2
    netlist sha256 7f9b4ad4de8719659339ca195f5f1aa70e9ceb63fd074620d4c2b5e4be82a543

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 111.33 | 111.11 | 108.75 | 107.82 | 93.95 | 94.04 | 98.84 | 97.71 |
| core_clk | 100 | 113.22 | 117.38 | 106.24 | **91.18** | **84.22** | **96.67** | **88.30** | **94.62** |
| rx_a_clk | 125 | 183.72 | 183.05 | 182.82 | 185.46 | 165.34 | 171.20 | 161.58 | 159.59 |
| rx_b_clk | 125 | 174.09 | 174.31 | 171.50 | 179.05 | 158.60 | 153.99 | 152.04 | 148.72 |
| tx_clk | 125 | 180.08 | 150.15 | 172.41 | 179.34 | 136.86 | 144.09 | 152.58 | 139.80 |

Hold is met and the crossing check passes on all eight runs (3,989 paths,
none over; the new core-time Gray count is matched by the Gray pointer rule).
core_clk misses on every grade 7 seed and on grade 8 seed 4. Utilization on
g8_s1: 46,932 LUT4 (44,055 in run 27), 35,660 FF, 189 EBR.

## Worst core_clk paths

Every failing run has the same start, a flop of the classifier's selection
block (`core_classifier.sv` line 192, the `room`, `event_room` and
`hdr_ready` flops) placed at x 71 to 80 beside write engine port 5, and a
first route of 3.8 to 4.2 ns into the header round robin at x 31 to 41. The
routing is 7.8 to 9.4 ns of paths of 10.3 to 11.9 ns. Run 27 had the same
start with a first route of 3.1 to 3.4 ns. The room flop reads the fragment
queue's level, and the new commit logic ties the eight port engines to the
enqueue port, so the engine that feeds it sits further from the selection.

## Fix

The room flag now leaves from a flop beside each fragment queue and is
registered again beside the selection, so the long route has a cycle of its
own, and the queue limit drops from 8 to 7 for the cycle of lag (the queue
still holds at most 15 entries). The commit queue word drops the fields that
follow from its port. Commit 9a78b14 carries both, with the design review's
changes to the order (end times in fifths of a cycle, the age gate, the
device exclusion and the commit queue's back-pressure), and is full run 29.
The placement of grade 7 seed 1 is `full-run28.png`.
