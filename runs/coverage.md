# Line coverage of the top-level testbench

`make coverage` builds the top-level testbench a second time with Verilator's
`--coverage-line` under `build/signoff/coverage` (C++ at -O2), runs every
scenario of its case lists with its seed and time limit, each into its own
coverage file, and merges them with `verilator_coverage --write`.
`tests/signoff/coverage_report.py` then sums the points over every instance of
a module, so a point counts as reached when any instance reached it, and
reports each file under `rtl/`. The target fails when a scenario fails or the
total is under 90 %.

The case lists are `COV_CASES` (`tests/cases/top/ci.txt` unless given),
`tests/cases/top/regs.txt` and `tests/cases/top/cover.txt`. The scenarios of
`tests/known_failures.txt` are left out, because the target stops at a
failing scenario, so the coverage of `collide_events` is not counted. We run
`make coverage-top`, which passes as `COV_CASES` the list
`build/tbtop/coverage_cases.txt`: `ci.txt` less its known failures plus
`rx_overload` and `rx_recovery_sweep` of `long.txt` (`TBTOP_COV_LONG` in
`mk/tbtop.mk`). `build/signoff/coverage/cases.txt` names the cases of the
last run.

`cover.txt` holds scenarios written for coverage alone, in
`tests/top/tb_scenarios_cover.svh`. Each takes over 60 s of wall time in the
CI build at -O0, so none of them went into `regs.txt`.

A point is what `--coverage-line` counts: one per block of statements and one
per arm of every `if`, `case` item and conditional operator.
`verilator_coverage` itself gives a lower figure, because it also counts the
testbench and the primitive models.

## Run of record

The run is of commit df1ef66, whose RTL is that of commit e0c5509 (the
final RTL). `make -k -j2 coverage-top` ran 40 cases: the 25 of `ci.txt`
(`dr19_overrun` included, which passes on this RTL), `rx_overload` and
`rx_recovery_sweep`, the 10 of `regs.txt` other than `collide_events`, and
the 3 of `cover.txt`. All 40 passed. The cases took 10 min 48 s on two cores,
after a build of 36 minutes on a loaded machine (21 minutes in the first
run of this work).

The total is 1,712 of 1,742 points, 98.3 %, and every file is at 93.8 % or
more. `spi_regbus.sv` is at 98.0 %.

The first column is the CI and long cases alone, merged from the coverage
files of the same run. The second is the first run of this work (commit
8546737), which added the register scenarios. The third is the run of
record, with the three new scenarios.

