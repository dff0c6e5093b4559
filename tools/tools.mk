# =============================================================================
# tools.mk : tool commands of the implementation flow
# =============================================================================

# -----------------------------------------------------------------------------
# Programs
# -----------------------------------------------------------------------------

SYNTH_EXE   ?= gatesyn
ROUTER_EXE  ?= laypnr
VIEWER_EXE  ?= openroad
GDS_EXE     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

# $(call synth_cmd,LOG)
synth_cmd   = $(SYNTH_EXE) tools/synth.tcl > $(1) 2>&1

# Repair and wiring check of the routed design, in laypnr's own commands
export ROUTE_HOOK := tools/route_repair.tcl

# Settings of every layout session, in laypnr's own commands
export REPAIR_HOOK := tools/repair_settings.tcl

# $(call router_cmd,SCRIPT,LOG)
router_cmd  = $(ROUTER_EXE) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# The picture needs Qt without a display.
# $(call viewer_cmd,SCRIPT,LOG)
viewer_cmd  = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# The GDS merge runs in KLayout's Python module.
# $(call gds_cmd,LOG,ARGUMENTS)
gds_cmd     = $(GDS_EXE) $(FLOW_DIR)/gds.py $(2) > $(1) 2>&1

# -----------------------------------------------------------------------------
# Versions
# -----------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(ROUTER_EXE) -version
	@poppy --version
	@eqcheck --version
	@$(VIEWER_EXE) -version
