# Rail end taps, for the fix stage
# The grid stage taps each rail at one strap column of its net in three, every 16.2 um,
# at the strap's middle. A rail that ends at a macro, a pin channel or the core's edge
# is fed from one side only, and its end can lie up to 16.2 um from the nearest tap:
# sign-off's static drop on run W10's frozen database was 3.65% on VSS (at most 3%),
# at a BUFx24 clock leaf driver and its load inverter on the last 1.5 um of a VSS rail
# whose one tap stood 16.3 um away, a strap over the rail's end but its middle past it.
# At the same buffer the VDD rail's end, 13.6 um from its tap, read 2.86%. A rail's
# middle spans are fed from both sides, so the middle of a span sees the drop of a
# dead end a quarter of the tap pitch (4.05 um) long. A rail end farther than one
# strap pitch (5.4 um) from its nearest tap gets one more stack of the grid stage's
# kind, on the M3 track nearest the end under a strap of its net, within half the tap
# pitch (8.1 um) of the end and at least half a strap pitch nearer to it than the old
# tap. A track whose stack comes within twice a layer's spacing of a wire that the
# route keeps, or of another stack's pads, is passed over for the next, and so is a
# track whose M2 via lies within a site of a cell with M2 or M3 shapes of its own (the
# flops): the placement check takes such a cell under a supply via as placed on a
# blocked layer (DPL-0010, 522 cells in the finish stage of W10's first run with
# these taps), and the placer had kept those cells clear of the grid's stacks.
#
# rail_end_taps runs on a database whose signal nets have lost their wires: only the
# clock nets' kept wires and the supply nets are looked at. It returns the counts.
# The stack's shapes are those of the stack procedure in flow/grid.tcl, which the
# grid stage keeps as its own copy, since a change to that file would redo every
# stage from the grid on.

set rail_pad_width [dict create M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.040]
set rail_pad_length [dict create M3 0.040 M4 0.090 M5 0.090 M6 0.072 M7 0.072 M8 0.190]
set rail_vertical [dict create M3 1 M4 0 M5 1 M6 0 M7 1 M8 0]

proc rail_dbu {microns} {
  return [expr {round($microns * [$::block getDbUnitsPerMicron])}]
}

proc rail_track_near {layer value axis} {
  set grid [$::block findTrackGrid [[$::block getTech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr {$origin + $step * round(double($value - $origin) / $step)}]
}

# a pad from (x1, y1) to (x2, y2), which differ along the layer's direction
proc rail_pad {layer x1 y1 x2 y2} {
  set half [rail_dbu [expr {[dict get $::rail_pad_width $layer] / 2}]]
  set length [rail_dbu [dict get $::rail_pad_length $layer]]
  if {[dict get $::rail_vertical $layer]} {
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    set grow [expr {max(0, ($length - ($high - $low)) / 2)}]
    return [list box $layer [expr {$x1 - $half}] [expr {$low - $grow}] [expr {$x1 + $half}] [expr {$high + $grow}]]
  }
  set low [expr {min($x1, $x2)}]
  set high [expr {max($x1, $x2)}]
  set grow [expr {max(0, ($length - ($high - $low)) / 2)}]
  return [list box $layer [expr {$low - $grow}] [expr {$y1 - $half}] [expr {$high + $grow}] [expr {$y1 + $half}]]
}

# the shapes of a stack from the M2 rail at (x, y) up to the M9 strap above it
proc rail_stack_shapes {x y} {
  set x3 [rail_track_near M3 $x x]
  set x5 [rail_track_near M5 $x3 x]
  set x7 [rail_track_near M7 $x5 x]
  set y4 [rail_track_near M4 $y y]
  set y6 [rail_track_near M6 $y4 y]
  set y8 [rail_track_near M8 $y6 y]
  return [list \
    [list via VIA23 $x3 $y] [rail_pad M3 $x3 $y $x3 $y4] \
    [list via VIA34 $x3 $y4] [rail_pad M4 $x3 $y4 $x5 $y4] \
    [list via VIA45 $x5 $y4] [rail_pad M5 $x5 $y4 $x5 $y6] \
    [list via VIA56 $x5 $y6] [rail_pad M6 $x5 $y6 $x7 $y6] \
    [list via VIA67 $x7 $y6] [rail_pad M7 $x7 $y6 $x7 $y8] \
    [list via VIA78 $x7 $y8] [rail_pad M8 $x7 $y8 $x7 $y8] \
    [list via VIA89 $x7 $y8]]
}

# metal boxes of a via at (x, y), as {layer x1 y1 x2 y2}
proc rail_via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# metal boxes of a shape list as rail_stack_shapes returns it
proc rail_shape_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      lappend boxes {*}[rail_via_boxes [[$::block getTech] findVia $name] $x $y]
    } else {
      lappend boxes [lrange $shape 1 end]
    }
  }
  return $boxes
}

