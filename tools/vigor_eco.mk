# ------------------------------------------------------------------
# vigor_eco.mk  Release 1.1 ECO on release 1.0's routed top
# ------------------------------------------------------------------

ECO_DIR      := build/vigor_eco
ECO_DESIGN   := designs/vigor_eco.json
ECO_APPLIED  := build/eco/src/applied
ECO_SIGNOFF  := signoff/vigor_eco.toml

ECO_STEP     = cd $(CURDIR) && ECO_STEP=$(1) THREADS=$(TOP_THREADS) $(TOP_PIN) $(PNR) -exit flow/vigor/eco.tcl \
               > $(ECO_DIR)/eco_$(1).log 2>&1 || { tail -20 $(ECO_DIR)/eco_$(1).log; exit 1; }
ECO_EXTRACT  = $(TOP_PIN) $(SIGNOFF) run $(ECO_SIGNOFF) -j $(TOP_THREADS) --only parasitics -D eco_stage=$(1) \
               --out $(ECO_DIR)/rc-$(1) > $(ECO_DIR)/rc-$(1).log 2>&1 || { tail -20 $(ECO_DIR)/rc-$(1).log; exit 1; }

# The partition is release 1.0's hardened block, read from its views.
ECO_RTL      := $(shell python3 -c 'import json, os; print(" ".join(f for f in json.load(open("$(ECO_DESIGN)"))["files"] \
                    if not os.path.basename(f).startswith(("vigor_lane", "vigor_sram_2p"))))' 2>/dev/null)
ECO_FLOW     := flow/vigor/eco.tcl flow/vigor/setup.tcl flow/vigor/open.tcl tools/pnr_options.tcl \
                constraints/vigor.func.sdc constraints/vigor.shift.sdc
ECO_VIEWS    := $(TOP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_CELLS)/lef/sg13g2_stdcell.lef \
                $(TOP_SRAM)/lef/$(TOP_MACRO).lef build/vigor_lane/vigor_lane.lef

# The patched sources are copied anew whenever a patch changes, so
# stamps of their content decide what is redone.
$(STAMPS)/eco-synth.sum $(STAMPS)/eco-design.sum: $(ECO_APPLIED)

# Release 1.0's files enter by their content alone, so that no ECO
# target ever rebuilds release 1.0, whose database the ECO starts from.
# They must be built first (make top).
ECO_RELEASE  := build/vigor/5_final.odb build/vigor/vigor.def build/vigor/vigor.v build/vigor/synth/synth.v \
                build/vigor/scan_chains.rpt
ECO_START    := $(call content,eco-release,$(ECO_RELEASE))

# ================================================================
# Synthesis of the patched RTL
# ================================================================
$(ECO_DIR)/synth/sources.f: $(call content,eco-design,$(ECO_DESIGN))
	mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) > $@

