# Lanes on the west edge and non-data frames above the ingress, where they pass straight into it.
# Context loads above the west channel, AXI4-Lite above the east region, the write master and
# completions on the east edge, clock, reset and scan in the middle of the south edge.
set ingress_box [[[ord::get_db_block] findInst [instances_of lane_ingress]] getBBox]
set ingress_right [expr {[$ingress_box xMax] / 1000.0}]
set banks [instances_of ctx_bank]
set bank0_box [[[ord::get_db_block] findInst [lindex $banks 0]] getBBox]
set bank3_box [[[ord::get_db_block] findInst [lindex $banks 3]] getBBox]
set bank0_left [expr {[$bank0_box xMin] / 1000.0}]
set bank3_right [expr {[$bank3_box xMax] / 1000.0}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region left:* -pin_names [ports_matching {lane_*}]
set_io_pin_constraint -region top:$core_margin-$ingress_right -pin_names [ports_matching {nd_*}]
set_io_pin_constraint -region top:[expr {$ingress_right - 30}]-[expr {$bank0_left + 30}] -pin_names [ports_matching {ctx_*}]
set_io_pin_constraint -region top:[expr {$bank3_right - 40}]-[expr {$die_width - $core_margin}] -pin_names [ports_matching {s_axil_*}]
set_io_pin_constraint -region right:* -pin_names [ports_matching {m_axi_* cpl_*}]
set_io_pin_constraint -region bottom:[expr {$middle - 60}]-[expr {$middle + 60}] -pin_names [ports_matching {clk rst_n axil_clken scan_*}]
