# Cell manager: its own free order and a shorter queue table path

## Free behind the pop

A free of a frame must reach the cell manager's pipeline after the pop of the
same frame, because the pop reads the next pointer of the frame's last cell
and the next splice rewrites it. Until now only egress kept that order, by
holding every free until its pop was answered. The arbiter now grants no free
of a link while a pop of that link waits in the link's request register, and
pipeline order does the rest, so egress may send a free from the cycle of its
pop (commit 371aaaa).

The directed case `free_before_pop` of the unit testbench now raises the free
of A before the pop answer by default (13 offsets from the cycle of the pop,
4 stall lengths, with and without a splice from link 1), 104 runs of which 95
raise it before the answer. `make cellmgr-copies` checks that the case sees
the term:

```
copy no_pop_forwarding: caught by pop_meets_enqueue , first error: ... pop of queue 100 reports a new head with no frame left
copy early_activation: caught by activation_after_pop_answer , first error: ... activation of queue 100, which is active
copy no_late_queue_hit: caught by pop_meets_enqueue , first error: ... pop of queue 100 reports a new head with no frame left
copy free_ahead_of_pop: caught by free_before_pop , first error: ... free of cell 0 reaches the pipeline ahead of the pop of its frame
copy no_free_behind_pop: caught by free_before_pop , first error: ... free of cell 0 reaches the pipeline ahead of the pop of its frame
copy free_behind_other_pop: caught by free_before_pop , first error: ... free of cell 0 reaches the pipeline ahead of the pop of its frame
copy as_written: free_before_pop  passed as expected
copy held_free: free_before_pop +free_after_answer passed as expected
cell manager copies: 8 as expected, 0 not
```

That is `make cellmgr-copies` at commit abe8227 (6 min 33 s). `no_pop_forwarding`
needed a third row once the queue forwarding became three deep, because its
two rows left the late forwarding of pops in place and the copy then failed
on another message; with the third row pops take no forwarded entry at all,
as before.

The ownership model lets the reader free a frame as soon as its pop is sent,
and the cell manager side splices no free of the link while a pop of the link
waits or is between its read and its write. All four cuts pass, and the copy
without that hold fails on the splice check after 10 rules.

| Cut | States before (e6cd433) | Time | States now | Time |
|---|---|---|---|---|
| one context | 1,752,423 | 123 s | 1,915,540 | 134 s |
| two contexts | 2,123,526 | 164 s | 2,123,526 | 168 s |
| clock loss | 3,490,333 | 206 s | 3,490,333 | 196 s |
| egress | 1,731,976 | 103 s | 1,895,592 | 129 s |

## Queue table path on grade 7

In full-chip run 16 (release 1.0) grade 7 seeds 2 and 4 missed core_clk, and
among the cell manager's endpoints near the limit were the write data of the
queue table (seed 2, `cells.queue_ram.mem.0.0` DIA6 and DIA4 at 9.80 and
9.74 ns, with 0.20 ns of EBR setup) and a group of flip-flops fed by a carry
chain, whose names the netlist takes from the next-pointer write enable (9.85
ns on seed 4, and on seed 1, which met). The nextpnr critical path sections of
those runs show only the worst path of each clock, which was in egress on
both seeds, so these endpoints come from the endpoint arrival times in the
detailed net timings of `report.json`, and the second group was not traced
to its source. The cell manager alone showed the queue table path and a free
list length path:

```
seed 2, before
   clk-to-q  0.46  0.46 Source c_queue_raw_TRELLIS_FF_Q_29.Q
      setup  0.13  6.99 Source queue_ram.mem.0.0.DIB16
 2.27 ns logic, 4.72 ns routing
seed 1, before
   clk-to-q  0.46  0.46 Source b_advance_..._TRELLIS_FF_Q.Q
      setup  0.00  6.75 Source fl_valid_..._TRELLIS_FF_Q_1.DI    (fl_count)
 2.72 ns logic, 4.03 ns routing
```

The first runs from the registered queue table word through the forwarding
multiplexer, the frame count adder and the head select into the EBR's write
port at its fixed site. We now write the queue table in the cycle after stage
C, from the newest forwarding register, so the EBR sees only flops, and the
modified entry ends in a fabric register placed with the logic. A read that
lands on the edge of that late write takes the entry from a third forwarding
register, and the new copy `no_late_queue_hit` shows that `pop_meets_enqueue`
needs it. The second path chained the refill's decrement and the freed
chain's addition. Every length the list can take is now formed from flops
(`fl_count` is also kept less one), and the refill and the free only select.
No answer time changes: the unit testbench still measures activation 8, head
5, pop 8 and next pointer 3 cycles (commit 2f44dd5).

`flow/ooc_cellmgr.sh 7 <seed>` (the script behind `make ooc-cellmgr`), against
133 MHz. `make ooc-cellmgr` and `flow/ooc_cellmgr.sh 7 2` at commit abe8227
gave the same 151.47 and 143.70 MHz as the runs of the file of 2f44dd5:

| Seed | Before (65cec1c) | Free term only (371aaaa) | After (2f44dd5) |
|---|---|---|---|
| 1 | 148.15 MHz | 140.98 MHz | 151.47 MHz |
| 2 | 143.08 MHz | 144.43 MHz | 143.70 MHz |
| 3 | 140.37 MHz | 142.27 MHz | 150.74 MHz |
| 4 | 137.55 MHz | 145.62 MHz | 147.36 MHz |
| LUT4, FF | 1,267, 1,357 | 1,300, 1,357 | 1,613, 1,418 |

Seeds 3 and 4 were run to tell the change from placement noise, which is
several MHz from seed to seed. After the change the worst path of both seeds
runs from the request registers through the round-robin arbiter and the
one-hot source multiplexer into the grant register:

