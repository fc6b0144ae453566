# Admission out of context on grade 7

The admission unit was placed and routed alone on the LFE5U-85F, CABGA554, speed grade 7, with adm_clk and core_clk both constrained to 100 MHz. That is a third above adm_clk (75 MHz), which leaves room for the congestion of the full design. core_clk is constrained at its own rate. The command is `make ooc-admission`, which runs `flow/ooc_admission.sh`:

```
yosys -p "read_slang <package, sync_bit, ram_sdp, async_fifo, admission_loop, admission> --top admission;
          synth_ecp5 -top admission -json build/adm/ooc/admission.json; tee -o build/adm/ooc/utilization.txt stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --threads 1 --seed 1 \
  --json build/adm/ooc/admission.json --pre-pack flow/ooc_admission_clocks.py \
  --report build/adm/ooc/report.json --log build/adm/ooc/nextpnr.log
```

The tools were Yosys 0.69 and the nextpnr-ecp5 on the machine image. No run used an allow-fail option, so every run below that missed 100 MHz ended with nextpnr's own error.

## Iterations

Each row is one change to the pipeline, made from the routed critical path of the row before.

| Run | Change | adm_clk Fmax | core_clk Fmax | Routed critical path of adm_clk |
|---|---|---|---|---|
| 1 | First RTL, RAM data patched and summed in D | 79.11 MHz | 171.06 MHz | state EBR clock-to-out (5.05 ns), patch mux, q adder into `e_q_a` |
| 2 | Stage R added, RAM outputs registered and patched there | 89.30 MHz | 155.67 MHz | decision FIFO level, room compare, accept, configuration RAM address |
| 3 | Room check registered with one entry more margin, configuration RAM read every cycle | 87.54 MHz | 205.93 MHz | configuration EBR clock-to-out, profile mux into `c_mult_s` |
| 4 | Configuration output registered, profile looked up in C | 95.76 MHz | 183.05 MHz | average recurrence in E: forward mux, 25-bit difference, shift, 24-bit add |
| 5 | Both averages formed, forward choice last | 81.34 MHz | 203.38 MHz | the same recurrence, 8.3 ns of 12.3 ns in routing |
| 6 | Separate copy of W's average for the recurrence | 85.76 MHz | 200.48 MHz | the same recurrence |
| 7 | Average carried in W as base plus step, difference formed with a carry-save adder | 96.93 MHz | 205.38 MHz | `w_avg_base`, base + step sum, average compare, verdict flops |
| 8 | Forwarded average compared as base + step - level in carry-save form | 98.34 MHz | 188.96 MHz | T-CONT compare of D against E, alloc mux, alloc + grant - freed in two chains into `e_q_a` |
| 9 | Forwarding flags compared in R a cycle ahead, alloc + grant - freed in carry-save form | 104.33 MHz | 206.87 MHz | `admit_prev`, q mux, shift, step into `w_avg_step` |

Run 8 reached 104.21 MHz on seed 2, and run 9 reached 107.46 MHz (core_clk 219.54 MHz) on seed 2, so the last netlist closes 100 MHz on both seeds tried.

Runs 5 and 6 did not help, and seed 2 of run 6 gave 83.68 MHz. Placer settings (`--placer-heap-timingweight 30 --placer-heap-critexp 4`) gave 84.26 MHz on the run 6 netlist. Both were dropped. The path in runs 4 to 6 was two carry chains and a 16-way shift in series, with most of the delay in the routes between them, so only taking a chain out of it could help. Run 7 did that. W now holds the new average as a base and a step, and E forms `(q << 12) - base - step` with a carry-save adder and one carry chain. The 24-bit average drops the carry of base + step, and the 25-bit difference is then corrected by flipping its bit 24. The testbench finds a copy without that flip at once (1,455 wrong decisions in one round), because a negative step always carries. Runs 8 and 9 applied the same carry-save form to the compares of the forwarded average against the color maximum and the threshold, and to the occupancy after an admit. A copy whose forwarded compare ignores the dropped carry fails the testbench with 1,569 wrong decisions.

Run 9, seed 1:

```
Info: Max frequency for clock  'adm_clk': 104.33 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'core_clk': 206.87 MHz (PASS at 100.00 MHz)
critical path: logic 2.24 ns, routing 6.89 ns, admit_prev to w_avg_step
```

