source flow/open.tcl
source scripts/clock_report.tcl
source scripts/cell_report.tcl

# slow, typical and fast corners, for the clock report at each
define_corners slow typical fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _TT_} $slow_libs] $macro_libs] {
  read_liberty -corner typical $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db build/flow/fix.odb
set ::clock_tree_built 1
load_constraints func
set_propagated_clock [all_clocks]

# Derates are not set per corner in one session, so the SRAMs take the fast corner's
# early scale at both corners.
set macro_cells [get_lib_cells [lmap name $macro_masters {string cat */ $name}]]
set_timing_derate -cell_delay -early 0.72 $macro_cells
set_timing_derate -cell_check -early 0.72 $macro_cells

# fill
# Plain fill only. Decap cells carry M1 shapes that can break spacing to wires that
# are already routed.
# One filler of each flavor, since the filler beside a cell must carry its implant.
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# final views, written before extraction, which drops the router's patches
write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] build/flow/final.v

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner build/flow/final.spef
}

# reports
set slvt_failure [cell_report build/flow/reports/finish_cells.rpt]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > build/flow/reports/finish_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > build/flow/reports/finish_hold.rpt
set summary [list "routed and filled, extracted parasitics"]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend summary "$corner setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  lappend summary "$corner setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
  lappend summary "$corner hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
  lappend summary "$corner hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]"
}
# last, since it removes the derates
set clock_failures [clock_report build/flow/reports/finish_clock.rpt build/flow/reports/finish_clock_sinks.tsv]
lappend summary "clock_limit_failures $clock_failures"
lappend summary "slvt_limit_failure $slvt_failure"
set report [open build/flow/reports/finish.rpt w]
puts $report [join $summary "\n"]
close $report
puts [exec cat build/flow/reports/finish.rpt]
