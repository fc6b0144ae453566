# Cell manager: Murphi model of frame and cell ownership, lint, unit testbench
CELLMGR_BUILD := $(BUILD)/cellmgr

# The full model does not finish in five minutes, so it is checked in six
# cuts. Each cut overrides constants of the model source with sed, and runs
# on two threads, so make -j2 model checks two cuts at a time on four cores.
CELLMGR_MURPHI    := model/murphi/ownership.m
CELLMGR_MODEL_DIR := $(CELLMGR_BUILD)/murphi
CELLMGR_MODEL     := $(CELLMGR_MODEL_DIR)/model.ok

# Three cuts shorten the egress side: answers and the reader's free take
# effect at once. Two of them also hold one frame in the reader and never
# end a round early.
CELLMGR_SHORT_ANSWERS := -e 's/^  ANSWER_LATENCY: true;/  ANSWER_LATENCY: false;/' \
  -e 's/^  FREE_LATENCY: true;/  FREE_LATENCY: false;/'
CELLMGR_SHORT_EGRESS := $(CELLMGR_SHORT_ANSWERS) -e 's/^  READER_FRAMES: 2;/  READER_FRAMES: 1;/' \
  -e 's/^  ROUND_END: true;/  ROUND_END: false;/'

# The first four cuts have one queue and no express class. A pause adds
# nothing to one queue but held takes, so they leave it out as well.
CELLMGR_NORMAL_ONLY := -e 's/^  EXPRESS: true;/  EXPRESS: false;/' -e 's/^  PAUSE: true;/  PAUSE: false;/'

# Two latencies of the cell manager that most cuts leave out: the freed
# counts reach admission in the step of their splice, and a refill loads
# the new list head in the step of its read. The one-context cut keeps the
# refill, and all cuts but the one-context and clock-loss cuts keep the
# freed counts in flight.
CELLMGR_NO_COUNT_LATENCY := -e 's/^  COUNT_LATENCY: true;/  COUNT_LATENCY: false;/'
CELLMGR_NO_REFILL_LATENCY := -e 's/^  REFILL_LATENCY: true;/  REFILL_LATENCY: false;/'

CELLMGR_CUT_ONE_CONTEXT := -e 's/^  NCTX: 2;/  NCTX: 1;/' -e 's/^  QLEN: 3;/  QLEN: 2;/' -e 's/^  CH: 2;/  CH: 1;/' \
  $(CELLMGR_NO_COUNT_LATENCY) $(CELLMGR_NORMAL_ONLY)
CELLMGR_CUT_TWO_CONTEXTS := -e 's/^  MAXN: 2;/  MAXN: 1;/' -e 's/^  QLEN: 3;/  QLEN: 2;/' -e 's/^  CH: 2;/  CH: 1;/' \
  -e 's/^  CLOCK_LOSS: true;/  CLOCK_LOSS: false;/' -e 's/^  AGEING: true;/  AGEING: false;/' \
  -e 's/^  RANDOM_DROP: true;/  RANDOM_DROP: false;/' $(CELLMGR_NO_REFILL_LATENCY) $(CELLMGR_SHORT_EGRESS) \
  $(CELLMGR_NORMAL_ONLY)
CELLMGR_CUT_CLOCK_LOSS := -e 's/^  NCELL: 4;/  NCELL: 3;/' -e 's/^  PF: 2;/  PF: 1;/' -e 's/^  MAXN: 2;/  MAXN: 1;/' -e 's/^  QLEN: 3;/  QLEN: 2;/' \
  -e 's/^  CH: 2;/  CH: 1;/' -e 's/^  AGEING: true;/  AGEING: false;/' -e 's/^  RANDOM_DROP: true;/  RANDOM_DROP: false;/' \
  $(CELLMGR_NO_COUNT_LATENCY) $(CELLMGR_NO_REFILL_LATENCY) $(CELLMGR_SHORT_EGRESS) $(CELLMGR_NORMAL_ONLY)
CELLMGR_CUT_EGRESS := -e 's/^  NCELL: 4;/  NCELL: 3;/' -e 's/^  PF: 2;/  PF: 1;/' -e 's/^  MAXN: 2;/  MAXN: 1;/' -e 's/^  QLEN: 3;/  QLEN: 2;/' \
  -e 's/^  CH: 2;/  CH: 1;/' -e 's/^  CLOCK_LOSS: true;/  CLOCK_LOSS: false;/' -e 's/^  AGEING: true;/  AGEING: false;/' \
  -e 's/^  RANDOM_DROP: true;/  RANDOM_DROP: false;/' $(CELLMGR_NO_REFILL_LATENCY) $(CELLMGR_NORMAL_ONLY)

