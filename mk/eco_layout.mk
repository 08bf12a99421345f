# ============================================================================
# eco_layout.mk  Release 1.1 layout, views and checks by ECO
# ============================================================================

.PHONY: eco-layout

# The ECO layout is built and checked by the same targets as the release
# layout, in a folder of its own, from the patched sources and with the
# release's routed database as its start. Its floorplan is the release's, so
# the utilization at the floorplan is taken from the release's netlist.
ECO_FLOW_DIR  := build/eco/flow
ECO_CONFIG    := signoff/rayne_tbu_eco.toml

ECO_MAKE       = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) DESIGN_JSON=$(ECO_DESIGN) \
                 ECO_START=$(FINAL_ODB) CHECKS_DIR=build/eco/checks SIGNOFF_CFG=$(ECO_CONFIG) \
                 LAYOUT_PICTURE=doc/layout_eco.png FLOORPLAN_DEF=$(ECO_FLOW_DIR)/layout/6_final.def \
                 CHECK_SYNTH=$(SYNTH_NETLIST) COMMITTED_DIR=views/eco SIGNOFF_TESTS=

eco-layout: $(FINAL_ODB) $(ECO_DESIGN)
	$(ECO_MAKE) finish

eco-%: $(FINAL_ODB) $(ECO_DESIGN)
	$(ECO_MAKE) $*
