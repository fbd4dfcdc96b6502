# Reports of the final ECO database in the finish stage's form, for the final checks
source flow/open.tcl
source scripts/clock_report.tcl
source scripts/cell_report.tcl

set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/eco"}]
set reports $eco_out/reports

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
read_db $eco_out/final.odb
set ::clock_tree_built 1
load_constraints func
set_propagated_clock [all_clocks]
set macro_cells [get_lib_cells [lmap name $macro_masters {string cat */ $name}]]
set_timing_derate -cell_delay -early 0.72 $macro_cells
foreach corner {slow typical fast} {
  read_spef -corner $corner $eco_out/final.spef
}

set slvt_failure [cell_report $reports/finish_cells.rpt]
set summary [list "ECO database, routed and filled, extracted parasitics, functional mode"]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend summary "$corner setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  lappend summary "$corner hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
# last, since it removes the derates
set clock_failures [clock_report $reports/finish_clock.rpt $reports/finish_clock_sinks.tsv]
lappend summary "clock_limit_failures $clock_failures"
lappend summary "slvt_limit_failure $slvt_failure"

# clock arrivals at the flops that the change added
set frozen {}
foreach line [split [string trim [exec cat $eco_out/frozen_cells.txt]] "\n"] {
  dict set frozen [lindex [split $line " "] 0] 1
}
set handle [open $reports/finish_clock_sinks.tsv]
set listing [open $reports/eco_clock_pins.tsv w]
set new_pins 0
foreach line [split [read $handle] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    continue
  }
  set pin [lindex $fields 2]
  set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  # the timer names instances without escapes, the database with its bus brackets
  # escaped (run E6 matched only the 2 of 28 new flops without brackets)
  if {[string first "\\" $inst] < 0} {
    set inst [string map {\[ \\[ \] \\]} $inst]
  }
  if {$inst ne "" && [[ord::get_db_block] findInst $inst] ne "NULL" && ![dict exists $frozen $inst]} {
    puts $listing $line
    incr new_pins
  }
}
close $handle
close $listing
lappend summary "new_clock_pin_arrivals $new_pins"
set report [open $reports/finish.rpt w]
puts $report [join $summary "\n"]
close $report
puts [exec cat $reports/finish.rpt]
