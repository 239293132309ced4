# ------------------------------------------------------------------
# views.mk  Hand-off views of both levels and their read-back
# ------------------------------------------------------------------

# Inputs default to each level's final files; point VIEWS_TOP and
# VIEWS_LANE elsewhere to build views of another layout.
VIEWS_DIR     ?= build/views
VIEWS_TOP     ?= build/vigor
VIEWS_LANE    ?= build/vigor_lane
VIEWS_CPUS    ?= 5,6
VIEWS_SECONDS ?= 1800

VIEWS_PNR     ?= laypnr -exit
VIEWS_LAYOUT  ?= openroad -no_init -exit
VIEWS_TIMER   ?= sta -no_init -exit
VIEWS_STREAM  ?= klayout -b

VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift
VT            := $(VIEWS_DIR)/vigor
VL            := $(VIEWS_DIR)/vigor_lane
VC            := $(VIEWS_DIR)/check

VIEWS_PIN      = taskset -c $(VIEWS_CPUS) timeout $(VIEWS_SECONDS)

# A tool session pinned, bounded in time, with its log kept apart; on a
# failure the log's tail is shown.
VIEWS_RUN      = $(VIEWS_PIN) $(1) > $(2) 2>&1 \
                 || { tail -n 20 $(2); echo "see $(2)"; exit 1; }

# ================================================================
# Copies of the final files
# ================================================================
$(VT)/vigor.gds $(VT)/vigor.v $(VT)/vigor.spef: $(VT)/%: $(VIEWS_TOP)/%
	mkdir -p $(@D)
	cp $< $@

$(VL)/vigor_lane.gds $(VL)/vigor_lane.v $(VL)/vigor_lane.spef $(VL)/vigor_lane.lef: $(VL)/%: $(VIEWS_LANE)/%
	mkdir -p $(@D)
	cp $< $@

# The functional views are those the top was built and signed off on.
$(VL)/vigor_lane_func_%.lib: $(VIEWS_LANE)/vigor_lane_%.lib
	mkdir -p $(@D)
	cp $< $@

# Top and partition modules in one file, as integration reads them
$(VIEWS_DIR)/vigor_hierarchy.v: $(VT)/vigor.v $(VL)/vigor_lane.v
	cat $^ > $@

# ================================================================
# Hand-off constraints
# ================================================================
$(VT)/vigor.%.sdc: $(VT)/vigor.v $(VT)/vigor.spef constraints/vigor.%.sdc scripts/handoff_sdc.tcl flow/vigor/setup.tcl
	LEVEL=vigor MODE=$* NETLIST=$(VT)/vigor.v SPEF=$(VT)/vigor.spef LANE_VIEWS=$(VIEWS_LANE) OUTPUT=$@ \
	    $(call VIEWS_RUN,$(VIEWS_LAYOUT) scripts/handoff_sdc.tcl,$(VT)/handoff_sdc_$*.log)

$(VL)/vigor_lane.%.sdc: $(VL)/vigor_lane.v $(VL)/vigor_lane.spef constraints/vigor_lane.%.sdc scripts/handoff_sdc.tcl \
                        flow/vigor_lane/setup.tcl
	LEVEL=vigor_lane MODE=$* NETLIST=$(VL)/vigor_lane.v SPEF=$(VL)/vigor_lane.spef OUTPUT=$@ \
	    $(call VIEWS_RUN,$(VIEWS_LAYOUT) scripts/handoff_sdc.tcl,$(VL)/handoff_sdc_$*.log)

# ================================================================
# Timing views and abstracts
# ================================================================
# One session a corner and mode, each from the routed database. The
# top reads the partition's views from VIEWS_LANE, as it was built.
VIEWS_TOP_SESSION = VIEW_DIR=$(VT) TOP_ODB=$(VIEWS_TOP)/5_final.odb TOP_SPEF=$(VT)/vigor.spef THREADS=2

$(VT)/vigor_func_%.lib: $(VT)/vigor.func.sdc $(VIEWS_TOP)/5_final.odb flow/vigor/views.tcl
	VIEW_CORNER=$* VIEW_MODE=func HANDOFF_SDC=$< $(VIEWS_TOP_SESSION) LANE_VIEWS=$(VIEWS_LANE) \
	    $(call VIEWS_RUN,$(VIEWS_PNR) flow/vigor/views.tcl,$(VT)/views_func_$*.log)

# In shift mode the partitions' lane pins are timed on core_clk, which
# only their shift views know, so the top's shift views read those.
$(VL)/shift/vigor_lane_%.lib: $(VL)/vigor_lane_shift_%.lib
	mkdir -p $(@D)
	cp $< $@

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VL)/shift/vigor_lane_$(corner).lib)

$(VT)/vigor_shift_%.lib: $(VT)/vigor.shift.sdc $(VIEWS_TOP)/5_final.odb flow/vigor/views.tcl $(VL)/shift/vigor_lane_%.lib
	VIEW_CORNER=$* VIEW_MODE=shift HANDOFF_SDC=$< $(VIEWS_TOP_SESSION) LANE_VIEWS=$(VL)/shift \
	    $(call VIEWS_RUN,$(VIEWS_PNR) flow/vigor/views.tcl,$(VT)/views_shift_$*.log)

