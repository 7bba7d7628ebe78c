# Trial of run route-12, kept as it ran in the finish stage (from flow/sas_rx/), not in the flow:
# see runs/route12.rst.
# TOP ECO, SCAN SHIFT HOLD (finish stage, a session of the top's own, after flow/sas_rx/eco.tcl)
# Sign-off checks hold at every flop's scan input (SI) in both modes; the functional session
# cannot see them, since its case analysis of scan_en disables the SI arcs. This session reads the
# shift SDC with that case lifted: a clock gate whose test enable is held at 1 passes no rising
# edge in OpenSTA, which would leave every gated register untimed. Only SI pins (and other
# non-D endpoints) are repaired here: the D pins were repaired in the functional session with
# setup protected, and this session, at shift's 5 ns period, cannot protect functional setup.
# The database is updated in place (eco_placed.odb), for flow/scripts/finish_route.tcl; a failed
# session leaves final.odb unmade, so make starts the stage again from route.odb.
# Lifting the case also makes the scan enable's own pins (SE) hold endpoints, which sign-off, with
# scan_en held, does not check: on route-12's top the worst endpoint before the repair was an SE
# pin (-53.5 ps), and 4 of the new cells drive SE pins (runs/route12.rst). Leaving the SE pins out
# as well is the next change here.
source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set_thread_count 6

set eco_hold_margin 10

read_db $out/eco_placed.odb
read_corner_views {SS FF} $partitions
# The route stage's parasitics: nets that the functional session changed have none yet, so their
# wires count as zero, which makes their hold read worse, not better.
foreach corner {SS FF} {
  read_spef -corner $corner $out/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.shift.sdc
unset_case_analysis [get_ports scan_en]
source $rc_script
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_dont_use $dont_use_cells

# D pins are left out of this session's repair (see above)
set d_pins [get_pins -quiet */D]
set_false_path -hold -to $d_pins
puts "ECO shift: [llength $d_pins] D pins left out"

proc hold_misses {corner} {
  set misses 0
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr misses
  }
  return $misses
}
foreach corner {SS FF} {
  puts "ECO shift: hold misses at $corner before repair: [hold_misses $corner]"
}
report_worst_slack -min

set before [net_pins]
set masters [inst_masters]
set inst_count [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
foreach corner {SS FF} {
  puts "ECO shift: hold misses at $corner after repair: [hold_misses $corner]"
}
report_worst_slack -min

lock_unchanged $masters
detailed_placement
unlock_all
check_placement
unroute_changed_nets $before
global_route -end_incremental
puts "ECO shift: [expr {[llength [[ord::get_db_block] getInsts]] - $inst_count}] cells added"
write_db $out/eco_placed.odb
