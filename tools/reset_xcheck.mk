# ------------------------------------------------------------------
# reset_xcheck.mk  Four-state reset simulation of the top's RTL
# ------------------------------------------------------------------

XCHECK_DIR   ?= build/xcheck
XCHECK_RTL   ?= rtl
XCHECK_KIT   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM          ?= poppy
XCHECK_SRAM  := $(XCHECK_KIT)/sg13g2_sram/verilog
XCHECK_MODELS = $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(XCHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(XCHECK_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(XCHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(XCHECK_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v
XCHECK_RTL_FILES = $(patsubst rtl/%,$(XCHECK_RTL)/%,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("designs/vigor.json"))["files"]))'))

# Registers start unknown; the start by the core reset alone and by every
# reset together are separate runs.
$(XCHECK_DIR)/files.f: designs/vigor.json scripts/reset_xcheck.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(XCHECK_MODELS) $(XCHECK_RTL_FILES) scripts/reset_xcheck.sv > $@

reset-xcheck: $(XCHECK_DIR)/files.f
	$(SIM) sim -f $< --top reset_xcheck_tb -nospecify --timescale 1ns/1ps \
	    --build-threads 2 --threads 1 +order=core
	$(SIM) sim -f $< --top reset_xcheck_tb -nospecify --timescale 1ns/1ps \
	    --build-threads 2 --threads 1 +order=together

.PHONY: reset-xcheck
