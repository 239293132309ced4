# ------------------------------------------------------------------
# eco.mk  Release 1.3 sources from release 1.2 and the patches
# ------------------------------------------------------------------

ECO_SRC      := build/eco/src
ECO_PATCHES  := $(wildcard eco/*.patch)
ECO_TREES    := rtl tb model tests/cases
ECO_BASE     := $(shell find $(ECO_TREES) -type f 2>/dev/null | LC_ALL=C sort)

# Release 1.2's files stay as they are: the patches are applied, in the
# order rtl, model, tb, cases, to a copy of them.
$(ECO_SRC)/applied: $(call content,eco-sources,$(ECO_BASE) $(ECO_PATCHES) eco/eco.mk)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for part in rtl model tb cases; do \
	    test ! -f eco/$$part.patch || patch -s -p1 -d $(ECO_SRC) < eco/$$part.patch || exit 1; \
	done
	! find $(ECO_SRC) -name "*.rej" -o -name "*.orig" | grep .
	touch $@

eco-sources: $(ECO_SRC)/applied

.PHONY: eco-sources
