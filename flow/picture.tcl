# ============================================================================
# picture.tcl  Small picture of the routed layout
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# The supply mesh would hide the cells and signal wires under it.
save_image \
    -width          800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE)
