# ------------------------------------------------------------------
# checks.mk  Flat timing and clock targets across both levels
# ------------------------------------------------------------------

FLAT_DIR     := build/flat/$(notdir $(FINAL_TOP))
FLAT_CPUS    ?= 4-6
FLAT_SECONDS ?= 900
TIMER        ?= sta -no_init -exit
FLAT_PIN      = taskset -c $(FLAT_CPUS)
FLAT_TIMER    = timeout $(FLAT_SECONDS) $(FLAT_PIN) $(TIMER)

FLAT_LEVELS  := $(FINAL_TOP)/vigor.v $(FINAL_TOP)/vigor.spef \
                $(FINAL_LANE)/vigor_lane.v $(FINAL_LANE)/vigor_lane.spef
FLAT_INPUTS  := $(addprefix $(FLAT_DIR)/levels/,$(notdir $(FLAT_LEVELS)))
FLAT_FILES    = TOP_NETLIST=$(FLAT_DIR)/levels/vigor.v TOP_SPEF=$(FLAT_DIR)/levels/vigor.spef \
                LANE_NETLIST=$(FLAT_DIR)/levels/vigor_lane.v LANE_SPEF=$(FLAT_DIR)/levels/vigor_lane.spef
FLAT_SOURCES := scripts/flat_design.tcl flow/vigor/setup.tcl flow/vigor_lane/setup.tcl \
                constraints/vigor.func.sdc constraints/vigor.shift.sdc
FLAT_RUNS    := func_slow func_fast shift_slow shift_fast

# A log is kept only once its check passes, so a failed run is redone.
FLAT_RUN      = $(FLAT_TIMER) $(1) > $@.run 2>&1 || { grep -h "FAIL" $@.run; echo "see $@.run"; exit 1; }; mv $@.run $@

# ================================================================
# Inputs
# ================================================================
# Every session reads one copy of the levels' files, taken together,
# so that a level rebuilt meanwhile cannot mix into the figures.
$(FLAT_INPUTS) &: $(FLAT_LEVELS)
	mkdir -p $(FLAT_DIR)/levels
	cp $^ $(FLAT_DIR)/levels/

# ================================================================
# Flat timing
# ================================================================
# One corner and one mode a session
$(FLAT_DIR)/timing_%.log: $(FLAT_INPUTS) $(FLAT_SOURCES) scripts/flat_timing.tcl
	mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$(FLAT_DIR)/timing_$*.rpt $(FLAT_FILES) \
	    $(call FLAT_RUN,scripts/flat_timing.tcl)

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/timing_$(run).log)
	grep -h "WNS" $^
	grep -h -A25 "^partition" $(FLAT_DIR)/timing_func_slow.log

# ================================================================
# Clock insertion and skew
# ================================================================
$(FLAT_DIR)/clocks_slow.log: $(FLAT_INPUTS) $(FLAT_SOURCES) scripts/check_clocks.tcl
	mkdir -p $(@D)
	CORNER=slow $(FLAT_FILES) $(call FLAT_RUN,scripts/check_clocks.tcl)

clock-check: $(FLAT_DIR)/clocks_slow.log
	sed -n "/^Clock latency/,\$$p" $<

# ================================================================
# Reset domains
# ================================================================
# A failed run keeps its log as reset_domains.log.run, which lists
# every flip-flop on a foreign reset.
$(FLAT_DIR)/reset_domains.log: $(FLAT_INPUTS) flow/vigor/setup.tcl flow/vigor_lane/setup.tcl \
                              constraints/vigor.func.sdc scripts/check_reset_domains.tcl
	mkdir -p $(@D)
	$(FLAT_FILES) $(FLAT_TIMER) scripts/check_reset_domains.tcl > $@.run 2>&1 || { tail -12 $@.run; echo "see $@.run"; exit 1; }
	mv $@.run $@

reset-domains: $(FLAT_DIR)/reset_domains.log
	sed -n "/^Flip-flops/,\$$p" $<

# ================================================================
# Bad cases
# ================================================================
# Each check must reject the top's parasitics with one net made heavy:
# the clock into u_lane2, and the release into u_lane3.
$(FLAT_DIR)/late_lane_clock.spef: $(FLAT_INPUTS) tests/cases/flat_timing/heavy_net.tcl
	NETLIST=$(FLAT_DIR)/levels/vigor.v INSTANCE=u_lane2 PIN=core_clk FACTOR=800 \
	    SPEF=$(FLAT_DIR)/levels/vigor.spef BAD_SPEF=$@ $(FLAT_PIN) tclsh tests/cases/flat_timing/heavy_net.tcl

$(FLAT_DIR)/slow_release.spef: $(FLAT_INPUTS) tests/cases/flat_timing/heavy_net.tcl
	NETLIST=$(FLAT_DIR)/levels/vigor.v INSTANCE=u_lane3 PIN=row_release FACTOR=100 \
	    SPEF=$(FLAT_DIR)/levels/vigor.spef BAD_SPEF=$@ $(FLAT_PIN) tclsh tests/cases/flat_timing/heavy_net.tcl

