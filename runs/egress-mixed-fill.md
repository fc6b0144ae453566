# Egress: link fill with mixed frame lengths at a 64-byte quantum

The passes and paused laps described here were merged at commit 7c985ee and
taken out of release 1.2 again by commit 35d2cb2, because they lowered
core_clk below 100 MHz on every grade 7 seed of the full chip
(`runs/full-run19.md`). Commit 7258956 brings them back, and the section
"Pipelined lap and load logic" below records the timing work that followed.

With 64 queues per link at the quantum after configuration and frames of 65
or 1,518 bytes at random, the links carried frames in about 90 % of their
words. The case had only been run in an uncommitted copy of the link-fill
testbench. It is now `many64_mixed_q0` of `tests/cases/egress/rates_mixed.txt`,
beside `all256_mixed_q0` (256 queues on link 0 with the same mix) and
`many64_mix3_q1` (64, 594 and 1,518 bytes at 7:4:1, quantum field 1). Each is
a make target of its own. All three missed the 95 % bound on the RTL of
release 1.1 and were listed as known failures at commit b4a40d8.

## Cause

A copy of `egress_link.sv` that printed every lap turn (built under `build/`,
not committed) showed the drain of `many64_mixed_q0` on the release RTL. These
are lap turns of one link after the release of the pause (core cycle, lap
length, entries loaded, takes, the least s of the lap, egress FIFO level):

```
LAP 10352 len 368 visits 64 takes 26 long 0 missed 0 m 21 fifo 29
LAP 10959 len 287 visits 64 takes 8 long 0 missed 0 m 19 fifo 0
LAP 11507 len 273 visits 64 takes 4 long 0 missed 0 m 17 fifo 4
LAP 12037 len 265 visits 64 takes 2 long 0 missed 0 m 15 fifo 4
LAP 12557 len 259 visits 62 takes 0 long 0 missed 1 m 13 fifo 0
```

All queues joined together, so the long heads were in step. While they
waited for their 24 quanta, the short heads kept taking two or three 65-byte
frames a lap, so no lap was missed although every other queue could have
skipped 13 to 21 rounds. Each lap visited all 64 queues at four cycles a visit
for about 30 cycles of link time, and the egress FIFO stayed empty for about
2,000 core cycles until a lap finally had no take. In `all256_mixed_q0` the
first lap after the pause also asked the cell manager for 223 heads, one at a
time, in 2,017 cycles with no take, 7.6 % of the window alone.

## Fix

A queue sent back to the list now keeps its need, floor((L - D - 1) / 64),
and the quantum of the visit, and is marked to pass when its head cannot fit
after one more quantum. The next lap writes a marked entry straight back with
its quantum added, without a table read or a request, and sends it to the
divider so that a lap of passes can still be missed. The list word waits in
the RAM output register until `list_q` is free, so a run of passes takes one
cycle an entry, and passes also go on while the visit before waits for a
head, its quantum or the slot. While a link is paused the list turns without
quanta: queues without a head ask for it (peeks), the others are rotated, and
the list stops once every head is known. In a lap after a missed one, an
entry of quantum 1 passes with its m + 1 quanta. The rules are in the
specification, sections Passes and Paused laps; the entry grows from 86 to
103 bits and stays in three EBRs per link.

Four attempts came before the last step, each run on all three cases:

| Step | many64_mixed_q0 | all256_mixed_q0 | many64_mix3_q1 |
|---|---|---|---|
| release 1.1 RTL (b4a40d8) | 90.01 / 91.08 % | 77.84 % | 89.84 / 90.82 % |
| passes from `S_LOAD`, two cycles each | 95.91 / 95.33 % | 85.97 % | 95.09 / 95.75 % |
| passes also behind a visit | 96.27 / 96.16 % | 86.90 % | 95.59 / 96.19 % |
| one cycle a pass (1d5c3e0) | 98.81 / 98.71 % | 90.56 % | 97.92 / 98.59 % |
| peeks while paused, stopping at the first known head | 98.89 / 99.05 % | 90.62 % | 97.97 / 98.61 % |
| paused laps with rotations | 98.08 / 98.84 % | 91.18 % | 99.20 / 99.61 % |
| passes in a lap after a missed one (cc3932c, 4c39d9e) | 98.08 / 98.96 % | 97.70 % | 99.20 / 99.61 % |
| timing steps below (83bbc66) | 98.47 / 98.92 % | 97.88 % | 98.71 / 99.44 % |

