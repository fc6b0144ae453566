# Link fill of the egress with the cell manager behind it, one run per case of
# tests/cases/egress/rates.txt. EGRESS_RATES_RTL names another RTL tree and
# EGRESS_RATES_TAG keeps its build apart.
EGRESS_RATES_RTL     ?= rtl
EGRESS_RATES_DEFINES ?=
EGRESS_RATES_TAG     ?= rtl
EGRESS_RATES_CASES   ?= tests/cases/egress/rates.txt
EGRESS_RATES_DIR     := $(BUILD)/egress_rates/$(EGRESS_RATES_TAG)

EGRESS_RATES_SOURCES := $(EGRESS_RATES_RTL)/pkg/olt_pkg.sv $(sort $(wildcard $(EGRESS_RATES_RTL)/common/*.sv)) \
  $(addprefix $(EGRESS_RATES_RTL)/egress/,egress_pkg.sv egress_fifo.sv egress_link.sv egress_tx.sv egress.sv) \
  $(EGRESS_RATES_RTL)/cellmgr/cell_manager.sv
EGRESS_RATES_TB   := tests/unit/egress/tb_egress_rates.sv
EGRESS_RATES_BIN  := $(EGRESS_RATES_DIR)/obj/Vtb_egress_rates
EGRESS_RATES_TEST := $(EGRESS_RATES_DIR)/rates.ok

$(EGRESS_RATES_BIN): $(EGRESS_RATES_SOURCES) $(EGRESS_RATES_TB)
	@mkdir -p $(EGRESS_RATES_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-INITIALDLY $(EGRESS_RATES_DEFINES) -Mdir $(EGRESS_RATES_DIR)/obj --top-module tb_egress_rates \
	  $(EGRESS_RATES_SOURCES) $(EGRESS_RATES_TB) > $(EGRESS_RATES_DIR)/build.log

# The runner fails on a missing result line, a failed case or a crash.
$(EGRESS_RATES_TEST): $(EGRESS_RATES_BIN) $(EGRESS_RATES_CASES) tests/unit/egress/run_rates.sh
	tests/unit/egress/run_rates.sh $(EGRESS_RATES_BIN) $(EGRESS_RATES_CASES) $(EGRESS_RATES_DIR)/cases \
	  | tee $(EGRESS_RATES_DIR)/summary.log
	touch $@

.PHONY: egress-rates
egress-rates: $(EGRESS_RATES_TEST)

# The byte share case over a long window, kept apart so that its result does
# not hide the others
EGRESS_RATES_LONG_CASES := tests/cases/egress/rates_long.txt
EGRESS_RATES_LONG       := $(EGRESS_RATES_DIR)/rates_long.ok

$(EGRESS_RATES_LONG): $(EGRESS_RATES_BIN) $(EGRESS_RATES_LONG_CASES) tests/unit/egress/run_rates.sh
	tests/unit/egress/run_rates.sh $(EGRESS_RATES_BIN) $(EGRESS_RATES_LONG_CASES) $(EGRESS_RATES_DIR)/cases_long \
	  | tee $(EGRESS_RATES_DIR)/summary_long.log
	touch $@

.PHONY: egress-rates-long
egress-rates-long: $(EGRESS_RATES_LONG)

# Mixed frame lengths at a quantum of 64 bytes, one target per case, so that
# a case that fails can be listed alone
EGRESS_RATES_MIXED_CASES := tests/cases/egress/rates_mixed.txt
EGRESS_RATES_MIXED_NAMES := $(shell awk '!/^\#/ && NF { print $$1 }' $(EGRESS_RATES_MIXED_CASES))
EGRESS_RATES_MIXED       := $(EGRESS_RATES_MIXED_NAMES:%=$(EGRESS_RATES_DIR)/mixed/%.ok)

$(EGRESS_RATES_DIR)/mixed/%.ok: $(EGRESS_RATES_BIN) $(EGRESS_RATES_MIXED_CASES) tests/unit/egress/run_rates.sh
	@mkdir -p $(dir $@)
	tests/unit/egress/run_rates.sh $(EGRESS_RATES_BIN) $(EGRESS_RATES_MIXED_CASES) $(EGRESS_RATES_DIR)/cases_mixed $* \
	  | tee $(EGRESS_RATES_DIR)/mixed/$*.log
	touch $@

.PHONY: egress-rates-mixed
egress-rates-mixed: $(EGRESS_RATES_MIXED)

# Express class cases, one target per case. The light set is every case of
# rates.txt and rates_mixed.txt with one express queue added per link, written
# into the build folder from those two lists.
EGRESS_RATES_EXPRESS_CASES := tests/cases/egress/rates_express.txt
EGRESS_RATES_EXPRESS_NAMES := $(shell awk '!/^\#/ && NF { print $$1 }' $(EGRESS_RATES_EXPRESS_CASES))
EGRESS_RATES_EXPRESS       := $(EGRESS_RATES_EXPRESS_NAMES:%=$(EGRESS_RATES_DIR)/express/%.ok)

$(EGRESS_RATES_DIR)/express/%.ok: $(EGRESS_RATES_BIN) $(EGRESS_RATES_EXPRESS_CASES) tests/unit/egress/run_rates.sh
	@mkdir -p $(dir $@)
	tests/unit/egress/run_rates.sh $(EGRESS_RATES_BIN) $(EGRESS_RATES_EXPRESS_CASES) $(EGRESS_RATES_DIR)/cases_express $* \
	  | tee $(EGRESS_RATES_DIR)/express/$*.log
	touch $@

.PHONY: egress-rates-express
egress-rates-express: $(EGRESS_RATES_EXPRESS)

# Register reads of the T-CONT table while both links ask for quanta
EGRESS_RATES_READS_CASES := tests/cases/egress/rates_reads.txt
EGRESS_RATES_READS       := $(EGRESS_RATES_DIR)/reads.ok

$(EGRESS_RATES_READS): $(EGRESS_RATES_BIN) $(EGRESS_RATES_READS_CASES) tests/unit/egress/run_rates.sh
	tests/unit/egress/run_rates.sh $(EGRESS_RATES_BIN) $(EGRESS_RATES_READS_CASES) $(EGRESS_RATES_DIR)/cases_reads \
	  | tee $(EGRESS_RATES_DIR)/summary_reads.log
	touch $@

.PHONY: egress-rates-reads
egress-rates-reads: $(EGRESS_RATES_READS)

# Check of a planted fault in egress: the unit testbench and the express
# cases of the link-fill testbench, which reach the express list and its hold
EGRESS_FAULT_CHECK := $(BUILD)/egress/fault_check.ok

$(EGRESS_FAULT_CHECK): $(BUILD)/egress/test.ok $(EGRESS_RATES_EXPRESS)
	touch $@

EGRESS_RATES_LIGHT_CASES := $(EGRESS_RATES_DIR)/rates_light.txt
EGRESS_RATES_LIGHT_NAMES := $(shell awk '!/^\#/ && NF { print $$1 "_x" }' $(EGRESS_RATES_CASES) $(EGRESS_RATES_MIXED_CASES))
EGRESS_RATES_LIGHT       := $(EGRESS_RATES_LIGHT_NAMES:%=$(EGRESS_RATES_DIR)/light/%.ok)

$(EGRESS_RATES_LIGHT_CASES): $(EGRESS_RATES_CASES) $(EGRESS_RATES_MIXED_CASES)
	@mkdir -p $(dir $@)
	awk '!/^#/ && NF == 6 { print $$1 "_x", $$2, $$3, $$4, $$5, $$6, "light"; next } !/^#/ && NF { exit 1 }' \
	  $(EGRESS_RATES_CASES) $(EGRESS_RATES_MIXED_CASES) > $@.new
	mv $@.new $@

$(EGRESS_RATES_DIR)/light/%.ok: $(EGRESS_RATES_BIN) $(EGRESS_RATES_LIGHT_CASES) tests/unit/egress/run_rates.sh
	@mkdir -p $(dir $@)
	tests/unit/egress/run_rates.sh $(EGRESS_RATES_BIN) $(EGRESS_RATES_LIGHT_CASES) $(EGRESS_RATES_DIR)/cases_light $* \
	  | tee $(EGRESS_RATES_DIR)/light/$*.log
	touch $@

.PHONY: egress-rates-light
egress-rates-light: $(EGRESS_RATES_LIGHT)

# The nested makes are called as plain make, so that a dry run (make -n) does
# not run them. Broken builds that the checks must catch: one flipped bit in a buffer read,
# and twice the quantum expected for the second queue of each link, which both share checks must see.
EGRESS_RATES_BAD_CASES := tests/cases/egress/rates_bad.txt
EGRESS_RATES_BAD       := $(BUILD)/egress_rates/$(EGRESS_RATES_TAG)_bad.ok

$(EGRESS_RATES_BAD): $(EGRESS_RATES_SOURCES) $(EGRESS_RATES_TB) $(EGRESS_RATES_BAD_CASES) tests/unit/egress/run_rates.sh
	! make --no-print-directory egress-rates EGRESS_RATES_TAG=$(EGRESS_RATES_TAG)_bad_pattern \
	  EGRESS_RATES_DEFINES="$(EGRESS_RATES_DEFINES) +define+RATES_BAD_PATTERN" EGRESS_RATES_CASES=$(EGRESS_RATES_BAD_CASES)
	grep -q "ERROR link . frame .* byte mismatch" $(BUILD)/egress_rates/$(EGRESS_RATES_TAG)_bad_pattern/cases/share_256.log
	! make --no-print-directory egress-rates EGRESS_RATES_TAG=$(EGRESS_RATES_TAG)_bad_share \
	  EGRESS_RATES_DEFINES="$(EGRESS_RATES_DEFINES) +define+RATES_BAD_SHARE" EGRESS_RATES_CASES=$(EGRESS_RATES_BAD_CASES)
	grep -q "ERROR link . queue .* in a round for a quantum" $(BUILD)/egress_rates/$(EGRESS_RATES_TAG)_bad_share/cases/share_256.log
	grep -q "ERROR link . queue .* byte share .* against" \
	  $(BUILD)/egress_rates/$(EGRESS_RATES_TAG)_bad_share/cases/share_1518_1_24.log
	touch $@

.PHONY: egress-rates-bad
egress-rates-bad: $(EGRESS_RATES_BAD)

# Broken copies of the RTL tree, each of which one case must catch with its
# own message
EGRESS_RATES_COPY_LIST := tests/cases/egress/rates_bad_copies.txt
EGRESS_RATES_COPIES    := $(BUILD)/egress_rates/$(EGRESS_RATES_TAG)_copies.ok

$(EGRESS_RATES_COPIES): $(EGRESS_RATES_SOURCES) $(EGRESS_RATES_TB) $(EGRESS_RATES_CASES) $(EGRESS_RATES_MIXED_CASES) \
                        $(EGRESS_RATES_EXPRESS_CASES) $(EGRESS_RATES_LIGHT_CASES) $(EGRESS_RATES_READS_CASES) \
                        $(EGRESS_RATES_COPY_LIST) \
                        tests/unit/egress/run_copies.sh tests/unit/egress/run_rates.sh
	MAKE=make tests/unit/egress/run_copies.sh $(EGRESS_RATES_RTL) $(EGRESS_RATES_COPY_LIST) \
	  "$(EGRESS_RATES_CASES) $(EGRESS_RATES_MIXED_CASES) $(EGRESS_RATES_EXPRESS_CASES) $(EGRESS_RATES_LIGHT_CASES) \
	   $(EGRESS_RATES_READS_CASES)" \
	  $(BUILD) | tee $(BUILD)/egress_rates/$(EGRESS_RATES_TAG)_copies.log
	touch $@

.PHONY: egress-rates-copies
egress-rates-copies: $(EGRESS_RATES_COPIES)

TEST_TARGETS += $(EGRESS_RATES_TEST) $(EGRESS_RATES_LONG) $(EGRESS_RATES_MIXED) $(EGRESS_RATES_EXPRESS) $(EGRESS_RATES_LIGHT) $(EGRESS_RATES_READS) \
                $(EGRESS_RATES_BAD) $(EGRESS_RATES_COPIES)
