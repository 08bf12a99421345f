# ============================================================================
# fa_case.sdc  Ideal clock and zero budgets of the full-adder case
# ============================================================================
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay  0 -clock clk [get_ports {a b ci}]
set_output_delay 0 -clock clk [get_ports {q c}]
