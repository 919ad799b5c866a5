# ============================================================================
# tools.mk: tool commands and build rules by stage
# ============================================================================

FLOW    ?= build/flow
RTL_DIR ?= rtl
THREADS ?= 8

RTL_FILES = $(wildcard $(RTL_DIR)/*.v)

# ----------------------------------------------------------------------------
# Inputs by content
# ----------------------------------------------------------------------------

# A stage is redone when the content of an input changes, not its date: each
# input stands in a digest file under $(STAMPS), which is rewritten only when
# the digest differs, so a fresh checkout of the same files redoes nothing.
STAMPS = $(FLOW)/.stamps
digest = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

# What every stage of a level reads: kit, level settings, constraints, hooks
STAGE_BASE = flow/common/setup.tcl flow/common/kit.tcl flow/common/report.tcl flow/$$*/setup.tcl \
             constraints/$$*/func.sdc constraints/$$*/ports.sdc tools/place_hooks.tcl
stage_inputs = $$(call digest,$(STAGE_BASE) $(1))

SYNTH   = THREADS=$(THREADS) gatesyn tools/synth.tcl
PNR     = laypnr -threads $(THREADS) -no_splash -exit
IMAGE   = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
STAGE   = FLOW_LEVEL=$* FLOW_OUT=$(FLOW)/$* THREADS=$(THREADS) FLOW_HOOKS=tools/place_hooks.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW)/%/1_synth.v: $(call digest,$(RTL_FILES) constraints/%/func.sdc constraints/%/ports.sdc tools/synth.tcl flow/common/kit.tcl)
	mkdir -p $(@D)
	$(SYNTH) $* $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area|^worst" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Floorplan, global placement and placement
# ----------------------------------------------------------------------------

$(FLOW)/%/2_floorplan.odb: $(FLOW)/%/1_synth.v $(call stage_inputs,flow/common/floorplan.tcl flow/common/scan_replace.tcl \
    flow/common/scan_lib.tcl flow/$$*/floorplan.tcl flow/$$*/power.tcl $$(wildcard flow/$$*/band.tcl))
	$(STAGE) $(PNR) flow/common/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

PLACE_INPUTS = $(call stage_inputs,flow/common/place.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl flow/common/scan_lib.tcl \
    flow/common/checks.tcl flow/common/vt_limit.tcl flow/common/port_buffers.tcl $$(wildcard flow/$$*/buses.tcl flow/$$*/band.tcl))

$(FLOW)/%/3_global.odb: $(FLOW)/%/2_floorplan.odb $(PLACE_INPUTS)
	$(STAGE) FLOW_STOP=global $(PNR) flow/common/place.tcl > $(@D)/global.log 2>&1 || (tail -30 $(@D)/global.log; exit 1)
	cat $(@D)/global_report.txt

$(FLOW)/%/3_place.odb: $(FLOW)/%/2_floorplan.odb $(PLACE_INPUTS)
	$(STAGE) FLOW_STOP=none $(PNR) flow/common/place.tcl > $(@D)/place.log 2>&1 || (tail -30 $(@D)/place.log; exit 1)
	cat $(@D)/place_report.txt

$(FLOW)/%/picture.png: $(FLOW)/%/3_place.odb $(call digest,flow/common/image.tcl)
	$(STAGE) $(IMAGE) flow/common/image.tcl > $(@D)/image.log 2>&1
	mv $(@D)/$*.png $@

# ----------------------------------------------------------------------------
# Clock tree, routing and fill
# ----------------------------------------------------------------------------

# Stages after placement repair setup at SS and hold at FF in one session.
ROUTE_STAGE = $(STAGE) FLOW_CORNERS="SS FF"

$(FLOW)/%/4_cts.odb: $(FLOW)/%/3_place.odb $(call stage_inputs,flow/common/cts.tcl flow/common/spares.tcl flow/$$*/clock.tcl flow/common/vt_limit.tcl $$(wildcard tools/$$*_hooks.tcl))
	$(ROUTE_STAGE) $(PNR) flow/common/cts.tcl > $(@D)/cts.log 2>&1 || (tail -30 $(@D)/cts.log; exit 1)
	cat $(@D)/cts_report.txt

