# Sign-off runs outside CI: full-length rates, line coverage, netlist smoke test, four-state top level
SIGNOFF_DIR := $(BUILD)/signoff

# The top-level testbench builds below take their file lists from mk/tbtop.mk
# in the recipes, which make expands after every makefile has been read. The
# prerequisites are the folders those lists come from.
SIGNOFF_TB_DEPS := $(wildcard rtl/*/*.sv) $(wildcard sim/ecp5/*.v) $(wildcard tests/top/*) \
                   model/admission/admission_model.h mk/tbtop.mk mk/signoff.mk

define signoff_verilator
	@mkdir -p $(1)/obj
	@date +%s >$(1)/build_start
	verilator --binary --timing --timescale 1ps/1ps -j $(TBTOP_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  --top-module tb_top -Mdir $(1)/obj -o tb_top $(TBTOP_DEFS) -Itests/top $(2) \
	  -CFLAGS "-std=c++17 $(TBTOP_OPT) -I$(CURDIR)/model/admission" \
	  $(TBTOP_PKGS) $(RTL_COMMON) $(TBTOP_RTL) $(TBTOP_SIM) $(TBTOP_TB) $(3) $(CURDIR)/$(TBTOP_CPP) \
	  >$(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
	@echo "testbench build took $$(( $$(date +%s) - $$(cat $(1)/build_start) )) s" | tee $(1)/build_time.txt
endef

# scenario and seed of a stamp named scenario-seed, and its time limit from the case list
define signoff_case
	name=$$(echo $* | sed 's/-[0-9]*$$//'); seed=$$(echo $* | sed 's/.*-//'); \
	limit=$$(awk -v n=$$name -v s=$$seed '$$1 == n && $$2 == s {print $$3}' $(1) | head -1); \
	test -n "$$limit" || { echo "$* is not in $(1)"; exit 1; }
endef

signoff_cases = $(shell sed -e 's/\#.*//' -e '/^ *$$/d' $(1) | awk '{print $$1"-"$$2}')

# full-length rate runs
RATES_DIR      := $(SIGNOFF_DIR)/rates
RATES_BIN      := $(RATES_DIR)/obj/tb_top
RATES_CASES    := tests/cases/top/rates.txt
RATES_MONITORS := tests/signoff/slot_monitor.sv tests/signoff/read_monitor.sv tests/signoff/fifo_peaks.sv

$(RATES_BIN): $(SIGNOFF_TB_DEPS) $(RATES_MONITORS)
	$(call signoff_verilator,$(RATES_DIR),,$(RATES_MONITORS))

# The summary fails on a read that the read monitor cannot charge to a word
# of its frame, as well as on a log without totals.
$(RATES_DIR)/%.ok: $(RATES_BIN) $(RATES_CASES) tests/signoff/rate_summary.py
	$(call signoff_case,$(RATES_CASES)); \
	$(RATES_BIN) +scenario=$$name +seed=$$seed +timeout_us=$$limit >$(RATES_DIR)/$*.log 2>&1 || true; \
	python3 tests/signoff/rate_summary.py $(RATES_DIR)/$*.log >$(RATES_DIR)/$*.summary; summary=$$?; \
	cat $(RATES_DIR)/$*.summary; \
	grep -q "^tb_top $$name PASSED" $(RATES_DIR)/$*.log && test $$summary -eq 0
	touch $@

.PHONY: tb-rates
tb-rates: $(addprefix $(RATES_DIR)/,$(addsuffix .ok,$(call signoff_cases,$(RATES_CASES))))

# Line coverage of the CI scenario set and the register scenarios, with the
# scenarios written for coverage alone. The known failures of
# tests/known_failures.txt are left out, because a failing scenario stops the
# target. make coverage-top (mk/tbtop.mk) passes a COV_CASES of its own with
# two long cases added.
COV_DIR   := $(SIGNOFF_DIR)/coverage
COV_BIN   := $(COV_DIR)/obj/tb_top
COV_CASES := tests/cases/top/ci.txt
COV_LISTS  = $(COV_CASES) tests/cases/top/regs.txt tests/cases/top/cover.txt
COV_KNOWN := $(basename $(notdir $(shell sed -e 's/\#.*//' -e 's/ .*//' tests/known_failures.txt)))
COV_RUNS   = $(filter-out $(COV_KNOWN),$(call signoff_cases,$(COV_LISTS)))

$(COV_BIN): $(SIGNOFF_TB_DEPS)
	$(call signoff_verilator,$(COV_DIR),--coverage-line,)

$(COV_DIR)/%.dat: $(COV_BIN) $(COV_LISTS)
	$(call signoff_case,$(COV_LISTS)); \
	$(COV_BIN) +scenario=$$name +seed=$$seed +timeout_us=$$limit +verilator+coverage+file+$@.new \
	  >$(COV_DIR)/$*.log 2>&1 || true; \
	tail -4 $(COV_DIR)/$*.log; \
	grep -q "^tb_top $$name PASSED" $(COV_DIR)/$*.log
	mv $@.new $@

$(COV_DIR)/cases.txt: $(COV_LISTS) tests/known_failures.txt mk/signoff.mk
	@mkdir -p $(@D)
	printf '%s\n' $(COV_RUNS) >$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COV_DIR)/merged.dat: $(addprefix $(COV_DIR)/,$(addsuffix .dat,$(COV_RUNS))) $(COV_DIR)/cases.txt
	verilator_coverage --write $@ $(filter %.dat,$^)

