# =============================================================================
# levels.mk : tool commands of the checks on routed netlists
# =============================================================================

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# laypnr times the top and the four partitions flat from Liberty alone, one
# corner and one mode a session, each in about 25 s and 2.2 GB.
# $(call flat_timing_cmd,LOG)
flat_timing_cmd = $(ROUTER_EXE) -threads $(THREADS) -no_init -no_splash -exit tests/levels/flat_timing.tcl > $(1) 2>&1

# -----------------------------------------------------------------------------
# Memory test on the routed netlist
# -----------------------------------------------------------------------------

SIM_EXE       ?= poppy
MBIST_TIMEOUT ?= 900

# Poppy runs the flat netlist from X without timing, and the bench ends with
# an error when the test fails, so the run exits 1. A run that outlasts the
# time-out exits 124. The seed fixes the macros' random power-up contents.
# Poppy compiles and runs the whole test in about 20 s and 0.9 GB, so
# Verilator was not needed.
# $(call mbist_sim_cmd,FILE_LIST,LOG)
mbist_sim_cmd = timeout $(MBIST_TIMEOUT) $(SIM_EXE) sim -f $(1) --top tb -nospecify --threads $(THREADS) \
                --seed 1 > $(2) 2>&1
