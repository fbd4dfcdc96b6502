source flow/open.tcl
source scripts/clock_report.tcl

# database in and out, under build/flow unless CTS_IN and CTS_OUT say otherwise
set stage_input [expr {[info exists ::env(CTS_IN)] ? $::env(CTS_IN) : "build/flow/place.odb"}]
set stage_output [expr {[info exists ::env(CTS_OUT)] ? $::env(CTS_OUT) : "build/flow"}]
set reports $stage_output/reports
file mkdir $reports

# slow and fast corners
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $stage_input
load_flow_constraints
source $platform/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform's clock wire estimate (51 ohm/um) is for thin layers. The tree is routed
# on M4 to M7, so it is sized with M5's resistance.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder gives macro sinks a tree of their own, balanced apart from the
# registers. The 22 SRAM clock pins are taken off clk here and put on leaf nets of
# the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "clk"} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off clk: [llength $sram_clock_pins]"

# clock cells in SLVT
# Built in LVT, the tree gave 341 to 476 ps of insertion at SS (run C1), against the
# specification's 350 ps. The clock buffers and clock gates are SLVT: the same tree
# swapped to SLVT read 57 ps less at the earliest sink. They are about 2% of the cells.
set clock_vt_suffix _ASAP7_75t_SL
set swapped_gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG\S+)_ASAP7_75t_[LR]$} $name -> base]} {
    $inst swapMaster [[ord::get_db] findMaster $base$clock_vt_suffix]
    incr swapped_gates
  }
}
puts "clock gates in SLVT: $swapped_gates"

# tree
clock_tree_synthesis \
  -root_buf BUFx24$clock_vt_suffix \
  -buf_list BUFx12$clock_vt_suffix \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# root buffer at the port
# The tree builder puts its root at the centre of its sinks, about 90 um from the clk
# pin on the south edge, so the port's driver charged that wire alone: the first
# buffer saw the edge 85 to 92 ps after the port (run C1 with its cells in SLVT). A
# buffer beside the pin drives the wire instead.
set clk_net [$block findNet clk]
set port_box [[lindex [$clk_net getBTerms] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24$clock_vt_suffix] clkbuf_port_clk]
set root_net [odb::dbNet_create $block clknet_port_clk]
$root_net setSigType CLOCK
set port_loads [$clk_net getITerms]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clk_net
[$root findITerm Y] connect $root_net
set core [$block getCoreArea]
$root setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$core yMin] + [ord::microns_to_dbu 0.54]}]
$root setPlacementStatus PLACED
puts "root buffer [$root getName] at the clk pin drives [llength $port_loads] loads of the tree"

# Leaf buffers of the ungated clk tree. The walk stops at clock gates, so that no SRAM
# is put behind one.
set leaves {}
set leaf_names {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers && $driver ne "NULL"} {
    lappend leaves [$driver getInst]
    lappend leaf_names [$net getName]
  }
}
puts "ungated leaf buffers of clk: [llength $leaves]"

