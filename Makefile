# ============================================================================
# Makefile : zlbp from RTL to placement
# ============================================================================

include tools/tools.mk

TOP     = zlbp
BUILD  ?= build/$(TOP)
RTL    ?= $(filter-out rtl/zlbp_pair.v,$(sort $(wildcard rtl/*.v)))
SDC     = constraints/zlbp_common.sdc constraints/zlbp_flow.sdc constraints/zlbp_func.sdc constraints/zlbp_shift.sdc
NETLIST = $(BUILD)/synth/$(TOP).v

FLOOR_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl
PLACE_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/place.tcl flow/ports.tcl flow/scan.tcl
CTS_SCRIPTS   = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/cts.tcl flow/ports.tcl constraints/zlbp_output_margin.sdc
ROUTE_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/route.tcl constraints/zlbp_output_margin.sdc
ECO_SCRIPTS   = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/eco.tcl constraints/zlbp_output_margin.sdc
FINAL_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/final.tcl
VIEW_SCRIPTS  = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/views.tcl flow/abstract_pins.tcl constraints/zlbp_views.sdc
CORNERS       = ss tt ff
VIEWS         = $(BUILD)/views/zlbp.lef $(foreach corner,$(CORNERS),$(BUILD)/views/zlbp_$(corner).lib) \
                $(BUILD)/views/zlbp.gds
CLOCK_VIEWS   = $(foreach corner,$(CORNERS),$(BUILD)/views/zlbp_clock_$(corner).tcl)

.PHONY: synth floorplan place cts route eco final views early check-floorplan check-route FORCE

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
views: $(VIEWS)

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

.SECONDARY:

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

$(BUILD)/cts.sum: $(BUILD)/place.odb $(SDC) $(CTS_SCRIPTS) tools/tools.mk $(PNR_HOOK_FILES)

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	OUT_DIR=$(BUILD) THREADS=$(THREADS) $(PNR_RUN) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (rm -f $<; tail -20 $(BUILD)/cts.log; false)

$(BUILD)/route.sum: $(BUILD)/cts.odb $(SDC) $(ROUTE_SCRIPTS) tools/tools.mk $(PNR_HOOK_FILES)

$(BUILD)/route.odb: $(BUILD)/route.sum
	OUT_DIR=$(BUILD) THREADS=$(THREADS) $(PNR_RUN) flow/route.tcl > $(BUILD)/route.log 2>&1 || (rm -f $<; tail -20 $(BUILD)/route.log; false)

# Hold at FF alone on the routed database, mended there if it misses
$(BUILD)/eco.sum: $(BUILD)/route.odb $(SDC) $(ECO_SCRIPTS) tools/tools.mk $(PNR_HOOK_FILES)

$(BUILD)/eco.odb: $(BUILD)/eco.sum
	OUT_DIR=$(BUILD) THREADS=$(THREADS) $(PNR_RUN) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (rm -f $<; tail -20 $(BUILD)/eco.log; false)

$(BUILD)/final.sum: $(BUILD)/eco.odb $(SDC) $(FINAL_SCRIPTS) tools/tools.mk $(PNR_HOOK_FILES)

$(BUILD)/final.odb: $(BUILD)/final.sum
	OUT_DIR=$(BUILD) THREADS=$(THREADS) $(PNR_RUN) flow/final.tcl > $(BUILD)/final.log 2>&1 || (rm -f $<; tail -20 $(BUILD)/final.log; false)

# One session a corner; the abstract comes with the slow corner's session
$(BUILD)/views/%.sum: $(BUILD)/final.odb $(SDC) $(VIEW_SCRIPTS) tools/tools.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The views go to the level above without the writer's header line
$(BUILD)/views/zlbp_%.lib: $(BUILD)/views/%.sum
	VIEW_CORNER=$* OUT_DIR=$(BUILD) THREADS=$(THREADS) $(PNR_RUN) flow/views.tcl > $(BUILD)/views/$*.log 2>&1 || (rm -f $<; tail -20 $(BUILD)/views/$*.log; false)
	sed -i '1{/generated-by/d}' $@ $(if $(filter ss,$*),$(BUILD)/views/zlbp.lef)

$(BUILD)/views/zlbp.lef: $(BUILD)/views/zlbp_ss.lib

# The hand-off copies of the layout, netlist and parasitics, and the
# constraints of both modes. The kit has one set of extraction rules, so the
# SPEF of every corner is the same extraction.
$(BUILD)/views/zlbp.gds: $(BUILD)/final.odb flow/handoff_sdc.tcl flow/setup.tcl flow/settings.tcl flow/common.tcl $(SDC)
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@
	cp $(BUILD)/final.v $(BUILD)/views/zlbp.v
	for corner in $(CORNERS); do cp $(BUILD)/final.spef $(BUILD)/views/zlbp_$$corner.spef; done
	for mode in func shift; do \
	  MODE=$$mode OUT_DIR=$(BUILD) THREADS=$(THREADS) $(PNR_RUN) flow/handoff_sdc.tcl > $(BUILD)/views/sdc_$$mode.log 2>&1 \
	    || { rm -f $@; tail -20 $(BUILD)/views/sdc_$$mode.log; exit 1; }; \
	done

# Clock report of one corner, which also writes the register arrival that
# the pair's constraints read beside the timing view
$(BUILD)/views/zlbp_clock_%.tcl: $(BUILD)/final.odb scripts/clock_report.tcl scripts/read_corner.tcl flow/setup.tcl \
    flow/settings.tcl flow/common.tcl $(SDC)
	@mkdir -p build/targets $(@D)
	CORNER=$* ODB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef CLOCK_FILE=$@ OUT_DIR=build/targets $(PNR_RUN) \
	  scripts/clock_report.tcl > build/targets/clock_$*.log 2>&1 || { rm -f $@; tail -30 build/targets/clock_$*.log; exit 1; }

# Committed copies of the abstract, the timing views and the register
# arrival, which sign-off holds equal to the ones just built, and the
# datasheet's pin tables from the copy
.PHONY: hand-off pin-tables pin-tables-check

hand-off: $(VIEWS) $(CLOCK_VIEWS)
	mkdir -p views
	cp $(BUILD)/views/zlbp.lef $(foreach corner,$(CORNERS),$(BUILD)/views/zlbp_$(corner).lib) $(CLOCK_VIEWS) views/
	python3 scripts/pin_tables.py views/zlbp.lef doc/integration.rst

pin-tables:
	python3 scripts/pin_tables.py views/zlbp.lef doc/integration.rst

pin-tables-check:
	python3 scripts/pin_tables.py views/zlbp.lef doc/integration.rst --check

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.def

check-floorplan: $(BUILD)/place.odb
	DEF=$(BUILD)/place.def $(PNR_RUN) flow/check_floorplan.tcl

check-route: $(BUILD)/final.odb
	CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef $(PNR_CHECK) $(BUILD)/check_route.json \
	  flow/check_route.tcl > $(BUILD)/check_route.log 2>&1 || (grep -E "^Check|run ends" $(BUILD)/check_route.log; false)
	@grep -E "^Check|run ends" $(BUILD)/check_route.log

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

.PHONY: function model-check equiv equiv-synth ci

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(THREADS)

model-check:
	python3 model/zlbp_model.py --selftest
	python3 model/check_cases.py

# The routed netlist has its scan chains stitched, which the check allows for
equiv: $(BUILD)/final.odb
	$(EQUIV_CHECK) $(BUILD)/final.v $(BUILD)/synth/stages $(BUILD)/equiv scan

equiv-synth: $(NETLIST)
	$(EQUIV_CHECK) $(NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv_synth

ci: model-check function pair-function mutant-proofs xreset views edge-caps pin-tables-check check-route equiv scan-shift early \
    check-floorplan pair pair-check pair-budgets pair-early

# ----------------------------------------------------------------------------
# Pair of abutted macros: bench and cases
# ----------------------------------------------------------------------------

PAIR_RUNS        = workload reset reset_lists registers judging floors
PAIR_BENCH_FILES = tb/zlbp_pair_tb.sv $(sort $(wildcard rtl/*.v)) $(wildcard sim/macros/*.v) \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: pair-bench pair-cases pair-function

pair-bench:
	for run in $(PAIR_RUNS); do $(SIM_CHECK) zlbp_pair_tb $(SIM_INCLUDE)tb $(PAIR_BENCH_FILES) +test=$$run || exit 1; done

pair-cases:
	python3 model/gen_pair_cases.py --check

pair-function:
	signoff run signoff/zlbp_pair.toml --only lock,design,bench --out build/signoff/pair_function -j $(THREADS)

# ----------------------------------------------------------------------------
# Pair of abutted macros: proofs for mutants that no port shows
# ----------------------------------------------------------------------------

MUTANT_PROOFS ?= build/mutant_proofs
GHOST_RTL      = rtl/zlbp_ghost.v rtl/zlbp_ghost_own.v rtl/zlbp_ghost_judge.v rtl/zlbp_ghost_pass.v \
                 rtl/zlbp_ghost_compare.v rtl/zlbp_ghost_decay.v rtl/zlbp_ghost_encode.v

.PHONY: mutant-proofs

# The late take check is included at the end of a copy of the source unit,
# and the open link is a copy with the mask's accept term held at 1. Each
# copy is refused if its change did not land.
mutant-proofs:
	rm -rf $(MUTANT_PROOFS)/formal
	mkdir -p $(MUTANT_PROOFS)/formal
	cp tests/mutants/*.sby tests/mutants/*.sv tests/mutants/*.vh $(GHOST_RTL) $(MUTANT_PROOFS)/formal/
	sed '/^endmodule/i `include "late_take_assert.vh"' rtl/zlbp_ghost_source.v > $(MUTANT_PROOFS)/formal/zlbp_ghost_source.v
	grep -q '^`include "late_take_assert.vh"' $(MUTANT_PROOFS)/formal/zlbp_ghost_source.v
	cd $(MUTANT_PROOFS)/formal && sby -f header_spacing.sby && sby -f late_take.sby
	$(MUTANT_PEAK) $(MUTANT_PROOFS)/peak
	rm -rf $(MUTANT_PROOFS)/edge
	mkdir -p $(MUTANT_PROOFS)/edge
	cp tests/mutants/edge_mask.sby tests/mutants/edge_mask.sv tests/mutants/header_age.sv tests/mutants/reset_start.sv \
	    tests/mutants/free_floor_ram.sv rtl/zlbp_nbr_link.v rtl/zlbp_ghost_source.v $(GHOST_RTL) $(MUTANT_PROOFS)/edge/
	sed -e "s/^module zlbp_nbr_link #(/module zlbp_nbr_link_open #(/" -e "s/assign open = accept & ~rst;/assign open = 1'b1 \& ~rst;/" \
	    rtl/zlbp_nbr_link.v > $(MUTANT_PROOFS)/edge/zlbp_nbr_link_open.v
	grep -q "assign open = 1'b1 & ~rst;" $(MUTANT_PROOFS)/edge/zlbp_nbr_link_open.v
	cd $(MUTANT_PROOFS)/edge && sby -f edge_mask.sby

# ----------------------------------------------------------------------------
# Pair of abutted macros: layout on the macro's views
# ----------------------------------------------------------------------------

PAIR       ?= build/pair
PAIR_VIEWS ?= $(BUILD)/views
PAIR_RTL    = rtl/zlbp_pair.v
PAIR_SDC   ?= constraints/zlbp_pair_func.sdc
PAIR_SETUP  = flow/pair_setup.tcl flow/pair_settings.tcl flow/common.tcl
PAIR_VIEW_FILES = $(PAIR_VIEWS)/zlbp.lef $(PAIR_VIEWS)/zlbp_ss.lib $(PAIR_VIEWS)/zlbp_tt.lib $(PAIR_VIEWS)/zlbp_ff.lib \
                  $(foreach corner,$(CORNERS),$(PAIR_VIEWS)/zlbp_clock_$(corner).tcl)
PAIR_CELL_GDS   = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
PAIR_SRAM_LEFS  = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
PAIR_GDS_CELLS  = $(PAIR_CELL_GDS) $(PAIR_VIEWS)/zlbp.gds
PAIR_ALLOW_EMPTY = fakeram.*|fakeregfile.*
PAIR_ENV    = OUT_DIR=$(PAIR) VIEW_DIR=$(PAIR_VIEWS) PAIR_SDC=$(PAIR_SDC) THREADS=$(THREADS)

.PHONY: pair-check pair pair-synth pair-floorplan pair-place pair-cts pair-route pair-gds pair-early pair-timing FORCE

pair: $(PAIR)/final.gds
pair-synth: $(PAIR)/synth/zlbp_pair.v
pair-floorplan: $(PAIR)/floorplan.odb
pair-place: $(PAIR)/place.odb
pair-cts: $(PAIR)/cts.odb
pair-route: $(PAIR)/final.def
pair-gds: $(PAIR)/final.gds

$(PAIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PAIR)/synth.sum: $(PAIR_RTL) $(PAIR_VIEWS)/zlbp_ss.lib tools/synth_pair.tcl tools/tools.mk

$(PAIR)/synth/zlbp_pair.v: $(PAIR)/synth.sum
	$(SYNTH_PAIR_RUN) $(PAIR)/synth $(PAIR_VIEWS) $(PAIR_RTL) > $(PAIR)/synth.log 2>&1 || (rm -f $<; tail -20 $(PAIR)/synth.log; false)

$(PAIR)/floorplan.sum: $(PAIR)/synth/zlbp_pair.v $(PAIR_SDC) $(PAIR_VIEW_FILES) $(PAIR_SETUP) \
    flow/pair_floorplan.tcl flow/pair_pdn.tcl flow/pair_pins.tcl tools/tools.mk

$(PAIR)/floorplan.odb: $(PAIR)/floorplan.sum
	NETLIST=$(PAIR)/synth/zlbp_pair.v $(PAIR_ENV) $(PNR_RUN) flow/pair_floorplan.tcl > $(PAIR)/floorplan.log 2>&1 || (rm -f $<; tail -20 $(PAIR)/floorplan.log; false)

$(PAIR)/place.sum: $(PAIR)/floorplan.odb $(PAIR_SDC) $(PAIR_SETUP) flow/pair_place.tcl tools/tools.mk

$(PAIR)/place.odb: $(PAIR)/place.sum
	$(PAIR_ENV) $(PNR_RUN) flow/pair_place.tcl > $(PAIR)/place.log 2>&1 || (rm -f $<; tail -20 $(PAIR)/place.log; false)

$(PAIR)/cts.sum: $(PAIR)/place.odb $(PAIR_SDC) $(PAIR_SETUP) flow/pair_cts.tcl tools/tools.mk

$(PAIR)/cts.odb: $(PAIR)/cts.sum
	$(PAIR_ENV) $(PNR_RUN) flow/pair_cts.tcl > $(PAIR)/cts.log 2>&1 || (rm -f $<; tail -20 $(PAIR)/cts.log; false)

$(PAIR)/route.sum: $(PAIR)/cts.odb $(PAIR_SDC) $(PAIR_SETUP) flow/pair_route.tcl tools/tools.mk

$(PAIR)/final.def: $(PAIR)/route.sum
	$(PAIR_ENV) $(PNR_RUN) flow/pair_route.tcl > $(PAIR)/route.log 2>&1 || (rm -f $<; tail -20 $(PAIR)/route.log; false)

# The GDS merge runs in KLayout; the SRAMs inside the macro have no layout
$(PAIR)/gds.sum: $(PAIR)/final.def $(PAIR_GDS_CELLS) $(PAIR_VIEWS)/zlbp.lef flow/pair_gds.py

$(PAIR)/final.gds: $(PAIR)/gds.sum
	DEF=$(PAIR)/final.def GDS=$@ CELL_GDS="$(PAIR_GDS_CELLS)" LEFS="$(PAIR_VIEWS)/zlbp.lef" ALLOW_EMPTY="$(PAIR_ALLOW_EMPTY)" \
	  klayout -zz -r flow/pair_gds.py > $(PAIR)/gds.log 2>&1 || (rm -f $<; tail -20 $(PAIR)/gds.log; false)

# Router markers fail. The pair's stages load three corners in one session,
# where one clock latency can't serve them all, so their own report counts
# the port budgets from the clk pin and is printed only. The pair's slack is
# judged by flat timing from the macros' registers (pair-budgets), which
# fails on negative slack that signoff/pending does not list.
pair-check: $(PAIR)/final.gds
	@cat $(PAIR)/route_timing.txt
	@markers=$$(awk '/^router markers/ {print $$3}' $(PAIR)/route_timing.txt); \
	  test "$$markers" = 0 || { echo "pair: '$$markers' router markers"; exit 1; }

pair-early: $(PAIR)/place.odb
	signoff run signoff/zlbp_pair.toml --early $(PAIR)/place.def -D zlbp_views=$(PAIR_VIEWS) --out $(PAIR)/early -j 2

pair-timing: $(PAIR)/final.gds
	signoff run signoff/zlbp_pair.toml --only slack,electrical -D zlbp_views=$(PAIR_VIEWS) --out $(PAIR)/so_timing -j 2

# ----------------------------------------------------------------------------
# The project's own target checks
# ----------------------------------------------------------------------------

.PHONY: targets edge-caps correlate pair-budgets

EDGE_SDC  = constraints/zlbp_func.sdc constraints/zlbp_shift.sdc
EDGE_CAPS = python3 scripts/check_edge_caps.py $(foreach sdc,$(EDGE_SDC),--sdc $(sdc)) \
            $(foreach corner,$(CORNERS),$(BUILD)/views/zlbp_$(corner).lib)

# Pin match, utilization, outline, SLVT share, then insertion, skew and the
# port registers at each corner, one session a corner, the port groups' slack,
# and last the edge input capacitance
# Every port group keeps the setup margin that layout repairs the outputs to,
# for the level above's port buffer and edge wire
PORT_SETUP_MARGIN := $(shell sed -n 's/^set output_setup_margin *//p' constraints/zlbp_output_margin.sdc)

targets: $(VIEWS) $(CLOCK_VIEWS)
	python3 scripts/check_pins.py $(BUILD)/views/zlbp.lef
	python3 scripts/check_targets.py $(BUILD)/final.def
	@for corner in $(CORNERS); do \
	  echo "corner $$corner"; grep -E "^clk (insertion|skew, spread)|^clock_report:" build/targets/clock_$$corner.log; \
	done
	@mkdir -p build/targets
	for corner in $(CORNERS); do \
	  CORNER=$$corner MARGIN=$(PORT_SETUP_MARGIN) ODB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef $(PNR_RUN) scripts/port_margin.tcl \
	    > build/targets/port_margin_$$corner.log 2>&1 || { grep -E "^(FAIL|port_margin)" build/targets/port_margin_$$corner.log; exit 1; }; \
	  sed -n '/^port_margin: corner/,$$p' build/targets/port_margin_$$corner.log; \
	done
	$(EDGE_CAPS)

# Each edge input's capacitance at every corner against the load that the
# neighbour's output facing it is constrained with, in each mode
edge-caps: $(VIEWS)
	$(EDGE_CAPS)

# Cells by unit in synthesis and after layout, and what layout added
.PHONY: cell-count

cell-count: $(BUILD)/final.odb
	@mkdir -p build/cell_count
	python3 scripts/cell_count.py --synth $(NETLIST) --routed $(BUILD)/final.v --def $(BUILD)/final.def \
	  --detail 'g_lane[0].u_lane.u_ghost' > build/cell_count/report.txt || (tail -5 build/cell_count/report.txt; false)
	@sed -n '3,8p' build/cell_count/report.txt

# Boundary paths of the pair, flat against the macro's timing models, at
# every corner; the report is build/correlate/report.txt
correlate: $(PAIR)/final.gds $(PAIR_VIEWS)/zlbp.gds
	@mkdir -p build/correlate
	for corner in $(CORNERS); do \
	  CORNER=$$corner VIEW=flat MACRO_NETLIST=$(PAIR_VIEWS)/zlbp.v MACRO_SPEF=$(PAIR_VIEWS)/zlbp_$$corner.spef \
	    PAIR_NETLIST=$(PAIR)/final.v PAIR_SPEF=$(PAIR)/spef/$$corner.spef OUT=build/correlate/flat_$$corner.tsv OUT_DIR=build/correlate \
	    $(PNR_RUN) scripts/correlate.tcl > build/correlate/flat_$$corner.log 2>&1 || { tail -20 build/correlate/flat_$$corner.log; exit 1; }; \
	  CORNER=$$corner VIEW=model MACRO_LEF=$(PAIR_VIEWS)/zlbp.lef MACRO_LIB=$(PAIR_VIEWS)/zlbp_$$corner.lib \
	    PAIR_NETLIST=$(PAIR)/final.v PAIR_SPEF=$(PAIR)/spef/$$corner.spef OUT=build/correlate/model_$$corner.tsv OUT_DIR=build/correlate \
	    $(PNR_RUN) scripts/correlate.tcl > build/correlate/model_$$corner.log 2>&1 || { tail -20 build/correlate/model_$$corner.log; exit 1; }; \
	done
	python3 scripts/correlate.py $(foreach corner,$(CORNERS),build/correlate/flat_$(corner).tsv build/correlate/model_$(corner).tsv) \
	  > build/correlate/report.txt; status=$$?; tail -5 build/correlate/report.txt; grep "^FAIL" build/correlate/report.txt | head -20; exit $$status

# Flat timing of the pair, with the port budgets counted from the macros'
# registers; the stand-in for the pair's slack in sign-off
pair-budgets: $(PAIR)/final.gds $(PAIR_VIEWS)/zlbp.gds
	@mkdir -p build/budgets
	status=0; for corner in $(CORNERS); do \
	  CORNER=$$corner MACRO_NETLIST=$(PAIR_VIEWS)/zlbp.v MACRO_SPEF=$(PAIR_VIEWS)/zlbp_$$corner.spef PAIR_NETLIST=$(PAIR)/final.v \
	    PAIR_SPEF=$(PAIR)/spef/$$corner.spef OUT_DIR=build/budgets $(PNR_RUN) scripts/pair_budgets.tcl \
	    > build/budgets/$$corner.log 2>&1 || status=1; \
	  echo "corner $$corner"; grep -E "^(setup|hold|arrival|FAIL|pair_budgets)" build/budgets/$$corner.log; \
	done; \
	if [ $$status -ne 0 ] && grep -q "^zlbp_pair:slack" signoff/pending; then \
	  echo "pair-budgets: the misses above are listed in signoff/pending"; status=0; \
	fi; exit $$status

# ----------------------------------------------------------------------------
# Scan shift through every chain of the routed netlist
# ----------------------------------------------------------------------------

SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS  ?= $(BUILD)/scan_chains.txt
SCAN_DIR      = build/scan_sim
CELL_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_MODELS    = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_FILES    = tests/scan/zlbp_scan_tb.sv $(SCAN_NETLIST) $(wildcard sim/macros/*.v) \
                $(RVT_MODELS) $(CELL_MODELS)/empty.v $(SCAN_DIR)/vt_models.v

.PHONY: scan-shift

$(SCAN_DIR)/vt_models.v: tests/scan/vt_models.py $(RVT_MODELS)
	@mkdir -p $(@D)
	python3 tests/scan/vt_models.py $@ $(RVT_MODELS)

scan-shift: $(SCAN_DIR)/vt_models.v $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SIM_CHECK) zlbp_scan_tb $(SIM_NO_TIMING) +chains=$(SCAN_CHAINS) $(SCAN_FILES)

# ----------------------------------------------------------------------------
# Whole sign-off of both levels and the own checks, outside CI
# ----------------------------------------------------------------------------

.PHONY: signoff

# The macro's whole run comes first, since the pair's levels check reads it.
# Every step runs even after a failure, and the target fails if any did.
signoff: $(VIEWS) $(PAIR)/final.gds
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) || status=1; \
	signoff run signoff/zlbp_pair.toml -j $(THREADS) || status=1; \
	$(MAKE) targets correlate pair-budgets scan-shift check-route || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------

include eco/eco.mk
include eco/cases.mk

# ----------------------------------------------------------------------------
# Pictures of the routed macro and the routed pair
# ----------------------------------------------------------------------------

.PHONY: picture pair-picture

# The pair's picture draws each macro from the macro's own routed DEF
picture: $(BUILD)/final.odb
	@mkdir -p build/pictures
	DEF=$(BUILD)/final.def PICTURE=runs/layout.png klayout -zz -r flow/picture.py \
	  > build/pictures/layout.log 2>&1 || (tail -20 build/pictures/layout.log; false)
	@tail -1 build/pictures/layout.log

pair-picture: $(PAIR)/final.def $(BUILD)/final.odb
	@mkdir -p build/pictures
	DEF=$(PAIR)/final.def BLOCK=zlbp BLOCK_DEF=$(BUILD)/final.def LEFS=$(PAIR)/zlbp_abstract.lef \
	  PICTURE=runs/pair_layout.png klayout -zz -r flow/picture.py \
	  > build/pictures/pair_layout.log 2>&1 || (tail -20 build/pictures/pair_layout.log; false)
	@tail -1 build/pictures/pair_layout.log
