# ============================================================================
# tools.mk : commands and options of the synthesis and layout tools
# ============================================================================

# Layout results repeat exactly only at one thread count, so it is fixed
THREADS = 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Words: output folder, top, RTL files
SYNTH_RUN = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Words: output folder, folder of the macro's views, RTL files of the pair
SYNTH_PAIR_RUN = SYNTH_THREADS=$(THREADS) gatesyn tools/synth_pair.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Stage scripts source their hooks from PNR_HOOKS by name
PNR_HOOKS      = tools/hooks
PNR_HOOK_FILES = $(wildcard $(PNR_HOOKS)/*.tcl)
PNR_RUN        = PNR_HOOKS=$(PNR_HOOKS) laypnr -exit -no_init -no_splash -threads $(THREADS)

# Words: the record file, then a check script; exits non-zero unless every
# check that the script names passes
PNR_CHECK      = laypnr -exit -no_init -no_splash -threads $(THREADS) --run-record

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM_RUN   = poppy sim
EQUIV_RUN = eqcheck --config

# Cell models without their specify blocks, so no path delays or timing checks
SIM_NO_TIMING = -nospecify

# Words: testbench top, then the source files
SIM_CHECK = $(SIM_RUN) --threads 2 --build-threads 2 --timescale 1ns/1ps --top

# Prefix of an include folder, written together with the folder
SIM_INCLUDE = +incdir+

# Equivalence of a synthesized netlist with the RTL; words: netlist, stages folder, work folder
EQUIV_CHECK = THREADS=$(THREADS) tools/equiv.sh

# Peak unit against its mutant without the candidate reset; words: work folder
MUTANT_PEAK = THREADS=$(THREADS) tools/mutant_peak.sh
