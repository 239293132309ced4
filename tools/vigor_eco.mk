# ------------------------------------------------------------------
# vigor_eco.mk  Release 1.3 metal-only ECO of the top
# ------------------------------------------------------------------

TOP_ECO_DIR     := build/vigor_eco
TOP_ECO_DESIGN  := designs/vigor_eco.json
TOP_ECO_FLOW    := flow/vigor/eco.tcl flow/vigor/setup.tcl flow/vigor/open.tcl flow/lib/eco_spares.tcl \
                   tools/pnr_options.tcl constraints/vigor.func.sdc
LANE_ECO_VIEWS  := $(LANE_ECO_DIR)/vigor_lane.lef $(LANE_ECO_DIR)/vigor_lane_slow.lib \
                   $(LANE_ECO_DIR)/vigor_lane_fast.lib $(LANE_ECO_DIR)/vigor_lane_typ.lib

# The partition is read from its views, so its own sources stay out.
TOP_ECO_RTL      = $(shell python3 -c 'import json, os; print(" ".join(f for f in json.load(open("$(TOP_ECO_DESIGN)"))["files"] \
                       if not os.path.basename(f).startswith(("vigor_lane", "vigor_sram_2p"))))' 2>/dev/null)

TOP_ECO_STEP     = cd $(CURDIR) && ECO_STEP=$(1) LANE_VIEWS=$(LANE_ECO_DIR) THREADS=$(TOP_THREADS) $(TOP_PIN) \
                   $(PNR) -exit flow/vigor/eco.tcl > $(TOP_ECO_DIR)/eco_$(1).log 2>&1 \
                   || { tail -20 $(TOP_ECO_DIR)/eco_$(1).log; exit 1; }

$(STAMPS)/top-eco-synth.sum: $(LANE_ECO_APPLIED)

# ================================================================
# Synthesis of the patched RTL, for the equivalence checks
# ================================================================
$(TOP_ECO_DIR)/synth/sources.f: $(LANE_ECO_APPLIED) $(call content,top-eco-design,$(TOP_ECO_DESIGN))
	mkdir -p $(@D)
	printf '%s\n' $(TOP_ECO_RTL) > $@

$(TOP_ECO_DIR)/synth/synth.v: $(TOP_ECO_DIR)/synth/sources.f $(LANE_ECO_DIR)/vigor_lane_slow.lib \
                              $(call content,top-eco-synth,$(TOP_ECO_DESIGN) constraints/vigor.func.sdc tools/synth.tcl)
	$(TOP_PIN) $(SYNTH) tools/synth.tcl vigor $< constraints/vigor.func.sdc $(TOP_ECO_DIR)/synth $(TOP_THREADS) $(TOP_MACRO) \
	    $(LANE_ECO_DIR)/vigor_lane_slow.lib > $(TOP_ECO_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(TOP_ECO_DIR)/synth/synth.log; exit 1; }

# ================================================================
# Layout steps on release 1.2's routed top
# ================================================================
$(TOP_ECO_DIR)/eco_1_patch.odb $(TOP_ECO_DIR)/spares_used.txt &: $(TOP_DIR)/5_final.odb $(LANE_ECO_VIEWS) \
                              $(call content,top-eco-patch,$(TOP_ECO_FLOW) flow/vigor/eco_patch.tcl)
	mkdir -p $(TOP_ECO_DIR)
	$(call TOP_ECO_STEP,patch)

$(TOP_ECO_DIR)/eco_2_route.odb: $(TOP_ECO_DIR)/eco_1_patch.odb \
                                $(call content,top-eco-route,$(TOP_ECO_FLOW) flow/vigor/eco_route.tcl)
	$(call TOP_ECO_STEP,route)

$(TOP_ECO_DIR)/eco_3_finish.odb $(TOP_ECO_DIR)/vigor.def $(TOP_ECO_DIR)/vigor.v $(TOP_ECO_DIR)/vigor.spef &: \
                                $(TOP_ECO_DIR)/eco_2_route.odb \
                                $(call content,top-eco-finish,$(TOP_ECO_FLOW) flow/vigor/eco_finish.tcl)
	$(call TOP_ECO_STEP,finish)

# Cells, nets and layers changed against release 1.2's routed top
$(TOP_ECO_DIR)/changes.txt: $(TOP_ECO_DIR)/vigor.def $(TOP_DIR)/vigor.def scripts/eco_changes.py
	python3 scripts/eco_changes.py $(TOP_DIR)/vigor.def $< $@

# The scan chains are release 1.2's, untouched by the ECO.
$(TOP_ECO_DIR)/scan_chains.rpt: $(TOP_DIR)/scan_chains.rpt
	mkdir -p $(@D)
	cp $< $@

$(TOP_ECO_DIR)/vigor.gds: $(TOP_ECO_DIR)/vigor.def $(call content,top-eco-stream,flow/lib/stream_gds.py) $(LANE_ECO_DIR)/vigor_lane.gds
	$(TOP_PIN) $(STREAM) -b -r flow/lib/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=vigor \
	    -rd lefs="$(TOP_CELLS)/lef/sg13g2_tech.lef $(TOP_CELLS)/lef/sg13g2_stdcell.lef $(TOP_SRAM)/lef/$(TOP_MACRO).lef $(LANE_ECO_DIR)/vigor_lane.lef" \
	    -rd layouts="$(TOP_CELLS)/gds/sg13g2_stdcell.gds $(TOP_SRAM)/gds/$(TOP_MACRO).gds $(LANE_ECO_DIR)/vigor_lane.gds" \
	    > $(TOP_ECO_DIR)/gds.log 2>&1 || { tail -20 $(TOP_ECO_DIR)/gds.log; exit 1; }

top-eco: $(TOP_ECO_DIR)/vigor.gds $(TOP_ECO_DIR)/changes.txt $(TOP_ECO_DIR)/scan_chains.rpt $(TOP_ECO_DIR)/synth/synth.v
eco:     lane-eco top-eco

.PHONY: top-eco eco
