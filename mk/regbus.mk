# SPI register bus: lint, synthesis check, and the unit testbench in Verilator and Icarus
REGBUS_RTL := rtl/regbus/regbus_pkg.sv rtl/regbus/rx_training.sv rtl/regbus/spi_regbus.sv
REGBUS_TB  := tests/unit/regbus/spi_master.sv tests/unit/regbus/tb_regbus.sv
REGBUS_DIR := $(BUILD)/regbus

REGBUS_LINT  := $(REGBUS_DIR)/lint.ok
REGBUS_SYNTH := $(REGBUS_DIR)/synth.ok
REGBUS_TEST  := $(REGBUS_DIR)/test.ok

$(REGBUS_LINT): $(RTL_PKG) $(RTL_COMMON) $(REGBUS_RTL)
	@mkdir -p $(dir $@)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL_COMMON) $(REGBUS_RTL) --top-module spi_regbus
	touch $@

$(REGBUS_SYNTH): $(RTL_COMMON) $(REGBUS_RTL)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(REGBUS_DIR)/synth.log \
	  -p "read_slang $(RTL_COMMON) $(REGBUS_RTL); synth_ecp5 -top spi_regbus; stat"
	touch $@

$(REGBUS_TEST): $(RTL_COMMON) $(REGBUS_RTL) $(REGBUS_TB)
	@mkdir -p $(REGBUS_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-INITIALDLY --MAKEFLAGS OPT_FAST=-O0 -Mdir $(REGBUS_DIR)/obj --top-module tb_regbus \
	  $(RTL_COMMON) $(REGBUS_RTL) $(REGBUS_TB) > $(REGBUS_DIR)/build.log
	$(REGBUS_DIR)/obj/Vtb_regbus | tee $(REGBUS_DIR)/test.log
	grep -qx "regbus: 1 passed, 0 failed" $(REGBUS_DIR)/test.log
	iverilog -g2012 -o $(REGBUS_DIR)/tb_regbus.vvp $(RTL_COMMON) $(REGBUS_RTL) $(REGBUS_TB)
	vvp -n $(REGBUS_DIR)/tb_regbus.vvp | tee $(REGBUS_DIR)/test_icarus.log
	grep -qx "regbus: 1 passed, 0 failed" $(REGBUS_DIR)/test_icarus.log
	touch $@

LINT_TARGETS += $(REGBUS_LINT)
TEST_TARGETS += $(REGBUS_TEST) $(REGBUS_SYNTH)
