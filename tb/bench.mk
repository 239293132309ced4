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

.PHONY: bench-sources
