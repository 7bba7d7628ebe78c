source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set_thread_count 6

# DESIGN
# The routed database (flow/lib/eco.tcl).
read_finish_design $out route.odb

# FINAL FIXES
# The level's repairs; a repair that changes nets leaves them to be routed by
# flow/scripts/finish_route.tcl, in a session of its own, from the database written here.
set ::eco_route 0
source flow/$design/eco.tcl

write_db $out/eco_placed.odb
set channel [open $out/eco_route.txt w]
puts $channel $::eco_route
close $channel
