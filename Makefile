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

CELL_GDS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt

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
BLOCK_INSERTION_rsm_top    = $(BLOCK_VIEWS)/map_engine_slow.insertion

BLOCK_GDS_rsm_top = $(BUILD)/map_engine/final.gds

COMMON_TCL    = $(sort $(wildcard $(FLOW_DIR)/common/*.tcl))
level_tcl     = $(COMMON_TCL) $(FLOW_DIR)/$(1)/config.tcl $(REPAIR_HOOK)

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

$(1)_pdn_inputs       = $(BUILD)/$(1)/2_floorplan.odb $$(call level_tcl,$(1)) $(FLOW_DIR)/$(1)/pdn.tcl \
                        $(wildcard $(FLOW_DIR)/$(1)/grid.tcl)
$(1)_pdn_command      = $$(call layout_env,$(1)) \
                        $$(call router_cmd,$(FLOW_DIR)/$(1)/pdn.tcl,$(BUILD)/$(1)/logs/3_pdn.log)

$(1)_scan_inputs      = $(BUILD)/$(1)/3_pdn.odb $$(call level_tcl,$(1)) $(FLOW_DIR)/scan_swap.tcl
$(1)_scan_command     = $$(call layout_env,$(1)) \
                        $$(call router_cmd,$(FLOW_DIR)/scan_swap.tcl,$(BUILD)/$(1)/logs/4_scan.log)

$(1)_place_inputs     = $(BUILD)/$(1)/4_scan.odb $(call sdc_inputs,$(1)) $$(call level_tcl,$(1)) \
                        $(FLOW_DIR)/place.tcl $(wildcard $(FLOW_DIR)/$(1)/grid.tcl)
$(1)_place_command    = $$(call layout_env,$(1)) \
                        $$(call router_cmd,$(FLOW_DIR)/place.tcl,$(BUILD)/$(1)/logs/5_place.log)

$(1)_picture_inputs   = $(BUILD)/$(1)/5_place.def $(FLOW_DIR)/picture.tcl
$(1)_picture_command  = $$(call layout_env,$(1)) STAGE=5_place PICTURE=$(BUILD)/$(1)/place.png \
                        $$(call viewer_cmd,$(FLOW_DIR)/picture.tcl,$(BUILD)/$(1)/logs/picture.log)

$(1)_cts_inputs       = $(BUILD)/$(1)/5_place.odb $(call sdc_inputs,$(1)) $$(call level_tcl,$(1)) \
                        $(FLOW_DIR)/cts.tcl $(BLOCK_LIBS_FAST_$(1)) $(BLOCK_INSERTION_$(1))
$(1)_cts_command      = $$(call layout_env,$(1)) \
                        $$(call router_cmd,$(FLOW_DIR)/cts.tcl,$(BUILD)/$(1)/logs/6_cts.log)

$(1)_groute_inputs    = $(BUILD)/$(1)/6_cts.odb $(call sdc_inputs,$(1)) $$(call level_tcl,$(1)) \
                        $(FLOW_DIR)/groute.tcl
$(1)_groute_command   = $$(call layout_env,$(1)) \
                        $$(call router_cmd,$(FLOW_DIR)/groute.tcl,$(BUILD)/$(1)/logs/7_groute.log)

$(1)_droute_inputs    = $(BUILD)/$(1)/7_groute.odb $(call sdc_inputs,$(1)) $$(call level_tcl,$(1)) \
                        $(FLOW_DIR)/droute.tcl $(ROUTE_HOOK)
$(1)_droute_command   = $$(call layout_env,$(1)) \
                        $$(call router_cmd,$(FLOW_DIR)/droute.tcl,$(BUILD)/$(1)/logs/8_droute.log)

$(1)_routed_inputs    = $(BUILD)/$(1)/8_droute.def $(FLOW_DIR)/picture.tcl
$(1)_routed_command   = $$(call layout_env,$(1)) STAGE=8_droute PICTURE=$(BUILD)/$(1)/route.png \
                        $$(call viewer_cmd,$(FLOW_DIR)/picture.tcl,$(BUILD)/$(1)/logs/picture_route.log)

$(1)_final_inputs     = $(BUILD)/$(1)/8_droute.odb $(call sdc_inputs,$(1)) $$(call level_tcl,$(1)) \
                        $(FLOW_DIR)/final.tcl
$(1)_final_command    = $$(call layout_env,$(1)) \
                        $$(call router_cmd,$(FLOW_DIR)/final.tcl,$(BUILD)/$(1)/logs/9_final.log)

$(1)_gds_inputs       = $(BUILD)/$(1)/final.def $(FLOW_DIR)/gds.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
                        $(BLOCK_LEFS_$(1)) $(CELL_GDS) $(BLOCK_GDS_$(1))
$(1)_gds_command      = $$(call gds_cmd,$(BUILD)/$(1)/logs/10_gds.log, \
                        --def $(BUILD)/$(1)/final.def --top $(1) --tech $(KLAYOUT_TECH) \
                        --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$(1)) \
                        --gds $(CELL_GDS) $(BLOCK_GDS_$(1)) --allow-empty 'fakeram.*' \
                        --out $(BUILD)/$(1)/final.gds)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place $(1)-picture
.PHONY: $(1)-cts $(1)-groute $(1)-droute $(1)-final $(1)-gds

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

$(1)-cts: $(1)-place
	$$(call stage,$(1),6_cts,$(BUILD)/$(1)/6_cts.odb,$$($(1)_cts_inputs),$$($(1)_cts_command))

$(1)-groute: $(1)-cts
	$$(call stage,$(1),7_groute,$(BUILD)/$(1)/7_groute.odb,$$($(1)_groute_inputs),$$($(1)_groute_command))

$(1)-droute: $(1)-groute
	$$(call stage,$(1),8_droute,$(BUILD)/$(1)/8_droute.odb,$$($(1)_droute_inputs),$$($(1)_droute_command))
	$$(call stage,$(1),picture_route,$(BUILD)/$(1)/route.png,$$($(1)_routed_inputs),$$($(1)_routed_command))

$(1)-final: $(1)-droute
	$$(call stage,$(1),9_final,$(BUILD)/$(1)/final.odb,$$($(1)_final_inputs),$$($(1)_final_command))

$(1)-gds: $(1)-final $(if $(BLOCK_GDS_$(1)),map_engine-gds)
	$$(call stage,$(1),10_gds,$(BUILD)/$(1)/final.gds,$$($(1)_gds_inputs),$$($(1)_gds_command))

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The views come from the routed and extracted level, the partition's for the
# top's own flow and both for the hand-off. Each corner's timing view comes
# from a session of its own, and from the flow constraints without the input
# drivers, which the view writer would fold into every arc. The copy reads
# its neighbours from the constraints folder.
# $(call view_sdc,LEVEL)
view_sdc      = $(BUILD)/$(1)/views/views.sdc
# $(call view_inputs,LEVEL,CORNER)
view_inputs   = $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final_$(2).spef $(call view_sdc,$(1)) \
                $(call sdc_inputs,$(1)) $(call level_tcl,$(1)) $(FLOW_DIR)/views.tcl \
                $(BLOCK_LIBS_SLOW_$(1)) $(BLOCK_LIBS_TYPICAL_$(1)) $(BLOCK_LIBS_FAST_$(1))
# $(call view_command,LEVEL,CORNER)
view_command  = $(call layout_env,$(1)) SDC_FILE=$(call view_sdc,$(1)) CORNER=$(2) \
                $(call router_cmd,$(FLOW_DIR)/views.tcl,$(BUILD)/$(1)/logs/11_views_$(2).log)
# $(call view_constraints,LEVEL)
view_constraints = mkdir -p $(BUILD)/$(1)/views && \
                   sed -e '/set_driving_cell/d' -e '/drive\.sdc/d' \
                     -e 's|\[file dirname \[info script\]\]|$(abspath $(dir $(call sdc_file,$(1))))|' \
                     $(call sdc_file,$(1)) > $(call view_sdc,$(1)) && \
                   ! grep -q 'set_driving_cell\|drive\.sdc' $(call view_sdc,$(1))

.PHONY: map_engine-views rsm_top-views
map_engine-views: map_engine-final
	@$(call view_constraints,map_engine)
	$(call stage,map_engine,11_views_slow,$(BLOCK_VIEWS)/map_engine_slow.lib,$(call view_inputs,map_engine,slow),$(call view_command,map_engine,slow))
	$(call stage,map_engine,11_views_typical,$(BLOCK_VIEWS)/map_engine_typical.lib,$(call view_inputs,map_engine,typical),$(call view_command,map_engine,typical))
	$(call stage,map_engine,11_views_fast,$(BLOCK_VIEWS)/map_engine_fast.lib,$(call view_inputs,map_engine,fast),$(call view_command,map_engine,fast))

rsm_top-views: rsm_top-final
	@$(call view_constraints,rsm_top)
	$(call stage,rsm_top,11_views_slow,$(BUILD)/rsm_top/views/rsm_top_slow.lib,$(call view_inputs,rsm_top,slow),$(call view_command,rsm_top,slow))
	$(call stage,rsm_top,11_views_typical,$(BUILD)/rsm_top/views/rsm_top_typical.lib,$(call view_inputs,rsm_top,typical),$(call view_command,rsm_top,typical))
	$(call stage,rsm_top,11_views_fast,$(BUILD)/rsm_top/views/rsm_top_fast.lib,$(call view_inputs,rsm_top,fast),$(call view_command,rsm_top,fast))

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

.PHONY: synth floorplan pdn scan place cts groute droute route final gds views pictures
synth:     $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
pdn:       $(addsuffix -pdn,$(LEVELS))
scan:      $(addsuffix -scan,$(LEVELS))
place:     $(addsuffix -place,$(LEVELS))
cts:       $(addsuffix -cts,$(LEVELS))
groute:    $(addsuffix -groute,$(LEVELS))
droute:    $(addsuffix -droute,$(LEVELS))
route:     droute
final:     $(addsuffix -final,$(LEVELS))
gds:       $(addsuffix -gds,$(LEVELS))
views:     $(addsuffix -views,$(LEVELS))

# Small pictures for the documents, from the last placed and routed runs.
pictures:
	@mkdir -p doc/images
	@for level in $(LEVELS); do \
	  cp $(BUILD)/$$level/place.png doc/images/$${level}_placed.png; \
	  cp $(BUILD)/$$level/route.png doc/images/$${level}_routed.png; \
	done

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Every step runs, whatever the one before gave, and leaves a line in the
# step list. A check whose stage did not end well finds no stamp and fails.
CI_STEPS      = $(BUILD)/ci/steps
# $(call ci_step,NAME,COMMAND)
ci_step       = if $(2); then echo "pass $(1)" >> $(CI_STEPS); echo "ci: $(1) passed"; \
                else echo "fail $(1)" >> $(CI_STEPS); echo "ci: $(1) failed"; fi
# An own check whose miss stands in signoff/pending under its key (a key
# without a colon) is listed as a known miss, not as a failure.
# $(call ci_known,NAME,KEY,COMMAND)
ci_known      = if $(3); then echo "pass $(1)" >> $(CI_STEPS); echo "ci: $(1) passed"; \
                elif grep -q '^$(2) ' signoff/pending; then echo "miss $(1)" >> $(CI_STEPS); \
                  echo "ci: $(1) failed, listed in signoff/pending as $(2)"; \
                else echo "fail $(1)" >> $(CI_STEPS); echo "ci: $(1) failed"; fi

comma         := ,
SIGNOFF_JOBS  ?= 6
# $(call signoff_only,LEVEL,CHECKS)
signoff_only  = signoff run signoff/$(1).toml --only $(2) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_$(1)
# The early run judges the placed layout's constraints and taps in every mode.
# $(call signoff_early,LEVEL)
signoff_early = signoff run signoff/$(1).toml --early $(BUILD)/$(1)/5_place.def -j $(SIGNOFF_JOBS) \
                --out $(BUILD)/signoff/ci_$(1)_early

.PHONY: ci
ci:
	@mkdir -p $(dir $(CI_STEPS)) && rm -f $(CI_STEPS)
	@$(call ci_step,map_engine-function,$(call signoff_only,map_engine,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants))
	@$(call ci_step,rsm_top-function,$(call signoff_only,rsm_top,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants))
	@$(call ci_step,mutant-proofs,$(MAKE) --no-print-directory check-mutants)
	@$(call ci_step,mutant-proofs-fault,$(MAKE) --no-print-directory check-mutants-fault)
	@$(call ci_step,place,$(MAKE) --no-print-directory place)
	@$(call ci_step,map_engine-early,$(call signoff_early,map_engine))
	@$(call ci_step,rsm_top-early,$(call signoff_early,rsm_top))
	@$(call ci_step,floorplan-check,$(MAKE) --no-print-directory check-floorplan)
	@$(call ci_step,scan-check,$(MAKE) --no-print-directory scan-check)
	@$(call ci_step,reset-check,$(MAKE) --no-print-directory check-x)
	@$(call ci_step,route,$(MAKE) --no-print-directory route)
	@$(call ci_step,map_engine-route-check,python3 $(FLOW_DIR)/route_check.py map_engine)
	@$(call ci_step,rsm_top-route-check,python3 $(FLOW_DIR)/route_check.py rsm_top)
	@$(call ci_step,flavour-check,$(MAKE) --no-print-directory check-vt)
	@$(call ci_step,equivalence,$(MAKE) --no-print-directory final equiv)
	@$(call ci_known,flat-timing,flat_timing,$(MAKE) --no-print-directory check-flat)
	@$(call ci_step,clock-trees,$(MAKE) --no-print-directory check-clocks)
	@$(call ci_step,clock-trees-fault,$(MAKE) --no-print-directory check-clocks-fault)
	@$(call ci_step,mbist-routed,$(MAKE) --no-print-directory check-mbist-gate)
	@missed=$$(grep -c '^miss' $(CI_STEPS)); [ "$$missed" -eq 0 ] || echo "ci: $$missed known misses, listed in signoff/pending"
	@passed=$$(grep -c '^pass' $(CI_STEPS)); failed=$$(grep -c '^fail' $(CI_STEPS)); \
	  echo "$$passed passed, $$failed failed"; [ "$$failed" -eq 0 ]

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both levels from the sources to GDS and views, then the whole sign-off of
# the partition before the top, whose levels check reads the partition's run,
# and the project's own checks. Every step runs and is listed, as in ci.
.PHONY: signoff
signoff:
	@mkdir -p $(dir $(CI_STEPS)) && rm -f $(CI_STEPS)
	@$(call ci_step,gds,$(MAKE) --no-print-directory gds views)
	@$(call ci_step,map_engine-signoff,signoff run signoff/map_engine.toml -j $(SIGNOFF_JOBS))
	@$(call ci_step,rsm_top-signoff,signoff run signoff/rsm_top.toml -j $(SIGNOFF_JOBS))
	@$(call ci_step,floorplan-check,$(MAKE) --no-print-directory check-floorplan)
	@$(call ci_step,scan-check,$(MAKE) --no-print-directory scan-check)
	@$(call ci_step,reset-check,$(MAKE) --no-print-directory check-x)
	@$(call ci_step,flavour-check,$(MAKE) --no-print-directory check-vt)
	@$(call ci_step,equivalence,$(MAKE) --no-print-directory equiv)
	@$(call ci_known,flat-timing,flat_timing,$(MAKE) --no-print-directory check-flat)
	@$(call ci_step,clock-trees,$(MAKE) --no-print-directory check-clocks)
	@$(call ci_step,mbist-routed,$(MAKE) --no-print-directory check-mbist-gate)
	@missed=$$(grep -c '^miss' $(CI_STEPS)); [ "$$missed" -eq 0 ] || echo "ci: $$missed known misses, listed in signoff/pending"
	@passed=$$(grep -c '^pass' $(CI_STEPS)); failed=$$(grep -c '^fail' $(CI_STEPS)); \
	  echo "$$passed passed, $$failed failed"; [ "$$failed" -eq 0 ]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The chains are stitched inside the placement stage, after global placement.
# The top's stitch reads the partition's chain description.
map_engine_place_inputs += $(FLOW_DIR)/scan_stitch.tcl
rsm_top_place_inputs    += $(FLOW_DIR)/scan_stitch.tcl $(BUILD)/map_engine/scan_chains.txt

include tools/scan.mk

SCAN_STAGE    ?= 5_place
SCAN_DIR       = $(BUILD)/scan
SCAN_CELLS     = $(PLATFORM_DIR)/verilog/stdcell
SCAN_EXCLUDE   = --exclude '*sync*stage1*' --exclude '*sync*stage2*' --exclude 'u_jtag_tap.*'

SCAN_COUNTS_map_engine   = --own 16 --partition-level
SCAN_COUNTS_rsm_top      = --own 8 --through 64 --partition $(BUILD)/map_engine/scan_chains.txt \
                           --block-lef $(BLOCK_VIEWS)/map_engine.lef
SCAN_MODELS_map_engine   = tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv
SCAN_MODELS_rsm_top      = $(SCAN_MODELS_map_engine) tb/models/fakeram7_256x256.sv tb/models/fakeram7_2048x39.sv
SCAN_NETLISTS_map_engine = $(SCAN_DIR)/map_engine.v
SCAN_NETLISTS_rsm_top    = $(SCAN_DIR)/rsm_top.v $(SCAN_DIR)/map_engine.v

# $(call scan_chain_check,LEVEL,DEF,CHAINS)
scan_chain_check = python3 tests/scan/check_chains.py --def $(2) --chains $(3) \
                   $(SCAN_COUNTS_$(1)) $(SCAN_EXCLUDE)

# $(call scan_netlist,LEVEL)
scan_netlist     = SCAN_DB=$(BUILD)/$(1)/$(SCAN_STAGE).odb SCAN_NETLIST=$(SCAN_DIR)/$(1).v \
                   $(call router_cmd,tests/scan/netlist.tcl,$(SCAN_DIR)/logs/netlist_$(1).log)

# $(call scan_bench,LEVEL,CHAINS,NETLISTS,FOLDER)
scan_bench       = python3 tests/scan/shift_bench.py --level $(1) --chains $(2) \
                   $(addprefix --netlist ,$(3)) $(addprefix --model ,$(SCAN_MODELS_$(1))) \
                   --cells $(SCAN_CELLS) --out $(4)

# A run that ends without the bench's closing line fails as well.
# $(call scan_shift,FOLDER)
scan_shift       = $(call scan_sim_cmd,$(1)/files.f,$(1)/sim.log); status=$$?; \
                   grep -v -i warning $(1)/sim.log | grep -v ': pass,' | tail -n 20; \
                   grep -q 'passed, 0 failed$$' $(1)/sim.log && exit $$status

.PHONY: scan-check scan-check-fault
scan-check:
	@mkdir -p $(SCAN_DIR)/logs
	$(call scan_chain_check,map_engine,$(BUILD)/map_engine/$(SCAN_STAGE).def,$(BUILD)/map_engine/scan_chains.txt)
	$(call scan_chain_check,rsm_top,$(BUILD)/rsm_top/$(SCAN_STAGE).def,$(BUILD)/rsm_top/scan_chains.txt)
	$(call scan_netlist,map_engine)
	$(call scan_netlist,rsm_top)
	$(call scan_bench,map_engine,$(BUILD)/map_engine/scan_chains.txt,$(SCAN_NETLISTS_map_engine),$(SCAN_DIR)/shift_map_engine)
	$(call scan_shift,$(SCAN_DIR)/shift_map_engine)
	$(call scan_bench,rsm_top,$(BUILD)/rsm_top/scan_chains.txt,$(SCAN_NETLISTS_rsm_top),$(SCAN_DIR)/shift_rsm_top)
	$(call scan_shift,$(SCAN_DIR)/shift_rsm_top)

# Each check must fail on a bad copy of the partition's chains: two flops
# swapped in the description and an SI pin cut from the DEF for the chain
# check, one flop bypassed in the netlist for the shift simulation.
SCAN_FAULTS    = $(SCAN_DIR)/faults
SCAN_CHAINS    = $(BUILD)/map_engine/scan_chains.txt

# A bad copy counts as caught only when the check fails on the fault itself.
# $(call scan_expect_failure,NAME,COMMAND,LOG,PATTERN)
scan_expect_failure = if $(2); then \
                        echo "scan fault $(1): not detected, see $(3)"; exit 1; \
                      elif grep -m 2 '$(4)' $(3); then \
                        echo "scan fault $(1): detected"; \
                      else \
                        echo "scan fault $(1): the check failed for another reason, see $(3)"; exit 1; \
                      fi

scan-check-fault:
	@mkdir -p $(SCAN_FAULTS) $(SCAN_DIR)/logs
	python3 tests/scan/make_fault.py swap --chains $(SCAN_CHAINS) --out $(SCAN_FAULTS)/swap.txt
	@$(call scan_expect_failure,swap,$(call scan_chain_check,map_engine,$(BUILD)/map_engine/$(SCAN_STAGE).def,$(SCAN_FAULTS)/swap.txt) > $(SCAN_FAULTS)/swap.log 2>&1,$(SCAN_FAULTS)/swap.log,FAIL chain 3: .* is not reached)
	python3 tests/scan/make_fault.py cut --chains $(SCAN_CHAINS) --def $(BUILD)/map_engine/$(SCAN_STAGE).def --out $(SCAN_FAULTS)/cut.def
	@$(call scan_expect_failure,cut,$(call scan_chain_check,map_engine,$(SCAN_FAULTS)/cut.def,$(SCAN_CHAINS)) > $(SCAN_FAULTS)/cut.log 2>&1,$(SCAN_FAULTS)/cut.log,FAIL chain 3: .* is not reached)
	$(call scan_netlist,map_engine)
	python3 tests/scan/make_fault.py bypass --chains $(SCAN_CHAINS) --netlist $(SCAN_DIR)/map_engine.v --out $(SCAN_FAULTS)/bypass.v
	$(call scan_bench,map_engine,$(SCAN_CHAINS),$(SCAN_FAULTS)/bypass.v,$(SCAN_FAULTS)/shift_bypass)
	@$(call scan_expect_failure,bypass,$(call scan_sim_cmd,$(SCAN_FAULTS)/shift_bypass/files.f,$(SCAN_FAULTS)/shift_bypass/sim.log),$(SCAN_FAULTS)/shift_bypass/sim.log,chain 3: FAIL)

# -----------------------------------------------------------------------------
# Own checks: floorplan, reset from X, threshold flavours
# -----------------------------------------------------------------------------

CHECK_DIR      = $(BUILD)/checks
CHECK_TARGETS  = check-floorplan check-floorplan-fault check-x check-x-fault check-vt check-vt-fault

$(CHECK_TARGETS): THREADS = 4
floorplan-check-%: THREADS = 4
xcheck-%: THREADS = 4

# A bad copy counts as caught only when its check fails and names each
# fault that was put in.
# $(call check_expect_failure,NAME,COMMAND,LOG,PATTERNS)
check_expect_failure = if $(2); then \
                         echo "FAIL $(1): the bad input passed, see $(3)"; exit 1; \
                       fi; \
                       for pattern in $(4); do \
                         if ! grep -q -- "$$pattern" $(3); then \
                           echo "FAIL $(1): the check failed without naming '$$pattern', see $(3)"; exit 1; \
                         fi; \
                       done; \
                       echo "PASS $(1): the bad input failed its check as it should"

# Floorplan

FLOORPLAN_STAGE ?= 5_place
FLOORPLAN_DIR    = $(CHECK_DIR)/floorplan

# The routed layout is the newer of the final and the detailed-route DEF.
# $(call floorplan_check,LEVEL,DEF,ROUTED,LOG)
floorplan_check  = LEVEL=$(1) FLOORPLAN_DEF=$(2) FLOORPLAN_ROUTED=$(3) \
                   FLOORPLAN_CONFIG=$(FLOW_DIR)/$(1)/config.tcl FLOORPLAN_SYNTH=$(BUILD)/$(1)/1_synth.v \
                   FLOORPLAN_LOG=$(BUILD)/$(1)/logs/2_floorplan.log BLOCK_LEFS="$(BLOCK_LEFS_$(1))" \
                   $(call router_cmd,tests/floorplan/check_floorplan.tcl,$(4)); \
                   status=$$?; grep -E '^(floorplan |  ok |  failed |PASS |FAIL )' $(4); \
                   if ! grep -q '^PASS floorplan $(1):' $(4) || [ $$status -ne 0 ]; then \
                     grep -q '^FAIL floorplan $(1):' $(4) || echo "FAIL floorplan $(1): no verdict (exit $$status), see $(4)"; \
                     false; \
                   fi
floorplan_routed = $$(ls -t $(BUILD)/$(1)/final.def $(BUILD)/$(1)/8_droute.def 2>/dev/null | head -n 1)

.PHONY: $(CHECK_TARGETS)
check-floorplan:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory floorplan-check-$$level || failed=1; \
	done; \
	exit $$failed

floorplan-check-%:
	@mkdir -p $(FLOORPLAN_DIR)
	@$(call floorplan_check,$*,$(BUILD)/$*/$(FLOORPLAN_STAGE).def,$(call floorplan_routed,$*),$(FLOORPLAN_DIR)/$*.log)

# One bank macro and one partition mirrored, one port of each level moved
# to an edge where it does not belong, and one partition wire raised above
# M6 in a copy of the routed layout.
check-floorplan-fault:
	@mkdir -p $(FLOORPLAN_DIR)
	python3 tests/floorplan/make_fault.py placed --def $(BUILD)/map_engine/$(FLOORPLAN_STAGE).def \
	  --flip fakeram_256x64 --pin hit_valid --edge west --out $(FLOORPLAN_DIR)/map_engine_fault.def
	@$(call check_expect_failure,floorplan fault map_engine,( $(call floorplan_check,map_engine,$(FLOORPLAN_DIR)/map_engine_fault.def,,$(FLOORPLAN_DIR)/map_engine_fault.log) ),$(FLOORPLAN_DIR)/map_engine_fault.log,'failed  bank column 0' 'off the east edge: hit_valid')
	python3 tests/floorplan/make_fault.py placed --def $(BUILD)/rsm_top/$(FLOORPLAN_STAGE).def \
	  --flip map_engine --pin ev_valid --edge south --out $(FLOORPLAN_DIR)/rsm_top_fault.def
	@$(call check_expect_failure,floorplan fault rsm_top,( $(call floorplan_check,rsm_top,$(FLOORPLAN_DIR)/rsm_top_fault.def,,$(FLOORPLAN_DIR)/rsm_top_fault.log) ),$(FLOORPLAN_DIR)/rsm_top_fault.log,'failed  u_engine0' 'astray: ev_valid')
	@routed=$(call floorplan_routed,map_engine); \
	if [ -z "$$routed" ]; then echo "FAIL floorplan fault wires: no routed map_engine layout"; exit 1; fi; \
	python3 tests/floorplan/make_fault.py routed --def $$routed --layer M6 --to M7 \
	  --out $(FLOORPLAN_DIR)/map_engine_wire_fault.def || exit 1; \
	$(call check_expect_failure,floorplan fault wires,( $(call floorplan_check,map_engine,$(BUILD)/map_engine/$(FLOORPLAN_STAGE).def,$(FLOORPLAN_DIR)/map_engine_wire_fault.def,$(FLOORPLAN_DIR)/map_engine_wire_fault.log) ),$(FLOORPLAN_DIR)/map_engine_wire_fault.log,'1 above M6')

# Reset from X

XCHECK_DIR      = $(CHECK_DIR)/xcheck
XCHECK_CELLS    = $(XCHECK_DIR)/cells.v
XCHECK_MODELS_map_engine = tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv
XCHECK_MODELS_rsm_top    = $(XCHECK_MODELS_map_engine) tb/models/fakeram7_256x256.sv tb/models/fakeram7_2048x39.sv
XCHECK_NETLISTS_map_engine = $(BUILD)/map_engine/1_synth.v
XCHECK_NETLISTS_rsm_top    = $(BUILD)/rsm_top/1_synth.v $(BUILD)/map_engine/1_synth.v

# $(call xcheck_run,LEVEL,NETLISTS,FOLDER)
xcheck_run      = mkdir -p $(3); \
                  for file in $(XCHECK_CELLS) $(XCHECK_MODELS_$(1)) $(2) tests/xcheck/$(1)_reset.sv; do \
                    if [ ! -f $$file ]; then echo "FAIL xcheck $(1): no file $$file" >&2; exit 1; fi; \
                    realpath $$file; \
                  done > $(3)/files.f; \
                  $(call scan_sim_cmd,$(3)/files.f,$(3)/sim.log); \
                  status=$$?; grep -E '^(xcheck |PASS |FAIL )' $(3)/sim.log; \
                  if ! grep -q '^PASS xcheck $(1):' $(3)/sim.log || [ $$status -ne 0 ]; then \
                    grep -q '^FAIL xcheck $(1):' $(3)/sim.log || { tail -n 5 $(3)/sim.log; \
                      echo "FAIL xcheck $(1): no verdict (exit $$status), see $(3)/sim.log"; }; \
                    false; \
                  fi

$(XCHECK_CELLS): tests/xcheck/cell_models.py
	@mkdir -p $(XCHECK_DIR)
	python3 tests/xcheck/cell_models.py --cells $(PLATFORM_DIR)/verilog/stdcell --out $@

check-x: $(XCHECK_CELLS)
	@failed=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory xcheck-$$level || failed=1; \
	done; \
	exit $$failed

xcheck-%:
	@$(call xcheck_run,$*,$(XCHECK_NETLISTS_$*),$(XCHECK_DIR)/$*)

# mbist_done holds its value until a memory test ends, so without its reset
# it stays unknown for the whole run.
check-x-fault: $(XCHECK_CELLS)
	@mkdir -p $(XCHECK_DIR)/fault
	python3 tests/xcheck/make_fault.py --netlist $(BUILD)/map_engine/1_synth.v --port mbist_done \
	  --reset 'u_reset_sync\.stage2' --out $(XCHECK_DIR)/fault/map_engine_no_reset.v
	@$(call check_expect_failure,xcheck fault map_engine,( $(call xcheck_run,map_engine,$(XCHECK_DIR)/fault/map_engine_no_reset.v,$(XCHECK_DIR)/fault) ),$(XCHECK_DIR)/fault/sim.log,'mbist_done unknown' '^FAIL xcheck map_engine')

# Threshold flavours

VT_DIR          = $(CHECK_DIR)/vt

check-vt:
	@python3 tests/vt/vt_share.py --build $(BUILD)

check-vt-fault:
	@mkdir -p $(VT_DIR)
	@copy=$$(python3 tests/vt/make_fault.py --build $(BUILD) --level map_engine --out-dir $(VT_DIR)) || exit 1; \
	$(call check_expect_failure,vt fault map_engine,( python3 tests/vt/vt_share.py --build $(BUILD) --netlist map_engine=$$copy | tee $(VT_DIR)/fault.log ),$(VT_DIR)/fault.log,'^FAIL vt share: SLVT above 28% of cells in map_engine 100.00%')

# -----------------------------------------------------------------------------
# Equivalence of the final netlists
# -----------------------------------------------------------------------------

include tools/equiv.mk

EQUIV_TARGETS  = equiv equiv-map_engine equiv-rsm_top equiv-fault

$(EQUIV_TARGETS): THREADS = 4

.PHONY: $(EQUIV_TARGETS)
equiv:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory equiv-$$level || failed=1; \
	done; \
	exit $$failed

equiv-map_engine equiv-rsm_top: equiv-%:
	@$(call equiv_run,$*,$(BUILD)/$*/final.v,$(EQUIV_DIR)/$*)

# One two-input gate before a flip-flop turned into its twin (AND into OR,
# NAND into NOR) in a copy of the final partition netlist. The unchanged
# copy has to pass first, so that the failure belongs to the gate.
equiv-fault: equiv-map_engine
	@$(call equiv_run,map_engine,$(BUILD)/map_engine/final.v,$(EQUIV_DIR)/fault,--swap-gate,--fault --baseline $(EQUIV_DIR)/map_engine)

# -----------------------------------------------------------------------------
# Surviving mutants
# -----------------------------------------------------------------------------

include tools/mutants.mk

MUTANT_SURVIVORS = map_engine-6 map_engine-18 map_engine-30 rsm_top-2 rsm_top-15
MUTANT_PROOFS    = map_engine-6 map_engine-18 map_engine-30 rsm_top-2
MUTANT_DIR       = $(CHECK_DIR)/mutants

$(addprefix equiv-mutant-,$(MUTANT_SURVIVORS)): THREADS = 2

.PHONY: check-mutants check-mutants-fault $(addprefix equiv-mutant-,$(MUTANT_SURVIVORS))
$(addprefix equiv-mutant-,$(MUTANT_SURVIVORS)): equiv-mutant-%:
	@$(call mutant_equiv_run,$*)

# Each survivor's mutated logic against the original in every reachable
# state, by induction, and each proof again on a copy that it must refute.
check-mutants:
	@python3 tests/mutants/prove.py --out-dir $(MUTANT_DIR)/proofs $(MUTANT_PROOFS)

check-mutants-fault:
	@python3 tests/mutants/prove.py --out-dir $(MUTANT_DIR)/faults --fault $(MUTANT_PROOFS)

# -----------------------------------------------------------------------------
# Own checks on the routed netlists: flat timing, memory test
# -----------------------------------------------------------------------------

include tools/levels.mk

FLAT_DIR        = $(CHECK_DIR)/flat
FLAT_FAULTS     = $(FLAT_DIR)/fault
FLAT_CORNERS    = slow fast
FLAT_MODES      = func shift capture mbist
FLAT_INSTANCES  = u_engine0 u_engine1 u_engine2 u_engine3
FLAT_NETLISTS   = $(BUILD)/rsm_top/final.v $(BUILD)/map_engine/final.v
FLAT_RUNS       = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-$(corner)-$(mode)))
FLAT_MEMORY_GB ?= 12

