# Netlist smoke test

`make netlist-smoke` runs the short scenario of the top-level testbench
(`short_interleave`, seed 1, the first line of `tests/cases/top/ci.txt`) on
the synthesized design. The run recorded here is of commit 40d1141, whose RTL
is the final RTL of commit e0c5509. Its synthesis wrote a netlist with the
same sha256 as full-chip run 7 (`f1cb129f180c2833...`). An earlier run, of
the RTL of commit 0433b73, is kept below.

The netlist is the output of the full flow's own synthesis rule in
`mk/top.mk` (`read_slang` and `synth_ecp5 -top marettimo_top`), which Yosys
reads back from its JSON and writes as Verilog. Verilator then builds the
testbench around it with these cell models:

| Cells | Model |
|---|---|
| LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | `common_sim.vh` and `ccu2c_sim.vh` of the installed Yosys, read in place through `tests/signoff/ecp5_cells.v` |
| EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, DELAYG, IDDRX2F, ODDRX2F | `sim/ecp5/` |
| DP16KD | `tests/signoff/DP16KD.v` |
| MULT18X18D | `tests/signoff/MULT18X18D.v` |

The installed Yosys gives DP16KD without any behaviour and no MULT18X18D, so
both have models of our own, which cover only the modes synthesis uses here
and stop at time zero on any other.

| Cell | RTL of 0433b73 | Final RTL |
|---|---|---|
| LUT4 | 25,100 | 25,127 |
| TRELLIS_FF | 26,549 | 27,504 |
| CCU2C | 2,466 | 2,407 |
| PFUMX, L6MUX21 | 2,845, 194 | 2,749, 241 |
| TRELLIS_DPR16X4 | 435 | 449 |
| DP16KD | 174 | 174 |
| MULT18X18D | 1 | 1 |
| gearbox and clock primitives | 46 | 46 |

## What the netlist build leaves out

Synthesis flattens the design, so only the pins and some top-level nets keep
their names. The netlist build leaves out everything in the testbench that
names a unit or a net inside the design:

| Part | How |
|---|---|
| Monitors of `tests/top/tb_monitors.sv` | the build writes a copy without the `bind` lines |
| Bound checks of `tb_check_ports`, `tb_check_regbus` and `tb_check_stats` | `TB_NETLIST`, defined only by this build, guards their `bind` statements |
| Force of `pay_valid` in `dr19_overrun` | `TB_NETLIST` replaces it with an error, so that scenario fails on the netlist |
| Register, collision and reset scenarios (`tb_scenarios_regs.svh`) | `tests/signoff/netlist/` comes first on the include path and holds a stand-in that knows no scenario |

The checks of admission and the cell manager were already guarded by
defines that only the RTL builds set. The link pair check binds to the pins
of `marettimo_top` and stays in. The RTL builds are unchanged: their
sources preprocess to the same text as before the guards (`verilator -E`,
blank lines aside), and `short_interleave` seed 1 and `dr19_overrun` seed 21
pass in the RTL testbench with every bound check reporting.

A Verilator run with `--lint-only` on the build's file list, with the new
netlist and the testbench files as they were before the guards, stopped with
34 errors, 32 of them in the implicit connections of the port check and two in
the register scenarios:

```
%Error: .../tb_check_ports.sv:252:35: Can't find definition of variable: 'pay_valid'
%Error: tests/top/tb_scenarios_regs.svh:347:13: Can't find definition of 'stats' in dotted scope/variable: 'dut.stats'
%Error: Exiting due to 34 error(s)
```

With the guards and without the stand-in, four errors were left, all in the
register scenarios (`dut.rx_rst_n` twice and `dut.stats` twice).

## Result

```
link 0: all pairs left training at bit 4172, 10659500 ps
link 1: all pairs left training at bit 4172, 10659500 ps
link 0: 1035 training words seen
invariant: FREE_CELLS 3072, cell manager -1, admission in use 0
short_interleave: 272 frames queued, 272 started, 2135 fragments, 232 delivered, 40 predicted drops, 0 optional not seen, 0 missing, 0 unexpected, 0 cut by a reset
short_interleave: latency last fragment in to header out, worst 2.795 us, worst with the link idle 1.514 us
short_interleave: statistics 160 counters compared, 160 exact, 0 bounded, 0 outside
tb_top short_interleave PASSED
```

