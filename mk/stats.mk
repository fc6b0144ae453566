# Statistics: lint, unit testbench and synthesis check
STATS_RTL := rtl/stats/counter_ram.sv rtl/stats/statistics.sv
STATS_TB  := tests/unit/stats/statistics_tb.sv
STATS_ICARUS_TB := tests/unit/stats/statistics_icarus_tb.sv

STATS_LINT  := $(BUILD)/stats/lint.ok
STATS_TEST  := $(BUILD)/stats/unit.ok
STATS_SYNTH := $(BUILD)/stats/synth.ok
STATS_ICARUS := $(BUILD)/stats/icarus.ok

$(STATS_LINT): $(RTL_PKG) $(STATS_RTL)
	@mkdir -p $(dir $@)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM $(RTL_PKG) $(STATS_RTL) --top-module statistics
	touch $@

$(STATS_TEST): $(RTL_PKG) $(STATS_RTL) $(STATS_TB)
	@mkdir -p $(BUILD)/stats/tb
	verilator --binary --timing -j 1 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(BUILD)/stats/tb --top-module statistics_tb -o statistics_tb \
	  $(RTL_PKG) $(STATS_RTL) $(STATS_TB) >$(BUILD)/stats/tb/build.log
	$(BUILD)/stats/tb/statistics_tb | tee $(BUILD)/stats/tb/run.log
	grep -q "^statistics_tb PASSED" $(BUILD)/stats/tb/run.log
	touch $@

$(STATS_ICARUS): $(RTL_PKG) $(STATS_RTL) $(STATS_ICARUS_TB)
	@mkdir -p $(BUILD)/stats/icarus
	iverilog -g2012 -o $(BUILD)/stats/icarus/tb.vvp $(RTL_PKG) $(STATS_RTL) $(STATS_ICARUS_TB) 2>$(BUILD)/stats/icarus/build.log
	vvp -n $(BUILD)/stats/icarus/tb.vvp | tee $(BUILD)/stats/icarus/run.log
	grep -q "^statistics_icarus_tb PASSED" $(BUILD)/stats/icarus/run.log
	touch $@

# Sixteen EBRs for the context counters, one for the oversize counters, and no bypass logic around them
$(STATS_SYNTH): $(RTL_PKG) $(STATS_RTL)
	@mkdir -p $(BUILD)/stats/synth
	TMPDIR=/tmp yosys -q -l $(BUILD)/stats/synth/yosys.log -p "read_slang $(RTL_PKG) $(STATS_RTL) --top statistics; \
	  synth_ecp5 -top statistics; tee -o $(BUILD)/stats/synth/stat.txt stat" >/dev/null
	grep -Eq "^ +17 +DP16KD$$" $(BUILD)/stats/synth/stat.txt
	awk '($$2 == "LUT4" && $$1 > 3500) || ($$2 == "TRELLIS_FF" && $$1 > 1500) { exit 1 }' $(BUILD)/stats/synth/stat.txt
	touch $@

LINT_TARGETS += $(STATS_LINT)
TEST_TARGETS += $(STATS_TEST) $(STATS_ICARUS) $(STATS_SYNTH)