MBIST_DIR       = $(CHECK_DIR)/mbist_gate
MBIST_MODELS    = tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv \
                  tb/models/fakeram7_256x256.sv tb/models/fakeram7_2048x39.sv
MBIST_NETLISTS  = $(BUILD)/rsm_top/final.v $(BUILD)/map_engine/final.v

ROUTED_CHECKS   = check-flat check-flat-fault check-mbist-gate check-mbist-gate-fault

$(ROUTED_CHECKS) $(FLAT_RUNS): THREADS = 4

# The flow may write a level again while a check runs, so the check names
# the time of each input.
# $(call input_times,FILES)
input_times     = for file in $(1); do \
                    [ -f $$file ] && echo "input $$(date -u -r $$file '+%F %T') $$file"; \
                  done; true

# Flat timing

# The functional modes cut every path from the chain inputs by a false path.
FLAT_CUT_func   = scan_in*
FLAT_CUT_mbist  = scan_in*

# The partition's derates add the 10% of its own SRAMs, which the top's
# constraints do not name.
# $(call flat_sdc,MODE)
flat_sdc        = constraints/rsm_top/$(1).sdc constraints/map_engine/derate.sdc

# Pairs of instance and parasitics, "-" for the top. One instance may take
# another file, or none.
# $(call flat_spefs,CORNER,INSTANCE,FILE)
flat_spefs      = - $(BUILD)/rsm_top/final_$(1).spef \
                  $(foreach instance,$(FLAT_INSTANCES),$(if $(filter $(instance),$(2)),$(if $(3),$(instance) $(3)),$(instance) $(BUILD)/map_engine/final_$(1).spef))

