# Admission: lint, unit testbench against the bit-exact model, Murphi model of the loop
ADM_RTL   := rtl/adm/admission_loop.sv rtl/adm/admission.sv
ADM_BUILD := $(BUILD)/adm

ADM_LINT := $(ADM_BUILD)/lint.ok

$(ADM_LINT): $(RTL_PKG) $(RTL_COMMON) $(ADM_RTL)
	@mkdir -p $(dir $@)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM $(RTL_PKG) $(RTL_COMMON) $(ADM_RTL) \
	  --top-module admission
	touch $@

LINT_TARGETS += $(ADM_LINT)

# synthesis, with the RAMs and the multiplier inferred
ADM_SYNTH := $(ADM_BUILD)/synth.ok

$(ADM_SYNTH): $(RTL_PKG) $(RTL_COMMON) $(ADM_RTL)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(ADM_BUILD)/synth.log -p "read_slang $(RTL_PKG) $(RTL_COMMON) $(ADM_RTL) \
	  --top admission; synth_ecp5 -top admission; tee -o $(ADM_BUILD)/synth_stat.txt stat"
	grep -qE "^ +5 +DP16KD" $(ADM_BUILD)/synth_stat.txt
	grep -qE "^ +1 +MULT18X18D" $(ADM_BUILD)/synth_stat.txt
	touch $@

TEST_TARGETS += $(ADM_SYNTH)

# unit testbench
ADM_TB_SRC   := tests/unit/adm/admission_tb.sv tests/unit/adm/admission_tb.cpp
ADM_TB_MODEL := model/admission/admission_model.h
ADM_TB_BIN   := $(ADM_BUILD)/tb/admission_tb
ADM_CASES    := $(sort $(wildcard tests/cases/adm/*.case))
ADM_TEST     := $(ADM_BUILD)/test.ok

$(ADM_TB_BIN): $(RTL_PKG) $(RTL_COMMON) $(ADM_RTL) $(ADM_TB_SRC) $(ADM_TB_MODEL)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model/admission" \
	  --top-module admission_tb -Mdir $(ADM_BUILD)/tb -o admission_tb \
	  $(RTL_PKG) $(RTL_COMMON) $(ADM_RTL) $(ADM_TB_SRC) > $(ADM_BUILD)/tb_build.log

$(ADM_TEST): $(ADM_TB_BIN) $(ADM_CASES)
	test -n "$(ADM_CASES)"
	$(ADM_TB_BIN) --random 1 4 --saturate 1 --express 1 16 --express 2 16 $(addprefix --case ,$(ADM_CASES)) > $(ADM_BUILD)/test.log || \
	  { tail -n 40 $(ADM_BUILD)/test.log; exit 1; }
	tail -n 1 $(ADM_BUILD)/test.log
	touch $@

TEST_TARGETS += $(ADM_TEST)

# Murphi model of the loop, then a copy with the T-CONT forwarding cut, which must fail
ADM_MURPHI     := model/murphi/admission_loop.m
ADM_MODEL_DIR  := $(ADM_BUILD)/murphi
ADM_MODEL      := $(ADM_MODEL_DIR)/model.ok

$(ADM_MODEL): $(ADM_MURPHI)
	@mkdir -p $(ADM_MODEL_DIR)
	rumur --quiet --threads 2 --deadlock-detection stuck --output $(ADM_MODEL_DIR)/admission_loop.c $<
	cc -O2 -mcx16 -o $(ADM_MODEL_DIR)/admission_loop $(ADM_MODEL_DIR)/admission_loop.c -lpthread
	timeout 300 $(ADM_MODEL_DIR)/admission_loop > $(ADM_MODEL_DIR)/admission_loop.log
	grep -q "No error found" $(ADM_MODEL_DIR)/admission_loop.log
	grep -E "states, .* rules fired" $(ADM_MODEL_DIR)/admission_loop.log
	sed 's/new_e.fwd_tcont := st_e.op.kind != IDLE & st_e.op.tcont = t;/new_e.fwd_tcont := false;/' $< \
	  > $(ADM_MODEL_DIR)/no_forwarding.m
	! cmp -s $< $(ADM_MODEL_DIR)/no_forwarding.m
	rumur --quiet --threads 2 --deadlock-detection stuck --output $(ADM_MODEL_DIR)/no_forwarding.c \
	  $(ADM_MODEL_DIR)/no_forwarding.m
	cc -O2 -mcx16 -o $(ADM_MODEL_DIR)/no_forwarding $(ADM_MODEL_DIR)/no_forwarding.c -lpthread
	! timeout 300 $(ADM_MODEL_DIR)/no_forwarding > $(ADM_MODEL_DIR)/no_forwarding.log
	grep -q "Assertion failed: .*alloc forwarding" $(ADM_MODEL_DIR)/no_forwarding.log
	touch $@

MODEL_TARGETS += $(ADM_MODEL)

.PHONY: ooc-admission
ooc-admission:
	BUILD=$(BUILD) flow/ooc_admission.sh
