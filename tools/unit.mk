# ============================================================================
# unit.mk: simulator and synthesis commands for unit runs
# ============================================================================

THREADS ?= 2

# Four-state simulation, exits 1 on a failed check
SIMULATE = poppy sim --threads $(THREADS)

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

# Arguments: top, seed, files
simulate_bench = $(SIMULATE) --top $(1) --seed $(2) $(3)

# The named modules start from a random two-state value drawn from the seed,
# and the testbench around them stays four-state.
# Arguments: top, seed, files, modules
simulate_bench_random = $(call simulate_bench,$(1),$(2),$(3)) --two-state=random:$(2) $(addprefix --two-state-module ,$(4))

# ----------------------------------------------------------------------------
# Unit synthesis
# ----------------------------------------------------------------------------

# Arguments: TOP OUT_DIR SDC FILES..., run from the repository root
SYNTHESIZE_UNIT = THREADS=$(THREADS) gatesyn tools/synth_unit.tcl
