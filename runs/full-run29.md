# Full run 29: the room flag through two flops

Commit 9a78b14 is full run 28's RTL with the design review's changes to the
commit order (end times in fifths of a cycle, the age gate, the device
exclusion, the commit queue's back-pressure, the first mark only on an idle
link) and the timing fix of run 28 (the queue room flag through a flop beside
each fragment queue and one beside the selection, queue limit 7). `make
release-all` in a clean checkout of 9a78b14 took 32 min, beside the unit and
top-level testbench runs:

    commit 9a78b14
    netlist sha256 8b50f520dcce165de40fd3fd35a0bbe358b0e9faca0628852615a38b6606c808

| Clock, MHz | Target | g8_s1 | g8_s2 | g8_s3 | g8_s4 | g7_s1 | g7_s2 | g7_s3 | g7_s4 |
|---|---|---|---|---|---|---|---|---|---|
| adm_clk | 75 | 111.63 | 105.69 | 119.52 | 111.92 | 104.70 | 93.80 | 95.60 | 92.64 |
| core_clk | 100 | 115.57 | 110.20 | 117.79 | 118.19 | **93.75** | 104.52 | **99.88** | 106.34 |
| rx_a_clk | 125 | 155.35 | 171.94 | 162.36 | 152.35 | 136.37 | 141.30 | **122.73** | 142.37 |
| rx_b_clk | 125 | 166.22 | 165.98 | 160.80 | 167.70 | 140.02 | 134.86 | 131.56 | 140.21 |
| tx_clk | 125 | 164.42 | 173.01 | 152.09 | 157.55 | 140.65 | 147.89 | 147.62 | 137.21 |

Hold is met and the crossing check passes on all eight runs (3,969 paths,
none over). Every clock of grade 8 is met on all four seeds, and grade 7 on
seeds 2 and 4. The room flop left the list of worst paths. Utilization on
g8_s1: 47,992 LUT4, 35,722 FF, 189 EBR.

## Worst paths

| Run | Path | Logic, routing |
|---|---|---|
| g7_s1 core_clk | the write engine's link write flop, which the cell manager registers but the placer keeps beside the write engine (x 82), into the stall of the cell manager's stage C and its next-pointer RAM (x 99 to 116), first route 3.2 ns | 1.45 ns, 9.22 ns |
| g7_s3 core_clk | port 5's fragment queue pointer through the room compare into port 4's decision pop, 4.0 ns for its longest route | 1.51 ns, 8.50 ns |
| g7_s3 rx_a_clk | the receive device's core-time estimate: its 7-bit increment, the compares with the sampled count and the select of count and fraction | 3.01 ns, 5.14 ns |

The receive clocks fell by about 25 MHz on every grade 7 seed against run 28,
all on the estimate.

## Fix

The cell manager takes the link write through a second register, so the
route across the die has a cycle of its own. The receive device no longer
keeps a count of its own: the count is the sample one register later, and
the fraction counts down and is corrected from whether the sample's low bit
changed, with the same 2 ns bound. The age gate compares each end with one
registered line. Commit d276db1 carries these with the tie window of the
first mark, and is full run 30. The placement of grade 7 seed 1 is
`full-run29.png`.
