source flow/open.tcl
set_thread_count $::env(THREADS)

# database in, new netlist and results out; ECO_DB may name a copy of an earlier stage
set eco_db [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/flow/final.odb"}]
set eco_netlist [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : "build/eco/src/build/flow/synth_keep/dpd_reconf.v"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/eco"}]
set rooms_file [expr {[info exists ::env(ECO_ROOMS)] ? $::env(ECO_ROOMS) : "build/flow/reports/eco_room.rpt"}]
set reports $eco_out/reports
file mkdir $reports

source flow/eco_common.tcl

# the frozen route's extracted parasitics, read after the patch for the nets that
# the change keeps
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "build/flow/final.spef"}]
eco_open $eco_db ""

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

# cells as routed: master and location, kept for the instance report
set as_routed [snapshot]
write_cells $as_routed $eco_out/frozen_cells.txt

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
# the patched database finds. Only the scan enable is held, as sign-off's equivalence
# holds it: with the test mode held too, the patch of run E6 took the reset
# synchronizer's register for the reset that the test mode bypasses, and sign-off
# found 43 registers behind that reset different (run S6).
set patch_file $eco_out/eco_patch.txt
exec python3 scripts/eco_netlist.py \
  --database $dump \
  --netlist $eco_netlist \
  --liberty {*}[concat $slow_libs $macro_libs] \
  --cut sample_data:0=u_regressor.feedback_i sample_data:16=u_regressor.feedback_q \
  --hold scan_en=0 \
  --inserted scan_out* \
  --tie-high {*}$tie_high \
  --tie-low {*}$tie_low \
  --out $patch_file >@ stdout 2>@ stderr

# The incremental global route stopped with an edge usage underflow (GRT-0229) in the
# global route stage of run G6, with the tree's trunk rule on. The clock nets keep
# their wires, so their rule is taken off before it. It starts before the patch, so
# that it takes up every net that the patch and the repair change.
# The nets with the rule are the tree's trunk, held through every detailed route
# (hold_nets).
set held_net_names {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend held_net_names [$net getName]
    $net setNonDefaultRule NULL
  }
}
set handle [open $eco_out/held_nets.txt w]
puts $handle [join $held_net_names "\n"]
close $handle
global_route -start_incremental

# apply the patch
set added {}
set touched_nets {}
set clock_pins {}
set removed {}
set kept_scan_pins 0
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
      # The patch moves every load of the registered read data to the gain stage,
      # the scan inputs of the chain flops after those registers too, which broke
      # chain 0 in run E6. Scan pins of frozen flops keep their nets.
      if {$pin in {SI SE} && [dict exists $as_routed $name]} {
        incr kept_scan_pins
        continue
      }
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
puts "patch: $kept_scan_pins scan pins of frozen flops kept on their nets"
# the patched netlist before placement, for a check of its function while the route runs
write_db $eco_out/patched.odb

# clock gates in SLVT, as the clock tree stage has them
foreach inst $added {
  if {[regexp {^(ICG\S+)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
  }
}

# first placement of the new cells
# Each cell starts at the mean of the placed pins on its nets, a few passes over the
# new cells. The rooms then take cells, those nearest a room first, up to half of the
# room's area with a site of padding on each cell, as the rooms were sized. The other
# cells stay where their pins put them and are legalized into the whitespace round
# them. In run E4 every cell went to its nearest room, the ring room took 473 cells and
# most of its area, and the detailed route stalled at 812 markers, all in that room.
# A room takes only cells whose pins put them within room_reach of it: in run E6 the
# rooms took cells from as far as 150 um, and the new nets ended up to 190 um long.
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
set room_fill 0.5
set room_reach [ord::microns_to_dbu 25.0]
set padding [expr {2 * [ord::microns_to_dbu 0.054]}]
set capacity {}
set used {}
dict for {room area} $rooms {
  lassign $area x1 y1 x2 y2
  dict set capacity $room [expr {$room_fill * ($x2 - $x1) * double($y2 - $y1)}]
  dict set used $room 0.0
}
set candidates {}
foreach inst $added {
  if {[dict exists $positions $inst]} {
    lassign [dict get $positions $inst] x y
  } else {
    lassign [dict get $rooms capture] x y
    dict set positions $inst [list $x $y]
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
  lappend candidates [list $inst $best $best_distance]
}
set core [$block getCoreArea]
set room_of {}
foreach candidate [lsort -integer -index 2 $candidates] {
  lassign $candidate inst room distance
  set master [$inst getMaster]
  lassign [dict get $positions $inst] x y
  set cell_area [expr {([$master getWidth] + $padding) * double([$master getHeight])}]
  if {$distance <= $room_reach && [dict get $used $room] + $cell_area <= [dict get $capacity $room]} {
    dict set used $room [expr {[dict get $used $room] + $cell_area}]
    lassign [dict get $rooms $room] x1 y1 x2 y2
  } else {
    set room outside
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x1 y1 x2 y2
  }
  set x [expr {min(max($x - [$master getWidth] / 2, $x1), $x2 - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, $y1), $y2 - [$master getHeight])}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend room_of $room $inst
}
dict for {room insts} $room_of {
  puts "room $room: [llength $insts] new cells"
}

# legalize with every routed cell held where it is
legalize $as_routed

# new clock pins on the nearest leaf of their tree
# A leaf that clocks an SRAM is taken only where no other leaf serves: the frozen
# block's insertion delay is 346.4 ps at SS against 350 ps, and its latest pins are
# the SRAMs' (run F5), so their leaves take no new load.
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
    set macro_leaf 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
        set macro_leaf 1
      }
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])
                        + $macro_leaf * [ord::microns_to_dbu 1000.0]}]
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

# scan links of the new flops
# Each new flop joins the chain of the nearest chain flop on its own clock leaf, right
# after it. The new flop takes over the scan input net of the next flop in the chain
# (or of the chain's output buffer), which takes the new flop's output in turn, so any
# hold buffers on that link stay in front of the new flop. Its enable moves from the
# port's net to that neighbour's leaf of the enable tree.
set chains_file [expr {[info exists ::env(ECO_CHAINS)] ? $::env(ECO_CHAINS) : "build/flow/reports/scan_chains_fix.txt"}]
set chains {}
set chain_domain {}
set chain_of {}
foreach line [read_lines $chains_file] {
  if {[regexp {^chain ([0-9]+) domain (\S+) length ([0-9]+)$} $line -> chain domain length]} {
    set current $chain
    dict set chains $chain {}
    dict set chain_domain $chain $domain
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $current $name
    dict set chain_of $name $current
  } else {
    utl::error FLW 100 "$chains_file: cannot read '$line'"
  }
}
set linked {}
foreach inst $added {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  foreach pin [$clock_net getITerms] {
    set other [$pin getInst]
    if {$other eq $inst || ![dict exists $chain_of [$other getName]]} {
      continue
    }
    set other_box [$other getBBox]
    set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 101 "no chain flop on [$clock_net getName], the clock leaf of [$inst getName]"
  }
  set chain [dict get $chain_of [$best getName]]
  set order [dict get $chains $chain]
  set index [lsearch -exact $order [$best getName]]
  if {$index == [llength $order] - 1} {
    set sink [[$block findInst scan_out_buffer_$chain] findITerm A]
  } else {
    set sink [[$block findInst [lindex $order [expr {$index + 1}]]] findITerm SI]
  }
  set scan_net [$sink getNet]
  set output [[$inst findITerm QN] getNet]
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $scan_net
  $sink disconnect
  $sink connect $output
  set enable [$inst findITerm SE]
  set port_enable [$enable getNet]
  set leaf_enable [[$best findITerm SE] getNet]
  $enable disconnect
  $enable connect $leaf_enable
  foreach net [list $scan_net $output $port_enable $leaf_enable] {
    dict set touched_nets [$net getName] 1
  }
  dict set chains $chain [linsert $order [expr {$index + 1}] [$inst getName]]
  dict set chain_of [$inst getName] $chain
  lappend linked "[$inst getName] chain $chain after [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um"
}
puts "scan links: [llength $linked] new flops"
puts [join $linked "\n"]
set handle [open $reports/scan_chains_eco.txt w]
dict for {chain order} $chains {
  puts $handle "chain $chain domain [dict get $chain_domain $chain] length [llength $order]"
  foreach name $order {
    puts $handle "  $name"
  }
}
close $handle

# repair on estimates, then one route of the patch and the repair together
# Every net that the patch and the scan links left alone keeps the frozen route's
# extraction. The changed and new nets are left out of the SPEF and carry a wire load
# of their pins' half perimeter at the signal wire's capacitance per micron, their
# resistance not modelled. In run E6 the new nets had no wire at all (EST-0027), the
# repair saw -68.2 ps and the extraction after the route -877.6 ps. Placement
# estimates cannot be used: the repair then estimates every net again (run E8 started
# its repair at -543.5 ps against -142.8 ps before it) and, with the incremental
# global route open, stopped on GRT-0703 in run E7. The nets that the repair itself
# makes or changes get the same wire loads, and the setup repair runs again on them
# (repair_setup).
# The margins stay under the frozen block's own worst slack, so that paths which the
# change does not reach are left as they are, and the round on extracted parasitics
# after the route mends what the estimates missed.
# Extraction rewrites the wires that it reads (odb::orderWires), and a database routed
# again after it diverged in run X1, so no extraction runs in this session.
# clock leaves that gained pins keep their extraction, as in run E6
set changed_nets [dict keys $touched_nets]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets [$net getName]
    }
  }
}
set handle [open $eco_out/changed_nets.txt w]
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
    puts $handle $name
  }
}
close $handle
exec python3 scripts/spef_subset.py $eco_spef $eco_out/changed_nets.txt $eco_out/kept.spef >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $eco_out/kept.spef
}
file delete $eco_out/kept.spef
set loaded 0
foreach name [read_lines $eco_out/changed_nets.txt] {
  incr loaded [hpwl_load [$block findNet $name]]
}
puts "wire loads on $loaded changed nets"
set patched [timing_summary]
puts "after the patch, before repair"
puts [join $patched "\n"]
repair_setup 5 10
repair_timing -hold -hold_margin 3
set repaired [timing_summary]
legalize $as_routed
set rerouted [route_changed $as_routed $touched_nets $reports/eco_drc.rpt]
set violations [drc_count $reports/eco_drc.rpt]
set unrouted [unrouted_count]
write_db $eco_out/route.odb

set report [open $reports/eco_route.rpt w]
puts $report "late change on $eco_db, routed"
puts $report "after the patch, before repair (estimates on the new nets)"
puts $report [join $patched "\n"]
puts $report "after repair (estimates on the new nets)"
puts $report [join $repaired "\n"]
puts $report "scan_links [llength $linked]"
puts $report "nets_rerouted [dict size $rerouted]"
puts $report "drc_violations $violations"
puts $report "unrouted_nets $unrouted"
close $report
set handle [open $eco_out/rerouted_nets.txt w]
puts $handle [join [dict keys $rerouted] "\n"]
close $handle
puts [exec cat $reports/eco_route.rpt]
# the repair round routes again where violations are left
if {$violations > 0 || $unrouted > 0} {
  utl::warn FLW 95 "the ECO route left $violations DRC violations and $unrouted unrouted nets"
}
