source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212

proc load_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# An SDC name that matches nothing is only a warning in OpenSTA, so the output of
# read_sdc is captured and any such warning stops the stage.
proc load_constraints {mode} {
  utl::teeStringBegin
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "constraints/$mode.sdc: $message"
  }
  foreach line [split $text "\n"] {
    if {[string match -nocase "*not found*" $line] || [string match "*matched no*" $line]} {
      utl::error FLW 2 "constraints/$mode.sdc: $line"
    }
  }
}

# The flow works in the functional mode with scan_en and test_mode left free, so that
# repair buffers the scan enable's fanout and repairs hold on the shift paths too.
# Sign-off and the mode checks hold both pins by case analysis, as the SDC does.
proc load_flow_constraints {} {
  load_constraints func
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}

proc open_stage {checkpoint} {
  load_libraries
  read_db build/flow/$checkpoint.odb
  load_flow_constraints
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  write_db build/flow/$name.odb
}
