read_db $::env(DATABASE)
set block [ord::get_db_block]

# chain file
set chains [dict create]
set stream [open $::env(CHAINS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain ([0-9]+) domain (\S+) length ([0-9]+)$} $line -> chain domain length]} {
    dict set chains $chain [dict create domain $domain length $length flops {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict with chains $chain {
      lappend flops $name
    }
  } elseif {$line ne ""} {
    utl::error DFT 1 "$::env(CHAINS): cannot read '$line'"
  }
}
close $stream

set listed [dict create]
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  if {[llength $flops] != [dict get $entry length]} {
    utl::error DFT 2 "chain $chain lists [llength $flops] flops, its header says [dict get $entry length]"
  }
  foreach name $flops {
    if {[dict exists $listed $name]} {
      utl::error DFT 3 "$name is in chains [dict get $listed $name] and $chain"
    }
    dict set listed $name $chain
  }
}

# nets that carry scan_en unchanged: the port's net and every net behind buffers on it,
# since repair buffers the enable's fanout
set enable_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $enable_nets [$net getName]]} {
    continue
  }
  dict set enable_nets [$net getName] 1
  foreach pin [$net getITerms] {
    set cell [[[$pin getInst] getMaster] getName]
    if {[$pin isInputSignal] && [regexp {^(BUF|HB)} $cell]} {
      foreach output [[$pin getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# every flop a scan flop on scan_en, and in exactly one chain
set errors 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[string match SDFH* $cell]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
      puts "error: [$inst getName] has SE off scan_en"
      incr errors
    }
    if {![dict exists $listed [$inst getName]]} {
      puts "error: [$inst getName] is in no chain"
      incr errors
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    puts "error: [$inst getName] is a $cell without scan"
    incr errors
  }
}
foreach name [dict keys $listed] {
  if {[$block findInst $name] eq "NULL"} {
    puts "error: chain [dict get $listed $name] lists $name, which is not in the database"
    incr errors
  }
}
puts "scan flops [dict size $listed] in [dict size $chains] chains, $scan_flops in the database"
if {$errors} {
  utl::error DFT 4 "$errors scan errors"
}

# scan inputs and flop inputs behind a net, through buffers and inverters
proc scan_sinks {net inverted} {
  set found {}
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend found [list [$term getName] $inverted]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet] [expr {$inverted ^ [string match INV* $cell]}]]
        }
      }
    }
  }
  return $found
}

# each chain traced from scan_in to scan_out, against the chain file
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index 0
  while {1} {
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] != 1} {
      utl::error DFT 6 "chain $chain: after [expr {$index ? [lindex $flops [expr {$index - 1}]] : "scan_in"}] the chain reaches [llength $sinks] scan inputs"
    }
    lassign [lindex $sinks 0] sink inverted
    if {$inverted} {
      utl::error DFT 7 "chain $chain: an odd number of inverters before flop $index"
    }
    if {$sink eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $sink] || $index >= [llength $flops] || [$sink getName] ne [lindex $flops $index]} {
      set found [expr {[string match scan_out* $sink] ? $sink : [$sink getName]}]
      utl::error DFT 8 "chain $chain: flop $index is $found in the database and [lindex $flops $index] in the chain file"
    }
    set net [[$sink findITerm QN] getNet]
    incr index
  }
  if {$index != [llength $flops]} {
    utl::error DFT 9 "chain $chain: $index flops in the database, [llength $flops] in the chain file"
  }
}
puts "chains traced: [dict size $chains], as listed"

# The break is made in memory only. The chosen flop takes the input of the flop
# before it, which drops that flop from the chain.
if {[info exists ::env(BREAK_CHAIN)] && $::env(BREAK_CHAIN) ne ""} {
  set flops [dict get $chains $::env(BREAK_CHAIN) flops]
  set middle [expr {[llength $flops] / 2}]
  set skipped [$block findInst [lindex $flops [expr {$middle - 1}]]]
  set flop [$block findInst [lindex $flops $middle]]
  set net [[$skipped findITerm SI] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $net
  puts "broken: chain $::env(BREAK_CHAIN) skips [$skipped getName]"
}

# expected lengths for the testbench
set stream [open $::env(LENGTHS) w]
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $chains $chain]} {
    utl::error DFT 5 "chain $chain is missing from $::env(CHAINS)"
  }
  puts $stream [format %x [dict get $chains $chain length]]
}
close $stream

write_verilog $::env(NETLIST)
