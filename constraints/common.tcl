# corner role, slow unless the sign-off run names another
set role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM views are typical-only at 0.7 V. Their arcs are scaled by the kit cells' own
# spread (1.45 slower at SS, 0.72 at FF) and keep at least 10% on the other side. Their
# checks are only made longer, since an early derate on a check would ease hold.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x34}]
switch $role {
  slow {
    set macro_late 1.45
    set macro_early 0.90
  }
  fast {
    set macro_late 1.10
    set macro_early 0.72
  }
  default {
    set macro_late 1.10
    set macro_early 0.90
  }
}
set_timing_derate -cell_delay -late $macro_late $macro_cells
set_timing_derate -cell_check -late $macro_late $macro_cells
set_timing_derate -cell_delay -early $macro_early $macro_cells

# drivers and loads
set clock_ports [get_ports {clk ring_clk}]
set data_inputs [get_ports {rst_n ring_rst_n cap_data* cap_valid cs_event cs_index* ring_in* scan_en test_mode scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 4.0 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set west_inputs [get_ports {cap_data* cap_valid cs_event cs_index*}]
set_input_delay {*}$core_outside -max 420 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs

set east_outputs [get_ports {cw_data* cw_addr* cw_valid cw_swap}]
set_output_delay {*}$core_outside -max 500 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

set ring_inputs [get_ports ring_in*]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports ring_out*]
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports, chain 15 on ring_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# clock crossings
# clk and ring_clk are asynchronous and meet only in the ring handshake and the
# reset-status synchronizers. Each crossing is bounded to one core clock period so that
# the two-flop synchronizers see fresh data, and its hold check is dropped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and ring_rst_n are asserted without a clock and reach only the reset synchronizers
# (and the test bypass). Each gets a zero input delay on its own clock so that its paths
# are timed, is bounded like a crossing, and has no hold check.
# In scan shift the test bypass carries both inputs to the whole synchronous reset of
# their domains, so there the bound and the dropped hold check end at the first stages
# of the reset synchronizers and of the ring's synchronizer of the core's reset state,
# which the bypass also reaches (reset_to_synchronizers), and the other bypass paths
# are timed as inputs of their clocks with setup and hold checked.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set reset_inputs [get_ports {rst_n ring_rst_n}]
if {$reset_to_synchronizers} {
  # the bypass paths take the port budget's least input delay, 100 ps
  set_input_delay {*}$core_outside -max 100 [get_ports rst_n]
  set_input_delay {*}$ring_outside -max 100 [get_ports ring_rst_n]
  set reset_synchronizers [get_pins {u_reset_core.u_sync.stage*/D u_reset_ring.u_sync.stage*/D u_ring.u_reset_sync.stage*/D}]
  set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs -to $reset_synchronizers
  set_false_path -hold -from $reset_inputs -to $reset_synchronizers
} else {
  set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
  set_false_path -hold -from $reset_inputs
}
