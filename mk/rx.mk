# Port receivers: lint, unit tests and the out-of-context implementation run
RX_BUILD := $(BUILD)/rx
RX_RTL   := rtl/rx/rx_hec_pkg.sv rtl/rx/rx_hec_decoder.sv rtl/rx/rx_port.sv rtl/rx/rx_lane_check.sv \
            rtl/rx/rx_tap_engine.sv rtl/rx/rx_device.sv
RX_SRC   := $(RTL_PKG) rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv $(RX_RTL)
RX_MODELS := sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v sim/ecp5/IDDRX2F.v
RX_TB_INC := -CFLAGS "-O2 -I$(CURDIR)/tests/unit/rx"

.PHONY: rx-test rx-ooc

# lint, package parameters that a unit does not use are waived
$(RX_BUILD)/lint.ok: $(RX_SRC) $(RX_MODELS)
	@mkdir -p $(dir $@)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RX_SRC) --top-module rx_device
	for model in ECLKSYNCB CLKDIVF IDDRX2F; do \
	  verilator --lint-only -Wall --timing sim/ecp5/$$model.v --top-module $$model; \
	done
	touch $@

# the committed tables match their generator
$(RX_BUILD)/tables.ok: rtl/rx/gen_hec_tables.py rtl/rx/rx_hec_pkg.sv
	@mkdir -p $(dir $@)
	python3 rtl/rx/gen_hec_tables.py $(RX_BUILD)/rx_hec_pkg.sv
	diff -u rtl/rx/rx_hec_pkg.sv $(RX_BUILD)/rx_hec_pkg.sv
	touch $@

LINT_TARGETS += $(RX_BUILD)/lint.ok $(RX_BUILD)/tables.ok

# every single, double and triple error on five headers
$(RX_BUILD)/hec/tb_hec: $(RTL_PKG) rtl/rx/rx_hec_pkg.sv rtl/rx/rx_hec_decoder.sv tests/unit/rx/tb_hec.cpp tests/unit/rx/gem.h
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -O2 -Wno-UNUSEDPARAM -GTAG_WIDTH=32 $(RX_TB_INC) \
	  --Mdir $(RX_BUILD)/hec -o tb_hec --top-module rx_hec_decoder \
	  $(RTL_PKG) rtl/rx/rx_hec_pkg.sv rtl/rx/rx_hec_decoder.sv tests/unit/rx/tb_hec.cpp > $(RX_BUILD)/hec/build.log

$(RX_BUILD)/hec.ok: $(RX_BUILD)/hec/tb_hec
	$< | tee $(RX_BUILD)/hec.log
	touch $@

# lane-level GEM streams on four ports, two long runs and a short run for
# each group of four of the 48 alignment classes
RX_SEEDS := 1 2
RX_SWEEPS := 0 1 2 3 4 5 6 7 8 9 10 11

$(RX_BUILD)/dev/tb_rx_device: $(RX_SRC) tests/unit/rx/tb_rx_device.cpp tests/unit/rx/gem.h
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -O2 -Wno-UNUSEDPARAM $(RX_TB_INC) \
	  --Mdir $(RX_BUILD)/dev -o tb_rx_device --top-module rx_device \
	  $(RX_SRC) tests/unit/rx/tb_rx_device.cpp > $(RX_BUILD)/dev/build.log

$(RX_BUILD)/device.ok: $(RX_BUILD)/dev/tb_rx_device
	for seed in $(RX_SEEDS); do \
	  $< +seed=$$seed +cycles=1200000 | tee $(RX_BUILD)/device_$$seed.log; \
	done
	for sweep in $(RX_SWEEPS); do \
	  $< +seed=$$sweep +sweep=$$sweep +cycles=150000 > $(RX_BUILD)/sweep_$$sweep.log; \
	  tail -1 $(RX_BUILD)/sweep_$$sweep.log; \
	done
	touch $@

# gearbox and clocking models, in Icarus and in Verilator with timing
$(RX_BUILD)/models.ok: $(RX_MODELS) tests/unit/rx/tb_rx_clock_models.sv
	@mkdir -p $(RX_BUILD)/models
	iverilog -g2012 -o $(RX_BUILD)/models/tb.vvp tests/unit/rx/tb_rx_clock_models.sv $(RX_MODELS)
	vvp -n $(RX_BUILD)/models/tb.vvp | tee $(RX_BUILD)/models/icarus.log
	grep -q '^PASSED' $(RX_BUILD)/models/icarus.log
	verilator --binary --timing -j 2 --Mdir $(RX_BUILD)/models/vl -o tb --top-module tb_rx_clock_models \
	  tests/unit/rx/tb_rx_clock_models.sv $(RX_MODELS) > $(RX_BUILD)/models/build.log
	$(RX_BUILD)/models/vl/tb | tee $(RX_BUILD)/models/verilator.log
	grep -q '^PASSED' $(RX_BUILD)/models/verilator.log
	touch $@

