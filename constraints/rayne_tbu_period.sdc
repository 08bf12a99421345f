# ============================================================================
# rayne_tbu_period.sdc  Core clock period of the speed grade
# ============================================================================

# The specification's grade runs clk_core at 850 MHz (1,176 ps). A faster
# grade of the same layout gives its period in ps through the variable
# CLK_CORE_PERIOD, as a Tcl or an environment variable; release 1.3's grade
# is 1,000 ps. The functional clock and the bound of the crossings and
# asynchronous inputs, one core period, both follow it.
if {[info exists ::CLK_CORE_PERIOD]} {
    set clk_core_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)] && $::env(CLK_CORE_PERIOD) ne ""} {
    set clk_core_period $::env(CLK_CORE_PERIOD)
} else {
    set clk_core_period 1176
}
if {![string is double -strict $clk_core_period] || $clk_core_period <= 0 || $clk_core_period > 1176} {
    error "CLK_CORE_PERIOD '$clk_core_period' is no period in ps of at most 1176"
}
