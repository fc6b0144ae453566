# Egress: the express class

The express class adds a second list to each link, served frame by frame
ahead of DRR through the same reader slot and the same open request. The
rules as built are in the specification, section Express class. This record
covers the RTL of commit f846992 and what was run on it.

## Design

An activation now reads bit 28 of the T-CONT word beside the link bit, and
the link sees the push of either class a cycle ahead. Each link keeps an
express list of 512 x 65 bits (two EBRs) with a register in front of it, a
front register for the queue being served and a turn register for the queue
whose pop is out. A lone express queue goes straight from its pop answer back
into the front register, so it takes a frame every 10 cycles. DRR is held by
one flop, set while the express side holds any queue, and a held DRR take
waits in `S_JOB` as for a busy slot. The class of an express queue is read
in its turn register from a copy of the express bits in distributed RAM,
written with the T-CONT table and read in two stages, so no table read is
added. A queue that changes class joins the other list through a join
register of its own, exactly as an activation. The class goes with the frame
in its packer command and in bit 64 of its header entry, and the transmitter
passes it to the FORWARD event, where `egress.sv` puts it in bit 1 of the
color.

The DRR take, the slot and the reader see `job_take` as before, now the take
of either class, and `visit_take` is the DRR take alone. The length figures
of the slot and the reader are worked out for both classes from their own
flops and picked by the hold.

## Release 1.2 behaviour with the bit never written

The link-fill testbench was run on main before the change and on the branch
after it (`make egress-rates egress-rates-mixed egress-rates-long`, with
`EGRESS_RATES_RTL` naming a copy of each tree). All 45 logs (41 link-fill
cases, three mixed cases and the long share case) are equal line for line,
apart from Verilator's closing report of wall time. Two of them:

```
share_1518_1_24 link 0: 795432 bytes, byte shares 4.01/4.00+-0.21 95.99/96.00+-0.21 %, worst 0.04 of bound
egress rates all256_mixed_q0: PASS, link 0 97.83 %, link 1 idle of 20000 words in frames (bound 95.0 %), 353 frames
```

| Check | release 1.2 egress RTL (361354a) | f846992 |
|---|---|---|
| link-fill logs, 45 runs | reference | equal |
| egress unit testbench and single-queue drain log | reference | equal |
| `make egress-rates-bad` | pass on 0e0419d | pass |
| `make egress-rates-copies` | 11 of 11 caught on 0e0419d | 11 of 11 caught |

## Express checks

The express cases of the link-fill testbench and the top-level scenarios are
not part of this change. We ran the express RTL in an uncommitted copy of the
link-fill testbench that sets the express bit of the first K queues of each
link (`+express=K`), or flips the class of one queue after another every P
core cycles after the release (`+flip=P`), counts the express FORWARD events
and the shortest interval between takes of each class. The testbench's own
checks (every byte, every frame once, order per queue, pops, frees, freed
counts, empty queues and lists at the end) stay in force. All runs passed.

| Case, option | Link words in frames | Shortest take interval, express / DRR | Express FORWARD events |
|---|---|---|---|
| lone_65_q1, 1 express | 100.00 / 100.00 % | 10 / none | 1,900 and 1,900 |
| many_65_q1, 4 of 16 express | 100.00 / 100.00 % | 10 / 13 | 1,337 and 1,335 |
| many_65_q1, 16 of 16 express | 100.00 / 100.00 % | 10 / none | 1,901 and 1,899 |
| many64_1518_q0, 2 of 64 express on link 0 | 100.00 % | 10 / 302 | 401 |
| many64_mix3_q1, 8 of 64 express | 100.00 / 100.00 % | 10 / 10 | 266 and 256 |
| lone_1518_q24, 1 express | 100.00 / 100.00 % | 10 and 11 / none | 120 and 119 |
| many_65_q1, flip every 300 cycles | 100.00 / 100.00 % | 10 / 10 | 1,296 and 1,320 |
| many64_mixed_q0, 3 express, flip every 100 | 100.00 / 100.00 % | 10 / 12 and 10 | 178 and 195 |
| all256_mixed_q0, 16 express, flip every 50 | 100.00 % | 10 / 10 | 274 |
| two queues of 1,518 bytes at quanta 1 and 24, flip every 97 to 108 cycles, 12 runs | 100.00 / 100.00 % | 191 / 20 | 60 to 134 a link |

