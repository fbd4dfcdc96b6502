# Repair round of the ECO on extracted parasitics, then fill and the final views
# As in the frozen block's fix stage, extraction runs in sessions of its own, since it
# rewrites the wires that it reads, and the repair session only reads the SPEF.
source flow/open.tcl
set_thread_count $::env(THREADS)
source flow/eco_common.tcl

set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/eco"}]
set before_report [expr {[info exists ::env(ECO_BEFORE)] ? $::env(ECO_BEFORE) : "build/flow/reports/finish.rpt"}]
set reports $eco_out/reports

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

proc write_lines {file lines} {
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
}

# One repair round in a session of its own, on a routed database and its extraction:
# repair, legalization and the route of what changed. It writes the round's database,
# a summary and the names of the nets that it routed again.
# Each round runs in a new session, as the first did in runs E12 and E12b, where it
# repaired and routed clean. A second round in the first round's session failed both
# times on the same new net, whose global route no longer reached a pin of a cell that
# the first round had changed: the repair crashed on it in E12 (EST-0026, then a
# segmentation fault in Resizer::stitchTrees) and the incremental global route stopped
# with GRT-0304 and then GRT-0116 in E12b.
if {[info exists ::env(ECO_ROUND)]} {
  set round $::env(ECO_ROUND)
  eco_open $::env(ECO_ROUND_DB) $::env(ECO_ROUND_SPEF)
  # The rounds may size and swap the flavor of scan flops. The cell list that no step
  # may use names SDF* because synthesis maps no scan flop and the scan stage inserts
  # SDFHx1 itself; it also kept every flop that the patch loads at SDFHx1. Run E13's
  # worst path (-29.8 ps at SS) starts at one of them, sample_data[3], whose QN drives
  # 15.7 fF in 187 ps, and the setup repair, which inserts no buffer, could neither
  # size it nor split its load. SDFHx2 to SDFHx4 have the same pins and function; a
  # flavor swap keeps the flop's wires (in_place), a new width is legalized with its
  # padding like any resized cell, and its nets are routed again.
  unset_dont_use [get_lib_cells */SDFH*]
  set held_net_names [read_lines $eco_out/held_nets.txt]
  global_route -start_incremental
  set before_round [snapshot]
  repair_setup_round $::env(ECO_ROUND_SETUP_MARGIN) 5
  repair_timing -hold -hold_margin 1
  set repaired [timing_summary]
  legalize $before_round
  set round_changed 0
  dict for {name entry} [snapshot] {
    if {![dict exists $before_round $name] || [dict get $before_round $name] ne $entry} {
      incr round_changed
    }
  }
  set drc_file $reports/eco_fix_drc_$round.rpt
  set rerouted {}
  set violations 0
  if {$round_changed > 0 || $::env(ECO_ROUND_MARKERS) > 0} {
    set rerouted [route_changed $before_round {} $drc_file]
    set violations [drc_count $drc_file]
  } else {
    puts "eco repair round $round: no cell changed and the route is clean; no route"
    global_route -end_incremental
  }
  set unrouted [unrouted_count]
  write_db $eco_out/fix_round_$round.odb
  write_lines $eco_out/fix_round_${round}_nets.txt [dict keys $rerouted]
  write_lines $reports/eco_fix_round_${round}_repair.txt [concat \
    [list "changed $round_changed" "rerouted [dict size $rerouted]" "violations $violations" "unrouted $unrouted"] $repaired]
  exit 0
}

# extraction of the ECO's route
exec env FIX_DB=$eco_out/route.odb FIX_SPEF=$eco_out/route.spef FIX_SUMMARY=$reports/eco_fix_before.txt FIX_PATHS=$reports/eco_fix_before \
  openroad -exit -no_init flow/eco_extract.tcl > $eco_out/logs/eco_extract_before.log 2>@1
set before [read_lines $reports/eco_fix_before.txt]
puts [join $before "\n"]
set route_violations [drc_count $reports/eco_drc.rpt]

proc summary_value {lines key} {
  foreach line $lines {
    if {[regexp "^$key (-?\\S+)\$" $line -> value]} {
      return $value
    }
  }
  utl::error FLW 105 "no $key in a round's summary"
}

