# Tool commands and options

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
export SYNTH_SLVT_LEAK_PRICE ?= 0.3
SYNTH_RECORD = $(REPORTS_DIR)/synth_record.json
SYNTH = gatesyn --run-record $(SYNTH_RECORD) $(SYNTH_SCRIPT)
COUNT_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SYNTH_COUNT = gatesyn counts --top $(DESIGN_NAME) --threads $(NUM_CORES) \
	$(foreach lib,$(COUNT_LIBS),--lib $(lib)) $(foreach lib,$(MACRO_LIBS),--macro-lib $(lib))

# place and route
PNR = laypnr -exit

# four-state simulation
FOUR_STATE_SIM = poppy sim --threads 1 --build-threads 2

# scan shift simulation
SCAN_SIM = poppy sim -nospecify --threads 1 --build-threads 2

# equivalence
include tools/eqcheck.mk