$(COV_DIR)/report.txt: $(COV_DIR)/merged.dat tests/signoff/coverage_report.py
	rm -rf $(COV_DIR)/annotated
	verilator_coverage --annotate $(COV_DIR)/annotated --annotate-min 1 $< >$(COV_DIR)/annotate.log
	python3 tests/signoff/coverage_report.py $< --prefix rtl/ --uncovered $(COV_DIR)/uncovered.txt >$@.new
	mv $@.new $@

.PHONY: coverage
coverage: $(COV_DIR)/report.txt
	cat $<
	grep -q "^total .* PASS" $<

# netlist smoke test: the full flow's synthesis written out as Verilog, with
# the Yosys cell models used in place, the primitive models of sim/ecp5 and
# models of the two cells that Yosys gives without behaviour
NETLIST_DIR    := $(SIGNOFF_DIR)/netlist
NETLIST_JSON   := $(BUILD)/top/flow/synth/marettimo.json
NETLIST_BIN    := $(NETLIST_DIR)/obj/tb_top
NETLIST_CELLS   = $(shell yosys-config --datdir)/ecp5
NETLIST_CASE   := short_interleave-1

$(NETLIST_DIR)/marettimo_netlist.v: $(NETLIST_JSON)
	@mkdir -p $(@D)
	$(YOSYS_ENV) yosys -q -p "read_json $<; write_verilog -noattr $@.new"
	mv $@.new $@

# The bound monitors need the unit hierarchy, which synthesis flattens, so
# the netlist build keeps their package and leaves out the bind statements.
$(NETLIST_DIR)/tb_monitors_unbound.sv: tests/top/tb_monitors.sv
	@mkdir -p $(@D)
	grep -v '^bind ' $< >$@

# TB_NETLIST leaves out the bound checks and the force of dr19_overrun for the
# same reason. The register scenarios reach into the units as well, so their
# include file is replaced by the stand-in of tests/signoff/netlist, which
# comes first on the include path.
NETLIST_TB       = $(filter-out tests/top/tb_monitors.sv,$(TBTOP_TB))
NETLIST_INC     ?= tests/signoff/netlist
NETLIST_TB_FLAGS = +define+TB_NETLIST -I$(NETLIST_INC) -Itests/top
NETLIST_SOURCES  = $(RTL_PKG) $(NETLIST_DIR)/marettimo_netlist.v tests/signoff/ecp5_cells.v $(TBTOP_SIM) \
                   tests/signoff/DP16KD.v tests/signoff/MULT18X18D.v $(NETLIST_DIR)/tb_monitors_unbound.sv \
                   $(NETLIST_TB) $(CURDIR)/$(TBTOP_CPP)
