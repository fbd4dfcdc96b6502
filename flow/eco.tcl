source flow/open.tcl
set_thread_count $::env(THREADS)

# database in, new netlist and results out; ECO_DB may name a copy of an earlier stage
set eco_db [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/flow/final.odb"}]
set eco_netlist [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : "build/eco/src/build/flow/synth_keep/dpd_reconf.v"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/eco"}]
set rooms_file [expr {[info exists ::env(ECO_ROOMS)] ? $::env(ECO_ROOMS) : "build/flow/reports/eco_room.rpt"}]
set before_report [expr {[info exists ::env(ECO_BEFORE)] ? $::env(ECO_BEFORE) : "build/flow/reports/finish.rpt"}]
set reports $eco_out/reports
file mkdir $reports

# slow and fast corners
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $eco_db
set ::clock_tree_built 1
load_flow_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Derates are not set per corner in one session, so the SRAMs take the fast corner's
# early scale at both corners.
set macro_cells [get_lib_cells [lmap name $macro_masters {string cat */ $name}]]
set_timing_derate -cell_delay -early 0.72 $macro_cells
set_timing_derate -cell_check -early 0.72 $macro_cells

# the frozen route's extracted parasitics, for the nets that the change keeps
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "build/flow/final.spef"}]
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef
}

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set db [ord::get_db]
set block [ord::get_db_block]

# fill and rooms
remove_fillers
set rooms {}
set handle [open $rooms_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\w+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) } $line -> room x1 y1 x2 y2]} {
    dict set rooms $room [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
  }
}
close $handle
if {[dict size $rooms] != 2} {
  utl::error FLW 90 "$rooms_file gives [dict size $rooms] rooms, not 2"
}
set released 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {room area} $rooms {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbBlockage_destroy $blockage
      incr released
      break
    }
  }
}
if {$released == 0} {
  utl::error FLW 91 "no placement blockage lies in the rooms of $rooms_file"
}
puts "room blockages released: $released"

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

# cells as routed: master and location
set as_routed {}
foreach inst [$block getInsts] {
  dict set as_routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# netlist of the database, for the patch
set dump $eco_out/eco_database.txt
set handle [open $dump w]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins "pin [[$iterm getMTerm] getName] [$net getName]"
    }
  }
  if {[llength $pins] > 0} {
    puts $handle "inst [$inst getName] [[$inst getMaster] getName]"
    puts $handle [join $pins "\n"]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    puts $handle "port [$bterm getName] [$bterm getIoType] [$net getName]"
  }
}
close $handle

# functional patch
# The read mux output keeps its driver, and every load of its buffer tree moves to the
# gain stage's output. The script stops on any difference that its own simulation of
# the patched database finds.
set patch_file $eco_out/eco_patch.txt
exec python3 scripts/eco_netlist.py \
  --database $dump \
  --netlist $eco_netlist \
  --liberty {*}[concat $slow_libs $macro_libs] \
  --cut sample_data:0=u_regressor.feedback_i sample_data:16=u_regressor.feedback_q \
  --hold scan_en=0 test_mode=0 \
  --inserted scan_out* \
  --tie-high {*}$tie_high \
  --tie-low {*}$tie_low \
  --out $patch_file >@ stdout 2>@ stderr

# The incremental global route stopped with an edge usage underflow (GRT-0229) in the
# global route stage of run G6, with the tree's trunk rule on. The clock nets keep
# their wires, so their rule is taken off before it.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental

# apply the patch
set added {}
set touched_nets {}
set clock_pins {}
set removed {}
set handle [open $patch_file]
foreach line [split [read $handle] "\n"] {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    add {
      set master [$db findMaster [lindex $fields 2]]
      if {$master eq "NULL"} {
        utl::error FLW 92 "no master [lindex $fields 2]"
      }
      lappend added [odb::dbInst_create $block $master [lindex $fields 1]]
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched_nets [$old getName] 1
        $iterm disconnect
      }
      $iterm connect [$block findNet $net_name]
      dict set touched_nets $net_name 1
    }
    clock {
      lappend clock_pins [lrange $fields 1 end]
    }
    remove {
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched_nets [$net getName] 1
        }
      }
      lappend removed [list [[$inst getMaster] getName] [lindex $fields 1]]
      odb::dbInst_destroy $inst
    }
  }
}
close $handle