# SRAM clock buffers
# Each SRAM gets a BUFx24 of its own on the row point nearest its clock pins, fed from
# the net that feeds the ungated leaf buffer nearest to that point. Where the pin
# channel holds no rows (in run F1 between transform banks 2 and 3 and between the
# coefficient banks), the buffer stands in the nearest row outside it, and the leaf is
# searched from there. Searched from the pin instead (run F1), transform banks 2 and 3
# were fed from a net 90 um away and clocked 348 and 356 ps at SS.
set clock_buffer [[ord::get_db] findMaster BUFx24$clock_vt_suffix]
set buffer_width [$clock_buffer getWidth]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  if {[$box xMax] - [$box xMin] >= $buffer_width} {
    lappend row_spans [list [$box xMin] [expr {[$box xMax] - $buffer_width}] [$box yMin] $site_width]
  }
}
set srams {}
set long_sram_nets {}
foreach iterm $sram_clock_pins {
  dict lappend srams [$iterm getInst] $iterm
}
dict for {sram pins} $srams {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set spot ""
  foreach span $row_spans {
    lassign $span low high row_y site_width
    set spot_x [expr {$low + (max(0, min($x, $high) - $low) / $site_width) * $site_width}]
    set distance [expr {abs($spot_x - $x) + abs($row_y - $y)}]
    if {$spot eq "" || $distance < [lindex $spot 2]} {
      set spot [list $spot_x $row_y $distance]
    }
  }
  lassign $spot buffer_x buffer_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $buffer_x) + abs($leaf_y - $buffer_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set source [[$nearest findITerm A] getNet]
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  if {[lindex $spot 2] > [ord::microns_to_dbu 20.0]} {
    lappend long_sram_nets $net
  }
  puts [format "%s: %d clock pins on %s, %.1f um from them, fed from %s, %.1f um from %s" [$sram getName] [llength $pins] [$buffer getName] [ord::dbu_to_microns [lindex $spot 2]] [$source getName] [ord::dbu_to_microns $best] [$nearest getName]]
}
global_connect
detailed_placement
lappend leaf_names {*}[lmap {sram pins} $srams {string cat clknet_sram_ [string map {. _} [$sram getName]]}]

# leaf buffers among their registers
# The tree builder puts a buffer whose sinks lie on both sides of a macro at the
# macro's edge. In run F1 four gated leaves of the residual slots stood west of factor
# bank 0 with their registers east of it, and after routing their far registers saw
# 63 to 90 ps of slew at TT against 30 to 45 ps estimated at SS. A leaf whose
# registers are split by a gap wider than 8 um gets a copy of its buffer for the
# smaller side, and every leaf buffer is put at the centre of its loads.
proc leaf_buffers {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        set registers -1
        break
      }
      if {[$master isSequential]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}
proc leaf_loads {leaf} {
  return [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
}
proc pin_point {iterm axis} {
  set box [$iterm getBBox]
  return [expr {$axis ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
}
proc load_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    incr sum_x [pin_point $iterm 0]
    incr sum_y [pin_point $iterm 1]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# gap along one axis: {width larger_side smaller_side}
proc widest_gap {loads axis} {
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [pin_point $iterm $axis]}]]
  set widest 0
  set cut 1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set first [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $cut end] {lindex $entry 0}]
  if {[llength $first] < [llength $second]} {
    return [list $widest $second $first]
  }
  return [list $widest $first $second]
}
proc split_leaf {leaf loads} {
  set block [ord::get_db_block]
  set index [incr ::split_leaves]
  set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$index]
  set copy_net [odb::dbNet_create $block clknet_split_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [load_centre $loads] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}
proc centre_leaf {leaf} {
  lassign [load_centre [leaf_loads $leaf]] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) > [ord::microns_to_dbu 6.0]} {
    $leaf setLocation $x $y
    incr ::moved_leaves
  }
}
set split_leaves 0
set moved_leaves 0
set leaf_gap [ord::microns_to_dbu 8.0]
set leaves_before [leaf_buffers]
foreach leaf $leaves_before {
  set loads [leaf_loads $leaf]
  foreach axis {0 1} {
    if {[llength $loads] < 4} {
      break
    }
    lassign [widest_gap $loads $axis] gap larger smaller
    if {$gap > $leaf_gap} {
      split_leaf $leaf $smaller
      break
    }
  }
  centre_leaf $leaf
}
puts "leaf buffers: [llength $leaves_before], $split_leaves split at a gap, $moved_leaves moved to the centre of their loads"
detailed_placement

