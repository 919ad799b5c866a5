# ============================================================================
# Makefile: reduce_invert unit test and unit synthesis
# ============================================================================

# Run from the repository root: make -f tests/unit/reduce_invert/Makefile

include tools/unit.mk

UNIT   := tests/unit/reduce_invert
BUILD  := build/unit/reduce_invert
RTL    := rtl/reduce_invert.v rtl/rsqrt_table.v rtl/clock_gate.v
MODELS := tb/models/ICGx1_ASAP7_75t_R.v
BENCH  := $(UNIT)/reduce_invert_tb.sv
SEED   ?= 5

.PHONY: all test vectors verilator simulate bad synth

all: test synth

test: verilator simulate bad

# ----------------------------------------------------------------------------
# Vectors from the model
# ----------------------------------------------------------------------------

vectors:
	python3 $(UNIT)/make_vectors.py --out $(BUILD)/vectors --seed $(SEED)

# ----------------------------------------------------------------------------
# Testbench, two-state and four-state
# ----------------------------------------------------------------------------

verilator: vectors
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module reduce_invert_tb -Mdir $(BUILD)/verilator $(BENCH) $(RTL) $(MODELS) \
	    > $(BUILD)/verilate.log
	$(BUILD)/verilator/Vreduce_invert_tb +vectors=$(BUILD)/vectors

simulate: vectors
	$(call simulate_bench,reduce_invert_tb,$(SEED),$(BENCH) $(RTL) $(MODELS)) +vectors=$(BUILD)/vectors

# One expected beat is flipped, and the testbench must fail on it.
bad: verilator
	python3 $(UNIT)/make_vectors.py --out $(BUILD)/vectors_bad --seed $(SEED) --corrupt
	! $(BUILD)/verilator/Vreduce_invert_tb +vectors=$(BUILD)/vectors_bad

# ----------------------------------------------------------------------------
# Synthesis at the slow corner
# ----------------------------------------------------------------------------

synth:
	$(SYNTHESIZE_UNIT) reduce_invert $(BUILD)/synth $(UNIT)/reduce_invert.sdc $(RTL) > $(BUILD)/synth.log
	grep -E "FLOW-040|^cells|^worst" $(BUILD)/synth.log
