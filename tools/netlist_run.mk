# ------------------------------------------------------------------
# netlist_run.mk  Testbench on the routed netlists of both levels
# ------------------------------------------------------------------

NETLIST_TOP      ?= $(FINAL_TOP)/vigor.v
NETLIST_LANE     ?= $(FINAL_LANE)/vigor_lane.v
NETLIST_DESIGN   ?= $(FINAL_TOP_DESIGN)
NETLIST_DIR      ?= build/netlist/$(notdir $(FINAL_TOP))
NETLIST_CPUS     ?= 3-6
NETLIST_SECONDS  ?= 900
NETLIST_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM              ?= poppy

# ================================================================
# Cases
# ================================================================
# The cases are those of the design's bench, which for release 1.3 are
# the patched copy of tests/cases.
design_field     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(NETLIST_DESIGN)"))$(1)))' 2>/dev/null)
NETLIST_CASES   ?= $(firstword $(call design_field,["bench"]["data"]))
NETLIST_BENCH    = $(call design_field,["bench"]["files"])

# The four locked cases, and the lane error case once the bench or the
# case generator names it. A named case that is missing fails its run.
NETLIST_MODEL    = $(call design_field,.get("model", "").split())
NETLIST_NAMED    = $(shell grep -lE 'netlist[/_]errors|"netlist", *"errors"' $(NETLIST_BENCH) $(NETLIST_MODEL) \
                       $(dir $(NETLIST_MODEL))gen_cases.py $(NETLIST_CASES)/README.rst 2>/dev/null)
NETLIST_CLOCKS   = fast slow mixed gyro $(if $(NETLIST_NAMED)$(wildcard $(NETLIST_CASES)/netlist/errors),errors)

# ================================================================
# Cell models
# ================================================================
# The kit's flops change Q in the time step of their clock edge, while
# a flop behind more clock buffers may not have sampled yet. The copy
# delays the output of every flop and latch by NETLIST_CLK_TO_Q ns, and
# the testbench is given the same delay. The clock gates' latches keep
# zero delay, because their output is a clock.
NETLIST_CLK_TO_Q ?= 0.1