The netlist delivered the same 232 frames with the same worst latencies as
the RTL run of the same scenario and seed, and every counter read exactly as
predicted. The cell manager figure of -1 means that its monitor is absent.

| Figure | RTL testbench | Netlist |
|---|---|---|
| Frames delivered, predicted drops | 232, 40 | 232, 40 |
| Missing, unexpected | 0, 0 | 0, 0 |
| Worst latency, with the link idle | 2.795 us, 1.514 us | 2.795 us, 1.514 us |
| Counters exact | 160 of 160 | 160 of 160 |
| FREE_CELLS | 3,072 | 3,072 |
| Training words seen per link | 1,034 | 1,035 |
| Pairs left training at bit | 4,172 | 4,172 |
| Admission events checked against the model | 762 | none, monitor absent |
| Bound checks | all, no failure | link pairs only |
| Result | PASSED | PASSED |

The netlist shows one training word more per link at start-up. Both figures
are above the 1,016 words that the testbench requires, and the difference was
not traced.

| Step | Time |
|---|---|
| synthesis (`make synth`, with the four-state run beside it) | 361 s |
| JSON to Verilog (35.3 MB) | 8 s |
| Verilator build of the netlist testbench at -O1, 2 threads | 852 s |
| `short_interleave`, 1.69 ms simulated | 120 s (14.0 us per second) |
| the same scenario in the RTL testbench at -O0 | 119 s (14.2 us per second) |

## Failing on a bad input

The netlist testbench fails the scenarios that it cannot run. `dr19_overrun`
seed 21 reports the missing force and then the commit that the force would
have prevented, and `regs_map` finds no scenario:

```
ERROR dr19_overrun forces pay_valid, which the netlist does not keep
ERROR unexpected frame on link 0: port 2, Port-ID 210, 2500 bytes, first word 00000001
tb_top dr19_overrun FAILED with 8 errors
ERROR no scenario named 'regs_map'
tb_top regs_map FAILED with 2 errors
```

## Earlier run and fix

The run of the RTL of commit 0433b73 passed with the same 232 frames, with
worst latencies of 2.211 us and 1.248 us with the link idle, at 12.4 us per
second against 142 for the RTL testbench of that time.
Its first build took the whole `cells_sim.v` of the installed Yosys, and the
run failed:

```
short_interleave: 272 frames queued, 272 started, 2135 fragments, 0 delivered, 40 predicted drops, 0 optional not seen, 232 missing, 0 unexpected, 0 cut by a reset
tb_top short_interleave FAILED with 233 errors
```

The design booted, trained both links and aligned every port, but a probe on
netlist nets counted only 8 fragment queue pops and no admission event in
1 ms. `cells_sim.v` declares DP16KD with its ports and parameters and nothing
else, so every block RAM read returned zero. `tests/signoff/DP16KD.v` models
widths 1 to 18 on both ports and the 36-bit mode, with the three write modes,
and the build reads `common_sim.vh` and `ccu2c_sim.vh` instead of
`cells_sim.v`, which only adds the empty DP16KD to them.

| Block RAM model | Delivered | Missing | Result |
|---|---|---|---|
| DP16KD of the installed Yosys | 0 | 232 | FAILED |
| `tests/signoff/DP16KD.v` | 232 | 0 | PASSED |

## Not checked

* One scenario only, with zero-delay cells. Routed timing is the business of
  the place and route runs.
* The admission decisions are not compared with the bit-exact model, and the
  cell manager's free count, the port checks in reset, the statistics shadow,
  the sticky bits, the queue meetings, the event spacing and the FIFO
  overflow monitor are absent, because all of them bind to unit ports.
* The register, collision and reset scenarios and `dr19_overrun` do not run
  on the netlist.
* The DP16KD model was checked against a reference array with random traffic
  in its 9-bit and 36-bit modes, in a throwaway testbench that is not in the
  repository, and beyond that only through these runs.
