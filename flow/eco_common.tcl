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
  eco_view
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

# The ECO's timing view: the flow's constraints, which leave the scan enable and the
# test mode free, with the test mode held at 0 as in the functional mode.
# Sign-off times the functional mode, and the shift mode at its own slow shift clock.
# With the test mode free, the flow also times the capture paths through the reset
# bypass at the functional clock, which neither mode has: in run E9 they were the
# repair's worst paths (rst_n through the bypass to u_registers.clip_count, -70.4 ps in
# the flow's view after the last round) while sign-off's functional mode read -20.7 ps
# on other paths (run S7). The scan enable stays free, so that the shift paths, the new
# chain links among them, are timed and repaired for hold.
proc eco_view {} {
  set_case_analysis 0 [get_ports test_mode]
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

# wire load of a net without parasitics: its pins' half perimeter at the signal
# wire's capacitance per micron, its resistance not modelled
proc hpwl_load {net} {
  if {[$net getITermCount] < 2} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    return 0
  }
  set_load [expr {$length * 0.173}] $sta_net
  return 1
}

# pins on each signal net, to find the nets that a repair changed
proc net_pin_counts {} {
  set counts {}
  foreach net [$::block getNets] {
    dict set counts [$net getName] [$net getITermCount]
  }
  return $counts
}

# Nets that a repair made or whose pins it changed have no parasitics left: the
# repair's buffers and clones were timed with no wire (EST-0027), and in run E9 the
# route after each round read up to 77 ps worse than the repair had (the second
# round ended at +1.4 ps on its own figures and at -70.4 ps extracted). Each such
# net gets its half-perimeter wire load, and the setup repair runs again on them.
proc load_changed_nets {counts} {
  set loaded 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set name [$net getName]
    if {[dict exists $counts $name] && [dict get $counts $name] == [$net getITermCount]} {
      continue
    }
    incr loaded [hpwl_load $net]
  }
  return $loaded
}

# slew and capacitance repair and setup repair, then setup repair again with wire
# loads on the nets that they changed, at most three passes
# The setup repair sizes, swaps flavors and pins and removes buffers, but neither
# clones gates nor inserts buffers. The ECO's goal allows 800 added cells, the patch
# takes 758 of them, and in run E11 the clones were what the wire loads undid: after
# each pass the clones' nets read -93.7 and -123.7 ps where the repair had reached
# +5.2 ps. Slew and capacitance repair and hold repair still insert buffers.
proc repair_setup {margin design_margin} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set counts [net_pin_counts]
    if {$pass == 1} {
      repair_design -slew_margin $design_margin -cap_margin $design_margin
    }
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_gate_cloning -skip_buffering
    set loaded [load_changed_nets $counts]
    set summary [timing_summary]
    regexp {slow setup_wns_ps (-?[0-9.]+)} $summary -> wns
    puts "setup repair pass $pass: wire loads on $loaded nets that it made or changed, slow setup WNS $wns ps"
    if {$loaded == 0 || $wns >= 0} {
      break
    }
  }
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

# whether a cell stands as a snapshot gives it, up to its threshold voltage flavor
# The platform's R, L and SL cells of one footprint have the same pins and routing
# obstructions and differ only in their implant layers (their LEF macros compared with
# the implant layers' names left out, all 212 of each flavor), so a cell that changed
# only its flavor in place keeps its wires and the wires over it: in run E11 the
# repair swapped 788 cells' flavor, and their nets and the nets over them would all
# have been routed again.
proc in_place {snapshot inst} {
  set name [$inst getName]
  if {![dict exists $snapshot $name]} {
    return 0
  }
  lassign [dict get $snapshot $name] master location orient
  return [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]
    && [footprint $master] eq [footprint [[$inst getMaster] getName]]}]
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
  set boxes [changed_boxes $snapshot]
  set found {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[wire_crosses $wire $boxes $row_height]} {
      lappend found [$net getName]
    }
  }
  puts "eco: [llength $found] routed nets pass over new, moved or resized cells"
  return $found
}

# boxes of the cells that are new, moved or resized to another footprint since a
# snapshot, by row, widened by a fifth of a site at both sides
proc changed_boxes {snapshot} {
  set row_height [ord::microns_to_dbu 0.27]
  set margin [ord::microns_to_dbu 0.054]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[in_place $snapshot $inst]} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    dict lappend boxes $row [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
  }
  return $boxes
}

