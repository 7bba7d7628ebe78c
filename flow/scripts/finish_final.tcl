source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set_thread_count 6

# DESIGN
# The database after the ECO's route (flow/scripts/finish_route.tcl).
read_finish_design $out eco.odb

# WIRE FIXES
# A level may redraw the wires of nets that the route left under markers, on the routed
# database, in flow/$design/route_fix.tcl; the report of the route that made this database is
# named for it to check that its markers are the ones the fix was drawn for.
set channel [open $out/eco_route.txt]
set marker_report [expr {[string trim [read $channel]] ? "$out/eco_drc.rpt" : "$out/route_drc.rpt"}]
close $channel
if {[file exists flow/$design/route_fix.tcl]} {
  source flow/$design/route_fix.tcl
}

# FILL
# Plain fillers only: decaps placed after routing can break spacing to the wires. Each flavour
# has its own, since a filler must match the implant of the cells beside it.
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement
global_connect
check_supply_pins

# DATABASE, DEF AND NETLIST
write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach master [concat $fill_cells $tap_master] {
  lappend physical_only $master
}
write_verilog -remove_cells $physical_only $out/final.v

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/final.spef
}
report_checks -path_delay max -scenes SS -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} > $out/final_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} >> $out/final_paths.rpt
report_stage $out/final_report.txt
report_corners $out/final_report.txt
