# Full chip on grade 7 with a region per port engine, stopped in legalisation

`make -j4 -k` of `g7_s1` to `g7_s4` at commit 778e983, from a clean worktree. Against run 10 (9681399), the port engines merge the payload word from a register stage of their own, the small FIFOs of the core take their flags from pointers, and `flow/floorplan_top.py` put every cell of the write engine into a rectangular region: one box of 23 by 14 to 16 tiles for each port engine (MAC A's four above the middle of the buffer rows, MAC B's four below, two abreast between x 30 and 72), one box of x 24 to 80, y 40 to 84 for the shared part, and one box per link's core side toward its egress FIFO. Block RAMs inside them were left free.

## Cause

Run 10 showed the port engines spread over x 18 to 72 and y 41 to 75 (10th to 90th percentile of their cells on seed 2), all eight on top of each other around x 48 to 60, and its seeds 2 and 4 missed core_clk on a 2.6 to 2.8 ns route between two halves of port engine 0. Each box was meant to hold one engine in about twice its area.

## What happened

The regions were accepted (the script's count check passed on all four seeds), and the static placer ran its analytic placement as before, which does not see regions. Its strict legaliser then worked on 40,023 cells on every seed. All four seeds were already in that step 554 s after the start of place and route, and none had left it at 1,116 s, more than 9 minutes later, when the runs were stopped. In run 10 the whole place and route of a seed took 1,364 to 1,462 s. No timing figure came out of this run.

The legaliser searches outward from each cell's solved position and, once the search radius grows, rips up the cells it finds in the way. With eight engines solved on top of each other around x 54 and boxed apart from that point, most of each engine's 1,300 to 1,600 cells start outside their box, and the boxes ripped each other's cells up again and again. This is the same behaviour that was seen earlier with regions on the buffer registers. Boxes loose enough to hold where the solver already puts each engine would overlap one another almost entirely and would not shorten the routes inside an engine, so regions are not a way to compact the engines with the static placer. The floorplan went back to fixing block RAMs only (commit 4a1991a).

Not checked: whether the legaliser would have finished given more time, and how the heap placer, which honours regions while it solves, would place the boxes (the heap placer lost 7 % of core_clk on the committed seed in `g7-flow-variants.md`).
