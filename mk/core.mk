# Core pipeline: lint, unit testbench, and the out-of-context synthesis and timing runs
CORE_BUILD := $(BUILD)/core
CORE_RTL   := rtl/core/core_pkg.sv rtl/core/core_small_fifo.sv rtl/core/core_rr_arbiter.sv rtl/core/core_grant.sv \
              rtl/core/core_classifier.sv rtl/core/core_port_engine.sv rtl/core/core_write_engine.sv \
              rtl/core/core_pipeline.sv
CORE_SRC   := $(RTL_PKG) rtl/common/ram_sdp_nocheck.sv rtl/common/stream_slice.sv $(CORE_RTL)

.PHONY: core-test core-synth core-ooc

# lint, package parameters that the unit does not use are waived
$(CORE_BUILD)/lint.ok: $(CORE_SRC)
	@mkdir -p $(dir $@)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(CORE_SRC) --top-module core_pipeline
	TMPDIR=/tmp yosys -q -p "read_slang $(CORE_SRC) --top core_pipeline -DSYNTHESIS"
	touch $@

LINT_TARGETS += $(CORE_BUILD)/lint.ok

# directed cases and two random runs against the reference reassembly
$(CORE_BUILD)/tb/tb_core: $(CORE_SRC) tests/unit/core/tb_core.cpp
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -O2 --assert -Wno-UNUSEDPARAM -CFLAGS -O1 \
	  --Mdir $(CORE_BUILD)/tb -o tb_core --top-module core_pipeline \
	  $(CORE_SRC) tests/unit/core/tb_core.cpp > $(CORE_BUILD)/tb/build.log

$(CORE_BUILD)/unit.ok: $(CORE_BUILD)/tb/tb_core
	$< | tee $(CORE_BUILD)/unit.log
	touch $@

core-test: $(CORE_BUILD)/unit.ok
TEST_TARGETS += $(CORE_BUILD)/unit.ok

# synthesis of core_pipeline alone, and its out-of-context placement and routing
$(CORE_BUILD)/synth/core_pipeline.json: $(CORE_SRC)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(CORE_BUILD)/synth/yosys.log -p "read_slang $(CORE_SRC) --top core_pipeline -DSYNTHESIS; \
	  synth_ecp5 -top core_pipeline -json $@; tee -o $(CORE_BUILD)/synth/stat.txt stat"

core-synth: $(CORE_BUILD)/synth/core_pipeline.json

# Every path is aimed at 133 MHz, because the full device will take back about
# a quarter of the margin over the 100 MHz core clock. Seeds 1 and 2 are placed
# with the static placer of the full-chip flow. A run that misses the clock
# fails and leaves no report behind, so make -k -j2 core-ooc gives both figures.
CORE_SEEDS := 1 2

$(CORE_BUILD)/ooc/seed%/report.json: $(CORE_BUILD)/synth/core_pipeline.json
	@mkdir -p $(dir $@)
	rm -f $@
	status=0; nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --json $< \
	  --freq 133 --seed $* --report $(dir $@)report.tmp.json -l $(dir $@)nextpnr.log \
	  > $(dir $@)nextpnr.out 2>&1 || status=$$?; grep "Max frequency" $(dir $@)nextpnr.log | tail -1; test $$status -eq 0
	mv $(dir $@)report.tmp.json $@

core-ooc: $(foreach seed,$(CORE_SEEDS),$(CORE_BUILD)/ooc/seed$(seed)/report.json)

# planted faults, each of which the unit testbench must catch (about four minutes
# a copy on a loaded machine, CORE_MUTANT_JOBS copies at a time)
CORE_MUTANT_JOBS ?= 1
.PHONY: core-mutants
core-mutants: $(CORE_SRC) tests/unit/core/tb_core.cpp tests/unit/core/mutate.py tests/cases/core/mutants.txt
	python3 tests/unit/core/mutate.py $(CORE_BUILD)/mutants $(CORE_MUTANT_JOBS)

# The release 1.0 core with a maximum-length stage added to the classifier and its
# spacing and forwarding left as they were, on which the DR-27 cases must fail
.PHONY: core-dr27-copy
core-dr27-copy: tests/unit/core/tb_core.cpp tests/unit/core/dr27_copy.py
	python3 tests/unit/core/dr27_copy.py $(CORE_BUILD)/dr27_copy
