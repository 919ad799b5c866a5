# ============================================================================
# unit.mk: simulator and synthesis commands for unit runs
# ============================================================================

THREADS ?= 2

# Four-state simulation, exits 1 on a failed check
SIMULATE = poppy sim --threads $(THREADS)

# Unit synthesis: TOP OUT_DIR SDC FILES..., run from the repository root
SYNTHESIZE_UNIT = THREADS=$(THREADS) gatesyn tools/synth_unit.tcl