Every case starts with both links paused while the backlog is built. In the
cases without flips, no normal frame reached the link before every express
frame queued at the release. A copy of the RTL whose express pop named the
head cell as the last cell failed lone_65_q24 with one express queue (`pops
frame 1 with last cell 0, not 1`).

## Timing

Egress alone on grade 7, `flow/ooc_egress.sh 7 SEED DIR`, seeds 1 and 2 side
by side. The targets are 133 MHz for core_clk and 166 MHz for tx_clk.

The steps between the first complete RTL and f846992 were each run on the
45 link-fill cases and the unit testbench, and each gave the logs of release
1.2.

| Step | core_clk seed 1 | core_clk seed 2 | Worst core_clk path |
|---|---|---|---|
| lap logic from flops, no express (0e0419d) | 141.88 | 121.32 | flush flop through the take into the deficit enable |
| first complete express RTL | 122.38 | 121.97 | the take, now of either class, into its enables |
| express answer placed in its own cycle, take picked by the hold | 122.91 | 126.73 | 512-bit class copy read mux, take mux in front of the length adders |
| class copy in four parts read in two stages, length figures per class | 120.16 | 127.60 | reservation sums merged back into one adder behind the pick |
| reservation picked by AND-OR | 126.84 | 128.44 | request queue register enable, reader chain walk |
| request queue register without enable | 120.42 | 120.26 | flush flop into the scheduler and the reader |
| own run flop for the scheduler, flush in the read queue room (f846992) | 135.04 | 130.96 | deficit subtraction into the short-deficit flag, extra rounds |

On f846992 seeds 3 and 4 gave 125.85 and 138.03 MHz. tx_clk was 155.59,
152.07, 153.68 and 158.76 MHz on seeds 1 to 4, on logic this change does not
touch, against 166.

```
seed 1: Info: Max frequency for clock 'core_clk': 135.04 MHz (PASS at 133.01 MHz)
seed 2: ERROR: Max frequency for clock 'core_clk': 130.96 MHz (FAIL at 133.01 MHz)
```

| Figure, synthesis of egress alone | 0e0419d | f846992 |
|---|---|---|
| LUT4 | 3,826 | 5,130 |
| CCU2C | 878 | 986 |
| FF | 4,288 | 4,980 |
| DP16KD | 11 | 15 |
| TRELLIS_DPR16X4 | 202 | 268 |

The worst paths of f846992 have one to six LUT levels and 4.5 to 6.6 ns of
routing, and the figures move by up to 12 MHz between seeds, as in
`runs/egress-lap-timing.md`.

## Block RAMs

Synthesis of egress alone gives 15 DP16KD (11 before), and the whole design
(`make synth` in a copy of the branch) 189 DP16KD of 208, against 185 for
release 1.2. The class copies take 64 TRELLIS_DPR16X4 cells.

## Not run

* The full chip was not placed, so no grade 7 or grade 8 figure of the chip
  exists for this RTL.
* Of the top-level scenarios only short_interleave, pause_both,
  dr18_tx_reset_end, resets, tx_backlog and congestion were run on
  f846992, all without the express bit, and all six passed. CI, the sign-off
  runs and coverage were not run.
* No run exercised a tx reset or a core reset with express queues queued, a
  cut of an express frame, or the express counters of statistics.
* The express latency bound was not measured. The normal frames that can
  leave ahead of an express frame follow from the RTL as stated in the
  specification, and the cycle counts from an activation to its take were
  counted from the RTL, not measured.
* The express checks above ran in an uncommitted copy of the link-fill
  testbench. They are not make targets and do not stand for the express
  cases of that testbench.
