# Global-route stage of the top, in place of flow/scripts/groute.tcl (the Makefile's
# GROUTE_SCRIPT_sas_rx): the clock nets are routed alone first, and the signal nets then around
# them in the router's incremental mode, for the first route and again after repair_design.
#
# Why: routed together with the signal nets, the top's clock nets detoured around the west
# channel's vertical demand (the lane data pins against the banks' input pins), and register skew
# on the global routes rose from 87 to 124 ps after the tree to 346 to 351 ps (runs route-5,
# route-7, route-9). Routed first, the clocks keep their tree's shape (91 to 123 ps on the final
# views, route-9) and the signal nets take the detours, which repair then sees. The same steps ran
# as a trial script in route-8 and route-9 (runs/route8_scripts/clock_first_repair.tcl).
source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set_thread_count 4

# DESIGN
read_db $out/cts.odb
read_corner_views {SS FF} $partitions
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $rc_script
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_dont_use $dont_use_cells

# The tree's non-default rules are taken off the clock nets ($clock_ndr in setup.tcl).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The clock nets alone: every other signal net is marked special, so the router leaves it out.
# The signal nets are then created again under their own names, with the same pins, so that the
# incremental route takes each as new and routes it in the capacity that the clocks left.
proc clock_first_route {report} {
  set block [ord::get_db_block]
  set signal {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      lappend signal $net
      $net setSpecial
    }
  }
  set clocks 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { incr clocks }
  }
  if {$clocks == 0 || [llength $signal] == 0} {
    error "clock-first route: $clocks clock nets and [llength $signal] signal nets"
  }
  puts "clock-first route: $clocks clock nets first, [llength $signal] signal nets set aside"
  global_route -verbose
  global_route -start_incremental
  set recreated 0
  foreach net $signal {
    set name [$net getName]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach it $iterms { $it disconnect }
    set new [odb::dbNet_create $block "${name}__clock_first"]
    foreach bt $bterms { $bt connect $new }
    odb::dbNet_destroy $net
    $new rename $name
    foreach it $iterms { $it connect $new }
    incr recreated
  }
  if {$recreated != [llength $signal]} {
    error "clock-first route: $recreated of [llength $signal] signal nets created again"
  }
  global_route -end_incremental -congestion_report_file $report
  # Every net must be back as an ordinary signal net with a route.
  set special 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net isSpecial]} { incr special }
  }
  if {$special} {
    error "clock-first route: $special signal nets left special"
  }
}

# GLOBAL ROUTE
clock_first_route $out/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage $out/groute_pre_repair_report.txt
report_corners $out/groute_pre_repair_report.txt

# REPAIR ON THE GLOBAL ROUTES
# Slew and capacitance on the global routes' parasitics, with a margin: on route-11's top,
# repaired here without one, sign-off found 1,250 pins over the slew limit at SS on the detailed
# routes (runs/route11.rst), and the routed top takes no repair of its own.
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin

# Setup on the global routes. The tree stage repairs on placement's estimates with M6 and M7's
# resistance and capacitance ($signal_rc_layers), but the merger's queue enables and selects run
# inside the east region on M2 to M5: on route-14's trial top, setup read -43.5 ps after the tree
# and -261.9 ps on the global routes (489 endpoints, 296 of them the merger's burst and
# completion queues). Paths between clk and axil_clk are left out, since this two-corner session
# misreads the generated clock's latency (flow/sas_rx/clock.tcl); sign-off judges them.
set_false_path -setup -from [get_clocks clk] -to [get_clocks axil_clk]
set_false_path -setup -from [get_clocks axil_clk] -to [get_clocks clk]
# The repair keeps the repeaters that repair_design just placed (-skip_buffer_removal), and slew
# and capacitance are repaired again after it: with buffer removal, its first trial (route-15)
# took 81 buffers out, and lane 2's valid reached selector 3's bus register in channel 3 from a
# multiplexer in the west channel through one BUFx24 and 400 um of wire (77.6 fF, 1,238 ps of
# slew at the register, -283.1 ps).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -verbose
unset_path_exceptions -setup -from [get_clocks clk] -to [get_clocks axil_clk]
unset_path_exceptions -setup -from [get_clocks axil_clk] -to [get_clocks clk]
estimate_parasitics -global_routing
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin

# Hold on the global routes' parasitics, at every D and scan input. The tree stage repairs hold
# in the functional mode, whose case analysis of scan_en disables the scan inputs' arcs, and on
# placement's estimates: route-11's sign-off found 169 hold misses at FF, 126 D pins fed from
# partition outputs and 43 scan inputs (runs/route12.rst). The case is lifted here, so that both
# inputs of every scan flop are timed at the functional clocks, and the scan enable's own paths,
# which sign-off never times with the enable free, are left out of this repair.
# Paths between clk and axil_clk stay out of it, as in the tree stage (flow/sas_rx/clock.tcl).
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set_false_path -hold -from [get_clocks clk] -to [get_clocks axil_clk]
set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks clk]
estimate_parasitics -global_routing
report_worst_slack -min
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $groute_hold_margin -verbose
set_dont_use $hold_cells
report_worst_slack -min
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks axil_clk]
unset_path_exceptions -hold -from [get_clocks axil_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_connect
clock_first_route $out/groute_congestion_repaired.rpt

# ANTENNAS
# The technology LEF states no antenna rules, so this finds nothing unless the kit gains them.
if {[check_antennas -report_file $out/groute_antennas.rpt]} {
  repair_antennas
  check_placement
  check_antennas -report_file $out/groute_antennas.rpt
}

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} > $out/groute_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} >> $out/groute_paths.rpt
report_stage $out/groute_report.txt
report_corners $out/groute_report.txt
write_db $out/groute.odb
