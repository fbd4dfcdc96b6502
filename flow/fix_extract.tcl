# Extraction and timing of a routed database, in a session of its own
# extract_parasitics rewrites the wires that it measures (odb::orderWires), and a
# database routed again after it counted 1,775,900 router violations in run X1. The
# post-route repair therefore extracts in this separate session, which never writes
# a database; the repair session only reads the SPEF.
# FIX_DB: database to read; FIX_SPEF: SPEF to write; FIX_SUMMARY: timing summary to
# write; FIX_PATHS (optional): prefix of the worst setup and hold path reports.
source flow/open.tcl

foreach name {FIX_DB FIX_SPEF FIX_SUMMARY} {
  if {![info exists ::env($name)]} {
    utl::error FLW 90 "flow/fix_extract.tcl needs $name"
  }
}
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $::env(FIX_DB)
set ::clock_tree_built 1
load_flow_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set macro_cells [get_lib_cells [lmap name $macro_masters {string cat */ $name}]]
set_timing_derate -cell_delay -early 0.72 $macro_cells
set_timing_derate -cell_check -early 0.72 $macro_cells

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FIX_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FIX_SPEF)
}

set lines {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend lines "$corner setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  lappend lines "$corner setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
  lappend lines "$corner hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
  lappend lines "$corner hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]"
}
set handle [open $::env(FIX_SUMMARY) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[info exists ::env(FIX_PATHS)]} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FIX_PATHS)_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FIX_PATHS)_hold.rpt
}
# no write_db: the wires in this session are no longer those of the router
