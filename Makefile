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

# Each make writes its own temporary copy, since the checks of CI run in
# several makes at once and each of them visits the stamps.
define stamp_rule
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D); cat $(2) | md5sum > $$@.$$$$$$$$; \
	    if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef

FORCE:

# ==================================================================
# Levels
# ==================================================================

# The own checks judge the final layout of each level.
FINAL_TOP         ?= build/vigor
FINAL_LANE        ?= build/vigor_lane
FINAL_RTL         ?= rtl
FINAL_SOURCES     ?= build/bench/applied
FINAL_TOP_DESIGN  ?= designs/vigor.json
FINAL_LANE_DESIGN ?= designs/vigor_lane.json

include tools/vigor_lane.mk
include flow/vigor_lane/checks.mk
-include tools/vigor.mk
include tools/scan_sim.mk
include tools/reset_xcheck.mk
include tools/netlist_run.mk
include tools/views.mk
include tools/equiv.mk
include flow/checks.mk
include tb/bench.mk

# ==================================================================
# Sign-off
# ==================================================================

OUT := build/signoff-runs
TOP_PLACED_DEF ?= build/vigor/2_place.def

# The bench runs the patched copy of the held testbench and cases.
TOP_CONFIG  ?= signoff/vigor.toml
LANE_CONFIG ?= signoff/vigor_lane.toml
TOP_NAME     = $(basename $(notdir $(TOP_CONFIG)))
LANE_NAME    = $(basename $(notdir $(LANE_CONFIG)))

$(LANE_DIR)/2_place.def: $(LANE_DIR)/2_place.odb

# Sources alone: the locked limits, the design files and every bench run
bench: $(FINAL_SOURCES)
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench --out $(OUT)/$(TOP_NAME)-bench
	$(SIGNOFF) run $(LANE_CONFIG) --only lock,design,bench --out $(OUT)/$(LANE_NAME)-bench

# Cores of each mutant run; empty leaves the choice to sign-off
TOP_MUTANT_JOBS  ?=
LANE_MUTANT_JOBS ?=

mutants: mutants-top mutants-lane

mutants-top: $(FINAL_SOURCES)
	$(SIGNOFF) run $(TOP_CONFIG) --only mutants,coverage $(if $(TOP_MUTANT_JOBS),-j $(TOP_MUTANT_JOBS)) \
	    --out $(OUT)/$(TOP_NAME)-mutants

mutants-lane: $(FINAL_SOURCES)
	$(SIGNOFF) run $(LANE_CONFIG) --only mutants,coverage $(if $(LANE_MUTANT_JOBS),-j $(LANE_MUTANT_JOBS)) \
	    --out $(OUT)/$(LANE_NAME)-mutants

# Constraints and taps of each placed level
early: $(LANE_DIR)/2_place.def $(TOP_PLACED_DEF) lane-views
	$(SIGNOFF) run signoff/vigor_lane.toml --early $(LANE_DIR)/2_place.def --out $(OUT)/vigor_lane-early
	$(SIGNOFF) run signoff/vigor.toml --early $(TOP_PLACED_DEF) --out $(OUT)/vigor-early

# The routed layout of each level: constraints, macros, supplies, routing
# and slack, whose failures must be listed in signoff/pending. The goals
# check needs every figure of the goals, power among them, which takes
# the top 20 min, so it runs in the whole sign-off alone.
ROUTED_CHECKS := constrained,sdc,macros,grid,routing,slack

routed: routed-lane routed-top

routed-lane: lane
	$(SIGNOFF) run signoff/vigor_lane.toml --only $(ROUTED_CHECKS) --out $(OUT)/vigor_lane-routed

routed-top: top lane-views
	$(SIGNOFF) run signoff/vigor.toml --only $(ROUTED_CHECKS) --out $(OUT)/vigor-routed

# ==================================================================
# Own checks
# ==================================================================
# Every target that sign-off does not measure, on the final layouts
OWN_CHECKS := lane-check reset-xcheck reset-xcheck-netlist top-scan reset-domains flat-timing clock-check \
              equiv floorplan-check power-sources netlist-run spares

own-checks: $(OWN_CHECKS)

# Floorplan targets of both placed levels, the final top, and the check
# seen to fail
floorplan-check: $(LANE_DIR)/2_place.def $(TOP_PLACED_DEF) $(FINAL_TOP)/vigor.def $(FINAL_LANE)/vigor_lane.lef
	mkdir -p $(OUT)
	BLOCK=vigor_lane DEF=$(LANE_DIR)/2_place.def openroad -no_init -exit scripts/check_floorplan.tcl
	BLOCK=vigor DEF=$(TOP_PLACED_DEF) openroad -no_init -exit scripts/check_floorplan.tcl
	BLOCK=vigor DEF=$(FINAL_TOP)/vigor.def LANE_VIEWS=$(FINAL_LANE) FINAL=1 openroad -no_init -exit scripts/check_floorplan.tcl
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