# whether a wire has an M1 or M2 shape, or a V1 or V2 via, over one of the boxes
proc wire_crosses {wire boxes row_height} {
  set layers {M1 M2 V1 V2}
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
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
            return 1
          }
        }
      }
    }
  }
  return 0
}

# the shapes of a net's wire, one line each: layer or via name, then the box or the
# via's origin
proc wire_shapes {net} {
  set lines {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lines
  }
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set kind tech
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set kind block
        }
        set point [$path_shape cget -point]
        lappend lines [list via $kind [$via getName] [$point getX] [$point getY]]
      } else {
        lappend lines [list wire [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort -unique $lines]
}

# clock trunk nets held through a detailed route
# The router takes up parts of routed clock trunks when it repairs the wires around
# them, whatever their wire type: in run E9's first round it changed twelve shapes of
# clknet_1_0_0_clk and left its branch to clkbuf_2_0_0_clk/A open, and with the trunk's
# rule on it stalled at 25 markers on the same net (run E10). A special net is not
# routed, and the router reads its special wires as fixed shapes, so each held net
# gets its wire's shapes as special wires and is made special for the route; its own
# wire stays as it is, and its global route guides are dropped. Nets that lost their wires, or that pass over a new, moved or
# resized cell on M1 or M2, are routed as the others.
proc hold_nets {names snapshot rerouted} {
  set boxes [changed_boxes $snapshot]
  set row_height [ord::microns_to_dbu 0.27]
  set held {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [dict exists $rerouted $name] || [$net getWire] eq "NULL"} {
      puts "eco: $name is not held: no wire to hold"
      continue
    }
    if {[wire_crosses [$net getWire] $boxes $row_height]} {
      puts "eco: $name is not held: it passes over a new, moved or resized cell"
      continue
    }
    set shapes [wire_shapes $net]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - kind via_name x y
        if {$kind eq "tech"} {
          set via [[$::db getTech] findVia $via_name]
        } else {
          set via [$::block findVia $via_name]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape - layer_name x1 y1 x2 y2
        odb::dbSBox_create $swire [[$::db getTech] findLayer $layer_name] $x1 $y1 $x2 $y2 STRIPE
      }
    }
    # The router stops on the guides of a special net (DRT-0218), and it destroys
    # every wire that is not of type FIXED when it writes its result, special nets'
    # too: the guides go, and the wire is detached from its net for the route.
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    dict set held $name [list $wire $shapes]
  }
  puts "eco: [dict size $held] clock trunk nets held through the route: [dict keys $held]"
  # With the pin access that the frozen route stored, the router crashed writing the
  # access points of the held nets' pins (dbITerm::setAccessPoint, seen on a small
  # block). Before the first route of a session, the stored pin access is cleared, and
  # the router computes it again for every cell; later routes in the session keep the
  # router's own.
  if {[dict size $held] > 0 && ![info exists ::pin_access_cleared]} {
    clear_pin_access
    set ::pin_access_cleared 1
  }
  return $held
}

proc clear_pin_access {} {
  set last -1
  set masters {}
  foreach inst [$::block getInsts] {
    set index [$inst getPinAccessIdx]
    if {$index > $last} {
      set last $index
    }
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    for {set index 0} {$index <= $last} {incr index} {
      $master clearPinAccess $index
    }
  }
  set points 0
  foreach point [$::block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr points
  }
  puts "eco: stored pin access cleared: [dict size $masters] masters, indices up to $last, $points port access points"
}

# held nets back to ordinary nets; their wires must be as they were
proc release_nets {held} {
  dict for {name entry} $held {
    lassign $entry wire shapes
    set net [$::block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] eq "NULL"} {
      $wire attach $net
    }
    if {[wire_shapes $net] ne $shapes} {
      utl::error FLW 99 "held net $name came out of the route with other wires"
    }
  }
}

# nets whose pins changed since a snapshot lose their wires and are routed again
# A detailed route on a routed block can stop with DRT-1231 on a pin of a net that was
# not touched (runs X2 to X4, in the router's 2nd iteration, on pins that pin access
# had served). The wires of the nets named are taken out too, keeping their guides,
# and the route runs again, at most three times.
proc route_changed {snapshot touched drc_file} {
  foreach inst [$::block getInsts] {
    if {[in_place $snapshot $inst]} {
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
  set held [hold_nets $::held_net_names $snapshot $rerouted]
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
  release_nets $held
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
