# Cell manager: Murphi model of frame and cell ownership, lint, unit testbench
CELLMGR_BUILD := $(BUILD)/cellmgr

# The full model does not finish in five minutes, so it is checked in four
# cuts. Each cut overrides constants of the model source with sed.
CELLMGR_MURPHI    := model/murphi/ownership.m
CELLMGR_MODEL_DIR := $(CELLMGR_BUILD)/murphi
CELLMGR_MODEL     := $(CELLMGR_MODEL_DIR)/model.ok

# The two larger cuts also shorten the egress side: answers and the reader's
# free take effect at once, the reader holds one frame and rounds never end early.
CELLMGR_SHORT_EGRESS := -e 's/^  ANSWER_LATENCY: true;/  ANSWER_LATENCY: false;/' \
  -e 's/^  FREE_LATENCY: true;/  FREE_LATENCY: false;/' -e 's/^  READER_FRAMES: 2;/  READER_FRAMES: 1;/' \
  -e 's/^  ROUND_END: true;/  ROUND_END: false;/'

CELLMGR_CUT_ONE_CONTEXT := -e 's/^  NCTX: 2;/  NCTX: 1;/' -e 's/^  QLEN: 3;/  QLEN: 2;/' -e 's/^  CH: 2;/  CH: 1;/'
CELLMGR_CUT_TWO_CONTEXTS := -e 's/^  MAXN: 2;/  MAXN: 1;/' -e 's/^  QLEN: 3;/  QLEN: 2;/' -e 's/^  CH: 2;/  CH: 1;/' \
  -e 's/^  CLOCK_LOSS: true;/  CLOCK_LOSS: false;/' -e 's/^  AGEING: true;/  AGEING: false;/' \
  -e 's/^  RANDOM_DROP: true;/  RANDOM_DROP: false;/' $(CELLMGR_SHORT_EGRESS)
CELLMGR_CUT_CLOCK_LOSS := -e 's/^  NCELL: 4;/  NCELL: 3;/' -e 's/^  PF: 2;/  PF: 1;/' -e 's/^  MAXN: 2;/  MAXN: 1;/' -e 's/^  QLEN: 3;/  QLEN: 2;/' \
  -e 's/^  CH: 2;/  CH: 1;/' -e 's/^  AGEING: true;/  AGEING: false;/' -e 's/^  RANDOM_DROP: true;/  RANDOM_DROP: false;/' \
  $(CELLMGR_SHORT_EGRESS)
CELLMGR_CUT_EGRESS := -e 's/^  NCELL: 4;/  NCELL: 3;/' -e 's/^  PF: 2;/  PF: 1;/' -e 's/^  MAXN: 2;/  MAXN: 1;/' -e 's/^  QLEN: 3;/  QLEN: 2;/' \
  -e 's/^  CH: 2;/  CH: 1;/' -e 's/^  CLOCK_LOSS: true;/  CLOCK_LOSS: false;/' -e 's/^  AGEING: true;/  AGEING: false;/' \
  -e 's/^  RANDOM_DROP: true;/  RANDOM_DROP: false;/'

# broken copies of the one-context cut, each of which must fail
CELLMGR_NO_FORWARD   := $(CELLMGR_CUT_ONE_CONTEXT) -e 's/^  FORWARD: true;/  FORWARD: false;/'
CELLMGR_FREE_AHEAD   := $(CELLMGR_CUT_ONE_CONTEXT) -e 's/^  FREE_BEHIND_POP: true;/  FREE_BEHIND_POP: false;/'
CELLMGR_EARLY_ACTIVE := $(CELLMGR_CUT_ONE_CONTEXT) -e 's/^  ANSWER_ORDER: true;/  ANSWER_ORDER: false;/'

