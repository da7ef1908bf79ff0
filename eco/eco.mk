# ============================================================================
# eco.mk : release 1.1, the FLOOR_MIN ECO on release 1.0's database
# ============================================================================

ECO     ?= build/eco
ECO_RTL  = $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL))

.PHONY: eco-rtl

eco-rtl: $(ECO)/rtl/zlbp.v

$(ECO)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Patched copy of the RTL
# ----------------------------------------------------------------------------

# Release 1.0's RTL stays as it is; the ECO's RTL is a patched copy
$(ECO)/rtl.sum: $(sort $(wildcard rtl/*.v)) eco/rtl.patch

$(ECO)/rtl/zlbp.v: $(ECO)/rtl.sum
	rm -rf $(ECO)/rtl
	cp -r rtl $(ECO)/rtl
	patch -d $(ECO) -p1 --no-backup-if-mismatch --quiet < eco/rtl.patch || { rm -f $<; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

.PHONY: eco-synth

eco-synth: $(ECO)/synth/zlbp.v

$(filter-out $(ECO)/rtl/zlbp.v,$(ECO_RTL)): $(ECO)/rtl/zlbp.v ;

$(ECO)/synth.sum: $(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk

$(ECO)/synth/zlbp.v: $(ECO)/synth.sum
	$(SYNTH_RUN) $(ECO)/synth $(TOP) $(ECO_RTL) > $(ECO)/synth.log 2>&1 || (rm -f $<; tail -20 $(ECO)/synth.log; false)

# ----------------------------------------------------------------------------
# Cone patch
# ----------------------------------------------------------------------------

# Registers whose cones the plan changes without a new register in them. A
# change there shows for one address alone, which random states seldom hit.
ECO_CHANGED = u_regs.refused_flag* u_core_handshake.acknowledge_data* u_core_handshake.acknowledge_error*

ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS    = $(shell . tools/libraries.sh && ss_cell_libraries RVT LVT SLVT) \
              $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64,$(ECO_LIB_DIR)/$(macro).lib)

.PHONY: eco-patch

eco-patch: $(ECO)/patch/cone_patch.tcl

# The final stage writes the netlist beside its database. Named as its
# output, so that one make call sees the file that the stage wrote.
$(BUILD)/final.v: $(BUILD)/final.odb ;

# The units table is E4's comparison; the patched netlist of release 1.0's
# synthesis is files.synth
$(ECO)/patch.sum: $(NETLIST) $(ECO)/synth/zlbp.v $(BUILD)/final.v eco/cone_patch.py eco/netlist.py

$(ECO)/patch/cone_patch.tcl: $(ECO)/patch.sum
	@mkdir -p $(@D)
	python3 eco/cone_patch.py --base $(NETLIST) --fresh $(ECO)/synth/zlbp.v --routed $(BUILD)/final.v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) $(foreach name,$(ECO_CHANGED),--changed '$(name)') \
	  --units $(ECO)/synth/units.txt --patch $@ --netlist $(ECO)/patch/zlbp.v --report $(ECO)/patch/report.txt \
	  > $(ECO)/patch.log 2>&1 || (rm -f $<; tail -20 $(ECO)/patch.log; false)

# ----------------------------------------------------------------------------
# Layout of the patch on release 1.0's routed database
# ----------------------------------------------------------------------------

ECO_PATCH_SCRIPTS  = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/scan.tcl flow/eco_patch.tcl
ECO_REPAIR_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/common.tcl flow/eco_repair.tcl constraints/zlbp_output_margin.sdc
ECO_HOOK_FILES     = $(wildcard $(PNR_HOOKS)/eco/*.tcl)
ECO_ENV            = OUT_DIR=$(ECO) THREADS=$(THREADS) START_DB=$(BUILD)/final.odb START_DEF=$(BUILD)/final.def

.PHONY: eco-layout eco-repair eco-final

eco-layout: $(ECO)/patch_routed.odb
eco-repair: $(ECO)/eco.odb
eco-final: $(ECO)/final.odb

# Cone patch, scan, placement in the fill, incremental global and detailed route
$(ECO)/layout.sum: $(BUILD)/final.odb $(ECO)/patch/cone_patch.tcl $(SDC) $(ECO_PATCH_SCRIPTS) tools/tools.mk $(PNR_HOOK_FILES) \
                   $(ECO_HOOK_FILES)

$(ECO)/patch_routed.odb: $(ECO)/layout.sum
	PATCH=$(ECO)/patch/cone_patch.tcl $(ECO_ENV) $(PNR_RUN) flow/eco_patch.tcl > $(ECO)/patch_layout.log 2>&1 \
	  || (rm -f $<; tail -20 $(ECO)/patch_layout.log; false)

$(ECO)/scan_chains.txt: $(ECO)/patch_routed.odb

# Repair of the new cones' ends, on extracted wires, with fill
$(ECO)/repair.sum: $(ECO)/patch_routed.odb $(SDC) $(ECO_REPAIR_SCRIPTS) tools/tools.mk $(PNR_HOOK_FILES) $(ECO_HOOK_FILES)

$(ECO)/eco.odb: $(ECO)/repair.sum
	$(ECO_ENV) $(PNR_RUN) flow/eco_repair.tcl > $(ECO)/repair.log 2>&1 || (rm -f $<; tail -20 $(ECO)/repair.log; false)

# Netlist, DEF, SPEF and GDS by release 1.0's final stage
$(ECO)/final.sum: $(ECO)/eco.odb $(SDC) $(FINAL_SCRIPTS) tools/tools.mk $(PNR_HOOK_FILES)

$(ECO)/final.odb: $(ECO)/final.sum
	OUT_DIR=$(ECO) THREADS=$(THREADS) $(PNR_RUN) flow/final.tcl > $(ECO)/final.log 2>&1 || (rm -f $<; tail -20 $(ECO)/final.log; false)

$(ECO)/final.v: $(ECO)/final.odb ;

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: eco-equiv eco-equiv-synth

# Release 1.0's synthesis with the cone patch, and the routed ECO, each against
# the patched RTL
eco-equiv-synth: $(ECO)/patch/cone_patch.tcl
	RTL_DIR=$(ECO)/rtl $(EQUIV_CHECK) $(ECO)/patch/zlbp.v $(ECO)/synth/stages $(ECO)/equiv_synth

eco-equiv: $(ECO)/final.odb
	RTL_DIR=$(ECO)/rtl $(EQUIV_CHECK) $(ECO)/final.v $(ECO)/synth/stages $(ECO)/equiv scan

# The [frozen] table of the ECO's sign-off: removed cells and new sinks, each
# under except, from the difference of the two DEFs
.PHONY: eco-frozen eco-compare

eco-frozen: signoff/zlbp_eco_frozen.toml

signoff/zlbp_eco_frozen.toml: $(ECO)/final.odb eco/frozen_except.py
	python3 eco/frozen_except.py --start $(BUILD)/final.def --final $(ECO)/final.def --out $@ --report $(ECO)/frozen.txt

# Port groups and clock of the routed ECO against release 1.0, at each corner.
# The scripts' own verdicts are left to the comparison, which reads their
# tables.
eco-compare: $(ECO)/final.odb
	@mkdir -p $(ECO)/measure/base $(ECO)/measure/eco
	for side in base eco; do \
	  db=$(ECO); if [ $$side = base ]; then db=$(BUILD); fi; \
	  for corner in $(CORNERS); do \
	    CORNER=$$corner MARGIN=0 ODB=$$db/final.odb SPEF=$$db/final.spef $(PNR_RUN) scripts/port_margin.tcl \
	      > $(ECO)/measure/$$side/port_margin_$$corner.log 2>&1; \
	    CORNER=$$corner ODB=$$db/final.odb SPEF=$$db/final.spef CLOCK_FILE=$(ECO)/measure/$$side/clock_$$corner.tcl \
	      OUT_DIR=$(ECO)/measure/$$side $(PNR_RUN) scripts/clock_report.tcl > $(ECO)/measure/$$side/clock_$$corner.log 2>&1; \
	  done; \
	done
	python3 eco/compare_ports.py --base $(ECO)/measure/base --eco $(ECO)/measure/eco > $(ECO)/measure/compare.txt; \
	  status=$$?; cat $(ECO)/measure/compare.txt; exit $$status

# The routed ECO netlist against files.synth, register by register in random
# states with scan held off: a quick look ahead of the equivalence run
.PHONY: eco-sim-compare

eco-sim-compare: $(ECO)/final.odb $(ECO)/patch/cone_patch.tcl
	python3 eco/compare_netlists.py --golden $(ECO)/patch/zlbp.v --revised $(ECO)/final.v $(foreach lib,$(ECO_LIBS),--lib $(lib))