# Another sign-off may be running beside the check, so every session waits
# until 12 GB are free. One takes about 2.2 GB.
flat_memory     = for attempt in $$(seq 40); do \
                    free_gb=$$(awk '/^MemAvailable:/ { print int($$2 / 1048576) }' /proc/meminfo); \
                    if [ "$$free_gb" -ge $(FLAT_MEMORY_GB) ]; then break; fi; \
                    if [ $$attempt -eq 40 ]; then echo "FAIL flat: $$free_gb GB free after 10 minutes"; exit 1; fi; \
                    sleep 15; \
                  done

# $(call flat_run,CORNER,MODE,SPEFS,FOLDER)
flat_run        = mkdir -p $(4); \
                  FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORT=$(4) \
                  FLAT_LIBS="$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(MACRO_LIBS)" \
                  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEFS="$(3)" FLAT_SDC="$(call flat_sdc,$(2))" \
                  FLAT_CUT_PORTS="$(FLAT_CUT_$(2))" $(call flat_timing_cmd,$(4)/flat.log); \
                  status=$$?; grep -E '^(  ok |  failed |  worst |  across |PASS |FAIL )' $(4)/flat.log; \
                  if ! grep -q '^PASS flat $(1) $(2):' $(4)/flat.log || [ $$status -ne 0 ]; then \
                    grep -q '^FAIL flat $(1) $(2):' $(4)/flat.log || { tail -n 5 $(4)/flat.log; \
                      echo "FAIL flat $(1) $(2): no verdict (exit $$status), see $(4)/flat.log"; }; \
                    false; \
                  fi

