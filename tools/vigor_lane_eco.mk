# ------------------------------------------------------------------
# vigor_lane_eco.mk  Release 1.3 metal-only ECO of the partition
# ------------------------------------------------------------------

LANE_ECO_DIR     := build/vigor_lane_eco
LANE_ECO_DESIGN  := designs/vigor_lane_eco.json
LANE_ECO_APPLIED := build/eco/src/applied
LANE_ECO_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_ECO_DESIGN)"))["files"]))' 2>/dev/null)
LANE_ECO_FLOW    := flow/vigor_lane/eco.tcl flow/vigor_lane/setup.tcl flow/vigor_lane/open.tcl flow/lib/eco_spares.tcl \
                    tools/pnr_options.tcl constraints/vigor_lane.func.sdc

LANE_ECO_STEP     = cd $(CURDIR) && ECO_STEP=$(1) THREADS=$(LANE_THREADS) $(PNR) -exit flow/vigor_lane/eco.tcl \
                    > $(LANE_ECO_DIR)/eco_$(1).log 2>&1 || { tail -20 $(LANE_ECO_DIR)/eco_$(1).log; exit 1; }

# The patched sources are copied anew whenever a patch changes, so the
# stamps of their content decide what is redone.
$(STAMPS)/lane-eco-synth.sum: $(LANE_ECO_APPLIED)

# ================================================================
# Synthesis of the patched RTL, for the equivalence checks
# ================================================================
$(LANE_ECO_DIR)/synth/sources.f: $(LANE_ECO_APPLIED) $(call content,lane-eco-design,$(LANE_ECO_DESIGN))
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$(LANE_ECO_DESIGN)"))["files"]))' > $@

$(LANE_ECO_DIR)/synth/synth.v: $(LANE_ECO_DIR)/synth/sources.f \
                               $(call content,lane-eco-synth,$(LANE_ECO_DESIGN) constraints/vigor_lane.func.sdc tools/synth.tcl)
	$(SYNTH) tools/synth.tcl vigor_lane $< constraints/vigor_lane.func.sdc $(LANE_ECO_DIR)/synth $(LANE_THREADS) $(LANE_MACRO) \
	    > $(LANE_ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(LANE_ECO_DIR)/synth/synth.log; exit 1; }
	grep FLOW-040 $(LANE_ECO_DIR)/synth/synth.log

# ================================================================
# Layout steps on release 1.2's routed partition
# ================================================================
$(LANE_ECO_DIR)/eco_1_patch.odb $(LANE_ECO_DIR)/spares_used.txt &: $(LANE_DIR)/5_final.odb \
                               $(call content,lane-eco-patch,$(LANE_ECO_FLOW) flow/vigor_lane/eco_patch.tcl)
	mkdir -p $(LANE_ECO_DIR)
	$(call LANE_ECO_STEP,patch)

$(LANE_ECO_DIR)/eco_2_route.odb: $(LANE_ECO_DIR)/eco_1_patch.odb \
                                 $(call content,lane-eco-route,$(LANE_ECO_FLOW) flow/vigor_lane/eco_route.tcl)
	$(call LANE_ECO_STEP,route)

$(LANE_ECO_DIR)/eco_3_finish.odb $(LANE_ECO_DIR)/vigor_lane.def $(LANE_ECO_DIR)/vigor_lane.v $(LANE_ECO_DIR)/vigor_lane.spef &: \
                                 $(LANE_ECO_DIR)/eco_2_route.odb \
                                 $(call content,lane-eco-finish,$(LANE_ECO_FLOW) flow/vigor_lane/eco_finish.tcl)
	$(call LANE_ECO_STEP,finish)

# Cells, nets and layers changed against release 1.2's routed partition
$(LANE_ECO_DIR)/changes.txt: $(LANE_ECO_DIR)/vigor_lane.def $(LANE_DIR)/vigor_lane.def scripts/eco_changes.py
	python3 scripts/eco_changes.py $(LANE_DIR)/vigor_lane.def $< $@

# ================================================================
# Views and GDS
# ================================================================
# The abstract must stay release 1.2's: pins, outline and obstructions.
$(LANE_ECO_DIR)/vigor_lane_%.lib: $(LANE_ECO_DIR)/eco_3_finish.odb $(LANE_ECO_DIR)/vigor_lane.spef \
                                  $(call content,lane-eco-views,flow/vigor_lane/eco_views.tcl constraints/vigor_lane.func.sdc)
	cd $(CURDIR) && VIEW_CORNER=$* THREADS=$(LANE_THREADS) $(PNR) -exit flow/vigor_lane/eco_views.tcl \
	    > $(LANE_ECO_DIR)/views_$*.log 2>&1 || { tail -20 $(LANE_ECO_DIR)/views_$*.log; exit 1; }

$(LANE_ECO_DIR)/vigor_lane.lef: $(LANE_ECO_DIR)/vigor_lane_slow.lib $(LANE_DIR)/vigor_lane.lef
	cmp $(LANE_DIR)/vigor_lane.lef $@ || { echo "the ECO partition's abstract differs from release 1.2's"; exit 1; }
	touch $@

$(LANE_ECO_DIR)/vigor_lane_shift_%.lib: $(LANE_ECO_DIR)/eco_3_finish.odb $(LANE_ECO_DIR)/vigor_lane.spef \
                                        $(call content,lane-eco-shift-views,constraints/vigor_lane.shift.sdc flow/vigor_lane/handoff.tcl)
	cd $(CURDIR) && VIEW_CORNER=$* VIEW_DIR=$(LANE_ECO_DIR) HANDOFF_SDC=constraints/vigor_lane.shift.sdc \
	    LANE_ODB=$(LANE_ECO_DIR)/eco_3_finish.odb LANE_SPEF=$(LANE_ECO_DIR)/vigor_lane.spef THREADS=$(LANE_THREADS) \
	    $(PNR) -exit flow/vigor_lane/handoff.tcl > $(LANE_ECO_DIR)/views_shift_$*.log 2>&1 \
	    || { tail -20 $(LANE_ECO_DIR)/views_shift_$*.log; exit 1; }

$(LANE_ECO_DIR)/vigor_lane.gds: $(LANE_ECO_DIR)/vigor_lane.def $(call content,lane-eco-stream,flow/lib/stream_gds.py)
	$(STREAM) -b -r flow/lib/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=vigor_lane \
	    -rd lefs="$(LANE_CELLS)/lef/sg13g2_tech.lef $(LANE_CELLS)/lef/sg13g2_stdcell.lef $(LANE_SRAM)/lef/$(LANE_MACRO).lef" \
	    -rd layouts="$(LANE_CELLS)/gds/sg13g2_stdcell.gds $(LANE_SRAM)/gds/$(LANE_MACRO).gds" \
	    > $(LANE_ECO_DIR)/gds.log 2>&1 || { tail -20 $(LANE_ECO_DIR)/gds.log; exit 1; }

lane-eco-views: $(LANE_ECO_DIR)/vigor_lane_slow.lib $(LANE_ECO_DIR)/vigor_lane_fast.lib $(LANE_ECO_DIR)/vigor_lane_typ.lib \
                $(LANE_ECO_DIR)/vigor_lane.lef $(LANE_ECO_DIR)/vigor_lane_shift_slow.lib $(LANE_ECO_DIR)/vigor_lane_shift_fast.lib
lane-eco:       lane-eco-views $(LANE_ECO_DIR)/vigor_lane.gds $(LANE_ECO_DIR)/changes.txt $(LANE_ECO_DIR)/synth/synth.v

.PHONY: lane-eco lane-eco-views
