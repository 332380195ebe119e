# Equivalence check settings

# The stages come from synthesis (tools/synth.tcl) and guide the pairing of
# registers. The work folder must lie outside any link, so it is resolved.
EQCHECK_STAGES = $(RESULTS_DIR)/synth_stages
EQ_WORK ?= $(RESULTS_DIR)/eqcheck
EQCHECK_WORK = $(EQ_WORK)
EQ_THREADS ?= 4
export EQCHECK_THREADS = $(EQ_THREADS)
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

# The names that the rest of the project uses: the command, the stages, the
# work folder (EQ_WORK), the threads (EQ_THREADS) and an earlier proof of the
# placed netlist that the layout route may take as its first link
# (EQ_PLACED_PROOF), with the placed netlist that it proved (EQ_PLACED, by
# default placed.v beside the netlist).
EQUIVALENCE = $(EQCHECK)
EQ_STAGES = $(EQCHECK_STAGES)
export EQCHECK_PLACED_PROOF = $(EQ_PLACED_PROOF)
export EQCHECK_PLACED = $(EQ_PLACED)
