# ------------------------------------------------------------------
# power.mk  Workload and idle power, breakdown and register loads
# ------------------------------------------------------------------

# Read after the Makefile, whose netlist run gives the cell models:
#   make -f Makefile -f tools/power.mk power-idle POWER_TOP_DIR=... NETLIST_DIR=...

POWER_OUT           ?= build/power
POWER_TOP_DIR       ?= build/vigor
POWER_LANE_DIR      ?= build/vigor_lane
POWER_SIGNOFF_TOP   ?= build/signoff/vigor
POWER_SIGNOFF_LANE  ?= build/signoff/vigor_lane
POWER_SOURCES       ?= $(CURDIR)
POWER_CPUS          ?= 0-5
POWER_SIM_SECONDS   ?= 3600
POWER_IDLE_NS       ?= 30000
POWER_IDLE_FROM_NS  ?= 10000
POWER_LOADS_FROM_NS ?= 1000
POWER_TOLERANCE_PCT ?= 3
POWER_STA           ?= sta -no_init -no_splash -exit
POWER_YOSYS         ?= yosys

POWER_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_CELL_LIB  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_BANK_LIB  := $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_FIFO_LIB  := $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
POWER_TOP_LIBS   = $(POWER_CELL_LIB) $(POWER_BANK_LIB) $(POWER_LANE_DIR)/vigor_lane_typ.lib
POWER_LANE_LIBS  = $(POWER_CELL_LIB) $(POWER_FIFO_LIB)

POWER_DESIGN     = $(POWER_SOURCES)/designs/vigor.json
POWER_BENCH      = $(addprefix $(POWER_SOURCES)/,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))'))
POWER_RTL        = $(addprefix $(POWER_SOURCES)/,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["files"]))'))
POWER_NETLISTS   = $(POWER_TOP_DIR)/vigor.v $(POWER_LANE_DIR)/vigor_lane.v

# ================================================================
# Simulation
# ================================================================
#   1 file list  2 top  3 activity  4 log  5 further options
power_sim = taskset -c $(POWER_CPUS) timeout $(POWER_SIM_SECONDS) $(SIM) sim -f $(1) --top $(2) \
    +define+FUNCTIONAL +define+NETLIST_CLK_TO_Q=$(NETLIST_CLK_TO_Q) -nospecify --timescale 1ns/1ps \
    --build-threads 2 --threads 1 --activity $(3) $(5) > $(4) 2>&1 \
    || { tail -20 $(4); exit 1; }

# Every run must end on its own, without an error
power_clean = ! grep -qE "^(ERROR|Error|%Error)|BENCH FAIL" $(1) && grep -q "$(2)" $(1)

# A file list is replaced only when its content changes
power_list = mkdir -p $(@D) && printf '%s\n' $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(POWER_OUT)/workload/files.f: FORCE
	$(call power_list,$(NETLIST_MODELS) $(POWER_NETLISTS) $(POWER_BENCH))

# The release's bench, on the routed netlists, writes the workload's
# activity of every net
$(POWER_OUT)/workload/run.saif: $(POWER_OUT)/workload/files.f $(NETLIST_DIR)/cells.v $(POWER_NETLISTS) $(POWER_BENCH)
	$(call power_sim,$<,vigor_tb,$@.new,$(POWER_OUT)/workload/run.log,\
	    +test=workload +cases=$(POWER_SOURCES)/tests/cases +clk_to_q_ns=$(NETLIST_CLK_TO_Q))
	$(call power_clean,$(POWER_OUT)/workload/run.log,^BENCH PASS)
	mv $@.new $@

$(POWER_OUT)/idle/files.f: FORCE
	$(call power_list,$(NETLIST_MODELS) $(POWER_NETLISTS) scripts/power_idle.sv)

# Idle: clocks at their rates, lanes sending K28.0, nothing else. The
# activity starts after reset and the banks' clear.
$(POWER_OUT)/idle/top.saif: $(POWER_OUT)/idle/files.f $(NETLIST_DIR)/cells.v $(POWER_NETLISTS) scripts/power_idle.sv
	$(call power_sim,$<,power_idle,$@.new,$(POWER_OUT)/idle/top.log,\
	    +run_ns=$(POWER_IDLE_NS) --activity-from $(POWER_IDLE_FROM_NS)000)
	$(call power_clean,$(POWER_OUT)/idle/top.log,^idle top ran)
	mv $@.new $@

