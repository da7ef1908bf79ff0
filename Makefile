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
ROUTE_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/route.tcl flow/ports.tcl constraints/zlbp_output_margin.sdc
ECO_SCRIPTS   = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/eco.tcl flow/ports.tcl constraints/zlbp_output_margin.sdc
FINAL_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/final.tcl
VIEW_SCRIPTS  = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/views.tcl flow/abstract_pins.tcl constraints/zlbp_views.sdc
CORNERS       = ss tt ff

# Views and clock files of the routed layout in the folder given
view_files    = $(1)/views/zlbp.lef $(foreach corner,$(CORNERS),$(1)/views/zlbp_$(corner).lib) $(1)/views/zlbp.gds
clock_files   = $(foreach corner,$(CORNERS),$(1)/views/zlbp_clock_$(corner).tcl)
VIEWS         = $(call view_files,$(BUILD))
CLOCK_VIEWS   = $(call clock_files,$(BUILD))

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
define content_sum
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/%.sum: FORCE
	$(content_sum)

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

# The final stage writes the netlist beside its database. Named as its
# output, so that one make call sees the file that the stage wrote.
$(BUILD)/final.v: $(BUILD)/final.odb ;

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The recipes below take the folder of a routed layout as a word

VIEW_INPUTS    = $(SDC) $(VIEW_SCRIPTS) tools/tools.mk
HANDOFF_INPUTS = flow/handoff_sdc.tcl flow/setup.tcl flow/settings.tcl flow/common.tcl $(SDC)
CLOCK_INPUTS   = scripts/clock_report.tcl scripts/read_corner.tcl flow/setup.tcl flow/settings.tcl flow/common.tcl $(SDC)

# One session a corner; the abstract comes with the slow corner's session.
# The views go to the level above without the writer's header line. Words:
# layout folder, corner.
define write_view
VIEW_CORNER=$(2) OUT_DIR=$(1) THREADS=$(THREADS) $(PNR_RUN) flow/views.tcl > $(1)/views/$(2).log 2>&1 || (rm -f $<; tail -20 $(1)/views/$(2).log; false)
sed -i '1{/generated-by/d}' $@ $(if $(filter ss,$(2)),$(1)/views/zlbp.lef)
endef

# The hand-off copies of the layout, netlist and parasitics, and the
# constraints of both modes. The kit has one set of extraction rules, so the
# SPEF of every corner is the same extraction. Words: layout folder.
define write_handoff
@mkdir -p $(@D)
cp $(1)/final.gds $@
cp $(1)/final.v $(1)/views/zlbp.v
for corner in $(CORNERS); do cp $(1)/final.spef $(1)/views/zlbp_$$corner.spef; done
for mode in func shift; do \
  MODE=$$mode OUT_DIR=$(1) THREADS=$(THREADS) $(PNR_RUN) flow/handoff_sdc.tcl > $(1)/views/sdc_$$mode.log 2>&1 \
    || { rm -f $@; tail -20 $(1)/views/sdc_$$mode.log; exit 1; }; \
done
endef

# Clock report of one corner, which also writes the register arrival that
# the pair's constraints read beside the timing view. Words: layout folder,
# report folder.
define write_clock_view
@mkdir -p $(2) $(@D)
CORNER=$* ODB=$(1)/final.odb SPEF=$(1)/final.spef CLOCK_FILE=$@ OUT_DIR=$(2) $(PNR_RUN) \
  scripts/clock_report.tcl > $(2)/clock_$*.log 2>&1 || { rm -f $@; tail -30 $(2)/clock_$*.log; exit 1; }
endef

# The view rules of one layout folder. Words: layout folder, report folder.
define view_rules
$(1)/views/%.sum: $(1)/final.odb $$(VIEW_INPUTS) FORCE
	$$(content_sum)

$(1)/views/zlbp_%.lib: $(1)/views/%.sum
	$$(call write_view,$(1),$$*)

$(1)/views/zlbp.lef: $(1)/views/zlbp_ss.lib

