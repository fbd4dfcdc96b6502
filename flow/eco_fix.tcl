# Repair round of the ECO on extracted parasitics, then fill and the final views
# As in the frozen block's fix stage, extraction runs in sessions of its own, since it
# rewrites the wires that it reads, and the repair session only reads the SPEF.
source flow/open.tcl
set_thread_count $::env(THREADS)
source flow/eco_common.tcl

set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/eco"}]
set before_report [expr {[info exists ::env(ECO_BEFORE)] ? $::env(ECO_BEFORE) : "build/flow/reports/finish.rpt"}]
set reports $eco_out/reports

# extraction of the ECO's route
exec env FIX_DB=$eco_out/route.odb FIX_SPEF=$eco_out/route.spef FIX_SUMMARY=$reports/eco_fix_before.txt FIX_PATHS=$reports/eco_fix_before \
  openroad -exit -no_init flow/eco_extract.tcl > $eco_out/logs/eco_extract_before.log 2>@1
set before [read_lines $reports/eco_fix_before.txt]
puts [join $before "\n"]

eco_open $eco_out/route.odb $eco_out/route.spef
set route_violations [drc_count $reports/eco_drc.rpt]
set routed [snapshot]
global_route -start_incremental

# repair
# The margins cover the nets that the repair creates, which it times on estimates until
# they are routed, and stay under the frozen block's worst setup slack.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 1 -repair_tns 100
repair_timing -hold -hold_margin 1
set repaired [timing_summary]
legalize $routed

# route again where cells changed or the route left violations
set changed 0
dict for {name entry} [snapshot] {
  if {![dict exists $routed $name] || [dict get $routed $name] ne $entry} {
    incr changed
  }
}
set rerouted {}
if {$changed > 0 || $route_violations > 0} {
  set rerouted [route_changed $routed {} $reports/eco_fix_drc.rpt]
  set violations [drc_count $reports/eco_fix_drc.rpt]
} else {
  puts "eco repair: no cell changed and the route is clean; no route"
  global_route -end_incremental
  set violations 0
}
set unrouted [unrouted_count]

# instances added, resized, moved and removed against the frozen database
set frozen [read_cells $eco_out/frozen_cells.txt]
set kinds {added 0 resized 0 moved 0 removed 0}
set report [open $reports/eco_instances.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {![dict exists $frozen $name]} {
    set kind added
  } else {
    lassign [dict get $frozen $name] old_master old_location
    if {$old_master ne $master} {
      set kind resized
    } elseif {$old_location ne [list $x $y]} {
      set kind moved
    } else {
      continue
    }
  }
  dict incr kinds $kind
  puts $report [format "%-8s %-28s %9.3f %9.3f %s" $kind $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $name]
}
dict for {name entry} $frozen {
  if {[$block findInst $name] eq "NULL"} {
    dict incr kinds removed
    puts $report [format "%-8s %-28s %9s %9s %s" removed [lindex $entry 0] . . $name]
  }
}
dict for {kind count} $kinds {
  puts $report "cells_$kind $count"
}
close $report

# fill
# One filler of each flavor, since the filler beside a cell must carry its implant.
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# final views, written before extraction, which drops the router's patches
write_db $eco_out/final.odb
write_def $eco_out/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $eco_out/final.v

# extraction of the final ECO database
exec env FIX_DB=$eco_out/final.odb FIX_SPEF=$eco_out/final.spef FIX_SUMMARY=$reports/eco_after.txt FIX_PATHS=$reports/eco \
  openroad -exit -no_init flow/eco_extract.tcl > $eco_out/logs/eco_extract_after.log 2>@1
set after [read_lines $reports/eco_after.txt]

set rerouted_before [llength [read_lines $eco_out/rerouted_nets.txt]]
set report [open $reports/eco.rpt w]
puts $report "late change, extracted parasitics"
if {[file exists $before_report]} {
  puts $report "frozen block, from $before_report"
  foreach line [read_lines $before_report] {
    if {[regexp {^(slow|fast) (setup|hold)_} $line]} {
      puts $report $line
    }
  }
}
puts $report "ECO route, before repair"
puts $report [join $before "\n"]
puts $report "after repair (estimates on the new nets)"
puts $report [join $repaired "\n"]
puts $report "final"
puts $report [join $after "\n"]
dict for {kind count} $kinds {
  puts $report "cells_$kind $count"
}
puts $report "repair_changed_cells $changed"
puts $report "nets_routed_eco $rerouted_before"
puts $report "nets_routed_repair [dict size $rerouted]"
puts $report "route_violations $route_violations"
puts $report "drc_violations $violations"
puts $report "unrouted_nets $unrouted"
close $report
puts [exec cat $reports/eco.rpt]

if {$violations > 0 || $unrouted > 0} {
  utl::error FLW 95 "the ECO route left $violations DRC violations and $unrouted unrouted nets"
}
