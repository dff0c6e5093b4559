# =============================================================================
# scan.mk : simulator command of the scan shift check
# =============================================================================

SIM_EXE       ?= poppy

# The netlist runs without timing. The bench ends with an error when any
# chain fails, and the run then exits 1.
# $(call scan_sim_cmd,FILE_LIST,LOG)
scan_sim_cmd   = $(SIM_EXE) sim -f $(1) --top tb -nospecify --threads $(THREADS) > $(2) 2>&1
