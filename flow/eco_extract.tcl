# Extraction and timing of an ECO database, in a session of its own
# The frozen block's extraction script is sourced as it stands. It eases the SRAMs'
# checks by the fast corner's early scale, which the constraints do not (run H1), so
# its summary is kept beside the ECO's as the flow's figure, and the ECO's summary and
# paths are taken again with that derate off, with the test mode free as in the flow
# and in the ECO's own view (eco_view), which the repair rounds read.
foreach name {FIX_DB FIX_SPEF FIX_SUMMARY} {
  if {![info exists ::env($name)]} {
    utl::error FLW 98 "flow/eco_extract.tcl needs $name"
  }
}
set eco_summary $::env(FIX_SUMMARY)
set eco_paths [expr {[info exists ::env(FIX_PATHS)] ? $::env(FIX_PATHS) : ""}]
set ::env(FIX_SUMMARY) [file rootname $eco_summary]_flow_derate.txt
unset -nocomplain ::env(FIX_PATHS)
source flow/fix_extract.tcl
source flow/eco_common.tcl

set_timing_derate -cell_check -early 1.0 $macro_cells
set lines [timing_summary]
set handle [open [file rootname $eco_summary]_test_free.txt w]
puts $handle [join $lines "\n"]
close $handle
puts "without the early derate on SRAM checks, test mode free as in the flow"
puts [join $lines "\n"]
eco_view
set lines [timing_summary]
set handle [open $eco_summary w]
puts $handle [join $lines "\n"]
close $handle
puts "the ECO's view: without the early derate on SRAM checks, test mode at 0"
puts [join $lines "\n"]
if {$eco_paths ne ""} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${eco_paths}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${eco_paths}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > ${eco_paths}_limits.rpt
}
