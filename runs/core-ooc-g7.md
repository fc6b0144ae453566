# Core pipeline alone on grade 7, seeds 1 to 4

We placed and routed `core_pipeline` alone with `make core-ooc` (LFE5U-85F, CABGA554, grade 7, static placer, 133 MHz asked) on seeds 1 to 4, given as `CORE_SEEDS="1 2 3 4"`. The starting point is commit 690c70d, whose core RTL is that of release 1.2 (0d9d4d7), and it reproduced the release figures of seeds 1 and 2 to the last digit. Each step below was committed, tested with the unit testbench, the reset testbench and lint, and then placed on all four seeds from its own commit. Every run ended with nextpnr's timing error, because no run met 133 MHz.

## Results

| Step | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| base | 690c70d | 113.90 MHz | 104.95 MHz | 118.30 MHz | 117.32 MHz |
| 1, RAMs without read-first bypass | af7da6b | 115.46 MHz | 105.14 MHz | 115.00 MHz | 112.15 MHz |
| 2, flush flop per engine, arbiter without the running term | e3b5981 | 114.36 MHz | 108.84 MHz | 114.52 MHz | 120.25 MHz |
| 3, entry register loaded without the empty test | b239212 | 110.02 MHz | 116.71 MHz | 111.45 MHz | 116.86 MHz |
| 4, header port encoded in stage I | 3b98596 | 110.47 MHz | 115.39 MHz | 115.61 MHz | 107.67 MHz |

The four seeds of one netlist differ by up to 13 MHz, and no step moved every seed the same way. Over the four seeds the base averages 113.6 MHz and step 4 112.3 MHz, so the steps removed the paths they aimed at without raising the figure. The worst path of each run, read from the nextpnr log (the cell names are those of synthesis, so some ends were told from the logic around them):

| Step | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| base | 8.78 ns, device 0 flush flop through port 1's finish logic into `stat_ev` | 9.53 ns, port 5's `cur` through the write-state read address into the read-first bypass | 8.45 ns, event room flop through the header arbiter's carry chain into `i_port` | 8.52 ns, an entry FIFO pointer through port 2's entry pop into a flop enable |
| 1 | 8.66 ns, port 6's entry FIFO read pointer through the entry pop into an enable of the engine | 9.51 ns, device 1 flush flop through port 6's `pay_pop` into the skid enable | 8.70 ns, the classifier's stage F entry into port 3's fragment queue RAM | 8.92 ns, device 1 flush flop through port 4's finish logic into `stat_ev` |
| 2 | 8.74 ns, classifier selection through the header arbiter into stage I | 9.19 ns, port 0's entry FIFO read pointer through the entry pop into the `cur` enable | 8.73 ns, the same from the write pointer | 8.32 ns, the write-state store arbiter's grant through its request mask and carry chain into its pick |
| 3 | 9.09 ns, header eligibility through the arbiter's carry chain and index encoder into `i_port` | 8.57 ns, the same | 8.97 ns, the same | 8.56 ns, port 4's entry FIFO read pointer into port 5's engine |
| 4 | 9.05 ns, the write-state store arbiter's grant through its carry chain into its pick | 8.67 ns, a classifier path through a wide multiplexer and a carry chain, end not resolved | 8.65 ns, port 6's entry FIFO read pointer through the queue head and the engine's pop logic | 9.29 ns, port 5's entry FIFO write pointer, the same kind |

Routing is 6.0 to 7.8 ns of every path, with single hops of 2 to 3 ns between parts of the design that the placer puts 20 to 35 columns apart.

## Cause and fix

The release run on seed 2 was limited by the write-state RAM. `ram_sdp` asks for read-first behaviour, which the EBR does not give between its two ports, so Yosys delays the write by a cycle and adds a bypass register with an address compare for every bit (`emulate_read_first` in the synthesis log). The compare sat behind the AND-OR of the granted read address, so a port engine's `cur` flop went through three LUTs, 3.9 ns of routing to the EBR and the compare into the bypass flop:

```
clk-to-q  0.46  0.46 Source write_engine.port[5].engine.cur_TRELLIS_FF_Q_55.Q
routing   3.91  7.54 Net write_engine.rd_addr[6] (71,43) -> (31,25)
setup     0.00  9.53 Source write_engine.write_state_ram.mem.0.0_DOB7_TRELLIS_FF_Q.DI
1.71 ns logic, 7.82 ns routing
```

No read of the write-state RAM ever meets a write of the same word. A context is read and written only by its own port engine, and that engine asks for a read two cycles after its store at the earliest. The classifier's state RAM meets a read in its write cycle, but stage B replaces that word with the forwarded one, and its context table never does. Step 1 therefore makes all three RAMs `ram_sdp_nocheck`, and two simulation assertions check that the write-state RAM and the context table never see the case. Each assertion was seen to fire on a scratch copy (a store that also asks for a read, and a header selection without the stage A port). The step removed 362 flops and 194 LUT4. The bypass path left the list, but the seed 2 figure only moved from 104.95 to 105.14 MHz, because the next path was just behind it.

