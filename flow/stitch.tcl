source flow/open.tcl
read_db build/flow/gplace.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# clock port behind a flop, through clock gates, buffers and inverters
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
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops and ports in the fan-in of a data input, a few gates deep
proc fan_in {net depth} {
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
  # buffers and inverters cost no depth: the core reset's buffer tree hid the ring
  # node's reset synchronizer from a search of four gates (crossings, run S3)
  if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    return [concat $found [fan_in [[$inst findITerm A] getNet] $depth]]
  }
  if {$depth == 0} {
    return [lappend found $inst]
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[fan_in [$input getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# flops by clock domain
set domain_of [dict create]
set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk ring_clk}} {
    utl::error FLW 40 "[$inst getName] is clocked from '$port'"
  }
  dict set domain_of $inst $port
  dict lappend flops $port $inst
}

# A first synchronizer stage samples a reset input or a flop of the other domain, here
# through up to two gates (the reset's test bypass, say) and any buffers and
# inverters, and must not end a chain, since scan_out would then load its metastable
# output. Buffers cost no depth, since the core reset's buffer tree hid the ring
# node's reset synchronizer (D behind four buffers, an inverter and two gates from
# rst_n) from a search of four gates that counted them (crossings, run S3). Two gates
# is the depth: a search of four gates past buffers reached rst_n from 11,478 of the
# 13,678 flops through their reset gates and left chain 1 without another flop to end
# on (run W2's first start), and one gate missed that synchronizer. Payload registers
# that sample the other domain so near are caught too, which is harmless.
set first_stage [dict create]
dict for {inst port} $domain_of {
  foreach source [fan_in [[$inst findITerm D] getNet] 2] {
    if {$source in {rst_n ring_rst_n} || ([dict exists $domain_of $source] && [dict get $domain_of $source] ne $port)} {
      dict set first_stage $inst 1
    }
  }
}
puts "first synchronizer stages: [dict size $first_stage]"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a strip and down the east half, so that a chain starts and ends
# near its ports on the south edge.
proc serpentine {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [centre $inst] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lmap item [lrange $by_x 0 [expr {$half - 1}]] {list [lindex $item 0] [lindex [centre [lindex $item 0]] 1]}]]
  set down [lsort -integer -decreasing -index 1 [lmap item [lrange $by_x $half end] {list [lindex $item 0] [lindex [centre [lindex $item 0]] 1]}]]
  return [concat [lmap item $up {lindex $item 0}] [lmap item $down {lindex $item 0}]]
}

# core chains in the order of their scan_in ports along the south edge
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $ring_chain} {
    lappend core_chains [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
  }
}
set core_chains [lmap item [lsort -integer -index 1 $core_chains] {lindex $item 0}]

set core_flops [lmap item [lsort -integer -index 1 [lmap inst [dict get $flops clk] {list $inst [lindex [centre $inst] 0]}]] {lindex $item 0}]
set count [llength $core_flops]
set strips [llength $core_chains]
set orders [dict create]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * $count / $strips}]
  set last [expr {($strip + 1) * $count / $strips - 1}]
  dict set orders [lindex $core_chains $strip] [serpentine [lrange $core_flops $first $last]]
}
dict set orders $ring_chain [serpentine [dict get $flops ring_clk]]

set tie_low [$db findMaster [lindex $tie_low 0]]
set buffer [$db findMaster [lindex $min_buffer 0]]
set report [open build/flow/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [dict get $orders $chain]
  if {![llength $order]} {
    utl::error FLW 41 "chain $chain is empty"
  }

  # move the last flop that is no first stage to the end
  if {[dict exists $first_stage [lindex $order end]]} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stage [lindex $order $index]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 42 "chain $chain holds only first synchronizer stages"
    }
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
  }

  # scan_in to the first SI, each QN to the next SI
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The port was tied low in the netlist. Its driver is replaced by a buffer on the last QN.
  set port [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach pin [$port getITerms] {
    if {[$pin isOutputSignal]} {
      set old [$pin getInst]
      $pin disconnect
      set input [$old findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set tie [driver_of [$input getNet]]
        $input disconnect
        odb::dbInst_destroy $old
        if {$tie ne "NULL" && [[$tie getNet] getITermCount] == 1} {
          odb::dbInst_destroy [$tie getInst]
        }
      }
    }
  }
  set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  $driver setLocation [$box xMin] [expr {[[$block getCoreArea] yMin]}]
  $driver setPlacementStatus PLACED

  set domain [dict get $domain_of [lindex $order 0]]
  puts $report "chain $chain domain $domain length [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  puts "chain $chain: $domain, [llength $order] flops"
}
close $report
global_connect

save_stage stitch