# The abstract comes from the session of the functional slow view.
$(VT)/vigor_func_slow.lib $(VT)/vigor.lef &: $(VT)/vigor.func.sdc $(VIEWS_TOP)/5_final.odb flow/vigor/views.tcl
	VIEW_CORNER=slow VIEW_MODE=func HANDOFF_SDC=$< VIEW_LEF=$(VT)/vigor.lef $(VIEWS_TOP_SESSION) LANE_VIEWS=$(VIEWS_LANE) \
	    $(call VIEWS_RUN,$(VIEWS_PNR) flow/vigor/views.tcl,$(VT)/views_func_slow.log)

$(VL)/vigor_lane_shift_%.lib: $(VL)/vigor_lane.shift.sdc $(VIEWS_LANE)/5_final.odb flow/vigor_lane/handoff.tcl
	VIEW_CORNER=$* VIEW_DIR=$(VL) HANDOFF_SDC=$< LANE_ODB=$(VIEWS_LANE)/5_final.odb LANE_SPEF=$(VL)/vigor_lane.spef THREADS=2 \
	    $(call VIEWS_RUN,$(VIEWS_PNR) flow/vigor_lane/handoff.tcl,$(VL)/views_shift_$*.log)

# ================================================================
# All views
# ================================================================
VIEWS_TOP_FILES  := $(addprefix $(VT)/,vigor.gds vigor.lef vigor.v vigor.spef vigor.func.sdc vigor.shift.sdc) \
                    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VT)/vigor_$(mode)_$(corner).lib))
VIEWS_LANE_FILES := $(addprefix $(VL)/,vigor_lane.gds vigor_lane.lef vigor_lane.v vigor_lane.spef \
                    vigor_lane.func.sdc vigor_lane.shift.sdc) \
                    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VL)/vigor_lane_$(mode)_$(corner).lib))

views: $(VIEWS_TOP_FILES) $(VIEWS_LANE_FILES) $(VIEWS_DIR)/vigor_hierarchy.v
	@ls -l $^ | awk '{printf "%12d  %s\n", $$5, $$9}'

# ================================================================
# Read-back
# ================================================================
VIEWS_CHECK_CORNERS := slow fast
VIEWS_PROBES_vigor_func       := gyro_data[0] gyro_ready image_ready image_valid reg_addr[0]
VIEWS_PROBES_vigor_shift      := scan_in[8] scan_out[8]
VIEWS_PROBES_vigor_lane_func  := pose_a[0] row_avail
VIEWS_PROBES_vigor_lane_shift := scan_in[0] scan_out[0]
# The view's port slack differs from the netlist's by its clock tree
# arc and the derate of the clock nets, about 0.1 ns at slow.
VIEWS_TOLERANCE ?= 0.15

# A log is kept only once its check passes, so a failed check is redone.
VIEWS_CHECK     = $(call VIEWS_RUN,$(1),$@.run) && mv $@.run $@

# Hand-off SDC on the netlist and parasitics, one level, mode and corner a session
define timer_check_rule
$(VC)/timing_$(1)_$(2)_$(3).log $(VC)/probes_$(1)_$(2)_$(3).txt &: $(VIEWS_DIR)/$(1)/$(1).$(2).sdc $(VIEWS_DIR)/$(1)/$(1).v \
        $(VIEWS_DIR)/$(1)/$(1).spef $(foreach corner,$(VIEWS_CORNERS),$(VL)/vigor_lane_$(2)_$(corner).lib) scripts/check_views.tcl
	mkdir -p $(VC)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(VIEWS_DIR)/$(1)/$(1).v SPEF=$(VIEWS_DIR)/$(1)/$(1).spef \
	    SDC=$(VIEWS_DIR)/$(1)/$(1).$(2).sdc LANE_LIBS=$(VL) PROBES="$(VIEWS_PROBES_$(1)_$(2))" \
	    PROBE_FILE=$(VC)/probes_$(1)_$(2)_$(3).txt $$(call VIEWS_CHECK,$(VIEWS_TIMER) scripts/check_views.tcl)

$(VC)/model_$(1)_$(2)_$(3).log: $(VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).lib $(VC)/probes_$(1)_$(2)_$(3).txt scripts/check_timing_model.tcl
	LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBERTY=$$< NETLIST=$(VIEWS_DIR)/$(1)/$(1).v WORK_DIR=$(VC) \
	    PROBE_FILE=$(VC)/probes_$(1)_$(2)_$(3).txt TOLERANCE=$(VIEWS_TOLERANCE) \
	    $$(call VIEWS_CHECK,$(VIEWS_TIMER) scripts/check_timing_model.tcl)
endef

# The typical view is read for its arcs alone.
define typical_model_rule
$(VC)/model_$(1)_$(2)_typ.log: $(VIEWS_DIR)/$(1)/$(1)_$(2)_typ.lib scripts/check_timing_model.tcl
	mkdir -p $(VC)
	LEVEL=$(1) MODE=$(2) CORNER=typ LIBERTY=$$< NETLIST=$(VIEWS_DIR)/$(1)/$(1).v WORK_DIR=$(VC) \
	    $$(call VIEWS_CHECK,$(VIEWS_TIMER) scripts/check_timing_model.tcl)
