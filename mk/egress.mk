# Egress: lint, synthesis check and unit testbench
EGRESS_RTL := rtl/egress/egress_pkg.sv rtl/egress/egress_fifo.sv rtl/egress/egress_link.sv rtl/egress/egress_tx.sv \
              rtl/egress/egress.sv
EGRESS_DIR := $(BUILD)/egress

EGRESS_LINT  := $(EGRESS_DIR)/lint.ok
EGRESS_SYNTH := $(EGRESS_DIR)/synth.ok
EGRESS_TEST  := $(EGRESS_DIR)/test.ok

$(EGRESS_LINT): $(RTL_PKG) $(RTL_COMMON) $(EGRESS_RTL)
	@mkdir -p $(dir $@)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL_PKG) $(RTL_COMMON) $(EGRESS_RTL) --top-module egress
	touch $@

$(EGRESS_SYNTH): $(RTL_PKG) $(RTL_COMMON) $(EGRESS_RTL)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(EGRESS_DIR)/synth.log \
	  -p "read_slang $(RTL_PKG) $(RTL_COMMON) $(EGRESS_RTL); synth_ecp5 -top egress; stat"
	touch $@

EGRESS_BIN := $(EGRESS_DIR)/obj/Vtb_egress

$(EGRESS_BIN): $(RTL_PKG) $(RTL_COMMON) $(EGRESS_RTL) tests/unit/egress/tb_egress.sv
	@mkdir -p $(EGRESS_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY --MAKEFLAGS OPT_FAST=-O0 \
	  -Mdir $(EGRESS_DIR)/obj --top-module tb_egress \
	  $(RTL_PKG) $(RTL_COMMON) $(EGRESS_RTL) tests/unit/egress/tb_egress.sv > $(EGRESS_DIR)/build.log

# The testbench prints "N passed, N failed"; a missing pass line fails the target.
$(EGRESS_TEST): $(EGRESS_BIN)
	$(EGRESS_BIN) | tee $(EGRESS_DIR)/test.log
	grep -qx "egress: 1 passed, 0 failed" $(EGRESS_DIR)/test.log
	touch $@

# Directed cases of tests/cases/egress/unit.txt, one run and one target each,
# so that a case that fails can be listed alone
EGRESS_CASE_LIST  := tests/cases/egress/unit.txt
EGRESS_CASE_NAMES := $(shell awk '!/^\#/ && NF { print $$1 }' $(EGRESS_CASE_LIST))
EGRESS_CASES      := $(EGRESS_CASE_NAMES:%=$(EGRESS_DIR)/cases/%.ok)

$(EGRESS_DIR)/cases/%.ok: $(EGRESS_BIN) $(EGRESS_CASE_LIST)
	@mkdir -p $(dir $@)
	grep -qx "$*" $(EGRESS_CASE_LIST)
	timeout 600 $(EGRESS_BIN) +case=$* | tee $(EGRESS_DIR)/cases/$*.log
	grep -qx "egress $*: 1 passed, 0 failed" $(EGRESS_DIR)/cases/$*.log
	touch $@

.PHONY: egress-cases
egress-cases: $(EGRESS_CASES)

# 65-byte frames from one queue per link at 90 % of the link words, with
# quanta of 1, 24 and 4,095, from the same run
EGRESS_DRAIN := $(EGRESS_DIR)/drain.ok

$(EGRESS_DRAIN): $(EGRESS_TEST)
	grep -qx "egress single-queue drain: 1 passed, 0 failed" $(EGRESS_DIR)/test.log
	touch $@

.PHONY: egress-drain
egress-drain: $(EGRESS_DRAIN)

# Gearbox model, checked in both simulators
ODDR_MODEL := sim/ecp5/ODDRX2F.v
ODDR_TB    := tests/unit/egress/tb_oddrx2f.sv
ODDR_TEST  := $(EGRESS_DIR)/oddrx2f.ok

$(ODDR_TEST): $(ODDR_MODEL) $(ODDR_TB)
	@mkdir -p $(EGRESS_DIR)/oddr_obj
	verilator --lint-only -Wall $(ODDR_MODEL) --top-module ODDRX2F
	iverilog -g2012 -o $(EGRESS_DIR)/oddrx2f.vvp $(ODDR_MODEL) $(ODDR_TB)
	vvp -n $(EGRESS_DIR)/oddrx2f.vvp | tee $(EGRESS_DIR)/oddrx2f_icarus.log
	grep -qx "oddrx2f: 1 passed, 0 failed" $(EGRESS_DIR)/oddrx2f_icarus.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Mdir $(EGRESS_DIR)/oddr_obj \
	  --top-module tb_oddrx2f $(ODDR_MODEL) $(ODDR_TB) > $(EGRESS_DIR)/oddr_build.log
	$(EGRESS_DIR)/oddr_obj/Vtb_oddrx2f | tee $(EGRESS_DIR)/oddrx2f_verilator.log
	grep -qx "oddrx2f: 1 passed, 0 failed" $(EGRESS_DIR)/oddrx2f_verilator.log
	touch $@

LINT_TARGETS += $(EGRESS_LINT)
TEST_TARGETS += $(EGRESS_TEST) $(EGRESS_DRAIN) $(EGRESS_SYNTH) $(ODDR_TEST) $(EGRESS_CASES)

# Out-of-context place and route on grade 7, outside CI
.PHONY: ooc-egress
ooc-egress:
	BUILD=$(BUILD) flow/ooc_egress.sh 7 1
