# ============================================================================
# eco.mk  Patched source copy of release 1.1
# ============================================================================

.PHONY: eco-sources

ECO_DIR        ?= build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCHES    := eco/rtl.patch eco/tb.patch
ECO_DESIGN     := $(ECO_SRC)/design.json

# Release sources that the bench and synthesis read
ECO_COPIED     := $(wildcard rtl/*.sv tb/*.f tb/*.sv tb/*.svh model/*.sv sim/*.v sim/*.sv tests/cases/*.svh)

ECO_RTL_FILES  := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

eco-sources: $(ECO_DESIGN)

# The copy is rebuilt from scratch, and its design.json is written last, so
# a failed hunk leaves the target missing and the next run starts again.
$(ECO_DESIGN): design.json $(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py mk/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	    echo "eco-sources: $$patch_file"; \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) \
	        -i $(CURDIR)/$$patch_file || exit 1; \
	done
	python3 scripts/eco_design.py --design design.json --copy $(ECO_SRC) --out $@.new
	mv $@.new $@
