# Cell manager: the link write enable off the grade 7 critical path

## Cause

Grade 7 seed 3 of full runs 19 and 22 missed core_clk on one cell manager path (10.25 ns with 8.39 ns of routing in run 22, 97.58 MHz). It starts at the registered queue table word `c_queue_raw`, tests its frame count for zero, chooses between that test and the forwarded ones (`fwd_empty`), and forms `c_link_write`, the enqueue's link of the old tail to the new frame. That flag went on into the write enable of the three next-pointer EBRs. The path took five logic levels and six routes, and the last route fans out to all three EBRs.

The unit alone on main (361354a) shows the same family as its worst path on seeds 3 and 4 (`make ooc-cellmgr`, and `flow/ooc_cellmgr.sh 7 N` for the other seeds):

```
Info:   clk-to-q  0.46  0.46 Source c_queue_raw_TRELLIS_FF_Q_26.Q
Info:    routing  1.18  5.86 Net c_link_write (59,53) -> (53,47)
Info:    routing  0.70  6.77 Net next_we (53,47) -> (49,46)
Info:      setup  0.13  6.90 Source next_ram[0].slice_ram.mem.0.0.WEA
Info: 1.65 ns logic, 5.25 ns routing
```

## Fix

Stage C no longer tests the whole frame count for the link write. On the way into C we now choose the empty and single tests of the forwarding register that C will take, together with the choice of the register itself, so C selects between one flop and the RAM word's test. The RAM word's frame count is tested a nibble at a time on the same edge, one LUT behind the EBR (`c_low_zero`, `c_low_one`, `c_high_zero`). The enqueue's link write gets two flags of its own, set on the way into C and cleared with `c_valid`: a forwarded entry that is not empty, and no forwarded entry, in which case the nibble flags decide. The write enable is a flat OR of the link write, the registered `link_wr`, the init sweep and the splice of a free. From flops to the EBR pins the enqueue link now passes three LUT levels instead of five.

No answer time, order or forwarding rule changes. To check that, a wrapper ran main's cell manager beside the new one in the unit testbench (seeds 1 to 3) and in the 44 link-fill cases of the egress testbench, comparing every output in every cycle. It found no mismatch. The same wrapper reported a mismatch on a copy whose empty test ignores the forwarded entries. The wrapper was run from the build folder and is not committed.

## Results

Grade 7, out of context, at 133 MHz. Seed 1 before is the release 1.2 figure. "Link write enable" is the latest arrival that nextpnr's detailed timing report gives at the `WEA` pins of the next-pointer EBRs (seed 3 only).

| Figure | Before (361354a) | After (99cfb04) |
|---|---|---|
| Fmax seed 1 | 151.79 MHz | 138.20 MHz |
| Fmax seed 2 | 149.23 MHz | 142.37 MHz |
| Fmax seed 3 | 144.84 MHz | 144.05 MHz |
| Fmax seed 4 | 138.50 MHz | 146.97 MHz |
| Link write enable, seed 3 | 6.77 ns | 5.39 ns |
| LUT4 / L6MUX21 / FF (Yosys) | 1,597 / 117 / 1,419 | 1,674 / 151 / 1,428 |
| EBR | 16 | 16 |

After the change no seed has the link write path as its worst. Seeds 3 and 4 end on the new nibble flags behind the queue table EBR, whose 5.05 ns from clock to data limits the unit as the next-pointer EBR did on seed 1 before:

```
Info:   clk-to-q  5.05  5.05 Source queue_ram.mem.0.0.DOB10
Info:    routing  1.57  6.61 Net queue_rdata[28] (80,46) -> (78,49)
Info:      setup  0.00  6.94 Source c_high_zero_TRELLIS_FF_Q.DI
Info: 5.25 ns logic, 1.69 ns routing
```

Seeds 1 and 2 end on the arbiter into the grant registers (7.24 and 7.02 ns), which the change does not touch. Seed 1 falls by 13.6 MHz. That logic is the same as before, so the loss comes from a different placement, and it stays above the 133 MHz aim.

## Full chip, grade 7