```
seed 2, after
   clk-to-q  0.46  0.46 Source free_full_TRELLIS_FF_Q.Q
      setup  0.00  6.96 Source granted_TRELLIS_FF_Q_25.M
 1.89 ns logic, 5.07 ns routing
```

A version that kept the masked free request in a flop of its own, formed from
the arbiter's take, reached 151.31, 142.07, 143.58 and 142.86 MHz on seeds 1
to 4 and was not kept.

The change costs 346 LUT4 and 61 flip-flops, mostly the four-way forwarding
multiplexer of the 36-bit queue entry and the four length adders.

## Broken copy prefetch_init_sweep

At the release the copy `prefetch_init_sweep` of `make tb-regs-bad` stopped on
the port engine's head-mark assertion ("head ffe taken for the mark" at
151.1 us) before the core reset of `reset_core` at 219.67 us, so the cell
manager's port check never ran into it. Its fault let the prefetch refill run
from the first cycle of every initialization sweep, the one after the board
reset too. The first refill then reads `next[0]` at the edge at which the
sweep writes it, and the simulation RAM answers such a read with a wrong
word. With that fault and a probe on the unit testbench (`+case=latency`),
the prefetch held cells 000, ffe, 000 and 001 when the sweep ended, and the
run failed on "cell 4094 freed twice". In `reset_core` the cell ffe reaches a
port engine in ordinary traffic long before the core reset, where the early
records would have met the sweep at the cell manager's port.

The copy now refills during the sweep only from cells that the sweep has
already linked (`init_index > fl_head`), so it hands out good cells early
and nothing else. With the same probe the prefetch held 000 to 003 when the
sweep ended and the unit run passed, so the fault shows only as a transfer
at the cell manager's port during its sweep, which only the early records of
the copy's other rows bring. The expected message is unchanged.

`make -k -j2 TBTOP_JOBS=1 tb-regs-bad` at commit 9889043 built and ran all 17
copies in 78 min 44 s, and each failed its scenario with the message of its
own check, first at:

| Copy | Scenario | First message of its check |
|---|---|---|
| `adm_event_early` | `reset_core` | admission event, 240.48 us |
| `classifier_flush` | `dr3_rx_resets` | receive FIFO pop, 161.11 us |
| `classifier_init_records` | `reset_core` | admission decision, 247.22 us |
| `early_start` | `reset_core` | register port, 8.11 us |
| `freed_init_sweep` | `reset_core` | freed-count update, 2.22 us |
| `irq_lost` | `dr14_link1_pairs` | lost event bits, 43.36 us |
| `link1_pair7` | `dr14_link1_pairs` | pair 7 three bits late |
| `monitor_read_reset` | `reset_rx_a` | record of a held device, 218.12 us |
| `monitor_write_reset` | `reset_rx_b` | FIFO write in reset, 218.53 us |
| `prefetch_init_sweep` | `reset_core` | cell manager, 247.27 us (92 failures) |
| `queue_empty` | `collide_queue` | queue check, 154.34 us, then the cell manager's empty-pop assertion |
| `regbus_ready` | `regs_map` | register port, 159.64 us |
| `stats_forward` | `collide_counters` | statistics check, 244.59 us |
| `stats_in_reset` | `reset_core` | statistics event, 2.03 us |
| `train_short` | `reset_tx0` | link word, 6.55 us |
| `tx_cut_uncounted` | `reset_tx_wire` | frames dropped of the cut frame's context |
| `write_before_cell` | `reset_core` | buffer access, 247.31 us |

No run other than `queue_empty` stopped on an assertion of the RTL.

## Netlist elaboration in CI

`build/signoff/netlist/elab.ok` is now a test target. It elaborates the
netlist build of the top-level testbench with Verilator and writes the C++,
without building or running it. On the netlist of commit 2f44dd5 it took
218 s after the synthesis that CI already makes (281 s in the CI run of the
release). A stand-in `tests/signoff/netlist/tb_scenarios_regs.svh` that calls
`raw_read`, a helper of the register scenarios that the netlist build leaves
out, fails it after 20 s, while the reference check passes the same include:

```
%Error: build/broken_inc/tb_scenarios_regs.svh:6:3: Can't find definition of task/function: 'raw_read'
make: *** [mk/signoff.mk:163: build/signoff/netlist_broken/elab.ok] Error 1
0 references through dut, 0 distinct, 2 bind statements, 0 failures
touch build/signoff/netlist_broken/refs.ok
```

The C++ build, most of the 14 minutes of the smoke test's build, and the run
stay outside CI.

## Other checks

With the RTL of commit 2f44dd5: `verilator -Wall` lint of the cell manager,
its unit testbench on seeds 1 and 2 (`PASS after 91159` and `91090 cycles`),
its port-depth check (44 ports, none over one level), and the top-level
scenarios `short_interleave`, `collide_queue` (20 meetings of an enqueue and
a pop, 11 shown enqueue first) and `reset_core` with `make -j2` all passed.
The egress link-fill testbench with the real cell manager
(`make build/egress_rates/rtl/rates.ok`) passed 38 of 39 cases, and
`many_1518_q1` missed at 61.12 %, as listed before.

## Not checked

The full chip was not placed and routed with this RTL, so whether grade 7
seeds 2 and 4 now close is open. The arbiter path, now the worst of the unit
alone, was not shortened.
The ownership model has one link, so that a pop of one link does not hold
back the free of the other is checked only by the unit copy
`free_behind_other_pop`. The netlist smoke test, line coverage and the long
top-level scenarios were not run on this RTL.
