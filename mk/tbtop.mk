# Top-level testbench: Verilator with timing, scenarios from tests/cases/top
TBTOP_DIR   := $(BUILD)/tbtop
TBTOP_BIN   := $(TBTOP_DIR)/obj/tb_top
TBTOP_PKGS  := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*/*_pkg.sv)))
TBTOP_RTL   := $(filter-out $(TBTOP_PKGS) $(RTL_COMMON),$(sort $(wildcard rtl/*/*.sv)))
TBTOP_SIM   := $(sort $(wildcard sim/ecp5/*.v))
TBTOP_TB    := tests/top/tb_monitors.sv tests/top/tb_mac.sv tests/top/tb_sw_rx.sv tests/top/tb_spi.sv \
               $(sort $(wildcard tests/top/tb_check_*.sv)) tests/top/tb_top.sv
TBTOP_INC   := $(wildcard tests/top/*.svh)
TBTOP_CPP   := tests/top/tb_dpi.cpp
TBTOP_CI    := $(shell sed -e 's/\#.*//' -e '/^ *$$/d' tests/cases/top/ci.txt | awk '{print $$1"-"$$2}')
TBTOP_LONG  := $(shell sed -e 's/\#.*//' -e '/^ *$$/d' tests/cases/top/long.txt | awk '{print $$1"-"$$2}')

# monitors are bound only to units that exist
TBTOP_DEFS  := $(if $(wildcard rtl/adm/admission.sv),+define+TB_BIND_ADMISSION) \
               $(if $(wildcard rtl/cellmgr/cell_manager.sv),+define+TB_BIND_CELL_MANAGER) \
               $(if $(wildcard rtl/stats/statistics.sv),+define+TB_BIND_STATISTICS)

# Every scenario runs in initial blocks of its own (tb_top.sv), so that no
# generated C++ function is large and g++ takes a few minutes at -O2. The
# build jobs also set the number of C++ files that Verilator groups its
# output into.
TBTOP_OPT  ?= -O2
TBTOP_JOBS ?= 2

$(TBTOP_BIN): $(TBTOP_PKGS) $(RTL_COMMON) $(TBTOP_RTL) $(TBTOP_SIM) $(TBTOP_TB) $(TBTOP_INC) $(TBTOP_CPP) \
              model/admission/admission_model.h mk/tbtop.mk
	@mkdir -p $(TBTOP_DIR)/obj
	test -f rtl/top/marettimo_top.sv
	verilator --binary --timing --timescale 1ps/1ps -j $(TBTOP_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  --top-module tb_top -Mdir $(TBTOP_DIR)/obj -o tb_top $(TBTOP_DEFS) -Itests/top \
	  -CFLAGS "-std=c++17 $(TBTOP_OPT) -I$(CURDIR)/model/admission" \
	  $(TBTOP_PKGS) $(RTL_COMMON) $(TBTOP_RTL) $(TBTOP_SIM) $(TBTOP_TB) $(CURDIR)/$(TBTOP_CPP) \
	  >$(TBTOP_DIR)/build.log 2>&1 || { tail -40 $(TBTOP_DIR)/build.log; exit 1; }

# reference model alone on hand-made link traffic, with planted faults
TBTOP_SELF := $(TBTOP_DIR)/selftest.ok

$(TBTOP_SELF): $(TBTOP_CPP) tests/top/tb_selftest.cpp model/admission/admission_model.h
	@mkdir -p $(TBTOP_DIR)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -Imodel/admission -o $(TBTOP_DIR)/selftest $(TBTOP_CPP) tests/top/tb_selftest.cpp
	$(TBTOP_DIR)/selftest >$(TBTOP_DIR)/selftest.log
	grep -q "^33 passed, 0 failed" $(TBTOP_DIR)/selftest.log
	touch $@

TEST_TARGETS += $(TBTOP_SELF)

# one stamp per scenario and seed, named scenario-seed
$(TBTOP_DIR)/%.ok: $(TBTOP_BIN) tests/cases/top/ci.txt tests/cases/top/long.txt
	@mkdir -p $(TBTOP_DIR)/runs
	name=$$(echo $* | sed 's/-[0-9]*$$//'); seed=$$(echo $* | sed 's/.*-//'); \
	limit=$$(awk -v n=$$name -v s=$$seed '$$1 == n && $$2 == s {print $$3}' tests/cases/top/ci.txt tests/cases/top/long.txt | head -1); \
	$(TBTOP_BIN) +scenario=$$name +seed=$$seed +timeout_us=$${limit:-3000} >$(TBTOP_DIR)/runs/$*.log 2>&1 || true; \
	tail -25 $(TBTOP_DIR)/runs/$*.log; \
	grep -q "^tb_top $$name PASSED" $(TBTOP_DIR)/runs/$*.log
	touch $@

.PHONY: tb-top tb-top-long
tb-top: $(addprefix $(TBTOP_DIR)/,$(addsuffix .ok,$(TBTOP_CI)))
tb-top-long: $(addprefix $(TBTOP_DIR)/,$(addsuffix .ok,$(TBTOP_LONG)))

TEST_TARGETS += $(addprefix $(TBTOP_DIR)/,$(addsuffix .ok,$(TBTOP_CI)))

# Line coverage of the CI scenarios that pass, with the long cases listed
# here. The coverage target stops at a failing scenario, so the CI cases in
# tests/known_failures.txt are left out of it.
TBTOP_COV_LONG  := rx_overload rx_recovery_sweep
TBTOP_COV_CASES := $(TBTOP_DIR)/coverage_cases.txt

$(TBTOP_COV_CASES): tests/cases/top/ci.txt tests/cases/top/long.txt tests/known_failures.txt mk/tbtop.mk
	@mkdir -p $(@D)
	sed -e 's/#.*//' -e '/^ *$$/d' tests/cases/top/ci.txt | \
	  awk 'NR == FNR { failing[$$1] = 1; next } !failing["$(TBTOP_DIR)/" $$1 "-" $$2 ".ok"]' \
	  tests/known_failures.txt - >$@.new
	for name in $(TBTOP_COV_LONG); do awk -v n=$$name '$$1 == n' tests/cases/top/long.txt; done >>$@.new
	mv $@.new $@

.PHONY: coverage-top
coverage-top: $(TBTOP_COV_CASES)
	$(MAKE) coverage COV_CASES=$(TBTOP_COV_CASES)
