# ============================================================================
# cases.mk : release 1.1 model and testbench cases
# ============================================================================

ECO_MODEL         = $(ECO)/model
ECO_MODEL_PATCHES = eco/model.patch eco/gen_cases.patch eco/gen_pair_cases.patch eco/check_cases.patch
ECO_CASES        ?= tests/cases/eco
ECO_PAIR_CASES   ?= tests/cases/eco_pair

# Runs whose cases 1.1 leaves as they were in release 1.0
ECO_OLD_RUNS      = workload ghost_floor offsets_near offsets_far params gaps reset_core reset_ring ring_race corners
ECO_OLD_PAIR_RUNS = workload reset reset_lists judging floors

.PHONY: eco-model eco-cases eco-cases-check eco-model-check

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