That path, the base path of seed 1 and the step 1 path of seed 4 started at one flop per receive device. Synthesis merges the four `flush_seen` flops of a device, so one flop fed four engines over 20 to 30 columns (2.0 to 2.6 ns for the first hop). In step 2 each engine's flop is held clear while the engine is quiet (idle with an empty queue), when nothing reads it. The flop now has a term of its own engine, so synthesis keeps eight flops instead of two (6,160 to 6,166 flops), and no flush flop starts a worst path after this step. In the same step the header arbiter picks without `running`, which now only gates `select_hdr`, so the event room flop left the carry chain that limited seed 3.

After step 2 seeds 2 and 3 ran from an entry FIFO pointer through the empty test and `entry_pop` into the enable of the 59-bit entry register (`cur`). Step 3 loads `cur` in every idle or finishing cycle, whether or not the queue holds an entry. While the engine is idle `cur` may hold a stale word, and the only field read then is the last flag in the cache judgement, which `cache_valid` already gives (it is cleared at a last fragment).

After step 3 the worst path of seeds 1 to 3 was the classifier's header selection, from the eligibility flops through the arbiter's carry chain, its index encoder and the stage I port multiplexer into `i_port` (8.57 to 9.09 ns):

```
clk-to-q  0.46  0.46 Source hdr_valid_LUT4_A_Z_TRELLIS_FF_DI.Q
logic     0.35  5.96 ... hdr arbiter carry chain
routing   1.12  8.33 Net classifier.i_port_TRELLIS_FF_Q_DI_PFUMX_Z_C0[3] (59,20) -> (64,17)
setup     0.00  9.09 Source classifier.i_port_TRELLIS_FF_Q.M
2.77 ns logic, 6.32 ns routing
```

Step 4 keeps only the port of an initialization step, register access or sweep visit in a flop (`i_port_op`). A header's port is encoded in stage I from the registered one-hot grant, and the sweep's conflict test reads the one-hot stage ports, so the encoder and the multiplexer left the selection cycle.

After step 4 the four seeds are limited by three different paths (table above): the store arbiter's own grant and pick loop, the entry FIFO pointers through the queue head into the engine, and a classifier path. The longest is 9.29 ns (seed 4), of which 1.52 ns is logic.

## Checks

No step changed a cycle count. The unit testbench's latency case measures 6 cycles from the header pop to the event and 13 from the decision to the enqueue at every step, and the rate case 0.800 fragments per cycle.

| Check | Commit | Result |
|---|---|---|
| unit testbench, reset testbench, lint (`core-test`, `reset.ok`, `lint.ok`) | every step | pass |
| planted core faults (`make core-mutants CORE_MUTANT_JOBS=2`) | 3b98596 | 17 of 17 caught, faults 3 and 7 by the 600 s time-out |
| DR-27 cases in the unit testbench | 3b98596 | pass (stale, aged and write cases, 0 errors) |
| DR-27 cases on the release copy (`make core-dr27-copy`) | 212d899 | all three fail, as required |
| top-level scenarios `short_interleave` 1, `resets` 4, `dr5_commit_offsets` 10, `maxlen_races` 49, `dr19_overrun` 21, `dr3_rx_resets` 8, `dr7_remap` 11, `dr2_reset_and_clock` 7 | 3b98596 | all 8 pass |

The final commit differs from 3b98596 only in the layout of two lines, and its synthesized netlist has the same cells and connections. An intermediate layout that swapped the operands of the stage I port multiplexer gave 85 fewer LUT4, which shows how far the mapping moves with the text.

`make core-dr27-copy` had failed since 0d9d4d7 before it built anything, because its file list named `stream_slice.sv`, which did not exist at release 1.0. The list now leaves it out. `make core-mutants` takes about four minutes a fault on a loaded machine, so it now accepts `CORE_MUTANT_JOBS` copies at a time.

## What is not met or not checked

The aim of 133 MHz (7.52 ns) is missed on every seed, by 13 % to 19 % after step 4. No single path limits the unit any more, and the figure of one seed moves by several MHz with any change of the netlist, so a step can only be judged over all four seeds. The next candidates are a registered head and valid flag on each fragment queue, so that the pop and the cache judgement start from flops, and a grant arbiter for the write-state store that does not loop through its own carry chain within one cycle.

The full chip was not placed with this RTL, so its effect on the core_clk paths of the full-chip runs is not known. Of the 31 CI scenarios of the top-level testbench 8 were run, and its long set, `make mutation-all` and CI were not run. The flush flop of step 2 stays one per engine only while synthesis keeps the quiet term in its input, and only the flop count shows that it did. The parallel mutant runner was not run with a fault that survives.

The document check (`rst.ok`) fails on this branch, as on 690c70d, on the egress row of the Block RAMs table of the specification, whose text reaches the EBR column. That row is not a core line and was left as it is here, and main has since wrapped it (a5844f6). A copy with the row shortened builds without a warning, with the core changes of this record in it.
