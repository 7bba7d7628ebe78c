source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set_thread_count 4

# DESIGN
read_physical_views $partitions
read_timing_views SS $partitions
read_verilog $out/synth.v
link_design $design
read_sdc constraints/$design.func.sdc

# FLOORPLAN, TAPS, GRID AND PINS
source flow/$design/floorplan.tcl

# SCAN FLOPS
scan_replace_flops
connect_gate_test_enables

# SUPPLIES
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/floorplan.odb
report_design_area
report_stage $out/floorplan_report.txt