# obstacles, binned by kind and layer and 2 um square
proc rail_add_obstacle {owner layer x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $::rail_bin}]} {$bx <= $x2 / $::rail_bin} {incr bx} {
    for {set by [expr {$y1 / $::rail_bin}]} {$by <= $y2 / $::rail_bin} {incr by} {
      dict lappend ::rail_obstacles "$layer,$bx,$by" [list $x1 $y1 $x2 $y2 $owner]
    }
  }
}

# the owners of the obstacles that boxes come near: net names, or supply
proc rail_conflicts {boxes} {
  set owners {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set bloat [dict get $::rail_bloat $layer]
    set x1 [expr {$x1 - $bloat}]
    set y1 [expr {$y1 - $bloat}]
    set x2 [expr {$x2 + $bloat}]
    set y2 [expr {$y2 + $bloat}]
    for {set bx [expr {$x1 / $::rail_bin}]} {$bx <= $x2 / $::rail_bin} {incr bx} {
      for {set by [expr {$y1 / $::rail_bin}]} {$by <= $y2 / $::rail_bin} {incr by} {
        if {![dict exists $::rail_obstacles "$layer,$bx,$by"]} {
          continue
        }
        foreach other [dict get $::rail_obstacles "$layer,$bx,$by"] {
          lassign $other ox1 oy1 ox2 oy2 owner
          if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1 && $owner ni $owners} {
            lappend owners $owner
          }
        }
      }
    }
  }
  return $owners
}

proc rail_near {needed x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $::rail_bin - 1}]} {$bx <= $x2 / $::rail_bin + 1} {incr bx} {
    for {set by [expr {$y1 / $::rail_bin - 1}]} {$by <= $y2 / $::rail_bin + 1} {incr by} {
      if {[dict exists $needed $bx,$by]} {
        return 1
      }
    }
  }
  return 0
}

