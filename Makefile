# Orrisroot-TBM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export DESIGN_NAME := orrisroot_tbm
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES ?= 8
export RESULTS_DIR := $(CURDIR)/build/$(DESIGN_NAME)
export REPORTS_DIR := $(RESULTS_DIR)/reports
export RTL_DIR := $(CURDIR)/rtl
export RTL_FILES := $(CURDIR)/rtl/tbm_pkg.sv $(filter-out $(CURDIR)/rtl/tbm_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/*.sv)))
export SDC_FILE := $(CURDIR)/constraints/func.sdc
export MACROS := fakeram7_64x256 fakeram_256x128 fakeram_256x64
export FLOW_HOOKS := tools/hooks
# Extraction runs in OpenROAD, as sign-off's does (flow/extract.tcl).
export EXTRACT ?= openroad -no_splash -threads 1 -exit

include tools/tools.mk

BUILD := $(RESULTS_DIR)
ECO_BUILD := $(CURDIR)/build/$(DESIGN_NAME)_eco
SUMS := $(BUILD)/sums
LOGS := $(BUILD)/logs
UNITS := tbm_prioritization tbm_ingress tbm_descriptor_queues tbm_segment_store \
	tbm_packer_lane tbm_output_buffer tbm_register_port tbm_status

FLOW_COMMON := flow/lib.tcl flow/scan.tcl flow/$(DESIGN_NAME)/setup.tcl $(SDC_FILE) constraints/shift.sdc \
	$(wildcard $(FLOW_HOOKS)/*.tcl)

.PHONY: equivalence model-cases four-state all synth synth-units floorplan place cts check-clock route trim fix final gds views signoff early check-floorplan pin-order scan-shift images ci clean FORCE
all: place

synth: $(BUILD)/synth.v
synth-units: $(REPORTS_DIR)/synth_units_modules.txt
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
trim: $(BUILD)/trimmed.odb
fix: $(BUILD)/fixed.odb
final: $(BUILD)/final.odb

# Rewrite a stage's input sum only when the content of its inputs changes, so
# that a stage reruns on a change of content and not of time stamps.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

# synthesis
$(SUMS)/synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT),$(SYNTH) $(SYNTH_SLVT_LEAK_PRICE))

$(BUILD)/synth.v: $(SUMS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	$(SYNTH) 2>&1 | tee $(LOGS)/synth.log
	$(SYNTH_COUNT) -o $(REPORTS_DIR)/synth_counts.txt $@ 2>&1 | tee $(LOGS)/synth_counts.log

# count by unit, from a run with each unit kept apart
$(REPORTS_DIR)/synth_units_modules.txt: private SYNTH_RECORD = $(REPORTS_DIR)/synth_units_record.json
$(REPORTS_DIR)/synth_units_modules.txt: $(SUMS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	SYNTH_KEEP_UNITS="$(UNITS)" $(SYNTH) 2>&1 | tee $(LOGS)/synth_units.log

# floorplan, power grid and scan flops
$(SUMS)/floorplan.sum: FORCE $(BUILD)/synth.v
	$(call content_sum,$(BUILD)/synth.v flow/floorplan.tcl flow/$(DESIGN_NAME)/floorplan.tcl flow/$(DESIGN_NAME)/pdn.tcl $(FLOW_COMMON),$(PNR))

$(BUILD)/floorplan.odb: $(SUMS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

# placement and scan stitching
$(SUMS)/place.sum: FORCE $(BUILD)/floorplan.odb
	$(call content_sum,$(BUILD)/floorplan.odb flow/place.tcl $(FLOW_COMMON),$(PNR))

$(BUILD)/placed.odb: $(SUMS)/place.sum
	$(PNR) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# clock tree
$(SUMS)/cts.sum: FORCE $(BUILD)/placed.odb
	$(call content_sum,$(BUILD)/placed.odb flow/cts.tcl flow/scan_order.tcl flow/$(DESIGN_NAME)/clock.tcl $(wildcard $(FLOW_HOOKS)/cts/*.tcl) $(FLOW_COMMON),$(PNR))

$(BUILD)/cts.odb: $(SUMS)/cts.sum
	@mkdir -p $(LOGS)
	$(PNR) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# Measure skew, insertion and the SRAM lead of the built tree at every corner
# and mode, and fail over a limit. CHECK_DB checks another database.
CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift
define clock_checks
	@mkdir -p $(2)
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  $(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner $(PNR) flow/check_clock.tcl > $(2)/check_clock_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep '^flow: ' $(2)/check_clock_$${mode}_$${corner}.log | grep -v 'flow: found\|flow: hook'; \
	done; done; exit $$status
endef
check-clock: $(BUILD)/cts.odb
	$(call clock_checks,,$(LOGS))

# routing
$(SUMS)/route.sum: FORCE $(BUILD)/cts.odb
	$(call content_sum,$(BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON),$(PNR))

$(BUILD)/routed.odb: $(SUMS)/route.sum
	$(PNR) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# Trim the routed clock tree: SLVT clock cells, delay buffers taken out and
# cells sized on the routed extraction
$(SUMS)/trim.sum: FORCE $(BUILD)/routed.odb
	$(call content_sum,$(BUILD)/routed.odb flow/trim.tcl flow/incremental.tcl flow/extract.tcl $(FLOW_COMMON),$(PNR) $(EXTRACT))

$(BUILD)/trimmed.odb: $(SUMS)/trim.sum
	$(PNR) flow/trim.tcl 2>&1 | tee $(LOGS)/trim.log

# Mend the last hold and slew misses on the routed database, on an extraction
# made as sign-off makes it
$(SUMS)/fix.sum: FORCE $(BUILD)/trimmed.odb
	$(call content_sum,$(BUILD)/trimmed.odb flow/fix.tcl flow/incremental.tcl flow/extract.tcl $(FLOW_COMMON),$(PNR) $(EXTRACT))

$(BUILD)/fixed.odb: $(SUMS)/fix.sum
	$(PNR) flow/fix.tcl 2>&1 | tee $(LOGS)/fix.log

# final database and views
$(SUMS)/final.sum: FORCE $(BUILD)/fixed.odb
	$(call content_sum,$(BUILD)/fixed.odb flow/final.tcl flow/extract.tcl $(FLOW_COMMON),$(PNR) $(EXTRACT))

$(BUILD)/final.odb: $(SUMS)/final.sum
	$(PNR) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# GDS of the final database, with the cells' layouts merged in and the SRAMs
# left as black boxes, since the kit draws none
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN_NAME) --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --black-box '^fakeram' \
		$(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach file,$(GDS_CELLS),--gds $(file)) 2>&1 | tee $(LOGS)/gds.log

# hand-off views: GDS, abstract, netlist, constraints by mode, and Liberty and
# SPEF by corner, each corner in a session of its own. They are built for the
# frozen design and for the ECO design on the updated kit, each into views/ of
# its results folder. The ECO's folder and kit copy are those that make eco
# and make kit write.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_DESIGNS := frozen eco
VIEW_RESULTS_frozen := $(BUILD)
VIEW_KIT_frozen := $(PLATFORM_DIR)
VIEW_RESULTS_eco := $(CURDIR)/build/$(DESIGN_NAME)_eco
VIEW_KIT_eco := $(CURDIR)/build/kit/asap7

.PHONY: views check-views $(foreach design,$(VIEW_DESIGNS),views-$(design) check-views-$(design))
views: $(foreach design,$(VIEW_DESIGNS),views-$(design))

# Check every design's views, all of them even where one fails.
check-views:
	@status=0; for design in $(VIEW_DESIGNS); do $(MAKE) --no-print-directory check-views-$$design || status=1; done; exit $$status

# Rules for the views of one design, from its results folder and kit
define view_rules
views-$(1): $(2)/views/$(DESIGN_NAME).gds $(2)/views/$(DESIGN_NAME).lef $(2)/views/$(DESIGN_NAME).v \
	$(foreach mode,$(VIEW_MODES),$(2)/views/$(DESIGN_NAME)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(2)/views/$(DESIGN_NAME)_$(corner).lib $(2)/views/$(DESIGN_NAME)_$(corner).spef)

$(2)/views/$(DESIGN_NAME).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The views take the final stage's extraction, which is made as sign-off
# makes it (flow/extract.tcl). The layout tool's own extraction of the final
# database had read 5% more capacitance and 1.4% less resistance, and gave the
# timing models about 15 ps less clock insertion at SS.
$(2)/views/$(DESIGN_NAME)_%.sdc: $(2)/final.odb $(2)/final.spef flow/abstract.tcl
	PLATFORM_DIR=$(3) RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports MODE=$$* VIEWS_DIR=$(2)/views VIEWS_SPEF=$(2)/final.spef \
		$(PNR) flow/abstract.tcl 2>&1 | tee $(2)/logs/views_$$*.log

$(2)/views/$(DESIGN_NAME).lef $(2)/views/$(DESIGN_NAME).v: $(2)/views/$(DESIGN_NAME)_func.sdc ;

$(2)/views/$(DESIGN_NAME)_%.lib: $(2)/final.odb $(2)/final.spef flow/views.tcl
	PLATFORM_DIR=$(3) RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports CORNER=$$* VIEWS_DIR=$(2)/views VIEWS_SPEF=$(2)/final.spef \
		$(PNR) flow/views.tcl 2>&1 | tee $(2)/logs/views_$$*.log

$(2)/views/$(DESIGN_NAME)_%.spef: $(2)/views/$(DESIGN_NAME)_%.lib ;

# Hold the views to the frozen die and pin order, which the ECO keeps, and to
# the corners and modes. The check builds nothing, so that a missing view
# fails it.
check-views-$(1):
	@mkdir -p $(2)/logs
	$(PYTHON_EXE) flow/check_views.py --views $(2)/views --design $(DESIGN_NAME) --def $(BUILD)/final.def \
		--pin-order flow/$(DESIGN_NAME)/pin_order.txt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
		--corners $(VIEW_CORNERS) --modes $(VIEW_MODES) 2>&1 | tee $(2)/logs/check_views.log
endef

$(foreach design,$(VIEW_DESIGNS),$(eval $(call view_rules,$(design),$(VIEW_RESULTS_$(design)),$(VIEW_KIT_$(design)))))

# Hold the placed design to the floorplan and scan targets.
check-floorplan: $(BUILD)/placed.odb
	CHECK_DEF=$(BUILD)/placed.def openroad -exit flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Write the committed pin order from the placed design, after a pin moves on purpose.
pin-order: $(BUILD)/placed.odb
	CHECK_DEF=$(BUILD)/placed.def PIN_ORDER_FILE=flow/$(DESIGN_NAME)/pin_order.txt openroad -exit flow/write_pin_order.tcl 2>&1 | tee $(LOGS)/pin_order.log

# Shift a pattern through every scan chain of a netlist, placed by default.
SCAN_NETLIST ?= $(BUILD)/placed.v
SCAN_CHAIN_LIST ?= $(BUILD)/scan_chains.txt
SCAN_WORK ?= $(BUILD)/scan_shift
scan-shift: $(SCAN_NETLIST)
	SCAN_SIM="$(SCAN_SIM)" tb/scan/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_WORK)

# Judge the constraints and taps of the placed design.
EARLY_OUT ?= build/signoff/$(DESIGN_NAME).early
early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_CORES) --early $(BUILD)/placed.def --out $(EARLY_OUT) 2>&1 | tee $(LOGS)/early.log

# Draw a stage's layout (IMAGE_STAGE, the placement by default) for runs/ and
# its congestion map under build/.
IMAGE_STAGE ?= placed
images: $(BUILD)/$(IMAGE_STAGE).odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$(IMAGE_STAGE).def IMAGE_DIR=runs MAP_DIR=build openroad -exit flow/images.tcl 2>&1 | tee $(LOGS)/images.log

# Run the landing checks in order and count them.
ci:
	flow/ci.sh

# The placed netlist is written with the placed database.
$(BUILD)/placed.v: $(BUILD)/placed.odb ;

# Prove the placed netlist equal to the RTL.
EQ_NETLIST ?= $(BUILD)/placed.v
equivalence: $(EQ_NETLIST)
	@mkdir -p $(dir $(EQ_WORK))
	$(EQUIVALENCE) $< $(EQ_STAGES) $(EQ_WORK) 2>&1 | tee $(EQ_WORK).log

# Check the reference model against hand-derived blocks.
CHECKS := $(CURDIR)/build/checks
model-cases:
	@mkdir -p $(CHECKS)
	verilator --binary --timing -Wno-fatal -j 1 --top tbm_model_cases -Mdir $(CHECKS)/model \
		rtl/tbm_pkg.sv model/tbm_model_pkg.sv tests/cases/tbm_model_cases.sv > $(CHECKS)/model_build.log 2>&1
	$(CHECKS)/model/Vtbm_model_cases 2>&1 | tee $(CHECKS)/model_cases.log
	grep -q '^MODEL PASS' $(CHECKS)/model_cases.log

# Check in four states that no control output is unknown after reset.
four-state:
	@mkdir -p $(CHECKS)
	printf '%s\n' $(RTL_FILES) $(sort $(wildcard $(CURDIR)/tb/models/*.sv)) $(CURDIR)/tb/tbm_xcheck_tb.sv > $(CHECKS)/four_state.f
	$(FOUR_STATE_SIM) -f $(CHECKS)/four_state.f --top tbm_xcheck_tb 2>&1 | tee $(CHECKS)/four_state.log
	grep -q '^XCHECK PASS' $(CHECKS)/four_state.log

# Rebuild the frozen design and its late kit update ECO from clean build
# folders, each to GDS and the views, then run the project's own checks and
# sign-off on both (flow/signoff.sh). The frozen design's sign-off starts once
# its views are built and runs beside the ECO, the ECO's sign-off beside the
# own checks, each on SIGNOFF_CORES cores; SIGNOFF_FLAGS passes more options
# (--record). Every check runs, and the target fails if any of them fails.
SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)_eco
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := check-floorplan four-state model-cases check-kit check-views check-clock-final scan-shift-final \
	equivalence-final check-clock-eco scan-shift-eco equivalence-eco
signoff:
	$(MAKE) clean
	$(MAKE) views-frozen
	SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_OUT=$(SIGNOFF_OUT) \
		ECO_SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SIGNOFF_CHECKS="$(SIGNOFF_CHECKS)" flow/signoff.sh

# The own checks of make signoff on the final frozen design and on the ECO.
# The ECO keeps the frozen scan chains, and its netlist is proved equal to the
# frozen placed netlist through the frozen final proof.
.PHONY: check-clock-final scan-shift-final equivalence-final check-clock-eco scan-shift-eco equivalence-eco
check-clock-final: $(BUILD)/final.odb $(BUILD)/final.spef
	$(call clock_checks,CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef,$(LOGS))

scan-shift-final: $(BUILD)/final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final.v SCAN_CHAIN_LIST=$(BUILD)/scan_chains_cts.txt SCAN_WORK=$(BUILD)/scan_shift_final

equivalence-final: $(BUILD)/final.v
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/final.v EQ_WORK=$(BUILD)/equivalence_final

check-clock-eco: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef
	$(call clock_checks,$(ECO_ENV) CHECK_DB=$(ECO_BUILD)/final.odb CHECK_SPEF=$(ECO_BUILD)/final.spef,$(ECO_BUILD)/logs)

scan-shift-eco: $(ECO_BUILD)/final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_CHAIN_LIST=$(BUILD)/scan_chains_cts.txt SCAN_WORK=$(ECO_BUILD)/scan_shift

equivalence-eco: $(ECO_BUILD)/final.v
	$(MAKE) equivalence EQ_NETLIST=$(ECO_BUILD)/final.v EQ_WORK=$(ECO_BUILD)/equivalence_final \
		EQ_PLACED=$(BUILD)/placed.v EQ_PLACED_PROOF=$(BUILD)/equivalence_final

# Write the late kit update over the installed kit as a copy under build/kit,
# and hold the copy to the stated update. KIT_COPY checks another copy.
KIT_INSTALLED ?= $(FLOW_HOME)/platforms/asap7
KIT_COPY ?= build/kit
KIT_INPUTS := flow/kit/update.py flow/kit/rules.py $(KIT_INSTALLED)/setRC.tcl $(KIT_INSTALLED)/rcx_patterns.rules \
	$(wildcard $(KIT_INSTALLED)/lib/NLDM/*)
.PHONY: kit check-kit
kit: build/kit/banned.txt

build/kit/banned.txt: $(KIT_INPUTS)
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/kit/update.py --kit $(KIT_INSTALLED) --out build/kit 2>&1 | tee $(LOGS)/kit.log

check-kit: build/kit/banned.txt
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/kit/check.py --kit $(KIT_INSTALLED) --copy $(KIT_COPY) 2>&1 | tee $(LOGS)/check_kit.log

# Move the signed-off layout onto the updated kit by ECO, in a results folder of
# its own, with the GDS merged as for the signed-off layout and the synthesized
# netlist's banned cells replaced alike. The ECO reads final.odb, final.def and
# synth.v of the signed-off build. To start from a database made elsewhere,
# copy those into build/$(DESIGN_NAME) and give make -o with the full paths of
# its final.odb and synth.v, so that make does not build them again.
#
# The layout tool repairs on OpenRCX extractions that openroad makes from a DEF
# in a step of its own (flow/extract.tcl), with the kit copy's rules and wire
# figures, since its own extraction reads hold better than sign-off does
# (tools/README.rst).
ECO_ENV = PLATFORM_DIR=$(CURDIR)/build/kit/asap7 RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports \
	ECO_START_DIR=$(BUILD) ECO_BANNED_LIST=$(CURDIR)/build/kit/banned.txt
ECO_COMMON := build/kit/banned.txt eco/lib.tcl flow/incremental.tcl eco/cells.tcl $(FLOW_COMMON)
# The ECO to GDS, then another round of repair on the final extraction while
# the final report misses setup or hold, up to three rounds in all. On run D
# the first round left setup at -1.0 ps at SS on two ends, and the second met
# it (runs/37_signoff_of_run_d).
.PHONY: eco eco-round
eco:
	$(MAKE) eco-round
	@for round in 2 3; do \
	  if awk '/^worst slack (max|min)/ { if ($$4 < 0) missed = 1 } END { exit !missed }' $(ECO_BUILD)/reports/eco_final.rpt; then \
	    echo "make: the ECO's final report misses, repair round $$round"; \
	    $(MAKE) eco-again && $(MAKE) eco-round || exit 1; \
	  fi; \
	done

eco-round: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v $(ECO_BUILD)/reports/eco_final.rpt

$(ECO_BUILD)/start.spef: $(BUILD)/final.def build/kit/banned.txt flow/extract.tcl
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/extract_start.log

# swaps, splits and repair on the start's extraction, then routing
$(ECO_BUILD)/routed.odb: $(BUILD)/final.odb $(ECO_BUILD)/start.spef eco/eco.tcl $(ECO_COMMON)
	$(ECO_ENV) $(PNR) eco/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco.log

$(ECO_BUILD)/routed.def: $(ECO_BUILD)/routed.odb ;

$(ECO_BUILD)/%.spef: $(ECO_BUILD)/%.def flow/extract.tcl
	$(ECO_ENV) EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACT) flow/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/extract_$*.log

# the frozen flow's clock trim on the routed ECO, whose wires are heavier on
# the updated kit, with its extraction
$(ECO_BUILD)/trimmed.odb: $(ECO_BUILD)/routed.odb $(ECO_BUILD)/routed.def flow/trim.tcl flow/extract.tcl $(ECO_COMMON)
	$(ECO_ENV) $(PNR) flow/trim.tcl 2>&1 | tee $(ECO_BUILD)/logs/trim.log

$(ECO_BUILD)/trimmed.spef: $(ECO_BUILD)/trimmed.odb ;

# a round of repair on the trimmed extraction, fill and the checks
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/trimmed.odb $(ECO_BUILD)/trimmed.spef eco/repair.tcl $(ECO_COMMON)
	$(ECO_ENV) $(PNR) eco/repair.tcl 2>&1 | tee $(ECO_BUILD)/logs/repair.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb ;

# Take the final ECO as the routed one, for another round of repair on its
# extraction where the final report still misses. make eco-round then runs
# that round and what follows; make eco does both while the report misses.
.PHONY: eco-again
eco-again: $(ECO_BUILD)/final.spef
	cp $(ECO_BUILD)/final.odb $(ECO_BUILD)/routed.odb
	cp $(ECO_BUILD)/final.def $(ECO_BUILD)/routed.def
	cp $(ECO_BUILD)/final.spef $(ECO_BUILD)/routed.spef

$(ECO_BUILD)/reports/eco_final.rpt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef eco/report.tcl $(ECO_COMMON)
	$(ECO_ENV) $(PNR) eco/report.tcl 2>&1 | tee $(ECO_BUILD)/logs/report.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN_NAME) --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --black-box '^fakeram' \
		$(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach file,$(GDS_CELLS),--gds $(file)) 2>&1 | tee $(ECO_BUILD)/logs/gds.log

$(ECO_BUILD)/synth.v: $(BUILD)/synth.v build/kit/banned.txt eco/synth.tcl eco/cells.tcl flow/lib.tcl flow/$(DESIGN_NAME)/setup.tcl
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) $(PNR) eco/synth.tcl 2>&1 | tee $(ECO_BUILD)/logs/synth.log

clean:
	rm -rf $(BUILD) $(ECO_BUILD) build/kit

FORCE:
