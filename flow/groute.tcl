source flow/open.tcl

# slow and fast corners
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db build/flow/cts.odb
set ::clock_tree_built 1
load_flow_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Derates are not set per corner in one session, so the SRAMs take the fast corner's
# early scale at both corners.
set macro_cells [get_lib_cells [lmap name $macro_masters {string cat */ $name}]]
set_timing_derate -cell_delay -early 0.72 $macro_cells
set_timing_derate -cell_check -early 0.72 $macro_cells

set_dont_use $dont_use
set block [ord::get_db_block]

# layers
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the supply straps.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M7 0.2

pin_access

# The route is kept even when it overflows, so that the congestion can be reported
# before the stage stops.
utl::teeStringBegin
global_route \
  -congestion_iterations 20 \
  -congestion_report_file build/flow/reports/groute_congestion.rpt \
  -allow_congestion \
  -verbose
set route_log [utl::teeStringEnd]

proc overflow_of {log} {
  set total ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> count]} {
      set total $count
    }
  }
  if {$total eq ""} {
    utl::error FLW 60 "no congestion table in the global route log"
  }
  return $total
}
set overflow [overflow_of $route_log]
puts "global route overflow: $overflow"

# timing on the routed estimate
estimate_parasitics -global_routing
proc timing_summary {} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines "$corner setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
    lappend lines "$corner setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
    lappend lines "$corner hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
    lappend lines "$corner hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]"
  }
  return $lines
}
set before_repair [timing_summary]
puts [join $before_repair "\n"]

# repair on global route parasitics
# Margins over the routed and extracted figures: in run S3 (after G7's repair with no
# slew margin and 10 ps of hold margin) 95 pins were over the 0.32 ns slew limit at SS,
# the worst at 0.382 ns, 19% over, and hold at FF missed by 9.2 ps. Slew and
# capacitance are therefore repaired with 25% of margin and hold with 20 ps, and
# setup with 20 ps, since setup lost 46 ps from G7 to the extracted route.
set hold_margin 20
set groute_setup_margin 20
set slew_margin 25
set cap_margin 25
# The incremental route stopped with a usage underflow on an edge (GRT-0229, run G6)
# once the tree's trunk rule was set before the balancing. Repair therefore works on
# the parasitics of the full route, and the repaired placement is routed again in full.
if {$overflow == 0} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup_margin $groute_setup_margin -hold_margin $hold_margin -repair_tns 100
  detailed_placement
  check_placement -verbose

  utl::teeStringBegin
  global_route \
    -congestion_iterations 20 \
    -congestion_report_file build/flow/reports/groute_congestion_repair.rpt \
    -allow_congestion \
    -verbose
  set overflow [overflow_of [utl::teeStringEnd]]
  estimate_parasitics -global_routing
}

# antennas
# The kit's technology LEF has no antenna rules, so there is nothing to repair here.
# The check runs after detailed routing, because on a global route it had not ended
# after six minutes.

# reports
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set report [open build/flow/reports/groute.rpt w]
puts $report "global route, M2 to M7, global route parasitics"
puts $report "overflow $overflow"
puts $report "before repair"
puts $report [join $before_repair "\n"]
puts $report "after repair"
puts $report [join [timing_summary] "\n"]
puts $report "cells [llength [$block getInsts]]"
close $report
puts [exec cat build/flow/reports/groute.rpt]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > build/flow/reports/groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > build/flow/reports/groute_hold.rpt

# Detailed routing is not worth starting on an overflowing route or a setup miss that
# repair after routing will not recover. The database is kept under another name.
set setup_floor -60
if {$overflow > 0 || $setup_wns < $setup_floor} {
  write_db build/flow/groute_rejected.odb
  utl::error FLW 61 "global route rejected: overflow $overflow, setup wns [format %.1f $setup_wns] ps"
}

save_stage groute
