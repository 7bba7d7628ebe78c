# Trial of run route-12, kept as it ran (from flow/sas_rx/), not in the flow: see runs/route12.rst.
# TOP ECO ROUTE (finish stage, a session of the top's own, after flow/sas_rx/eco_shift.tcl)
# Only the nets that the ECO sessions changed have lost their wires; every other wire stays, and
# the router routes the open nets among them, each attempt in a session of its own
# (flow/sas_rx/eco_route_attempt.tcl), as the partitions' ECO route runs apart from its repairs
# (flow/lib/eco.tcl gives the reason).
# The router can stop with DRT-1231 (a pin without an access point) on a pin of a net it was not
# asked to route, beside the new cells: on route-11's top after the repairs, the D pin of a merger
# register in the east region, four minutes into the first pass. Each such pin's net, and the nets
# of the cells within a few microns of its cell, then lose their wires as well, and the route
# starts again from the repaired database. A stop for any other reason, or more attempts than
# allowed, fails the stage.
source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)

set eco_route_attempts 6

set access_list $out/eco_access_pins.txt
file delete -force $access_list
close [open $access_list w]
file copy -force $out/eco_placed.odb $out/eco_repaired.odb
set done 0
for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
  set log $out/eco_route_attempt_$attempt.log
  set status [catch {exec openroad -no_init -no_splash -exit flow/sas_rx/eco_route_attempt.tcl >& $log} result]
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {!$status} {
    puts "ECO route: attempt $attempt routed (log $log)"
    set done 1
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    puts [string range $text end-3000 end]
    error "ECO route: attempt $attempt stopped for a reason other than DRT-1231 (log $log)"
  }
  set channel [open $access_list]
  set listed [split [string trim [read $channel]] "\n"]
  close $channel
  set channel [open $access_list a]
  foreach {match pin} $pins {
    puts "ECO route: attempt $attempt stopped on DRT-1231 at $pin"
    if {$pin in $listed} {
      close $channel
      error "ECO route: $pin stopped attempt $attempt again with its neighbours' wires removed"
    }
    puts $channel $pin
  }
  close $channel
}
if {!$done} {
  error "ECO route: no attempt routed in $eco_route_attempts"
}