.PHONY: $(ROUTED_CHECKS) $(FLAT_RUNS)
check-flat:
	@$(call input_times,$(FLAT_NETLISTS) $(foreach level,$(LEVELS),$(foreach corner,$(FLAT_CORNERS),$(BUILD)/$(level)/final_$(corner).spef)))
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory $$run || failed=$$((failed + 1)); \
	done; \
	echo "flat timing: $$(( $(words $(FLAT_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(FLAT_RUNS): flat-%:
	@$(flat_memory)
	@$(call flat_run,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(call flat_spefs,$(firstword $(subst -, ,$*))),$(FLAT_DIR)/$*)

# The partition's port net hit_ready at ten times its extracted capacitance
# in u_engine2 must fail setup on the paths that leave through it, and
# u_engine3 without parasitics must fail the annotation count.
check-flat-fault:
	@mkdir -p $(FLAT_FAULTS)
	python3 tests/levels/make_fault.py --spef $(BUILD)/map_engine/final_slow.spef --net hit_ready --factor 10 \
	  --out $(FLAT_FAULTS)/map_engine_slow.spef
	@$(flat_memory)
	@$(call check_expect_failure,flat fault capacitance,( $(call flat_run,slow,func,$(call flat_spefs,slow,u_engine2,$(FLAT_FAULTS)/map_engine_slow.spef),$(FLAT_FAULTS)/capacitance) ),$(FLAT_FAULTS)/capacitance/flat.log,'failed  setup WNS -' 'out of  -[0-9.]* *u_engine2 > top')
	@$(flat_memory)
	@$(call check_expect_failure,flat fault parasitics,( $(call flat_run,slow,func,$(call flat_spefs,slow,u_engine3,),$(FLAT_FAULTS)/unread) ),$(FLAT_FAULTS)/unread/flat.log,'drivers without parasitics.*u_engine3/')

