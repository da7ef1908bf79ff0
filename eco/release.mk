# ============================================================================
# release.mk : views, own checks and sign-off of release 1.1
# ============================================================================

# The ECO's layout in $(ECO) is handed off as release 1.0's is, by the
# Makefile's recipes with the ECO's folders
PAIR_ECO        ?= build/pair_eco
ECO_REPORTS      = $(ECO)/targets
ECO_VIEWS        = $(call view_files,$(ECO))
ECO_CLOCK_VIEWS  = $(call clock_files,$(ECO))
ECO_HAND_OFF     = views/1.1

.PHONY: eco-views eco-hand-off eco-view-compare eco-targets eco-edge-caps eco-check-route eco-scan-shift \
        eco-clock-slew eco-pair eco-correlate eco-pair-budgets signoff

eco-views: $(ECO_VIEWS) $(ECO_CLOCK_VIEWS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(eval $(call view_rules,$(ECO),$(ECO_REPORTS)))

# Committed copies beside release 1.0's. The datasheet's pin tables must
# still hold for the new abstract.
eco-hand-off: $(ECO_VIEWS) $(ECO_CLOCK_VIEWS)
	$(call hand_off,$(ECO),$(ECO_HAND_OFF))
	python3 scripts/pin_tables.py $(ECO_HAND_OFF)/zlbp.lef doc/integration.rst --check

# ----------------------------------------------------------------------------
# Own checks of the macro
# ----------------------------------------------------------------------------

# Drop-in bounds against release 1.0's committed views
# A miss passes only while signoff/pending lists it
eco-view-compare: $(ECO_VIEWS) $(ECO_CLOCK_VIEWS)
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/compare_views.py --reference views --views $(ECO)/views --clock-reports $(ECO_REPORTS) \
	  > $(ECO_REPORTS)/view_compare.txt; status=$$?; grep -E "^(FAIL|compare_views)" $(ECO_REPORTS)/view_compare.txt | tail -40; \
	if [ $$status -ne 0 ] && grep -q "^eco-view-compare " signoff/pending; then \
	  echo "eco-view-compare: the misses above are listed in signoff/pending"; status=0; \
	fi; exit $$status

eco-targets: $(ECO_VIEWS) $(ECO_CLOCK_VIEWS)
	$(call target_checks,$(ECO),$(ECO_REPORTS))

eco-edge-caps: $(ECO_VIEWS)
	$(call edge_caps,$(ECO))

eco-check-route: $(ECO)/final.odb
	$(call check_route,$(ECO))

eco-scan-shift: $(SCAN_DIR)/vt_models.v $(ECO)/final.v $(ECO)/scan_chains.txt
	$(call scan_shift,$(ECO)/final.v,$(ECO)/scan_chains.txt)

# Clock pin slew, skew and insertion on the final database, one corner a
# session. Sign-off bounds the slew at TT alone. The SS and FF bounds scale
# that 60 ps by release 1.0's worst clock pin slew at the corner against
# TT's (72.0, 52.2 and 42.4 ps).
ECO_SLEW_LIMITS = ss:82.8 tt:60 ff:48.7

eco-clock-slew: $(ECO)/final.odb
	@mkdir -p $(ECO_REPORTS)
	@status=0; for entry in $(ECO_SLEW_LIMITS); do \
	  corner=$${entry%%:*}; \
	  CORNER=$$corner SLEW_LIMIT=$${entry#*:} ODB=$(ECO)/final.odb SPEF=$(ECO)/final.spef $(PNR_RUN) scripts/clock_slew.tcl \
	    > $(ECO_REPORTS)/clock_slew_$$corner.log 2>&1 || status=1; \
	  echo "corner $$corner"; sed -n '/^clock_slew: corner/,$$p' $(ECO_REPORTS)/clock_slew_$$corner.log | grep -v "^    "; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Pair on the ECO's views
# ----------------------------------------------------------------------------

# Release 1.0's routed pair stays as it is. Only its GDS is merged again,
# with the ECO's macro layout and abstract.
$(PAIR_ECO)/%.sum: FORCE
	$(content_sum)

$(PAIR_ECO)/gds.sum: $(PAIR)/final.def $(PAIR_CELL_GDS) $(ECO)/views/zlbp.gds $(ECO)/views/zlbp.lef flow/pair_gds.py

$(PAIR_ECO)/final.gds: $(PAIR_ECO)/gds.sum
	$(call merge_pair_gds,$(PAIR)/final.def,$(ECO)/views)

eco-pair: $(PAIR_ECO)/final.gds

eco-correlate: $(PAIR_ECO)/final.gds $(ECO)/views/zlbp.gds
	$(call correlate_pair,$(ECO)/views,$(ECO)/correlate)

eco-pair-budgets: $(PAIR_ECO)/final.gds $(ECO)/views/zlbp.gds
	$(call pair_budgets,$(ECO)/views,$(ECO)/budgets,zlbp_pair_eco)

# ----------------------------------------------------------------------------
# Whole sign-off of release 1.1
# ----------------------------------------------------------------------------

# Release 1.0's database is built first, since the ECO starts from it and
# the pair's DEF is laid out on its views. The design descriptions name the
# patched model. The macro's run comes before the pair's, whose levels check
# reads it. Every step runs even after a failure, and the target fails if
# any did. SIGNOFF_FLAGS passes --record or --release to both runs.
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/final.odb $(ECO_VIEWS) $(ECO_CLOCK_VIEWS) $(PAIR_ECO)/final.gds $(ECO_MODEL)/zlbp_model.py
	status=0; \
	signoff run signoff/zlbp_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/zlbp_pair_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-targets eco-correlate eco-pair-budgets eco-scan-shift eco-check-route eco-view-compare eco-clock-slew || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Integration run of release 1.1
# ----------------------------------------------------------------------------

.PHONY: eco-function eco-pair-function

# Function checks on the patched RTL, with the 1.1 cases
eco-function: $(ECO)/rtl/zlbp.v $(ECO_MODEL)/zlbp_model.py
	signoff run signoff/zlbp_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/eco_function -j $(THREADS)

eco-pair-function: $(ECO)/rtl/zlbp.v $(ECO_MODEL)/zlbp_model.py
	signoff run signoff/zlbp_pair_eco.toml --only lock,design,bench --out build/signoff/eco_pair_function -j $(THREADS)

# The reset check on the patched RTL, the ECO on release 1.0's routed
# database through detailed routing, its equivalence with the patched RTL,
# its chains, its views against release 1.0's, and the pair's GDS merged with
# its layout
ci: eco-function eco-pair-function eco-xreset eco-equiv eco-scan-shift eco-view-compare eco-pair

# ----------------------------------------------------------------------------
# Picture of the ECO's routed macro
# ----------------------------------------------------------------------------

.PHONY: eco-picture

eco-picture: $(ECO)/final.odb
	@mkdir -p build/pictures
	DEF=$(ECO)/final.def PICTURE=runs/layout_1.1.png klayout -zz -r flow/picture.py \
	  > build/pictures/layout_1.1.log 2>&1 || (tail -20 build/pictures/layout_1.1.log; false)
	@tail -1 build/pictures/layout_1.1.log