$(1)/views/zlbp.gds: $(1)/final.odb $$(HANDOFF_INPUTS)
	$$(call write_handoff,$(1))

$(1)/views/zlbp_clock_%.tcl: $(1)/final.odb $$(CLOCK_INPUTS)
	$$(call write_clock_view,$(1),$(2))
endef

$(eval $(call view_rules,$(BUILD),build/targets))

# Committed copies of the abstract, the timing views and the register
# arrival, which sign-off holds equal to the ones just built, and the
# datasheet's pin tables from the copy
.PHONY: hand-off pin-tables pin-tables-check

# Words: layout folder, folder of the copies
define hand_off
mkdir -p $(2)
cp $(1)/views/zlbp.lef $(foreach corner,$(CORNERS),$(1)/views/zlbp_$(corner).lib) $(call clock_files,$(1)) $(2)/
endef

hand-off: $(VIEWS) $(CLOCK_VIEWS)
	$(call hand_off,$(BUILD),views)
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

# Words: layout folder
define check_route
CHECK_DB=$(1)/final.odb CHECK_SPEF=$(1)/final.spef $(PNR_CHECK) $(1)/check_route.json \
  flow/check_route.tcl > $(1)/check_route.log 2>&1 || (grep -E "^Check|run ends" $(1)/check_route.log; false)
@grep -E "^Check|run ends" $(1)/check_route.log
endef

check-route: $(BUILD)/final.odb
	$(call check_route,$(BUILD))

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

# Fresh cases in the build folder equal the committed ones
.PHONY: cases-check

cases-check:
	rm -rf build/cases
	mkdir -p build
	python3 model/gen_cases.py --out build/cases > build/cases.log || { tail -5 build/cases.log; exit 1; }
	diff -r tests/cases build/cases > /dev/null || { diff -rq tests/cases build/cases; exit 1; }
	python3 model/gen_pair_cases.py --check

# The routed netlist has its scan chains stitched, which the check allows for
equiv: $(BUILD)/final.odb
	$(EQUIV_CHECK) $(BUILD)/final.v $(BUILD)/synth/stages $(BUILD)/equiv scan