# Memory test on the routed netlist

# $(call mbist_run,MODELS,FOLDER)
mbist_run       = mkdir -p $(2); \
                  for file in $(XCHECK_CELLS) $(1) $(MBIST_NETLISTS) tests/mbist_gate/rsm_top_mbist.sv; do \
                    if [ ! -f $$file ]; then echo "FAIL mbist_gate: no file $$file" >&2; exit 1; fi; \
                    realpath $$file; \
                  done > $(2)/files.f; \
                  start=$$(date +%s); \
                  $(call mbist_sim_cmd,$(2)/files.f,$(2)/sim.log); \
                  status=$$?; grep -E '^(mbist_gate|fakeram|PASS |FAIL )' $(2)/sim.log; \
                  echo "mbist_gate: $$(( $$(date +%s) - start )) s, exit $$status"; \
                  if ! grep -q '^PASS mbist_gate:' $(2)/sim.log || [ $$status -ne 0 ]; then \
                    grep -q '^FAIL mbist_gate:' $(2)/sim.log || { tail -n 5 $(2)/sim.log; \
                      echo "FAIL mbist_gate: no verdict (exit $$status), see $(2)/sim.log"; }; \
                    false; \
                  fi

check-mbist-gate: $(XCHECK_CELLS)
	@$(call input_times,$(MBIST_NETLISTS))
	@$(call mbist_run,$(MBIST_MODELS),$(MBIST_DIR))

