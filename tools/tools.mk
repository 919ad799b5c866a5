# ============================================================================
# tools.mk: tool commands and build rules by stage
# ============================================================================

FLOW    ?= build/flow
RTL_DIR ?= rtl
THREADS ?= 8

RTL_FILES = $(wildcard $(RTL_DIR)/*.v)
FLOW_TCL  = $(wildcard flow/common/*.tcl)

SYNTH   = THREADS=$(THREADS) gatesyn tools/synth.tcl
PNR     = laypnr -threads $(THREADS) -no_splash -exit
IMAGE   = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
STAGE   = FLOW_LEVEL=$* FLOW_OUT=$(FLOW)/$* THREADS=$(THREADS) FLOW_HOOKS=tools/place_hooks.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW)/%/1_synth.v: $(RTL_FILES) constraints/%/func.sdc constraints/%/ports.sdc tools/synth.tcl flow/common/kit.tcl
	mkdir -p $(@D)
	$(SYNTH) $* $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area|^worst" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Floorplan, global placement and placement
# ----------------------------------------------------------------------------

$(FLOW)/%/2_floorplan.odb: $(FLOW)/%/1_synth.v $(FLOW_TCL) $$(wildcard flow/$$*/*.tcl) tools/place_hooks.tcl
	$(STAGE) $(PNR) flow/common/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

$(FLOW)/%/3_global.odb: $(FLOW)/%/2_floorplan.odb
	$(STAGE) FLOW_STOP=global $(PNR) flow/common/place.tcl > $(@D)/global.log 2>&1 || (tail -30 $(@D)/global.log; exit 1)
	cat $(@D)/global_report.txt

$(FLOW)/%/3_place.odb: $(FLOW)/%/2_floorplan.odb
	$(STAGE) FLOW_STOP=none $(PNR) flow/common/place.tcl > $(@D)/place.log 2>&1 || (tail -30 $(@D)/place.log; exit 1)
	cat $(@D)/place_report.txt

$(FLOW)/%/picture.png: $(FLOW)/%/3_place.odb flow/common/image.tcl
	$(STAGE) $(IMAGE) flow/common/image.tcl > $(@D)/image.log 2>&1
	mv $(@D)/$*.png $@

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

$(FLOW)/antenna_partition/views/antenna_partition.lef: $(FLOW)/antenna_partition/3_place.odb flow/antenna_partition/views.tcl
	for corner in SS TT FF; do \
	    FLOW_LEVEL=antenna_partition FLOW_OUT=$(FLOW)/antenna_partition FLOW_CORNER=$$corner THREADS=$(THREADS) \
	        $(PNR) flow/antenna_partition/views.tcl > $(FLOW)/antenna_partition/views_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW)/antenna_partition/views_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Equivalence of the CI netlist against the RTL
# ----------------------------------------------------------------------------

$(FLOW)/%/eqcheck/pass: $(FLOW)/%/3_global.odb tools/eqcheck.sh
	THREADS=$(THREADS) tools/eqcheck.sh $* $(FLOW)/$*/3_global.v $(FLOW)/$*/eqcheck $(RTL_FILES)
	touch $@
