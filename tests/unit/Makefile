# ============================================================================
# Makefile  Unit benches of the leaf units
# ============================================================================

# SIM_CMD names the simulator and is set by the caller or by a make include
# under tools/. It is called with three arguments: the file list, the bench
# top and the seed. Each bench must end on a line "N passed, 0 failed".
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LOG_DIR := $(ROOT)/build/unit
SEED    ?= 1
SIM_CMD ?=

BENCHES := ecc way_store mbist link ahb_bridge

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all $(BENCHES)

all: $(BENCHES)

$(BENCHES):
	@test -n '$(value SIM_CMD)' || { echo "SIM_CMD is not set"; exit 2; }
	@mkdir -p $(LOG_DIR)
	@cd $(ROOT) && $(call SIM_CMD,tests/unit/$@.f,tb_$@,$(SEED)) > $(LOG_DIR)/$@.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$@.log; exit 1; }
	@grep -q '^[0-9]* passed, 0 failed$$' $(LOG_DIR)/$@.log || { tail -20 $(LOG_DIR)/$@.log; exit 1; }
	@grep '^tb_' $(LOG_DIR)/$@.log
