# Post-route ECO on the routed database
# The last misses of the routed design are mended here, as a scripted ECO:
# - scan chains that end on a first synchronizer stage are reordered at their tail;
# - clock trunk nets with a double-width rule, whose wire ends are an even multiple
#   of the minimum width (M4.W.3 and M5.W.3 in run S3), are routed again at three
#   times the width, and the clk port's net at the pin's own width (the tree stage
#   now builds the trunk so, and then there is nothing to change);
# - slew, setup and hold are repaired on extracted parasitics.
# Unchanged cells are held and new and resized cells are legalized. Then every
# signal net loses its wires, keeps its guides, and the block is routed again whole.
# Extraction runs in separate sessions (flow/fix_extract.tcl), since it rewrites the
# wires it reads.
source flow/open.tcl

set block_report build/flow/reports/fix.rpt
set spef_before build/flow/fix_before.spef
set spef_after build/flow/fix_after.spef
file delete -force $block_report build/flow/fix_rejected.odb

# Repair needs a nearly clean route, since the router takes up every violation of the
# block again. A route with more than 100 violations is passed on unchanged.
set route_violations ""
set handle [open build/flow/reports/route.rpt]
foreach line [split [read $handle] "\n"] {
  regexp {^drc_violations (\d+)$} $line -> route_violations
}
close $handle
if {$route_violations eq ""} {
  utl::error FLW 81 "build/flow/reports/route.rpt gives no drc_violations line"
}
if {$route_violations > 100} {
  set report [open $block_report w]
  puts $report "post-route repair skipped: the detailed route has $route_violations DRC violations"
  close $report
  puts [exec cat $block_report]
  # file copy keeps the source's time, and make would then take fix.odb as older
  # than its hash and run the stage again (W2's final checks did)
  file copy -force build/flow/route.odb build/flow/fix.odb
  file mtime build/flow/fix.odb [clock seconds]
  file copy -force build/flow/reports/scan_chains.txt build/flow/reports/scan_chains_fix.txt
  exit 0
}

proc read_summary {file} {
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  return [split $text "\n"]
}

# extraction of the routed database, in a session of its own
exec env FIX_DB=build/flow/route.odb FIX_SPEF=$spef_before FIX_SUMMARY=build/flow/reports/fix_before.txt \
  openroad -exit -no_init flow/fix_extract.tcl > build/flow/logs/fix_extract_before.log 2>@1
set before [read_summary build/flow/reports/fix_before.txt]
puts [join $before "\n"]

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db build/flow/route.odb
set ::clock_tree_built 1
load_flow_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Derates are not set per corner in one session, so the SRAMs take the fast corner's
# early scale at both corners.
set macro_cells [get_lib_cells [lmap name $macro_masters {string cat */ $name}]]
set_timing_derate -cell_delay -early 0.72 $macro_cells
set_timing_derate -cell_check -early 0.72 $macro_cells
foreach corner {slow fast} {
  read_spef -corner $corner $spef_before
}

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]

# cells as routed: master and location
set as_routed {}
foreach inst [$block getInsts] {
  dict set as_routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# nets that lose their wires, whatever the reason
set changed_nets [dict create]
proc mark_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::changed_nets [$net getName] $net
  }
}

# The global router follows every netlist change from here on, and routes the changed
# nets again at the end.
global_route -start_incremental

# ---------------------------------------------------------------------------------
# scan chain tails
# The stitch stage looked for first synchronizer stages four gates deep with buffers
# counted, and the buffer tree of the core reset hid the ring node's reset
# synchronizer from it: chain 15 ended on u_ring.u_reset_sync.stage (crossings, run
# S3). Both stages now make the same test, two gates deep with buffers and inverters
# passed at no depth; here it is repeated on the routed netlist, and a chain that
# ends on a first stage gets its last other flop moved to the end.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set pin [driver_of $net]
    if {$pin eq "NULL"} {
      return ""
    }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# ports and flops behind a net, through any number of buffers and inverters and up to