# clock gates in SLVT, as the clock tree stage has them
foreach inst $added {
  if {[regexp {^(ICG\S+)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
  }
}

# first placement of the new cells
# Each cell starts at the mean of the placed pins on its nets, a few passes over the
# new cells, and is then put into the nearest room, inside its box.
set positions {}
foreach pass {1 2 3 4 5 6} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $positions $other_inst]} {
          lassign [dict get $positions $other_inst] x y
        } elseif {[$other_inst isPlaced]} {
          set box [$other_inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set room_of {}
foreach inst $added {
  set master [$inst getMaster]
  if {[dict exists $positions $inst]} {
    lassign [dict get $positions $inst] x y
  } else {
    lassign [dict get $rooms capture] x y
  }
  set best ""
  set best_distance 0
  dict for {room area} $rooms {
    lassign $area x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < $best_distance} {
      set best $room
      set best_distance $distance
    }
  }
  lassign [dict get $rooms $best] x1 y1 x2 y2
  set x [expr {min(max($x - [$master getWidth] / 2, $x1), $x2 - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, $y1), $y2 - [$master getHeight])}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend room_of $best $inst
}
dict for {room insts} $room_of {
  puts "room $room: [llength $insts] new cells"
}

# legalize with every routed cell held where it is
# New and resized cells keep a site from their neighbours, as in the post-route repair
# (the router found no access point on pins beside new cells in run X2, DRT-1231).
proc legalize {} {
  set held {}
  set padded {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::as_routed [$inst getName]]
        && [lindex [dict get $::as_routed [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } elseif {[$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
      lappend padded $inst
    }
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# new clock pins on the nearest leaf of their tree
foreach item $clock_pins {
  set inst [$block findInst [lindex $item 0]]
  set iterm [$inst findITerm [lindex $item 1]]
  set box [$inst getBBox]
  set best "NULL"
  set best_distance 0
  foreach name [lrange $item 2 end] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 93 "no clock leaf for [lindex $item 0]"
  }
  $iterm connect $best
  dict set touched_nets [$best getName] 1
}

# nets whose pins changed since a snapshot: the patch's, and those of new, resized or
# moved cells; their wires are taken out and they are routed again
set rerouted_nets {}
proc route_changed {snapshot touched drc_file} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted_nets $name 1
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "groute"} {
    write_db $::eco_out/eco_groute.odb
    utl::warn FLW 94 "ECO_STOP=groute: stopped before detailed routing, $::eco_out/eco_groute.odb written"
    exit 0
  }
  # A detailed route on a routed block can stop with DRT-1231 on a pin of a net that
  # was not touched: runs X2 to X4 stopped so in the router's 2nd iteration, on pins
  # that pin access had served. The wires of the nets named are taken out too, keeping
  # their guides, and the route runs again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
    if {![llength $pins] || $attempt == 3} {
      utl::error FLW 96 "ECO detailed route stopped in attempt $attempt: $message"
    }
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 97 "DRT-1231 names $pin, whose instance is not in the block"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set ::rerouted_nets [$net getName] 1
      puts "eco: route attempt $attempt stopped on $pin without an access point; [$net getName] loses its wires too"
    }
  }
  set violations 0
  if {[file exists $drc_file]} {
    set handle [open $drc_file]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $handle
  }
  return $violations
}

proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# repair, then one route of the patch and the repair together
# The unchanged nets keep the frozen route's extracted parasitics; the patch's and the
# repair's new nets are timed on estimates (EST-0027), which the margins cover.
# Extraction rewrites the wires that it reads (odb::orderWires), and a database routed
# again after it diverged in run X1, so no extraction runs in this session.
set patched [timing_summary]
set eco_setup_margin 10
set eco_hold_margin 10
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
legalize
set violations [route_changed $as_routed $touched_nets $reports/eco_drc.rpt]

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set rerouted [dict size $rerouted_nets]

# instances added, resized or moved
set kinds {added 0 resized 0 moved 0}
set report [open $reports/eco_instances.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {![dict exists $as_routed $name]} {
    set kind added
  } else {
    lassign [dict get $as_routed $name] old_master old_location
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
foreach item $removed {
  puts $report [format "%-8s %-28s %9s %9s %s" removed [lindex $item 0] . . [lindex $item 1]]
}
dict for {kind count} $kinds {
  puts $report "cells_$kind $count"
}
puts $report "cells_removed [llength $removed]"
puts $report "nets_rerouted $rerouted"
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

# extraction of the ECO database, in a session of its own
exec env FIX_DB=$eco_out/final.odb FIX_SPEF=$eco_out/final.spef FIX_SUMMARY=$reports/eco_after.txt FIX_PATHS=$reports/eco \
  openroad -exit -no_init flow/fix_extract.tcl > $reports/eco_extract.log 2>@1
set handle [open $reports/eco_after.txt]
set after [split [string trim [read $handle]] "\n"]
close $handle
set report [open $reports/eco.rpt w]
puts $report "late change on $eco_db, extracted parasitics"
if {[file exists $before_report]} {
  puts $report "before, from $before_report"
  set handle [open $before_report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(slow|fast) (setup|hold)_} $line]} {
      puts $report $line
    }
  }
  close $handle
}
puts $report "after the patch, before repair (estimates on the new nets)"
puts $report [join $patched "\n"]
puts $report "after"
puts $report [join $after "\n"]
dict for {kind count} $kinds {
  puts $report "cells_$kind $count"
}
puts $report "cells_removed [llength $removed]"
puts $report "nets_rerouted $rerouted"
puts $report "drc_violations $violations"
puts $report "unrouted_nets $unrouted"
close $report
puts [exec cat $reports/eco.rpt]

if {$violations > 0 || $unrouted > 0} {
  utl::error FLW 95 "the ECO route left $violations DRC violations and $unrouted unrouted nets"
}