# Row 37 of bank 5 in u_engine2 holds bit 11 at 1 in a copy of the bank
# model, so the fail map must name bit 51 (10 + 18 x 2 + 5) and no other.
check-mbist-gate-fault: $(XCHECK_CELLS)
	@mkdir -p $(MBIST_DIR)/fault
	python3 tests/mbist_gate/make_fault.py --model tb/models/fakeram_256x64.sv --part u_engine2 \
	  --part 'g_bank[5].' --row 37 --bit 11 --out $(MBIST_DIR)/fault/fakeram_256x64.sv
	@$(call check_expect_failure,mbist_gate fault,( $(call mbist_run,$(MBIST_DIR)/fault/fakeram_256x64.sv $(filter-out %/fakeram_256x64.sv,$(MBIST_MODELS)),$(MBIST_DIR)/fault) ),$(MBIST_DIR)/fault/sim.log,'fail map bit 51: u_engine2 histogram bank 5$$' 'failing macros: 1$$' '^FAIL mbist_gate')

# -----------------------------------------------------------------------------
# Own check of the clock trees
# -----------------------------------------------------------------------------

include tools/clocks.mk

# -----------------------------------------------------------------------------
# Crosstalk estimate
# -----------------------------------------------------------------------------

# An estimate of the delay that switching neighbours add or remove on both
# levels, for the record: sign-off has no crosstalk analysis.
include tools/crosstalk.mk