| File | Points | CI and long (27 cases) | With `regs.txt` (37 cases) | With `cover.txt` (40 cases) |
|---|---|---|---|---|
| rtl/adm/admission.sv | 16 | 16 (100.0 %) | 16 (100.0 %) | 16 (100.0 %) |
| rtl/adm/admission_loop.sv | 140 | 137 (97.9 %) | 139 (99.3 %) | 139 (99.3 %) |
| rtl/buf/shared_buffer.sv | 50 | 50 (100.0 %) | 50 (100.0 %) | 50 (100.0 %) |
| rtl/cellmgr/cell_manager.sv | 229 | 225 (98.3 %) | 225 (98.3 %) | 226 (98.7 %) |
| rtl/common/async_fifo.sv | 30 | 30 (100.0 %) | 30 (100.0 %) | 30 (100.0 %) |
| rtl/common/ram_sdp.sv | 6 | 6 (100.0 %) | 6 (100.0 %) | 6 (100.0 %) |
| rtl/common/ram_sdp_nocheck.sv | 8 | 8 (100.0 %) | 8 (100.0 %) | 8 (100.0 %) |
| rtl/common/reset_sync.sv | 3 | 3 (100.0 %) | 3 (100.0 %) | 3 (100.0 %) |
| rtl/common/sync_bit.sv | 3 | 3 (100.0 %) | 3 (100.0 %) | 3 (100.0 %) |
| rtl/core/core_classifier.sv | 163 | 159 (97.5 %) | 160 (98.2 %) | 162 (99.4 %) |
| rtl/core/core_grant.sv | 3 | 3 (100.0 %) | 3 (100.0 %) | 3 (100.0 %) |
| rtl/core/core_port_engine.sv | 174 | 170 (97.7 %) | 170 (97.7 %) | 170 (97.7 %) |
| rtl/core/core_rr_arbiter.sv | 11 | 11 (100.0 %) | 11 (100.0 %) | 11 (100.0 %) |
| rtl/core/core_small_fifo.sv | 11 | 11 (100.0 %) | 11 (100.0 %) | 11 (100.0 %) |
| rtl/core/core_write_engine.sv | 43 | 43 (100.0 %) | 43 (100.0 %) | 43 (100.0 %) |
| rtl/egress/egress.sv | 62 | 56 (90.3 %) | 61 (98.4 %) | 62 (100.0 %) |
| rtl/egress/egress_fifo.sv | 36 | 36 (100.0 %) | 36 (100.0 %) | 36 (100.0 %) |
| rtl/egress/egress_link.sv | 248 | 236 (95.2 %) | 236 (95.2 %) | 240 (96.8 %) |
| rtl/egress/egress_tx.sv | 96 | 89 (92.7 %) | 89 (92.7 %) | 90 (93.8 %) |
| rtl/regbus/spi_regbus.sv | 99 | 87 (87.9 %) | 96 (97.0 %) | 97 (98.0 %) |
| rtl/rx/rx_device.sv | 5 | 5 (100.0 %) | 5 (100.0 %) | 5 (100.0 %) |
| rtl/rx/rx_hec_decoder.sv | 23 | 23 (100.0 %) | 23 (100.0 %) | 23 (100.0 %) |
| rtl/rx/rx_port.sv | 58 | 58 (100.0 %) | 58 (100.0 %) | 58 (100.0 %) |
| rtl/stats/counter_ram.sv | 4 | 4 (100.0 %) | 4 (100.0 %) | 4 (100.0 %) |
| rtl/stats/statistics.sv | 86 | 85 (98.8 %) | 85 (98.8 %) | 85 (98.8 %) |
| rtl/top/marettimo_top.sv | 3 | 3 (100.0 %) | 3 (100.0 %) | 3 (100.0 %) |
| rtl/top/reset_ctrl.sv | 43 | 41 (95.3 %) | 41 (95.3 %) | 42 (97.7 %) |
| rtl/top/rx_gearbox.sv | 2 | 2 (100.0 %) | 2 (100.0 %) | 2 (100.0 %) |
| rtl/top/rx_monitor.sv | 87 | 84 (96.6 %) | 84 (96.6 %) | 84 (96.6 %) |
| Total | 1,742 | 1,684 (96.7 %) | 1,701 (97.6 %) | 1,712 (98.3 %) |

The register scenarios raise `spi_regbus.sv` from 87.9 % to 97.0 %, and
`egress.sv` from 90.3 % to 98.4 % through the T-CONT table reads and writes of
`regs_map`. A run of the scenarios at commit aea8908, an earlier version of
`drain_core_reset` and `traffic_corners`, reached 1,711 points; see What
failed or was not checked. The earlier record (commit 4c61628, RTL of commit 472ef67, 26
cases without the register scenarios) gave 1,639 of 1,698 points, 96.5 %.
The final RTL has 44 points more, most of them in `core_port_engine.sv`.

## New scenarios

Each checks at the pins against the reference model, and the statistics
port monitor checks every counter read, as in every scenario. The explicit
checks come from Marettimo ports and registers (Global registers,
Interrupts, Context table, T-CONT table, Meeting requests) and the
specification (Contexts, Remap, Resets).