# $depth other gates
proc sources_of {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach term [$net getBTerms] {
    lappend found [$term getName]
  }
  set pin [driver_of $net]
  if {$pin eq "NULL"} {
    return $found
  }
  set inst [$pin getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [lappend found $inst]
  }
  if {[is_repeater $inst]} {
    return [concat $found [sources_of [[$inst findITerm A] getNet] $depth]]
  }
  if {$depth == 0} {
    return $found
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[sources_of [$input getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}
proc is_first_stage {inst} {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  foreach source [sources_of [[$inst findITerm D] getNet] 2] {
    if {$source in {rst_n ring_rst_n}} {
      return 1
    }
    if {![string match "*_p_odb__dbInst" $source]} {
      continue
    }
    if {[string match SDFH* [[$source getMaster] getName]] && [clock_port [[$source findITerm CLK] getNet]] ne $port} {
      return 1
    }
  }
  return 0
}
# buffers left without loads are removed, back along their inputs
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    puts "scan ECO: removes [$inst getName], which has no load"
    dict unset ::changed_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    mark_net $input
    set net $input
  }
}

set chains {}
set chain_domain {}
set handle [open build/flow/reports/scan_chains.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain ([0-9]+) domain (\S+) length ([0-9]+)$} $line -> chain domain length]} {
    set current $chain
    dict set chains $chain {}
    dict set chain_domain $chain $domain
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $current $name
  }
}
close $handle
set reordered 0
dict for {chain order} $chains {
  set tail [$block findInst [lindex $order end]]
  if {![is_first_stage $tail]} {
    continue
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [$block findInst [lindex $order $index]]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 82 "chain $chain holds only first synchronizer stages"
  }
  set moved [$block findInst [lindex $order $index]]
  set next [$block findInst [lindex $order [expr {$index + 1}]]]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {$out_buffer eq "NULL"} {
    utl::error FLW 83 "chain $chain has no scan_out_buffer_$chain"
  }
  puts "scan ECO: chain $chain ends on first stage [$tail getName]; [$moved getName] moves to its end"
  set into_moved [[$moved findITerm SI] getNet]
  set next_si [$next findITerm SI]
  set old_path [$next_si getNet]
  set out_a [$out_buffer findITerm A]
  set tail_net [$out_a getNet]
  set moved_q [[$moved findITerm QN] getNet]
  # the flop after the moved one takes the moved one's scan input
  $next_si disconnect
  $next_si connect $into_moved
  # the moved flop follows the old tail, and drives the scan output
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect $tail_net
  $out_a disconnect
  $out_a connect $moved_q
  foreach net [list $into_moved $old_path $tail_net $moved_q] {
    mark_net $net
  }
  remove_dangling $old_path
  dict set chains $chain [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  incr reordered
}
set handle [open build/flow/reports/scan_chains_fix.txt w]
dict for {chain order} $chains {
  puts $handle "chain $chain domain [dict get $chain_domain $chain] length [llength $order]"
  foreach name $order {
    puts $handle "  $name"
  }
}
close $handle
puts "scan ECO: $reordered chains reordered at their tail"

# ---------------------------------------------------------------------------------
# timing repair
# Margins cover the nets that the repair creates, which it times on wire-load
# estimates (EST-0027) until they are routed and extracted.
# Runs X2 and X3 repaired slew (246 buffers), setup (129 cells resized, +9.8 ps) and
# hold (491 buffers), and their detailed route of the 1,412 changed nets stopped in
# its 2nd iteration both times, on the same pins without an access point (DRT-1231:
# u_solver.lane_slot[0]/SE and u_solver.u_boundary.x_i_pipe[1][6]/D), with and
# without a site of padding around the new cells. A route that stops so now runs
# again with the named pins' nets unrouted too (below). In run X6, on W2's route,
# the repair changed 97 cells and 192 nets; the route stopped on DRT-1231 in its 2nd
# iteration, routed again, stalled at 101 markers (shorts and spacing on M2 to M4)
# from the 3rd iteration to the 17th, and stopped on DRT-1231 again in the 18th.
# The repair is therefore followed by a detailed route of the whole block from its
# guides (below), as the closing notes of the sign-off tool describe for this stop.
# Margins of 15 ps leave room for the difference between the repaired estimate and
# the block routed again.
set repair_timing_after_route 1
set fix_setup_margin 15
set fix_hold_margin 15
if {$repair_timing_after_route} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $fix_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $fix_hold_margin
}

