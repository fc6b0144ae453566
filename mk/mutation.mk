# Planted faults: every live row in CI, and the recorded full run on demand
MUTATION_DIR  := $(BUILD)/mutation
MUTATION_CI   := $(MUTATION_DIR)/ci.ok
MUTATION_SRC  := tests/mutation/faults.tsv tests/mutation/operators \
                 tests/mutation/faults.py tests/mutation/run.py tests/mutation/README.rst
MUTATION_JOBS ?= 4

# Every tracked file can change what a copy builds, so all of them are inputs.
$(MUTATION_CI): $(MUTATION_SRC) $(wildcard $(shell git ls-files 2>/dev/null | grep -v "^tests/mutation/"))
	@mkdir -p $(MUTATION_DIR)
	python3 tests/mutation/run.py --ci --jobs $(MUTATION_JOBS) --work $(MUTATION_DIR)/ci \
	  --results $(MUTATION_DIR)/ci_results.tsv
	touch $@

TEST_TARGETS += $(MUTATION_CI)

# Outside CI: every live row from the committed tree, recorded in results.tsv
.PHONY: mutation-all
mutation-all:
	python3 tests/mutation/run.py --source head --jobs $(MUTATION_JOBS) --work $(MUTATION_DIR)/all \
	  --results tests/mutation/results.tsv

# Added checks for rows that used to survive. Each is a prerequisite of the row's
# own check target, so that target now fails with the fault in place.
REGBUS_FRAMES_SRC := $(RTL_COMMON) rtl/regbus/regbus_pkg.sv rtl/regbus/rx_training.sv rtl/regbus/spi_regbus.sv \
                     tests/unit/regbus/tb_regbus_frames.sv

$(BUILD)/regbus/frames.ok: $(REGBUS_FRAMES_SRC)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $(BUILD)/regbus/tb_regbus_frames.vvp $(REGBUS_FRAMES_SRC)
	vvp -n $(BUILD)/regbus/tb_regbus_frames.vvp | tee $(BUILD)/regbus/frames.log
	grep -qx "regbus_frames: 1 passed, 0 failed" $(BUILD)/regbus/frames.log
	touch $@

$(BUILD)/regbus/test.ok: $(BUILD)/regbus/frames.ok

RESET_STEPS_SRC := rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/top/rx_monitor.sv rtl/top/reset_ctrl.sv \
                   tests/unit/top/tb_reset_ctrl_steps.sv

$(BUILD)/top/unit/reset_steps.ok: $(RESET_STEPS_SRC)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $(BUILD)/top/unit/tb_reset_ctrl_steps.vvp $(RESET_STEPS_SRC)
	vvp -n $(BUILD)/top/unit/tb_reset_ctrl_steps.vvp | tee $(BUILD)/top/unit/reset_steps.log
	grep -q "^PASS tb_reset_ctrl_steps" $(BUILD)/top/unit/reset_steps.log
	! grep -q "ERROR\|FAIL" $(BUILD)/top/unit/reset_steps.log
	touch $@

$(BUILD)/top/unit/reset_ctrl.ok: $(BUILD)/top/unit/reset_steps.ok

$(BUILD)/core/reset_tb/tb_core_reset: $(CORE_SRC) tests/unit/core/tb_core_reset.cpp
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -O2 --assert -Wno-UNUSEDPARAM -CFLAGS -O1 \
	  --Mdir $(BUILD)/core/reset_tb -o tb_core_reset --top-module core_pipeline \
	  $(CORE_SRC) tests/unit/core/tb_core_reset.cpp > $(BUILD)/core/reset_tb/build.log

$(BUILD)/core/reset.ok: $(BUILD)/core/reset_tb/tb_core_reset
	$< | tee $(BUILD)/core/reset.log
	grep -q "^PASS tb_core_reset" $(BUILD)/core/reset.log
	touch $@

$(BUILD)/core/unit.ok: $(BUILD)/core/reset.ok
