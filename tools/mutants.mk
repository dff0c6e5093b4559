# =============================================================================
# mutants.mk : eqcheck of surviving mutants against the RTL
# =============================================================================

MUTANT_EQUIV_DIR    ?= $(CHECK_DIR)/mutants/equiv
MUTANT_EQUIV_BUDGET ?= 300
MUTANT_EQUIV_LIBS    = $(SLOW_LIBS) $(MACRO_LIBS)

mutant_comma := ,
mutant_empty :=
mutant_space := $(mutant_empty) $(mutant_empty)

# $(call mutant_job,TOP)
mutant_job   = sed -e "s|@TOP@|$(1)|g" \
                   -e "s|@LIBS@|$(subst $(mutant_space),$(mutant_comma) ,$(patsubst %,'%',$(MUTANT_EQUIV_LIBS)))|" \
                   -e "s|@THREADS@|$(THREADS)|" \
                   -e "s|@BUDGET@|$(MUTANT_EQUIV_BUDGET)|" \
                   tools/mutant_equiv.yaml

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# The reference is the unchanged RTL as gatesyn ref writes it, and the
# candidate the mutated copy as gatesyn builds it, both at the module that
# the proof compares. eqcheck takes its inputs one folder below the real
# path of its working folder. Only exit 0 passes: exit 2 is no answer.
# $(call mutant_equiv_run,MUTANT)
mutant_equiv_run = folder=$$(realpath -m $(MUTANT_EQUIV_DIR)/$(1)); \
                   rm -rf $$folder; mkdir -p $$folder/in || exit 1; \
                   top=$$(python3 tests/mutants/make_mutant.py --mutant $(1) --top) || exit 1; \
                   original=$$(python3 tests/mutants/make_mutant.py --mutant $(1) --original --out-dir $$folder/original) || exit 1; \
                   mutated=$$(python3 tests/mutants/make_mutant.py --mutant $(1) --out-dir $$folder/mutant) || exit 1; \
                   $(SYNTH_EXE) ref --top $$top $(addprefix --lib ,$(MUTANT_EQUIV_LIBS)) --threads $(THREADS) \
                     --findings $$folder/in/findings.txt -o $$folder/in/ref.v $$original > $$folder/ref.log 2>&1 \
                     || { tail -n 20 $$folder/ref.log; echo "FAIL mutant equiv $(1): no reference, see $$folder/ref.log"; exit 1; }; \
                   $(SYNTH_EXE) --top $$top $(addprefix --lib ,$(MUTANT_EQUIV_LIBS)) $(foreach pattern,$(SYNTH_DONT_USE),--dont-use '$(pattern)') \
                     --threads $(THREADS) --same-polarity -o $$folder/in/net.v $$mutated > $$folder/synth.log 2>&1 \
                     || { tail -n 20 $$folder/synth.log; echo "FAIL mutant equiv $(1): no netlist, see $$folder/synth.log"; exit 1; }; \
                   $(call mutant_job,$$top) > $$folder/job.yaml || exit 1; \
                   start=$$(date +%s); \
                   ( cd $$folder && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
                   verdict=$$(grep -o 'Verdict: .*' $$folder/eqcheck.out | tail -n 1); \
                   echo "mutant equiv $(1): eqcheck on $$top ended in $$(( $$(date +%s) - start )) s with exit $$status"; \
                   if [ $$status -eq 0 ]; then echo "PASS mutant equiv $(1): $$verdict"; \
                   else echo "FAIL mutant equiv $(1): $${verdict:-no verdict, see $$folder/eqcheck.out}"; exit 1; fi
