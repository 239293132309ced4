# ------------------------------------------------------------------
# views.mk  Hand-off views of both levels and their read-back
# ------------------------------------------------------------------

VIEWS_DIR          ?= build/views
VIEWS_TOP          ?= build/vigor
VIEWS_LANE         ?= build/vigor_lane
VIEWS_TOP_SIGNOFF  ?= signoff/vigor.toml
VIEWS_LANE_SIGNOFF ?= signoff/vigor_lane.toml
VIEWS_TOP_ODB      ?= $(VIEWS_TOP)/5_final.odb
VIEWS_LANE_ODB     ?= $(VIEWS_LANE)/5_final.odb
VIEWS_CPUS         ?= 3-6
VIEWS_THREADS      ?= 4
VIEWS_SECONDS      ?= 1800

VIEWS_PNR     ?= laypnr -exit
VIEWS_LAYOUT  ?= openroad -no_init -exit
VIEWS_TIMER   ?= sta -no_init -exit
VIEWS_STREAM  ?= klayout -b
VIEWS_PYTHON  ?= python3

VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift
VIEWS_LEVELS  := vigor vigor_lane
VT            := $(VIEWS_DIR)/vigor
VL            := $(VIEWS_DIR)/vigor_lane
VC            := $(VIEWS_DIR)/check

# Sign-off's names of the corners
VIEWS_EXTRACTION_slow := slow_1p08V_125C
VIEWS_EXTRACTION_typ  := typ_1p20V_25C
VIEWS_EXTRACTION_fast := fast_1p32V_m40C

VIEWS_PIN      = taskset -c $(VIEWS_CPUS) timeout $(VIEWS_SECONDS)

# A tool session pinned, bounded in time, with its log kept apart; on a
# failure the log's tail is shown.
VIEWS_RUN      = $(VIEWS_PIN) $(1) > $(2) 2>&1 \
                 || { tail -n 20 $(2); echo "see $(2)"; exit 1; }

# ================================================================
# Layouts
# ================================================================
# The layouts are taken as they were built. Their own rules stay out of
# the prerequisites here, because a flow script newer than a layout
# would otherwise send make back through that whole layout: a stamp of
# their content decides what is redone.
VIEWS_INPUTS_vigor      = $(VIEWS_TOP_ODB) $(addprefix $(VIEWS_TOP)/,vigor.def vigor.v vigor.gds) $(VIEWS_TOP_SIGNOFF)
VIEWS_INPUTS_vigor_lane = $(VIEWS_LANE_ODB) $(addprefix $(VIEWS_LANE)/,vigor_lane.def vigor_lane.v vigor_lane.gds vigor_lane.lef) \
                          $(VIEWS_LANE_SIGNOFF)
VIEWS_STAMP             = $(VIEWS_DIR)/inputs/$(1).sum

$(VIEWS_DIR)/inputs/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(VIEWS_INPUTS_$*) > $@.new && { if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; }

# ================================================================
# Sign-off's extraction
# ================================================================
# Every view that holds parasitics takes them from the sign-off
# command's own extraction of its level, one SPEF a corner. The run
# empties its output folder first, so that folder holds nothing else,
# and the configuration names its own DEF, which must be the layout
# whose views these are.
VIEWS_SOURCE_vigor      = $(VIEWS_TOP)/vigor.def by $(VIEWS_TOP_SIGNOFF)
VIEWS_SOURCE_vigor_lane = $(VIEWS_LANE)/vigor_lane.def by $(VIEWS_LANE_SIGNOFF)

# Header note of a view: level, corner
VIEWS_NOTE = $(1)_$(2).spef, sign-off's own extraction of $(VIEWS_SOURCE_$(1)) at $(VIEWS_EXTRACTION_$(2))

define extraction_rule
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) &: $(call VIEWS_STAMP,$(1))
	mkdir -p $(VIEWS_DIR)/$(1)
	$$(call VIEWS_RUN,$(SIGNOFF) run $(3) --only parasitics -j $(VIEWS_THREADS) --out $(VIEWS_DIR)/$(1)/extraction,$(VIEWS_DIR)/$(1)/extraction.log)
	grep "^PASS  parasitics" $(VIEWS_DIR)/$(1)/extraction.log
	grep -q '"$(2)/$(1).def"' $(VIEWS_DIR)/$(1)/extraction/report.json \
	    || { echo "$(3) does not extract $(2)/$(1).def"; exit 1; }
	$(foreach corner,$(VIEWS_CORNERS),\
	    sed -e "1a // $(1)_$(corner).spef  Parasitics of $(1) at $(VIEWS_EXTRACTION_$(corner))" \
	        -e "1a // Sign-off's own extraction of $(VIEWS_SOURCE_$(1))" \
	        $(VIEWS_DIR)/$(1)/extraction/parasitics/$(VIEWS_EXTRACTION_$(corner)).spef \
	        > $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef.new && \
	    mv $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef.new $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef &&) true
