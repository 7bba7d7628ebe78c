source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set_thread_count 6

# DESIGN
read_db $out/route.odb
read_corner_views {SS FF} $partitions
# The route stage's parasitics are read ahead of the SDC, since the port budgets take as their
# reference the register nearest the mean clock arrival, chosen when the SDC is read. Read on
# wires without parasitics, the bank's reference stood 23 ps later at FF than the one sign-off
# takes, and a scan input's hold read +15.0 ps where sign-off read -7.8 ps.
foreach corner {SS FF} {
  read_spef -corner $corner $out/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $rc_script
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_dont_use $dont_use_cells

# FINAL FIXES
# The level's repairs; a repair that changes nets leaves them to be routed by
# flow/scripts/finish_route.tcl, in a session of its own, from the database written here.
set ::eco_route 0
source flow/$design/eco.tcl

write_db $out/eco_placed.odb
set channel [open $out/eco_route.txt w]
puts $channel $::eco_route
close $channel
