source flow/open.tcl

set mode $::env(MODE)
set database build/flow/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}

# the flow's extraction is read before the constraints, since the port budgets count
# from the clock arrivals
load_libraries
read_db $database
read_spef [file rootname $database].spef

# A scratch copy of the constraints is read by changing into the folder that holds it.
set here [pwd]
if {[info exists ::env(CONSTRAINTS_ROOT)]} {
  cd $::env(CONSTRAINTS_ROOT)
}
set ::clock_tree_built 1
load_constraints $mode
cd $here
set_propagated_clock [all_clocks]

set report_dir build/exceptions
file mkdir $report_dir

# sources of each crossing scheme
set channel [open signoff/dpd_reconf.toml]
set text [read $channel]
close $channel
set sources {}
foreach block [lrange [split [string map {{[[crossing]]} \x01} $text] \x01] 1 end] {
  regexp {^.*?(?=\n\[|$)} $block block
  if {![regexp {scheme\s*=\s*"([^"]+)"} $block -> scheme] || ![regexp {from\s*=\s*\[([^\]]*)\]} $block -> names]} {
    utl::error FLW 100 "signoff/dpd_reconf.toml: a crossing entry has no scheme or from list"
  }
  dict lappend sources $scheme {*}[regexp -all -inline {[^",\s]+} $names]
}
foreach scheme {reset synchroniser qualified} {
  if {![dict exists $sources $scheme]} {
    utl::error FLW 101 "signoff/dpd_reconf.toml: no crossing entry of scheme $scheme"
  }
}

# exceptions as the timer holds them
write_sdc -no_timestamp $report_dir/$mode.sdc
namespace eval capture {
  variable held {}
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing set_case_analysis set_data_check} {
    proc $command {args} "variable held; lappend held \[list $command \$args\]"
  }
}
set channel [open $report_dir/$mode.sdc]
set command ""
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(\S+)} $command -> word] && [llength [info procs ::capture::$word]]} {
    namespace eval capture $command
  }
  set command ""
}
close $channel

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave
# every gated register unclocked in shift and its crossings unseen. scan_en is freed
# without an input delay, so that it starts no path of its own.
foreach item $capture::held {
  lassign $item command arguments
  if {$command eq "set_case_analysis" && [lindex $arguments 0] == 1 && [get_full_name [lindex $arguments 1]] eq "scan_en"} {
    unset_case_analysis [get_ports scan_en]
  }
}

proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  return [expr {$index < 0 ? {} : [lindex $arguments [expr {$index + 1}]]}]
}

proc names {objects} {
  return [lsort [lmap object $objects {get_full_name $object}]]
}

proc register_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  set name [get_full_name [$pin instance]]
  regsub {\$.*$} $name {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  return $name
}

set registers {}
foreach register [all_registers] {
  dict set registers [get_full_name $register] 1
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [$pin instance]
  set master [get_property $instance ref_name]
  regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} name
  if {$master in $::macro_masters} {
    return "sram $name"
  }
  if {[string match ICG* $master]} {
    return "clock gate $name"
  }
  if {[dict exists $::registers [get_full_name $instance]]} {
    return "register $name"
  }
  return "gate $name"
}

# A path that ends at a gate input, and not at a check, stops there because case
# analysis holds the gate's output.
proc held_gate {pin} {
  if {![string match "gate *" [pin_kind $pin]]} {
    return 0
  }
  foreach output [get_pins -of_objects [$pin instance] -filter "direction==output"] {
    if {[sta::pin_sim_logic_value $output] in {0 1}} {
      return 1
    }
  }
  return 0
}

proc first_stage {pin} {
  return [expr {[pin_kind $pin] eq "register D" && [string match *sync.stage [register_name $pin]]}]
}

proc buffers_only {pins} {
  foreach pin $pins {
    set cell [get_lib_cells -of_objects [$pin instance]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return 0
    }
  }
  return 1
}

# Endpoint and startpoint of each path that an exception's -from, -through and -to
# select. A -from of ports or pins is searched one start at a time with one path to each
# endpoint. Any other is searched with up to path_limit paths to each endpoint, so that
# every startpoint shows.
set path_limit 2000
set group_limit 200000
proc covered {filter min_max} {
  set from [option $filter -from]
  set searches [list $filter]
  set count $::path_limit
  if {[llength $from] && ![llength [lsearch -all -glob $from *_p_Clock]]} {
    set index [expr {[lsearch -exact $filter -from] + 1}]
    set searches [lmap start $from {lreplace $filter $index $index $start}]
    set count 1
  }
  set pairs {}
  foreach search $searches {
    set ends [find_timing_paths {*}$search -path_delay $min_max -group_path_count $::group_limit -endpoint_path_count $count -unique_paths_to_endpoint]
    if {[llength $ends] >= $::group_limit} {
      utl::error FLW 102 "a search of $::group_limit paths or more is cut off"
    }
    set per_end {}
    foreach end $ends {
      set pins [[$end path] pins]
      set end_pin [$end pin]
      dict incr per_end [get_full_name $end_pin]
      if {[dict get $per_end [get_full_name $end_pin]] >= $::path_limit} {
        utl::error FLW 102 "the search of $::path_limit paths to [get_full_name $end_pin] is cut off"
      }
      set start_pin [lindex $pins end]
      if {$count > 1} {
        foreach pin [lrange $pins 1 end] {
          if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} {
            set start_pin $pin
            break
          }
        }
      }
      set buffered [expr {[first_stage $end_pin] && [buffers_only [lrange $pins 1 end-1]]}]
      lappend pairs [list $start_pin $end_pin $buffered]
    }
  }
  return $pairs
}

