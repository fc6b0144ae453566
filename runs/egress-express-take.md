# Egress: the take off the FIFO reservation

Full run 23, the first with the express class, missed core_clk on all four
grade 7 seeds (99.30, 99.83, 97.90 and 99.13 MHz against 100 MHz). On each of
them, and on grade 8 seed 2, the worst core_clk path runs inside one egress
link with 2.1 to 2.3 ns of logic and 7.8 to 7.95 ns of routing. The netlist
names it after `entry_write`, `cmd_pop`, `express_take` and `express_next`,
but those names are derived from merged logic and say little.

## Cause

We looked the two end flops up by their source lines in the routed netlists
of the five runs. Every path starts at the FIFO room flag (`room_ok`, grade 7
seeds 1 and 2) or at the command queue count (`cmd_count`, grade 7 seeds 3
and 4, grade 8 seed 2), both of which sit by the packer. It goes through
`take_room` and the class pick into `job_take`, which is where the
`express_take` cells come from, and then back to the packer through the
reservation pick into the 11-bit `reserved` register. So the take was formed
near the scheduler from packer flops, and its result had to reach the
packer again in the same cycle.

```
Info:   clk-to-q  0.46  0.46 Source egr.link[0].core_side.entry_write_..._LUT4_C_Z_TRELLIS_FF_DI.Q
Info:    routing  1.74  2.19 Net ... (119,65) -> (98,68)
Info:    routing  2.20  7.65 Net egr.link[0].core_side.cmd_pop_LUT4_Z_C_LUT4_C_Z[4] (97,68) -> (120,59)
Info:      setup  0.00  10.07 Source egr.link[0].core_side.entry_write_..._CCU2C_S0_B1_TRELLIS_FF_Q.M
Info: 2.27 ns logic, 7.80 ns routing
```

The reservation had no need of the take in its own cycle. It is read only
through the room flag, which is registered, and two takes are never in
consecutive cycles, because a take opens the one request to the cell manager.
The command count is read by the packer a cycle after a take at the
earliest.

## Fix

Two commits, each cycle for cycle the same as before:

1. 2574584 registers the take (`taken`) beside the reservation and adds its
   two places from that flop, a cycle late. The room flag compares against
   `ROOM_LIMIT - 2` while `taken` is set, so it is what it was. The flush
   clear of the reservation never meets a set `taken`, because a take
   leaves the command queue non-empty.
2. 8823f56 moves the command queue write pointer and count from `taken` as
   well. The packer, the take room, the flush clear and `quiet` add `taken`
   back, and the command entry is not rewritten in the cycle after a take,
   so the packer reads every command in the same cycle as before.

Simulation checks compare the reservation, the room flag and the command
count with the same figures counted from the take itself. A scratch copy
without the `ROOM_LIMIT - 2` term fails many_65_q1 of the link-fill
testbench (`reservation 37 with take flag 0 and room 1 against 37 and room
0`), and one whose count still moves with `job_take` fails the same case
(`command count 1 with take flag 1 against 1`).

Synthesis merges `taken` with the `hd_pop` output flop, which holds the
same value.

## Results

Egress alone on grade 7 (`flow/ooc_egress.sh 7 SEED DIR`), seeds 1 and 2 side
by side, against the aims of 133 MHz for core_clk and 166 MHz for tx_clk. The
base is the branch point b8f48af, whose link RTL is that of full run 23.

| Run | Base core_clk | 2574584 | 8823f56 | tx_clk, base and 8823f56 |
|---|---|---|---|---|
| seed 1 | 134.97 | 127.44 | 138.75 | 155.64, 153.82 |
| seed 2 | 135.57 | 137.76 | 138.29 | 158.43, 157.38 |

```
base, seed 1:    Info: Max frequency for clock 'core_clk': 134.97 MHz (PASS at 133.01 MHz)
8823f56, seed 1: Info: Max frequency for clock 'core_clk': 138.75 MHz (PASS at 133.01 MHz)
8823f56, seed 2: Info: Max frequency for clock 'core_clk': 138.29 MHz (PASS at 133.01 MHz)
```

Out of context the egress unit is compact, so the path of the full chip is
not the worst one there. The worst core_clk paths were the DRR `job`
register into the reader registers (base), the reader slot and the room
flag into the command pointer enable (2574584), and the lap logic into the
list write data and the list read-ahead (8823f56, 7.2 ns with 5.3 to 5.7 ns
of routing). The LUT levels of the synthesized egress netlist show the
change more directly. Carry chains count as no level.

| Flops | Base | 2574584 | 8823f56 |
|---|---|---|---|
| `reserved`, deepest cone | 10 levels, from the DRR fit flop through the take | 6 levels, from the flush flop through the packer | 7 levels, from the skid through the packer |
| command pointer and count | 6 levels, from the reader slot through the take | 6 levels, same | 2 levels |
| deepest cone of the netlist | 10 | 10 | 9 |

| Figure, synthesis of egress alone | Base | 8823f56 |
|---|---|---|
| LUT4 | 5,103 | 5,160 |
| CCU2C | 990 | 990 |
| FF | 4,980 | 4,980 |
| DP16KD | 15 | 15 |

On both commits the logs of the 97 link-fill runs are equal line for line
to those of the base, apart from Verilator's wall time. These are the 41
cases of `make egress-rates`, the three mixed cases, the long share case,
the five express cases, the 44 light cases and the three register read
cases. The egress unit testbench log, with the single-queue drain, is also
equal. `make lint`, the egress synthesis check, the gearbox model check and
`make egress-rates-bad` pass on both, and `make egress-rates-copies` was run
on 8823f56.

## Not run

The full chip was not placed again, so we do not yet know whether grade 7
now meets core_clk. Seeds 3 and 4 of egress alone, the top-level scenarios
and CI were not run.
