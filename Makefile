# ------------------------------------------------------------------
# Makefile  Vigor-SAI build, checks and sign-off
# ------------------------------------------------------------------

SIGNOFF ?= signoff

all: lane top

# ==================================================================
# Content stamps
# ==================================================================

# A stage depends on a stamp that changes only when the content of its
# inputs changes, so a new checkout or a touched file redoes nothing.
STAMPS  := build/stamps
content = $(eval $(call stamp_rule,$(1),$(2)))$(STAMPS)/$(1).sum

define stamp_rule
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D); cat $(2) | md5sum > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# ==================================================================
# Levels
# ==================================================================

# The own checks judge release 1.1, the ECO on release 1.0's top. With
# FINAL_TOP=build/vigor FINAL_RTL=rtl FINAL_SOURCES= they judge release 1.0.
FINAL_TOP     ?= build/vigor_eco
FINAL_RTL     ?= build/eco/src/rtl
FINAL_SOURCES ?= build/eco/src/applied

include tools/vigor_lane.mk
include flow/vigor_lane/checks.mk
-include tools/vigor.mk
include tools/vigor_eco.mk
include tools/scan_sim.mk
include tools/reset_xcheck.mk
include tools/netlist_run.mk
include tools/views.mk
include tools/equiv.mk
include eco/eco.mk
include flow/checks.mk

# ==================================================================
# Sign-off
# ==================================================================

OUT := build/signoff-runs
TOP_PLACED_DEF ?= build/vigor/2_place.def

$(LANE_DIR)/2_place.def: $(LANE_DIR)/2_place.odb

# Sources alone: the locked limits, the design files and every bench run,
# release 1.1's from the patched copy
bench: eco-sources
	$(SIGNOFF) run signoff/vigor.toml --only lock,design,bench --out $(OUT)/vigor-bench
	$(SIGNOFF) run signoff/vigor_lane.toml --only lock,design,bench --out $(OUT)/vigor_lane-bench
	$(SIGNOFF) run signoff/vigor_eco.toml --only lock,design,bench --out $(OUT)/vigor_eco-bench

mutants: eco-sources
	$(SIGNOFF) run signoff/vigor.toml --only mutants,coverage --out $(OUT)/vigor-mutants
	$(SIGNOFF) run signoff/vigor_lane.toml --only mutants,coverage --out $(OUT)/vigor_lane-mutants
	$(SIGNOFF) run signoff/vigor_eco_mutants.toml --only mutants --out $(OUT)/vigor_eco-mutants

# Constraints and taps of each placed level
early: $(LANE_DIR)/2_place.def $(TOP_PLACED_DEF) build/vigor_eco/route.def
	$(SIGNOFF) run signoff/vigor_lane.toml --early $(LANE_DIR)/2_place.def --out $(OUT)/vigor_lane-early
	$(SIGNOFF) run signoff/vigor.toml --early $(TOP_PLACED_DEF) --out $(OUT)/vigor-early
	$(SIGNOFF) run signoff/vigor_eco.toml --early build/vigor_eco/route.def --out $(OUT)/vigor_eco-early

# Floorplan targets of both placed levels, and the check seen to fail
# The ECO places no cell of release 1.0 anew, so the top's placement
# stays release 1.0's, and its final layout is the ECO's.
floorplan-check: $(LANE_DIR)/2_place.def $(TOP_PLACED_DEF) $(LANE_DIR)/vigor_lane.def $(FINAL_TOP)/vigor.def
	mkdir -p $(OUT)
	BLOCK=vigor_lane DEF=$(LANE_DIR)/2_place.def openroad -no_init -exit scripts/check_floorplan.tcl
	BLOCK=vigor DEF=$(TOP_PLACED_DEF) openroad -no_init -exit scripts/check_floorplan.tcl
	BLOCK=vigor DEF=$(FINAL_TOP)/vigor.def FINAL=1 openroad -no_init -exit scripts/check_floorplan.tcl
	if BLOCK=vigor DEF=tests/cases/floorplan/vigor_bad.def LANE_VIEWS=tests/cases/floorplan \
	        openroad -no_init -exit scripts/check_floorplan.tcl > $(OUT)/floorplan_bad.log 2>&1; then \
	    echo "floorplan check passed a bad top floorplan"; exit 1; fi
	grep "^FAIL  utilization .* under the target" $(OUT)/floorplan_bad.log
	grep "^FAIL  die aspect" $(OUT)/floorplan_bad.log
	grep "^FAIL  plain channel" $(OUT)/floorplan_bad.log
	if BLOCK=vigor_lane DEF=tests/cases/floorplan/vigor_lane_bad.def \
	        openroad -no_init -exit scripts/check_floorplan.tcl > $(OUT)/floorplan_lane_bad.log 2>&1; then \
	    echo "floorplan check passed a bad partition floorplan"; exit 1; fi
	grep "^FAIL  utilization .* under the target" $(OUT)/floorplan_lane_bad.log
	grep "^FAIL  .* inside the halo of u_buffer" $(OUT)/floorplan_lane_bad.log

