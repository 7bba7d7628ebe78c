# Trial script of run route-9 (runs/route9.rst), not in the flow: every failing setup endpoint of
# a top database on its global routes, one path each, with the slow corner alone loaded.
# Run from a tree whose build/ holds the partitions' views:
#   DB=a top's groute or clock-first database OUT=file openroad -exit failing_paths.tcl
# Each line: slack|startpoint|endpoint|launch clock|capture clock
source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/sas_rx/setup.tcl
set_thread_count 4
read_db $::env(DB)
read_corner_views {SS} $partitions
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $rc_script
estimate_parasitics -global_routing
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
set channel [open $::env(OUT) w]
foreach path $paths {
  puts $channel [join [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property [get_property $path startpoint_clock] full_name] \
    [get_property [get_property $path endpoint_clock] full_name]] |]
}
close $channel
puts "failing endpoints: [llength $paths]"