$(ECO_DIR)/synth/synth.v: $(call content,eco-synth,$(ECO_RTL) constraints/vigor.func.sdc tools/synth.tcl \
                          build/vigor_lane/vigor_lane_slow.lib) $(ECO_DIR)/synth/sources.f
	$(TOP_PIN) $(SYNTH) tools/synth.tcl vigor $(ECO_DIR)/synth/sources.f constraints/vigor.func.sdc $(ECO_DIR)/synth \
	    $(TOP_THREADS) $(TOP_MACRO) build/vigor_lane/vigor_lane_slow.lib > $(ECO_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	grep FLOW-040 $(ECO_DIR)/synth/synth.log

# ================================================================
# Changed cones
# ================================================================
$(ECO_DIR)/cones.txt: $(ECO_DIR)/synth/synth.v $(ECO_START) $(call content,eco-cones,scripts/eco_cones.tcl $(ECO_VIEWS))
	for file in $(ECO_RELEASE); do test -f $$file || { echo "release 1.0's $$file is missing: make top"; exit 1; }; done
	OLD_NETLIST=build/vigor/synth/synth.v NEW_NETLIST=$(ECO_DIR)/synth/synth.v LAYOUT_NETLIST=build/vigor/vigor.v \
	    LIBERTY="$(word 1,$(ECO_VIEWS))" LEFS="$(wordlist 2,4,$(ECO_VIEWS))" PATCH=$@.new \
	    tclsh scripts/eco_cones.tcl > $(ECO_DIR)/cones.log 2>&1 || { tail -20 $(ECO_DIR)/cones.log; exit 1; }
	mv $@.new $@
	grep -v "^    " $(ECO_DIR)/cones.log

# ================================================================
# Layout steps
# ================================================================
$(ECO_DIR)/eco_1_patch.odb $(ECO_DIR)/scan_chains.rpt &: $(ECO_DIR)/cones.txt $(ECO_START) \
                          $(call content,eco-patch,$(ECO_FLOW) flow/vigor/eco_patch.tcl)
	$(call ECO_STEP,patch)

$(ECO_DIR)/eco_2_place.odb: $(ECO_DIR)/eco_1_patch.odb $(call content,eco-place,$(ECO_FLOW) flow/vigor/eco_place.tcl)
	$(call ECO_STEP,place)

$(ECO_DIR)/eco_3_route.odb $(ECO_DIR)/route.def &: $(ECO_DIR)/eco_2_place.odb \
                          $(call content,eco-route,$(ECO_FLOW) flow/vigor/eco_route.tcl)
	$(call ECO_STEP,route)

# The extraction follows the limits and the kit, not the goals or the
# frozen table of the configuration.
$(ECO_DIR)/rc-route/parasitics/slow_1p08V_125C.spef: $(ECO_DIR)/route.def signoff/vigor.limits.toml
	$(call ECO_EXTRACT,route)

$(ECO_DIR)/eco_4_repair.odb $(ECO_DIR)/repair.def &: $(ECO_DIR)/eco_3_route.odb \
                          $(ECO_DIR)/rc-route/parasitics/slow_1p08V_125C.spef \
                          $(call content,eco-repair,$(ECO_FLOW) flow/vigor/eco_repair.tcl)
	$(call ECO_STEP,repair)

$(ECO_DIR)/eco_5_finish.odb $(ECO_DIR)/vigor.def $(ECO_DIR)/vigor.v $(ECO_DIR)/vigor.spef &: \
                          $(ECO_DIR)/eco_4_repair.odb $(ECO_START) \
                          $(call content,eco-finish,$(ECO_FLOW) flow/vigor/eco_finish.tcl)
	$(call ECO_STEP,finish)

$(ECO_DIR)/vigor.gds: $(ECO_DIR)/vigor.def flow/lib/stream_gds.py build/vigor_lane/vigor_lane.gds
	$(TOP_PIN) $(STREAM) -b -r flow/lib/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=vigor \
	    -rd lefs="$(TOP_CELLS)/lef/sg13g2_tech.lef $(TOP_CELLS)/lef/sg13g2_stdcell.lef $(TOP_SRAM)/lef/$(TOP_MACRO).lef build/vigor_lane/vigor_lane.lef" \
	    -rd layouts="$(TOP_CELLS)/gds/sg13g2_stdcell.gds $(TOP_SRAM)/gds/$(TOP_MACRO).gds build/vigor_lane/vigor_lane.gds" \
	    > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# ================================================================
# Checks
# ================================================================
ECO_PARTIAL := frozen,placement,routing,antenna,slack,electrical

eco-partial: $(ECO_DIR)/vigor.def
	$(TOP_PIN) $(SIGNOFF) run $(ECO_SIGNOFF) -j $(TOP_THREADS) --only $(ECO_PARTIAL) --out build/eco-signoff/partial

eco-signoff: $(ECO_DIR)/vigor.gds
	$(TOP_PIN) $(SIGNOFF) run $(ECO_SIGNOFF) -j $(TOP_THREADS) --out build/eco-signoff/full

# Equivalence of the ECO netlist with the patched RTL, partitions as
# boxes, as tools/equiv.mk proves release 1.0. The checker reads no
# path through a link and nothing in its own folder.
ECO_EQUIV := build/equiv/vigor_eco

$(ECO_EQUIV)/in/ref.v: $(ECO_APPLIED) $(STAMPS)/eco-synth.sum
	rm -rf $(@D) && mkdir -p $(@D)
	$(EQUIV_PIN) $(SYNTH) ref --top vigor --lib $(EQUIV_CELLS) --lib $(EQUIV_SRAM)/$(TOP_MACRO)_slow_1p08V_125C.lib \
	    --blackbox vigor_lane --remove-port scan_out --findings $(@D)/findings.txt -o $@ \
	    $(call design_files,vigor_eco) > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }
	cp $(EQUIV_CELLS) $(@D)/cells.lib
	cp $(EQUIV_SRAM)/$(TOP_MACRO)_slow_1p08V_125C.lib $(@D)/macro.lib

$(ECO_EQUIV)/in/net.v: $(ECO_DIR)/vigor.v $(ECO_EQUIV)/in/ref.v
	rm -rf $(@D)/stages && cp -r $(ECO_DIR)/synth/stages $(@D)/stages
	perl -0pe 's/,(\s*)scan_out\);/);/; s/\n\s*scan_out,//; s/\n output (\[\d+:\d+\] )?scan_out;/\n wire $$1scan_out;/' $< > $@
	grep -q " wire .*scan_out;" $@

build/equiv/vigor_eco.log: $(ECO_EQUIV)/in/net.v tools/equiv_vigor.yaml
	cd $$(realpath $(ECO_EQUIV)) && $(EQUIV_PIN) $(EQUIV) --config $(CURDIR)/tools/equiv_vigor.yaml > run.log 2>&1 \
	    || { tail -5 run.log; exit 1; }
	grep "Verdict" $(ECO_EQUIV)/run.log > $@

equiv-eco: build/equiv/vigor_eco.log
	cat $<

eco-synth:  $(ECO_DIR)/synth/synth.v
eco-cones:  $(ECO_DIR)/cones.txt
eco-patch:  $(ECO_DIR)/eco_1_patch.odb
eco-place:  $(ECO_DIR)/eco_2_place.odb
eco-route:  $(ECO_DIR)/eco_3_route.odb
eco-repair: $(ECO_DIR)/eco_4_repair.odb
eco-finish: $(ECO_DIR)/eco_5_finish.odb
eco:        $(ECO_DIR)/vigor.gds

.PHONY: eco eco-synth eco-cones eco-patch eco-place eco-route eco-repair eco-finish eco-partial eco-signoff equiv-eco
