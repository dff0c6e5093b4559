# =============================================================================
# Makefile : implementation flow of Jelep-RSM
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.NOTPARALLEL:

BUILD        ?= build
THREADS      ?= 8
FLOW_DIR     ?= flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LEVELS       := map_engine rsm_top

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS  := RVT LVT SLVT
MACROS       := fakeram_256x64 fakeram7_128x64 fakeram7_256x256 fakeram7_2048x39

# $(call cell_libs,CORNER)
cell_libs     = $(foreach vt,$(VT_FLAVOURS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export PLATFORM_DIR FLOW_DIR THREADS
export TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS    := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS    := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export SLOW_LIBS     := $(strip $(call cell_libs,SS))
export TYPICAL_LIBS  := $(strip $(call cell_libs,TT))
export FAST_LIBS     := $(strip $(call cell_libs,FF))

# DFFHQx4 has no scan twin, and the platform keeps the fractional and xp
# drive strengths out to ease congestion.
export SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

include tools/tools.mk

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# The RTL file list of each level is its design description.
design_file   = designs/$(1).json
design_files  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1)))

SOURCES_map_engine    = $(call design_files,map_engine)
SOURCES_rsm_top       = $(call design_files,rsm_top)
BLACKBOXES_map_engine =
BLACKBOXES_rsm_top    = map_engine