With one cycle a pass `all256_mixed_q0` still lost the first 2,017 cycles to
head requests. Peeks alone did not help, because the queues join one at a
time during the pause and the first peeked queue, written back with its head,
blocked the ones behind it. With rotations the pause does the head requests,
but the lap after the first missed one then visited all 125 entries at nine
cycles each for the extra rounds, while the link idled 1,169 cycles. Letting
entries of quantum 1 pass in that lap as well removed it.

## Timing

The first complete RTL (commit 41740f5) fell from 138.68 to 101.27 MHz of
core_clk out of context on grade 7, seed 1 (`flow/ooc_egress.sh 7 SEED DIR`,
`--placer static`), first through the extra-rounds step m + 1 of a pass,
then through the pass and load decisions that steered the list write and
every register of a visit. We kept each fix that is a flop or a shorter
compare and reran after each step.

| Step | core_clk seed 1 | core_clk seed 2 |
|---|---|---|
| release 1.1 RTL (b4a40d8) | 138.68 | 138.35 |
| passes, paused laps, passes after a missed lap (41740f5) | 101.27 | not run |
| m + 1 kept in flops beside m | 98.11 | not run |
| load decision registered after a cycle in `list_q` | 104.04 | 110.04 |
| pass mark from a registered limit, length - 1 - 64 Q | 113.75 | 114.86 |
| pass never steers the list data, step from `bonus_lap` (83bbc66) | 112.92 | 114.65 |

```
ERROR: Max frequency for clock 'core_clk': 112.92 MHz (FAIL at 133.01 MHz)
ERROR: Max frequency for clock 'core_clk': 114.65 MHz (FAIL at 133.01 MHz)
```

The worst paths of the last step are the requeue's pass mark, a 15-bit
compare of the deficit with the registered limit into the list write data
(8.86 ns, seed 1), and the list write enable from the trained flag through
the fit and requeue decisions (8.72 ns, seed 2). tx_clk was 157.16 and
154.30 MHz before and 157.90 and 158.73 MHz after, on logic this change does
not touch. A scratch copy that compared the registered pass mark with the
mark from the need at every requeue found no difference in the 44 link-fill
cases.

## Pipelined lap and load logic

Commit 99c7d57, on the RTL without the passes, drives the T-CONT table read
address from a flop in the link. In full-chip runs the path from the link's
`loading` flop through the `quantum_queue` mux into the table address took
1.90 ns of logic and 7.99 ns of routing on grade 7. The link now sends a
flop for the request and one for the address, so the table sees a flop,
routing and its own read mux. A first version set the address from the next
state through a mux behind the list RAM output, whose clock-to-output time
is 4.85 ns on grade 7, and egress alone fell to 125.27 and 121.09 MHz of
core_clk on seeds 1 and 2. In the committed version the address follows
`list_q` with only flops steering it and holds the loaded queue while its
request is due, and a visit that ends on an empty head drops its due
request. Egress alone then gave 138.26 and 144.22 MHz on grade 7, seeds 1
and 2. It passed the 41 link-fill cases, the long share case and the egress
unit testbench, with a scratch copy that compared both flops with the old
request and address expressions in every cycle and found no difference.
Commit 7258956 then
reverts 35d2cb2 on top of it, and commit 11513c5 pipelines the lap and load
logic. Every step below was placed and routed out of context on grade 7
(`flow/ooc_egress.sh 7 SEED DIR`), seeds 1 and 2 side by side, and run on
all 44 link-fill cases with a scratch copy of the link that printed a line
whenever a request, its address, the read-ahead or the list writes broke
the rule they rely on. No such line appeared in any step.

| Step | core_clk seed 1 | core_clk seed 2 | Worst core_clk path |
|---|---|---|---|
| revert of 35d2cb2 with the address flop set from the next `list_q` (7258956) | 106.02 | 108.06 | list RAM output (5.05 ns clock to output) through the next-value mux into the address flop |
| list writes registered before the RAM, link state registered in the link, quantum request from a flop | 124.64 | 117.18 | activation push through the load decision into the address flop |
| address follows `list_q` and holds while its request is due | 120.70 | 121.86 | activation push through `load_now` into the deficit enable, `list_q` through the pass decision into the list read enable |
| read-ahead through two spare registers, list read enable from flops | 122.55 | 110.51 | pending queue and lap flags through `load_now` into the deficit enable |
| load flop takes in the read-ahead state, visit registers follow `list_q` in `S_LOAD` | 125.72 | 128.55 | activation push through `load_now` and the next state into `loading`, pass decision into the spare write enable |
| `loading` decoded from the state, request in every cycle before a possible load, spare fill from flops | 124.33 | 119.29 | fit flags through the requeue and pass decisions into the lap and `list_q` enables |
| a pass never meets a requeue (11513c5) | 115.98 | 124.35 | activation push through `load_now` into the lap register enables (8.63 ns), `list_unit` through the pass decision and `ahead_move` into the spare and `list_q` enables (8.04 ns) |