# $(1) is the cut, $(2) its sed arguments and $(3) the threads, and the copy
# must differ from the source
define cellmgr_murphi
	sed $(2) $(CELLMGR_MURPHI) > $(CELLMGR_MODEL_DIR)/$(1).m
	! cmp -s $(CELLMGR_MURPHI) $(CELLMGR_MODEL_DIR)/$(1).m
	rumur --quiet --threads $(3) --deadlock-detection stuck --pack-state off \
	  --output $(CELLMGR_MODEL_DIR)/$(1).c $(CELLMGR_MODEL_DIR)/$(1).m
	cc -O2 -mcx16 -o $(CELLMGR_MODEL_DIR)/$(1) $(CELLMGR_MODEL_DIR)/$(1).c -lpthread
endef

# a cut that must pass, with every cover reached
define cellmgr_pass
	$(call cellmgr_murphi,$(1),$(2),2)
	timeout 300 $(CELLMGR_MODEL_DIR)/$(1) > $(CELLMGR_MODEL_DIR)/$(1).log
	grep -q "No error found" $(CELLMGR_MODEL_DIR)/$(1).log
	grep -E "states, .* rules fired|cover .* hit" $(CELLMGR_MODEL_DIR)/$(1).log
endef

# A broken copy runs on one thread, so its trace is a shortest one. It must
# fail on one of the checks in $(3).
define cellmgr_fail
	$(call cellmgr_murphi,$(1),$(2),1)
	! timeout 300 $(CELLMGR_MODEL_DIR)/$(1) > $(CELLMGR_MODEL_DIR)/$(1).log
	grep -E "$(3)" $(CELLMGR_MODEL_DIR)/$(1).log
	echo "$(1): trace of $$(grep -c '^Rule' $(CELLMGR_MODEL_DIR)/$(1).log) rules"
endef

$(CELLMGR_MODEL): $(CELLMGR_MURPHI) mk/cellmgr.mk
	@mkdir -p $(CELLMGR_MODEL_DIR)
	$(call cellmgr_pass,one_context,$(CELLMGR_CUT_ONE_CONTEXT))
	$(call cellmgr_pass,two_contexts,$(CELLMGR_CUT_TWO_CONTEXTS))
	$(call cellmgr_pass,clock_loss,$(CELLMGR_CUT_CLOCK_LOSS))
	$(call cellmgr_pass,egress,$(CELLMGR_CUT_EGRESS))
	$(call cellmgr_fail,no_forwarding,$(CELLMGR_NO_FORWARD),Assertion failed: .*(allocated minus freed|no owner|unlinked next pointer))
	$(call cellmgr_fail,free_ahead_of_pop,$(CELLMGR_FREE_AHEAD),Assertion failed: .*(free spliced ahead of the pop|more than one owner))
	$(call cellmgr_fail,early_activation,$(CELLMGR_EARLY_ACTIVE),activation of a queue that is already active)
	touch $@

MODEL_TARGETS += $(CELLMGR_MODEL)

# lint
CELLMGR_RTL  := rtl/cellmgr/cell_manager.sv
CELLMGR_LINT := $(CELLMGR_BUILD)/lint.ok

$(CELLMGR_LINT): $(RTL_PKG) $(RTL_COMMON) $(CELLMGR_RTL)
	@mkdir -p $(dir $@)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM $(RTL_PKG) $(RTL_COMMON) $(CELLMGR_RTL) \
	  --top-module cell_manager
	touch $@

LINT_TARGETS += $(CELLMGR_LINT)

# unit testbench, two seeds
CELLMGR_TB      := tests/unit/cellmgr/cell_manager_tb.sv
CELLMGR_TB_BIN  := $(CELLMGR_BUILD)/tb/cell_manager_tb
CELLMGR_TEST    := $(CELLMGR_BUILD)/test.ok

