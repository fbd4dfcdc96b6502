# Probe of the ECO's held clock nets (hold_nets and release_nets in flow/eco_common.tcl)
# on a small routed ASAP7 block: the platform's gcd example, routed by the stock flow
# (make DESIGN_CONFIG=./designs/asap7/gcd/config.mk WORK_HOME=FOLDER, in $FLOW_HOME).
# Two rounds in one session: 150 signal nets lose their wires, every clock net is held,
# and the detailed router routes again. release_nets stops with FLW-99 if a held net
# comes out with other wires.
# With HOLD_PROBE_BAD=1 the held wires stay attached to their nets through the route,
# which the router then destroys, and release_nets must stop with FLW-99.
#   openroad -exit -no_init tests/eco/hold_probe.tcl   (GCD_ROUTE=.../5_route.odb)
set_thread_count 4
source flow/eco_common.tcl
read_db $::env(GCD_ROUTE)
set ::db [ord::get_db]
set ::block [ord::get_db_block]
set clocks {}
foreach net [$::block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    lappend clocks [$net getName]
  }
}
set bad [expr {[info exists ::env(HOLD_PROBE_BAD)] && $::env(HOLD_PROBE_BAD) == 1}]
foreach round {0 1} {
  set snap [snapshot]
  set victims {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    if {[llength $victims] < 150 && [$net getId] % 3 == $round} {
      lappend victims $net
    }
  }
  global_route -start_incremental
  foreach net $victims {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set held [hold_nets $clocks $snap {}]
  if {$bad} {
    dict for {name entry} $held {
      [lindex $entry 0] attach [$::block findNet $name]
    }
  }
  detailed_route -output_drc /tmp/hold_probe_drc.rpt -verbose 1
  release_nets $held
  puts "hold probe round $round: [dict size $held] held nets unchanged, [drc_count /tmp/hold_probe_drc.rpt] markers, [unrouted_count] unrouted nets"
}