| Scenario | What it reaches | What is checked |
|---|---|---|
| `pll_lock_loss` | a RESET_PULSE of length 0 (`reset_ctrl.sv` 60), a loss of both PLL locks from an oscillator stopped for 10 us (`spi_regbus.sv` 347), then a board reset from `reset_n` | link 0 retrains after the one-cycle pulse (IRQ bit 4, 1,016 TRAIN words or more, pairs aligned); during the loss the status pins read 0000, `irq_n` is high and a read gets no answer; after it IRQ_STATUS reads exactly 0x00C0, STATUS 2:0 read 111, every global register its reset value, RESERVE keeps the 100 written before; `irq_n` follows bit 6 only once mask bit 6 is set; a write of 0xFFBF leaves 0x0040; `reset_n` keeps bit 6; both links retrain with their pairs aligned; frames pass after the restarts |
| `drain_core_reset` | core resets 3, 6, 9, 12, 27 and 41 us into a drain of both links after a pause, the first three with the configured quantum of 64 bytes and the last three with 2,048 bytes (`egress_link.sv` 193, 208, 302, 303, `egress_tx.sv` 239) | IRQ bits 3 and 7 set and 1, 2, 4, 5, 6 clear (the links stay trained), FREE_CELLS 3,072 after each reset, CORE_RESET drops counted at each, frames by the reference windows |
| `traffic_corners` | a 12,000-byte frame whose third fragment passes 9,216 bytes (`core_classifier.sv` 525); a remap of context (7, 0xF0) right after an uncorrectable header on its active frame, ahead of the sweep visit (`core_classifier.sv` 593); 64 T-CONT writes swept in 10 ns steps from 300 ns after the last fragment of a lone queue's frame, across its activation (`egress.sv` 108); 48 frames of 4,096 bytes behind a pause with RESERVE 0 (`cell_manager.sv` 703) | OVERSIZE counted once, the end fragment discarded, the next frame delivered; the remapped frame dropped once with RESYNC and no REMAP; the spare bits of the last T-CONT write read back; FREE_CELLS 0 with the buffer full and 3,072 after all 48 frames left |

Lines from the logs of the run of record:

```
drain_core_reset: reset 12 us into the drain, 3 CORE_RESET drops
drain_core_reset: reset 27 us into the drain, 6 CORE_RESET drops
drain_core_reset: reset 41 us into the drain, 5 CORE_RESET drops
drain_core_reset: reset 3 us into the drain, 6 CORE_RESET drops
drain_core_reset: reset 6 us into the drain, 4 CORE_RESET drops
drain_core_reset: reset 9 us into the drain, 6 CORE_RESET drops
drain_core_reset: 552 frames queued, 552 started, 1113 fragments, 108 delivered, 162 predicted drops, 282 optional not seen, 0 missing, 0 unexpected, 12 cut by a reset
pll_lock_loss: 64 frames queued, 64 started, 377 fragments, 40 delivered, 24 predicted drops, 0 optional not seen, 0 missing, 0 unexpected, 0 cut by a reset
traffic_corners: 145 frames queued, 145 started, 231 fragments, 114 delivered, 31 predicted drops, 0 optional not seen, 0 missing, 0 unexpected, 0 cut by a reset
```

In the CI build at -O0 `pll_lock_loss` took 136 s and `traffic_corners`
238 s of wall time, run with the binary of `make build/tbtop/obj/tb_top`.
`drain_core_reset` took 236 s at commit f67fa03, all six resets with 2,048
bytes, and its final form was run only in the coverage build. There the
three took 21, 47 and 35 s. A scenario that boots and reads every counter at the end
already takes about 2 ms of simulated time, about 150 s at -O0, so no
scenario of this kind fits the 60 s that a new row of `regs.txt` may cost.

## Points still not reached

Line numbers are those of the final RTL (commit e0c5509).

### spi_regbus.sv

* 144, the status byte of a read whose access is still running (1 point).
  At the stated 10 MHz the turnaround lasts 85 core cycles and every access
  ends within 67, by its answer or by the 64-cycle time-out. Even a
  turnaround clocked at the 20 ns levels of a write (34 cycles) outlasts the
  slowest unit, the classifier at about 8 cycles plus the register bus and
  synchronizers. Only a unit that does not answer, as `regs_map` forces for
  its time-out case, combined with a turnaround faster than the stated limit
  would reach it, so no scenario was written.
* 297, the default arm of the access engine (1 point), whose fourth code is
  never used.

### reset_ctrl.sv

* 109, the default arm of the core sequence (1 point), for the three unused
  codes of its 3-bit state.

### rx_monitor.sv

* 141, the flush time-out (1 point). The core always acknowledges a flush
  well before 65,536 cycles.
