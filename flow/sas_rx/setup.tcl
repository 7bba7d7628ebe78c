set design sas_rx
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]

# SYNTHESIS
# The partitions are hardened apart and stand here as black boxes.
set rtl_files [concat \
  $rtl_dir/sas_rx.v \
  [lsort [glob -nocomplain $rtl_dir/top_*.v]] \
  $rtl_dir/clock_gate.v]
set blackbox_files [list $rtl_dir/lane_ingress.v $rtl_dir/ctx_bank.v]
set partitions {lane_ingress ctx_bank}
set partition_parameters {TAGS_PER_BANK}
set synth_flavours {L}
set clock_gate_min_flops 8

# FLOORPLAN
set die_width 667.494
set die_height 145.260
set core_margin 10.044
set partition_y 5.400
# Channels 1 to 3 between the banks hold only the buses' repeaters and hold buffers (2 to 5% of
# their area at placement in run route-3), so they are narrow, and the east region (merger and
# registers, 57% at placement) takes the width. The west channel (crossbar, 47%) is already at
# the specification's 12 um.
set west_channel 11.934
set channel 8.046
set macro_halo 1.0
set pin_sides {
  west  {lane_*}
  north {ctx_* nd_* s_axil_*}
  east  {m_axi_* cpl_*}
  south {clk rst_n axil_clken scan_*}
}
set pin_layers {west M4 east M4 south M5 north M5}

# The event counters' flops, fixed for global placement (floorplan.tcl) and freed after it
# (repeaters.tcl)
set counter_flop_pattern {^u_counters\.g_counter\[\d\]\.}
set counter_flop_count 298

# SCAN
# Top flops join the twelve chains in order from west to east, ahead of the partition each chain enters.
set scan_chains 12
set scan_band 200.0

# PLACEMENT
# The global placer cannot bring its overflow below about 0.25 here: the cells that want the
# channels between the banks, which the floorplan holds at 5%, have nowhere near to go, and it ends
# on its snapshot of least wirelength. At 0.60 the netlist of commit fd7e247 stopped on a NaN step
# (GPL-0305) before that; at 0.62 both placements end on their snapshots (overflow 0.249 and 0.195).
set place_density 0.62
# The top's long nets run over the partitions on M6 and M7, as the bus plan has them, so its
# signal wires are estimated with those layers' resistance and capacitance.
set signal_rc_layers {M6 M7}

# CLOCK TREE AND REPAIR
set setup_margin 0
set hold_margin 6

# ROUTING
set min_route_layer M2
set max_route_layer M7
set supply_pin_layer M9
set reserved_layer M7
set min_clock_route_layer M4
# Over the partitions only M6 and M7 are free. On the partitions' routing views the global router
# counts 2.33 million M6 track cells (2.05 million after the adjustment), and the bus plan's
# eastward buses need most of them over bank 3, so M6 is derated only a little. The channels'
# lower layers keep a little more room for the pins they reach.
set route_adjustments {M2 0.25 M3 0.25 M4 0.20 M5 0.20 M6 0.05 M7 0.25}
set route_iterations 64
# A global route left with overflow is kept, so that the run reaches GDS and the router's markers
# show where tracks are short. On the routing views the first route of run route-3 left 747
# overflow (416 on M7, whose every third track is reserved), and 15 rounds took it to 28.
set allow_congestion 1
set congestion_iterations 15
# Repair on the global routes reroutes each net it changes. After 15 rounds it spent over 15
# minutes in its first iteration, rerouting one net at a time (FastRoute's overflow check over
# the whole grid for each), where after 3 rounds the whole repair took about a minute. The first
# route, on which it runs, keeps 3 rounds; the route after repair gets the 15.
set repair_congestion_iterations 3
# The global router dropped the clock tree's non-default rules one net at a time, 42 of them,
# each with another round of overflow iterations, so the top routes its clocks without them.
set clock_ndr 0
# Margins of the repairs on the global routes (flow/sas_rx/groute_stage.tcl): slew and
# capacitance in percent of their limits, hold in ps
set groute_slew_margin 20
set groute_cap_margin 20
set groute_hold_margin 15
# The router's whole schedule, on 8 threads, from a global route without overflow
set route_passes 64
set route_threads 8