# leaf slew
# Leaves whose registers see more than 28 ps at SS on placement parasitics are split
# across the longer side of their loads. Every leaf of run F1 that broke 60 ps at TT
# after routing read 30 ps or more here.
set leaf_slew 28.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set net_slews {}
foreach {pin is_macro} [clock_sinks] {
  if {$is_macro} {
    continue
  }
  set name [[[sta::sta_to_db_pin $pin] getNet] getName]
  set slew [get_property $pin slew_max]
  if {![dict exists $net_slews $name] || $slew > [dict get $net_slews $name]} {
    dict set net_slews $name $slew
  }
}
set slow_leaves 0
foreach leaf [leaf_buffers] {
  set name [[[$leaf findITerm Y] getNet] getName]
  set loads [leaf_loads $leaf]
  if {[llength $loads] < 2 || ![dict exists $net_slews $name] || [dict get $net_slews $name] <= $leaf_slew} {
    continue
  }
  set box [[[$leaf findITerm Y] getNet] getTermBBox]
  lassign [widest_gap $loads [expr {[$box dy] > [$box dx]}]] gap larger smaller
  split_leaf $leaf $smaller
  centre_leaf $leaf
  incr slow_leaves
}
puts "leaf buffers over $leaf_slew ps of slew at SS, split: $slow_leaves"
detailed_placement

# trunk rule
# The top four levels below the clk port get double width and spacing. With the rule
# on all 505 nets above the leaves, global routing kept overflowing, and it routed
# clean once the rule was taken off. The tree is built without a rule because
# repair_timing can stop on one (ODB-0445). The rule is set ahead of the balancing,
# so that the measurement sees the trunk as it will be routed.
# The width is three times the minimum: at twice, the wire ends were 48 nm wide on M4
# and M5, an even multiple of the minimum width, which the deck forbids (M4.W.3 twice
# on clknet_1_0_0_clk and M5.W.3 on clknet_0_clk, run S3). The clk port's own net
# takes no rule, since there the wide wire met the minimum-width pin in off-grid
# rectangles (Rect Only, runs R3 and S3).
create_ndr -name clock_trunk -spacing {*2} -width {*3}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
set level [list [$block findNet clk]]
for {set depth 0} {$depth < 4} {incr depth} {
  set next {}
  foreach net $level {
    if {![llength [$net getBTerms]]} {
      $net setNonDefaultRule $trunk_rule
      incr trunk_nets
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set level $next
}

# An SRAM whose buffer stands more than 20 um from its clock pins takes the rule on
# that net too. At transform banks 2 and 3 the 25 fF pin at the end of 41 and 52 um of
# wire cost 29 and 37 ps at SS with single width, and 12 and 16 ps less with the rule.
foreach net $long_sram_nets {
  $net setNonDefaultRule $trunk_rule
  incr trunk_nets
}
puts "nets with clock_trunk: $trunk_nets"

# balance by measurement
# The tree builder left its sinks 265 to 347 ps from the port at SS and the SRAM
# pins up to 437 ps (run C2). The late ones sat behind long wires: a level-5 buffer
# whose net spans 14 leaf buffers reached its far leaves 80 ps after its own output,
# as a BUFx24 too, and SRAM buffers stood 60 to 150 um from the nets that fed them.
# Three rounds at SS on placement parasitics, without derates, against the median
# register arrival M:
# - the leaf buffers (SRAM buffers included) whose sinks arrive later than M + 30 ps
#   (SRAMs M + 20 ps) are grouped by the net that feeds them, and each group gets a
#   copy of that net's driver, fed from the same input and placed halfway between
#   the driver and the group, as a repeater on the long wire (placed at the group's
#   centre instead, it left two SRAM pins at 355 and 364 ps, run C3);
# - a register earlier than M - 30 ps gets its leaf buffer in RVT, which is slower.
# Moving late leaves themselves one level up was tried: the upper nets took their
# load and the latest sink went from 437 to 425 ps, no better.
set_propagated_clock [all_clocks]
proc slow_clk_arrival {pin} {
  set arrivals [sink_arrivals $pin]
  if {![dict exists $arrivals {clk slow}]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals {clk slow}]]
}
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}
set big_buffer [[ord::get_db] findMaster BUFx24$clock_vt_suffix]
set clones 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  unset_timing_derate
  sta::worst_slack_cmd max
  set register_times {}
  set all_times {}
  set late_leaves {}
  set early {}
  foreach {pin is_macro} [clock_sinks] {
    set time [slow_clk_arrival $pin]
    if {$time eq ""} {
      continue
    }
    lappend all_times [list $pin $time $is_macro]
    if {!$is_macro} {
      lappend register_times $time
    }
  }
  set median [lindex [lsort -real $register_times] [expr {[llength $register_times] / 2}]]
  set slowed 0
  set groups {}
  foreach entry $all_times {
    lassign $entry pin time is_macro
    set leaf [clock_driver [sta::sta_to_db_pin $pin]]
    if {$leaf eq "NULL"} {
      continue
    }
    if {$time > $median + ($is_macro ? 20 : 30)} {
      set parent [clock_driver [$leaf findITerm A]]
      if {$parent ne "NULL" && [[$parent findITerm A] getNet] ne "NULL"} {
        set key [$parent getName]
        if {![dict exists $groups $key] || [lsearch -exact [dict get $groups $key] $leaf] < 0} {
          dict lappend groups $key $leaf
        }
      }
    } elseif {!$is_macro && $time < $median - 30 && [string match *$clock_vt_suffix [[$leaf getMaster] getName]]} {
      $leaf swapMaster [[ord::get_db] findMaster [string map [list $clock_vt_suffix _ASAP7_75t_R] [[$leaf getMaster] getName]]]
      incr slowed
    }
  }
  dict for {parent_name group} $groups {
    set parent [$block findInst $parent_name]
    set sum_x 0
    set sum_y 0
    foreach leaf $group {
      lassign [$leaf getLocation] leaf_x leaf_y
      incr sum_x $leaf_x
      incr sum_y $leaf_y
    }
    incr clones
    set clone [odb::dbInst_create $block $big_buffer clkbuf_balance_$clones]
    set net [odb::dbNet_create $block clknet_balance_$clones]
    $net setSigType CLOCK
    [$clone findITerm A] connect [[$parent findITerm A] getNet]
    [$clone findITerm Y] connect $net
    foreach leaf $group {
      set input [$leaf findITerm A]
      $input disconnect
      $input connect $net
    }
    # halfway between the driver and the leaves, as a repeater on the long wire
    lassign [$parent getLocation] parent_x parent_y
    $clone setLocation [expr {($parent_x + $sum_x / [llength $group]) / 2}] [expr {($parent_y + $sum_y / [llength $group]) / 2}]
    $clone setPlacementStatus PLACED
  }
  set times [lmap entry $all_times {lindex $entry 1}]
  puts [format "balance round %d: median %.1f ps, sinks %.1f to %.1f ps; %d groups of late leaves get a driver copy, %d leaf buffers slowed" \
    $round $median [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict size $groups] $slowed]
  detailed_placement
}

# tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $reports/cts_clock_built.rpt $reports/cts_clock_built_sinks.tsv

# constraints with the tree
# Port delays now count from the registers' mean clock arrival, which the SDC finds
# only once the tree is marked as built.
set ::clock_tree_built 1
load_flow_constraints
set_propagated_clock [all_clocks]

# Derates are not set per corner in one session. The SRAMs therefore take the fast
# corner's early scale at both corners, which only adds hold margin at SS.
set macro_cells [get_lib_cells [lmap name $macro_masters {string cat */ $name}]]
set_timing_derate -cell_delay -early 0.72 $macro_cells
set_timing_derate -cell_check -early 0.72 $macro_cells
estimate_parasitics -placement

# setup at SS, hold at SS and FF
set hold_margin 10
puts "before repair: setup [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
puts "after repair: setup [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
# The summary is kept as lines and written last: a report redirected to a file
# closes the Tcl channels that are open at the time.
set summary [list "clock tree, repaired, placement parasitics"]
foreach corner {slow fast} {
  lappend summary "$corner setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]"
  lappend summary "$corner setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]"
  lappend summary "$corner hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]"
  lappend summary "$corner hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
# last, since it removes the derates
set failures [clock_report $reports/cts_clock.rpt $reports/cts_clock_sinks.tsv]
lappend summary "clock_limit_failures $failures"
lappend summary "cells [llength [$block getInsts]]"
set report [open $reports/cts.rpt w]
puts $report [join $summary "\n"]
close $report
puts [exec cat $reports/cts.rpt]

write_db $stage_output/cts.odb