$(FLOW)/%/5_1_grt.odb: $(FLOW)/%/4_cts.odb $(call stage_inputs,flow/common/global_route.tcl flow/common/vt_limit.tcl $$(wildcard flow/$$*/band.tcl))
	$(ROUTE_STAGE) $(PNR) flow/common/global_route.tcl > $(@D)/global_route.log 2>&1 || (tail -30 $(@D)/global_route.log; exit 1)
	cat $(@D)/global_route_report.txt

$(FLOW)/%/5_2_route.odb: $(FLOW)/%/5_1_grt.odb $(call stage_inputs,flow/common/detail_route.tcl)
	$(ROUTE_STAGE) $(PNR) flow/common/detail_route.tcl > $(@D)/detail_route.log 2>&1 || (tail -30 $(@D)/detail_route.log; exit 1)
	grep -E "DRT-|violation" $(@D)/detail_route.log | tail -5

# The ECO stage makes the last fixes on extracted wires; fill, GDS, views
# and sign-off all read its database.
$(FLOW)/%/5_3_eco.odb: $(FLOW)/%/5_2_route.odb $(call stage_inputs,flow/common/eco.tcl flow/$$*/eco.tcl $$(wildcard flow/$$*/band.tcl))
	$(ROUTE_STAGE) $(PNR) flow/common/eco.tcl > $(@D)/eco.log 2>&1 || (tail -30 $(@D)/eco.log; exit 1)
	grep -E "^eco:|^band:|RCX-091" $(@D)/eco.log

$(FLOW)/%/6_final.odb: $(FLOW)/%/5_3_eco.odb $(call stage_inputs,flow/common/final.tcl)
	$(ROUTE_STAGE) $(PNR) flow/common/final.tcl > $(@D)/final.log 2>&1 || (tail -30 $(@D)/final.log; exit 1)
	cat $(@D)/final_report.txt

$(FLOW)/%/routed.png: $(FLOW)/%/6_final.odb $(call digest,flow/common/image.tcl)
	$(STAGE) FLOW_IMAGE_DEF=$(FLOW)/$*/6_final.def $(IMAGE) flow/common/image.tcl > $(@D)/routed_image.log 2>&1
	convert $(@D)/$*.png -colors 32 PNG8:$@
	rm $(@D)/$*.png

# The spare clusters, each under a square marker of this half width (um)
SPARE_MARK_antenna_partition = 3
SPARE_MARK_precoder          = 8

$(FLOW)/%/spares.png: $(FLOW)/%/6_final.odb $(call digest,flow/common/image.tcl)
	$(STAGE) FLOW_IMAGE_DEF=$(FLOW)/$*/6_final.def FLOW_IMAGE_SPARES=$(SPARE_MARK_$*) $(IMAGE) flow/common/image.tcl \
	    > $(@D)/spares_image.log 2>&1 || (tail -5 $(@D)/spares_image.log; exit 1)
	convert $(@D)/$*_spares.png -resize 800x -colors 32 PNG8:$@
	rm $(@D)/$*_spares.png

# ----------------------------------------------------------------------------
# Layout merge
# ----------------------------------------------------------------------------

KIT_DIR  = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(KIT_DIR)/lef/fakeram_256x64.lef
KIT_GDS  = $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE    = QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/gds.py

$(FLOW)/antenna_partition/6_final.gds: $(FLOW)/antenna_partition/6_final.odb $(call digest,flow/common/gds.py)
	$(MERGE) -rd layout_def=$(<:.odb=.def) -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd blocks="" \
	    -rd empty="fakeram.*" -rd top=antenna_partition -rd out=$@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	tail -1 $(@D)/gds.log

$(FLOW)/precoder/6_final.gds: $(FLOW)/precoder/6_final.odb $(FLOW)/antenna_partition/6_final.gds $(call digest,flow/common/gds.py)
	$(MERGE) -rd layout_def=$(<:.odb=.def) -rd lefs="$(KIT_LEFS) $(PARTITION)/views/antenna_partition.lef" \
	    -rd cells="$(KIT_GDS)" -rd blocks=$(PARTITION)/6_final.gds -rd empty="fakeram.*" -rd top=precoder -rd out=$@ \
	    > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	tail -1 $(@D)/gds.log

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

