# ============================================================================
# Makefile  Bench runs that must fail on mutated RTL
# ============================================================================

# SIM_CMD names the simulator and is set by a make include under tools/. It
# is called with two arguments: the file list and the run. CELLS holds the
# cell models that the bench reads beside the RTL.
ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
CASE_DIR := $(ROOT)/build/bench/cases
SIM_CMD  ?=
CELLS    ?=
RTL      := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS   := sim/rayne_sram_probe_pkg.sv sim/fakeram_256x128.v sim/fakeram7_64x256.v

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ============================================================================
# Cases: file, sed expression, run, text of the expected BENCH FAIL line
# ============================================================================
# A case on tb/rayne_tbu_runs.svh is a wrong expectation: its copy comes first
# on the include path.
CASES := inject_write_lost stale_fill_written inject_kept_in_reset fabric_reset_old_only \
         quiet_ports_after_release late_first_request clear_other_sets

inject_write_lost_file    := rtl/rayne_regs.sv
inject_write_lost_sed     := s/end else if (write_err_inject) begin/end else if (write_err_inject \& ~inject_used) begin/
inject_write_lost_run     := ecc
inject_write_lost_text    := fill used the old injection and ERR_INJECT reads

stale_fill_written_file   := rtl/rayne_fill_writer.sv
stale_fill_written_sed    := s/assign write_needed       = is_fill \& ~stale;/assign write_needed       = is_fill;/
stale_fill_written_run    := ecc
stale_fill_written_text   := fill discarded after a global invalidate: macro

inject_kept_in_reset_file := rtl/rayne_regs.sv
inject_kept_in_reset_sed  := s/(write_err_inject | inject_used | rst)/(write_err_inject | inject_used)/
inject_kept_in_reset_run  := resets
inject_kept_in_reset_text := into an ERR_INJECT write: ERR_INJECT reads

fabric_reset_old_only_file := tb/rayne_tbu_runs.svh
fabric_reset_old_only_sed  := s/if (!kept \&\& readback != (written \& ERR_INJECT_FIELDS))/if (!kept)/
fabric_reset_old_only_run  := resets
fabric_reset_old_only_text := ERR_INJECT reads 0x[0-9a-f]*, neither

quiet_ports_after_release_file := tb/rayne_tbu_runs.svh
quiet_ports_after_release_sed  := s/if (quiet_watch_on \&\& rst_core_n !== 1.b1) begin/if (quiet_watch_on) begin/
quiet_ports_after_release_run  := resets
quiet_ports_after_release_text := s_axi ready high during a core reset

late_first_request_file   := tb/rayne_tbu_runs.svh
late_first_request_sed    := s/cycle - released > 4)/cycle - released > 2)/
late_first_request_run    := resets
late_first_request_text   := request offered at the release accepted

clear_other_sets_file     := rtl/rayne_valid_bits.sv
clear_other_sets_sed      := s/assign clear_mask = (clear_enable \& (clear_set == SET_W.(s))) ? clear_ways : .0;/assign clear_mask = clear_ways;/
clear_other_sets_run      := misses
clear_other_sets_text     := entry beside the invalidated set

# ============================================================================
# Cases: request credit count and stale marks after a TCU restart
# ============================================================================
CASES += credit_count_wrap ginv_after_restart

credit_count_wrap_file    := rtl/rayne_link.sv
credit_count_wrap_sed     := s/(\&credits_q) ? credits_q : //
credit_count_wrap_run     := link
credit_count_wrap_text    := grant of 64 request credits: no TRANSLATE

ginv_after_restart_file   := rtl/rayne_miss_queue.sv
ginv_after_restart_sed    := s/{M{global_stale}} \& allocated_q \& ~final_q)/{M{global_stale}} \& allocated_q \& ~final_q \& (~send_q | sent))/
ginv_after_restart_run    := ahb_mbist
ginv_after_restart_text   := the old answer buffered: read left with PA page

.PHONY: all $(CASES)

all: $(CASES)

$(CASES):
	@test -n '$(value SIM_CMD)' || { echo "SIM_CMD is not set"; exit 2; }
	@mkdir -p $(CASE_DIR)/$@
	@cd $(ROOT) && sed '$($@_sed)' $($@_file) > $(CASE_DIR)/$@/$(notdir $($@_file))
	@cd $(ROOT) && ! cmp -s $($@_file) $(CASE_DIR)/$@/$(notdir $($@_file)) || { echo "$@: sed changed nothing"; exit 1; }
	@cd $(ROOT) && echo +incdir+$(CASE_DIR)/$@ $(MODELS) -f tb/bench.f $(patsubst $($@_file),$(CASE_DIR)/$@/$(notdir $($@_file)),$(RTL)) \
	    $(CELLS) | tr ' ' '\n' > $(CASE_DIR)/$@/files.f
	@cd $(ROOT) && $(call SIM_CMD,$(CASE_DIR)/$@/files.f,$($@_run)) > $(CASE_DIR)/$@/run.log 2>&1 || true
	@grep -q 'BENCH FAIL.*$($@_text)' $(CASE_DIR)/$@/run.log || { echo "$@: no failure on the mutated RTL"; \
	    grep -v '^- ' $(CASE_DIR)/$@/run.log | tail -5; exit 1; }
	@echo "$@: $($@_run) fails on the mutated RTL as expected"
	@grep -m 2 'BENCH FAIL.*$($@_text)' $(CASE_DIR)/$@/run.log
