# Egress: lap logic from flops on grade 7

Full run 22 (`runs/full-run22.md`) left the egress lap logic as the worst
core_clk path on grade 7 seeds 1, 2 and 4. All three paths start at the
registered activation push of a link and run through the pending queue's
empty flag before they reach the lap registers, the read-ahead or the
enables of `list_q`, with 7.6 to 8.1 ns of routing.

## Cause

The active list has one write port. An activation goes first, then the
pending queue once its pop answer is in, then a requeue, then a pass or a
rotation. In release 1.2 the pending write was `pend_valid && pend_answered
&& !pend_empty && !act_push`, and every load, pass, rotation and requeue gave
way with `!act_push && !pend_write`. So the push flop, which sits beside the
T-CONT table, and `pend_empty` reached the load decision, the pass decision
and from there `lap_step`, `ahead_move` and the 103-bit `list_q` enable in
four to six LUT levels. Egress alone on grade 7 shows the same shapes. On
seed 3 of the release RTL the worst path is `act_push` through `pend_empty`,
`bonus_short` and `load_now` into the lap registers (8.03 ns, 6.32 ns
routing), and on seed 4 `list_unit` through `bonus_short` into `ahead_move`
(7.83 ns, 6.11 ns routing). Seed 2 is limited by a path from the packer's
`send_last` through a carry chain (7.48 ns), which we take to be the FIFO
reservation, an 11-bit add behind the take and the packer's release. The
path reports name nets after arbitrary signals of the merged logic, so these
names only point at the logic.

## Fix

Commit 0e0419d keeps every decision in the cycle it was taken before:

* The link registers the activation push itself, from the same term that
  fed the push flop in `egress.sv`, so it also sees the push a cycle ahead
  (`act_next`).
* Whether the pending queue is answered and going back (`pend_ready`),
  answered and empty (`pend_gone`), and whether the list write port is taken
  by the push or the pending queue in this cycle (`list_taken`) are flops.
  Only an activation can keep a ready pending queue waiting, so
  `list_taken` follows from `act_next` and the answer alone. Loads, passes,
  rotations and requeues give way to that one flop, and the list write data
  is picked by flops before the requeue decision.
* A lap can turn only from `S_LOAD`, so the enable of the lap registers is
  written out for that state (`lap_advance`) in place of `(load_now ||
  pass_write) && lap_turn`.
* The reservation forms its five possible sums from flops, and the take and
  the release only pick one.

Two simulation assertions check that `list_taken` equals the push or the
ready pending queue and that `lap_advance` equals the decision it replaces.
A scratch copy with `act_next` left out of `list_taken` fails the first one
in the egress unit testbench (`list port flag 0 with activation 1 and ready
pending queue 0`).

## Results

Egress alone, `flow/ooc_egress.sh 7 SEED DIR`, four seeds side by side, on
the egress RTL of 361354a (release 1.2) and of 0e0419d. The targets are 133
MHz for core_clk and 166 MHz for tx_clk.

| Run | core_clk before | core_clk after | tx_clk before | tx_clk after |
|---|---|---|---|---|
| seed 1 | 128.11 | 141.88 | 158.58 | 159.03 |
| seed 2 | 133.73 | 121.32 | 158.88 | 155.62 |
| seed 3 | 124.53 | 138.16 | 157.31 | 160.44 |
| seed 4 | 127.67 | 121.37 | 160.62 | 158.73 |

```
before, seed 1: ERROR: Max frequency for clock 'core_clk': 128.11 MHz (FAIL at 133.01 MHz)
after, seed 1:  Info: Max frequency for clock 'core_clk': 141.88 MHz (PASS at 133.01 MHz)
after, seed 2:  ERROR: Max frequency for clock 'core_clk': 121.32 MHz (FAIL at 133.01 MHz)
```

| Figure | 361354a | 0e0419d |
|---|---|---|
| LUT4, synthesis of egress alone | 3,600 | 3,826 |
| CCU2C | 846 | 878 |
| FF | 4,286 | 4,288 |
| EBR, TRELLIS_DPR16X4 | 11, 202 | 11, 202 |

No path of the four runs after the change starts at the push or goes
through the pending queue's flags. The worst paths are now the flush flop
through the take into the deficit enable (seed 2, 8.24 ns, 6.51 ns routing),
the flush flop through the read arbiter's grant into the reader's issue and
its word count (seed 4, 8.24 ns, 6.31 ns routing), and a path into the list
write register through nets named after the quantum request and the list
push (seed 3, 7.24 ns). They have one to four LUT
levels and are mostly routing, so they move with the placement. The mean
over the four seeds went from 128.5 to 130.7 MHz, and the aim of 133 MHz is
met on seeds 1 and 3 only. tx_clk logic was not touched and stays between
155 and 161 MHz against 166.

The change is cycle for cycle the same as before. `make egress-rates
egress-rates-mixed egress-rates-long` gave logs equal line for line to
those of 361354a in all 45 runs (41 link-fill cases, the three mixed cases
and the long share case), `make egress-rates-bad` passed, `make
egress-rates-copies` caught 11 of 11 broken copies, and the log of the egress
unit testbench (with the single-queue drain) equals that of 361354a. The
egress and top-level lint targets and the egress synthesis check pass.

## Not run

The full chip was not placed again, so the figures of full run 22 on the
chip are not yet replaced. The top-level scenarios and CI were not run on
0e0419d.
