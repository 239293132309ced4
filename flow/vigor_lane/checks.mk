# ------------------------------------------------------------------
# checks.mk  Lane partition targets that sign-off does not measure
# ------------------------------------------------------------------

FINAL_LANE ?= build/vigor_lane
OPENROAD   ?= openroad -no_init -exit

# Floorplan, clock trees and Gray pointers of the routed partition
lane-check: $(FINAL_LANE)/vigor_lane.def $(FINAL_LANE)/vigor_lane.spef
	BLOCK=vigor_lane DEF=$(FINAL_LANE)/vigor_lane.def FINAL=1 $(OPENROAD) scripts/check_floorplan.tcl
	for corner in slow fast; do \
	    DEF=$(FINAL_LANE)/vigor_lane.def SPEF=$(FINAL_LANE)/vigor_lane.spef CORNER=$$corner \
	        $(OPENROAD) scripts/check_lane_timing.tcl || exit 1; \
	done

# The timing check must reject a layout whose Gray bit arrives late.
lane-check-faults: $(FINAL_LANE)/vigor_lane.def
	DEF=$(FINAL_LANE)/vigor_lane.def BAD_DEF=$(FINAL_LANE)/far_sync.def $(OPENROAD) tests/cases/lane_timing/far_sync.tcl
	if DEF=$(FINAL_LANE)/far_sync.def SPEF= CORNER=slow $(OPENROAD) scripts/check_lane_timing.tcl \
	        > $(FINAL_LANE)/far_sync.log 2>&1; then \
	    echo "check_lane_timing.tcl passed a layout with a late Gray bit"; exit 1; \
	fi
	grep "write_gray bits reach their synchronizers" $(FINAL_LANE)/far_sync.log

.PHONY: lane-check lane-check-faults