$(POWER_OUT)/idle/lane.saif: $(POWER_OUT)/idle/files.f $(NETLIST_DIR)/cells.v $(POWER_NETLISTS) scripts/power_idle.sv
	$(call power_sim,$<,power_idle_lane,$@.new,$(POWER_OUT)/idle/lane.log,\
	    +run_ns=$(POWER_IDLE_NS) --activity-from $(POWER_IDLE_FROM_NS)000)
	$(call power_clean,$(POWER_OUT)/idle/lane.log,^idle partition ran)
	mv $@.new $@

# ================================================================
# Power
# ================================================================
#   1 level  2 netlist  3 Liberty  4 sign-off folder  5 SDC  6 activity  7 scope  8 folder
power_report = mkdir -p $(8) && LEVEL=$(1) NETLIST=$(2) LIBERTY="$(3)" SPEF=$(4)/parasitics/typ_1p20V_25C.spef \
    SDC=$(strip $(5)) SAIF=$(6) SAIF_SCOPE=$(7) OUT_DIR=$(8) taskset -c $(POWER_CPUS) $(POWER_STA) scripts/power_report.tcl \
    > $(8)/power.log 2>&1 && grep -q "^SCRIPT FINISHED" $(8)/power.log || { tail -20 $(8)/power.log; exit 1; }

$(POWER_OUT)/workload/top/instances.tsv: $(POWER_OUT)/workload/run.saif scripts/power_report.tcl
	$(call power_report,vigor,$(POWER_TOP_DIR)/vigor.v,$(POWER_TOP_LIBS),$(POWER_SIGNOFF_TOP),\
	    $(POWER_SOURCES)/constraints/vigor.func.sdc,$<,vigor_tb/dut,$(@D))

$(POWER_OUT)/workload/lane/instances.tsv: $(POWER_OUT)/workload/run.saif scripts/power_report.tcl
	$(call power_report,vigor_lane,$(POWER_LANE_DIR)/vigor_lane.v,$(POWER_LANE_LIBS),$(POWER_SIGNOFF_LANE),\
	    $(POWER_SOURCES)/constraints/vigor_lane.func.sdc,$<,vigor_tb/dut/u_lane0,$(@D))

$(POWER_OUT)/idle/top/instances.tsv: $(POWER_OUT)/idle/top.saif scripts/power_report.tcl
	$(call power_report,vigor,$(POWER_TOP_DIR)/vigor.v,$(POWER_TOP_LIBS),$(POWER_SIGNOFF_TOP),\
	    $(POWER_SOURCES)/constraints/vigor.func.sdc,$<,power_idle/dut,$(@D))

$(POWER_OUT)/idle/lane_in_top/instances.tsv: $(POWER_OUT)/idle/top.saif scripts/power_report.tcl
	$(call power_report,vigor_lane,$(POWER_LANE_DIR)/vigor_lane.v,$(POWER_LANE_LIBS),$(POWER_SIGNOFF_LANE),\
	    $(POWER_SOURCES)/constraints/vigor_lane.func.sdc,$<,power_idle/dut/u_lane0,$(@D))

$(POWER_OUT)/idle/lane/instances.tsv: $(POWER_OUT)/idle/lane.saif scripts/power_report.tcl
	$(call power_report,vigor_lane,$(POWER_LANE_DIR)/vigor_lane.v,$(POWER_LANE_LIBS),$(POWER_SIGNOFF_LANE),\
	    $(POWER_SOURCES)/constraints/vigor_lane.func.sdc,$<,power_idle_lane/dut,$(@D))

# ================================================================
# Breakdown against sign-off
# ================================================================
#   1 sign-off folder  2 own run  3 prefix  4 further options
power_breakdown = python3 scripts/power_breakdown.py --instances $(1)/power/instances.tsv --classes $(2) \
    --report $(1)/report.json --tolerance-pct $(POWER_TOLERANCE_PCT) --out $(3) $(4) | tee $(3)summary.txt

$(POWER_OUT)/breakdown/lane_registers.tsv: $(POWER_OUT)/workload/lane/instances.tsv scripts/power_breakdown.py
	@mkdir -p $(@D)
	$(call power_breakdown,$(POWER_SIGNOFF_LANE),$<,$(@D)/lane_)

$(POWER_OUT)/breakdown/top_registers.tsv: $(POWER_OUT)/workload/top/instances.tsv scripts/power_breakdown.py
	@mkdir -p $(@D)
	$(call power_breakdown,$(POWER_SIGNOFF_TOP),$<,$(@D)/top_,--block vigor_lane=$(POWER_SIGNOFF_LANE)/report.json)

