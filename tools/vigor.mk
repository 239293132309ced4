# ------------------------------------------------------------------
# vigor.mk  Top level from RTL to GDS and sign-off
# ------------------------------------------------------------------

TOP_DIR     := build/vigor
TOP_DESIGN  := designs/vigor.json
TOP_MACRO   := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_CELLS   := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_CPUS    ?= 7-14
TOP_THREADS := 8

SYNTH       ?= gatesyn
PNR         ?= laypnr
STREAM      ?= klayout
OPENROAD    ?= openroad -no_init -exit

TOP_PIN      = taskset -c $(TOP_CPUS)
TOP_STAGE    = cd $(CURDIR) && THREADS=$(TOP_THREADS) $(TOP_PIN) $(PNR) -exit flow/vigor/$(1).tcl > $(TOP_DIR)/$(1).log 2>&1 \
               || { tail -20 $(TOP_DIR)/$(1).log; exit 1; }

# The partition is read from its views, so its own sources stay out.
TOP_RTL     := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(TOP_DESIGN)"))["files"] \
                   if not f.startswith(("rtl/vigor_lane", "rtl/vigor_sram_2p"))))' 2>/dev/null)
TOP_FLOW    := $(filter-out flow/vigor/eco%,$(wildcard flow/vigor/*.tcl)) flow/lib/scan_stitch.tcl flow/lib/spares.tcl flow/lib/clock_gates.tcl flow/lib/order_def_wires.py tools/pnr_options.tcl \
               constraints/vigor.func.sdc constraints/vigor.shift.sdc
LANE_VIEWS  := build/vigor_lane/vigor_lane.lef build/vigor_lane/vigor_lane_slow.lib \
               build/vigor_lane/vigor_lane_fast.lib build/vigor_lane/vigor_lane_typ.lib

# ================================================================
# Synthesis
# ================================================================
$(TOP_DIR)/synth/sources.f: $(call content,top-design,$(TOP_DESIGN))
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $@

$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/synth/sources.f $(call content,top-synth,$(TOP_RTL) constraints/vigor.func.sdc tools/synth.tcl) \
                          build/vigor_lane/vigor_lane_slow.lib
	$(TOP_PIN) $(SYNTH) tools/synth.tcl vigor $< constraints/vigor.func.sdc $(TOP_DIR)/synth $(TOP_THREADS) $(TOP_MACRO) \
	    build/vigor_lane/vigor_lane_slow.lib > $(TOP_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/synth/synth.log; exit 1; }

# ================================================================
# Layout
# ================================================================
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth/synth.v $(call content,top-flow,$(TOP_FLOW)) $(LANE_VIEWS)
	$(call TOP_STAGE,floorplan)

$(TOP_DIR)/2_place.odb: $(TOP_DIR)/1_floorplan.odb
	$(call TOP_STAGE,place)

$(TOP_DIR)/3_clock.odb: $(TOP_DIR)/2_place.odb
	$(call TOP_STAGE,clock)

$(TOP_DIR)/3_shift.odb: $(TOP_DIR)/3_clock.odb
	$(call TOP_STAGE,shift)

$(TOP_DIR)/4_route.odb: $(TOP_DIR)/3_shift.odb
	$(call TOP_STAGE,route)

$(TOP_DIR)/5_final.odb $(TOP_DIR)/vigor.def $(TOP_DIR)/vigor.v $(TOP_DIR)/vigor.spef &: $(TOP_DIR)/4_route.odb
	$(call TOP_STAGE,finish)

$(TOP_DIR)/vigor.gds: $(TOP_DIR)/vigor.def $(call content,top-stream,flow/lib/stream_gds.py) build/vigor_lane/vigor_lane.gds
	$(TOP_PIN) $(STREAM) -b -r flow/lib/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=vigor \
	    -rd lefs="$(TOP_CELLS)/lef/sg13g2_tech.lef $(TOP_CELLS)/lef/sg13g2_stdcell.lef $(TOP_SRAM)/lef/$(TOP_MACRO).lef build/vigor_lane/vigor_lane.lef" \
	    -rd layouts="$(TOP_CELLS)/gds/sg13g2_stdcell.gds $(TOP_SRAM)/gds/$(TOP_MACRO).gds build/vigor_lane/vigor_lane.gds"

# ================================================================
# Pictures and checks
# ================================================================
$(TOP_DIR)/vigor_placed.png: $(TOP_DIR)/2_place.odb flow/vigor/picture.tcl
	DEF=$(TOP_DIR)/2_place.def PNG=$@ QT_QPA_PLATFORM=offscreen $(TOP_PIN) $(OPENROAD) flow/vigor/picture.tcl \
	    > $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

top-check-floorplan: $(TOP_DIR)/2_place.odb
	BLOCK=vigor DEF=$(TOP_DIR)/2_place.def $(OPENROAD) scripts/check_floorplan.tcl

# Every chain through the top's ports: the partitions' chains 2k and
# 2k+1 in u_lanek, and the top's own chains 8 and 9
TOP_SCAN = BLOCK=vigor NETLIST="$(FINAL_TOP)/vigor.v $(FINAL_LANE)/vigor_lane.v" CHAINS=$(FINAL_TOP)/scan_chains.rpt \
           PARTS="$(FINAL_LANE)/scan_chains.rpt u_lane0 0 u_lane1 2 u_lane2 4 u_lane3 6"
TOP_SCAN_INPUTS = $(FINAL_TOP)/vigor.v $(FINAL_LANE)/vigor_lane.v $(FINAL_TOP)/scan_chains.rpt $(FINAL_LANE)/scan_chains.rpt

top-scan: $(TOP_SCAN_INPUTS)
	$(TOP_SCAN) SCAN_DIR=$(FINAL_TOP)/scan tclsh scripts/scan_check.tcl

top-scan-faults: $(TOP_SCAN_INPUTS)
	$(TOP_SCAN) tclsh tests/cases/scan/bad_chains.tcl

top-flat: $(TOP_DIR)/vigor.spef build/vigor_lane/vigor_lane.spef
	for corner in slow fast; do \
	    CORNER=$$corner $(TOP_PIN) sta -no_init -exit scripts/check_flat_timing.tcl > $(TOP_DIR)/flat_$$corner.log 2>&1; \
	    grep "flops\|slack \|FLAT" $(TOP_DIR)/flat_$$corner.log; \
	done; ! grep -q "FLAT TIMING FAIL" $(TOP_DIR)/flat_*.log

top-early: $(TOP_DIR)/2_place.odb
	signoff run signoff/vigor.toml --early $(TOP_DIR)/2_place.def --out $(TOP_DIR)/early

top-signoff: $(TOP_DIR)/vigor.gds
	signoff run signoff/vigor.toml --out $(TOP_DIR)/signoff

top-synth:     $(TOP_DIR)/synth/synth.v
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place:     $(TOP_DIR)/2_place.odb $(TOP_DIR)/vigor_placed.png
top-clock:     $(TOP_DIR)/3_clock.odb
top-route:     $(TOP_DIR)/4_route.odb
top:           $(TOP_DIR)/vigor.gds
top-check:     top-check-floorplan top-early top-scan top-flat

.PHONY: top top-synth top-floorplan top-place top-clock top-route top-check top-check-floorplan top-early top-scan top-scan-faults top-flat top-signoff