clock-check-faults: $(FLAT_DIR)/late_lane_clock.spef
	if CORNER=slow $(FLAT_FILES) TOP_SPEF=$< $(FLAT_TIMER) scripts/check_clocks.tcl > $(FLAT_DIR)/late_lane_clock.log 2>&1; then \
	    echo "check_clocks.tcl passed a late clock into u_lane2"; exit 1; \
	fi
	grep "^FAIL  core_clk insertion .* over 5.1 ns" $(FLAT_DIR)/late_lane_clock.log
	grep "^FAIL  core_clk skew .* over 0.8 ns" $(FLAT_DIR)/late_lane_clock.log

flat-timing-faults: $(FLAT_DIR)/slow_release.spef
	if MODE=func CORNER=slow REPORT=$(FLAT_DIR)/slow_release.rpt $(FLAT_FILES) TOP_SPEF=$< \
	        $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_DIR)/slow_release.log 2>&1; then \
	    echo "flat_timing.tcl passed a slow release into u_lane3"; exit 1; \
	fi
	grep "^FAIL\|release" $(FLAT_DIR)/slow_release.log

# The reset case is a gate netlist with a lane flip-flop cleared by
# core_rst_n, a core reset released on the lane clock, a flip-flop with
# a tied clock and a spare on a reset pin. It must give these six
# faults and no others, and count the tied spare.
RESET_CASE := tests/cases/reset_domains

reset-domains-faults: $(RESET_CASE)/top.v $(RESET_CASE)/lane.v scripts/check_reset_domains.tcl
	mkdir -p $(FLAT_DIR)
	if TOP_NETLIST=$(RESET_CASE)/top.v LANE_NETLIST=$(RESET_CASE)/lane.v \
	        $(FLAT_TIMER) scripts/check_reset_domains.tcl > $(FLAT_DIR)/reset_domains_case.log 2>&1; then \
	    echo "check_reset_domains.tcl passed a lane flip-flop on core_rst_n"; exit 1; \
	fi
	grep "^FAIL  u_lane0/lane_open_reg  *lane_clk0  *core_rst_n$$" $(FLAT_DIR)/reset_domains_case.log
	grep "^FAIL  u_lane0/link_reset_stage  *lane_clk0  *core_rst_n$$" $(FLAT_DIR)/reset_domains_case.log
	grep "^FAIL  u_lane0/link_reset_sync  *lane_clk0  *core_rst_n$$" $(FLAT_DIR)/reset_domains_case.log
	grep "^FAIL  u_lane0/core_open_reg  *core_clk  *through u_lane0/link_reset_sync (lane_clk0)$$" $(FLAT_DIR)/reset_domains_case.log
	grep "^FAIL  u_lane0/lane_dead_reg: no domain found at its clock pin (none)$$" $(FLAT_DIR)/reset_domains_case.log
	grep "^FAIL  u_lane0/spare_0_1_flop_core_clk: spare flip-flop reset by core_rst_n$$" $(FLAT_DIR)/reset_domains_case.log
	grep "^spare  *-  *2  *1  *1$$" $(FLAT_DIR)/reset_domains_case.log
	grep "^RESET DOMAINS FAIL  6 faults$$" $(FLAT_DIR)/reset_domains_case.log

.PHONY: flat-timing clock-check clock-check-faults flat-timing-faults
.PHONY: reset-domains reset-domains-faults

# ================================================================
# Supply feed points
# ================================================================
# The sign-off configurations include the feed points as generated
# files, which must equal a fresh copy from the final layouts.
POWER_DIR   := build/power/$(notdir $(FINAL_TOP))
SOURCES_DIR ?= signoff

$(POWER_DIR)/vigor.power.toml $(POWER_DIR)/vigor_lane.power.toml &: $(FINAL_TOP)/vigor.def $(FINAL_LANE)/vigor_lane.def \
                                                                  scripts/power_sources.tcl
	tclsh scripts/power_sources.tcl $(FINAL_TOP)/vigor.def $(FINAL_LANE)/vigor_lane.def $(POWER_DIR)

power-sources: $(POWER_DIR)/vigor.power.toml $(POWER_DIR)/vigor_lane.power.toml
	@for level in vigor vigor_lane; do \
	    cmp $(POWER_DIR)/$$level.power.toml $(SOURCES_DIR)/$$level.power.toml \
	        || { echo "$(SOURCES_DIR)/$$level.power.toml is stale: make power-sources-update"; exit 1; }; \
	done
	@echo "POWER SOURCES MATCH"

power-sources-update: $(POWER_DIR)/vigor.power.toml $(POWER_DIR)/vigor_lane.power.toml
	cp $^ signoff/

# A copy with one feed point of the partition moved by 100 um must fail.
power-sources-faults: $(POWER_DIR)/vigor.power.toml $(POWER_DIR)/vigor_lane.power.toml
	mkdir -p $(POWER_DIR)/bad
	cp signoff/vigor.power.toml $(POWER_DIR)/bad/
	sed '0,/"TopMetal1", \([0-9.]*\), \([0-9]*\)\./s//"TopMetal1", \1, 1\2./' signoff/vigor_lane.power.toml \
	    > $(POWER_DIR)/bad/vigor_lane.power.toml
	if $(MAKE) --no-print-directory power-sources SOURCES_DIR=$(POWER_DIR)/bad > $(POWER_DIR)/bad.log 2>&1; then \
	    echo "power-sources passed a moved feed point"; exit 1; \
	fi
	grep "bad/vigor_lane.power.toml is stale" $(POWER_DIR)/bad.log

.PHONY: power-sources power-sources-update power-sources-faults
