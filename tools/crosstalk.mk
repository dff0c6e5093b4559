# =============================================================================
# crosstalk.mk : laypnr's crosstalk estimate on both routed levels
# =============================================================================

CROSSTALK_DIR = $(BUILD)/checks/crosstalk

# Each level in a session of its own, from the final database and the
# flow's extracted wires. The figures are an estimate and judge nothing;
# a session that cannot run, or prints no figures, stops the target.
# $(call crosstalk_cmd,LEVEL)
crosstalk_cmd = $(call layout_env,$(1)) CROSSTALK_DIR=$(CROSSTALK_DIR) \
                $(call router_cmd,tools/crosstalk.tcl,$(CROSSTALK_DIR)/$(1).log)

.PHONY: report-crosstalk
report-crosstalk:
	@mkdir -p $(CROSSTALK_DIR)
	@$(foreach level,$(LEVELS),$(call crosstalk_cmd,$(level)) && \
	  { grep '^crosstalk ' $(CROSSTALK_DIR)/$(level).log | grep -q coupled || { echo "crosstalk $(level): no figures, see $(CROSSTALK_DIR)/$(level).log"; exit 1; }; } && \
	  grep '^crosstalk ' $(CROSSTALK_DIR)/$(level).log && ) true
