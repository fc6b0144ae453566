# Four-state run of the top level

`make four-state-top` runs the whole design in Icarus 13 with four-state
values and checks that no control output is unknown once the reset sequence
has ended. The run recorded here is of commit 3c9283e, whose RTL is the final
RTL of commit e0c5509. An earlier run, of the RTL of commit 0433b73, gave the
same result at the same times.

Icarus cannot read the RTL as written, because it supports neither `inside`
expressions (`core_port_engine.sv`) nor assignment patterns with member names
(`admission_loop.sv`, `core_port_engine.sv`). Yosys therefore elaborates the
design first, with the front end of synthesis and no optimization:
`read_slang`, `proc`, `opt_clean`, `bwmuxmap` and `write_verilog`. The result
is one flat module of 76,062 lines (70,212 at commit 0433b73) in which the
RTL signals keep their hierarchical names, and the ECP5 primitives stay
instances that the models in `sim/ecp5/` simulate. Note that `proc` turns
every `if` into a multiplexer, so an unknown condition gives an unknown
result where an RTL simulator would take the `else` branch. The run is
therefore more pessimistic than a four-state run of the RTL itself, and a
pass on it is at least as strong.

`tests/signoff/zero_memories.py` then starts every memory array at zero (102
of them), as the block and distributed RAMs of a configured ECP5 are, and
leaves every flop unknown. Without it the run fails (below).

## Testbench

`tests/signoff/tb_four_state_top.sv` drives only the pins. `ref_clk` runs at
25 MHz, `reset_n` is low for the first 2 us, both MAC devices send GEM idle
frames on all eight ports, the pause pins are low, and the SPI master of the
register bus testbench (`tests/unit/regbus/spi_master.sv`) drives the
register bus. The reset sequence counts as ended when `status[0]` rises. From
then on the following are checked for X and Z at every change of a pin and at
every falling edge of core_clk:

| Group | Signals |
|---|---|
| Pins | `sw0_clk`, `sw0_data`, `sw1_clk`, `sw1_data`, `irq_n`, `status`, and `spi_miso` while `spi_cs_n` is low |
| Resets and sequencing | `sys_rst_n`, `core_rst_n`, `adm_rst_n`, `rx_rst_n`, `fifo_wr_rst_n`, `fifo_rd_rst_n`, `tx_rst_n`, `datapath_start`, the three `init_done`, `dev_flush_req`, `dev_flush_ack`, `tx_flush_req`, `tx_flush_ack`, `port_sync`, `trained` |
| Handshakes | receiver `hdr_valid`, `hdr_pop`, `pay_valid`, `pay_pop`; admission `evt`, `dec` and `frd` valid and ready; cell manager `fl_valid`, `fl_pop`, `link_wr`, `enq`, `afree`, `act_valid`, `hd`, `nx` and `done` requests, readies and acknowledges; both statistics streams; `cfg_req`, `cfg_ack` |
| Enables | `buf_wr_en`, `buf_rd_en`, `buf_rd_valid` |

The testbench writes ALIGN_DWELL = 64 5 us after the board reset, before the
receivers start, because a candidate keeps the dwell it started with and the
reset value of 16,384 cycles would hold each candidate for 131 us. After the
reset sequence it reads ID, waits up to 80 us for every status pin to be set,
reads STATUS and ends 40 us later.

## Result

```
reset sequence ended at 43360 ns, status 1001
read 0000: status 01, data 4f4c5431
read 0004: status 01, data 00007fff
status pins 1111 at 99510 ns, 0 unknown samples
PASSED: no unknown control output after reset
```

No pin and no listed signal was unknown from 43.4 us to 99.5 us, 56 us of
checked time in which all eight ports reached SYNC on the idle stream with
both links trained (STATUS 0x00007FFF). The ID read returned status VALID and
0x4F4C5431. The target took 4 min 6 s with synthesis running beside it (2 min
54 s alone at commit 0433b73).

| Memories at the start | `status[0]` | Unknown samples | Result |
|---|---|---|---|
| unknown, as Yosys writes them | never rose in 200 us | 42,503 from 212.9 to 347.9 us | FAILED |
| zero, as in the configured device | rose at 43.4 us | 0 from 43.4 to 99.5 us | PASSED |

The run with unknown memories was repeated on the final RTL by building the
testbench on the Yosys output before `zero_memories.py`. It shows
`core_init_done` unknown from the first report at 5 us, and `evt_valid` and
one bit of `cfg_ack` unknown once checking starts. STATUS then reads
0x00007803, with both PLLs locked, both MAC clocks running, both links
trained and no port in SYNC, because the devices stay held while the core does not finish its
initialization.

At commit 0433b73 we traced that failure to the classifier's initialization
sweep, and it was not traced again here. The sweep reads the state word of
each context to count the contexts that were active as CORE_RESET drops. At
the first core reset after configuration the context state RAM still holds
its configuration contents, which a four-state run shows as unknown. The
sweep then pushes entries of unknown validity into the write engine's
fragment queues, the queue level of port 0 (`entry_level`) becomes unknown,
the sweep stalls, and `core_init_done` stays unknown while the core reset is
asserted again and again. On the device the RAM starts at zero, so the
design works, but its first initialization after configuration depends on
that content. Because `proc` turns the sweep's condition into a multiplexer,
we cannot say from this run whether an RTL four-state simulator would show
the same.

## Failing on a bad input

`FOUR_ARGS=+float_cs` leaves `spi_cs_n` undriven, and on the final RTL it
fails as before. The register bus samples Z, `status[0]` never rises, and the
run reports unknown `irq_n`, `spi_miso`, `core_rst_n`, `datapath_start`,
`tx_flush_req`, `cfg_req` and `status[0]`, an ID read of
`status xx, data xxxxxxxx` and 263,260 unknown samples.

## Not checked

* No fragment carries payload, so the datapath handshakes are checked only
  idle, and the admission profiles, which have no reset, are never read.
* Only the board reset is run. The resets of single domains are not.
* The design runs as Yosys elaborates it, not as the RTL reads, and the
  elaboration is not checked against the RTL in this target.