NETLIST_DEPS     = $(NETLIST_DIR)/marettimo_netlist.v $(NETLIST_DIR)/tb_monitors_unbound.sv $(wildcard sim/ecp5/*.v) \
                   $(wildcard tests/top/*) tests/signoff/ecp5_cells.v tests/signoff/DP16KD.v tests/signoff/MULT18X18D.v \
                   $(NETLIST_INC)/tb_scenarios_regs.svh model/admission/admission_model.h mk/signoff.mk

$(NETLIST_BIN): $(NETLIST_DEPS)
	@mkdir -p $(NETLIST_DIR)/obj
	test -f $(NETLIST_CELLS)/common_sim.vh && test -f $(NETLIST_CELLS)/ccu2c_sim.vh
	@date +%s >$(NETLIST_DIR)/build_start
	verilator --binary --timing --timescale 1ps/1ps -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  --top-module tb_top -Mdir $(NETLIST_DIR)/obj -o tb_top $(NETLIST_TB_FLAGS) -I$(NETLIST_CELLS) \
	  -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/model/admission" $(NETLIST_SOURCES) \
	  >$(NETLIST_DIR)/build.log 2>&1 || { tail -40 $(NETLIST_DIR)/build.log; exit 1; }
	@echo "netlist testbench build took $$(( $$(date +%s) - $$(cat $(NETLIST_DIR)/build_start) )) s" \
	  | tee $(NETLIST_DIR)/build_time.txt

# In CI, a check that the netlist build reaches through dut only names the
# netlist keeps and binds only to the top level. The RTL build of the same
# files must fail it, which shows that the check sees the references.
$(NETLIST_DIR)/refs.ok: $(NETLIST_JSON) $(wildcard tests/top/*) $(NETLIST_INC)/tb_scenarios_regs.svh \
                        tests/signoff/netlist_refs.py mk/signoff.mk
	@mkdir -p $(@D)
	verilator -E -P $(NETLIST_TB_FLAGS) $(NETLIST_TB) >$(@D)/tb_netlist.E
	verilator -E -P -Itests/top $(NETLIST_TB) >$(@D)/tb_rtl.E
	python3 tests/signoff/netlist_refs.py $(NETLIST_JSON) $(@D)/tb_netlist.E
	! python3 tests/signoff/netlist_refs.py $(NETLIST_JSON) $(@D)/tb_rtl.E >$(@D)/refs_rtl.txt
	grep -q "^FAIL dut\.pay_valid is not a port or net of the netlist" $(@D)/refs_rtl.txt
	touch $@

TEST_TARGETS += $(NETLIST_DIR)/refs.ok

# CI also elaborates the netlist build and translates it to C++, without the
# C++ build or a run, so a testbench change that the netlist build cannot
# elaborate fails CI. The C++ build alone takes most of the 14 minutes of the
# smoke test's build, so it is left to netlist-smoke.
$(NETLIST_DIR)/elab.ok: $(NETLIST_DEPS)
	rm -rf $(NETLIST_DIR)/elab
	@mkdir -p $(NETLIST_DIR)/elab
	test -f $(NETLIST_CELLS)/common_sim.vh && test -f $(NETLIST_CELLS)/ccu2c_sim.vh
	@date +%s >$(NETLIST_DIR)/elab_start
	verilator --cc --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  --top-module tb_top -Mdir $(NETLIST_DIR)/elab -o tb_top $(NETLIST_TB_FLAGS) -I$(NETLIST_CELLS) \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/model/admission" $(NETLIST_SOURCES) \
	  >$(NETLIST_DIR)/elab.log 2>&1 || { grep -m20 "%Error" $(NETLIST_DIR)/elab.log; exit 1; }
	test -s $(NETLIST_DIR)/elab/Vtb_top.mk
	@echo "netlist testbench elaboration took $$(( $$(date +%s) - $$(cat $(NETLIST_DIR)/elab_start) )) s"
	touch $@

TEST_TARGETS += $(NETLIST_DIR)/elab.ok

$(NETLIST_DIR)/%.smoke: $(NETLIST_BIN) $(COV_CASES)
	$(call signoff_case,$(COV_CASES)); \
	start=$$(date +%s); \
	$(NETLIST_BIN) +scenario=$$name +seed=$$seed +timeout_us=$$limit >$(NETLIST_DIR)/$*.log 2>&1 || true; \
	echo "netlist run of $* took $$(( $$(date +%s) - start )) s" | tee $(NETLIST_DIR)/$*.time; \
	grep -v "^fifo peak" $(NETLIST_DIR)/$*.log | tail -12; \
	grep -q "^tb_top $$name PASSED" $(NETLIST_DIR)/$*.log
	touch $@

.PHONY: netlist-smoke
netlist-smoke: $(NETLIST_DIR)/$(NETLIST_CASE).smoke

# four-state run of the top level in Icarus, on the design as Yosys elaborates it
FOUR_DIR := $(SIGNOFF_DIR)/four_state
FOUR_TB  := tests/signoff/tb_four_state_top.sv tests/unit/regbus/spi_master.sv

$(FOUR_DIR)/top_raw.v: $(wildcard rtl/*/*.sv) mk/signoff.mk
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) >$(FOUR_DIR)/rtl.f
	$(YOSYS_ENV) yosys -q -l $(FOUR_DIR)/yosys.log -p "read_slang $(ECP5_BB) -f $(FOUR_DIR)/rtl.f --top marettimo_top; \
	  hierarchy -top marettimo_top; proc; opt_clean; bwmuxmap; write_verilog -noattr $@.new"
	mv $@.new $@

# Memories start at zero as in the configured device, flops start unknown.
$(FOUR_DIR)/top_rtl.v: $(FOUR_DIR)/top_raw.v tests/signoff/zero_memories.py
	python3 tests/signoff/zero_memories.py $< $@

$(FOUR_DIR)/tb.vvp: $(FOUR_DIR)/top_rtl.v $(FOUR_TB) $(wildcard sim/ecp5/*.v)
	iverilog -g2012 -o $@ -s tb_four_state_top $(FOUR_TB) $(FOUR_DIR)/top_rtl.v $(sort $(wildcard sim/ecp5/*.v))

$(FOUR_DIR)/run.ok: $(FOUR_DIR)/tb.vvp
	vvp -n $< $(FOUR_ARGS) | tee $(FOUR_DIR)/run.log
	grep -q "^PASSED" $(FOUR_DIR)/run.log
	touch $@

.PHONY: four-state-top
four-state-top: $(FOUR_DIR)/run.ok
