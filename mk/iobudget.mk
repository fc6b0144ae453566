# I/O timing budgets of the pins from the Trellis timing data and the routed runs of the
# committed seed on both grades (make pack and make pnr-grade7 first). Outside CI.
IO_BUDGET_RUN8 ?= $(FLOW_DIR)/g8_s$(PNR_SEED)
IO_BUDGET_RUN7 ?= $(FLOW_DIR)/g7_s$(PNR_SEED)

.PHONY: io-budget

# fails on a missing figure, a negative margin, or interface tables of another run
io-budget:
	@mkdir -p $(BUILD)/iobudget
	python3 flow/io_budget.py --run8 $(IO_BUDGET_RUN8) --run7 $(IO_BUDGET_RUN7) \
	  --output $(BUILD)/iobudget/io_budget.rst --check doc/interface.rst