```
ERROR: Max frequency for clock 'core_clk': 115.98 MHz (FAIL at 133.01 MHz)
ERROR: Max frequency for clock 'core_clk': 124.35 MHz (FAIL at 133.01 MHz)
```

The pass mark and the trained flag into the list write, the worst paths of
commit 83bbc66, now end in the write register before the RAM, and the list
address and read enable come from flops. The pause synchronizer reaches the
scheduler only through a flop of the link, and the request and address into
the table are flops. What is left is one to six LUT levels, 1.2 to 1.4 ns of
logic, and 5.4 to 7.2 ns of routing, mostly from the load and pass decisions
to the enables of the 103-bit `list_q`, the spares, the visit registers and
the lap registers. The figures move by up to 12 MHz between steps whose
logic depth hardly differs, so the table shows placement as much as logic,
and the aim of 133 MHz was not reached on either seed. tx_clk stayed between
146 and 161 MHz, on logic this work does not touch.

The read-ahead costs a cycle from a list write to the read-ahead register
and the registered write another, so an entry reaches `list_q` five cycles
after its write instead of three, which matters only with a few queues on a
link. The quantum is asked for in cycles that no load follows (about one in
ten cycles of a visit), and the extra grants only delay register reads and
the other link's quanta. The 103-bit spares were mapped to 52 distributed
RAM cells (`TRELLIS_DPR16X4`). A marked entry that is visited in a lap after
a missed one asks for its quantum a cycle after its load, as before.

## Results

Figures in the first column marked (slot record) come from the run record
of the reader slot at commit 1716c23, whose egress RTL is that of release
1.1, and were not run again here.

| Check | Release 1.1 RTL | Passes (83bbc66) | Pipelined (11513c5) |
|---|---|---|---|
| `make egress-rates` | 41 passed (slot record) | 41 passed, every link 100.00 % | 41 passed, every link 100.00 % |
| `make egress-rates-mixed` | 3 failed (table above) | 3 passed | 3 passed: 98.50 / 98.84 %, 97.83 %, 98.78 / 99.72 % |
| `make egress-rates-long`, small queue's byte share | 3.97 / 3.97 % (slot record) | 3.97 / 3.97 %, 0.64 of the bound | 3.97 / 3.97 %, 0.64 of the bound |
| `make egress-rates-bad` | pass (slot record) | pass | pass |
| `make egress-rates-copies` | 9 of 9 caught (slot record) | 11 of 11 caught, 2 of them on new cases (below) | 11 of 11 caught |
| `make egress-drain`, 65-byte drains | 99.9 to 100 % of link words (slot record) | 99.9 to 100 % of link words, 12.7 to 12.9 core cycles per frame | 99.9 to 100 % of link words, 12.8 core cycles per frame, shortest interval 10 to 12 |
| `rate_drain_mixed_default_quantum` (seed 36), drain | 7.60 Gb/s of 7.88 | 7.86 Gb/s of 7.89 | 7.86 Gb/s of 7.89 |
| `rate_drain_65` (seed 33), drain | 6.84 Gb/s (release 1.1 record) | not run | 6.84 Gb/s |
| `rate_drain_default_quantum` (seed 35), drain | 7.93 Gb/s | 7.93 Gb/s | not run |
| `rate_drain_1518` (seed 32), drain | 7.93 Gb/s | 7.93 Gb/s | not run |
| egress alone, `make build/egress/synth.ok` | 3,095 LUT4, 758 CCU2C, 3,899 FF, 11 EBR | 3,801 LUT4, 846 CCU2C, 4,009 FF, 11 EBR | 3,530 LUT4, 846 CCU2C, 4,251 FF, 11 EBR, 202 TRELLIS_DPR16X4 (150 before) |
| same, in `flow/ooc_egress.sh` | 3,086 LUT4, 3,899 FF | 3,859 LUT4, 4,009 FF | 3,523 LUT4, 4,251 FF |
| egress alone, grade 7, core_clk seeds 1 / 2 | 138.68 / 138.35 MHz | 112.92 / 114.65 MHz (aim 133) | 115.98 / 124.35 MHz (aim 133) |