equiv-synth: $(NETLIST)
	$(EQUIV_CHECK) $(NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv_synth

ci: model-check cases-check function pair-function mutant-proofs xreset views edge-caps pin-tables-check check-route equiv scan-shift early \
    check-floorplan pair pair-check pair-budgets pair-early

# ----------------------------------------------------------------------------
# Pair of abutted macros: bench and cases
# ----------------------------------------------------------------------------

PAIR_RUNS        = workload reset reset_lists registers judging floors floor_min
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
	$(content_sum)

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

# The GDS merge runs in KLayout; the SRAMs inside the macro have no layout.
# Words: the pair's DEF, folder of the macro's views.
define merge_pair_gds
DEF=$(1) GDS=$@ CELL_GDS="$(PAIR_CELL_GDS) $(2)/zlbp.gds" LEFS="$(2)/zlbp.lef" ALLOW_EMPTY="$(PAIR_ALLOW_EMPTY)" \
  klayout -zz -r flow/pair_gds.py > $(@D)/gds.log 2>&1 || (rm -f $<; tail -20 $(@D)/gds.log; false)
endef

$(PAIR)/gds.sum: $(PAIR)/final.def $(PAIR_GDS_CELLS) $(PAIR_VIEWS)/zlbp.lef flow/pair_gds.py

$(PAIR)/final.gds: $(PAIR)/gds.sum
	$(call merge_pair_gds,$(PAIR)/final.def,$(PAIR_VIEWS))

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
edge_caps = python3 scripts/check_edge_caps.py $(foreach sdc,$(EDGE_SDC),--sdc $(sdc)) \
            $(foreach corner,$(CORNERS),$(1)/views/zlbp_$(corner).lib)
EDGE_CAPS = $(call edge_caps,$(BUILD))

# Every port group keeps the setup margin that layout repairs the outputs to,
# for the level above's port buffer and edge wire
PORT_SETUP_MARGIN := $(shell sed -n 's/^set output_setup_margin *//p' constraints/zlbp_output_margin.sdc)

# Pin match, utilization, outline, SLVT share, then insertion, skew and the
# port registers at each corner, one session a corner, the port groups' slack,
# and last the edge input capacitance. Words: layout folder, report folder of
# its clock files.
define target_checks
python3 scripts/check_pins.py $(1)/views/zlbp.lef
python3 scripts/check_targets.py $(1)/final.def
@for corner in $(CORNERS); do \
  echo "corner $$corner"; grep -E "^clk (insertion|skew, spread)|^clock_report:" $(2)/clock_$$corner.log; \
done
@mkdir -p $(2)
for corner in $(CORNERS); do \
  CORNER=$$corner MARGIN=$(PORT_SETUP_MARGIN) ODB=$(1)/final.odb SPEF=$(1)/final.spef $(PNR_RUN) scripts/port_margin.tcl \
    > $(2)/port_margin_$$corner.log 2>&1 || { grep -E "^(FAIL|port_margin)" $(2)/port_margin_$$corner.log; exit 1; }; \
  sed -n '/^port_margin: corner/,$$p' $(2)/port_margin_$$corner.log; \
done
$(call edge_caps,$(1))
endef

targets: $(VIEWS) $(CLOCK_VIEWS)
	$(call target_checks,$(BUILD),build/targets)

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
# every corner; the report is report.txt in the output folder. Words: folder
# of the macro's views, output folder.
define correlate_pair
@mkdir -p $(2)
for corner in $(CORNERS); do \
  CORNER=$$corner VIEW=flat MACRO_NETLIST=$(1)/zlbp.v MACRO_SPEF=$(1)/zlbp_$$corner.spef \
    PAIR_NETLIST=$(PAIR)/final.v PAIR_SPEF=$(PAIR)/spef/$$corner.spef OUT=$(2)/flat_$$corner.tsv OUT_DIR=$(2) \
    $(PNR_RUN) scripts/correlate.tcl > $(2)/flat_$$corner.log 2>&1 || { tail -20 $(2)/flat_$$corner.log; exit 1; }; \
  CORNER=$$corner VIEW=model MACRO_LEF=$(1)/zlbp.lef MACRO_LIB=$(1)/zlbp_$$corner.lib \
    PAIR_NETLIST=$(PAIR)/final.v PAIR_SPEF=$(PAIR)/spef/$$corner.spef OUT=$(2)/model_$$corner.tsv OUT_DIR=$(2) \
    $(PNR_RUN) scripts/correlate.tcl > $(2)/model_$$corner.log 2>&1 || { tail -20 $(2)/model_$$corner.log; exit 1; }; \
done
python3 scripts/correlate.py $(foreach corner,$(CORNERS),$(2)/flat_$(corner).tsv $(2)/model_$(corner).tsv) \
  > $(2)/report.txt; status=$$?; tail -5 $(2)/report.txt; grep "^FAIL" $(2)/report.txt | head -20; exit $$status
endef

correlate: $(PAIR)/final.gds $(PAIR_VIEWS)/zlbp.gds
	$(call correlate_pair,$(PAIR_VIEWS),build/correlate)

# Flat timing of the pair, with the port budgets counted from the macros'
# registers; the stand-in for the pair's slack in sign-off. Words: folder of
# the macro's views, output folder, name of the pair's configuration in
# signoff/pending.
define pair_budgets
@mkdir -p $(2)
status=0; for corner in $(CORNERS); do \
  CORNER=$$corner MACRO_NETLIST=$(1)/zlbp.v MACRO_SPEF=$(1)/zlbp_$$corner.spef PAIR_NETLIST=$(PAIR)/final.v \
    PAIR_SPEF=$(PAIR)/spef/$$corner.spef OUT_DIR=$(2) $(PNR_RUN) scripts/pair_budgets.tcl \
    > $(2)/$$corner.log 2>&1 || status=1; \
  echo "corner $$corner"; grep -E "^(setup|hold|arrival|FAIL|pair_budgets)" $(2)/$$corner.log; \
done; \
if [ $$status -ne 0 ] && grep -q "^$(3):slack" signoff/pending; then \
  echo "pair-budgets: the misses above are listed in signoff/pending"; status=0; \
fi; exit $$status
endef

pair-budgets: $(PAIR)/final.gds $(PAIR_VIEWS)/zlbp.gds
	$(call pair_budgets,$(PAIR_VIEWS),build/budgets,zlbp_pair)

# ----------------------------------------------------------------------------
# Scan shift through every chain of the routed netlist
# ----------------------------------------------------------------------------

SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS  ?= $(BUILD)/scan_chains.txt
SCAN_DIR      = build/scan_sim
CELL_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_MODELS    = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
scan_files    = tests/scan/zlbp_scan_tb.sv $(1) $(wildcard sim/macros/*.v) \
                $(RVT_MODELS) $(CELL_MODELS)/empty.v $(SCAN_DIR)/vt_models.v
SCAN_FILES    = $(call scan_files,$(SCAN_NETLIST))

.PHONY: scan-shift

$(SCAN_DIR)/vt_models.v: tests/scan/vt_models.py $(RVT_MODELS)
	@mkdir -p $(@D)
	python3 tests/scan/vt_models.py $@ $(RVT_MODELS)

# Words: routed netlist, chain list
scan_shift = $(SIM_CHECK) zlbp_scan_tb $(SIM_NO_TIMING) +chains=$(2) $(call scan_files,$(1))

scan-shift: $(SCAN_DIR)/vt_models.v $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS))

# ----------------------------------------------------------------------------
# Clock pin slew at every corner
# ----------------------------------------------------------------------------

# Clock pin slew, skew and insertion on the final database, one corner a
# session. Sign-off bounds the slew at TT alone. The SS and FF bounds scale
# that 60 ps by release 1.0's worst clock pin slew at the corner against
# TT's (72.0, 52.2 and 42.4 ps). Words: layout folder, report folder.
SLEW_LIMITS = ss:82.8 tt:60 ff:48.7

define clock_slew
@mkdir -p $(2)
@status=0; for entry in $(SLEW_LIMITS); do \
  corner=$${entry%%:*}; \
  CORNER=$$corner SLEW_LIMIT=$${entry#*:} ODB=$(1)/final.odb SPEF=$(1)/final.spef $(PNR_RUN) scripts/clock_slew.tcl \
    > $(2)/clock_slew_$$corner.log 2>&1 || status=1; \
  echo "corner $$corner"; sed -n '/^clock_slew: corner/,$$p' $(2)/clock_slew_$$corner.log | grep -v "^    "; \
done; exit $$status
endef

.PHONY: clock-slew

clock-slew: $(BUILD)/final.odb
	$(call clock_slew,$(BUILD),build/targets)

# ----------------------------------------------------------------------------
# Whole sign-off of both levels and the own checks, outside CI
# ----------------------------------------------------------------------------

.PHONY: signoff

# The macro's whole run comes first, since the pair's levels check reads it.
# Every step runs even after a failure, and the target fails if any did.
# SIGNOFF_FLAGS passes --record or --release to both runs.
SIGNOFF_FLAGS ?=

signoff: $(VIEWS) $(CLOCK_VIEWS) $(PAIR)/final.gds
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/zlbp_pair.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k targets correlate pair-budgets scan-shift check-route clock-slew || status=1; \
	exit $$status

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

pair-picture: $(PAIR)/final.def $(PAIR_VIEWS)/zlbp.lef $(BUILD)/final.odb
	@mkdir -p build/pictures
	DEF=$(PAIR)/final.def BLOCK=zlbp BLOCK_DEF=$(BUILD)/final.def LEFS=$(PAIR_VIEWS)/zlbp.lef \
	  PICTURE=runs/pair_layout.png klayout -zz -r flow/picture.py \
	  > build/pictures/pair_layout.log 2>&1 || (tail -20 build/pictures/pair_layout.log; false)
	@tail -1 build/pictures/pair_layout.log
