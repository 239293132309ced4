# ------------------------------------------------------------------
# vigor_lane.mk  Lane partition from RTL to views and GDS
# ------------------------------------------------------------------

LANE_DIR     := build/vigor_lane
LANE_DESIGN  := designs/vigor_lane.json
LANE_MACRO   := RM_IHPSG13_2P_256x16_c2_bm_bist
LANE_CELLS   := $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Pinned, because placement and routing repeat exactly only at a fixed
# thread count, and the recorded sign-off figures come from 4
LANE_THREADS := 4

SYNTH        ?= gatesyn
PNR          ?= laypnr
STREAM       ?= klayout

LANE_STAGE    = cd $(CURDIR) && THREADS=$(LANE_THREADS) $(PNR) -exit flow/vigor_lane/$(1).tcl > $(LANE_DIR)/$(1).log 2>&1 \
                || { tail -20 $(LANE_DIR)/$(1).log; exit 1; }

LANE_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))' 2>/dev/null)
LANE_FLOW    := $(filter-out flow/vigor_lane/eco%,$(wildcard flow/vigor_lane/*.tcl)) flow/lib/scan_stitch.tcl flow/lib/spares.tcl flow/lib/clock_gates.tcl flow/lib/order_def_wires.py tools/pnr_options.tcl \
                constraints/vigor_lane.func.sdc

# ================================================================
# Synthesis
# ================================================================
$(LANE_DIR)/synth/sources.f: $(call content,lane-design,$(LANE_DESIGN))
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$(LANE_DESIGN)"))["files"]))' > $@

$(LANE_DIR)/synth/synth.v: $(call content,lane-synth,$(LANE_DESIGN) $(LANE_RTL) constraints/vigor_lane.func.sdc tools/synth.tcl) $(LANE_DIR)/synth/sources.f
	$(SYNTH) tools/synth.tcl vigor_lane $(LANE_DIR)/synth/sources.f constraints/vigor_lane.func.sdc $(LANE_DIR)/synth $(LANE_THREADS) $(LANE_MACRO) \
	    > $(LANE_DIR)/synth/synth.log 2>&1 || { tail -20 $(LANE_DIR)/synth/synth.log; exit 1; }
	grep FLOW-040 $(LANE_DIR)/synth/synth.log

# ================================================================
# Layout
# ================================================================
$(LANE_DIR)/1_floorplan.odb: $(LANE_DIR)/synth/synth.v $(call content,lane-flow,$(LANE_FLOW))
	$(call LANE_STAGE,floorplan)

$(LANE_DIR)/2_place.odb: $(LANE_DIR)/1_floorplan.odb
	$(call LANE_STAGE,place)

$(LANE_DIR)/3_clock.odb: $(LANE_DIR)/2_place.odb
	$(call LANE_STAGE,clock)

$(LANE_DIR)/4_route.odb: $(LANE_DIR)/3_clock.odb
	$(call LANE_STAGE,route)

$(LANE_DIR)/5_final.odb $(LANE_DIR)/vigor_lane.def $(LANE_DIR)/vigor_lane.v $(LANE_DIR)/vigor_lane.spef &: $(LANE_DIR)/4_route.odb
	$(call LANE_STAGE,finish)

# ================================================================
# Views and GDS
# ================================================================
$(LANE_DIR)/vigor_lane_%.lib: $(LANE_DIR)/5_final.odb
	cd $(CURDIR) && VIEW_CORNER=$* THREADS=$(LANE_THREADS) $(PNR) -exit flow/vigor_lane/views.tcl > $(LANE_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(LANE_DIR)/views_$*.log; exit 1; }

$(LANE_DIR)/vigor_lane.lef: $(LANE_DIR)/vigor_lane_slow.lib

# Shift-mode views, one corner a session, for the top's shift-mode sign-off
$(LANE_DIR)/vigor_lane_shift_%.lib: $(LANE_DIR)/5_final.odb $(LANE_DIR)/vigor_lane.spef \
                                    $(call content,lane-shift-views,constraints/vigor_lane.shift.sdc flow/vigor_lane/handoff.tcl)
	cd $(CURDIR) && VIEW_CORNER=$* VIEW_DIR=$(LANE_DIR) HANDOFF_SDC=constraints/vigor_lane.shift.sdc \
	    LANE_ODB=$(LANE_DIR)/5_final.odb LANE_SPEF=$(LANE_DIR)/vigor_lane.spef THREADS=$(LANE_THREADS) \
	    $(PNR) -exit flow/vigor_lane/handoff.tcl > $(LANE_DIR)/views_shift_$*.log 2>&1 \
	    || { tail -20 $(LANE_DIR)/views_shift_$*.log; exit 1; }

$(LANE_DIR)/vigor_lane.gds: $(LANE_DIR)/vigor_lane.def $(call content,lane-stream,flow/lib/stream_gds.py)
	$(STREAM) -b -r flow/lib/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=vigor_lane \
	    -rd lefs="$(LANE_CELLS)/lef/sg13g2_tech.lef $(LANE_CELLS)/lef/sg13g2_stdcell.lef $(LANE_SRAM)/lef/$(LANE_MACRO).lef" \
	    -rd layouts="$(LANE_CELLS)/gds/sg13g2_stdcell.gds $(LANE_SRAM)/gds/$(LANE_MACRO).gds"

lane-synth:     $(LANE_DIR)/synth/synth.v
lane-floorplan: $(LANE_DIR)/1_floorplan.odb
lane-place:     $(LANE_DIR)/2_place.odb
lane-route:     $(LANE_DIR)/4_route.odb
lane-views:     $(LANE_DIR)/vigor_lane_slow.lib $(LANE_DIR)/vigor_lane_fast.lib $(LANE_DIR)/vigor_lane_typ.lib $(LANE_DIR)/vigor_lane.lef \
                $(LANE_DIR)/vigor_lane_shift_slow.lib $(LANE_DIR)/vigor_lane_shift_fast.lib
lane:           lane-views $(LANE_DIR)/vigor_lane.gds

.PHONY: lane lane-synth lane-floorplan lane-place lane-route lane-views