The two new broken copies, `pass_no_quantum` and `pass_lap_bit`, gave the
small queue of `share_1518_1_24` 0.19 % and 7.06 % of the bytes where 4 % is
due, and both fail with the byte share message. Two older copies were missed
on the new RTL: `free_early` passed `many_65_q4095` and `round_skip_off`
passed `many64_1518_q0`, whose link the passes alone now keep busy. A sweep
of both over the 44 cases found `free_early` caught by `many_65_q1` (and the
three mixed cases) and `round_skip_off` by `many64_mixed_q0` (92.56 and
92.69 %) and `all256_mixed_q0` (84.73 %), and the copies now run there.

All 28 top-level scenarios of `tests/cases/top/ci.txt` and the 13 of
`tests/cases/top/regs.txt` passed on the RTL of commit 83bbc66 (`make -k
tb-top tb-regs`), among them `pause_both`, `short_interleave` and the tx
reset scenarios, which exercise the paused laps. They were not run on commit
11513c5. There `make build/egress/lint.ok build/egress/synth.ok`, the egress
unit testbench (`build/egress/test.ok`, with `make egress-drain`) and the
gearbox model test (`build/egress/oddrx2f.ok`) passed, and of the top-level
rate runs only `rate_drain_mixed_default_quantum` and `rate_drain_65` were
run. The three mixed cases left `tests/known_failures.txt`.

## Rate run at the pins

`rate_drain_mixed_default_quantum` gives every port 16 T-CONTs (T-CONTs 0 to
15, eight per link, so 64 queues per link), each fed by two contexts at low
bytes 0x20 to 0x3F, one for 65-byte and one for 1,518-byte frames, and leaves
every quantum at 0. Bytes out are counted per context and length. The first
frame of each context is dropped after reset, so the input runs 300 us before
the measured phases, and the pause lasts 250 us, after which 307 of 3,072
cells were free. The end of the run reads about 1,100 statistics counters over
SPI, which takes about 11 ms of simulated time, so the scenario's limit is
20,000 us; the first two runs on the release RTL stopped at limits of 4,000
and 12,000 us with counters unread.

```
rates drain: 300000 ns, 30000 core cycles, write slots 46.2 %, read slots 63.2 %, 398 frames out, 7.86 Gb/s of frames
rates drain of the mixed set: 213 frames of 65 and 185 of 1,518 bytes, links carry 7.89 Gb/s of them
tb_top rate_drain_mixed_default_quantum PASSED
```

The scenario also passes on the release RTL (7.60 Gb/s, 96.4 % of what the
links carry against the 90 % bound), so at the pins it records the rate but
does not tell the two apart. Its 64 queues per link draw their frames from 16
ports' worth of contexts, and the heads are not in step as in the unit case.

## Failed or not checked

* Egress alone misses its core_clk aim of 133 MHz on grade 7, at 115.98 and
  124.35 MHz on seeds 1 and 2 of commit 11513c5 (112.92 and 114.65 MHz at
  commit 83bbc66, 138.68 and 138.35 MHz at release 1.1), and at 123.90 and
  122.62 MHz on seeds 3 and 4. On the full chip (`runs/full-run22.md`,
  commit 9f9c87f) grade 7 core_clk reaches 105.29, 105.37, 97.58 and
  102.34 MHz on seeds 1 to 4, with the lap logic as the worst path on
  seeds 1, 2 and 4.
* Commit 11513c5 itself was checked by the unit and link-fill targets above
  and two top-level rate runs. CI and the sign-off runs of the merged RTL are
  in `runs/release-1.2.md`.
* The scratch checks of the pipelining (request, address, read-ahead and
  list write rules) ran on the link-fill cases only, in an uncommitted copy
  of the link.
* Commits 1d5c3e0 to 4c39d9e name the quantum register and the need in the
  list write before their declarations, which Verilator accepts and
  `read_slang` rejects, so `make` of the egress synthesis check fails on
  them. Commit 41740f5 fixes it.
* The ownership model was not rerun. The paused laps add head requests
  while a link is paused, which the model does not separate from other
  head requests.
* The take intervals of the specification, section Visits, were measured
  with `+exact` on older RTL and were not measured again. `make
  egress-drain` gives 12.7 to 12.9 core cycles per 65-byte frame and a
  shortest interval of 10 to 12 cycles.
* While queues keep joining during a pause, the paused laps read and write
  the list in every cycle. Power was not looked at.
