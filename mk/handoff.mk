# HAND-OFF
# What chip integration takes of the engine, copied into one folder with its checksums: the
# GDS with the tiles merged, the abstract, a timing model for each corner, the netlists and
# parasitics of both levels, the constraints of each mode, the clock latency and the measured
# power ratio.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := $(BUILD)/mac_engine/final/mac_engine.gds \
  $(BUILD)/mac_engine/views/mac_engine.lef \
  $(foreach corner,slow fast typical,$(BUILD)/mac_engine/views/mac_engine_$(corner).lib) \
  $(foreach mode,func shift,$(BUILD)/mac_engine/views/mac_engine.$(mode).sdc) \
  $(BUILD)/mac_engine/views/mac_engine.clock_latency.rpt \
  $(foreach level,mac_engine mac_tile,$(BUILD)/$(level)/final/$(level).v $(BUILD)/$(level)/final/$(level).spef)

# The power ratio is measured on the final netlists, so it runs after them and before the copy.
handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory power-ratio
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/
	grep -e '^power-ratio: ' $(POWER_DIR)/verdict.log > $(HANDOFF_DIR)/mac_engine_power_ratio.txt
	{ git rev-parse HEAD && git status --porcelain --untracked-files=no | sed 's/^/uncommitted: /'; } \
	  > $(HANDOFF_DIR)/commit.txt 2>/dev/null || echo "no git checkout" > $(HANDOFF_DIR)/commit.txt
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) mac_engine_power_ratio.txt commit.txt > SHA256SUMS
	@echo "hand-off: $(words $(HANDOFF_VIEWS)) views and the power ratio in $(HANDOFF_DIR)"

.PHONY: handoff