$(CELLMGR_TB_BIN): $(RTL_PKG) $(RTL_COMMON) $(CELLMGR_RTL) $(CELLMGR_TB)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 1 -O2 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O0 \
	  --top-module cell_manager_tb -Mdir $(CELLMGR_BUILD)/tb -o cell_manager_tb \
	  $(RTL_PKG) $(RTL_COMMON) $(CELLMGR_RTL) $(CELLMGR_TB) > $(CELLMGR_BUILD)/tb_build.log

$(CELLMGR_TEST): $(CELLMGR_TB_BIN)
	for seed in 1 2; do \
	  $(CELLMGR_TB_BIN) +verilator+seed+$$seed > $(CELLMGR_BUILD)/test_$$seed.log || \
	    { tail -n 30 $(CELLMGR_BUILD)/test_$$seed.log; exit 1; }; \
	  grep -q "^PASS" $(CELLMGR_BUILD)/test_$$seed.log; \
	  grep -E "runs, |ahead of the pop|^PASS" $(CELLMGR_BUILD)/test_$$seed.log; \
	done
	touch $@

TEST_TARGETS += $(CELLMGR_TEST)

# Copies of the cell manager made with sed, each built and run on one directed
# case, which must end as tests/cases/cellmgr/bad_copies.txt says. Outside CI,
# because every copy is a testbench build of its own.
CELLMGR_COPY_LIST := tests/cases/cellmgr/bad_copies.txt
CELLMGR_COPIES    := $(CELLMGR_BUILD)/copies.ok

$(CELLMGR_COPIES): $(RTL_PKG) $(RTL_COMMON) $(CELLMGR_RTL) $(CELLMGR_TB) $(CELLMGR_COPY_LIST) \
                   tests/unit/cellmgr/run_copies.sh
	tests/unit/cellmgr/run_copies.sh $(CELLMGR_COPY_LIST) $(CELLMGR_BUILD)/copies $(CELLMGR_RTL) $(CELLMGR_TB) \
	  $(RTL_PKG) $(RTL_COMMON) > $(CELLMGR_BUILD)/copies.log || { cat $(CELLMGR_BUILD)/copies.log; exit 1; }
	cat $(CELLMGR_BUILD)/copies.log
	touch $@

.PHONY: cellmgr-copies
cellmgr-copies: $(CELLMGR_COPIES)

# Logic levels between the ports and the flops of the synthesized netlist.
# Requests come from across the die on the full chip, so every input must
# reach a flop, and every output leave one, through at most one LUT.
CELLMGR_PORTS_DIR := $(CELLMGR_BUILD)/ports
CELLMGR_PORTS     := $(CELLMGR_PORTS_DIR)/ports.ok

$(CELLMGR_PORTS): $(RTL_PKG) rtl/common/ram_sdp_nocheck.sv $(CELLMGR_RTL) tests/unit/cellmgr/port_depth.py
	@mkdir -p $(CELLMGR_PORTS_DIR)
	TMPDIR=$${TMPDIR:-/tmp} yosys -q -l $(CELLMGR_PORTS_DIR)/synth.log -p "read_slang $(RTL_PKG) rtl/common/ram_sdp_nocheck.sv $(CELLMGR_RTL) \
	  --top cell_manager; synth_ecp5 -top cell_manager -json $(CELLMGR_PORTS_DIR)/cell_manager.json"
	python3 tests/unit/cellmgr/port_depth.py $(CELLMGR_PORTS_DIR)/cell_manager.json --top cell_manager \
	  --max-levels 1 --skip core_clk --skip core_rst_n > $(CELLMGR_PORTS_DIR)/report.txt || \
	  { grep -v " ok$$" $(CELLMGR_PORTS_DIR)/report.txt; exit 1; }
	tail -n 1 $(CELLMGR_PORTS_DIR)/report.txt
	touch $@

TEST_TARGETS += $(CELLMGR_PORTS)

# out-of-context place and route on grade 7, run by hand
.PHONY: ooc-cellmgr
ooc-cellmgr:
	BUILD=$(BUILD) flow/ooc_cellmgr.sh 7 1
