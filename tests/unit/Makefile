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

BENCHES := ecc way_store mbist link link_lockstep ahb_bridge core_release

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all test-cases test-link-lockstep test-core-release test-reply-gate $(BENCHES)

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

# A unit bench run on a copy of one RTL file with one line changed, which
# must fail with the given text: file, sed expression, file list, top, text
define failing_copy
	@test -n '$(value SIM_CMD)' || { echo "SIM_CMD is not set"; exit 2; }
	@mkdir -p $(LOG_DIR)/cases/$@
	@cd $(ROOT) && sed '$(2)' $(1) > $(LOG_DIR)/cases/$@/$(notdir $(1))
	@cd $(ROOT) && ! cmp -s $(1) $(LOG_DIR)/cases/$@/$(notdir $(1)) || { echo "$@: sed changed nothing"; exit 1; }
	@cd $(ROOT) && sed "s|^$(1)|$(LOG_DIR)/cases/$@/$(notdir $(1))|" $(3) > $(LOG_DIR)/cases/$@/files.f
	@cd $(ROOT) && $(call SIM_CMD,$(LOG_DIR)/cases/$@/files.f,$(4),$(SEED)) > $(LOG_DIR)/cases/$@/run.log 2>&1 || true
	@grep -q '$(5)' $(LOG_DIR)/cases/$@/run.log || { echo "$@: no failure on the changed copy"; tail -5 $(LOG_DIR)/cases/$@/run.log; exit 1; }
	@grep -v '^ *Time:' $(LOG_DIR)/cases/$@/run.log | grep -m 2 '$(5)'
endef

test-cases: test-link-lockstep test-core-release test-reply-gate

# The ingress ready set high in reset: the port takes a request while the
# queue is still in reset when one synchronizer of rst_core_n is late.
test-core-release:
	$(call failing_copy,rtl/rayne_ingress_queue.sv,s/^\(      ready_q <= 1.b\)0;/\11;/,tests/unit/core_release.f,tb_core_release,s_axi handshake while the core is in reset)

# The core reset left out of the reply gate's enable: a read held in the
# crossing at a core reset completes with the previous reply and OKAY.
test-reply-gate:
	$(call failing_copy,rtl/rayne_reg_crossing.sv,s/(capture | rst | core_rst)/(capture | rst)/,tests/unit/ahb_bridge.f,tb_ahb_bridge,held in the crossing at a core reset answered OKAY)
