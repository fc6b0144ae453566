# I/O timing budgets of the pins from the Trellis timing data and the routed runs of the
# committed seed on both grades (make pack and make pnr-grade7 first). Outside CI.
IO_BUDGET_RUN8 ?= $(FLOW_DIR)/g8_s$(PNR_SEED)
IO_BUDGET_RUN7 ?= $(FLOW_DIR)/g7_s$(PNR_SEED)
IO_BUDGET_BAD  := $(BUILD)/iobudget/bad

.PHONY: io-budget io-budget-bad

# fails on a missing figure, a negative margin, or interface tables of another run
io-budget:
	@mkdir -p $(BUILD)/iobudget
	python3 flow/io_budget.py --run8 $(IO_BUDGET_RUN8) --run7 $(IO_BUDGET_RUN7) \
	  --output $(BUILD)/iobudget/io_budget.rst --check doc/interface.rst

# Each bad input must fail with its own message: a receive pair routed with a DELAYG
# instead of its DELAYF, a receive pair without its tap figure, and a copy of the
# script whose drift per tap turns the trained budget of MAC B negative.
io-budget-bad:
	rm -rf $(IO_BUDGET_BAD)
	@mkdir -p $(IO_BUDGET_BAD)
	python3 tests/signoff/io_budget_copy.py $(IO_BUDGET_RUN8) $(IO_BUDGET_BAD)/delayg/$(notdir $(IO_BUDGET_RUN8)) \
	  --port 'mac_b_data[5]' --fault delayg
	! python3 flow/io_budget.py --run8 $(IO_BUDGET_BAD)/delayg/$(notdir $(IO_BUDGET_RUN8)) --run7 $(IO_BUDGET_RUN7) \
	  --output $(IO_BUDGET_BAD)/delayg.rst >$(IO_BUDGET_BAD)/delayg.log 2>&1
	grep -q "^FAIL missing figure: mac_b_data\[5\] DELAYF stepped from the fabric" $(IO_BUDGET_BAD)/delayg.log
	python3 tests/signoff/io_budget_copy.py $(IO_BUDGET_RUN7) $(IO_BUDGET_BAD)/no_tap/$(notdir $(IO_BUDGET_RUN7)) \
	  --port 'mac_a_data[2]' --fault no_tap
	! python3 flow/io_budget.py --run8 $(IO_BUDGET_RUN8) --run7 $(IO_BUDGET_BAD)/no_tap/$(notdir $(IO_BUDGET_RUN7)) \
	  --output $(IO_BUDGET_BAD)/no_tap.rst >$(IO_BUDGET_BAD)/no_tap.log 2>&1
	grep -q "^FAIL missing figure: DELAY.DEL_VALUE of mac_a_data\[2\]" $(IO_BUDGET_BAD)/no_tap.log
	sed 's/^DRIFT_PER_TAP = .*/DRIFT_PER_TAP = 30/' flow/io_budget.py >$(IO_BUDGET_BAD)/io_budget_drift.py
	! cmp -s flow/io_budget.py $(IO_BUDGET_BAD)/io_budget_drift.py
	! python3 $(IO_BUDGET_BAD)/io_budget_drift.py --run8 $(IO_BUDGET_RUN8) --run7 $(IO_BUDGET_RUN7) \
	  --output $(IO_BUDGET_BAD)/drift.rst >$(IO_BUDGET_BAD)/drift.log 2>&1
	grep -q "^MISS grade 8 MAC B receive trained: margin -" $(IO_BUDGET_BAD)/drift.log
	@echo "io-budget fails on all three bad inputs"
