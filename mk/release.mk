# Release: the bitstreams of both grades on the committed seed, and the record of the runs
RELEASE_DIR  := $(BUILD)/release
RELEASE_RUNS  = g8_s$(PNR_SEED) g7_s$(PNR_SEED)
ALL_RUNS      = $(foreach grade,8 7,$(foreach seed,$(PNR_SEEDS),g$(grade)_s$(seed)))
RELEASE_JOBS ?= 8

.PHONY: release release-all

# A run that misses timing keeps its reports, so the record is written even then
# and the target fails afterwards.
release-all:
	test -z "$$(git status --porcelain --untracked-files=no)"
	$(MAKE) -k -j$(RELEASE_JOBS) $(foreach run,$(ALL_RUNS),$(FLOW_DIR)/$(run)/marettimo.bit) || true
	python3 flow/release_record.py --flow $(FLOW_DIR) $(addprefix --run ,$(ALL_RUNS)) \
	  $(addprefix --release ,$(RELEASE_RUNS)) --output $(RELEASE_DIR)/record.md

release:
	test -z "$$(git status --porcelain --untracked-files=no)"
	$(MAKE) -k -j2 $(foreach run,$(RELEASE_RUNS),$(FLOW_DIR)/$(run)/marettimo.bit) || true
	python3 flow/release_record.py --flow $(FLOW_DIR) $(addprefix --run ,$(RELEASE_RUNS)) \
	  $(addprefix --release ,$(RELEASE_RUNS)) --output $(RELEASE_DIR)/record.md
