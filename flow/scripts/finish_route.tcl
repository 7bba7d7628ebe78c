source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set_thread_count 6

# DESIGN
# The database after the level's repairs (flow/scripts/finish.tcl), with their nets unrouted.
read_finish_design $out eco_placed.odb

# ECO ROUTE
set channel [open $out/eco_route.txt]
set eco_route [string trim [read $channel]]
close $channel
# Every signal wire is removed and the block is routed again on its global routes, those of the
# changed nets updated by the repair's incremental global route. Routing only the changed nets,
# the bank's route stopped in its third pass with DRT-1231 (no access point) on the D pin of an
# untouched flop, in a session of its own as well as after the repair (run route-5); a route of
# the whole block starts from pin access as the route stage does, which has not met DRT-1231 in
# any run.
if {$eco_route} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "ECO route: wires of $removed nets removed"
  # Twenty passes at most: in run route-5 the ingress's route still fell from 20 to 10 markers in
  # its eighth and last pass, which took under four minutes; the bank's stopped at 1.
  detailed_route -droute_end_iter 20 -output_drc $out/eco_drc.rpt -verbose 1
  puts "ECO route: [detailed_route_num_drvs] router markers (see $out/eco_drc.rpt)"
}
write_db $out/eco.odb
