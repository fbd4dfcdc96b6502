source flow/open.tcl
source scripts/clock_report.tcl

# slow and fast corners
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db build/flow/place.odb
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
# Each SRAM gets a leaf buffer of its own, fed from the net that feeds the nearest
# ungated leaf buffer, and balanced by measurement below. It is a BUFx24, since
# the pin channels hold no rows, and the buffers of the SRAMs whose pins face the
# core's edge stand 60 to 90 um from their pins.
set clock_buffer [[ord::get_db] findMaster BUFx24$clock_vt_suffix]
set srams {}
foreach iterm $sram_clock_pins {
  dict lappend srams [$iterm getInst] $iterm
}
dict for {sram pins} $srams {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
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

  # The buffer goes into the pin channel beside the clock pins, whose blockage is
  # soft, so that legalizing keeps it there. Put past the end of the macro instead
  # (run C1), the buffers of macros that end at the core's edge went to the far end,
  # up to 86 um from their pins, and their pins were clocked 50 to 100 ps late.
  set edges [$sram getBBox]
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu 3.0]
  set outside [expr {[$box xMin] - [$edges xMin] < [$edges xMax] - [$box xMax] ? -$step : $step}]
  set row_height [ord::microns_to_dbu 0.27]
  set buffer_y [expr {max([$core yMin], min($y, [$core yMax] - 4 * $row_height))}]
  $buffer setLocation [expr {$x + $outside}] $buffer_y
  $buffer setPlacementStatus PLACED
  puts "[$sram getName]: [llength $pins] clock pins on [$buffer getName], fed from [$source getName], [format %.1f [ord::dbu_to_microns $best]] um from [$nearest getName]"
}
global_connect
detailed_placement
lappend leaf_names {*}[lmap {sram pins} $srams {string cat clknet_sram_ [string map {. _} [$sram getName]]}]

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

# trunk rule
# The top four levels below the clk port get double width and spacing. With the rule
# on all 505 nets above the leaves, global routing kept overflowing, and it routed
# clean once the rule was taken off. The tree is built without a rule because
# repair_timing can stop on one (ODB-0445).
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
set level [list [$block findNet clk]]
for {set depth 0} {$depth < 4} {incr depth} {
  set next {}
  foreach net $level {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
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
puts "trunk nets with clock_trunk: $trunk_nets"

# tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report build/flow/reports/cts_clock_built.rpt build/flow/reports/cts_clock_built_sinks.tsv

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
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > build/flow/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > build/flow/reports/cts_hold.rpt
# last, since it removes the derates
set failures [clock_report build/flow/reports/cts_clock.rpt build/flow/reports/cts_clock_sinks.tsv]
lappend summary "clock_limit_failures $failures"
lappend summary "cells [llength [$block getInsts]]"
set report [open build/flow/reports/cts.rpt w]
puts $report [join $summary "\n"]
close $report
puts [exec cat build/flow/reports/cts.rpt]

save_stage cts