endef

$(eval $(call extraction_rule,vigor,$(VIEWS_TOP),$(VIEWS_TOP_SIGNOFF)))
$(eval $(call extraction_rule,vigor_lane,$(VIEWS_LANE),$(VIEWS_LANE_SIGNOFF)))

# ================================================================
# Copies of the final files
# ================================================================
$(VT)/vigor.gds $(VT)/vigor.v: $(VT)/%: $(call VIEWS_STAMP,vigor)
	mkdir -p $(@D)
	cp $(VIEWS_TOP)/$* $@

$(VL)/vigor_lane.gds $(VL)/vigor_lane.v $(VL)/vigor_lane.lef: $(VL)/%: $(call VIEWS_STAMP,vigor_lane)
	mkdir -p $(@D)
	cp $(VIEWS_LANE)/$* $@

# Top and partition modules in one file, as integration reads them
$(VIEWS_DIR)/vigor_hierarchy.v: $(VT)/vigor.v $(VL)/vigor_lane.v
	cat $^ > $@

# The top's sessions read the partition's hand-off views of their mode,
# named as the top's setup expects.
$(VL)/func/vigor_lane_%.lib: $(VL)/vigor_lane_func_%.lib
	mkdir -p $(@D)
	cp $< $@

$(VL)/shift/vigor_lane_%.lib: $(VL)/vigor_lane_shift_%.lib
	mkdir -p $(@D)
	cp $< $@

$(VL)/%/vigor_lane.lef: $(VL)/vigor_lane.lef
	mkdir -p $(@D)
	cp $< $@

.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VL)/$(mode)/vigor_lane.lef \
                $(foreach corner,$(VIEWS_CORNERS),$(VL)/$(mode)/vigor_lane_$(corner).lib))

# ================================================================
# Hand-off constraints
# ================================================================
# The mean clock arrivals are measured with slow and fast loaded
# together, each on its own extraction.
$(VT)/vigor.%.sdc: $(VT)/vigor.v $(VT)/vigor_slow.spef $(VT)/vigor_fast.spef $(VL)/%/vigor_lane.lef \
                   $(VL)/%/vigor_lane_slow.lib $(VL)/%/vigor_lane_fast.lib constraints/vigor.%.sdc \
                   scripts/handoff_sdc.tcl flow/vigor/setup.tcl
	LEVEL=vigor MODE=$* NETLIST=$(VT)/vigor.v SLOW_SPEF=$(VT)/vigor_slow.spef FAST_SPEF=$(VT)/vigor_fast.spef \
	    EXTRACTION="sign-off's own extraction of $(VIEWS_SOURCE_vigor)" LANE_VIEWS=$(VL)/$* OUTPUT=$@ \
	    $(call VIEWS_RUN,$(VIEWS_LAYOUT) scripts/handoff_sdc.tcl,$(VT)/handoff_sdc_$*.log)

$(VL)/vigor_lane.%.sdc: $(VL)/vigor_lane.v $(VL)/vigor_lane_slow.spef $(VL)/vigor_lane_fast.spef \
                        constraints/vigor_lane.%.sdc scripts/handoff_sdc.tcl flow/vigor_lane/setup.tcl
	LEVEL=vigor_lane MODE=$* NETLIST=$(VL)/vigor_lane.v SLOW_SPEF=$(VL)/vigor_lane_slow.spef \
	    FAST_SPEF=$(VL)/vigor_lane_fast.spef EXTRACTION="sign-off's own extraction of $(VIEWS_SOURCE_vigor_lane)" \
	    OUTPUT=$@ $(call VIEWS_RUN,$(VIEWS_LAYOUT) scripts/handoff_sdc.tcl,$(VL)/handoff_sdc_$*.log)