Run 7, seed 1, before the compares were changed:

```
Info: Max frequency for clock  'adm_clk': 96.93 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock 'core_clk': 205.38 MHz (PASS at 100.00 MHz)
critical path: logic 3.40 ns, routing 6.06 ns, w_avg_base to the verdict flops
```

## Reserved sweep slot

The average sweep used to take only cycles in which the event FIFO was empty. A new case of the admission testbench (`--saturate 1`) keeps an event waiting in every adm cycle for 40,000 events. On the RTL as it stood it failed:

```
  39959 adm cycles under load, events taken in 39959, 0 sweep slots, longest gap 39959 cycles
ERROR: 39959 adm cycles without a sweep slot, the period is 64
ERROR: 0 sweep slots under load, fewer than the 512 T-CONTs
FAIL: 2 errors
```

Stage A now keeps cycle 64k + 63 after the initialization sweep for the sweep of T-CONT k mod 512 and takes no event in it. The slot comes from a flop set one cycle ahead, and it also selects the T-CONT configuration read address, which used to follow `evt_valid`. A register access skips the slot. With that the same case passes with 634 slots in 40,593 cycles, the longest gap 63 cycles and an event in each of the other cycles, and the testbench checks every adm cycle against the schedule of the bit-exact model.

Both netlists were run with the same script and seeds. The "before" netlist is the committed RTL with the current common library, whose FIFOs changed after run 9, so it is not the run 9 netlist.

| Netlist | Seed | adm_clk Fmax | core_clk Fmax | Routed critical path of adm_clk |
|---|---|---|---|---|
| before (admission RTL of 7a717f6) | 1 | 91.76 MHz, fails | 148.37 MHz | `admit_prev` to the decision flops (set/reset input), 2.68 ns logic, 8.22 ns routing |
| before | 2 | 100.87 MHz | 146.82 MHz | `w_avg_step` to the decision flops, 3.28 ns logic, 6.63 ns routing |
| reserved slot | 1 | 104.28 MHz | 163.19 MHz | `admit_prev` to the decision flops, 3.42 ns logic, 6.17 ns routing |
| reserved slot | 2 | 105.15 MHz | 159.24 MHz | `w_avg_base` to `admit_prev`, 2.43 ns logic, 7.08 ns routing |

```
Info: Max frequency for clock  'adm_clk': 104.28 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'core_clk': 163.19 MHz (PASS at 100.00 MHz)
```

The limiting paths are the loop in stage E before and after, and the change only touches stage A, so the miss of the "before" netlist on seed 1 is placement spread, not something the slot fixed. Both seeds of the new netlist pass. Yosys gives 3,322 LUT4 against 3,381 before, with the same 243 carry cells, 2,586 FF, 5 EBR, 1 DSP and 25 LUT RAM.

## Look-ahead pointer in the common FIFO

At commit 793b180 the look-ahead Gray pointer and the registered level of the receivers' FIFO were folded into `async_fifo`, which admission uses for its event, decision and freed FIFOs. `make ooc-admission` then failed its committed seed, so six seeds were run on each netlist with the same script:

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| reserved slot, old `async_fifo` | 104.28 | 105.15 | 96.66, fails | 104.77 | 106.75 | 95.05, fails |
| reserved slot, look-ahead `async_fifo` | 98.42, fails | 104.12 | 102.98 | 105.37 | 103.35 | 105.99 |

Figures are adm_clk in MHz against 100 MHz. In all twelve runs the critical path lies inside `admission_loop`, mostly from `admit` or the verdict into the set/reset input of the `dec` register, and none passes through a FIFO. The old FIFO meets the aim on four seeds and the new one on five, with means of 102.1 and 103.4 MHz, so the miss of seed 1 is placement spread. It stays listed, because the committed seed of `make ooc-admission` misses the aim by 1.6 %.

## Resources

| Run | LUT4 | Carry (CCU2C) | FF | EBR (DP16KD) | DSP (MULT18X18D) | LUT RAM (DPR16X4) | nextpnr TRELLIS_COMB |
|---|---|---|---|---|---|---|---|
| 1 | 2,590 | 193 | 2,238 | 5 | 1 | 25 | 3,248 |
| 9 | 3,107 | 243 | 2,493 | 5 | 1 | 25 | 3,877 |

