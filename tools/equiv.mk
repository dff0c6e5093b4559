# =============================================================================
# equiv.mk : eqcheck of the final netlists against the RTL
# =============================================================================

EQUIV_EXE     ?= eqcheck
REF_EXE       ?= $(SYNTH_EXE)
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_BUDGET  ?= 900

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

equiv_comma  := ,
equiv_empty  :=
equiv_space  := $(equiv_empty) $(equiv_empty)

EQUIV_LIBS     = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_LIB_LIST = $(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(EQUIV_LIBS)))

# The RTL ties the scan outputs low, and the chains drive them in the
# netlist, so they leave both designs. The lock-up latches at the chain ends
# have no partner in the RTL and would trip the control rule, so their
# outputs are tied low in the copy. Shift is held off, so no other cell
# reads them.
EQUIV_SCAN_PORTS = scan_out
EQUIV_LOCKUPS    = scan_chain[0-9]+_lockup\w*

# $(call equiv_clocks,LEVEL)
equiv_clocks  = $(shell python3 -c "import json, sys; print(' '.join(c['port'] for c in json.load(open(sys.argv[1]))['clocks']))" $(call design_file,$(1)))

# Glitches are judged only with one clock, as eqcheck asks.
# $(call equiv_job,LEVEL,HINTS)
equiv_job     = sed -e "s|@TOP@|$(1)|g" \
                    -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" \
                    -e "s|@CLOCKS@|$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(call equiv_clocks,$(1))))|" \
                    -e "s|@CONTROL_RULE@|$(if $(word 2,$(call equiv_clocks,$(1))),off,on)|" \
                    -e "s|@HINTS@|$(2)|" \
                    -e "s|@THREADS@|$(THREADS)|" \
                    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
                    tools/equiv.yaml

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of the folder, with the inputs in in/.
# The stage files of synthesis guide the search where they exist.
# $(call equiv_run,LEVEL,NETLIST,FOLDER,EDIT_OPTIONS,REPORT_OPTIONS)
equiv_run     = folder=$$(realpath -m $(3)); \
                rm -rf $$folder; mkdir -p $$folder/in || exit 1; \
                if [ ! -f $(2) ]; then echo "FAIL equiv $(1): no netlist $(2)"; exit 1; fi; \
                for source in $(SOURCES_$(1)); do \
                  if [ $$source -nt $(2) ]; then echo "note equiv $(1): $(2) is older than $$source"; fi; \
                done; \
                $(REF_EXE) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) \
                  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) \
                  --findings $$folder/in/findings.txt --threads $(THREADS) -o $$folder/in/ref.v \
                  $(SOURCES_$(1)) > $$folder/ref.log 2>&1 \
                  || { tail -n 20 $$folder/ref.log; echo "FAIL equiv $(1): no reference, see $$folder/ref.log"; exit 1; }; \
                python3 tests/equiv/edit_netlist.py --netlist $(2) --top $(1) \
                  $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) --tie-low '$(EQUIV_LOCKUPS)' $(4) \
                  --out $$folder/in/net.v > $$folder/edit.log 2>&1; status=$$?; cat $$folder/edit.log; \
                [ $$status -eq 0 ] || { echo "FAIL equiv $(1): no netlist copy"; exit 1; }; \
                hints=; \
                if [ -d $(BUILD)/$(1)/1_synth_stages ]; then \
                  cp -r $(BUILD)/$(1)/1_synth_stages $$folder/in/stages && hints="'in/stages'"; \
                else \
                  echo "note equiv $(1): no stage files in $(BUILD)/$(1)/1_synth_stages, so the search has no hints"; \
                fi; \
                $(call equiv_job,$(1),$$hints) > $$folder/job.yaml || exit 1; \
                start=$$(date +%s); \
                ( cd $$folder && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
                echo "equiv $(1): eqcheck ended in $$(( $$(date +%s) - start )) s"; \
                python3 tools/equiv_report.py --level $(1) --folder $$folder --status $$status $(5)
