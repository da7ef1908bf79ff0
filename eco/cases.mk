# ============================================================================
# cases.mk : release 1.1 model and testbench cases
# ============================================================================

ECO_MODEL         = $(ECO)/model
ECO_MODEL_PATCHES = eco/model.patch eco/gen_cases.patch eco/gen_pair_cases.patch eco/check_cases.patch
ECO_CASES        ?= tests/cases/eco
ECO_PAIR_CASES   ?= tests/cases/eco_pair

# Runs whose cases 1.1 leaves as they were in release 1.0, and the new ones
ECO_OLD_RUNS      = workload ghost_floor offsets_near offsets_far params gaps reset_core reset_ring ring_race corners
ECO_OLD_PAIR_RUNS = workload reset reset_lists judging floors
ECO_RUNS          = $(ECO_OLD_RUNS) tables floor_min
ECO_PAIR_RUNS     = $(ECO_OLD_PAIR_RUNS) registers floor_min

.PHONY: eco-model eco-cases eco-cases-check eco-model-check eco-bench eco-pair-bench eco-xreset

eco-model: $(ECO_MODEL)/zlbp_model.py

# ----------------------------------------------------------------------------
# Patched copy of the model and the case generators
# ----------------------------------------------------------------------------

$(ECO)/model.sum: $(sort $(wildcard model/*.py)) $(ECO_MODEL_PATCHES)

$(ECO_MODEL)/zlbp_model.py: $(ECO)/model.sum
	rm -rf $(ECO_MODEL)
	cp -r model $(ECO_MODEL)
	rm -rf $(ECO_MODEL)/__pycache__
	for file in $(ECO_MODEL_PATCHES); do \
	  patch -d $(ECO) -p1 --no-backup-if-mismatch --quiet < $$file || { rm -f $<; exit 1; }; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# The committed cases of 1.1, written by the patched generators
eco-cases: $(ECO_MODEL)/zlbp_model.py
	python3 $(ECO_MODEL)/gen_cases.py --out $(ECO_CASES)
	python3 $(ECO_MODEL)/gen_pair_cases.py --out $(ECO_PAIR_CASES)

# Fresh cases in the build folder equal the committed ones, and the runs that
# 1.1 leaves alone equal release 1.0's byte for byte
eco-cases-check: $(ECO_MODEL)/zlbp_model.py
	rm -rf $(ECO)/cases
	python3 $(ECO_MODEL)/gen_cases.py --out $(ECO)/cases > $(ECO)/cases.log || { tail -5 $(ECO)/cases.log; exit 1; }
	diff -r -x README.rst $(ECO_CASES) $(ECO)/cases > /dev/null || { diff -rq -x README.rst $(ECO_CASES) $(ECO)/cases; exit 1; }
	python3 $(ECO_MODEL)/gen_pair_cases.py --out $(ECO_PAIR_CASES) --check
	for run in $(ECO_OLD_RUNS); do diff -rq tests/cases/$$run $(ECO_CASES)/$$run || exit 1; done
	for run in $(ECO_OLD_PAIR_RUNS); do diff -rq tests/cases_pair/$$run $(ECO_PAIR_CASES)/$$run || exit 1; done
	@echo "eco cases match the generators, and $(words $(ECO_OLD_RUNS) $(ECO_OLD_PAIR_RUNS)) runs equal release 1.0's"

eco-model-check: $(ECO_MODEL)/zlbp_model.py
	python3 $(ECO_MODEL)/zlbp_model.py --selftest
	python3 $(ECO_MODEL)/check_cases.py --cases $(ECO_CASES)

ci: eco-model-check eco-cases-check

# ----------------------------------------------------------------------------
# Both testbenches on the patched RTL in the four-state simulator
# ----------------------------------------------------------------------------

ECO_CELL_MODELS      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_BENCH_FILES      = tb/zlbp_tb.sv $(ECO_RTL) $(wildcard sim/macros/*.v) $(ECO_CELL_MODELS)
ECO_PAIR_BENCH_FILES = tb/zlbp_pair_tb.sv $(ECO_RTL) rtl/zlbp_pair.v $(wildcard sim/macros/*.v) $(ECO_CELL_MODELS)

eco-bench: $(ECO)/rtl/zlbp.v
	for run in $(ECO_RUNS); do \
	  $(SIM_CHECK) zlbp_tb $(SIM_INCLUDE)tb $(ECO_BENCH_FILES) +test=$$run +cases=$(ECO_CASES) || exit 1; \
	done

eco-pair-bench: $(ECO)/rtl/zlbp.v
	for run in $(ECO_PAIR_RUNS); do \
	  $(SIM_CHECK) zlbp_pair_tb $(SIM_INCLUDE)tb $(ECO_PAIR_BENCH_FILES) +test=$$run +cases=$(ECO_PAIR_CASES) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Release 1.0's four-state reset check on the patched RTL
# ----------------------------------------------------------------------------

eco-xreset: $(ECO)/rtl/zlbp.v
	$(SIM_CHECK) zlbp_xreset_tb $(patsubst rtl/%,$(ECO)/rtl/%,$(XRESET_FILES))
