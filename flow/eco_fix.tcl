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

# The repair keeps the extraction for every routed net and times its own new nets on
# wire-load models (EST-0027). With placement estimates on, the repair of run E8's
# first round started from -543.5 ps where the summary before it gave -142.8 ps, so
# it estimates every net again and would not see the extraction.
eco_open $eco_out/route.odb $eco_out/route.spef
set held_net_names [read_lines $eco_out/held_nets.txt]
set route_violations [drc_count $reports/eco_drc.rpt]
set routed [snapshot]

# repair and route, one round
# The margins stay under the frozen block's worst setup slack.
# The loop can run a second round on the extraction of the first round's route, as
# runs E6 and E9 did (E9: -75.9 ps after round 1, -70.4 ps after round 2, in the flow's
# view). In run E12b the second round's incremental global route stopped with
# GRT-0116 (congestion) after GRT-0304 on a new net whose guides no longer covered a
# pin, in the same session as the first round's route, so one round runs until that
# is understood.
set max_rounds 1
# The rounds' setup repair is repair_setup without buffer removal. In run E12 the
# second round's repair crashed in the buffer removal move (a segmentation fault in
# Resizer::stitchTrees after EST-0026, a missing route to a new cell's pin), and no
# round had removed a buffer.
proc repair_setup_round {margin design_margin} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set counts [net_pin_counts]
    if {$pass == 1} {
      repair_design -slew_margin $design_margin -cap_margin $design_margin
    }
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_buffer_removal
    set loaded [load_changed_nets $counts]
    set summary [timing_summary]
    regexp {slow setup_wns_ps (-?[0-9.]+)} $summary -> wns
    puts "setup repair pass $pass: wire loads on $loaded nets that it made or changed, slow setup WNS $wns ps"
    if {$loaded == 0 || $wns >= 0} {
      break
    }
  }
}

set changed 0
set rerouted {}
set violations 0
set rounds {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  global_route -start_incremental
  set before_round [snapshot]
  repair_setup_round 1 5
  repair_timing -hold -hold_margin 1
  set repaired [timing_summary]
  legalize $before_round
  set round_changed 0
  dict for {name entry} [snapshot] {
    if {![dict exists $before_round $name] || [dict get $before_round $name] ne $entry} {
      incr round_changed
    }
  }
  incr changed $round_changed
  set drc_file $reports/eco_fix_drc.rpt
  if {$round_changed > 0 || ($round == 1 && $route_violations > 0)} {
    set rerouted [dict merge $rerouted [route_changed $before_round {} $drc_file]]
    set violations [drc_count $drc_file]
  } else {
    puts "eco repair round $round: no cell changed and the route is clean; no route"
    global_route -end_incremental
    lappend rounds "round $round: no change"
    break
  }
  lappend rounds "round $round: $round_changed cells changed, [dict size $rerouted] nets routed in all, $violations markers"
  if {$round == $max_rounds || $violations > 0} {
    break
  }
  # extraction of this round's route, in a session of its own
  write_db $eco_out/fix_round.odb
  exec env FIX_DB=$eco_out/fix_round.odb FIX_SPEF=$eco_out/fix_round.spef FIX_SUMMARY=$reports/eco_fix_round.txt \
    openroad -exit -no_init flow/eco_extract.tcl > $eco_out/logs/eco_extract_round.log 2>@1
  set extracted [read_lines $reports/eco_fix_round.txt]
  puts "eco repair round $round, extracted"
  puts [join $extracted "\n"]
  set failing 0
  foreach line $extracted {
    if {[regexp {^(slow|fast) (setup|hold)_wns_ps (\S+)$} $line -> corner check value] && $value < 0} {
      set failing 1
    }
  }
  if {!$failing} {
    file delete $eco_out/fix_round.odb $eco_out/fix_round.spef
    break
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_out/fix_round.spef
  }
  file delete $eco_out/fix_round.odb $eco_out/fix_round.spef
}
set unrouted [unrouted_count]
puts [join $rounds "\n"]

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
puts $report "late change, extracted parasitics; the ECO's view holds the test mode at 0 (eco_view)"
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
puts $report "final, test mode free as in the frozen block's figures"
puts $report [join [read_lines $reports/eco_after_test_free.txt] "\n"]
dict for {kind count} $kinds {
  puts $report "cells_$kind $count"
}
puts $report "repair_changed_cells $changed"
foreach line $rounds {
  puts $report "repair_$line"
}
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