# four-state smoke run, which also keeps the RTL readable by Icarus
$(RX_BUILD)/four_state.ok: $(RX_SRC) tests/unit/rx/tb_rx_four_state.sv
	@mkdir -p $(RX_BUILD)/four_state
	iverilog -g2012 -o $(RX_BUILD)/four_state/tb.vvp $(RX_SRC) tests/unit/rx/tb_rx_four_state.sv
	vvp -n $(RX_BUILD)/four_state/tb.vvp | tee $(RX_BUILD)/four_state/run.log
	grep -q '^PASSED' $(RX_BUILD)/four_state/run.log
	touch $@

# DELAYF model: moves and ends in both simulators, and a blocked move that
# each must report (Icarus goes on, Verilator stops)
$(RX_BUILD)/delayf.ok: sim/ecp5/DELAYF.v tests/unit/rx/tb_delayf.sv
	@mkdir -p $(RX_BUILD)/delayf
	verilator --lint-only -Wall --timing sim/ecp5/DELAYF.v --top-module DELAYF
	iverilog -g2012 -o $(RX_BUILD)/delayf/tb.vvp tests/unit/rx/tb_delayf.sv sim/ecp5/DELAYF.v
	vvp -n $(RX_BUILD)/delayf/tb.vvp | tee $(RX_BUILD)/delayf/icarus.log
	grep -qx PASSED $(RX_BUILD)/delayf/icarus.log
	! grep -q CFLAG $(RX_BUILD)/delayf/icarus.log
	vvp -n $(RX_BUILD)/delayf/tb.vvp +blocked > $(RX_BUILD)/delayf/icarus_blocked.log
	grep -q 'MOVE with CFLAG high at tap 127' $(RX_BUILD)/delayf/icarus_blocked.log
	verilator --binary --timing -j 2 --Mdir $(RX_BUILD)/delayf/vl -o tb --top-module tb_delayf \
	  tests/unit/rx/tb_delayf.sv sim/ecp5/DELAYF.v > $(RX_BUILD)/delayf/build.log
	$(RX_BUILD)/delayf/vl/tb | tee $(RX_BUILD)/delayf/verilator.log
	grep -qx PASSED $(RX_BUILD)/delayf/verilator.log
	! $(RX_BUILD)/delayf/vl/tb +blocked > $(RX_BUILD)/delayf/verilator_blocked.log 2>&1
	grep -q 'MOVE with CFLAG high at tap 127' $(RX_BUILD)/delayf/verilator_blocked.log
	touch $@

# delay training of one device through its gearbox and DELAYF models
RX_TRAIN_SRC := $(RX_SRC) rtl/top/rx_gearbox.sv sim/ecp5/DELAYF.v sim/ecp5/ECLKBRIDGECS.v $(RX_MODELS) \
                tests/unit/rx/tb_rx_training.sv

$(RX_BUILD)/training.ok: $(RX_TRAIN_SRC)
	@mkdir -p $(RX_BUILD)/training
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir $(RX_BUILD)/training/vl -o tb \
	  --top-module tb_rx_training $(RX_TRAIN_SRC) > $(RX_BUILD)/training/build.log
	$(RX_BUILD)/training/vl/tb | tee $(RX_BUILD)/training/run.log
	grep -qx PASSED $(RX_BUILD)/training/run.log
	! grep -q CFLAG $(RX_BUILD)/training/run.log
	touch $@

RX_TESTS := $(RX_BUILD)/hec.ok $(RX_BUILD)/device.ok $(RX_BUILD)/models.ok \
            $(RX_BUILD)/four_state.ok $(RX_BUILD)/delayf.ok $(RX_BUILD)/training.ok
TEST_TARGETS += $(RX_TESTS)
rx-test: $(RX_BUILD)/lint.ok $(RX_BUILD)/tables.ok $(RX_TESTS)

# rx_device alone, synthesized and placed out of context on grade 7
RX_OOC := $(RX_BUILD)/ooc
RX_OOC_SEED ?= 1

$(RX_OOC)/rx_device.json: $(RX_SRC)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -l $(RX_OOC)/synth.log -p "read_slang $(RX_SRC) --top rx_device; \
	  synth_ecp5 -top rx_device -json $@; tee -o $(RX_OOC)/synth_stat.txt stat"

# one folder per seed, so that seeds can run side by side on the same netlist
RX_ROUTE := $(RX_OOC)/seed$(RX_OOC_SEED)

$(RX_ROUTE)/route.ok: $(RX_OOC)/rx_device.json
	@mkdir -p $(dir $@)
	printf 'ctx.addClock("rx_clk", 166.0)\nctx.addClock("core_clk", 133.0)\n' > $(RX_ROUTE)/clocks.py
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --seed $(RX_OOC_SEED) \
	  --json $< --pre-pack $(RX_ROUTE)/clocks.py --report $(RX_ROUTE)/report.json \
	  --log $(RX_ROUTE)/nextpnr.log
	touch $@

rx-ooc: $(RX_ROUTE)/route.ok
