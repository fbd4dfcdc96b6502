# times in ps and loads in fF, the units of the kit's Liberty
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# The functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Scan ports carry nothing in this mode. They are held to a short budget of their own
# because scan_out leaves a functional flop.
set scan_budget 100
set crossing_bound 1111
set reset_to_synchronizers 0
set reset_bound 1111
source constraints/common.tcl