# ---------------------------------------------------------------------------------
# clock trunk rule
# The tree's trunk rule of double width and spacing left wire ends 48 nm wide on M4
# and M5, an even multiple of the minimum width, which the deck forbids (M4.W.3, M5.W.3
# on clknet_1_0_0_clk and clknet_0_clk, run S3). The trunk nets take a rule of three
# times the width instead, an odd multiple on every clock layer. The clk port's own
# net, where the wide wire met the minimum-width pin in off-grid rectangles (Rect
# Only, run R3), takes no rule.
# The tree stage now builds the trunk with that rule, and then this section finds
# no net with an even width.
proc even_width_rule {rule} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] % (2 * [$layer getWidth]) == 0} {
      return 1
    }
  }
  return 0
}
create_ndr -name clock_trunk_odd -spacing {*2} -width {*3}
set odd_rule [$block findNonDefaultRule clock_trunk_odd]
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"
      || !([even_width_rule $rule] || [llength [$net getBTerms]])} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    $net setNonDefaultRule NULL
  } else {
    $net setNonDefaultRule $odd_rule
  }
  lappend trunk_nets [$net getName]
  mark_net $net
}
puts "clock trunk: [llength $trunk_nets] nets routed again: $trunk_nets"

# ---------------------------------------------------------------------------------
# legalize with the routed cells held where they are
# A cell that only changed its threshold flavor keeps its footprint and pins, and so
# its wires.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}
# New and resized cells keep a site from their neighbours: in run X2 the router
# stopped in its 2nd iteration on pins of routed flops without an access point
# (DRT-1231), next to the repair's new cells.
set held {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $as_routed $name]
      && [footprint [lindex [dict get $as_routed $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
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
puts "legalized with a site of padding: [llength $padded] cells"
check_placement -verbose

# nets whose pins changed: those of new, moved or resized cells
set changed_cells 0
set flavor_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $as_routed $name]} {
    lassign [dict get $as_routed $name] old_master location orient
    if {$old_master eq $master && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
    if {[footprint $old_master] eq [footprint $master] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      incr flavor_swaps
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    mark_net [$iterm getNet]
  }
}
# Nothing to route: the routed database goes on as it is, without rail end taps
# (below), since a detailed route of
# an unchanged block still sweeps it whole (28.5 minutes for its 0th iteration in
# probe A, the detailed routing record).
if {$changed_cells == 0 && $flavor_swaps == 0 && [dict size $changed_nets] == 0} {
  set report [open $block_report w]
  puts $report "post-route ECO: no change (timing repair [expr {$repair_timing_after_route ? "on" : "off"}])"
  puts $report "before"
  puts $report [join $before "\n"]
  puts $report "scan_chains_reordered $reordered"
  puts $report "trunk_nets_rerouted [llength $trunk_nets]"
  puts $report "flavor_swaps $flavor_swaps"
  puts $report "rerouted_nets 0"
  puts $report "drc_violations $route_violations"
  close $report
  puts [exec cat $block_report]
  file copy -force build/flow/route.odb build/flow/fix.odb
  file mtime build/flow/fix.odb [clock seconds]
  file delete $spef_before
  exit 0
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "post-route repair: $changed_cells cells new, resized or moved, $flavor_swaps flavor swaps in place; [dict size $changed_nets] nets changed"
global_route -end_incremental
# An incremental detailed route of the changed nets among the routed ones stalled at
# 101 markers and stopped on DRT-1231 (run X6). Every signal net loses its wires and
# keeps its guides, and the block is routed again whole, as in the route stage.
# Clock nets keep the wires of the route stage, unless the repair changed their pins:
# in run W8 the whole-block route fell from 25,586 markers to 9 in six iterations and
# then held at nine Rect Only markers on M4 of the clock trunk (clknet_0_clk and
# clknet_1_0_0_clk, wires three times the minimum width) through the 17th iteration,
# where the route stage had routed the same trunk nets clean.
# The trunk nets, those with a non-default rule, are also held through the route as
# special wires (hold_nets, as in the late change's ECO): in run W9, with every clock
# net's wires kept but not held, the route ended with 12 markers, all Metal Spacing to
# the rails at M1 and M2 on five of the six trunk nets, wires that the route stage had
# left clean; with those five routed again among the others it stood at 29 markers
# (Rect Only on M4 among them) in its 8th iteration.
set reroute_all 1
set clock_nets_kept 0
if {$reroute_all} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_nets [$net getName]]} {
      incr clock_nets_kept
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set changed_nets [$net getName] $net
  }
  puts "post-route repair: every signal net is routed again ([dict size $changed_nets] nets); $clock_nets_kept clock nets keep their wires"
}
source flow/eco_common.tcl
set trunk_rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
    lappend trunk_rule_nets [$net getName]
  }
}