# one queue whose class changes, with the whole egress side
CELLMGR_CUT_EXPRESS := -e 's/^  NCTX: 2;/  NCTX: 1;/' -e 's/^  MAXN: 2;/  MAXN: 1;/' -e 's/^  QLEN: 3;/  QLEN: 2;/' \
  -e 's/^  CH: 2;/  CH: 1;/' -e 's/^  CLOCK_LOSS: true;/  CLOCK_LOSS: false;/' -e 's/^  AGEING: true;/  AGEING: false;/' \
  -e 's/^  RANDOM_DROP: true;/  RANDOM_DROP: false;/' -e 's/^  PAUSE: true;/  PAUSE: false;/'

# An express-capable T-CONT and a normal one on the link, with the pause.
# Limit 1 and frames of up to 2 cells need a headroom of 2, and the reserve
# is set to it. Answers and frees take effect at once, but the reader holds
# two frames and rounds may end early.
CELLMGR_CUT_TWO_QUEUES := -e 's/^  NQ: 1;/  NQ: 2;/' -e 's/^  MAXN: 2;/  MAXN: 1;/' -e 's/^  QLEN: 3;/  QLEN: 2;/' \
  -e 's/^  PF: 2;/  PF: 1;/' -e 's/^  CH: 2;/  CH: 1;/' -e 's/^  CLOCK_LOSS: true;/  CLOCK_LOSS: false;/' \
  -e 's/^  AGEING: true;/  AGEING: false;/' -e 's/^  RANDOM_DROP: true;/  RANDOM_DROP: false;/' \
  -e 's/^  LIMIT: NCELL;/  LIMIT: 1;/' -e 's/^  FRAME_CELLS: NCELL;/  FRAME_CELLS: 2;/' $(CELLMGR_NO_REFILL_LATENCY) \
  -e 's/^  RESERVE: 0;/  RESERVE: 2;/' -e 's/^  HEADROOM: 0;/  HEADROOM: 2;/' \
  $(CELLMGR_SHORT_ANSWERS)

# Broken copies, each of which must fail. The first three break the
# one-context cut, the others the rules of the express class.
CELLMGR_NO_FORWARD   := $(CELLMGR_CUT_ONE_CONTEXT) -e 's/^  FORWARD: true;/  FORWARD: false;/'
CELLMGR_FREE_AHEAD   := $(CELLMGR_CUT_ONE_CONTEXT) -e 's/^  FREE_BEHIND_POP: true;/  FREE_BEHIND_POP: false;/'
CELLMGR_EARLY_ACTIVE := $(CELLMGR_CUT_ONE_CONTEXT) -e 's/^  ANSWER_ORDER: true;/  ANSWER_ORDER: false;/'
CELLMGR_LATE_TURN    := $(CELLMGR_CUT_EXPRESS) -e 's/^  TURN_BEFORE_TAKE: true;/  TURN_BEFORE_TAKE: false;/'
CELLMGR_NO_HEADROOM  := $(CELLMGR_CUT_TWO_QUEUES) -e 's/^  HEADROOM_RULE: true;/  HEADROOM_RULE: false;/'
CELLMGR_FROZEN_PEND  := $(CELLMGR_CUT_TWO_QUEUES) -e 's/^  PENDING_RUNS: true;/  PENDING_RUNS: false;/' \
  -e 's/^  CLASS_CHANGES: true;/  CLASS_CHANGES: false;/'

# Two express-capable T-CONTs and a normal one, with the headroom sized for
# one express T-CONT, as when software moves the express bit from one
# T-CONT to the other. Single-cell express frames keep the copy small.
CELLMGR_HEADROOM_OF_ONE := -e 's/^  NQ: 1;/  NQ: 3;/' -e 's/^  NCTX: 2;/  NCTX: 3;/' -e 's/^  NCELL: 4;/  NCELL: 3;/' \
  -e 's/^  MAXN: 2;/  MAXN: 1;/' -e 's/^  QLEN: 3;/  QLEN: 2;/' -e 's/^  PF: 2;/  PF: 1;/' -e 's/^  CH: 2;/  CH: 1;/' \
  -e 's/^  CLOCK_LOSS: true;/  CLOCK_LOSS: false;/' -e 's/^  AGEING: true;/  AGEING: false;/' \
  -e 's/^  RANDOM_DROP: true;/  RANDOM_DROP: false;/' -e 's/^  PAUSE: true;/  PAUSE: false;/' \
  -e 's/^  EXPRESS_TCONTS: 1;/  EXPRESS_TCONTS: 2;/' -e 's/^  SIZED_TCONTS: EXPRESS_TCONTS;/  SIZED_TCONTS: 1;/' \
  -e 's/^  LIMIT: NCELL;/  LIMIT: 1;/' -e 's/^  FRAME_CELLS: NCELL;/  FRAME_CELLS: 1;/' \
  -e 's/^  RESERVE: 0;/  RESERVE: 1;/' -e 's/^  HEADROOM: 0;/  HEADROOM: 1;/' $(CELLMGR_SHORT_EGRESS)

