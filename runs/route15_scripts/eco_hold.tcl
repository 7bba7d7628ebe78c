# Trial of run route-15 (runs/route15.rst, Hold repair trial), not part of the flow or CI.
# Hold repair between clk and axil_clk on the routed top in a session of one corner.
# Run from the repository root: OUT=<folder> CORNER=FF openroad -no_init -no_splash -exit runs/route15_scripts/eco_hold.tcl
source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/sas_rx/setup.tcl
set out $::env(OUT)
set corner $::env(CORNER)
set_thread_count 6
read_db build/sas_rx/route.odb
read_timing_views $corner $partitions
read_spef build/sas_rx/route.spef
set ::clock_tree_built 1
read_sdc constraints/sas_rx.func.sdc
source $rc_script
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
puts "before: hold [sta::worst_slack_cmd min] setup [sta::worst_slack_cmd max]"
report_checks -path_delay min -group_path_count 3 -format end
set before [net_pins]
set masters [inst_masters]
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 12 -verbose
set_dont_use $hold_cells
lock_unchanged $masters
detailed_placement
unlock_all
unroute_changed_nets $before
unroute_scan_enable_nets
global_route -end_incremental
puts "after repair (estimated on new nets): hold [sta::worst_slack_cmd min] setup [sta::worst_slack_cmd max]"
write_db $out/eco_placed.odb
