# session setup and steps shared by the ECO's rounds

# slow and fast corners, with the constraints' own SRAM derates
# The constraints scale the SRAMs' delays by the corner's spread and only lengthen
# their checks. Derates are not set per corner in one session, so the SRAMs take the
# fast corner's early scale on their delays at both corners, and their checks keep no
# early derate: sign-off times the 50 ps hold of the SRAM pins in full.
# An empty spef leaves the parasitics to the caller.
proc eco_open {database spef} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [string map {_SS_ _FF_} $::slow_libs] $::macro_libs] {
    read_liberty -corner fast $lib
  }
  read_db $database
  set ::clock_tree_built 1
  load_flow_constraints
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
  set ::macro_cells [get_lib_cells [lmap name $::macro_masters {string cat */ $name}]]
  set_timing_derate -cell_delay -early 0.72 $::macro_cells
  if {$spef ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
  set_dont_use $::dont_use
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set ::db [ord::get_db]
  set ::block [ord::get_db_block]
}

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

proc read_lines {file} {
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  return [split $text "\n"]
}

proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

# legalize with every routed cell held where it is
# Cells that kept their footprint are held too. New cells, and resized cells of a new
# width, keep a site from their neighbours, as in the post-route repair (the router
# found no access point on pins beside new cells in run X2, DRT-1231).
proc legalize {routed} {
  set held {}
  set padded {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $routed $name]} {
      set old_master [$::db findMaster [lindex [dict get $routed $name] 0]]
      if {[footprint [$old_master getName]] eq [footprint [$master getName]]
          || [$old_master getWidth] == [$master getWidth]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
        continue
      }
    }
    lappend padded $inst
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
  puts "legalized: [llength $padded] new or resized cells, [llength $held] held"
  check_placement -verbose
}

# unchanged nets whose M1 or M2 wires or V1 or V2 vias pass over a new, moved or resized
# cell
# The router keeps such wires where they are. In run E5 it stalled at 662 markers,
# most of them shorts and end-of-line keep-outs between the M2 wires of unchanged nets
# and the new cells under them. Clock nets keep their wires: routed again as crossing
# nets in run E6, a trunk net lost its rule and sign-off found it open (run S6), and
# the leaves' wires set the clock's arrivals.
proc crossing_nets {snapshot} {
  set row_height [ord::microns_to_dbu 0.27]
  set margin [ord::microns_to_dbu 0.054]
  set boxes {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    dict lappend boxes $row [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
  }
  set layers {M1 M2 V1 V2}
  set found {}
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    $path_itr begin $wire
    set crossing 0
    while {!$crossing && [$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
          if {$layer eq "M2"} {
            set layer V2
          } elseif {$layer eq "M1"} {
            set layer V1
          }
        } else {
          set layer [[$path_shape cget -layer] getName]
        }
        if {$layer ni $layers} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
          if {![dict exists $boxes $row]} {
            continue
          }
          foreach box [dict get $boxes $row] {
            lassign $box bx1 by1 bx2 by2
            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
              set crossing 1
              break
            }
          }
          if {$crossing} {
            break
          }
        }
        if {$crossing} {
          break
        }
      }
    }
    if {$crossing} {
      lappend found [$net getName]
    }
  }
  puts "eco: [llength $found] routed nets pass over new, moved or resized cells"
  return $found
}

# nets whose pins changed since a snapshot lose their wires and are routed again
# A detailed route on a routed block can stop with DRT-1231 on a pin of a net that was
# not touched (runs X2 to X4, in the router's 2nd iteration, on pins that pin access
# had served). The wires of the nets named are taken out too, keeping their guides,
# and the route runs again, at most three times.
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
  foreach name [crossing_nets $snapshot] {
    dict set touched $name 1
  }
  set rerouted {}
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
    dict set rerouted $name 1
  }
  puts "eco: [dict size $rerouted] nets to route again"
  global_route -end_incremental
  if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "groute"} {
    write_db $::eco_out/eco_groute.odb
    utl::warn FLW 94 "ECO_STOP=groute: stopped before detailed routing, $::eco_out/eco_groute.odb written"
    exit 0
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1} message]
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
      dict set rerouted [$net getName] 1
      puts "eco: route attempt $attempt stopped on $pin without an access point; [$net getName] loses its wires too"
    }
  }
  return $rerouted
}

proc drc_count {drc_file} {
  set violations 0
  if {[file exists $drc_file]} {
    foreach line [read_lines $drc_file] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
  }
  return $violations
}

proc unrouted_count {} {
  set unrouted 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  return $unrouted
}

# cells as listed in a snapshot file: name, master, x, y, orientation
proc write_cells {cells file} {
  set handle [open $file w]
  dict for {name entry} $cells {
    lassign $entry master location orient
    puts $handle "$name $master [lindex $location 0] [lindex $location 1] $orient"
  }
  close $handle
}

proc read_cells {file} {
  set cells {}
  foreach line [read_lines $file] {
    lassign [split $line " "] name master x y orient
    dict set cells $name [list $master [list $x $y] $orient]
  }
  return $cells
}
