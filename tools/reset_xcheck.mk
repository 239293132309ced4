# ------------------------------------------------------------------
# reset_xcheck.mk  Four-state reset simulation of RTL and final netlists
# ------------------------------------------------------------------

XCHECK_DIR          ?= build/xcheck/$(notdir $(FINAL_TOP))
XCHECK_RTL          ?= $(FINAL_RTL)
XCHECK_KIT          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_TOP_NETLIST  ?= $(FINAL_TOP)/vigor.v
XCHECK_LANE_NETLIST ?= $(FINAL_LANE)/vigor_lane.v
XCHECK_TIMEOUT      ?= 900
SIM                 ?= poppy
XCHECK_SRAM  := $(XCHECK_KIT)/sg13g2_sram/verilog
XCHECK_CELLS  = $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XCHECK_SRAM_1P = $(XCHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(XCHECK_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
XCHECK_SRAM_2P = $(XCHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(XCHECK_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v
XCHECK_MODELS = $(XCHECK_CELLS) $(XCHECK_SRAM_1P) $(XCHECK_SRAM_2P)
xcheck_files  = $(patsubst rtl/%,$(XCHECK_RTL)/%,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(1)"))["files"]))'))

# The kit's own cell models: their flops update Q in the clock edge's time
# step, which on these netlists changes no checked value (a Q delay of
# 10 ps gave the same values at every check), and every reset and check
# keeps a quarter core cycle away from the other's edges.
XCHECK_SIM_OPTS = -nospecify --timescale 1ns/1ps --build-threads 2 --threads 1

# ================================================================
# One run
# ================================================================
# A run passes only with exit 0 within the time-out and the pass line
# that the harness prints after its last check.
#   1 file list  2 harness  3 first reset  4 log  5 more options
define xcheck_run
	@echo "reset check: $(2), first reset $(3), $(1)"
	@start=$$(date +%s.%N); \
	timeout $(XCHECK_TIMEOUT) $(SIM) sim -f $(1) --top $(2) $(XCHECK_SIM_OPTS) $(5) +order=$(3) > $(4) 2>&1; \
	status=$$?; seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	grep "^ERROR [0-9]" $(4) | head -8; grep -E "XCHECK|rror:" $(4) | grep -v "^ERROR [0-9]" | head -5; \
	echo "reset check: exit $$status after $$seconds s, log $(4)"; \
	if [ $$status -eq 124 ]; then echo "reset check timed out after $(XCHECK_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "reset check failed"; exit 1; fi; \
	grep -q "^RESET XCHECK PASS" $(4) || { echo "reset check did not reach its end"; exit 1; }
endef

# ================================================================
# RTL
# ================================================================
# Registers start unknown; the start by the core reset alone and by every
# reset together are separate runs. The partition's harness runs on its
# RTL too, which shows that it passes where the RTL does.
reset-xcheck: $(FINAL_TOP_DESIGN) $(FINAL_LANE_DESIGN) scripts/reset_xcheck.sv scripts/reset_xcheck_lane.sv $(FINAL_SOURCES)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_MODELS) $(call xcheck_files,$(FINAL_TOP_DESIGN)) scripts/reset_xcheck.sv > $(XCHECK_DIR)/files.f
	@printf '%s\n' $(XCHECK_CELLS) $(XCHECK_SRAM_2P) $(call xcheck_files,$(FINAL_LANE_DESIGN)) \
	    scripts/reset_xcheck_lane.sv > $(XCHECK_DIR)/lane_files.f
	$(call xcheck_run,$(XCHECK_DIR)/files.f,reset_xcheck_tb,core,$(XCHECK_DIR)/rtl_core.log,)
	$(call xcheck_run,$(XCHECK_DIR)/files.f,reset_xcheck_tb,together,$(XCHECK_DIR)/rtl_together.log,)
	$(call xcheck_run,$(XCHECK_DIR)/lane_files.f,reset_xcheck_lane_tb,core,$(XCHECK_DIR)/rtl_lane_core.log,)
	$(call xcheck_run,$(XCHECK_DIR)/lane_files.f,reset_xcheck_lane_tb,together,$(XCHECK_DIR)/rtl_lane_together.log,)

# ================================================================
# Final netlists
# ================================================================
# The partition's netlist alone at its pins, then the top's netlist with
# every u_lane bound to that netlist and the kit's SRAM models behind the
# wrappers. Both levels run before the target fails, so that one run
# reports every level.
XCHECK_NET = $(XCHECK_DIR)/netlist

reset-xcheck-netlist: $(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST) scripts/reset_xcheck.sv scripts/reset_xcheck_lane.sv \
                      $(FINAL_SOURCES)
	@mkdir -p $(XCHECK_NET)
	@printf '%s\n' $(XCHECK_CELLS) $(XCHECK_SRAM_2P) $(XCHECK_RTL)/vigor_pkg.sv $(XCHECK_LANE_NETLIST) \
	    scripts/reset_xcheck_lane.sv > $(XCHECK_NET)/lane_files.f
	@printf '%s\n' $(XCHECK_MODELS) $(XCHECK_RTL)/vigor_pkg.sv $(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST) \
	    scripts/reset_xcheck.sv > $(XCHECK_NET)/files.f
	@failed=; \
	for run in "lane_files.f reset_xcheck_lane_tb core lane_core" "lane_files.f reset_xcheck_lane_tb together lane_together" \
	           "files.f reset_xcheck_tb core top_core" "files.f reset_xcheck_tb together top_together"; do \
	    set -- $$run; \
	    $(MAKE) --no-print-directory xcheck-netlist-run XCHECK_RUN_FILES=$(XCHECK_NET)/$$1 XCHECK_RUN_TOP=$$2 \
	        XCHECK_RUN_ORDER=$$3 XCHECK_RUN_LOG=$(XCHECK_NET)/$$4.log || failed="$$failed $$4"; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-xcheck-netlist failed:$$failed"; exit 1; fi

xcheck-netlist-run:
	$(call xcheck_run,$(XCHECK_RUN_FILES),$(XCHECK_RUN_TOP),$(XCHECK_RUN_ORDER),$(XCHECK_RUN_LOG),+define+XCHECK_NETLIST)

# ================================================================
# Bad case
# ================================================================
# The partition's netlist with the feed of the core half's reset-less
# lane_open synchronizer cut must fail from the start with every reset
# together, which the intact netlist passes, on an unknown output.
XCHECK_BAD := $(XCHECK_DIR)/faults

reset-xcheck-faults: $(XCHECK_LANE_NETLIST) tests/cases/reset_xcheck/open_sync_feed.sed scripts/reset_xcheck_lane.sv \
                     $(FINAL_SOURCES)
	@mkdir -p $(XCHECK_BAD)
	sed -f tests/cases/reset_xcheck/open_sync_feed.sed $(XCHECK_LANE_NETLIST) > $(XCHECK_BAD)/vigor_lane.v
	! cmp -s $(XCHECK_LANE_NETLIST) $(XCHECK_BAD)/vigor_lane.v
	@printf '%s\n' $(XCHECK_CELLS) $(XCHECK_SRAM_2P) $(XCHECK_RTL)/vigor_pkg.sv $(XCHECK_BAD)/vigor_lane.v \
	    scripts/reset_xcheck_lane.sv > $(XCHECK_BAD)/lane_files.f
	@if $(MAKE) --no-print-directory xcheck-netlist-run XCHECK_RUN_FILES=$(XCHECK_BAD)/lane_files.f \
	        XCHECK_RUN_TOP=reset_xcheck_lane_tb XCHECK_RUN_ORDER=together XCHECK_RUN_LOG=$(XCHECK_BAD)/lane.log; then \
	    echo "reset check passed a netlist whose lane_open synchronizer has no feed"; exit 1; fi
	grep -q "RESET XCHECK FAIL" $(XCHECK_BAD)/lane.log
	grep -Eq "^ERROR [0-9]+ every reset together from the start state: copy [0-3] \{row_avail.*\} = [01]*x" $(XCHECK_BAD)/lane.log
	@echo "reset check failed on the cut synchronizer, as it must"

.PHONY: reset-xcheck reset-xcheck-netlist xcheck-netlist-run reset-xcheck-faults