# $(1) is the cut, $(2) its sed arguments and $(3) the threads, and the copy
# must differ from the source
define cellmgr_murphi
	@mkdir -p $(CELLMGR_MODEL_DIR)
	sed $(2) $(CELLMGR_MURPHI) > $(CELLMGR_MODEL_DIR)/$(1).m
	! cmp -s $(CELLMGR_MURPHI) $(CELLMGR_MODEL_DIR)/$(1).m
	rumur --quiet --threads $(3) --deadlock-detection stuck --pack-state off \
	  --output $(CELLMGR_MODEL_DIR)/$(1).c $(CELLMGR_MODEL_DIR)/$(1).m
	cc -O2 -mcx16 -o $(CELLMGR_MODEL_DIR)/$(1) $(CELLMGR_MODEL_DIR)/$(1).c -lpthread
endef

# A cut must pass, and rumur counts a cover that is never hit as an error.
# The load average is printed beside the time, because the limit is wall time.
define cellmgr_pass
	$(call cellmgr_murphi,$(1),$(2),2)
	echo "$(1): load before $$(cut -d' ' -f1-3 /proc/loadavg)"
	timeout 300 $(CELLMGR_MODEL_DIR)/$(1) > $(CELLMGR_MODEL_DIR)/$(1).log
	grep -q "No error found" $(CELLMGR_MODEL_DIR)/$(1).log
	grep -E "states, .* rules fired|cover .* hit" $(CELLMGR_MODEL_DIR)/$(1).log
	echo "$(1): load after $$(cut -d' ' -f1-3 /proc/loadavg)"
	touch $@
endef

# A broken copy runs on one thread, so its trace is a shortest one. It must
# fail on one of the checks in $(3).
define cellmgr_fail
	$(call cellmgr_murphi,$(1),$(2),1)
	! timeout 300 $(CELLMGR_MODEL_DIR)/$(1) > $(CELLMGR_MODEL_DIR)/$(1).log
	grep -E "$(3)" $(CELLMGR_MODEL_DIR)/$(1).log
	echo "$(1): trace of $$(grep -c '^Rule' $(CELLMGR_MODEL_DIR)/$(1).log) rules"
	touch $@
endef

CELLMGR_MODEL_CUTS := one_context two_contexts clock_loss egress express two_queues
CELLMGR_MODEL_BROKEN := no_forwarding free_ahead_of_pop early_activation late_turn_read no_headroom \
  frozen_pending headroom_of_one

$(CELLMGR_MODEL_DIR)/one_context.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_pass,one_context,$(CELLMGR_CUT_ONE_CONTEXT))

$(CELLMGR_MODEL_DIR)/two_contexts.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_pass,two_contexts,$(CELLMGR_CUT_TWO_CONTEXTS))

$(CELLMGR_MODEL_DIR)/clock_loss.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_pass,clock_loss,$(CELLMGR_CUT_CLOCK_LOSS))

$(CELLMGR_MODEL_DIR)/egress.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_pass,egress,$(CELLMGR_CUT_EGRESS))

$(CELLMGR_MODEL_DIR)/express.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_pass,express,$(CELLMGR_CUT_EXPRESS))

$(CELLMGR_MODEL_DIR)/two_queues.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_pass,two_queues,$(CELLMGR_CUT_TWO_QUEUES))

$(CELLMGR_MODEL_DIR)/no_forwarding.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_fail,no_forwarding,$(CELLMGR_NO_FORWARD),Assertion failed: .*(allocated minus freed|no owner|unlinked next pointer))

$(CELLMGR_MODEL_DIR)/free_ahead_of_pop.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_fail,free_ahead_of_pop,$(CELLMGR_FREE_AHEAD),Assertion failed: .*(free spliced ahead of the pop|more than one owner))

$(CELLMGR_MODEL_DIR)/early_activation.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_fail,early_activation,$(CELLMGR_EARLY_ACTIVE),activation of a queue that is already active)

$(CELLMGR_MODEL_DIR)/late_turn_read.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_fail,late_turn_read,$(CELLMGR_LATE_TURN),non-empty bit differs|queue joins a list while|head request on an empty queue)

$(CELLMGR_MODEL_DIR)/no_headroom.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_fail,no_headroom,$(CELLMGR_NO_HEADROOM),express fragment refused for lack of buffer)

$(CELLMGR_MODEL_DIR)/frozen_pending.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_fail,frozen_pending,$(CELLMGR_FROZEN_PEND),every state can drain. violated|deadlock)

$(CELLMGR_MODEL_DIR)/headroom_of_one.ok: $(CELLMGR_MURPHI) mk/cellmgr.mk
	$(call cellmgr_fail,headroom_of_one,$(CELLMGR_HEADROOM_OF_ONE),express fragment refused for lack of buffer)

$(CELLMGR_MODEL): $(foreach name,$(CELLMGR_MODEL_CUTS) $(CELLMGR_MODEL_BROKEN),$(CELLMGR_MODEL_DIR)/$(name).ok)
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