# flow.sdc reads its neighbours, so all of them count as inputs.
sdc_file      = constraints/$(1)/flow.sdc
sdc_inputs    = $(sort $(wildcard constraints/$(1)/*.sdc))

BLOCK_VIEWS   = $(BUILD)/map_engine/views
BLOCK_LEFS_rsm_top      = $(BLOCK_VIEWS)/map_engine.lef
BLOCK_LIBS_SLOW_rsm_top    = $(BLOCK_VIEWS)/map_engine_slow.lib
BLOCK_LIBS_TYPICAL_rsm_top = $(BLOCK_VIEWS)/map_engine_typical.lib
BLOCK_LIBS_FAST_rsm_top    = $(BLOCK_VIEWS)/map_engine_fast.lib

COMMON_TCL    = $(sort $(wildcard $(FLOW_DIR)/common/*.tcl))
level_tcl     = $(COMMON_TCL) $(FLOW_DIR)/$(1)/config.tcl

# -----------------------------------------------------------------------------
# Stage runner
# -----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs or its settings
# change. The sum of both is kept beside the checkpoint.
# $(call stage,LEVEL,STAGE,CHECKPOINT,INPUTS,COMMAND)
define stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@sum=$$( { sha256sum $(4) tools/tools.mk; echo "$(1) $(2) $(SETTINGS)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(BUILD)/$(1)/$(2).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1)/$(2).sha256; \
	  echo "$(1) $(2): running"; \
	  start=$$(date +%s); \
	  if $(5); then \
	    echo $$sum > $(BUILD)/$(1)/$(2).sha256; \
	    echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 40 $(BUILD)/$(1)/logs/$(2).log; \
	    echo "$(1) $(2): failed, see $(BUILD)/$(1)/logs/$(2).log"; \
	    exit 1; \
	  fi; \
	fi
endef

SETTINGS      = $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(LAYOUT_DONT_USE)

# $(call layout_env,LEVEL)
layout_env    = LEVEL=$(1) RESULTS=$(BUILD)/$(1) SDC_FILE=$(call sdc_file,$(1)) \
                BLOCK_LEFS="$(BLOCK_LEFS_$(1))" \
                BLOCK_LIBS_SLOW="$(BLOCK_LIBS_SLOW_$(1))" BLOCK_LIBS_TYPICAL="$(BLOCK_LIBS_TYPICAL_$(1))" \
                BLOCK_LIBS_FAST="$(BLOCK_LIBS_FAST_$(1))"

# -----------------------------------------------------------------------------
# Stages of one level
# -----------------------------------------------------------------------------

define level_rules

$(1)_synth_inputs     = $(call design_file,$(1)) $$(SOURCES_$(1)) $(call sdc_inputs,$(1)) tools/synth.tcl
$(1)_synth_command    = LEVEL=$(1) SDC_FILE=$(call sdc_file,$(1)) REPORTS=$(BUILD)/$(1)/reports \
                        SYNTH_NETLIST=$(BUILD)/$(1)/1_synth.v SYNTH_DESIGN=$(call design_file,$(1)) \
                        SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" \
                        $$(call synth_cmd,$(BUILD)/$(1)/logs/1_synth.log)

$(1)_floorplan_inputs = $(BUILD)/$(1)/1_synth.v $(call sdc_inputs,$(1)) $$(call level_tcl,$(1)) \
                        $(FLOW_DIR)/$(1)/floorplan.tcl $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_SLOW_$(1))
$(1)_floorplan_command = $$(call layout_env,$(1)) \
                        $$(call router_cmd,$(FLOW_DIR)/$(1)/floorplan.tcl,$(BUILD)/$(1)/logs/2_floorplan.log)

$(1)_pdn_inputs       = $(BUILD)/$(1)/2_floorplan.odb $$(call level_tcl,$(1)) $(FLOW_DIR)/$(1)/pdn.tcl
$(1)_pdn_command      = $$(call layout_env,$(1)) \
                        $$(call router_cmd,$(FLOW_DIR)/$(1)/pdn.tcl,$(BUILD)/$(1)/logs/3_pdn.log)

$(1)_scan_inputs      = $(BUILD)/$(1)/3_pdn.odb $$(call level_tcl,$(1)) $(FLOW_DIR)/scan_swap.tcl
$(1)_scan_command     = $$(call layout_env,$(1)) \
                        $$(call router_cmd,$(FLOW_DIR)/scan_swap.tcl,$(BUILD)/$(1)/logs/4_scan.log)

$(1)_place_inputs     = $(BUILD)/$(1)/4_scan.odb $(call sdc_inputs,$(1)) $$(call level_tcl,$(1)) \
                        $(FLOW_DIR)/place.tcl
$(1)_place_command    = $$(call layout_env,$(1)) \
                        $$(call router_cmd,$(FLOW_DIR)/place.tcl,$(BUILD)/$(1)/logs/5_place.log)

$(1)_picture_inputs   = $(BUILD)/$(1)/5_place.def $(FLOW_DIR)/picture.tcl
$(1)_picture_command  = $$(call layout_env,$(1)) STAGE=5_place \
                        $$(call viewer_cmd,$(FLOW_DIR)/picture.tcl,$(BUILD)/$(1)/logs/picture.log)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place $(1)-picture

$(1)-synth:
	$$(call stage,$(1),1_synth,$(BUILD)/$(1)/1_synth.v,$$($(1)_synth_inputs),$$($(1)_synth_command))

$(1)-floorplan: $(1)-synth $(if $(BLOCK_LEFS_$(1)),map_engine-views)
	$$(call stage,$(1),2_floorplan,$(BUILD)/$(1)/2_floorplan.odb,$$($(1)_floorplan_inputs),$$($(1)_floorplan_command))

$(1)-pdn: $(1)-floorplan
	$$(call stage,$(1),3_pdn,$(BUILD)/$(1)/3_pdn.odb,$$($(1)_pdn_inputs),$$($(1)_pdn_command))

$(1)-scan: $(1)-pdn
	$$(call stage,$(1),4_scan,$(BUILD)/$(1)/4_scan.odb,$$($(1)_scan_inputs),$$($(1)_scan_command))

$(1)-place: $(1)-scan
	$$(call stage,$(1),5_place,$(BUILD)/$(1)/5_place.odb,$$($(1)_place_inputs),$$($(1)_place_command))
	$$(call stage,$(1),picture,$(BUILD)/$(1)/place.png,$$($(1)_picture_inputs),$$($(1)_picture_command))

$(1)-picture: $(1)-place

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# -----------------------------------------------------------------------------
# Views of the partition
# -----------------------------------------------------------------------------

# Each corner's timing view comes from a session of its own, and from the
# flow constraints without the input drivers, which the view writer would
# fold into every arc. The copy reads its neighbours from the constraints
# folder.
VIEW_SDC      = $(BLOCK_VIEWS)/views.sdc
VIEW_INPUTS   = $(BUILD)/map_engine/5_place.odb $(VIEW_SDC) $(call sdc_inputs,map_engine) \
                $(call level_tcl,map_engine) $(FLOW_DIR)/views.tcl
# $(call view_command,CORNER)
view_command  = $(call layout_env,map_engine) SDC_FILE=$(VIEW_SDC) CORNER=$(1) \
                $(call router_cmd,$(FLOW_DIR)/views.tcl,$(BUILD)/map_engine/logs/6_views_$(1).log)

.PHONY: map_engine-views
map_engine-views: map_engine-place
	@mkdir -p $(BLOCK_VIEWS)
	@sed -e '/set_driving_cell/d' -e '/drive\.sdc/d' \
	  -e 's|\[file dirname \[info script\]\]|$(abspath $(dir $(call sdc_file,map_engine)))|' \
	  $(call sdc_file,map_engine) > $(VIEW_SDC)
	@! grep -q 'set_driving_cell\|drive\.sdc' $(VIEW_SDC)
	$(call stage,map_engine,6_views_slow,$(BLOCK_VIEWS)/map_engine_slow.lib,$(VIEW_INPUTS),$(call view_command,slow))
	$(call stage,map_engine,6_views_typical,$(BLOCK_VIEWS)/map_engine_typical.lib,$(VIEW_INPUTS),$(call view_command,typical))
	$(call stage,map_engine,6_views_fast,$(BLOCK_VIEWS)/map_engine_fast.lib,$(VIEW_INPUTS),$(call view_command,fast))

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

.PHONY: synth floorplan pdn scan place views
synth:     $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
pdn:       $(addsuffix -pdn,$(LEVELS))
scan:      $(addsuffix -scan,$(LEVELS))
place:     $(addsuffix -place,$(LEVELS))
views:     map_engine-views
