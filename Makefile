# ============================================================================
# Makefile: build, check and sign-off targets
# ============================================================================

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

PARTITION = $(FLOW)/antenna_partition
TOP       = $(FLOW)/precoder

CHECK = openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

.PHONY: synth place-partition place-top views
.PHONY: ci ci-flow ci-equivalence ci-early ci-floorplan test-floorplan-check test-flow-checks

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

synth: $(PARTITION)/1_synth.v $(TOP)/1_synth.v

place-partition: $(PARTITION)/3_place.odb $(PARTITION)/picture.png

views: $(PARTITION)/views/antenna_partition.lef

place-top: $(TOP)/3_place.odb $(TOP)/picture.png

# The top is synthesized and placed against the placed partition's views.
$(TOP)/1_synth.v: $(PARTITION)/views/antenna_partition.lef
$(TOP)/2_floorplan.odb: $(PARTITION)/views/antenna_partition.lef

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The test command: every step below and the function checks, with a tally
ci:
	THREADS=$(THREADS) scripts/ci.sh

ci-flow: $(PARTITION)/3_global.odb

ci-equivalence: $(PARTITION)/eqcheck/pass

ci-early: $(PARTITION)/3_global.odb $(TOP)/1_synth.v
	signoff run signoff/antenna_partition.toml --early $(PARTITION)/3_global.def
	signoff run signoff/precoder.toml --early $(TOP)/1_synth.v

ci-floorplan: $(PARTITION)/3_global.odb
	CHECK_LEVEL=antenna_partition CHECK_DEF=$(PARTITION)/3_global.def $(CHECK)

# The check must fail on the faults of the test case, naming each of them.
test-floorplan-check: $(PARTITION)/3_global.odb
	! CHECK_LEVEL=antenna_partition CHECK_DEF=$(PARTITION)/3_global.def \
	    CHECK_FAULTS=tests/cases/floorplan_faults.tcl $(CHECK) > $(PARTITION)/check_faults.log 2>&1
	grep -q "FAIL macros: .* must face the logic" $(PARTITION)/check_faults.log
	grep -q "FAIL chains: chain [0-9] breaks" $(PARTITION)/check_faults.log
	grep -E "FAIL (macros|chains: chain)|faults$$" $(PARTITION)/check_faults.log

# The flow's checks must stop on each kind of fault of the test case.
test-flow-checks: $(PARTITION)/2_floorplan.odb
	! FLOW_LEVEL=antenna_partition FLOW_OUT=$(PARTITION) THREADS=$(THREADS) \
	    $(PNR) tests/cases/flow_check_faults.tcl > $(PARTITION)/check_flow_faults.log 2>&1
	grep -q "checks: constraint: .*no_such_port" $(PARTITION)/check_flow_faults.log
	grep -q "checks: timing: .*unconstrained" $(PARTITION)/check_flow_faults.log
	grep -q "checks: macro: .*overlaps" $(PARTITION)/check_flow_faults.log
	grep -q "checks: supply:" $(PARTITION)/check_flow_faults.log
	grep -E "^checks" $(PARTITION)/check_flow_faults.log