$(FLOW)/antenna_partition/views/antenna_partition.lef: $(FLOW)/antenna_partition/6_final.odb \
    $(call digest,flow/antenna_partition/views.tcl flow/common/setup.tcl flow/common/kit.tcl constraints/antenna_partition/views.sdc)
	for corner in SS TT FF; do \
	    FLOW_LEVEL=antenna_partition FLOW_OUT=$(FLOW)/antenna_partition FLOW_CORNER=$$corner THREADS=$(THREADS) \
	        $(PNR) flow/antenna_partition/views.tcl > $(FLOW)/antenna_partition/views_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW)/antenna_partition/views_$$corner.log; exit 1; }; \
	done

# The partition's slow and fast views with the arcs of its budgeted ports
# holding its port budgets, for the top's stages after placement
BUDGET_VIEWS = $(addprefix $(FLOW)/antenna_partition/budget/antenna_partition_budget,_slow.lib _fast.lib)

# A static pattern rule, because the stamp rule, which the top's clock tree
# stage reaches the views through, may not stand twice in one chain of
# implicit rules.
$(BUDGET_VIEWS): $(FLOW)/antenna_partition/budget/antenna_partition_budget_%.lib: $(FLOW)/antenna_partition/views/antenna_partition.lef \
    $(call digest,scripts/budget_views.tcl scripts/budget_lines.tcl flow/common/kit.tcl constraints/antenna_partition/ports.sdc \
    constraints/antenna_partition/func.sdc constraints/antenna_partition/views.sdc)
	mkdir -p $(@D)
	BUDGET_CORNER=$(if $(filter slow,$*),SS,FF) BUDGET_VIEW=$(FLOW)/antenna_partition/views/antenna_partition_$*.lib BUDGET_OUT=$@ \
	    BUDGET_NETLIST=$(FLOW)/antenna_partition/6_final.v BUDGET_SPEF=$(FLOW)/antenna_partition/6_final.spef \
	    $(PNR) scripts/budget_views.tcl > $(@D)/budget_$*.log 2>&1 || { tail -5 $(@D)/budget_$*.log; exit 1; }
	grep "^budget_views: .* pins given" $(@D)/budget_$*.log

$(FLOW)/precoder/4_cts.odb: $(call digest,$(BUDGET_VIEWS))

# ----------------------------------------------------------------------------
# Equivalence of the CI netlist against the RTL
# ----------------------------------------------------------------------------

$(FLOW)/%/equivalence/pass: $(FLOW)/%/3_global.odb $(call digest,tools/eqcheck.sh $(RTL_FILES))
	THREADS=$(THREADS) tools/eqcheck.sh $* $(FLOW)/$*/3_global.v $(FLOW)/$*/equivalence $(RTL_FILES)
	touch $@

# ----------------------------------------------------------------------------
# Equivalence of the synthesized and routed netlists against the RTL
# ----------------------------------------------------------------------------

EQUIVALENCE_THREADS ?= 4
EQUIVALENCE = THREADS=$(EQUIVALENCE_THREADS) tools/eqcheck.sh

.PHONY: equivalence test-equivalence

equivalence: $(FLOW)/antenna_partition/equivalence_final/pass $(FLOW)/precoder/equivalence_synth/pass \
    $(FLOW)/precoder/equivalence_final/pass

# The routed netlist is written with its database.
$(FLOW)/%/6_final.v: $(FLOW)/%/6_final.odb ;

$(FLOW)/%/equivalence_synth/pass: $$(call digest,$(FLOW)/$$*/1_synth.v tools/eqcheck.sh $(RTL_FILES))
	rm -f $@
	$(EQUIVALENCE) $* $(FLOW)/$*/1_synth.v $(@D) $(RTL_FILES)
	touch $@

$(FLOW)/%/equivalence_final/pass: $$(call digest,$(FLOW)/$$*/6_final.v tools/eqcheck.sh $(RTL_FILES))
	rm -f $@
	$(EQUIVALENCE) $* $(FLOW)/$*/6_final.v $(@D) $(RTL_FILES)
	touch $@

# One XOR2 of the routed partition made XNOR2 must end in a difference
# (exit 1), not in a time-out or a refused input.
EQUIVALENCE_FAULT = $(FLOW)/antenna_partition/equivalence_fault

