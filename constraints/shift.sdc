# times in ps and loads in fF, the units of the kit's Liberty
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# In scan shift every flop takes SI, every clock gate is open and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set scan_budget 3000
set crossing_bound 1111
set reset_to_synchronizers 1
set reset_bound 3000
source constraints/common.tcl
