# Lane checker of the receive delay training, in Verilator with timing. The
# testbench makes Icarus 13.0 stop with a segmentation fault, so it is not run there.
RXLANE_DIR := $(BUILD)/rx/lane_check
RXLANE_SRC := rtl/rx/rx_lane_check.sv tests/unit/rx/tb_rx_lane_check.sv

$(RXLANE_DIR).ok: $(RXLANE_SRC) mk/rxlane.mk
	@mkdir -p $(RXLANE_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir $(RXLANE_DIR)/vl -o tb \
	  --top-module tb_rx_lane_check $(RXLANE_SRC) > $(RXLANE_DIR)/build.log
	$(RXLANE_DIR)/vl/tb | tee $(RXLANE_DIR)/run.log
	grep -q '^PASSED' $(RXLANE_DIR)/run.log
	touch $@

.PHONY: rx-lane-check
rx-lane-check: $(RXLANE_DIR).ok

TEST_TARGETS += $(RXLANE_DIR).ok