endef

# Abstract in the router and stream in KLayout, against each other
define layout_check_rule
$(VC)/abstract_$(1).log: $(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1)_func_slow.lib $(VIEWS_DIR)/$(1)/$(1).v \
                         scripts/check_abstract.tcl
	mkdir -p $(VC)
	LEVEL=$(1) LEF=$$< LIBERTY=$(VIEWS_DIR)/$(1)/$(1)_func_slow.lib NETLIST=$(VIEWS_DIR)/$(1)/$(1).v WORK_DIR=$(VC) \
	    $$(call VIEWS_CHECK,$(VIEWS_PNR) scripts/check_abstract.tcl)

$(VC)/stream_$(1).log: $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).lef scripts/check_gds.py
	mkdir -p $(VC)
	$$(call VIEWS_CHECK,$(VIEWS_STREAM) -r scripts/check_gds.py -rd gds=$$< -rd lef=$(VIEWS_DIR)/$(1)/$(1).lef -rd top=$(1))
endef

VIEWS_LEVELS := vigor vigor_lane
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),\
    $(eval $(call timer_check_rule,$(level),$(mode),$(corner))))))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(eval $(call typical_model_rule,$(level),$(mode)))))
$(foreach level,$(VIEWS_LEVELS),$(eval $(call layout_check_rule,$(level))))

VIEWS_CHECK_LOGS := $(foreach level,$(VIEWS_LEVELS),$(VC)/abstract_$(level).log $(VC)/stream_$(level).log \
                    $(foreach mode,$(VIEWS_MODES),$(VC)/model_$(level)_$(mode)_typ.log \
                    $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VC)/timing_$(level)_$(mode)_$(corner).log \
                                                            $(VC)/model_$(level)_$(mode)_$(corner).log)))

views-check: $(VIEWS_CHECK_LOGS)
	@grep -h "^VIEWS \|^probe .*view\|CHECK PASS\|^pins with a label\|^signal pins" $^

# ================================================================
# Bad views
# ================================================================
# Each read-back must reject a view with one known fault.
VIEWS_FAULTS := $(VIEWS_DIR)/faults

views-check-faults: $(VL)/vigor_lane.func.sdc $(VL)/vigor_lane.v $(VL)/vigor_lane.spef $(VT)/vigor.lef $(VT)/vigor.gds \
                    $(VT)/vigor.v $(VT)/vigor_func_slow.lib $(VL)/vigor_lane_func_slow.lib
	mkdir -p $(VIEWS_FAULTS)
	sed -f tests/cases/views/bad_sdc.sed $(VL)/vigor_lane.func.sdc > $(VIEWS_FAULTS)/vigor_lane.func.sdc
	sed -f tests/cases/views/bad_lef.sed $(VT)/vigor.lef > $(VIEWS_FAULTS)/vigor.lef
	! cmp -s $(VL)/vigor_lane.func.sdc $(VIEWS_FAULTS)/vigor_lane.func.sdc
	! cmp -s $(VT)/vigor.lef $(VIEWS_FAULTS)/vigor.lef
	if LEVEL=vigor_lane MODE=func CORNER=slow NETLIST=$(VL)/vigor_lane.v SPEF=$(VL)/vigor_lane.spef \
	        SDC=$(VIEWS_FAULTS)/vigor_lane.func.sdc LANE_LIBS=$(VL) PROBES= \
	        $(VIEWS_PIN) $(VIEWS_TIMER) scripts/check_views.tcl > $(VIEWS_FAULTS)/timing.log 2>&1; then \
	    echo "timer check passed an SDC with a misspelt port"; exit 1; fi
	grep "row_relase' not found" $(VIEWS_FAULTS)/timing.log
	if LEVEL=vigor LEF=$(VIEWS_FAULTS)/vigor.lef LIBERTY=$(VT)/vigor_func_slow.lib NETLIST=$(VT)/vigor.v WORK_DIR=$(VIEWS_FAULTS) \
	        $(VIEWS_PIN) $(VIEWS_PNR) scripts/check_abstract.tcl > $(VIEWS_FAULTS)/abstract.log 2>&1; then \
	    echo "abstract check passed an abstract without gyro_ready"; exit 1; fi
	grep "port gyro_ready of the netlist has no pin" $(VIEWS_FAULTS)/abstract.log
	if $(VIEWS_PIN) $(VIEWS_STREAM) -r scripts/check_gds.py -rd gds=$(VT)/vigor.gds -rd lef=$(VIEWS_FAULTS)/vigor.lef -rd top=vigor \
	        > $(VIEWS_FAULTS)/stream.log 2>&1; then \
	    echo "stream check passed an abstract without gyro_ready"; exit 1; fi
	grep "label gyro_ready in the stream is no pin" $(VIEWS_FAULTS)/stream.log
	@echo "views-check-faults: every bad view rejected"

.PHONY: views views-check views-check-faults