# ---------------------------------------------------------------------------------
# rail end taps (flow/rail_taps.tcl)
# Ends of the rails far from a tap get a stack of their own, before the route, so that
# the route takes them as fixed shapes. The kept clock nets that a stack needed the
# room of, none of them the trunk, are routed again with the signal nets.
source flow/rail_taps.tcl
set rail_taps [rail_end_taps $trunk_rule_nets]
foreach name [dict get $rail_taps ripped] {
  dict set changed_nets $name [$block findNet $name]
  incr clock_nets_kept -1
}
set rail_tap_lines [list \
  "rail_ends_far [dict get $rail_taps ends]" \
  "rail_end_taps VDD [dict get $rail_taps VDD] VSS [dict get $rail_taps VSS]" \
  "rail_ends_without_tap [dict get $rail_taps without]" \
  "clock_nets_routed_for_taps [llength [dict get $rail_taps ripped]]"]
foreach name {VDD VSS} {
  check_power_grid -net $name
}
# no cell may stand on a layer that a new stack blocks (DPL-0010)
check_placement -verbose

# the changed database before its route, for probes of the router
write_db build/flow/fix_pre_route.odb
set held [hold_nets $trunk_rule_nets $as_routed $changed_nets]

# A detailed route on a routed block can stop with DRT-1231 on a pin of a net that
# was not touched: runs X2 to X4 stopped so in the router's 2nd iteration, on pins
# that pin access had served. The wires of the nets named are taken out too, keeping
# their guides, and the route runs again, at most three times. A router that stops
# for good leaves the routed database unchanged: the stage passes the route on, with
# the chains as stitched, and its report says why.
# Each route ends at its 14th iteration: the routes of this block that came clean
# did so within ten (R4 to R7, X8, X9), and W8's fix stage spent its 6th to 17th
# iterations on the same nine markers.
set fix_route_end_iter 14
set fix_drc build/flow/reports/fix_drc.rpt
proc route_with_retries {drc_file} {
  set stopped ""
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -drc_report_iter_step 5 \
      -droute_end_iter $::fix_route_end_iter -save_guide_updates -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
    if {![llength $pins] || $attempt == 3} {
      set stopped "attempt $attempt: $message"
      break
    }
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 84 "DRT-1231 names $pin, whose instance is not in the block"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set ::changed_nets [$net getName] $net
      puts "fix: route attempt $attempt stopped on $pin without an access point; [$net getName] loses its wires too"
    }
  }
  puts "fix: detailed route attempts $attempt"
  return [list $attempt $stopped]
}
# the router's markers, each opened by its violation type, and the nets they name
proc read_markers {drc_file} {
  set count 0
  set nets {}
  if {[file exists $drc_file]} {
    set handle [open $drc_file]
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if {[string match "violation type:*" $line]} {
        incr count
      } elseif {[string match "srcs:*" $line]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
          if {$name ni $nets} {
            lappend nets $name
          }
        }
      }
    }
    close $handle
  }
  return [list $count $nets]
}

