# ============================================================================
# Makefile: distributor, ring node and scaler unit tests
# ============================================================================

# Run from the repository root: make -f tests/unit/top/Makefile

include tools/unit.mk

.SECONDEXPANSION:

UNIT       := tests/unit/top
BUILD      := build/unit/top
RUN        := $(UNIT)/run_bench.sh
BENCHES    := channel_distributor ring_node symbol_scaler
SEED       ?= 5
SEEDS      ?= 1 2
TIME_LIMIT ?= 120

export TIME_LIMIT

# ----------------------------------------------------------------------------
# Sources and the modules that start from a random state
# ----------------------------------------------------------------------------

channel_distributor_FILES  := rtl/channel_distributor.v
ring_node_FILES            := rtl/ring_node.v rtl/sync_2ff.v
symbol_scaler_FILES        := rtl/symbol_scaler.v rtl/clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v

channel_distributor_RANDOM := channel_distributor
ring_node_RANDOM           := ring_node sync_2ff
symbol_scaler_RANDOM       := symbol_scaler clock_gate

bench_files = $(abspath $(UNIT)/tb_$(1).sv $($(1)_FILES))

# The scaler's testbench reads its vectors from the run folder.
vectors = $(if $(filter symbol_scaler,$(1)),mkdir -p $(2) && python3 $(UNIT)/scaler_vectors.py $(2) > $(2)/vectors.log)

FOUR_STATE   := $(addprefix four-state-,$(BENCHES))
RANDOM_START := $(foreach seed,$(SEEDS),$(addsuffix -$(seed),$(addprefix random-start-,$(BENCHES))))

.PHONY: test four-state random-start bad $(FOUR_STATE) $(RANDOM_START)

test: four-state random-start bad

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------

four-state: $(FOUR_STATE)

$(FOUR_STATE): four-state-%: $(UNIT)/tb_%.sv $$($$*_FILES)
	$(call vectors,$*,$(BUILD)/four_state/$*)
	$(RUN) tb_$* $(BUILD)/four_state/$* $(call simulate_bench,tb_$*,$(SEED),$(call bench_files,$*))

# ----------------------------------------------------------------------------
# Runs from a random start state, one per bench and seed
# ----------------------------------------------------------------------------

random-start: $(RANDOM_START)

run_bench = $(word 1,$(subst -, ,$(1)))
run_seed  = $(word 2,$(subst -, ,$(1)))

$(RANDOM_START): random-start-%: $(UNIT)/tb_$$(call run_bench,$$*).sv $$($$(call run_bench,$$*)_FILES)
	$(call vectors,$(call run_bench,$*),$(BUILD)/random_$(call run_seed,$*)/$(call run_bench,$*))
	$(RUN) tb_$(call run_bench,$*) $(BUILD)/random_$(call run_seed,$*)/$(call run_bench,$*) \
	    $(call simulate_bench_random,tb_$(call run_bench,$*),$(call run_seed,$*),$(call bench_files,$(call run_bench,$*)),$($(call run_bench,$*)_RANDOM))

# ----------------------------------------------------------------------------
# Broken copies of the RTL, each of which its bench must fail
# ----------------------------------------------------------------------------

# Each case edits a copy of one RTL file with a sed expression. The copy
# must differ from the original, so that a changed RTL line cannot leave a
# case without its fault.
BAD_CASES := drain_short reset_code pair_member handshake_hang request_in_reset

# A restarting update is released 8 cycles into the drain, not 32.
drain_short_BENCH     := channel_distributor
drain_short_FILE      := rtl/channel_distributor.v
drain_short_FAULT     := s/DRAIN_CYCLES = 6'd32/DRAIN_CYCLES = 6'd8/
drain_short_EXPECT    := fail

# An access refused in core reset answers code 1 instead of 2.
reset_code_BENCH      := ring_node
reset_code_FILE       := rtl/ring_node.v
reset_code_FAULT      := /state == STATE_START || state == STATE_WAIT/{n;s/CODE_RESET/CODE_DONE/}
reset_code_EXPECT     := fail

# The second user of the strong pair is not taken as a pair member.
pair_member_BENCH     := symbol_scaler
pair_member_FILE      := rtl/symbol_scaler.v
pair_member_FAULT     := s/|| done_pair\[7:4\] == form_index/|| done_pair[3:0] == form_index/
pair_member_EXPECT    := fail

# A core reset no longer ends a handshake, and the ring node waits for an
# acknowledge that never comes. The bench gives up waiting for the response
# and ends the run as a failure. The short limit stops a bench that hangs.
handshake_hang_BENCH  := ring_node
handshake_hang_FILE   := rtl/ring_node.v
handshake_hang_FAULT  := s/if (acknowledge_ring || !core_running_ring) begin/if (acknowledge_ring) begin/
handshake_hang_EXPECT := fail
handshake_hang_LIMIT  := 20

# The core side takes a request without first seeing it low after a core
# reset, so a request still in flight reaches the core during the reset.
request_in_reset_BENCH  := ring_node
request_in_reset_FILE   := rtl/ring_node.v
request_in_reset_FAULT  := s/request_core && armed/request_core/
request_in_reset_EXPECT := fail

BAD_RUNS := $(addprefix bad-,$(BAD_CASES))

.PHONY: $(BAD_RUNS) bad-no-vectors

bad: $(BAD_RUNS) bad-no-vectors

bad_copy = $(BUILD)/bad/$(1)/$(notdir $($(1)_FILE))

$(BAD_RUNS): bad-%: $$($$*_FILE) $(UNIT)/tb_$$($$*_BENCH).sv
	mkdir -p $(BUILD)/bad/$*
	sed -e "$($*_FAULT)" $($*_FILE) > $(call bad_copy,$*)
	! cmp -s $($*_FILE) $(call bad_copy,$*)
	$(call vectors,$($*_BENCH),$(BUILD)/bad/$*)
	EXPECT=$($*_EXPECT) TIME_LIMIT=$(or $($*_LIMIT),$(TIME_LIMIT)) $(RUN) tb_$($*_BENCH) $(BUILD)/bad/$* \
	    $(call simulate_bench,tb_$($*_BENCH),$(SEED),$(abspath $(UNIT)/tb_$($*_BENCH).sv $(call bad_copy,$*) \
	    $(filter-out $($*_FILE),$($($*_BENCH)_FILES))))

# The scaler's bench without its vector files
bad-no-vectors:
	rm -rf $(BUILD)/bad/no_vectors
	EXPECT=fail $(RUN) tb_symbol_scaler $(BUILD)/bad/no_vectors \
	    $(call simulate_bench,tb_symbol_scaler,$(SEED),$(call bench_files,symbol_scaler))
