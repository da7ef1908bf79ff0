# ============================================================================
# Makefile : zlbp from RTL to placement
# ============================================================================

include tools/tools.mk

TOP     = zlbp
BUILD  ?= build/$(TOP)
RTL    ?= $(filter-out rtl/zlbp_pair.v,$(sort $(wildcard rtl/*.v)))
SDC     = $(wildcard constraints/*.sdc)
NETLIST = $(BUILD)/synth/$(TOP).v

FLOOR_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl
PLACE_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/place.tcl flow/scan.tcl

.PHONY: synth floorplan place early check-floorplan FORCE

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

# A sum file changes only when the content of its inputs does, so a stage is
# redone for a changed input and never for a newer date alone. A stage that
# fails removes its sum, so that the next call runs it again.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/synth.sum: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk

$(NETLIST): $(BUILD)/synth.sum
	$(SYNTH_RUN) $(BUILD)/synth $(TOP) $(RTL) > $(BUILD)/synth.log 2>&1 || (rm -f $<; tail -20 $(BUILD)/synth.log; false)

$(BUILD)/floorplan.sum: $(NETLIST) $(SDC) $(FLOOR_SCRIPTS) tools/tools.mk

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	NETLIST=$(NETLIST) OUT_DIR=$(BUILD) $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (rm -f $<; tail -20 $(BUILD)/floorplan.log; false)

$(BUILD)/place.sum: $(BUILD)/floorplan.odb $(SDC) $(PLACE_SCRIPTS) tools/tools.mk $(PNR_HOOK_FILES)

$(BUILD)/place.odb: $(BUILD)/place.sum
	OUT_DIR=$(BUILD) THREADS=$(THREADS) $(PNR_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || (rm -f $<; tail -20 $(BUILD)/place.log; false)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.def

check-floorplan: $(BUILD)/place.odb
	DEF=$(BUILD)/place.def $(PNR_RUN) flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Reset check
# ----------------------------------------------------------------------------

XRESET_FILES = tests/xreset/zlbp_xreset_tb.sv $(RTL) $(wildcard sim/macros/*.v) \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xreset

xreset:
	$(SIM_CHECK) zlbp_xreset_tb $(XRESET_FILES)

# ----------------------------------------------------------------------------
# Function, equivalence and the integration run
# ----------------------------------------------------------------------------

.PHONY: function model-check equiv ci

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff/function -j $(THREADS)

model-check:
	python3 model/zlbp_model.py --selftest
	python3 model/check_cases.py

equiv: $(NETLIST)
	$(EQUIV_CHECK) $(NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv

ci: model-check function xreset equiv early check-floorplan

# ----------------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------------

.PHONY: picture

picture: $(BUILD)/place.odb
	DEF=$(BUILD)/place.def PICTURE=runs/placement.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl
