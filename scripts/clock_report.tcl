# Insertion delay is the late arrival of the rising clock edge at a sink, from the
# clock's source, and skew is the spread of that arrival over every sink of the
# clock at one corner. Sinks are register clock pins and SRAM clock pins. Clock
# gates are left out because they drive the tree and are not its end points.
# Both are nominal figures, as a tree is specified: clock_report removes the timing
# derates of the session first (5% on-chip variation), so it is called after every
# timing report of a stage.

proc clock_sinks {} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks $pin 0
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        lappend sinks $pin 1
      }
    }
  }
  return $sinks
}

# {clock corner} -> late rising arrival in seconds
proc sink_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    set key [list $clock $corner]
    if {![dict exists $found $key] || $time > [dict get $found $key]} {
      dict set found $key $time
    }
  }
  $paths finish
  return $found
}

proc clock_report {summary_file sinks_file {insertion_limit 350} {skew_limit 80}} {
  unset_timing_derate
  sta::worst_slack_cmd max
  set macros 0
  set table {}
  set listing [open $sinks_file w]
  puts $listing "clock\tcorner\tsink\tinsertion_ps"
  foreach {pin is_macro} [clock_sinks] {
    set name [sta::get_full_name $pin]
    if {$is_macro} {
      incr macros
    }
    dict for {key seconds} [sink_arrivals $pin] {
      set time [sta::time_sta_ui $seconds]
      puts $listing "[join $key \t]\t$name\t[format %.1f $time]"
      if {![dict exists $table $key]} {
        dict set table $key [list $time $name $time $name 0 {} {}]
      }
      lassign [dict get $table $key] low low_pin high high_pin count macro_low macro_high
      if {$time < $low} {
        set low $time
        set low_pin $name
      }
      if {$time > $high} {
        set high $time
        set high_pin $name
      }
      if {$is_macro} {
        set macro_low [expr {$macro_low eq "" ? $time : min($macro_low, $time)}]
        set macro_high [expr {$macro_high eq "" ? $time : max($macro_high, $time)}]
      }
      dict set table $key [list $low $low_pin $high $high_pin [incr count] $macro_low $macro_high]
    }
  }
  close $listing

  set failures 0
  set report [open $summary_file w]
  puts $report "rising arrival at register and SRAM clock pins, propagated clocks, without derates"
  puts $report "limits: insertion $insertion_limit ps, skew $skew_limit ps"
  puts $report "SRAM clock pins: $macros"
  puts $report ""
  puts $report [format "%-9s %-6s %6s %9s %9s %7s %11s  %s" clock corner sinks min_ps max_ps skew_ps sram_ps result]
  foreach key [lsort [dict keys $table]] {
    lassign $key clock corner
    lassign [dict get $table $key] low low_pin high high_pin count macro_low macro_high
    set skew [expr {$high - $low}]
    set result pass
    if {$high > $insertion_limit || $skew > $skew_limit} {
      set result FAIL
      incr failures
    }
    set sram [expr {$macro_low eq "" ? "-" : [format "%.0f-%.0f" $macro_low $macro_high]}]
    puts $report [format "%-9s %-6s %6d %9.1f %9.1f %7.1f %11s  %s" $clock $corner $count $low $high $skew $sram $result]
  }
  puts $report ""
  foreach key [lsort [dict keys $table]] {
    lassign [dict get $table $key] low low_pin high high_pin
    puts $report "$key earliest [format %.1f $low] $low_pin"
    puts $report "$key latest [format %.1f $high] $high_pin"
  }
  close $report
  puts [exec cat $summary_file]
  return $failures
}
