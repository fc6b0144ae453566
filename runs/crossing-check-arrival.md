# Crossing check read against nextpnr's own arrival times

Grade 7 seed 1 of run 7 was placed and routed again at commit 3c9283e from a clean worktree. Its netlist has the same sha256 as run 7's (`f1cb129f180c2833...`) and nextpnr gave the same figures, core_clk 99.17 MHz with the same critical path, so the run is deterministic for one netlist, seed and tool version.

While reading its report we found that the `delay` pair of a sink in nextpnr's detailed net timings is not the delay of that net. It is the arrival time at the sink (minimum and maximum) of the paths launched by the net's clock event, clock-to-out and every logic step included. The sink of the core_clk critical path, `resets.g_device[1].monitor.div_reset_TRELLIS_FF_Q.DI`, shows `[2.62, 10.08]`, and 10.08 ns is the whole path of the log. Only the last net into each timing endpoint is listed.

`flow/check_crossings.py` had added a clock-to-out, and where the last driver's inputs were themselves listed, a chain of logic steps, in front of that arrival. Its figures were therefore too high by at least 0.46 ns, which is safe for a bound but not the routed delay that the clock plan names. The check now takes the arrival as it stands and needs no cell delay of its own.

| Rule, g7_s1 | Worst before (ns) | Worst now (ns) | Bound (ns) |
|---|---|---|---|
| gray_pointer | 2.37 | 1.91 | 8.00 |
| level_sync | 3.35 | 2.89 | 8.00 |
| register_hold | 8.39 | 7.93 | 26.67 |
| register_answer | 2.12 | 1.66 | 20.00 |
| gearbox_reset (IOLOGIC) | 4.58 | 4.12 | 10.00 |
| pin_output | 5.06 | 4.60 | 10.00 |

The same 3,730 crossing paths match a rule and none fails. The self-test on the two-clock design (`build/top/crossings/check.ok`) passes, and its tight bound, unlisted crossing and gated synchronizer still fail.

The endpoints list also shows how narrow the grade 7 miss is. Of 47,694 core_clk endpoints, 39 arrive at 9.0 ns or later and 4 after 10.0 ns, all on the reset request from the register bus into MAC B's receive monitor and the logic that monitor drives (classifier `c_valid` 10.08 ns, `div_reset` 10.08 ns, `reset_pulse_mask` 10.03 ns, `adm.init_to_core` 10.02 ns). The next group is the DRR logic of both links (9.3 to 9.5 ns).