# The routed layout of each level: constraints, macros, supplies, routing
# and slack, whose failures must be listed in signoff/pending
ROUTED_CHECKS := constrained,sdc,macros,grid,routing,slack

routed: routed-lane routed-top routed-eco

routed-lane: lane
	$(SIGNOFF) run signoff/vigor_lane.toml --only $(ROUTED_CHECKS) --out $(OUT)/vigor_lane-routed

routed-top: top
	$(SIGNOFF) run signoff/vigor.toml --only $(ROUTED_CHECKS) --out $(OUT)/vigor-routed

routed-eco: eco
	$(SIGNOFF) run signoff/vigor_eco.toml --only $(ROUTED_CHECKS),frozen --out $(OUT)/vigor_eco-routed

# Release 1.0's two levels from RTL, then the ECO of release 1.1, and
# every check of the partition and of the ECO's top, partition first.
# Whole runs keep sign-off's own folders, where the top's level check
# finds the partition's verdict.
signoff: lane top eco lane-check reset-xcheck reset-xcheck-netlist top-scan reset-domains flat-timing clock-check \
         equiv equiv-eco floorplan-check power-sources netlist-run views-check
	$(call listed,views-compare)
	$(SIGNOFF) run signoff/vigor_lane.toml
	$(SIGNOFF) run signoff/vigor_eco.toml

# Release 1.0's top under its own configuration
signoff-release-1.0: lane top
	$(SIGNOFF) run signoff/vigor_lane.toml
	$(SIGNOFF) run signoff/vigor.toml --out $(OUT)/vigor-release-1.0

# ==================================================================
# Pictures
# ==================================================================

# Committed under doc/images, made from each level's final DEF
define picture_rule
doc/images/$(1).png: build/$(1)/$(1).def flow/lib/picture.tcl
	BLOCK=$(1) DEF=$$< PNG=build/$(1)/$(1).png WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/lib/picture.tcl > build/$(1)/picture.log 2>&1
	convert build/$(1)/$(1).png -resize 480x -colors 64 $$@
endef
$(foreach level,vigor_lane vigor,$(eval $(call picture_rule,$(level))))

# The ECO's changed area, new cells highlighted, for its run record
runs/images/vigor_eco_area.png: build/vigor/vigor.def build/vigor_eco/vigor.def flow/vigor/eco_picture.tcl
	mkdir -p $(@D)
	START=build/vigor/vigor.def DEF=build/vigor_eco/vigor.def PNG=build/vigor_eco/eco_area.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_settings -gui -exit flow/vigor/eco_picture.tcl > build/vigor_eco/picture.log 2>&1
	grep "^ECO PICTURE " build/vigor_eco/picture.log
	convert build/vigor_eco/eco_area.png -colors 64 $@

pictures: doc/images/vigor_lane.png doc/images/vigor.png runs/images/vigor_eco_area.png

# ==================================================================
# Continuous integration
# ==================================================================

tools-check:
	@for program in $(SIGNOFF) $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad sta klayout yosys verilator tclsh md5sum; do \
	    command -v $$program >/dev/null || { echo "missing: $$program"; exit 1; }; \
	done

# An own check that fails passes CI only while its miss is listed, under the
# check's name, in signoff/pending.
listed = $(MAKE) --no-print-directory $(1) || { grep -q "^$(1) " signoff/pending \
             && echo "CI: $(1) failed, listed in signoff/pending"; }

# The bench and mutant runs go beside the flow, and the three routed
# layouts are judged side by side; the checks after them run in turn.
# Within the flow the ECO starts only once release 1.0's top is built,
# since its targets never build release 1.0 themselves.
CI_CHECKS := floorplan-check lane-check-faults reset-xcheck reset-xcheck-faults top-scan top-scan-faults \
             reset-domains-faults flat-timing-faults clock-check-faults equiv equiv-eco equiv-faults \
             power-sources power-sources-faults netlist-run netlist-run-faults

ci:
	$(MAKE) --no-print-directory -j3 bench mutants ci-flow
	$(MAKE) --no-print-directory -j3 early routed
	$(MAKE) --no-print-directory $(CI_CHECKS)
	$(call listed,lane-check)
	$(call listed,reset-xcheck-netlist)
	$(call listed,reset-domains)
	$(call listed,clock-check)
	$(call listed,flat-timing)

ci-flow: eco-sources
	$(MAKE) --no-print-directory lane top
	$(MAKE) --no-print-directory eco

.PHONY: routed routed-lane routed-top routed-eco pictures all bench mutants early floorplan-check signoff tools-check ci ci-flow FORCE
