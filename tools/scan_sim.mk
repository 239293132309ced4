# ------------------------------------------------------------------
# scan_sim.mk  Scan shift simulation on Liberty cell models
# ------------------------------------------------------------------

KIT_DIR   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB  ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIB ?= $(wildcard $(KIT_DIR)/sg13g2_sram/lib/*_typ_1p20V_25C.lib)
SCAN_DIR  ?= build/scan/check
SEED      ?= 1
SIM       ?= poppy

# The kit's own models update Q inside the clock edge's time step, so
# a flop behind more clock buffers takes its neighbour's new value.
# Models built from Liberty update Q after every clock has landed.
$(SCAN_DIR)/cells.v: $(CELL_LIB)
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIB); \
	             $(foreach lib,$(MACRO_LIB),read_liberty -lib $(lib);) \
	             setattr -mod -unset blackbox -unset whitebox =*; \
	             write_verilog -noattr $@"

scan-sim: $(SCAN_DIR)/cells.v
	$(SIM) sim -f $(SCAN_DIR)/files.f --top scan_check_tb --seed $(SEED) \
	    --timescale 1ns/1ps --build-threads 2 --threads 1

.PHONY: scan-sim
