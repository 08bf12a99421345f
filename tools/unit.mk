# ============================================================================
# unit.mk  Simulator command line of the leaf-unit benches
# ============================================================================

# Called by tests/unit/Makefile with the file list, the bench top and the seed
UNIT_SIM_CMD = poppy sim --threads 4 --cache build/unit/cache -f $$(1) --top $$(2) --seed $$(3)

.PHONY: unit

unit:
	$(MAKE) -C tests/unit SIM_CMD='$(UNIT_SIM_CMD)' all test-cases