$(NETLIST_DIR)/cells.v: $(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E 's/^(\s*ihp_(dff|latch)\w*) \(int_fwire_IQ,/\1 #(`NETLIST_CLK_TO_Q) (int_fwire_IQ,/' $< > $@.new
	grep -q NETLIST_CLK_TO_Q $@.new
	! grep -qE '^\s*ihp_(dff|latch)\w* \(int_fwire_IQ,' $@.new
	mv $@.new $@

NETLIST_SRAM   := $(addprefix $(NETLIST_KIT)/sg13g2_sram/verilog/, \
                    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x16_c2_bm_bist.v)
NETLIST_MODELS  = $(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(NETLIST_DIR)/cells.v $(NETLIST_SRAM)

# Every u_lane instance takes the partition's netlist, since the top's
# netlist holds no module of that name
$(NETLIST_DIR)/files.f: $(NETLIST_DIR)/cells.v $(FINAL_SOURCES) FORCE
	printf '%s\n' $(NETLIST_MODELS) $(NETLIST_TOP) $(NETLIST_LANE) $(NETLIST_BENCH) > $@

# ================================================================
# Runs
# ================================================================
#   1 file list  2 case  3 cases folder  4 log
netlist_sim = taskset -c $(NETLIST_CPUS) timeout $(NETLIST_SECONDS) \
    $(SIM) sim -f $(1) +define+FUNCTIONAL +define+NETLIST_CLK_TO_Q=$(NETLIST_CLK_TO_Q) \
    --top vigor_tb -nospecify --timescale 1ns/1ps --build-threads 1 --threads 1 \
    +test=netlist +clocks=$(2) +cases=$(3) +clk_to_q_ns=$(NETLIST_CLK_TO_Q) > $(4) 2>&1

# FRAME commands of a case, skipping the sample word behind each GYRO
netlist_frames = awk 'NR > 1 && !sample { operation = substr($$1, 1, 2); frames += (operation == "03") } \
    { sample = !sample && NR > 1 && substr($$1, 1, 2) == "04" } END { print frames + 0 }' $(1)

# A run passes on BENCH PASS as its last line with every frame of its
# case matched. The simulator exits 0 after BENCH FAIL.
#   1 log  2 stim.hex
netlist_passed = tail -1 $(1) | grep -qx "BENCH PASS" \
    && grep -qx "FIGURE netlist_frames_matched $$($(call netlist_frames,$(2)))" $(1)

$(NETLIST_DIR)/run_%.log: $(NETLIST_DIR)/files.f FORCE
	@rm -f $@; test -f $(NETLIST_CASES)/netlist/$*/stim.hex || { echo "netlist run $*: no case in $(NETLIST_CASES)/netlist/$*"; exit 1; }
	@start=$$(date +%s); \
	$(call netlist_sim,$<,$*,$(NETLIST_CASES),$@.new); status=$$?; \
	grep -E "^(ERROR|compared|FIGURE|BENCH)" $@.new | head -20; \
	echo "run $* took $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 0 ] && $(call netlist_passed,$@.new,$(NETLIST_CASES)/netlist/$*/stim.hex); then \
	    mv $@.new $@; \
	else \
	    echo "netlist run $* failed, see $@.new"; exit 1; \
	fi

# The case list is read again once the patched sources exist, since a
# make started before them cannot have seen a new case.
netlist_logs = $(foreach clocks,$(NETLIST_CLOCKS),$(NETLIST_DIR)/run_$(clocks).log)

netlist-run: $(FINAL_SOURCES) $(netlist_logs)
	@missed="$(filter-out $^,$(netlist_logs))"; \
	if [ -n "$$missed" ]; then echo "netlist run: $$missed not run, the cases changed under this make"; exit 1; fi
	@grep -H "FIGURE" $(filter %.log,$^)

# ================================================================
# Bad cases
# ================================================================
# The partition's netlist with one gate of the mapper's products
# changed, and a case with one beat of its third image changed. Each
# run must reach its checks and fail, the second exactly at the changed
# beat. The changed gate corrupts photon positions without stalling any
# handshake, so the run compares every image instead of waiting out the
# testbench's time-outs.
NETLIST_BAD := $(NETLIST_DIR)/bad

netlist-run-faults: $(NETLIST_DIR)/cells.v $(FINAL_SOURCES) FORCE
	rm -rf $(NETLIST_BAD) && mkdir -p $(NETLIST_BAD)/cases/netlist
	awk -f tests/cases/netlist/one_product_gate.awk $(NETLIST_LANE) $(NETLIST_LANE) > $(NETLIST_BAD)/vigor_lane.v
	! cmp -s $(NETLIST_LANE) $(NETLIST_BAD)/vigor_lane.v
	printf '%s\n' $(NETLIST_MODELS) $(NETLIST_TOP) $(NETLIST_BAD)/vigor_lane.v $(NETLIST_BENCH) > $(NETLIST_BAD)/gate.f
	$(call netlist_sim,$(NETLIST_BAD)/gate.f,fast,$(NETLIST_CASES),$(NETLIST_BAD)/gate.log) \
	    || { tail -5 $(NETLIST_BAD)/gate.log; exit 1; }
	grep -E "^(compared|FIGURE|BENCH)" $(NETLIST_BAD)/gate.log
	grep -q "^compared " $(NETLIST_BAD)/gate.log
	if $(call netlist_passed,$(NETLIST_BAD)/gate.log,$(NETLIST_CASES)/netlist/fast/stim.hex); then \
	    echo "netlist run passed with a changed gate"; exit 1; fi

	cp -r $(NETLIST_CASES)/netlist/fast $(NETLIST_BAD)/cases/netlist/fast
	sed -i -f tests/cases/netlist/one_beat.sed $(NETLIST_BAD)/cases/netlist/fast/expect.hex
	! cmp -s $(NETLIST_CASES)/netlist/fast/expect.hex $(NETLIST_BAD)/cases/netlist/fast/expect.hex
	printf '%s\n' $(NETLIST_MODELS) $(NETLIST_TOP) $(NETLIST_LANE) $(NETLIST_BENCH) > $(NETLIST_BAD)/image.f
	$(call netlist_sim,$(NETLIST_BAD)/image.f,fast,$(NETLIST_BAD)/cases,$(NETLIST_BAD)/image.log) \
	    || { tail -5 $(NETLIST_BAD)/image.log; exit 1; }
	grep -E "^(ERROR|compared|FIGURE|BENCH)" $(NETLIST_BAD)/image.log
	if $(call netlist_passed,$(NETLIST_BAD)/image.log,$(NETLIST_CASES)/netlist/fast/stim.hex); then \
	    echo "netlist run passed with a changed image"; exit 1; fi
	grep -q "^ERROR .* image 2 beat 4000 " $(NETLIST_BAD)/image.log
	grep -qx "FIGURE netlist_frames_matched $$(( $$($(call netlist_frames,$(NETLIST_CASES)/netlist/fast/stim.hex)) - 1 ))" \
	    $(NETLIST_BAD)/image.log

.PHONY: netlist-run netlist-run-faults