# ================================================================
# Register loads
# ================================================================
$(POWER_OUT)/loads/files.f: FORCE
	$(call power_list,$(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    $(NETLIST_SRAM) $(POWER_RTL) $(POWER_BENCH) scripts/power_activity.sv)

$(POWER_OUT)/loads/workload.vcd: $(POWER_OUT)/loads/files.f $(POWER_RTL) $(POWER_BENCH) scripts/power_activity.sv
	taskset -c $(POWER_CPUS) timeout $(POWER_SIM_SECONDS) $(SIM) sim -f $< --top power_activity +define+FUNCTIONAL \
	    -nospecify --timescale 1ns/1ps --build-threads 2 --threads 1 +vcd_arrays \
	    +test=workload +cases=$(POWER_SOURCES)/tests/cases +dump=$@.new > $(@D)/run.log 2>&1 \
	    || { tail -20 $(@D)/run.log; exit 1; }
	$(call power_clean,$(@D)/run.log,^BENCH PASS)
	mv $@.new $@

$(POWER_OUT)/loads/registers.json: $(POWER_DESIGN) $(POWER_RTL) scripts/power_registers.tcl
	@mkdir -p $(@D)
	SOURCES=$(POWER_SOURCES) DESIGN=$(POWER_DESIGN) LIBERTY="$(POWER_CELL_LIB) $(POWER_BANK_LIB) $(POWER_FIFO_LIB)" \
	    OUT=$@ TMPDIR=/tmp taskset -c $(POWER_CPUS) $(POWER_YOSYS) -q -c scripts/power_registers.tcl > $(@D)/registers.log 2>&1 \
	    || { tail -20 $(@D)/registers.log; exit 1; }

# Bank macro enables, the elastic buffers' ports and the readout's reads
POWER_ENABLES = $(foreach bank,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,\
                    --enable "u_bank$(bank) A_MEN=core_clk:u_bank$(bank).u_sram.read_enable|u_bank$(bank).u_sram.write_enable") \
                $(foreach lane,0 1 2 3,\
                    --enable "u_lane$(lane) buffer write=lane_clk$(lane):u_lane$(lane).u_buffer.u_sram.write_enable" \
                    --enable "u_lane$(lane) buffer read=core_clk:u_lane$(lane).u_buffer.u_sram.read_enable") \
                --enable "u_readout bank reads=core_clk:u_readout.op_valid&u_readout.op_read" \
                --enable "u_readout bank clears=core_clk:u_readout.op_valid&!u_readout.op_read"

$(POWER_OUT)/loads/loads.tsv: $(POWER_OUT)/loads/workload.vcd $(POWER_OUT)/loads/registers.json scripts/power_loads.py \
                              $(POWER_OUT)/breakdown/top_registers.tsv $(POWER_OUT)/breakdown/lane_registers.tsv
	taskset -c $(POWER_CPUS) python3 scripts/power_loads.py --registers $(POWER_OUT)/loads/registers.json --dump $< \
	    --scope power_activity.bench.dut --from-ns $(POWER_LOADS_FROM_NS) $(POWER_ENABLES) \
	    --top-power $(POWER_OUT)/breakdown/top_registers.tsv --block-power $(POWER_OUT)/breakdown/lane_registers.tsv \
	    --out $(@D)/ | tee $(@D)/summary.txt

# ================================================================
# Targets
# ================================================================
power_total = awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i } \
    NR > 1 { total += $$column["total_w"] } END { printf "%.3f", total * 1000 }' $(1)

power-check: $(POWER_OUT)/breakdown/top_registers.tsv $(POWER_OUT)/breakdown/lane_registers.tsv

power-breakdown: power-check

power-idle: $(POWER_OUT)/idle/top/instances.tsv $(POWER_OUT)/idle/lane_in_top/instances.tsv $(POWER_OUT)/idle/lane/instances.tsv
	@top=$$($(call power_total,$(POWER_OUT)/idle/top/instances.tsv)); \
	in_top=$$($(call power_total,$(POWER_OUT)/idle/lane_in_top/instances.tsv)); \
	lane=$$($(call power_total,$(POWER_OUT)/idle/lane/instances.tsv)); \
	printf 'idle top without partitions   %s mW\nidle partition in the top     %s mW\nidle partition alone          %s mW\n' \
	    $$top $$in_top $$lane | tee $(POWER_OUT)/idle/summary.txt; \
	echo "$$top $$lane" | awk '{ printf "idle top, partitions as sign-off counts them  %.3f mW\n", $$1 + 4 * $$2 }' \
	    | tee -a $(POWER_OUT)/idle/summary.txt

power-loads: $(POWER_OUT)/loads/loads.tsv

.PHONY: power-check power-breakdown power-idle power-loads
