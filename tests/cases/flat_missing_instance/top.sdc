# ------------------------------------------------------------------
# top.sdc: constraints of the flat timing case
# ------------------------------------------------------------------

create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

set_input_delay  -clock clk -max 100 [get_ports a]
set_input_delay  -clock clk -min  10 [get_ports a]
set_output_delay -clock clk -max 100 [get_ports y]
set_output_delay -clock clk -min   0 [get_ports y]
