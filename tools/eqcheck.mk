# Equivalence check settings

# The stages come from synthesis (tools/synth.tcl) and guide the pairing of
# registers. The work folder must lie outside any link, so it is resolved.
EQCHECK_STAGES = $(RESULTS_DIR)/synth_stages
EQCHECK_WORK = $(RESULTS_DIR)/eqcheck
export EQCHECK_THREADS ?= 4
export EQCHECK_WALL ?= 900
export EQCHECK_PARAMETERS ?= LANES=2
export EQCHECK_REMOVED_PORTS ?= scan_out
EQCHECK = tools/eqcheck.sh