* 125 and 163, the default arms of the sequencer and its output decode
  (2 points), for the three unused codes of its 4-bit state.

### statistics.sv

* 102, the default arm of the event kind decode (1 point), reached only by
  event kinds 5 to 7, which no unit sends.

### admission_loop.sv

* 333, the drop bit forwarded from W into E (1 point), for two events of one
  context in consecutive adm cycles. At the pins a port's events reach
  admission at least three adm cycles apart, because the header pop is
  registered. This is the meeting that `collide_events` (a listed known
  failure) no longer produces. The admission unit testbench drives such
  events directly.

### cell_manager.sv

* 778, the spare freed-count register (2 points). It holds an update only
  while admission's freed-count FIFO refuses one. Admission pops that FIFO
  in every adm cycle, 75 M/s, and the frees that traffic gives, one per
  departing or aborted frame, come far slower, so the FIFO never held more
  than 3 of its 16 entries in any of the 40 cases.
* 806, a head request that takes the head descriptor copy written in its
  own cycle (1 point). The copy is written by the enqueue or done that
  changes a queue's head, and egress asks for that head only after the
  activation or done answer of that operation, which leaves the pipeline
  after the write.

### core_classifier.sv

* 126, the default arm of the flush state (1 point). All four codes of its
  2-bit state are named, so the arm cannot be taken.

### core_port_engine.sv

* 159, a push into a full skid (1 point), which the pop condition rules out
  (no pop at skid level 2).
* 476, the default arm of the engine state (1 point), four states in 3 bits.
* 538, cells granted to a later fragment of a frame that already carries
  the reserved head cell (1 point). Only an OVERRUN abort on a fragment that
  is not the end fragment leaves the classifier active while the engine has
  given the frame up. A cut needs a payload FIFO that fills in mid-fragment,
  which the pins cannot cause because the core drains faster than the line
  fills. `dr19_overrun` forces it by holding the core's `pay_valid` low, and
  it cuts the end fragment.
* 549, a later fragment whose verdict is DISCARD or DROP while the engine
  still holds the frame's chain (1 point). Admission answers DISCARD only
  after it has set the context's drop bit, which it does only with a
  first-fragment DROP or a NO_BUFFER abort of the same frame, and the engine
  stores the reserved head cell at both.

### egress_link.sv

* 650, a flush while the packer holds words in its return skid (1 point).
  The run of commit f67fa03, with all six resets at a quantum of 2,048
  bytes, reached it, and the run of record did not. It is reachable from the
  pins, and whether a reset meets it depends on the reset's cycle.
* 462, a flush while the reader waits for the last grant of a frame
  (1 point), a state of one or two cycles per frame that none of the resets
  met.
* 469, the reader waiting in R_DONE for the cell manager (1 point). The done
  ready is low only in the cycle after an accepted request, and a reader's
  dones are at least a frame's reads apart.
* 471, the reader leaving R_HALT (1 point), which needs the tx flush to fall
  without a core reset. The reset controller always follows a flush with a
  core reset, as the specification states under its known weakness of
  egress.
* 215, 472, 671 and 702, default arms (4 points), for unused codes of the
  scheduler, reader and packer states. The packer names all four codes of
  its 2-bit state.

### egress_tx.sv

* 235, the discard waiting for statistics room (1 point). It needs the
  egress statistics FIFO within six entries of full, which the statistics
  unit, taking egress events at least every other cycle, does not allow.
* 267, an end entry marked cut with the flush not yet seen (1 point). The
  flush reaches the transmitter through its synchronizer before the cut end
  entry has crossed the FIFO, so the flush arm takes the frame first.
* 310, a cut with no data word left (1 point). A flush or an underflow must
  land in the tx cycle of the END word, which none of the core resets of the
  scenarios did.
* 261 and 351, the FIFO running dry inside a frame (2 points), which the
  reader's space reservation rules out.
* 304, the default arm of the frame state machine (1 point), whose fourth
  code is never used.

## What failed or was not checked