All four grade 7 seeds were placed and routed on commit 99cfb04 with the full-chip flow (`make BUILD=... build/top/flow/g7_sN/done`, two runs side by side, 1,684 to 2,200 s each). The cell manager figures below are the latest arrivals at their sinks in nextpnr's detailed timing report, plus the 0.13 ns setup of an EBR write enable.

| Figure, grade 7 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk, run 22 (9f9c87f) | 105.29 MHz | 105.37 MHz | 97.58 MHz (missed) | 102.34 MHz |
| core_clk, 99cfb04 | 99.52 MHz (missed) | 100.16 MHz | 100.83 MHz | 101.24 MHz |
| Next-pointer write enable, 99cfb04 | 8.04 ns | 9.72 ns | 7.79 ns (10.25 ns in run 22) | 8.47 ns |
| Worst cell manager sink, 99cfb04 | grant register, 9.42 ns | next-pointer read address register, 9.67 ns | grant register, 9.65 ns | waiting register, 9.38 ns |
| Worst egress sink, 99cfb04 | 9.64 ns | 9.27 ns | 9.69 ns | 9.24 ns |
| Worst core_clk path, 99cfb04 | buffer decoder, 10.05 ns | buffer decoder, 9.98 ns | buffer decoder, 9.92 ns | buffer decoder, 9.88 ns |

Seeds 2, 3 and 4 meet core_clk and seed 1, the committed seed, misses it by 0.5 %. On every seed the latest sink is in the buffer's SECDED decoder. On seeds 1 and 3 that path runs from the read multiplexer through the syndrome decoder into the corrected word, through nine or ten logic cells and about 7.5 ns of routing:

```
Info:   clk-to-q  0.46  0.46 Source buffer.mux_q_TRELLIS_FF_Q_107.Q
Info:    routing  1.93  2.39 Net buffer.mux_q[21] (78,53) -> (95,53)
Info:      setup  0.00  10.05 Source buffer.fixed_lo_TRELLIS_FF_Q.M
Info: 2.50 ns logic, 7.55 ns routing
ERROR: Max frequency for clock '$glbnet$core_clk': 99.52 MHz (FAIL at 100.00 MHz)
```

The buffer RTL is the same as in run 22, where this path stayed below the 9.50 ns of the egress path on seed 1, so the new placement moved it. The link write enable left the worst paths, but on seed 2 it still takes 9.72 ns, and which source limits it there was not traced. The arbiter into the grant and waiting registers (9.38 to 9.65 ns) is the next cell manager path, which the unit alone also shows on seeds 1 and 2. Every other clock met on all four seeds (adm_clk 90.29 to 100.50 MHz, tx_clk 135.32 to 145.99 MHz), no hold violation is reported, and the crossing check passes on 3,932 paths of each run.

## Checks

| Check | Result |
|---|---|
| `make build/cellmgr/lint.ok` | clean |
| `make build/cellmgr/test.ok`, seeds 1 and 2 | pass, with the latency case, 399 `pop_meets_enqueue`, 26 `activation_after_pop_answer` and 104 `free_before_pop` runs |
| `make cellmgr-copies` | 8 as expected, 0 not |
| `make build/cellmgr/ports/ports.ok` | 44 ports, none over one level |
| egress link fill with the real cell manager (`rates.ok`, `rates_long.ok`, the three mixed cases, `rtl_bad.ok`, `rtl_copies.ok`) | 41, 1 and 3 cases pass, both bad builds fail as they must, 11 broken copies caught |
| `make build/doc/rst.ok` | clean |
| `make -j2 tb-top`, the 31 scenarios of `tests/cases/top/ci.txt` | all pass |
| `make -j2 tb-regs`, the 16 scenarios of `tests/cases/top/regs.txt` | all pass |
| `make build/top/top_lint.ok` | clean |

The Murphi models were not run, because the protocol and its stated pipeline are unchanged. The whole CI run (`bash .ci/run`), the planted faults, coverage, the netlist smoke test and the broken RTL copies of `make tb-regs-bad` were not run either. Grade 8 was not run, alone or on the full chip.