# ==================================================================
# Spare cells
# ==================================================================
# Each level's spares as its final layout holds them, checked against
# the groups that release 1.2's placement put in and, after an ECO,
# against the spares that it took.
#   1 level  2 final folder
define spares_rule
$(2)/spares.txt: $(2)/$(1).def build/$(1)/spares_placed.txt scripts/spares_list.tcl $(if $(filter-out build/$(1),$(2)),$(2)/spares_used.txt)
	BLOCK=$(1) DEF=$$< PLAN=build/$(1)/spares_placed.txt LIST=$$@ \
	    $(if $(filter-out build/$(1),$(2)),USED=$(2)/spares_used.txt LANE_VIEWS=$(FINAL_LANE)) \
	    openroad -no_init -exit scripts/spares_list.tcl > $(2)/spares.log 2>&1 || { grep "FAIL" $(2)/spares.log; exit 1; }
	grep "^spares \|^taken " $(2)/spares.log
endef
$(eval $(call spares_rule,vigor_lane,$(FINAL_LANE)))
$(eval $(call spares_rule,vigor,$(FINAL_TOP)))

spares: $(FINAL_LANE)/spares.txt $(FINAL_TOP)/spares.txt

# The list must fail on a partition with one spare taken away and
# another resized, and on a list of taken spares that names an open
# spare and leaves out a used one.
SPARES_BAD := build/spares/$(notdir $(FINAL_LANE))

spares-faults: $(FINAL_LANE)/vigor_lane.def scripts/spares_list.tcl $(wildcard $(FINAL_LANE)/spares_used.txt)
	mkdir -p $(SPARES_BAD)
	sed -e 's/ spare_0_0_inv_0 / moved_0_0_inv_0 /' -e 's/\(- spare_0_0_nand2_0 \)sg13g2_nand2_1/\1sg13g2_nand2_2/' $< \
	    > $(SPARES_BAD)/vigor_lane_bad.def
	if [ -f $(FINAL_LANE)/spares_used.txt ]; then \
	    sed -e '/ spare_0_2_nand2_0 /d' $(FINAL_LANE)/spares_used.txt > $(SPARES_BAD)/spares_used.txt; \
	    echo "  not_a_function               spare_0_0_inv_1            sg13g2_inv_1" >> $(SPARES_BAD)/spares_used.txt; \
	fi
	if BLOCK=vigor_lane DEF=$(SPARES_BAD)/vigor_lane_bad.def PLAN=build/vigor_lane/spares_placed.txt \
	        $(if $(wildcard $(FINAL_LANE)/spares_used.txt),USED=$(SPARES_BAD)/spares_used.txt) \
	        LIST=$(SPARES_BAD)/vigor_lane_bad.txt openroad -no_init -exit scripts/spares_list.tcl > $(SPARES_BAD)/bad.log 2>&1; then \
	    echo "spares_list.tcl passed a partition with a spare removed and one resized"; exit 1; \
	fi
	grep "^FAIL  spare_0_0_inv_0 (sg13g2_inv_1, group 0_0) is missing from the layout" $(SPARES_BAD)/bad.log
	grep "^FAIL  spare_0_0_nand2_0 is sg13g2_nand2_2, placed as sg13g2_nand2_1" $(SPARES_BAD)/bad.log
	$(if $(wildcard $(FINAL_LANE)/spares_used.txt),grep "^FAIL  spare_0_2_nand2_0 is in use" $(SPARES_BAD)/bad.log)
	$(if $(wildcard $(FINAL_LANE)/spares_used.txt),grep "^FAIL  spare_0_0_inv_1 is still open" $(SPARES_BAD)/bad.log)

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

# Release 1.2's spare groups as placement put them in
define spares_picture_rule
runs/images/$(1)_spares.png: build/$(1)/$(1).def flow/lib/spares_picture.tcl
	BLOCK=$(1) DEF=$$< PNG=build/$(1)/spares.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_settings -gui -exit flow/lib/spares_picture.tcl > build/$(1)/spares_picture.log 2>&1
	grep "^SPARES PICTURE " build/$(1)/spares_picture.log
	convert build/$(1)/spares.png -resize 600x -colors 64 $$@
endef
$(foreach level,vigor_lane vigor,$(eval $(call spares_picture_rule,$(level))))

pictures: doc/images/vigor_lane.png doc/images/vigor.png runs/images/vigor_lane_spares.png runs/images/vigor_spares.png

# ==================================================================
# Sign-off
# ==================================================================
# Both levels from RTL, every own check, the bench's long run and the
# views' read-back, then sign-off of both levels. Whole runs keep
# sign-off's own folders, where the top's level check finds the
# partition's verdict, so the partition goes first.
signoff:
	$(MAKE) --no-print-directory lane top
	$(MAKE) --no-print-directory $(OWN_CHECKS) frame-count-run views-check views-clock-check
	$(SIGNOFF) run signoff/vigor_lane.toml --out build/signoff/vigor_lane
	$(SIGNOFF) run signoff/vigor.toml --out build/signoff/vigor