* The first version of `traffic_corners` (commit aea8908) made four T-CONT
  writes timed after the last fragment of a 9,000-byte frame, meant to meet
  the quantum reads of a lone queue that tops up its deficit every second
  cycle. They did not reach `egress.sv` 108. The link reads the quantum from
  the table once per DRR round and adds the registered value at every
  top-up, so the word is read only at the activation and at the start of
  each round. The sweep of 64 steps of 10 ns that replaced it reached the
  line.
* The first version of `drain_core_reset` reset three drains with the
  configured quantum of 64 bytes and reached `egress_link.sv` 193, 208, 302
  and 303 (1,711 points in all with the first `traffic_corners`). Three more
  resets at 3, 6 and 9 us then failed the scenario's own check at 6 us, with
  no CORE_RESET drop: with eight queues on each link every queue needs many
  rounds of 64 bytes before its first frame fits, so nothing had reached
  egress yet, and the queued frames were lost uncounted as the specification
  says (DR-17). With the quantum set to 2,048 bytes every reset found the
  readers busy, and that run (commit f67fa03, 1,710 points) reached line
  650 but lost 208, 302 and 303. The run of record takes the first three
  resets at 64 bytes and the last three at 2,048, which reached 208, 302 and
  303 again, but not 650.
* The first run of `traffic_corners` read FREE_CELLS 192 with the buffer
  full: the uncorrectable header of the remap case had left the other
  contexts of port 7 stale, so the first frame on each was discarded, as the
  specification says. The scenario now sends one frame on each of them
  first. Its second run read FREE_CELLS 0 at the end of the drain, because
  with a quantum of 64 bytes and eight queues on each link every queue takes
  64 rounds before its first 4,096-byte frame fits, and the drain started
  about 50 us after the pause ended. It now waits for the 48 frames.
* Whether the remap in `traffic_corners` reached the classifier before the
  sweep visit is not visible at the pins. Both orders give one RESYNC drop.
  The coverage of line 593 and the broken copy below show that it did in
  this run.
* The reached points show where a scenario went, not that the outcome there
  was checked. The checks are those of the table above and of the
  reference model.

## Failing on a bad input

The new scenarios were each run on a broken copy of the RTL, built like the
copies of `make tb-regs-bad` (C++ at -O0), by hand outside the make targets.

| Copy | Fault | Scenario | Result |
|---|---|---|---|
| lock flag never set | `spi_regbus.sv` 347 never sets IRQ_STATUS bit 6 | `pll_lock_loss` | FAILED with 5 errors, first `after the loss of lock: IRQ_STATUS 0080, bits 00c0 expected set` |
| remap reason | `core_classifier.sv` 593 always gives REMAP | `traffic_corners` | `stale remap: green RESYNC drops 0, 1 expected`, `stale remap: green REMAP drops 1, 0 expected`, and the reference's end check of global counters 6 and 9 |
| flush discard reason | `egress_tx.sv` 239 counts a frame discarded from the egress FIFO at a flush as TX_RESET | `drain_core_reset` | the reference's end check: `global 13, green reason 13 (011a) reads 4, expected 0`, and 2 each for yellow and red |

Each copy ran the testbench as it stood then: the lock copy that of commit
6f04fe2, the remap copy that of commit 454e72c with the fresh frames on port
7, and the flush copy that of commit aea8908 (three resets at the configured
quantum). The remap copy therefore also showed the FREE_CELLS error of the
second run. The versions of `drain_core_reset` and `traffic_corners` in the
run of record were not run on broken copies. The explicit CORE_RESET check
of `drain_core_reset` did not fail on the flush copy, because the frames cut
on the wire still count as CORE_RESET, and the read-back of the T-CONT word
has not been seen to fail.

At commit 47285a5 the report was run on the coverage file of
`short_interleave` alone, which reaches 1,389 of 1,589 points (87.4 %). It
printed `total 1389 of 1589 points 87.4% FAIL, under 90 %`, so `make
coverage` fails on it. A coverage file cut in the middle of a line stops the
report with an unparsed-line error, and one without points under `rtl/` is
refused. A run of a scenario name that does not exist prints `no scenario
named` and `FAILED` (tried with the CI binary), so a wrong row of
`cover.txt` stops the target.
