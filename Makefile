# ============================================================================
# Makefile: build, check and sign-off targets
# ============================================================================

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

# Without a target, make builds both levels to GDS.
.DEFAULT_GOAL := all

PARTITION = $(FLOW)/antenna_partition
TOP       = $(FLOW)/precoder

CHECK = openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

.PHONY: all signoff signoff-partition signoff-top synth place-partition place-top views route-partition route-top handoff
.PHONY: ci ci-flow ci-equivalence ci-early ci-floorplan test-floorplan-check test-flow-checks

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

all: route-partition views route-top

# Sign-off of both levels on layouts rebuilt from the committed files, the
# partition first, since the top's check of its levels reads the partition's
# verdict; then the own checks on both and the equivalence proofs.
# SIGNOFF_FLAGS=--release runs both levels under the release bars, which
# allow nothing open; a release run is that on a fresh clone.
SIGNOFF_FLAGS ?=
signoff: signoff-partition signoff-top
	$(MAKE) -k checks equivalence

signoff-partition: route-partition views
	signoff run signoff/antenna_partition.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: route-top signoff-partition
	signoff run signoff/precoder.toml -j $(THREADS) $(SIGNOFF_FLAGS)

synth: $(PARTITION)/1_synth.v $(TOP)/1_synth.v

place-partition: $(PARTITION)/3_place.odb $(PARTITION)/picture.png

views: $(PARTITION)/views/antenna_partition.lef

place-top: $(TOP)/3_place.odb $(TOP)/picture.png

route-partition: $(PARTITION)/6_final.gds $(PARTITION)/routed.png $(PARTITION)/spares.png

route-top: $(TOP)/6_final.gds $(TOP)/routed.png $(TOP)/spares.png

# The top is synthesized and placed against the routed partition's views,
# and redone when their content changes. The views' rule writes the three
# timing views with the LEF.
VIEWS = $(addprefix $(PARTITION)/views/antenna_partition,.lef _slow.lib _typical.lib _fast.lib)
$(PARTITION)/views/%.lib: $(PARTITION)/views/antenna_partition.lef ;
$(TOP)/1_synth.v: $(call digest,$(VIEWS))
$(TOP)/2_floorplan.odb: $(call digest,$(VIEWS))

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

.PHONY: unit

# reduce_invert, the antenna partition and the top's units; reduce_invert's
# and the top's also run on broken copies, which must fail
unit:
	$(MAKE) -f tests/unit/reduce_invert/Makefile test
	tests/unit/partition/run.sh
	$(MAKE) -f tests/unit/top/Makefile test

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The test command: every step below and the function checks, with a tally
ci:
	THREADS=$(THREADS) scripts/ci.sh

ci-flow: $(PARTITION)/3_global.odb

ci-equivalence: $(PARTITION)/equivalence/pass

# The top's configuration reads the bump feed points that its floorplan writes.
ci-early: $(PARTITION)/3_global.odb $(TOP)/1_synth.v $(TOP)/2_floorplan.odb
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
	grep -q "FAIL chains: spare flop spare_c00_flop_0 is on chain [0-9]" $(PARTITION)/check_faults.log
	grep -E "FAIL (macros|chains: chain|chains: spare)|faults$$" $(PARTITION)/check_faults.log

# The flow's checks must stop on each kind of fault of the test case.
test-flow-checks: $(PARTITION)/2_floorplan.odb
	! FLOW_LEVEL=antenna_partition FLOW_OUT=$(PARTITION) THREADS=$(THREADS) \
	    $(PNR) tests/cases/flow_check_faults.tcl > $(PARTITION)/check_flow_faults.log 2>&1
	grep -q "checks: constraint: .*no_such_port" $(PARTITION)/check_flow_faults.log
	grep -q "checks: timing: .*unconstrained" $(PARTITION)/check_flow_faults.log
	grep -q "checks: macro: .*overlaps" $(PARTITION)/check_flow_faults.log
	grep -q "checks: supply:" $(PARTITION)/check_flow_faults.log
	grep -E "^checks" $(PARTITION)/check_flow_faults.log

# ============================================================================
# Own checks: scan shift, four-state reset, SLVT share, flat timing,
# outline, port skew and spare cells, each with a failing case
# ============================================================================

CHECKS        = build/checks
CHECK_LEVELS  = antenna_partition precoder
CHECK_STAGES  = 3_global 3_place 4_cts 5_1_grt 5_2_route 5_3_eco 6_final
TREE_STAGES   = 4_cts 5_1_grt 5_2_route 5_3_eco 6_final
CELL_DIR      = build/checks/cells

# The newest saved stage of a level, and whether both levels have a tree
newest_stage = $(basename $(notdir $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(FLOW)/$(1)/$(stage).odb)))))
clock_tree   = $(if $(and $(filter $(TREE_STAGES),$(call newest_stage,antenna_partition)),$(filter $(TREE_STAGES),$(call newest_stage,precoder))),1,0)
stage_read   = antenna_partition $(call newest_stage,antenna_partition), precoder $(call newest_stage,precoder)

# Parasitics: a whole sign-off run's extraction, else the routed stage's
# own, else estimated from the placement
signoff_spef    = $(and $(wildcard build/signoff/$(1)/parasitics/SS.spef),$(wildcard build/signoff/$(1)/layout/final.v))
flat_netlist    = $(if $(call signoff_spef,$(1)),build/signoff/$(1)/layout/final.v,$(CHECKS)/$(1)/netlist.v)
flat_parasitics = $(if $(call signoff_spef,$(1)),build/signoff/$(1)/parasitics/CORNER.spef,$(if $(filter 6_final,$(call newest_stage,$(1))),$(FLOW)/$(1)/6_final.spef,$(CHECKS)/$(1)/estimated.spef))
parasitics_read = $(if $(call signoff_spef,$(1)),extracted by sign-off,$(if $(filter 6_final,$(call newest_stage,$(1))),extracted by the router,estimated from placement))
FLAT = CHECK_OUT=$(CHECKS)/flat CHECK_CLOCK_TREE=$(clock_tree) \
       CHECK_PARTITION_NETLIST=$(call flat_netlist,antenna_partition) CHECK_TOP_NETLIST=$(call flat_netlist,precoder) \
       CHECK_PARTITION_PARASITICS=$(call flat_parasitics,antenna_partition) \
       CHECK_TOP_PARASITICS=$(call flat_parasitics,precoder)