# reasons
set reset_ports [dict get $sources reset]
set exceptions {}
set case_values {}
foreach item $capture::held {
  lassign $item command arguments
  if {$command eq "set_case_analysis"} {
    dict set case_values [get_full_name [lindex $arguments 1]] [lindex $arguments 0]
    continue
  }
  set filter {}
  set check both
  set value {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -setup {set check setup}
      -hold {set check hold}
      -ignore_clock_latency {}
      -from - -through - -to {lappend filter $word [lindex $arguments [incr index]]}
      default {
        if {[string match -* $word]} {
          utl::error FLW 103 "$command $word is not read by this script"
        }
        set value $word
      }
    }
  }
  if {$command eq "set_max_delay"} {
    set check setup
  } elseif {$command eq "set_min_delay"} {
    set check hold
  }
  set from [option $filter -from]
  set reason none
  if {$command in {set_max_delay set_false_path}} {
    if {[llength [lsearch -all -glob $from *_p_Clock]] == [llength $from] && [llength $from]} {
      set reason crossing
    } elseif {[llength [lsearch -all -regexp [names $from] "^([join $reset_ports |])\$"]]} {
      set reason reset
    }
  }
  set text "$command[expr {$check ne "both" && $command eq "set_false_path" ? " -$check" : ""}]"
  foreach {key objects} $filter {
    append text " $key {[join [names $objects]]}"
  }
  if {$value ne ""} {
    append text " $value"
  }
  lappend exceptions [dict create text $text command $command check $check filter $filter reason $reason]
}

# Path delays are read with every exception in place. The false paths are then unset, so
# that the paths they remove can be searched.
set results {}
foreach exception $exceptions {
  if {[dict get $exception check] in {setup both}} {
    dict set exception pairs [covered [dict get $exception filter] max]
  } else {
    dict set exception pairs {}
  }
  lappend results $exception
}
foreach exception $results {
  if {[dict get $exception command] eq "set_false_path"} {
    set flags [expr {[dict get $exception check] eq "both" ? {} : "-[dict get $exception check]"}]
    unset_path_exceptions {*}$flags {*}[dict get $exception filter]
  }
}
set exceptions $results
set results {}
foreach exception $exceptions {
  if {[dict get $exception check] in {hold both}} {
    dict set exception pairs [concat [dict get $exception pairs] [covered [dict get $exception filter] min]]
  }
  lappend results $exception
}
set exceptions $results

# what each reason admits
set reasons {
  crossing {clk and ring_clk meet only in the ring handshake and the reset-status synchronizers}
  reset {rst_n and ring_rst_n reach only the reset synchronizers (and the test bypass)}
  none {no written reason}
}
set bypass_port test_mode
set bypass_open [expr {[dict exists $case_values $bypass_port] && [dict get $case_values $bypass_port] == 1}]
set failures {}
set results {}
foreach exception $exceptions {
  set text [dict get $exception text]
  set reason [dict get $exception reason]
  set outside {}
  set bypassed {}
  if {$reason eq "none"} {
    lappend failures "$text: no written reason"
  }
  if {$reason eq "reset"} {
    foreach name [names [option [dict get $exception filter] -from]] {
      if {$name ni $reset_ports} {
        lappend outside "from $name: not an asynchronous reset input"
      }
    }
  }
  foreach pair [dict get $exception pairs] {
    lassign $pair start end buffered
    set start_name [register_name $start]
    set path "[get_full_name $start] to [get_full_name $end]"
    if {$reason eq "crossing"} {
      if {[pin_kind $end] ne "register D"} {
        lappend outside "$path: the endpoint is not a register data pin"
      } elseif {[$start is_top_level_port]} {
        if {$start_name ni $reset_ports || ![first_stage $end]} {
          lappend outside "$path: an input into a register other than a synchronizer"
        }
      } elseif {$start_name in [dict get $sources synchroniser]} {
        if {![first_stage $end]} {
          lappend outside "$path: a synchronized signal into a register other than a first stage"
        }
      } elseif {$start_name in [dict get $sources qualified]} {
        if {[first_stage $end]} {
          lappend outside "$path: payload into a synchronizer"
        }
      } else {
        lappend outside "$path: the startpoint is in no crossing entry"
      }
    } elseif {$reason eq "reset" && !$buffered && ![held_gate $end]} {
      dict set bypassed [get_full_name $end] $path
    }
  }
  if {[dict size $bypassed] && !$bypass_open} {
    dict for {end path} $bypassed {
      lappend outside "$path: past the reset synchronizer with the test bypass off"
    }
  }
  dict set exception outside $outside
  dict set exception bypassed $bypassed
  lappend results $exception
}
set exceptions $results