# Repair rounds, each in a session of its own, each followed by the extraction of its
# route. A round is kept when its route is clean and its extraction's slow setup slack
# is not worse than the database it started from; otherwise, or when its session
# stops, the rounds end on the database before it, and the record says why.
# Each round repairs setup to a margin in its own view, which estimates the wires of
# the nets that it changes. In run E15 that view was 6.5 and 5.2 ps better than the
# extraction of the same round's route (round 1: +1.5 against -5.0 ps, round 2: +1.2
# against -4.0 ps), so two rounds at 1 ps left the route 4 ps short. A third round,
# run only when the second's extraction still fails, repairs to 8 ps, which covers
# that gap. The margins stay under the frozen block's worst setup slack.
set setup_margins {1 1 8}
set max_rounds [llength $setup_margins]
set current_db $eco_out/route.odb
set current_spef $eco_out/route.spef
set current_summary $before
set changed 0
set rerouted {}
set violations $route_violations
set repaired {}
set rounds {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set markers [expr {$current_db eq "$eco_out/route.odb" ? $route_violations : 0}]
  set failed [catch {exec env ECO_ROUND=$round ECO_ROUND_SETUP_MARGIN=[lindex $setup_margins [expr {$round - 1}]] ECO_ROUND_DB=$current_db ECO_ROUND_SPEF=$current_spef ECO_ROUND_MARKERS=$markers \
    openroad -exit -no_init flow/eco_fix.tcl > $eco_out/logs/eco_fix_round_$round.log 2>@1} message]
  if {$failed} {
    set last [lindex [read_lines $eco_out/logs/eco_fix_round_$round.log] end]
    lappend rounds "round $round: its session stopped ($last); the database before it is kept"
    puts [lindex $rounds end]
    break
  }
  set round_summary [read_lines $reports/eco_fix_round_${round}_repair.txt]
  set round_changed [summary_value $round_summary changed]
  set round_violations [summary_value $round_summary violations]
  set round_unrouted [summary_value $round_summary unrouted]
  if {$round_changed == 0} {
    lappend rounds "round $round: no change"
    file delete $eco_out/fix_round_$round.odb
    break
  }
  if {($round_violations > 0 || $round_unrouted > 0) && $round > 1} {
    lappend rounds "round $round: $round_violations markers and $round_unrouted unrouted nets after its route; the database before it is kept"
    puts [lindex $rounds end]
    break
  }
  # extraction of this round's route, in a session of its own
  set round_db $eco_out/fix_round_$round.odb
  set round_spef $eco_out/fix_round_$round.spef
  exec env FIX_DB=$round_db FIX_SPEF=$round_spef FIX_SUMMARY=$reports/eco_fix_round_$round.txt FIX_PATHS=$reports/eco_fix_round_$round \
    openroad -exit -no_init flow/eco_extract.tcl > $eco_out/logs/eco_extract_round_$round.log 2>@1
  set extracted [read_lines $reports/eco_fix_round_$round.txt]
  puts "eco repair round $round, extracted"
  puts [join $extracted "\n"]
  set wns_before [summary_value $current_summary "slow setup_wns_ps"]
  set wns_after [summary_value $extracted "slow setup_wns_ps"]
  if {$round > 1 && $wns_after < $wns_before} {
    lappend rounds "round $round: slow setup WNS $wns_after ps after it against $wns_before ps before; the database before it is kept"
    puts [lindex $rounds end]
    break
  }
  set current_db $round_db
  set current_spef $round_spef
  set current_summary $extracted
  set repaired [lrange $round_summary 4 end]
  incr changed $round_changed
  set violations $round_violations
  foreach name [read_lines $eco_out/fix_round_${round}_nets.txt] {
    if {$name ne ""} {
      dict set rerouted $name 1
    }
  }
  lappend rounds "round $round: $round_changed cells changed, [dict size $rerouted] nets routed in all, $round_violations markers"
  if {$round_violations > 0 || $round_unrouted > 0} {
    break
  }
  set failing 0
  foreach line $extracted {
    if {[regexp {^(slow|fast) (setup|hold)_wns_ps (\S+)$} $line -> corner check value] && $value < 0} {
      set failing 1
    }
  }
  if {!$failing} {
    break
  }
}
puts [join $rounds "\n"]

# the kept database, in this session
eco_open $current_db ""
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
