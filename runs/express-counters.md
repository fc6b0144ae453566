# Express forwarded counters

The express class adds global counters 52 and 53, the express frames forwarded on each link. We count them in the statistics unit as a second operation of the global lane, the way the oversize counter of DR-30 is counted, so the pipeline keeps its five lanes and an express FORWARD takes two slots. A FORWARD with color bit 1 clear still takes one slot and counts exactly as in release 1.2. We synthesized the unit alone before and after, ran its unit testbench with new express cases, and ran broken copies of the RTL by hand.

## Unit alone

Both commits were synthesized from the package and the two statistics sources, once with `-nowidelut` as in `runs/maxlen-growth.md` and once as `make` does for the unit's synthesis check:

```
yosys -p "read_slang rtl/pkg/olt_pkg.sv rtl/stats/counter_ram.sv rtl/stats/statistics.sv --top statistics -DSYNTHESIS; synth_ecp5 -nowidelut -top statistics; stat"
yosys -p "read_slang rtl/pkg/olt_pkg.sv rtl/stats/counter_ram.sv rtl/stats/statistics.sv --top statistics; synth_ecp5 -top statistics; stat"
```

| Flow | LUT4 e90c7a8 | LUT4 cbe10af | FF e90c7a8 | FF cbe10af | EBR e90c7a8 | EBR cbe10af |
|---|---|---|---|---|---|---|
| `synth_ecp5 -nowidelut` | 1,268 | 1,268 (0) | 1,091 | 1,092 (+0.1 %) | 17 | 17 |
| `synth_ecp5` (`make` synthesis check) | 1,366 | 1,363 (-0.2 %) | 1,091 | 1,092 (+0.1 %) | 17 | 17 |

Both builds keep 36 TRELLIS_DPR16X4 for the global counters and 98 CCU2C. The `-nowidelut` figures of e90c7a8 are those of ba766cb in `runs/maxlen-growth.md`, so the baseline is reproduced.

The one new flop is bit 9 of the second operation's index. Before the change it was always 1, and Yosys removed its flop:

```
Setting constant 1-bit at position 9 on $driver$second_index ($dff) from module statistics.
```

With the express index it changes, and Yosys maps the choice of index onto the synchronous reset of the index flops instead of a multiplexer, which is why the LUT4 count does not grow:

```
Adding SRST signal on $driver$second_index ($dff) from module statistics (D = { \core_stat_ev [30:28] \core_stat_ev [39:35] }, Q = \second_index [8:1], rval = 8'00011010).
```

## Testbench and broken copies

`make build/stats/unit.ok` passes at e51ed19 with 23,530 core and 14,642 egress events, 7,240 of them express FORWARDs, and 0 errors (seeds 2 to 4 by `+verilator+seed` pass as well). Back-to-back FORWARDs are taken 2 cycles apart after an express one and 1 cycle apart after a normal one. Two sweep steps of counters 52 and 53 fell within 3 cycles of an express FORWARD. The Icarus run reads 2 in counter 49, 0 in 52 and 1 in 53.

The unit testbench has no broken-copy runner of its own, and the top-level `make tb-regs-bad` cannot reach the express path until egress sets color bit 1. So each copy below was made with `sed` from cbe10af and built into the unit testbench of e51ed19 by hand, with the Verilator command of `mk/stats.mk`.

| Copy | Edit | Result |
|---|---|---|
| No express second operation | `second_pending` set only by `take_core && oversize_drop(...)` | failed, 6,837 errors, first "event taken in the slot of a second operation" |
| Same, ready check of the testbench turned off | as above | failed, 101 errors, "counter 0168 read 0_00000000, expected 00000002a" |
| Release RTL (e90c7a8) | none | failed, 6,837 errors, the same messages as the first copy |
| Express counter of link 0 only | `express_index` returns `{4'd0, 5'b11010, 1'b0}` | failed, 65 errors, "counter 0168 read 0_000001b6, expected 0000000c3" |
| Global sweep skips counter 52 | `op.glb_en` false at step 52 | failed, 33 errors, "counter 0168 read 0_0000052a, expected 00000027a" |
| Second slot given away | `slot_free = !in_reset` | failed, 8,967 errors, "event taken in the slot of a second operation" |

The release testbench (e90c7a8), with color bit 1 of every FORWARD it sends held at 0, passes on cbe10af with 11,946 core and 6,219 egress events and 0 errors. Unchanged, it fails on cbe10af with 18 errors on counters 52 and 53, because it does not count express frames.

## Top level

Egress does not set color bit 1 yet, so at the top level the change must be invisible. The top-level testbench of cf09c56, built with `make`, passes `short_interleave` (seed 1), `maxlen_basic` (seed 48), `collide_counters` (seed 33) and `reset_core` (seed 40), each with 0 statistics check failures (`collide_counters`: 217 counter reads, 19 of them within three cycles of an update of the same word). The two broken copies of `make tb-regs-bad` that edit `statistics.sv` still apply to the new text and fail with their own messages: `stats_forward` on `collide_counters` with 31 errors ("statistics check: counter 8249 reads 816, 817 expected") and `stats_in_reset` on `reset_core` with 5 errors ("port check, statistics event: statistics event taken in reset").

## Slot budget

The Statistics slots row of the specification's budget still holds at 75 M/s of 100 M/s, because a forwarded frame costs at most three slots for its 69 or more link bytes. A new row covers the drain of buffered express frames, at most 6.94 M frames/s per link, where the unit is asked for 102.8 M/s, or 115.3 M/s with a clear sweep. Egress keeps its links full and the core events wait. With a sweep during the drain the payload FIFOs of 10-byte fragments overflow when the express hard limits total more than about 1,800 cells. These figures are arithmetic only and were not simulated.

## Not run

Placement of the statistics unit alone or of the full chip on either grade, the other top-level scenarios, any top-level run with express traffic (egress does not yet set color bit 1, and the top-level statistics checker does not count counters 52 and 53), the other 23 copies of `make tb-regs-bad`, coverage and the planted faults.
