# Equivalence check settings

# The stages come from synthesis (tools/synth.tcl) and guide the pairing of
# registers. The work folder must lie outside any link, so it is resolved.
EQCHECK_STAGES = $(RESULTS_DIR)/synth_stages
EQCHECK_WORK = $(RESULTS_DIR)/eqcheck
export EQCHECK_THREADS ?= 4
export EQCHECK_WALL ?= 900
export EQCHECK_PARAMETERS ?= LANES=2
export EQCHECK_REMOVED_PORTS ?= scan_out

# The clock tree copies the clock gates and adds gates that are always enabled,
# which eqcheck cannot pair, so a netlist after it is proved through the placed
# netlist of its build (tools/README.rst).
EQCHECK_LAYOUT_NETLISTS = %/cts.v %/routed.v %/final.v
export EQCHECK_LAYOUT_WALL ?= 900
export EQCHECK_CONSTANTS ?= scan_en=0 test_mode=0
EQCHECK = $(if $(filter $(EQCHECK_LAYOUT_NETLISTS),$(EQ_NETLIST)),tools/eqcheck_layout.sh,tools/eqcheck.sh)
