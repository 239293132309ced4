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

design_files  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))' 2>/dev/null)

# ================================================================
# Inputs
# ================================================================
# eqcheck reads no path through a symbolic link and nothing in its own
# folder, so each level runs in the real folder with its inputs in in/.
# The RTL ties the scan outputs low and the chains drive them in the
# netlist: both lose them, and scan_en is held at 0 by the job.
#   1 level  2 SRAM of the level  3 reference options
define equiv_inputs
$(EQUIV_DIR)/$(1)/in/ref.v: designs/$(1).json $(call design_files,$(1))
	rm -rf $$(@D) && mkdir -p $$(@D)
	$(EQUIV_PIN) $(SYNTH) ref --top $(1) --lib $(EQUIV_CELLS) --lib $(EQUIV_SRAM)/$(2)_slow_1p08V_125C.lib $(3) \
	    --remove-port scan_out --findings $$(@D)/findings.txt -o $$@ $(call design_files,$(1)) > $$(@D)/ref.log 2>&1 \
	    || { cat $$(@D)/ref.log; exit 1; }
	cp $(EQUIV_CELLS) $$(@D)/cells.lib
	cp $(EQUIV_SRAM)/$(2)_slow_1p08V_125C.lib $$(@D)/macro.lib

$(EQUIV_DIR)/$(1)/in/net.v: build/$(1)/$(1).v build/$(1)/synth/synth.v $(EQUIV_DIR)/$(1)/in/ref.v
	rm -rf $$(@D)/stages && cp -r build/$(1)/synth/stages $$(@D)/stages
	perl -0pe 's/,(\s*)scan_out\);/);/; s/\n\s*scan_out,//; s/\n output (\[\d+:\d+\] )?scan_out;/\n wire $$$$1scan_out;/' $$< > $$@
	grep -q " wire .*scan_out;" $$@
endef

$(eval $(call equiv_inputs,vigor_lane,RM_IHPSG13_2P_256x16_c2_bm_bist,))
$(eval $(call equiv_inputs,vigor,RM_IHPSG13_1P_512x64_c2_bm_bist,--blackbox vigor_lane))

# ================================================================
# Proofs
# ================================================================
# Only exit 0 passes: 1 is a difference, 2 no answer within the budget.
$(EQUIV_DIR)/%.log: $(EQUIV_DIR)/%/in/net.v tools/equiv_%.yaml
	cd $$(realpath $(EQUIV_DIR)/$*) && $(EQUIV_PIN) $(EQUIV) --config $(CURDIR)/tools/equiv_$*.yaml > run.log 2>&1 \
	    || { tail -5 run.log; exit 1; }
	grep "Verdict" $(EQUIV_DIR)/$*/run.log > $@

equiv: $(EQUIV_DIR)/vigor_lane.log $(EQUIV_DIR)/vigor.log
	cat $^

# ================================================================
# Bad case
# ================================================================
# The partition's netlist with one gate changed must be proved different.
EQUIV_BAD := $(EQUIV_DIR)/vigor_lane_gate

equiv-faults: $(EQUIV_DIR)/vigor_lane/in/net.v tests/cases/equiv/one_gate.sed
	rm -rf $(EQUIV_BAD) && mkdir -p $(EQUIV_BAD)
	cp -r $(EQUIV_DIR)/vigor_lane/in $(EQUIV_BAD)/in
	sed -f tests/cases/equiv/one_gate.sed $(EQUIV_DIR)/vigor_lane/in/net.v > $(EQUIV_BAD)/in/net.v
	! cmp -s $(EQUIV_DIR)/vigor_lane/in/net.v $(EQUIV_BAD)/in/net.v
	cd $$(realpath $(EQUIV_BAD)) && $(EQUIV_PIN) $(EQUIV) --config $(CURDIR)/tools/equiv_vigor_lane.yaml > run.log 2>&1; \
	    status=$$?; grep "Verdict" run.log; \
	    if [ $$status -ne 1 ]; then echo "equivalence check gave exit $$status on a changed gate, not 1"; exit 1; fi

.PHONY: equiv equiv-faults