proc rail_end_taps {held_names} {
  set tech [$::block getTech]
  set m2 [$tech findLayer M2]
  set rail_width [rail_dbu 0.018]
  set limit [rail_dbu $::strap_pitch]
  set window [rail_dbu [expr {$::rail_stagger * $::strap_pitch / 2.0}]]
  set apart [rail_dbu [expr {$::strap_pitch / 2.0}]]
  set edge [rail_dbu 0.2]
  set strap_margin [rail_dbu 0.1]
  set ::rail_bin [rail_dbu 2]
  set ::rail_bloat [dict create]
  foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
    set bloat [expr {2 * [[$tech findLayer $layer] getSpacing]}]
    dict set ::rail_bloat $layer $bloat
    dict set ::rail_bloat supply:$layer $bloat
  }
  set m3_grid [$::block findTrackGrid [$tech findLayer M3]]
  lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_step

  # rails, taps and straps of each net
  foreach name {VDD VSS} {
    set rails($name) {}
    set taps($name) [dict create]
    set straps($name) {}
    foreach swire [[$::block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via ne "NULL" && [$via getName] eq "VIA23"} {
            dict lappend taps($name) [expr {([$shape yMin] + [$shape yMax]) / 2}] [expr {([$shape xMin] + [$shape xMax]) / 2}]
          }
          continue
        }
        set layer [$shape getTechLayer]
        if {$layer eq $m2 && [$shape getDY] == $rail_width} {
          lappend rails($name) [list [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        } elseif {[$layer getName] eq "M9"} {
          lappend straps($name) [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }

  # the rail ends to tap, each with its candidate positions, nearest the end first
  set ends {}
  foreach name {VDD VSS} {
    foreach rail $rails($name) {
      lassign $rail left right y
      set xs {}
      if {[dict exists $taps($name) $y]} {
        foreach x [dict get $taps($name) $y] {
          if {$x >= $left && $x <= $right} {
            lappend xs $x
          }
        }
      }
      if {$xs eq ""} {
        continue
      }
      set xs [lsort -integer $xs]
      foreach side {left right} {
        if {$side eq "left"} {
          set distance [expr {[lindex $xs 0] - $left}]
          set low [expr {$left + $edge}]
          set high [expr {min($left + $window, [lindex $xs 0] - $apart)}]
        } else {
          set distance [expr {$right - [lindex $xs end]}]
          set low [expr {max($right - $window, [lindex $xs end] + $apart)}]
          set high [expr {$right - $edge}]
        }
        if {$distance <= $limit} {
          continue
        }
        set candidates {}
        foreach strap $straps($name) {
          lassign $strap x1 x2
          set first [expr {max($low, $x1 + $strap_margin)}]
          set last [expr {min($high, $x2 - $strap_margin)}]
          set track [expr {$m3_origin + $m3_step * int(ceil(double($first - $m3_origin) / $m3_step))}]
          for {} {$track <= $last} {incr track $m3_step} {
            set shapes [rail_stack_shapes $track $y]
            # the top via must stand under the strap
            lassign [lindex $shapes end] - - x7
            if {$x7 < $x1 + $strap_margin || $x7 > $x2 - $strap_margin} {
              continue
            }
            set from_end [expr {$side eq "left" ? $track - $left : $right - $track}]
            lappend candidates [list $from_end $track $shapes]
          }
        }
        lappend ends [list $name $y $side $distance [lsort -integer -index 0 $candidates]]
      }
    }
  }

  # obstacles near the candidates: the wires that the route keeps, and the supply
  # shapes of both nets from M3 to M8 (the stacks' pads)
  set ::rail_obstacles [dict create]
  set needed [dict create]
  foreach end $ends {
    foreach candidate [lindex $end 4] {
      lassign $candidate - track
      dict set needed [expr {$track / $::rail_bin}],[expr {[lindex $end 1] / $::rail_bin}] 1
    }
  }
  # cells whose masters have M2 or M3 shapes, a site wider on each side
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set blocked_masters [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    if {![dict exists $blocked_masters $master_name]} {
      set uses 0
      set shapes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend shapes {*}[$mpin getGeometry]
        }
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in {M2 M3}} {
          set uses 1
          break
        }
      }
      dict set blocked_masters $master_name $uses
    }
    if {[dict get $blocked_masters $master_name]} {
      set box [$inst getBBox]
      set x1 [expr {[$box xMin] - $site_width}]
      set x2 [expr {[$box xMax] + $site_width}]
      if {[rail_near $needed $x1 [$box yMin] $x2 [$box yMax]]} {
        rail_add_obstacle [$inst getName] cell $x1 [$box yMin] $x2 [$box yMax]
      }
    }
  }
  dict set ::rail_bloat cell 0

  set kept_nets 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    incr kept_nets
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - kind via_name x y
        set via [expr {$kind eq "tech" ? [$tech findVia $via_name] : [$::block findVia $via_name]}]
        set boxes [rail_via_boxes $via $x $y]
      } else {
        set boxes [list [lrange $shape 1 end]]
      }
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {[dict exists $::rail_bloat $layer] && [rail_near $needed $x1 $y1 $x2 $y2]} {
          rail_add_obstacle [$net getName] $layer $x1 $y1 $x2 $y2
        }
      }
    }
  }
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            continue
          }
          set boxes [rail_via_boxes $via [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        } else {
          set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        foreach box $boxes {
          lassign $box layer x1 y1 x2 y2
          if {$layer in {M3 M4 M5 M6 M7 M8} && [rail_near $needed $x1 $y1 $x2 $y2]} {
            rail_add_obstacle supply supply:$layer $x1 $y1 $x2 $y2
          }
        }
      }
    }
  }

  # One stack for each end, on its first free track. Where no track is free, the first
  # track that only kept clock wires block takes the stack, and those nets lose their
  # wires and are routed again with the others; nets in held_names are never so taken.
  set added [dict create VDD 0 VSS 0]
  set without 0
  set ripped {}
  foreach name {VDD VSS} {
    set wire($name) [odb::dbSWire_create [$::block findNet $name] ROUTED]
  }
  foreach end $ends {
    lassign $end name y side distance candidates
    set placed 0
    set fallback {}
    foreach candidate $candidates {
      lassign $candidate - track shapes
      set boxes [rail_shape_boxes $shapes]
      set pads {}
      foreach box $boxes {
        if {[lindex $box 0] in {M3 M4 M5 M6 M7 M8}} {
          lappend pads [list supply:[lindex $box 0] {*}[lrange $box 1 end]]
        }
      }
      # the M2 via's box against the cells that may not lie under it
      lassign [lindex $shapes 0] - - via_x via_y
      set via_boxes [rail_via_boxes [$tech findVia VIA23] $via_x $via_y]
      set cell_box [list cell \
        [tcl::mathfunc::min {*}[lmap box $via_boxes {lindex $box 1}]] \
        [tcl::mathfunc::min {*}[lmap box $via_boxes {lindex $box 2}]] \
        [tcl::mathfunc::max {*}[lmap box $via_boxes {lindex $box 3}]] \
        [tcl::mathfunc::max {*}[lmap box $via_boxes {lindex $box 4}]]]
      if {[llength [rail_conflicts [list $cell_box]]]} {
        continue
      }
      set owners {}
      foreach owner [concat [rail_conflicts $boxes] [rail_conflicts $pads]] {
        if {$owner ni $ripped && $owner ni $owners} {
          lappend owners $owner
        }
      }
      if {[llength $owners]} {
        set takeable [expr {$fallback eq ""}]
        foreach owner $owners {
          if {$owner eq "supply" || $owner in $held_names} {
            set takeable 0
          }
        }
        if {$takeable} {
          set fallback [list $candidate $boxes $pads $owners]
        }
        continue
      }
      set fallback [list $candidate $boxes $pads {}]
      break
    }
    if {$fallback ne ""} {
      lassign $fallback candidate boxes pads owners
      lassign $candidate - track shapes
      foreach owner $owners {
        set net [$::block findNet $owner]
        set net_wire [$net getWire]
        if {$net_wire ne "NULL"} {
          odb::dbWire_destroy $net_wire
        }
        lappend ripped $owner
      }
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape - via_name x vy
          odb::dbSBox_create $wire($name) [$tech findVia $via_name] $x $vy STRIPE
        } else {
          lassign $shape - layer x1 y1 x2 y2
          odb::dbSBox_create $wire($name) [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
        }
      }
      # the new stack is an obstacle to the later ones
      foreach pad $pads {
        rail_add_obstacle supply {*}$pad
      }
      dict incr added $name
      set placed 1
    }
    if {!$placed} {
      incr without
      puts "rail taps: $name rail at y [expr {$y / 1000.0}] um, $side end [expr {$distance / 1000.0}] um from its tap: no track"
    }
  }
  puts "rail taps: [llength $ends] rail ends farther than [expr {$limit / 1000.0}] um from a tap; stacks added: VDD [dict get $added VDD], VSS [dict get $added VSS]; ends without a track: $without; kept wires of $kept_nets nets looked at, [llength $ripped] of them routed again: $ripped"
  return [dict create ends [llength $ends] VDD [dict get $added VDD] VSS [dict get $added VSS] without $without ripped $ripped]
}
