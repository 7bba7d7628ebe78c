source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
# The AXI4-Lite clock is the core clock through the clock gate that passes every second pulse.
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_axil_gate.u_icg/GCLK]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
set core [at_mean_arrival clk]
set register [at_mean_arrival axil_clk]

# LANES (WEST)
set_input_delay {*}$core -max 400 [get_ports {lane_valid* lane_data* lane_sof* lane_eof*}]
set_input_delay {*}$core -min 0 [get_ports {lane_valid* lane_data* lane_sof* lane_eof*}]
set_output_delay {*}$core -max 400 [get_ports lane_ready*]
set_output_delay {*}$core -min 0 [get_ports lane_ready*]

# AXI4 WRITE MASTER AND COMPLETIONS (EAST)
set_input_delay {*}$core -max 550 [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp* m_axi_aresetn cpl_ready}]
set_input_delay {*}$core -min 0 [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp* m_axi_aresetn cpl_ready}]
set_output_delay {*}$core -max 550 [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready cpl_valid cpl_data*}]
set_output_delay {*}$core -min 0 [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready cpl_valid cpl_data*}]

# CONTEXT LOAD AND NON-DATA FRAMES (NORTH)
set_input_delay {*}$core -max 450 [get_ports {ctx_valid ctx_tag* ctx_data* nd_ready}]
set_input_delay {*}$core -min 0 [get_ports {ctx_valid ctx_tag* ctx_data* nd_ready}]
set_output_delay {*}$core -max 450 [get_ports {ctx_ready nd_valid nd_data* nd_last nd_lane*}]
set_output_delay {*}$core -min 0 [get_ports {ctx_ready nd_valid nd_data* nd_last nd_lane*}]

# AXI4-LITE SLAVE (NORTH, ON axil_clk)
set_input_delay {*}$register -max 900 [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready s_axil_aresetn}]
set_input_delay {*}$register -min 0 [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready s_axil_aresetn}]
set_output_delay {*}$register -max 900 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_output_delay {*}$register -min 0 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

# RESET, CLOCK ENABLE AND SCAN (SOUTH)
set_input_delay {*}$core -max 450 [get_ports {rst_n axil_clken scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n axil_clken scan_en scan_in*}]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