# ================================================================
# Timing views and abstracts
# ================================================================
# One session a corner and mode, each from the routed database and the
# corner's own SPEF, written into a folder of sessions. The hand-off
# copy gets a header line here that names its parasitics. The view
# scripts are left as they are, because each level's layout rules cover
# every script of its flow, and an edit would redo that layout.
VIEWS_SESSIONS := $(VIEWS_DIR)/sessions
comma          := ,
VIEWS_LIB_NOTE  = sed -e "1a /* Parasitics: $(1) */" $(2) > $(3).new && mv $(3).new $(3)

# The top reads the partition's hand-off views of the same mode.
VIEWS_TOP_SESSION = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(VIEWS_SESSIONS)/vigor HANDOFF_SDC=$(VT)/vigor.$(1).sdc \
                    TOP_ODB=$(VIEWS_TOP_ODB) TOP_SPEF=$(VT)/vigor_$(2).spef LANE_VIEWS=$(VL)/$(1) THREADS=2 \
                    $(call VIEWS_RUN,$(VIEWS_PNR) flow/vigor/views.tcl,$(VIEWS_SESSIONS)/vigor/views_$(1)_$(2).log)
VIEWS_TOP_NOTE    = $(call VIEWS_LIB_NOTE,$(call VIEWS_NOTE,vigor,$(2))$(comma) partitions as vigor_lane_$(1)_$(2).lib,\
                        $(VIEWS_SESSIONS)/vigor/vigor_$(1)_$(2).lib,$(VT)/vigor_$(1)_$(2).lib)

$(VT)/vigor_func_%.lib: $(VT)/vigor.func.sdc $(VT)/vigor_%.spef $(VL)/func/vigor_lane_%.lib $(call VIEWS_STAMP,vigor) \
                        flow/vigor/views.tcl
	mkdir -p $(VIEWS_SESSIONS)/vigor
	$(call VIEWS_TOP_SESSION,func,$*)
	$(call VIEWS_TOP_NOTE,func,$*)

# The abstract comes from the session of the functional slow view.
$(VT)/vigor_func_slow.lib $(VT)/vigor.lef &: $(VT)/vigor.func.sdc $(VT)/vigor_slow.spef $(VL)/func/vigor_lane_slow.lib \
                                             $(call VIEWS_STAMP,vigor) flow/vigor/views.tcl
	mkdir -p $(VIEWS_SESSIONS)/vigor
	VIEW_LEF=$(VT)/vigor.lef $(call VIEWS_TOP_SESSION,func,slow)
	$(call VIEWS_TOP_NOTE,func,slow)

# In shift mode the partitions' lane pins are timed on core_clk, which
# only their shift views know, so the top's shift views read those.
$(VT)/vigor_shift_%.lib: $(VT)/vigor.shift.sdc $(VT)/vigor_%.spef $(VL)/shift/vigor_lane_%.lib $(call VIEWS_STAMP,vigor) \
                         flow/vigor/views.tcl
	mkdir -p $(VIEWS_SESSIONS)/vigor
	$(call VIEWS_TOP_SESSION,shift,$*)
	$(call VIEWS_TOP_NOTE,shift,$*)

# The partition's hand-off script writes its shift views, and its
# functional views too, from the functional hand-off SDC with scan_en
# left free, as in the views that the top was built on, so that they
# keep the arcs of the scan pins. The script names every view as a
# shift view, so the file and library names are set here.
$(VIEWS_SESSIONS)/vigor_lane_shift/vigor_lane.shift.sdc: $(VL)/vigor_lane.shift.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_SESSIONS)/vigor_lane_func/vigor_lane.func.sdc: $(VL)/vigor_lane.func.sdc
	mkdir -p $(@D)
	grep -q "^set_case_analysis 0 \[get_ports scan_en\]$$" $<
	sed "/^set_case_analysis 0 \[get_ports scan_en\]$$/d" $< > $@

define lane_view_rule
$(VL)/vigor_lane_$(1)_$(2).lib: $(VIEWS_SESSIONS)/vigor_lane_$(1)/vigor_lane.$(1).sdc $(VL)/vigor_lane_$(2).spef \
                                $(call VIEWS_STAMP,vigor_lane) flow/vigor_lane/handoff.tcl
	VIEW_CORNER=$(2) VIEW_DIR=$(VIEWS_SESSIONS)/vigor_lane_$(1) HANDOFF_SDC=$$< LANE_ODB=$(VIEWS_LANE_ODB) \
	    LANE_SPEF=$(VL)/vigor_lane_$(2).spef THREADS=2 \
	    $$(call VIEWS_RUN,$(VIEWS_PNR) flow/vigor_lane/handoff.tcl,$(VIEWS_SESSIONS)/vigor_lane_$(1)/views_$(2).log)
	sed -e "1a /* Parasitics: $(call VIEWS_NOTE,vigor_lane,$(2)) */" \
	    -e "s/^library (vigor_lane_shift_$(2))/library (vigor_lane_$(1)_$(2))/" \
	    $(VIEWS_SESSIONS)/vigor_lane_$(1)/vigor_lane_shift_$(2).lib > $$@.new
	grep -q "^library (vigor_lane_$(1)_$(2)) {" $$@.new
	mv $$@.new $$@
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call lane_view_rule,$(mode),$(corner)))))