chain_plusargs = $$(awk '{printf "+length%d=%d +inversions%d=%d ", $$1, $$2, $$1, $$3}' $(1))
chain_lengths  = $$(cut -d' ' -f2 $(1) | paste -sd' ')

.PHONY: checks check-export check-cells check-scan check-reset-x check-slvt check-flat check-outline check-port-skew check-band
.PHONY: flat-budgets test-flat-budgets
.PHONY: check-scan-fault check-reset-x-fault check-outline-fault check-outline-routed-fault test-check-outline-routed
.PHONY: test-checks test-check-scan test-check-reset-x test-check-slvt test-check-flat test-check-outline test-check-port-skew
.PHONY: test-check-band test-check-pin-order check-spares check-spares-fault test-check-spares

checks: check-scan check-reset-x check-slvt check-flat check-outline check-port-skew check-band check-spares flat-budgets

test-checks: test-check-scan test-check-reset-x test-check-slvt test-check-flat test-check-outline test-check-port-skew \
    test-check-band test-check-pin-order test-check-spares test-flat-budgets test-equivalence

# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------

# Every check reads the newest saved stage of each level, written out anew.
check-export:
	@for level in $(CHECK_LEVELS); do \
	    stage=$$(for name in $(CHECK_STAGES); do test -f $(FLOW)/$$level/$$name.odb && echo $$name; done | tail -1); \
	    test -n "$$stage" || { echo "check-export: FAIL no saved stage of $$level in $(FLOW)/$$level"; exit 1; }; \
	    mkdir -p $(CHECKS)/$$level; \
	    CHECK_LEVEL=$$level CHECK_OUT=$(CHECKS)/$$level CHECK_ODB=$(FLOW)/$$level/$$stage.odb \
	        $(CHECK_TIMER) scripts/check_export.tcl > $(CHECKS)/$$level/export.log 2>&1 \
	        || { tail -20 $(CHECKS)/$$level/export.log; echo "check-export: FAIL $$level $$stage"; exit 1; }; \
	    echo "check-export: $$level from $$stage"; \
	done

check-cells:
	scripts/cell_models.sh $(CELL_DIR)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# Arguments: level, chains, simulator options, netlists, output folder
define scan_shift
	mkdir -p $(5)
	tclsh scripts/scan_trace.tcl $(1) $(2) $(5)/chains.txt $(4) > $(5)/trace.log 2>&1 \
	    || { tail -5 $(5)/trace.log; echo "check-scan: FAIL $(1): chains could not be traced"; exit 1; }
	$(call check_gates,$(3),$(4) scripts/scan_shift_tb.sv,scan_shift_tb) \
	    $(call chain_plusargs,$(5)/chains.txt) > $(5)/scan.log 2>&1 \
	    && grep -q "scan_shift: PASS" $(5)/scan.log \
	    || { grep -E "scan_shift|rror" $(5)/scan.log | head -20; echo "check-scan: FAIL $(1)"; exit 1; }
endef

check-scan: check-export check-cells
	$(call scan_shift,antenna_partition,5,,$(CHECKS)/antenna_partition/netlist.v,$(CHECKS)/antenna_partition)
	$(call scan_shift,precoder,7,$(CHECK_TOP_LEVEL),$(CHECKS)/antenna_partition/netlist.v $(CHECKS)/precoder/netlist.v,$(CHECKS)/precoder)
	@echo "check-scan: PASS, $(stage_read); partition chains $(call chain_lengths,$(CHECKS)/antenna_partition/chains.txt);" \
	    "top chains $(call chain_lengths,$(CHECKS)/precoder/chains.txt) flops"

# One scan flop of the partition has SE tied low, so its chain must fail.
test-check-scan: check-export check-cells
	mkdir -p $(CHECKS)/scan_fault
	sed -f tests/cases/scan_enable_open.sed $(CHECKS)/antenna_partition/netlist.v > $(CHECKS)/scan_fault/netlist.v
	! $(MAKE) --no-print-directory check-scan-fault > $(CHECKS)/scan_fault/check.log 2>&1
	grep -q "scan_shift: chain [0-4] fails" $(CHECKS)/scan_fault/scan.log
	grep -E "check-scan: FAIL|chain [0-4]:" $(CHECKS)/scan_fault/check.log

check-scan-fault:
	$(call scan_shift,antenna_partition,5,,$(CHECKS)/scan_fault/netlist.v,$(CHECKS)/scan_fault)

# ----------------------------------------------------------------------------
# Four-state reset from an unknown start
# ----------------------------------------------------------------------------

# Arguments: simulator run, log, label
define reset_x
	$(1) > $(2) 2>&1 \
	    && grep -q "four_state_reset: PASS" $(2) \
	    || { grep -E "four_state_reset|rror" $(2) | head -20; echo "check-reset-x: FAIL $(3)"; exit 1; }
endef

check-reset-x: check-export check-cells
	mkdir -p $(CHECKS)/reset_x
	$(call reset_x,$(call check_rtl,rtl,scripts/reset_x_tb.sv,reset_x_tb),$(CHECKS)/reset_x/rtl.log,on the RTL)
	$(call reset_x,$(call check_gates,,$(CHECKS)/antenna_partition/netlist.v $(CHECKS)/precoder/netlist.v scripts/reset_x_tb.sv,reset_x_tb),$(CHECKS)/reset_x/netlist.log,on the netlists)
	@echo "check-reset-x: PASS on the RTL and the netlists ($(stage_read)):" \
	    "$$(sed -n 's/^four_state_reset: PASS, //p' $(CHECKS)/reset_x/netlist.log)"