LUT4 and carry counts are from Yosys, the rest of the row agrees with nextpnr. About 1,050 of the flops are the eight WRED profiles. The five EBRs hold the T-CONT state (512 x 40, two blocks), the freed mirror, the drop bits and the T-CONT configuration. The plan counts three for admission and puts the configuration table elsewhere. The state takes two blocks because 40 bits do not fit the 36-bit port. The three clock-crossing FIFOs are 16 entries deep in LUT RAM.

## Not checked

Only seeds 1 and 2 were run, and only on the final netlist do both pass. The "before" netlist of the reserved slot section failed seed 1. nextpnr was not asked for a hold report. Paths between core_clk and adm_clk are unconstrained here. They are the Gray-pointer FIFOs, the two-flop synchronizers of init_done and of the register handshake toggles, and the held register address and data, and their routed delays were not checked.

## Express class

The express bit now sits in the T-CONT configuration table (512 x 16) and EXPRESS_HEADROOM in a register beside RESERVE. We kept both out of stage E: stage C picks the reserve and the headroom in force for the class and folds them into the two rooms that E already compared with the cells in use. The later room gained a sign and is held at 0 in R, and its compare became strict, so E has the same compares as before.

Both netlists were run with `make ooc-admission` (SEED=1 to 6, three at a time, each run with its own build folder). "Before" is the admission RTL of e90c7a8, "after" the express RTL.

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Mean |
|---|---|---|---|---|---|---|---|
| before | 93.34, fails | 104.10 | 108.10 | 102.28 | 94.19, fails | 97.63, fails | 99.94 |
| after | 98.81, fails | 105.30 | 102.61 | 107.45 | 107.49 | 104.37 | 104.34 |

Figures are adm_clk in MHz against 100 MHz, and core_clk passes on all twelve runs (184.47 to 220.95 MHz). Every adm_clk critical path lies inside `admission_loop`. Before, three runs ended on the set/reset input of the `dec` register and three on `w_avg_step` or `w_alloc`. After, five start at `admit` and end on `w_avg_step`, and seed 5 runs from `e_used_b` into the carry-save occupancy. None passes through the new registers or rooms.

```
after, seed 1:  ERROR: Max frequency for clock  'adm_clk': 98.81 MHz (FAIL at 100.00 MHz)
                2.87 ns logic, 7.25 ns routing, admit to w_avg_step
before, seed 1: ERROR: Max frequency for clock  'adm_clk': 93.34 MHz (FAIL at 100.00 MHz)
                3.58 ns logic, 7.14 ns routing, w_avg_base to the set/reset input of dec
```

The before figures are not those of the look-ahead row above (98.42 MHz on seed 1). The FIFO and package sources changed after 793b180, and we did not find out which change moved them. The spread between seeds is as wide as before, so we read the gain as placement spread, not as a faster loop. Seed 1 still misses the aim, by 1.2 %.

Yosys gives 3,165 LUT4 against 3,040 before, 252 carry cells against 243 and 2,632 FF against 2,609, with the same 5 EBR, 1 DSP and 25 LUT RAM.

### Testbench and broken copies

The admission testbench now also runs `--express 1 16 --express 2 16` (random classes, headrooms and reserves, about 99,000 decisions each) and the cases `express.case` and `headroom_wide.case`. The output of the existing runs, with neither register written, is the same as at e90c7a8 apart from one added line of threshold counts. There is no broken-copy target for the admission RTL, so we ran these copies of `admission_loop.sv` by hand, each built into its own testbench and run with the arguments of the make rule:

| Copy | Edit | Result |
|---|---|---|
| reserve_for_express | the reserve applies to every class | 15,635 errors |
| headroom_for_express | the headroom applies to every class | 13,581 errors |
| headroom_ignored | the headroom is never applied | 9,314 errors |
| express_bit_27 | the class is taken from bit 27 | 20,907 errors |
| later_at_or_below | `<=` in the later-fragment compare | 6,619 errors |
| room_wraps | a negative later room is not held at 0 | 25 errors, all in `headroom_wide.case` |
| headroom_not_written | a write of 0x0016 is lost | 9,378 errors |
| headroom_not_read | a read of 0x0016 returns 0 | 64 errors, register read data |

### Not checked

No hold report and no routed delay of the clock crossings. The full chip was not placed and routed with the express RTL.