# ================================================================
# All views
# ================================================================
VIEWS_TOP_FILES  := $(addprefix $(VT)/,vigor.gds vigor.lef vigor.v vigor.func.sdc vigor.shift.sdc) \
                    $(foreach corner,$(VIEWS_CORNERS),$(VT)/vigor_$(corner).spef) \
                    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VT)/vigor_$(mode)_$(corner).lib))
VIEWS_LANE_FILES := $(addprefix $(VL)/,vigor_lane.gds vigor_lane.lef vigor_lane.v vigor_lane.func.sdc vigor_lane.shift.sdc) \
                    $(foreach corner,$(VIEWS_CORNERS),$(VL)/vigor_lane_$(corner).spef) \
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

# Hand-off SDC on the netlist and the corner's parasitics, one level,
# mode and corner a session
define timer_check_rule
$(VC)/timing_$(1)_$(2)_$(3).log $(VC)/probes_$(1)_$(2)_$(3).txt &: $(VIEWS_DIR)/$(1)/$(1).$(2).sdc $(VIEWS_DIR)/$(1)/$(1).v \
        $(VIEWS_DIR)/$(1)/$(1)_$(3).spef $(foreach corner,$(VIEWS_CORNERS),$(VL)/vigor_lane_$(2)_$(corner).lib) \
        scripts/check_views.tcl
	mkdir -p $(VC)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(VIEWS_DIR)/$(1)/$(1).v SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(3).spef \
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
# Clock targets on sign-off's extraction
# ================================================================
# The flat clock check of both levels again, on the parasitics of the
# views, where the flow's own extraction gave the check above.
$(VC)/clocks_slow.log: $(VT)/vigor.v $(VT)/vigor_slow.spef $(VL)/vigor_lane.v $(VL)/vigor_lane_slow.spef \
                       scripts/check_clocks.tcl scripts/flat_design.tcl flow/vigor/setup.tcl flow/vigor_lane/setup.tcl \
                       constraints/vigor.func.sdc
	mkdir -p $(@D)
	CORNER=slow TOP_NETLIST=$(VT)/vigor.v TOP_SPEF=$(VT)/vigor_slow.spef \
	    LANE_NETLIST=$(VL)/vigor_lane.v LANE_SPEF=$(VL)/vigor_lane_slow.spef \
	    $(VIEWS_PIN) $(VIEWS_TIMER) scripts/check_clocks.tcl > $@.run 2>&1 || { grep -h "FAIL" $@.run; echo "see $@.run"; exit 1; }
	mv $@.run $@

views-clock-check: $(VC)/clocks_slow.log
	sed -n "/^Clock latency/,\$$p" $<

# ================================================================
# Bad views
# ================================================================
# Each read-back must reject a view with one known fault.
VIEWS_FAULTS   := $(VIEWS_DIR)/faults

views-check-faults: $(VIEWS_TOP_FILES) $(VIEWS_LANE_FILES)
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)
	sed -f tests/cases/views/bad_sdc.sed $(VL)/vigor_lane.func.sdc > $(VIEWS_FAULTS)/vigor_lane.func.sdc
	sed -f tests/cases/views/bad_lef.sed $(VT)/vigor.lef > $(VIEWS_FAULTS)/vigor.lef
	! cmp -s $(VL)/vigor_lane.func.sdc $(VIEWS_FAULTS)/vigor_lane.func.sdc
	! cmp -s $(VT)/vigor.lef $(VIEWS_FAULTS)/vigor.lef
	if LEVEL=vigor_lane MODE=func CORNER=slow NETLIST=$(VL)/vigor_lane.v SPEF=$(VL)/vigor_lane_slow.spef \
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

.PHONY: views views-check views-check-faults views-clock-check