# cu_port keeps cu_in_ready through reset, so it must be seen unknown.
test-check-reset-x:
	rm -rf $(CHECKS)/reset_x_fault
	mkdir -p $(CHECKS)/reset_x_fault
	cp -r rtl $(CHECKS)/reset_x_fault/rtl
	sed -i -f tests/cases/reset_x_unreset.sed $(CHECKS)/reset_x_fault/rtl/cu_port.v
	! cmp -s rtl/cu_port.v $(CHECKS)/reset_x_fault/rtl/cu_port.v
	! $(MAKE) --no-print-directory check-reset-x-fault > $(CHECKS)/reset_x_fault/check.log 2>&1
	grep -q "cu_in_ready unknown" $(CHECKS)/reset_x_fault/check.log
	grep -E "check-reset-x: FAIL|FAIL, " $(CHECKS)/reset_x_fault/check.log

check-reset-x-fault:
	$(call reset_x,$(call check_rtl,$(CHECKS)/reset_x_fault/rtl,scripts/reset_x_tb.sv,reset_x_tb),$(CHECKS)/reset_x_fault/rtl.log,on the faulty RTL)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

check-slvt: check-export
	@tclsh scripts/slvt_share.tcl \
	    antenna_partition $(call newest_stage,antenna_partition) $(CHECKS)/antenna_partition/netlist.v \
	    precoder $(call newest_stage,precoder) $(CHECKS)/precoder/netlist.v

# Every RVT cell of the partition made SLVT must exceed the share.
test-check-slvt: check-export
	mkdir -p $(CHECKS)/slvt_fault
	sed -f tests/cases/slvt_heavy.sed $(CHECKS)/antenna_partition/netlist.v > $(CHECKS)/slvt_fault/netlist.v
	! tclsh scripts/slvt_share.tcl antenna_partition slvt_heavy $(CHECKS)/slvt_fault/netlist.v > $(CHECKS)/slvt_fault/check.log 2>&1
	grep -q "check-slvt: FAIL" $(CHECKS)/slvt_fault/check.log
	cat $(CHECKS)/slvt_fault/check.log

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

check-flat: check-export
	mkdir -p $(CHECKS)/flat
	@status=0; \
	for mode in func shift; do \
	    $(FLAT) CHECK_MODE=$$mode $(CHECK_TIMER) scripts/flat_timing.tcl > $(CHECKS)/flat/$$mode.log 2>&1 || status=1; \
	    grep "^flat_timing" $(CHECKS)/flat/$$mode.log; \
	    grep "^flat_load: memory derate" $(CHECKS)/flat/$$mode.log \
	        || { tail -5 $(CHECKS)/flat/$$mode.log; echo "check-flat: FAIL $$mode: no memory derate"; exit 1; }; \
	    grep -q "flat_timing: $$mode *hold *FF *WNS" $(CHECKS)/flat/$$mode.log \
	        || { tail -5 $(CHECKS)/flat/$$mode.log; echo "check-flat: FAIL $$mode: the timer did not finish"; exit 1; }; \
	done; \
	awk -v status=$$status -v read="$(stage_read); parasitics $(call parasitics_read,antenna_partition) (partition), $(call parasitics_read,precoder) (top); clocks $(if $(filter 1,$(clock_tree)),propagated,ideal)" \
	    '/ WNS / { kind = $$3; if (!(kind in worst) || $$6 + 0 < worst[kind]) { worst[kind] = $$6 + 0; where[kind] = $$2 " " $$4 } } \
	     END { printf "check-flat: %s, setup WNS %.1f ps (%s), hold WNS %.1f ps (%s); %s\n", \
	           status ? "FAIL" : "PASS", worst["setup"], where["setup"], worst["hold"], where["hold"], read }' \
	    $(CHECKS)/flat/func.log $(CHECKS)/flat/shift.log; \
	exit $$status

# 400 ps of setup uncertainty on core_clk must give negative slack, and
# constraints without the memory derate must stop the session.
test-check-flat: check-export
	mkdir -p $(CHECKS)/flat_fault
	! $(FLAT) CHECK_OUT=$(CHECKS)/flat_fault CHECK_MODE=func CHECK_CORNERS=SS CHECK_MEMORY_SDC=constraints/precoder/ports.sdc \
	    $(CHECK_TIMER) scripts/flat_timing.tcl > $(CHECKS)/flat_fault/no_derate.log 2>&1
	grep "flat_load: FAIL no early and late memory derate in constraints/precoder/ports.sdc" $(CHECKS)/flat_fault/no_derate.log
	! $(FLAT) CHECK_OUT=$(CHECKS)/flat_fault CHECK_MODE=func CHECK_SDC=tests/cases/flat_late_capture.sdc \
	    $(CHECK_TIMER) scripts/flat_timing.tcl > $(CHECKS)/flat_fault/func.log 2>&1
	grep -q "flat_timing: func  setup SS  WNS *-" $(CHECKS)/flat_fault/func.log
	grep "WNS" $(CHECKS)/flat_fault/func.log

# Partition port budgets against flat timing, one mode and corner a session:
# max budgets at SS and min budgets at FF. A line that the top's leg overruns
# at any instance fails, as does a budget that cannot be read or measured.
BUDGET_SESSIONS = func_SS func_FF shift_SS shift_FF

