# Register map, collision, per-domain reset and DR-14 scenarios of the top-level testbench
# Read after mk/tbtop.mk (file names sort so), whose variables the prerequisites below expand
TBREGS_DIR  := $(BUILD)/tbregs
TBREGS_LIST := tests/cases/top/regs.txt
TBREGS_RUNS := $(shell sed -e 's/\#.*//' -e '/^ *$$/d' $(TBREGS_LIST) | awk '{print $$1"-"$$2}')

# one stamp per scenario and seed, named scenario-seed
$(TBREGS_DIR)/%.ok: $(TBTOP_BIN) $(TBREGS_LIST)
	@mkdir -p $(TBREGS_DIR)/runs
	name=$$(echo $* | sed 's/-[0-9]*$$//'); seed=$$(echo $* | sed 's/.*-//'); \
	limit=$$(awk -v n=$$name -v s=$$seed '$$1 == n && $$2 == s {print $$3}' $(TBREGS_LIST) | head -1); \
	test -n "$$limit"; \
	$(TBTOP_BIN) +scenario=$$name +seed=$$seed +timeout_us=$$limit >$(TBREGS_DIR)/runs/$*.log 2>&1 || true; \
	grep -v "^fifo peak" $(TBREGS_DIR)/runs/$*.log | tail -25; \
	grep -q "^tb_top $$name PASSED" $(TBREGS_DIR)/runs/$*.log
	touch $@

.PHONY: tb-regs
tb-regs: $(addprefix $(TBREGS_DIR)/,$(addsuffix .ok,$(TBREGS_RUNS)))

TEST_TARGETS += $(addprefix $(TBREGS_DIR)/,$(addsuffix .ok,$(TBREGS_RUNS)))

# Broken copies of the RTL, each built into its own testbench and run on one
# scenario, which must not pass and must print the message of the check that
# catches it. A copy may also stop on an assertion of the RTL after that.
# Outside CI. The copies build with the flags of the CI testbench.
TBREGS_BAD_LIST := tests/cases/top/regs_bad_copies.txt
TBREGS_BAD      := $(shell sed -e '/^\#/d' -e '/^ *$$/d' $(TBREGS_BAD_LIST) | cut -f1 | sort -u)

$(TBREGS_DIR)/bad/%.ok: $(TBREGS_BAD_LIST) $(TBTOP_PKGS) $(RTL_COMMON) $(TBTOP_RTL) $(TBTOP_SIM) $(TBTOP_TB) \
                        $(TBTOP_INC) $(TBTOP_CPP) mk/tbtop_regs.mk
	rm -rf $(TBREGS_DIR)/bad/$*
	mkdir -p $(TBREGS_DIR)/bad/$*/obj
	cp -r rtl $(TBREGS_DIR)/bad/$*/
	awk -F'\t' -v n=$* '$$1 == n' $(TBREGS_BAD_LIST) >$(TBREGS_DIR)/bad/$*/rows
	test -s $(TBREGS_DIR)/bad/$*/rows
	while IFS=$$'\t' read -r copy file scenario message expression; do \
	  cp $(TBREGS_DIR)/bad/$*/$$file $(TBREGS_DIR)/bad/$*/unchanged; \
	  sed -i -e "$$expression" $(TBREGS_DIR)/bad/$*/$$file; \
	  if cmp -s $(TBREGS_DIR)/bad/$*/$$file $(TBREGS_DIR)/bad/$*/unchanged; then \
	    echo "$$copy: the expression changed nothing in $$file"; exit 1; fi; \
	done <$(TBREGS_DIR)/bad/$*/rows
	verilator --binary --timing --timescale 1ps/1ps -j $(TBTOP_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  --top-module tb_top -Mdir $(TBREGS_DIR)/bad/$*/obj -o tb_top $(TBTOP_DEFS) -Itests/top \
	  -CFLAGS "-std=c++17 $(TBTOP_OPT) -I$(CURDIR)/model/admission" \
	  $(addprefix $(TBREGS_DIR)/bad/$*/,$(TBTOP_PKGS) $(RTL_COMMON) $(TBTOP_RTL)) $(TBTOP_SIM) $(TBTOP_TB) \
	  $(CURDIR)/$(TBTOP_CPP) >$(TBREGS_DIR)/bad/$*/build.log 2>&1 || { tail -40 $(TBREGS_DIR)/bad/$*/build.log; exit 1; }
	scenario=$$(head -1 $(TBREGS_DIR)/bad/$*/rows | cut -f3); message=$$(head -1 $(TBREGS_DIR)/bad/$*/rows | cut -f4); \
	seed=$$(awk -v n=$$scenario '$$1 == n {print $$2}' $(TBREGS_LIST) tests/cases/top/ci.txt | head -1); \
	limit=$$(awk -v n=$$scenario '$$1 == n {print $$3}' $(TBREGS_LIST) tests/cases/top/ci.txt | head -1); \
	test -n "$$limit"; \
	$(TBREGS_DIR)/bad/$*/obj/tb_top +scenario=$$scenario +seed=$$seed +timeout_us=$$limit \
	  >$(TBREGS_DIR)/bad/$*/run.log 2>&1 || true; \
	grep -m8 "^ERROR" $(TBREGS_DIR)/bad/$*/run.log || true; \
	if grep -q "^tb_top $$scenario PASSED" $(TBREGS_DIR)/bad/$*/run.log; then echo "$* passed"; exit 1; fi; \
	grep -qF "$$message" $(TBREGS_DIR)/bad/$*/run.log
	touch $@

.PHONY: tb-regs-bad
tb-regs-bad: $(addprefix $(TBREGS_DIR)/bad/,$(addsuffix .ok,$(TBREGS_BAD)))
