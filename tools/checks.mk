# ============================================================================
# checks.mk: simulator and timer commands of the own checks
# ============================================================================

CHECK_THREADS ?= 4

# Four-state simulation, which exits 1 on $error or $fatal. Gate netlists
# run with the kit's cell models and without their timing checks.
CHECK_SIMULATE  = poppy sim --threads $(CHECK_THREADS)
CHECK_TOP_LEVEL = -DTOP_LEVEL

# Arguments: options, files, top
check_gates = $(CHECK_SIMULATE) -nospecify $(1) -f $(CELL_DIR)/cells.f tb/models/fakeram_256x64.v $(2) --top $(3)

# Arguments: RTL folder, files, top
check_rtl = $(CHECK_SIMULATE) -y $(1) +libext+.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v $(2) --top $(3)

# Netlist export and flat timing
CHECK_TIMER = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# The floorplan check reads DEF, which only openroad takes.
CHECK_DEF_READER = openroad -threads $(CHECK_THREADS) -no_splash -exit