# The kit's extra DRC rules on the top's GDS, with a copy of its
# configuration that sets them. They take one core for up to two hours
# on this die, and need the partition's whole run, whose verdict the
# black box takes.
extra-rules:
	mkdir -p $(OUT)/extra
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/vigor.toml > $(OUT)/extra/vigor_extra.toml
	grep -q "^extra_rules = true$$" $(OUT)/extra/vigor_extra.toml
	$(SIGNOFF) run $(OUT)/extra/vigor_extra.toml --only drc --out $(OUT)/vigor-extra

# The kit's antenna deck made stricter as the sign-off notes give it: a
# diode no longer excuses a gate, so a driver that only a higher metal
# joins is counted. Every marker fails.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR   := build/antenna

antenna: $(LANE_DIR)/vigor_lane.gds $(TOP_DIR)/vigor.gds
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	grep -q '"d" => diode' $(ANTENNA_DIR)/strict.drc
	for level in vigor_lane vigor; do \
	    klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=build/$$level/$$level.gds -rd topcell=$$level \
	        -rd report=$(CURDIR)/$(ANTENNA_DIR)/$$level.lyrdb > $(ANTENNA_DIR)/$$level.log 2>&1 || exit 1; \
	    markers=$$(grep -c "<item>" $(ANTENNA_DIR)/$$level.lyrdb); echo "antenna $$level: $$markers markers"; \
	    test "$$markers" -eq 0 || exit 1; \
	done

# ==================================================================
# Continuous integration
# ==================================================================

tools-check:
	@for program in $(SIGNOFF) $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad sta klayout yosys verilator tclsh md5sum; do \
	    command -v $$program >/dev/null || { echo "missing: $$program"; exit 1; }; \
	done

# An own check that fails passes CI only while its miss is listed, under the
# check's name, in signoff/pending.
listed = $(MAKE) --no-print-directory $(2) $(1) || { grep -q "^$(1) " signoff/pending \
             && echo "CI: $(1) failed, listed in signoff/pending"; }

# The patched bench comes first, since the bench, the mutants and the
# own checks read it from makes that run side by side. The sources and
# the layout then go side by side. The top's mutants take six cores from
# the start, the partition's three and then the bench. The flow takes
# the top's eight cores for both levels, and once it has written them,
# the early and routed checks and three groups of own checks start
# together, each group on cores of its own.
ci:
	$(MAKE) --no-print-directory bench-sources
	$(MAKE) --no-print-directory -j2 ci-sources ci-layout

ci-sources:
	$(MAKE) --no-print-directory -j2 mutants-top ci-sources-lane TOP_MUTANT_JOBS=6

ci-sources-lane:
	$(MAKE) --no-print-directory mutants-lane LANE_MUTANT_JOBS=3
	$(MAKE) --no-print-directory bench

ci-layout: ci-flow
	$(MAKE) --no-print-directory -j5 early routed ci-checks-timing ci-checks-simulation ci-checks-layout

# Flat timing, clocks and reset domains across both levels: the four
# timing sessions run side by side
CI_TIMING_PIN := FLAT_CPUS=7-10

ci-checks-timing:
	$(MAKE) --no-print-directory -j4 $(CI_TIMING_PIN) reset-domains-faults flat-timing-faults clock-check-faults
	$(call listed,flat-timing,-j4 $(CI_TIMING_PIN))
	$(call listed,clock-check,$(CI_TIMING_PIN))
	$(call listed,reset-domains,$(CI_TIMING_PIN))

# Netlist, scan and four-state simulations, and the bench's long run
CI_SIMULATION_PIN := NETLIST_CPUS=11-12 COUNT_CPUS=11-12

ci-checks-simulation:
	$(MAKE) --no-print-directory $(CI_SIMULATION_PIN) netlist-run netlist-run-faults top-scan top-scan-faults \
	    reset-xcheck reset-xcheck-faults frame-count-run
	$(call listed,reset-xcheck-netlist,$(CI_SIMULATION_PIN))

# Floorplan, partition timing, equivalence, feed points and spare cells
CI_LAYOUT_PIN := EQUIV_CPUS=13-14

ci-checks-layout:
	$(MAKE) --no-print-directory $(CI_LAYOUT_PIN) floorplan-check lane-check-faults equiv equiv-faults \
	    power-sources power-sources-faults spares spares-faults
	$(call listed,lane-check,$(CI_LAYOUT_PIN))

ci-flow:
	$(MAKE) --no-print-directory lane top

.PHONY: routed routed-lane routed-top pictures spares spares-faults all bench
.PHONY: mutants mutants-top mutants-lane early own-checks floorplan-check signoff tools-check
.PHONY: extra-rules antenna
.PHONY: ci ci-flow ci-sources ci-sources-lane ci-layout ci-checks-timing ci-checks-simulation ci-checks-layout FORCE
