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

BENCHES := ecc way_store mbist link link_lockstep ahb_bridge

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all test-link-lockstep $(BENCHES)

all: $(BENCHES)

$(BENCHES):
	@test -n '$(value SIM_CMD)' || { echo "SIM_CMD is not set"; exit 2; }
	@mkdir -p $(LOG_DIR)
	@cd $(ROOT) && $(call SIM_CMD,tests/unit/$@.f,tb_$@,$(SEED)) > $(LOG_DIR)/$@.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$@.log; exit 1; }
	@grep -q '^[0-9]* passed, 0 failed$$' $(LOG_DIR)/$@.log || { tail -20 $(LOG_DIR)/$@.log; exit 1; }
	@grep '^tb_' $(LOG_DIR)/$@.log

# The lockstep bench must fail on a link that leaves the registered credit
# out of the count.
test-link-lockstep:
	@test -n '$(value SIM_CMD)' || { echo "SIM_CMD is not set"; exit 2; }
	@mkdir -p $(LOG_DIR)/cases
	@cd $(ROOT) && sed "s/credits_q + CREDIT_WIDTH'(credit_q)/credits_q/" rtl/rayne_link.sv > $(LOG_DIR)/cases/rayne_link.sv
	@cd $(ROOT) && ! cmp -s rtl/rayne_link.sv $(LOG_DIR)/cases/rayne_link.sv
	@cd $(ROOT) && sed "s|^rtl/rayne_link.sv|$(LOG_DIR)/cases/rayne_link.sv|" tests/unit/link_lockstep.f > $(LOG_DIR)/cases/link_lockstep.f
	@cd $(ROOT) && $(call SIM_CMD,$(LOG_DIR)/cases/link_lockstep.f,tb_link_lockstep,$(SEED)) \
	    > $(LOG_DIR)/cases/link_lockstep.log 2>&1 || true
	@grep -q '^0 passed, 1 failed$$' $(LOG_DIR)/cases/link_lockstep.log || { tail -20 $(LOG_DIR)/cases/link_lockstep.log; exit 1; }
	@grep '^tb_link_lockstep' $(LOG_DIR)/cases/link_lockstep.log
