# scan shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift mode holds test_mode high, so the three root muxes pass scan_clk to
# every register and the core clock and the dividers are cut off.
set_case_analysis 1 [get_ports test_mode]

# scan_en is high through shift: the flops take their scan inputs and the
# clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# test_mode keeps clk_core from every register in shift, the divider included,
# so the pin is taken as static here and needs no input delay.
set_case_analysis 0 [get_ports clk_core]