test-equivalence: $(FLOW)/antenna_partition/6_final.v
	rm -rf $(EQUIVALENCE_FAULT)
	mkdir -p $(EQUIVALENCE_FAULT)/netlist
	sed -f tests/cases/equivalence_xor_swap.sed $< > $(EQUIVALENCE_FAULT)/netlist/6_final.v
	! cmp -s $< $(EQUIVALENCE_FAULT)/netlist/6_final.v
	cp -r $(FLOW)/antenna_partition/stages $(EQUIVALENCE_FAULT)/netlist/stages
	$(EQUIVALENCE) antenna_partition $(EQUIVALENCE_FAULT)/netlist/6_final.v $(EQUIVALENCE_FAULT)/work $(RTL_FILES) \
	    > $(EQUIVALENCE_FAULT)/check.log 2>&1; \
	    status=$$?; echo "test-equivalence: exit $$status"; test $$status = 1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIVALENCE_FAULT)/work/eqcheck.log
	grep -E "Found difference|Verdict" $(EQUIVALENCE_FAULT)/work/eqcheck.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include tools/checks.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# From the routed databases and sign-off's extraction of each level: GDS,
# LEF abstract, timing models at SS, TT and FF, netlists, SPEF at each
# corner and the constraints of each mode at each corner. The partition's
# abstract and models are its views for the top; the top's are written from
# its views mode, with sign-off's extraction. The constraints are those that
# sign-off timed: a mode's SDC counts the port delays from the register
# nearest the mean clock arrival, which depends on the corner and on the
# timer's view of the layout, so each mode's SDC is written at each corner
# with the reference register that sign-off's run named there
# (scripts/handoff_sdc.tcl). The SDCs need the level's netlist, SPEF and, at
# the top, the partition's views in build/handoff, so they come after those.
HANDOFF     = build/handoff
HANDOFF_SDC = openroad -threads $(THREADS) -no_splash -exit scripts/handoff_sdc.tcl

handoff: route-partition views route-top
	@for level in antenna_partition precoder; do \
	    for corner in SS TT FF; do \
	        test -f build/signoff/$$level/parasitics/$$corner.spef \
	            || { echo "handoff: FAIL no sign-off extraction of $$level at $$corner; run make signoff"; exit 1; }; \
	    done; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/antenna_partition
	cp $(PARTITION)/views/antenna_partition.lef $(PARTITION)/views/antenna_partition_*.lib $(HANDOFF)/antenna_partition/
	for level in antenna_partition precoder; do \
	    mkdir -p $(HANDOFF)/$$level; \
	    cp $(FLOW)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	    cp $(FLOW)/$$level/6_final.v $(HANDOFF)/$$level/$$level.v; \
	    cp $(FLOW)/$$level/6_final_power.v $(HANDOFF)/$$level/$${level}_power.v; \
	    for corner in SS TT FF; do \
	        cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
	    done; \
	    for mode in func shift; do \
	        for corner in SS TT FF; do \
	            HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) \
	                HANDOFF_SIGNOFF_SDC=build/signoff/$$level/timing/$$mode/$$corner/effective.sdc \
	                $(HANDOFF_SDC) > $(HANDOFF)/$$level/handoff_sdc_$${mode}_$$corner.log 2>&1 \
	                || { tail -5 $(HANDOFF)/$$level/handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
	            grep "written," $(HANDOFF)/$$level/handoff_sdc_$${mode}_$$corner.log; \
	        done; \
	    done; \
	    test $$level = antenna_partition && continue; \
	    for corner in SS TT FF; do \
	        FLOW_LEVEL=$$level FLOW_OUT=$(FLOW)/$$level FLOW_CORNER=$$corner HANDOFF_MODE=views \
	            HANDOFF_DIR=$(HANDOFF)/$$level/work THREADS=$(THREADS) $(PNR) flow/common/handoff.tcl \
	            > $(HANDOFF)/$$level/handoff_views_$$corner.log 2>&1 \
	            || { tail -20 $(HANDOFF)/$$level/handoff_views_$$corner.log; exit 1; }; \
	    done; \
	done
	mv $(HANDOFF)/precoder/work/*.lib $(HANDOFF)/precoder/work/precoder.lef $(HANDOFF)/precoder/
	rm -rf $(HANDOFF)/*/work
	ls -l $(HANDOFF)/*