# With the test bypass held off, the reset inputs must reach their synchronizers alone, so
# every other endpoint found above is reached through the bypass.
set closed_ends {}
if {$bypass_open} {
  set_case_analysis 0 [get_ports $bypass_port]
  set results {}
  foreach exception $exceptions {
    if {[dict get $exception reason] eq "reset"} {
      set check [dict get $exception check]
      set min_max [expr {$check eq "hold" ? "min" : "max"}]
      foreach pair [covered [dict get $exception filter] $min_max] {
        lassign $pair start end buffered
        if {!$buffered && ![held_gate $end]} {
          dict lappend exception outside "[get_full_name $start] to [get_full_name $end]: past the reset synchronizer with the test bypass off"
        }
        dict lappend closed_ends [dict get $exception text] [get_full_name $end]
      }
    }
    lappend results $exception
  }
  set exceptions $results
}

# report
proc group_lines {counts} {
  set lines {}
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend lines [format "  %6d  %s" $count $key]
  }
  return $lines
}

set summary {}
set details {}
set total 0
set distinct {}
foreach exception $exceptions {
  set text [dict get $exception text]
  set reason [dict get $exception reason]
  set ends {}
  set end_pins {}
  set starts {}
  set classes {}
  foreach pair [dict get $exception pairs] {
    lassign $pair start end buffered
    dict lappend ends [get_full_name $end] [get_full_name $start]
    dict set end_pins [get_full_name $end] $end
    dict set starts [register_name $start] 1
    if {$buffered} {
      dict set classes [get_full_name $end] synchronizer
    } elseif {[held_gate $end]} {
      dict set classes [get_full_name $end] held
    }
  }
  incr total [dict size $ends]
  set groups {}
  set modules {}
  dict for {end pin} $end_pins {
    set name [register_name $pin]
    set kind [pin_kind $pin]
    dict incr groups "$kind  $name"
    set module [expr {[string first . $name] > 0 ? [string range $name 0 [expr {[string first . $name] - 1}]] : "top"}]
    dict incr modules "$kind  $module"
    dict set distinct $end 1
  }
  set bypassed [dict size [dict get $exception bypassed]]
  set header [list "$mode: $text" "  reason: [dict get $reasons $reason]" "  endpoints [dict size $ends], startpoints [dict size $starts]: [join [lrange [lsort [dict keys $starts]] 0 15]][expr {[dict size $starts] > 16 ? " ..." : ""}]"]
  if {$reason eq "reset"} {
    set synchronizers [llength [lsearch -all [dict values $classes] synchronizer]]
    set held [llength [lsearch -all [dict values $classes] held]]
    lappend header "  at the reset synchronizers $synchronizers, at gates that case analysis holds $held, through the test bypass $bypassed"
    if {[dict exists $closed_ends $text]} {
      lappend header "  with $bypass_port at 0: [llength [lsort -unique [dict get $closed_ends $text]]] endpoints, [join [lsort -unique [dict get $closed_ends $text]]]"
    }
  }
  set outside [dict get $exception outside]
  lappend header "  outside the reason: [llength $outside]"
  foreach line $outside {
    lappend failures "$text: $line"
  }
  set shown [expr {[dict size $groups] <= 24 ? $groups : $modules}]
  lappend summary {*}$header {*}[group_lines $shown]
  if {[dict size $groups] > 24} {
    lappend summary "  ([dict size $groups] register groups in the report)"
  }
  lappend details {*}$header "  by module" {*}[group_lines $modules] "  by register" {*}[group_lines $groups] "  outside the reason" {*}[lmap line $outside {string cat "    " $line}] "  endpoints and their startpoints"
  foreach end [lsort [dict keys $ends]] {
    lappend details "    $end  [join [lsort -unique [dict get $ends $end]]]"
  }
}
set totals [list "$mode: [llength $exceptions] path exceptions, [dict size $case_values] pins held by case analysis ([join [lmap {pin value} $case_values {string cat $pin = $value}] {, }])" \
  "$mode: endpoints summed over the exceptions $total, distinct [dict size $distinct]"]

set channel [open $report_dir/$mode.rpt w]
puts $channel [join [concat $totals $details] "\n"]
close $channel
puts [join [concat $summary $totals] "\n"]
puts "report: $report_dir/$mode.rpt"

if {[llength $failures]} {
  utl::error FLW 104 "$mode: [llength $failures] paths outside their exception's reason, among them\n[join [lrange $failures 0 19] "\n"]"
}
puts "$mode: every exception covers only what its reason names"
