# =============================================================================
# clocks.mk : clock tree check of both levels
# =============================================================================

# laypnr writes the clock arrival at every register and macro pin of one
# design at one corner. The partition alone takes about 4 s and 0.7 GB, the
# top with the partition's views the same, and the flat top 25 s and 2.2 GB.
# $(call clock_sinks_cmd,LOG)
clock_sinks_cmd = $(ROUTER_EXE) -threads $(THREADS) -no_init -no_splash -exit tests/clocks/clock_sinks.tcl > $(1) 2>&1

CLOCKS_DIR      = $(CHECK_DIR)/clocks
CLOCKS_FAULTS   = $(CLOCKS_DIR)/fault
CLOCKS_CORNERS  = slow fast
CLOCKS_RUNS     = $(foreach corner,$(CLOCKS_CORNERS),clocks-$(corner))
CLOCKS_TARGETS  = check-clocks check-clocks-fault $(CLOCKS_RUNS)

$(CLOCKS_TARGETS): THREADS = 4

# $(call clock_libs,CORNER)
clock_libs      = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(MACRO_LIBS)

# The partition is measured from its clock pin with a sharp edge, as its
# views are written, so it takes its functional constraints without drivers.
CLOCKS_PARTITION_SDC = constraints/map_engine/functional.sdc
CLOCKS_TOP_SDC       = constraints/rsm_top/func.sdc

# A table left from an earlier run is removed first, so that a session that
# stops leaves none for the report to read.
# $(call clock_session,NAME,DESIGN,CORNER,VIEWS,NETLISTS,SPEFS,SDC,TABLE)
clock_session   = rm -f $(8); \
                  CLOCKS_NAME="$(1)" CLOCKS_DESIGN=$(2) CLOCKS_LIBS="$(call clock_libs,$(3))" CLOCKS_VIEWS="$(4)" \
                  CLOCKS_NETLISTS="$(5)" CLOCKS_SPEFS="$(6)" CLOCKS_SDC="$(7)" CLOCKS_TABLE=$(8) \
                  CLOCKS_PORTS="clk axi_clk tck" CLOCKS_PARTITIONS=map_engine CLOCKS_SRAMS='fakeram*' \
                  $(call clock_sinks_cmd,$(basename $(8)).log); \
                  status=$$?; grep -E '^(clocks |FAIL )' $(basename $(8)).log; \
                  [ $$status -eq 0 ] || echo "clocks $(1): the session exited $$status, see $(basename $(8)).log"

# $(call clock_partition,CORNER,NETLIST,TABLE)
clock_partition = $(call clock_session,map_engine $(1),map_engine,$(1),,$(2),- $(BUILD)/map_engine/final_$(1).spef,$(CLOCKS_PARTITION_SDC),$(3))

# $(call clock_report,CORNER,ARGUMENTS,LOG)
clock_report    = python3 tests/clocks/clock_report.py --corner $(1) --instances $(FLAT_INSTANCES) $(2) | tee $(3)

.PHONY: $(CLOCKS_TARGETS)
check-clocks:
	@$(call input_times,$(FLAT_NETLISTS) $(foreach corner,$(CLOCKS_CORNERS),$(BLOCK_VIEWS)/map_engine_$(corner).lib \
	  $(foreach level,$(LEVELS),$(BUILD)/$(level)/final_$(corner).spef)))
	@failed=0; \
	for run in $(CLOCKS_RUNS); do \
	  $(MAKE) --no-print-directory $$run || failed=$$((failed + 1)); \
	done; \
	echo "clock trees: $$(( $(words $(CLOCKS_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Partition alone, top with the partition's views, then the flat top. The
# corners run one after the other to keep the flat session's memory alone.
$(CLOCKS_RUNS): clocks-%:
	@mkdir -p $(CLOCKS_DIR)/$*
	@$(call clock_partition,$*,$(BUILD)/map_engine/final.v,$(CLOCKS_DIR)/$*/map_engine.txt)
	@$(call clock_session,rsm_top $*,rsm_top,$*,$(BLOCK_VIEWS)/map_engine_$*.lib,$(BUILD)/rsm_top/final.v,- $(BUILD)/rsm_top/final_$*.spef,$(CLOCKS_TOP_SDC),$(CLOCKS_DIR)/$*/rsm_top.txt)
	@$(flat_memory)
	@$(call clock_session,flat $*,rsm_top,$*,,$(FLAT_NETLISTS),$(call flat_spefs,$*),$(CLOCKS_TOP_SDC),$(CLOCKS_DIR)/$*/flat.txt)
	@$(call clock_report,$*,--partition $(CLOCKS_DIR)/$*/map_engine.txt --top $(CLOCKS_DIR)/$*/rsm_top.txt \
	  --flat $(CLOCKS_DIR)/$*/flat.txt --view $(BLOCK_VIEWS)/map_engine_$*.lib,$(CLOCKS_DIR)/$*/report.txt)

# The partition at the slow corner twice. Its first SRAM clock buffer taken
# out of a copy of the netlist must leave that macro with no arrival, and a
# copy of the view that states 20 ps more maximum insertion than the layout
# has must disagree with it.
check-clocks-fault:
	@mkdir -p $(CLOCKS_FAULTS)
	@loads=$$(python3 tests/clocks/make_fault.py buffer --netlist $(BUILD)/map_engine/final.v \
	  --instance sram_clock_buffer_0 --out $(CLOCKS_FAULTS)/map_engine.v) || exit 1; \
	$(call check_expect_failure,clocks fault buffer,( $(call clock_partition,slow,$(CLOCKS_FAULTS)/map_engine.v,$(CLOCKS_FAULTS)/buffer.txt); \
	  $(call clock_report,slow,--partition $(CLOCKS_FAULTS)/buffer.txt --view $(BLOCK_VIEWS)/map_engine_slow.lib,$(CLOCKS_FAULTS)/buffer.log) ),$(CLOCKS_FAULTS)/buffer.log,"map_engine: no clock arrival at $$loads of " '^FAIL clocks slow')
	@python3 tests/clocks/make_fault.py view --lib $(BLOCK_VIEWS)/map_engine_slow.lib --add 20 \
	  --out $(CLOCKS_FAULTS)/map_engine_slow.lib || exit 1; \
	$(call check_expect_failure,clocks fault view,( $(call clock_partition,slow,$(BUILD)/map_engine/final.v,$(CLOCKS_FAULTS)/view.txt); \
	  $(call clock_report,slow,--partition $(CLOCKS_FAULTS)/view.txt --view $(CLOCKS_FAULTS)/map_engine_slow.lib,$(CLOCKS_FAULTS)/view.log) ),$(CLOCKS_FAULTS)/view.log,'map_engine: the view states max insertion [0-9.]* ps against [0-9.]* ps in the layout' '^FAIL clocks slow')