flat-budgets: check-export
	mkdir -p $(CHECKS)/flat
	rm -f $(CHECKS)/flat/budgets_*.rows
	@for session in $(BUDGET_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; \
	    $(FLAT) CHECK_MODE=$$mode CHECK_CORNERS=$$corner $(CHECK_TIMER) scripts/flat_budgets.tcl \
	        > $(CHECKS)/flat/budgets_$$session.log 2>&1; \
	    grep -E "^flat_budgets: (FAIL|.* measured| +unconnected)" $(CHECKS)/flat/budgets_$$session.log; \
	    grep -q "^flat_load: memory derate" $(CHECKS)/flat/budgets_$$session.log \
	        || { tail -5 $(CHECKS)/flat/budgets_$$session.log; echo "flat-budgets: FAIL $$session: no memory derate"; exit 1; }; \
	    grep -q "^flat_budgets: .* budget lines measured" $(CHECKS)/flat/budgets_$$session.log \
	        || { tail -5 $(CHECKS)/flat/budgets_$$session.log; echo "flat-budgets: FAIL $$session: the timer did not finish"; exit 1; }; \
	done
	tclsh scripts/budget_table.tcl $(CHECKS)/flat/budgets.rst $(foreach session,$(BUDGET_SESSIONS),$(CHECKS)/flat/budgets_$(session).rows)

# A budget line with an option that the report does not read must stop it,
# and a line tightened below its measured leg must fail it.
test-flat-budgets: check-export
	mkdir -p $(CHECKS)/budgets_fault
	sed -f tests/cases/budget_unread_option.sed constraints/antenna_partition/ports.sdc > $(CHECKS)/budgets_fault/ports.sdc
	! cmp -s constraints/antenna_partition/ports.sdc $(CHECKS)/budgets_fault/ports.sdc
	! $(FLAT) CHECK_OUT=$(CHECKS)/budgets_fault CHECK_MODE=func CHECK_CORNERS=SS \
	    CHECK_PORT_BUDGETS="$(CHECKS)/budgets_fault/ports.sdc constraints/antenna_partition/func.sdc" \
	    $(CHECK_TIMER) scripts/flat_budgets.tcl > $(CHECKS)/budgets_fault/budgets.log 2>&1
	grep -E "^flat_budgets: FAIL cannot read the budget line: .*-clock_fall.*inv_\*" $(CHECKS)/budgets_fault/budgets.log
	sed -f tests/cases/budget_tight_line.sed constraints/antenna_partition/ports.sdc > $(CHECKS)/budgets_fault/tight.sdc
	! cmp -s constraints/antenna_partition/ports.sdc $(CHECKS)/budgets_fault/tight.sdc
	rm -f $(CHECKS)/budgets_fault/*.rows
	$(FLAT) CHECK_OUT=$(CHECKS)/budgets_fault CHECK_MODE=func CHECK_CORNERS=SS \
	    CHECK_PORT_BUDGETS="$(CHECKS)/budgets_fault/tight.sdc constraints/antenna_partition/func.sdc" \
	    $(CHECK_TIMER) scripts/flat_budgets.tcl > $(CHECKS)/budgets_fault/tight.log 2>&1
	! tclsh scripts/budget_table.tcl $(CHECKS)/budgets_fault/tight.rst $(CHECKS)/budgets_fault/budgets_func_SS.rows \
	    > $(CHECKS)/budgets_fault/tight_table.log
	grep -E "^flat-budgets: FAIL|overrun: inv_\* func input -max" $(CHECKS)/budgets_fault/tight_table.log

# ----------------------------------------------------------------------------
# Outline: utilization, channels, strip aspect
# ----------------------------------------------------------------------------

# The partition's floorplan check judges its utilization with its other
# targets, by the measured figure once the nets are routed and by the
# expected growth before. The outline check reads that figure and measures
# the channels and the aspect. Either verdict failing fails the target.
define outline
	@mkdir -p $(4)
	@for def in $(1) $(2); do test -f $$def || { echo "check-outline: FAIL no layout $$def"; exit 1; }; done
	CHECK_LEVEL=antenna_partition CHECK_DEF=$(1) $(CHECK_DEF_READER) scripts/check_floorplan.tcl > $(4)/floorplan.log 2>&1; \
	    floorplan=$$?; grep "check_floorplan: utilization" $(4)/floorplan.log; \
	    grep "check_floorplan: FAIL" $(4)/floorplan.log | head -10; \
	    grep -q "^check_floorplan: \(PASS\|[0-9]* faults\)" $(4)/floorplan.log \
	        || { tail -5 $(4)/floorplan.log; echo "check-outline: FAIL, the floorplan check did not finish"; floorplan=1; }; \
	    tclsh scripts/check_outline.tcl $(3) $(4)/floorplan.log $(1) $(2); outline=$$?; \
	    test $$floorplan = 0 || echo "check-outline: FAIL, the partition's floorplan check found" \
	        "$$(sed -n 's/^check_floorplan: \([0-9]*\) faults$$/\1/p' $(4)/floorplan.log) faults ($(4)/floorplan.log)"; \
	    test $$floorplan = 0 -a $$outline = 0
endef

check-outline:
	$(call outline,$(FLOW)/antenna_partition/$(call newest_stage,antenna_partition).def,$(FLOW)/precoder/$(call newest_stage,precoder).def,$(call newest_stage,antenna_partition),$(CHECKS)/outline)

# The top's floorplan check, with the south band, on its newest stage
check-band:
	@mkdir -p $(CHECKS)/band
	CHECK_LEVEL=precoder CHECK_DEF=$(FLOW)/precoder/$(call newest_stage,precoder).def $(CHECK) > $(CHECKS)/band/check.log 2>&1; \
	    status=$$?; grep "check_floorplan: \(band\|FAIL\|PASS\)" $(CHECKS)/band/check.log; \
	    grep -q "^check_floorplan: \(PASS\|[0-9]* faults\)" $(CHECKS)/band/check.log \
	    || { tail -5 $(CHECKS)/band/check.log; echo "check-band: FAIL, the check did not finish"; exit 1; }; \
	    echo "check-band: $$(test $$status = 0 && echo PASS || echo FAIL) (precoder $(call newest_stage,precoder))"; exit $$status

# A strip cell set down in the band must fail it.
test-check-band:
	@mkdir -p $(CHECKS)/band_fault
	! CHECK_LEVEL=precoder CHECK_DEF=$(FLOW)/precoder/$(call newest_stage,precoder).def \
	    CHECK_FAULTS=tests/cases/band_faults.tcl $(CHECK) > $(CHECKS)/band_fault/check.log 2>&1
	grep -q "FAIL band: 1 cells other than the sample port buffers, such as u_symbol_scaler" $(CHECKS)/band_fault/check.log
	grep "check_floorplan: FAIL" $(CHECKS)/band_fault/check.log

# ----------------------------------------------------------------------------
# Spare cells: clusters, ties, clock, placement, reach and pin access
# ----------------------------------------------------------------------------

# Each level's routed DEF is held to its placement-stage DEF, one session a
# level. SPARE_LEVELS=antenna_partition checks the partition alone.
SPARE_LEVELS ?= antenna_partition precoder
SPARE_CHECK   = CHECK_PARTITION_LEF=$(PARTITION)/views/antenna_partition.lef $(CHECK_DEF_READER) scripts/check_spares.tcl
SPARE_FAULTS  = removed floating cluster

# Arguments: level:DEF pairs, output folder
define spares
	@mkdir -p $(2)
	@status=0; verdicts=""; levels=""; \
	for layout in $(1); do \
	    level=$${layout%%:*}; \
	    CHECK_LEVEL=$$level CHECK_DEF=$${layout#*:} CHECK_PLACE_DEF=$(FLOW)/$$level/3_place.def \
	        $(SPARE_CHECK) > $(2)/$$level.log 2>&1; \
	    grep "^check_spares: \($$level \|  \|FAIL\)" $(2)/$$level.log; \
	    verdict=$$(sed -n "s/^check_spares: verdict $$level //p" $(2)/$$level.log); \
	    test -n "$$verdict" || { tail -5 $(2)/$$level.log; verdict="FAIL the check did not finish"; }; \
	    if test "$$verdict" = PASS; then verdicts="$$verdicts, $$level PASS"; levels="$$levels, $$level"; \
	    else status=1; verdicts="$$verdicts, $$level ($${verdict#FAIL })"; fi; \
	done; \
	if test $$status = 0; then echo "check-spares: PASS ($${levels#, })"; else echo "check-spares: FAIL$${verdicts#,}"; fi; \
	exit $$status
endef

check-spares:
	$(call spares,$(foreach level,$(SPARE_LEVELS),$(level):$(FLOW)/$(level)/6_final.def),$(CHECKS)/spares)

# Copies of the routed partition, one with a spare NAND2 removed, one with
# its input A open and one without its whole cluster, must each fail by name.
test-check-spares:
	mkdir -p $(CHECKS)/spares_fault
	for fault in $(SPARE_FAULTS); do \
	    SPARE_FAULT=$$fault SPARE_DEF=$(PARTITION)/6_final.def SPARE_OUT=$(CHECKS)/spares_fault/$$fault.def \
	        $(CHECK_DEF_READER) tests/cases/spare_faults.tcl > $(CHECKS)/spares_fault/$${fault}_edit.log 2>&1 \
	        || { tail -5 $(CHECKS)/spares_fault/$${fault}_edit.log; exit 1; }; \
	    ! cmp -s $(PARTITION)/6_final.def $(CHECKS)/spares_fault/$$fault.def || exit 1; \
	done
	! $(MAKE) --no-print-directory check-spares-fault SPARE_FAULT=removed > $(CHECKS)/spares_fault/removed.log 2>&1
	grep -q "FAIL antenna_partition removed: spare_c[0-9]*_nand2 " $(CHECKS)/spares_fault/removed.log
	grep -q "FAIL antenna_partition kind missing: spare_c[0-9]* has no nand2" $(CHECKS)/spares_fault/removed.log
	! $(MAKE) --no-print-directory check-spares-fault SPARE_FAULT=floating > $(CHECKS)/spares_fault/floating.log 2>&1
	grep -q "FAIL antenna_partition floating input: spare_c[0-9]*_nand2/A has no net" $(CHECKS)/spares_fault/floating.log
	grep -q "FAIL antenna_partition no access point: spare_c[0-9]*_nand2/A " $(CHECKS)/spares_fault/floating.log
	! $(MAKE) --no-print-directory check-spares-fault SPARE_FAULT=cluster > $(CHECKS)/spares_fault/cluster.log 2>&1
	grep -q "FAIL antenna_partition cluster missing: spare_c[0-9]*, 14 cells at placement" $(CHECKS)/spares_fault/cluster.log
	grep "^check-spares: FAIL" $(foreach fault,$(SPARE_FAULTS),$(CHECKS)/spares_fault/$(fault).log)

check-spares-fault:
	$(call spares,antenna_partition:$(CHECKS)/spares_fault/$(SPARE_FAULT).def,$(CHECKS)/spares_fault/$(SPARE_FAULT))

# Leakage of each level's spare cells from Liberty at TT and SS (a report)
.PHONY: spare-power
spare-power:
	@mkdir -p $(CHECKS)/spares
	@for level in $(CHECK_LEVELS); do for corner in TT SS; do \
	    SPARE_LEVEL=$$level SPARE_NETLIST=$(FLOW)/$$level/6_final.v SPARE_CORNER=$$corner SPARE_VIEWS=$(PARTITION)/views \
	        $(CHECK_DEF_READER) scripts/spare_power.tcl > $(CHECKS)/spares/power_$${level}_$$corner.log 2>&1 \
	        || { tail -5 $(CHECKS)/spares/power_$${level}_$$corner.log; echo "spare-power: FAIL $$level $$corner"; exit 1; }; \
	    grep "^spare_power:" $(CHECKS)/spares/power_$${level}_$$corner.log; \
	done; done

# ----------------------------------------------------------------------------
# Bus plan on the routed top, with sign-off's extraction of both levels
# ----------------------------------------------------------------------------

SIGNOFF_TOP       = build/signoff/precoder
SIGNOFF_PARTITION = build/signoff/antenna_partition
BUS_PLAN = CHECK_MODE=func CHECK_PARTITION_LEF=$(PARTITION)/views/antenna_partition.lef \
    CHECK_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v CHECK_PARTITION_NETLIST=$(SIGNOFF_PARTITION)/layout/final.v \
    CHECK_TOP_PARASITICS=$(SIGNOFF_TOP)/parasitics/CORNER.spef \
    CHECK_PARTITION_PARASITICS=$(SIGNOFF_PARTITION)/parasitics/CORNER.spef $(CHECK_TIMER) scripts/bus_plan.tcl

.PHONY: bus-plan test-bus-plan

bus-plan:
	@mkdir -p $(CHECKS)/bus_plan
	CHECK_OUT=$(CHECKS)/bus_plan CHECK_TOP_DEF=$(SIGNOFF_TOP)/layout/final.def $(BUS_PLAN) > $(CHECKS)/bus_plan/bus_plan.log 2>&1 \
	    || { tail -5 $(CHECKS)/bus_plan/bus_plan.log; exit 1; }
	cat $(CHECKS)/bus_plan/bus_plan.rst

# A station under another name must stop it.
test-bus-plan:
	@mkdir -p $(CHECKS)/bus_plan_fault
	sed -f tests/cases/bus_plan_renamed_station.sed $(SIGNOFF_TOP)/layout/final.def > $(CHECKS)/bus_plan_fault/precoder.def
	! CHECK_OUT=$(CHECKS)/bus_plan_fault CHECK_TOP_DEF=$(CHECKS)/bus_plan_fault/precoder.def $(BUS_PLAN) \
	    > $(CHECKS)/bus_plan_fault/bus_plan.log 2>&1
	grep "bus_plan: FAIL scaled symbols, scaler to east station" $(CHECKS)/bus_plan_fault/bus_plan.log

# ----------------------------------------------------------------------------
# Hand-off views timed back from their own files
# ----------------------------------------------------------------------------

# Each level's netlist, SDC of each mode and SPEF from build/handoff, with the
# partition's LEF and models at the top, one corner a session. Setup at SS and
# hold at SS and FF must equal sign-off's figures of the same mode. Each
# level's abstract must match its layout and netlist, and the top's models
# the netlist timed with its parasitics at each corner. The three parts run
# with -k, so that each gives its verdict.
READBACK       = READBACK_WORK=$(CHECKS)/readback_liberty openroad -threads $(THREADS) -no_splash -exit scripts/handoff_readback.tcl
MODEL_READBACK = openroad -threads $(THREADS) -no_splash -exit scripts/handoff_model.tcl
READBACK_LOGS  = $(foreach level,antenna_partition precoder,$(foreach mode,func shift,$(foreach corner,SS FF,\
                 $(CHECKS)/readback/$(level)_$(mode)_$(corner).log)))
MODEL_LOGS     = $(foreach view,netlist model,$(foreach corner,SS TT FF,$(CHECKS)/readback/precoder_$(view)_$(corner).log))
SIGNOFF_RUNS   = build/signoff

# The layout that sign-off judged, else the flow's own
signoff_layout = $(firstword $(wildcard $(SIGNOFF_RUNS)/$(1)/layout/final.def) $(FLOW)/$(1)/6_final.def)

.PHONY: handoff-readback handoff-readback-timing handoff-readback-abstract handoff-readback-models
.PHONY: test-handoff-readback test-handoff-readback-shift test-handoff-readback-gates test-handoff-readback-abstract test-handoff-readback-models

handoff-readback:
	$(MAKE) --no-print-directory -k handoff-readback-timing handoff-readback-abstract handoff-readback-models

handoff-readback-timing:
	@mkdir -p $(CHECKS)/readback
	@status=0; \
	for level in antenna_partition precoder; do \
	    for mode in func shift; do \
	        for corner in SS FF; do \
	            READBACK_LEVEL=$$level READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_DIR=$(HANDOFF) $(READBACK) \
	                > $(CHECKS)/readback/$${level}_$${mode}_$$corner.log 2>&1 \
	                || { tail -3 $(CHECKS)/readback/$${level}_$${mode}_$$corner.log; status=1; }; \
	        done; \
	    done; \
	done; \
	python3 scripts/handoff_compare.py $(SIGNOFF_RUNS) $(READBACK_LOGS) || status=1; \
	exit $$status

handoff-readback-abstract:
	@mkdir -p $(CHECKS)/readback
	@status=0; \
	for layout in $(foreach level,antenna_partition precoder,$(level):$(call signoff_layout,$(level))); do \
	    level=$${layout%%:*}; \
	    READBACK_LEVEL=$$level READBACK_VIEW=abstract READBACK_DIR=$(HANDOFF) READBACK_DEF=$${layout#*:} \
	        $(MODEL_READBACK) > $(CHECKS)/readback/$${level}_abstract.log 2>&1 || status=1; \
	    grep "^handoff_model: \(abstract\|FAIL\)" $(CHECKS)/readback/$${level}_abstract.log \
	        || { tail -3 $(CHECKS)/readback/$${level}_abstract.log; status=1; }; \
	done; \
	exit $$status

handoff-readback-models:
	@mkdir -p $(CHECKS)/readback
	@status=0; \
	for corner in SS TT FF; do \
	    for view in netlist model; do \
	        READBACK_LEVEL=precoder READBACK_VIEW=$$view READBACK_CORNER=$$corner READBACK_DIR=$(HANDOFF) \
	            READBACK_OUT=$(CHECKS)/readback $(MODEL_READBACK) > $(CHECKS)/readback/precoder_$${view}_$$corner.log 2>&1 \
	            || { tail -3 $(CHECKS)/readback/precoder_$${view}_$$corner.log; status=1; }; \
	    done; \
	done; \
	python3 scripts/handoff_model_compare.py $(MODEL_LOGS) || status=1; \
	exit $$status

# The top's functional SDC with 10 ps more setup uncertainty must fail the
# comparison, and so must each case of the three targets after it.
test-handoff-readback: test-handoff-readback-shift test-handoff-readback-gates test-handoff-readback-abstract test-handoff-readback-models
	@mkdir -p $(CHECKS)/readback_fault
	sed -f tests/cases/handoff_setup_uncertainty.sed $(HANDOFF)/precoder/precoder_func_SS.sdc > $(CHECKS)/readback_fault/precoder_func.sdc
	! cmp -s $(HANDOFF)/precoder/precoder_func_SS.sdc $(CHECKS)/readback_fault/precoder_func.sdc
	READBACK_LEVEL=precoder READBACK_CORNER=SS READBACK_DIR=$(HANDOFF) READBACK_SDC=$(CHECKS)/readback_fault/precoder_func.sdc \
	    $(READBACK) > $(CHECKS)/readback_fault/precoder_func_SS.log 2>&1
	! python3 scripts/handoff_compare.py $(SIGNOFF_RUNS) $(CHECKS)/readback_fault/precoder_func_SS.log \
	    > $(CHECKS)/readback_fault/compare.log
	cat $(CHECKS)/readback_fault/compare.log
	grep -q "^handoff_compare: FAIL precoder func SS setup .* difference -10.00 ps" $(CHECKS)/readback_fault/compare.log

# The top's shift-mode SDC with 10 ps more hold uncertainty on both clocks
test-handoff-readback-shift:
	@mkdir -p $(CHECKS)/readback_shift_fault
	sed -f tests/cases/handoff_shift_hold_uncertainty.sed $(HANDOFF)/precoder/precoder_shift_FF.sdc \
	    > $(CHECKS)/readback_shift_fault/precoder_shift.sdc
	! cmp -s $(HANDOFF)/precoder/precoder_shift_FF.sdc $(CHECKS)/readback_shift_fault/precoder_shift.sdc
	READBACK_LEVEL=precoder READBACK_MODE=shift READBACK_CORNER=FF READBACK_DIR=$(HANDOFF) \
	    READBACK_SDC=$(CHECKS)/readback_shift_fault/precoder_shift.sdc $(READBACK) > $(CHECKS)/readback_shift_fault/precoder_shift_FF.log 2>&1
	! python3 scripts/handoff_compare.py $(SIGNOFF_RUNS) $(CHECKS)/readback_shift_fault/precoder_shift_FF.log \
	    > $(CHECKS)/readback_shift_fault/compare.log
	cat $(CHECKS)/readback_shift_fault/compare.log
	grep -q "^handoff_compare: FAIL precoder shift FF hold .* difference -10.00 ps" $(CHECKS)/readback_shift_fault/compare.log

# Sequential libraries in which one clock gate's conditional falling arc is
# no longer found must stop the readback before it times anything.
test-handoff-readback-gates:
	@mkdir -p $(CHECKS)/readback_gate_fault
	for lib in $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*_SS_nldm_220123.lib; do \
	    sed '0,/timing_type : combinational_fall;/s//timing_type : combinational;/' $$lib \
	        > $(CHECKS)/readback_gate_fault/$$(basename $$lib); \
	done
	! READBACK_LEVEL=precoder READBACK_MODE=shift READBACK_CORNER=SS READBACK_DIR=$(HANDOFF) \
	    READBACK_SEQ_DIR=$(CHECKS)/readback_gate_fault $(READBACK) > $(CHECKS)/readback_gate_fault/readback.log 2>&1
	grep "^handoff_readback: FAIL asap7sc7p5t_SEQ_.* has 10 clock gates and 9 conditional" $(CHECKS)/readback_gate_fault/readback.log

# The top's abstract with cu_in_valid moved to the south edge
test-handoff-readback-abstract:
	@mkdir -p $(CHECKS)/readback_abstract_fault
	sed -f tests/cases/handoff_pin_moved.sed $(HANDOFF)/precoder/precoder.lef > $(CHECKS)/readback_abstract_fault/precoder.lef
	! cmp -s $(HANDOFF)/precoder/precoder.lef $(CHECKS)/readback_abstract_fault/precoder.lef
	! READBACK_LEVEL=precoder READBACK_VIEW=abstract READBACK_DIR=$(HANDOFF) READBACK_DEF=$(call signoff_layout,precoder) \
	    READBACK_LEF=$(CHECKS)/readback_abstract_fault/precoder.lef $(MODEL_READBACK) > $(CHECKS)/readback_abstract_fault/abstract.log 2>&1
	grep "^handoff_model: \(abstract\|FAIL\)" $(CHECKS)/readback_abstract_fault/abstract.log
	grep -q "^handoff_model: FAIL abstract: cu_in_valid on M[0-9] south in the abstract, on M[0-9] north in the layout" \
	    $(CHECKS)/readback_abstract_fault/abstract.log

# The slow model with cu_out_valid launched on the falling clock edge
test-handoff-readback-models:
	@mkdir -p $(CHECKS)/readback_model_fault
	sed -f tests/cases/handoff_model_falling_edge.sed $(HANDOFF)/precoder/precoder_slow.lib > $(CHECKS)/readback_model_fault/precoder_slow.lib
	! cmp -s $(HANDOFF)/precoder/precoder_slow.lib $(CHECKS)/readback_model_fault/precoder_slow.lib
	READBACK_LEVEL=precoder READBACK_VIEW=netlist READBACK_CORNER=SS READBACK_DIR=$(HANDOFF) \
	    $(MODEL_READBACK) > $(CHECKS)/readback_model_fault/precoder_netlist_SS.log 2>&1
	READBACK_LEVEL=precoder READBACK_VIEW=model READBACK_CORNER=SS READBACK_DIR=$(HANDOFF) READBACK_OUT=$(CHECKS)/readback_model_fault \
	    READBACK_LIB=$(CHECKS)/readback_model_fault/precoder_slow.lib $(MODEL_READBACK) > $(CHECKS)/readback_model_fault/precoder_model_SS.log 2>&1
	! python3 scripts/handoff_model_compare.py $(CHECKS)/readback_model_fault/precoder_netlist_SS.log \
	    $(CHECKS)/readback_model_fault/precoder_model_SS.log > $(CHECKS)/readback_model_fault/compare.log
	cat $(CHECKS)/readback_model_fault/compare.log
	grep -q "^handoff_model_compare: FAIL SS cu_out_valid late_rise .* difference +4[0-9][0-9].[0-9]* ps" $(CHECKS)/readback_model_fault/compare.log

# Two north pins swapped must fail the order table.
test-check-pin-order:
	@mkdir -p $(CHECKS)/pin_order_fault
	! CHECK_LEVEL=precoder CHECK_DEF=$(FLOW)/precoder/$(call newest_stage,precoder).def \
	    CHECK_FAULTS=tests/cases/pin_order_faults.tcl $(CHECK) > $(CHECKS)/pin_order_fault/check.log 2>&1
	grep -q "FAIL pin order: sym_data\[0\] at x" $(CHECKS)/pin_order_fault/check.log
	grep -q "FAIL pin order: sym_data\[1\] at x" $(CHECKS)/pin_order_fault/check.log
	grep "check_floorplan: FAIL" $(CHECKS)/pin_order_fault/check.log

# P7 moved east to x = 1,000 um must fail the channel to P6, and the
# routed partition with its top 14 rows removed must fail its utilization.
test-check-outline: test-check-outline-routed
	mkdir -p $(CHECKS)/outline_fault
	sed -f tests/cases/outline_wide_channel.sed $(FLOW)/precoder/$(call newest_stage,precoder).def > $(CHECKS)/outline_fault/precoder.def
	! $(MAKE) --no-print-directory check-outline-fault > $(CHECKS)/outline_fault/check.log 2>&1
	grep -q "FAIL channel u_partition_6 to u_partition_7" $(CHECKS)/outline_fault/check.log
	grep "check-outline: FAIL" $(CHECKS)/outline_fault/check.log

check-outline-fault:
	$(call outline,$(FLOW)/antenna_partition/$(call newest_stage,antenna_partition).def,$(CHECKS)/outline_fault/precoder.def,$(call newest_stage,antenna_partition),$(CHECKS)/outline_fault)

test-check-outline-routed:
	mkdir -p $(CHECKS)/outline_routed_fault
	sed -f tests/cases/outline_short_core.sed $(FLOW)/antenna_partition/6_final.def > $(CHECKS)/outline_routed_fault/antenna_partition.def
	! cmp -s $(FLOW)/antenna_partition/6_final.def $(CHECKS)/outline_routed_fault/antenna_partition.def
	! $(MAKE) --no-print-directory check-outline-routed-fault > $(CHECKS)/outline_routed_fault/check.log 2>&1
	grep -q "check_floorplan: FAIL utilization: 5[3-9].[0-9]% routed, over 53%" $(CHECKS)/outline_routed_fault/floorplan.log
	grep -q "check-outline: FAIL partition utilization 5[3-9].[0-9]% over 53.0%" $(CHECKS)/outline_routed_fault/check.log
	grep "utilization" $(CHECKS)/outline_routed_fault/check.log

check-outline-routed-fault:
	$(call outline,$(CHECKS)/outline_routed_fault/antenna_partition.def,$(FLOW)/precoder/$(call newest_stage,precoder).def,outline_short_core,$(CHECKS)/outline_routed_fault)

# ----------------------------------------------------------------------------
# Insertion delay and skew at the port registers
# ----------------------------------------------------------------------------

check-port-skew: check-export
	@test "$(clock_tree)" = 1 || { echo "check-port-skew: FAIL no clock tree to measure ($(stage_read))"; exit 1; }
	mkdir -p $(CHECKS)/flat
	$(FLAT) CHECK_MODE=func $(CHECK_TIMER) scripts/port_skew.tcl > $(CHECKS)/flat/port_skew.log 2>&1; \
	    status=$$?; grep "^port_skew: [SFT]" $(CHECKS)/flat/port_skew.log; \
	    grep -q "^port_skew: verdict" $(CHECKS)/flat/port_skew.log \
	    || { tail -5 $(CHECKS)/flat/port_skew.log; echo "check-port-skew: FAIL, the timer did not finish"; exit 1; }; \
	    echo "check-port-skew: $$(sed -n 's/^port_skew: verdict //p' $(CHECKS)/flat/port_skew.log) ($(stage_read))"; exit $$status

# Worst sign-off paths across each level's boundary, by budget line (a report
# read from sign-off's endpoint tables, after make signoff).
.PHONY: boundary-slack
boundary-slack:
	@mkdir -p $(CHECKS)/boundary
	@for level in antenna_partition precoder; do \
	    python3 scripts/boundary_slack.py $$level build/signoff/$$level > $(CHECKS)/boundary/$$level.txt \
	        || { cat $(CHECKS)/boundary/$$level.txt; exit 1; }; \
	    grep " func " $(CHECKS)/boundary/$$level.txt; \
	done

# Routed length of each net of the top's clock trunk (a report).
.PHONY: trunk-wires
trunk-wires:
	@test -f $(FLOW)/precoder/6_final.odb || { echo "trunk-wires: FAIL no routed top"; exit 1; }
	@mkdir -p $(CHECKS)/flat
	@TRUNK_DB=$(FLOW)/precoder/6_final.odb $(CHECK_TIMER) scripts/trunk_wires.tcl > $(CHECKS)/flat/trunk_wires.log 2>&1 \
	    || { tail -5 $(CHECKS)/flat/trunk_wires.log; exit 1; }; \
	grep "^trunk_wires:" $(CHECKS)/flat/trunk_wires.log | sort

# core_clk's arrivals along the top's trunk and at the port registers, one
# corner a session (a report behind check-port-skew, not a check).
.PHONY: clock-arrivals
clock-arrivals: check-export
	@test "$(clock_tree)" = 1 || { echo "clock-arrivals: FAIL no clock tree to measure ($(stage_read))"; exit 1; }
	@mkdir -p $(CHECKS)/flat
	@for corner in SS FF; do \
	    $(FLAT) CHECK_MODE=func CHECK_CORNERS=$$corner $(CHECK_TIMER) scripts/clock_arrivals.tcl \
	        > $(CHECKS)/flat/clock_arrivals_$$corner.log 2>&1 \
	        || { tail -5 $(CHECKS)/flat/clock_arrivals_$$corner.log; echo "clock-arrivals: FAIL at $$corner"; exit 1; }; \
	    grep "^clock_arrivals:" $(CHECKS)/flat/clock_arrivals_$$corner.log | grep -v repeater; \
	done

# The late source latency moves every port register off its target, with
# or without a tree, so the measurement is forced on.
test-check-port-skew: check-export
	mkdir -p $(CHECKS)/port_skew_fault
	! $(FLAT) CHECK_OUT=$(CHECKS)/port_skew_fault CHECK_CLOCK_TREE=1 CHECK_MODE=func \
	    CHECK_SDC=tests/cases/port_skew_late_clock.sdc $(CHECK_TIMER) scripts/port_skew.tcl > $(CHECKS)/port_skew_fault/check.log 2>&1
	grep -q "port_skew: SS .* [1-9][0-9]* outside" $(CHECKS)/port_skew_fault/check.log
	grep "^port_skew" $(CHECKS)/port_skew_fault/check.log

# ============================================================================
# Document tables from one run's build folder
# ============================================================================

# The routed results of doc/floorplan.rst section 9 and the cell counts of
# doc/plan.rst sections 6.1 to 6.4 (make doc-tables RUN=R30).
DOC_BUILD  ?= build
DOC_TABLES ?= build/doc_tables
DOC_JOBS   ?= 4

.PHONY: doc-tables
doc-tables:
	@test -n "$(RUN)" || { echo "doc-tables: FAIL name the run, as in make doc-tables RUN=R30"; exit 1; }
	tclsh scripts/results_tables.tcl $(RUN) $(DOC_BUILD) $(DOC_TABLES) $(DOC_JOBS)