lassign [route_with_retries $fix_drc] attempt route_stopped
# A route that ends with a few markers gets one more round: the nets that its markers
# name lose their wires, keeping their guides, and are routed again among the others.
set marker_rounds {}
if {$route_stopped eq ""} {
  lassign [read_markers $fix_drc] first_markers first_nets
  lappend marker_rounds "route_markers $first_markers"
  if {$first_markers > 0 && $first_markers <= 100 && [llength $first_nets]} {
    file copy -force $fix_drc build/flow/reports/fix_drc_first.rpt
    set ripped {}
    foreach name $first_nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set changed_nets $name $net
      lappend ripped $name
    }
    puts "fix: $first_markers markers after the route; routed again: $ripped"
    lappend marker_rounds "marker_nets_routed_again [llength $ripped]: $ripped"
    lassign [route_with_retries $fix_drc] second_attempt route_stopped
    incr attempt $second_attempt
    if {$route_stopped eq ""} {
      lappend marker_rounds "second_route_markers [lindex [read_markers $fix_drc] 0]"
    }
  }
}
# The routed database goes on unchanged, with the chains as stitched, and the report
# says why and gives the figures of the rejected repair where it has them.
proc pass_route_on {reason lines} {
  set report [open $::block_report w]
  puts $report "post-route ECO rejected: $reason"
  puts $report "the routed database goes on unchanged"
  foreach line $lines {
    puts $report $line
  }
  close $report
  puts [exec cat $::block_report]
  file copy -force build/flow/route.odb build/flow/fix.odb
  file mtime build/flow/fix.odb [clock seconds]
  file copy -force build/flow/reports/scan_chains.txt build/flow/reports/scan_chains_fix.txt
  exit 0
}
if {$route_stopped ne ""} {
  pass_route_on "route stopped: $route_stopped" {}
}
release_nets $held
lappend marker_rounds "trunk_nets_held [dict size $held]"

set violations [lindex [read_markers $fix_drc] 0]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set cells [llength [$block getInsts]]

# The repair is kept only where it is no worse than the route on each measure: DRC
# violations, unrouted nets, and (below) the worst of setup at SS and hold at FF on
# extracted parasitics. Otherwise it is kept aside as fix_rejected.odb and the route
# goes on, so that a whole run still reaches sign-off.
set route_lines [concat [list "drc_violations $violations" "unrouted_nets $unrouted" "route_attempts $attempt" \
  "changed_cells $changed_cells" "rerouted_nets [dict size $changed_nets]" "clock_nets_kept $clock_nets_kept"] \
  $rail_tap_lines $marker_rounds]
if {$violations > $route_violations || $unrouted > 0} {
  write_db build/flow/fix_rejected.odb
  pass_route_on "the route after repair has $violations DRC violations (the route had $route_violations) and $unrouted unrouted nets" $route_lines
}
save_stage fix

# extraction of the repaired database, in a session of its own
exec env FIX_DB=build/flow/fix.odb FIX_SPEF=$spef_after FIX_SUMMARY=build/flow/reports/fix_after.txt FIX_PATHS=build/flow/reports/fix \
  openroad -exit -no_init flow/fix_extract.tcl > build/flow/logs/fix_extract_after.log 2>@1
set after [read_summary build/flow/reports/fix_after.txt]
proc worst_slack {lines} {
  set worst ""
  foreach line $lines {
    if {[regexp {^(slow setup|fast hold)_wns_ps (\S+)$} $line -> kind value]} {
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 85 "a timing summary of the fix stage gives no setup or hold slack"
  }
  return $worst
}
set worst_before [worst_slack $before]
set worst_after [worst_slack $after]
if {$worst_after < $worst_before} {
  file rename -force build/flow/fix.odb build/flow/fix_rejected.odb
  pass_route_on "worst slack $worst_after ps after repair, $worst_before ps before" \
    [concat [list before] $before [list after] $after $route_lines]
}

set report [open $block_report w]
puts $report "post-route ECO, extracted parasitics (timing repair [expr {$repair_timing_after_route ? "on" : "off"}])"
puts $report "before"
puts $report [join $before "\n"]
puts $report "after"
puts $report [join $after "\n"]
puts $report "scan_chains_reordered $reordered"
puts $report "trunk_nets_rerouted [llength $trunk_nets]"
puts $report "changed_cells $changed_cells"
puts $report "flavor_swaps $flavor_swaps"
puts $report "rerouted_nets [dict size $changed_nets]"
puts $report "route_attempts $attempt"
puts $report "clock_nets_kept $clock_nets_kept"
foreach line [concat $rail_tap_lines $marker_rounds] {
  puts $report $line
}
puts $report "drc_violations $violations"
puts $report "unrouted_nets $unrouted"
puts $report "cells $cells"
close $report
puts [exec cat $block_report]
file delete $spef_before $spef_after
