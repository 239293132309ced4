# ------------------------------------------------------------------
# bench.mk  Testbench and cases of this release over the held ones
# ------------------------------------------------------------------

BENCH_SRC     := build/bench
BENCH_PATCHES := tb/patches/tb.patch tb/patches/cases.patch
BENCH_BASE    := $(shell find tb tests/cases -type f ! -path "tb/patches/*" 2>/dev/null | LC_ALL=C sort)

# The bench files and cases held from release 1.2 stay as they are: the
# patches, which carry the tests of later releases, are applied to a copy.
$(BENCH_SRC)/applied: $(call content,bench-sources,$(BENCH_BASE) $(BENCH_PATCHES) tb/bench.mk)
	rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)/tests
	cp -r tb $(BENCH_SRC)/
	rm -rf $(BENCH_SRC)/tb/patches
	cp -r tests/cases $(BENCH_SRC)/tests/
	patch -s -p1 -d $(BENCH_SRC) < tb/patches/tb.patch
	patch -s -p1 -d $(BENCH_SRC) < tb/patches/cases.patch
	! find $(BENCH_SRC) -name "*.rej" -o -name "*.orig" | grep .
	touch $@

bench-sources: $(BENCH_SRC)/applied

# ==================================================================
# Case patch
# ==================================================================
# cases.patch is generated: the generator writes every case into a copy
# of tests/cases, and the patch is the difference. Its README section is
# written by hand and carried over from the patch as it stands.
CASES_WORK := build/cases-patch

cases-patch:
	rm -rf $(CASES_WORK) && mkdir -p $(CASES_WORK)/a/tests $(CASES_WORK)/b/tests
	cp -r tests/cases $(CASES_WORK)/a/tests/
	cp -r tests/cases $(CASES_WORK)/b/tests/
	awk '/^diff / { keep = ($$NF == "b/tests/cases/README.rst") } keep' tb/patches/cases.patch \
	    > $(CASES_WORK)/readme.patch
	test -s $(CASES_WORK)/readme.patch
	patch -s -p1 --no-backup-if-mismatch -d $(CASES_WORK)/b < $(CASES_WORK)/readme.patch
	python3 -B model/gen_cases.py --out $(CASES_WORK)/b/tests/cases
	cd $(CASES_WORK) && { diff -ruN a/tests/cases b/tests/cases > cases.diff; test $$? -eq 1; }
	sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(CASES_WORK)/cases.diff > $(CASES_WORK)/cases.patch
	mv $(CASES_WORK)/cases.patch tb/patches/cases.patch

# ==================================================================
# FRAME_COUNT run
# ==================================================================
# The run frame_count takes FRAME_COUNT past 65,535 with some 66,000
# one-row frames in test mode, 33 ms of simulated time, which is far
# beyond the time that sign-off gives the bench's twelve runs. It is
# built with the simulator as sign-off builds the bench, on the kit's
# cell and SRAM models, with one thread. The simulator closes the log
# with report lines that start with "- ", so the last other line must
# be BENCH PASS.
COUNT_DESIGN  ?= designs/vigor.json
COUNT_DIR     ?= build/frame-count
COUNT_CPUS    ?= 0-3
COUNT_SECONDS ?= 900
COUNT_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
COUNT_MODELS  := $(addprefix $(COUNT_KIT)/sg13g2_stdcell/verilog/, sg13g2_stdcell.v sg13g2_udp.v) \
                 $(addprefix $(COUNT_KIT)/sg13g2_sram/verilog/, \
                   RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                   RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
count_field    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COUNT_DESIGN)"))$(1)))')
COUNT_RTL      = $(call count_field,["files"])
COUNT_BENCH    = $(call count_field,["bench"]["files"])

$(COUNT_DIR)/bench: $(BENCH_SRC)/applied $(COUNT_DESIGN) $(COUNT_RTL) $(COUNT_MODELS)
	rm -rf $(COUNT_DIR) && mkdir -p $(COUNT_DIR)
	taskset -c $(COUNT_CPUS) verilator --binary --timing --timescale 1ns/1ps --threads 1 -j 4 \
	    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	    --top-module vigor_tb --Mdir $(COUNT_DIR)/obj -o ../bench \
	    $(COUNT_MODELS) $(COUNT_RTL) $(COUNT_BENCH) > $(COUNT_DIR)/build.log 2>&1 \
	    || { tail -20 $(COUNT_DIR)/build.log; exit 1; }

frame-count-run: $(COUNT_DIR)/bench
	@start=$$(date +%s); \
	taskset -c $(firstword $(subst -, ,$(COUNT_CPUS))) timeout $(COUNT_SECONDS) \
	    $< +test=frame_count > $(COUNT_DIR)/run.log 2>&1; status=$$?; \
	grep -E "^(ERROR|batch|BENCH)" $(COUNT_DIR)/run.log | head -20; \
	echo "frame_count took $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 && grep -v "^- " $(COUNT_DIR)/run.log | tail -1 | grep -qx "BENCH PASS"

.PHONY: bench-sources cases-patch frame-count-run
