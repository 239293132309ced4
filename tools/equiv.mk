# ------------------------------------------------------------------
# equiv.mk  Final netlist of each level against its RTL
# ------------------------------------------------------------------

SYNTH        ?= gatesyn
EQUIV        ?= eqcheck
EQUIV_DIR    := build/equiv
EQUIV_CPUS   ?= 4-6
EQUIV_PIN     = taskset -c $(EQUIV_CPUS)
EQUIV_CELLS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

design_files  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)

# ================================================================
# Inputs
# ================================================================
# eqcheck reads no path through a symbolic link and nothing in its own
# folder, so each level runs in the real folder with its inputs in in/.
# The RTL ties the scan outputs low and the chains drive them in the
# netlist: both lose them, and scan_en is held at 0 by the job.
#   1 run  2 level  3 design  4 its sources  5 netlist
#   6 synthesis with its stages  7 SRAM of the level  8 reference options
define equiv_inputs
$(EQUIV_DIR)/$(1)/in/ref.v: $(3) $(4)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$(EQUIV_PIN) $(SYNTH) ref --top $(2) --lib $(EQUIV_CELLS) --lib $(EQUIV_SRAM)/$(7)_slow_1p08V_125C.lib $(8) \
	    --remove-port scan_out --findings $$(@D)/findings.txt -o $$@ $(call design_files,$(3)) > $$(@D)/ref.log 2>&1 \
	    || { cat $$(@D)/ref.log; exit 1; }
	cp $(EQUIV_CELLS) $$(@D)/cells.lib
	cp $(EQUIV_SRAM)/$(7)_slow_1p08V_125C.lib $$(@D)/macro.lib

$(EQUIV_DIR)/$(1)/in/net.v: $(5) $(6)/synth.v $(EQUIV_DIR)/$(1)/in/ref.v
	rm -rf $$(@D)/stages && cp -r $(6)/stages $$(@D)/stages
	perl -0pe 's/,(\s*)scan_out\);/);/; s/\n\s*scan_out,//; s/\n output (\[\d+:\d+\] )?scan_out;/\n wire $$$$1scan_out;/' $$< > $$@
	grep -q " wire .*scan_out;" $$@
endef

LANE_EQUIV_SRAM := RM_IHPSG13_2P_256x16_c2_bm_bist
TOP_EQUIV_SRAM  := RM_IHPSG13_1P_512x64_c2_bm_bist

$(eval $(call equiv_inputs,vigor_lane,vigor_lane,designs/vigor_lane.json,$(call design_files,designs/vigor_lane.json),\
    build/vigor_lane/vigor_lane.v,build/vigor_lane/synth,$(LANE_EQUIV_SRAM),))
$(eval $(call equiv_inputs,vigor,vigor,designs/vigor.json,$(call design_files,designs/vigor.json),\
    build/vigor/vigor.v,build/vigor/synth,$(TOP_EQUIV_SRAM),--blackbox vigor_lane))

# ================================================================
# Proofs
# ================================================================
# Only exit 0 passes: 1 is a difference, 2 no answer within the budget.
#   1 run  2 job
define equiv_proof
$(EQUIV_DIR)/$(1).log: $(EQUIV_DIR)/$(1)/in/net.v $(2)
	cd $$$$(realpath $(EQUIV_DIR)/$(1)) && $(EQUIV_PIN) $(EQUIV) --config $(CURDIR)/$(2) > run.log 2>&1 \
	    || { tail -5 run.log; exit 1; }
	grep "Verdict" $(EQUIV_DIR)/$(1)/run.log > $$@
endef

$(eval $(call equiv_proof,vigor_lane,tools/equiv_vigor_lane.yaml))
$(eval $(call equiv_proof,vigor,tools/equiv_vigor.yaml))

# The final netlists of both levels, named by their folders
EQUIV_LANE := $(notdir $(FINAL_LANE))
EQUIV_TOP  := $(notdir $(FINAL_TOP))

equiv: $(EQUIV_DIR)/$(EQUIV_LANE).log $(EQUIV_DIR)/$(EQUIV_TOP).log
	cat $^

# ================================================================
# Bad cases
# ================================================================
# Each must be proved different, with exit 1.
#   1 folder  2 job  3 change
equiv_differs = cd $$(realpath $(1)) && $(EQUIV_PIN) $(EQUIV) --config $(CURDIR)/$(2) > run.log 2>&1; \
    status=$$?; grep "Verdict" run.log; \
    if [ $$status -ne 1 ]; then echo "equivalence check gave exit $$status on $(3), not 1"; exit 1; fi

# The final partition netlist with one gate changed
EQUIV_BAD := $(EQUIV_DIR)/$(EQUIV_LANE)_gate

equiv-faults: $(EQUIV_DIR)/$(EQUIV_LANE)/in/net.v tests/cases/equiv/one_gate.sed
	rm -rf $(EQUIV_BAD) && mkdir -p $(EQUIV_BAD)
	cp -r $(EQUIV_DIR)/$(EQUIV_LANE)/in $(EQUIV_BAD)/in
	sed -f tests/cases/equiv/one_gate.sed $(EQUIV_DIR)/$(EQUIV_LANE)/in/net.v > $(EQUIV_BAD)/in/net.v
	! cmp -s $(EQUIV_DIR)/$(EQUIV_LANE)/in/net.v $(EQUIV_BAD)/in/net.v
	$(call equiv_differs,$(EQUIV_BAD),tools/equiv_vigor_lane.yaml,a changed gate)

.PHONY: equiv equiv-faults
