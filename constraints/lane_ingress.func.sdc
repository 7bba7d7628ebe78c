source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The lane buffers have a typical view only, so they get twice the derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 25 [all_outputs]

# PORT BUDGETS
# Lane and non-data ports pass straight through the top, so they keep the top's own budgets
# (400 and 450 ps) plus the wire across the core margin to the top's edge, about 20 ps.
# The crossbar registers stand in the 12 um west channel beside the east edge:
#   grant inputs: clock to output 60 + channel wire and buffer 40 = 100 ps, taken as 250 ps
#   lane data outputs: 5:1 selector about 150 + setup 20 + wire 20 = 190 ps, taken as 450 ps
# Events, latency and lane enables travel to or from the east region, about 550 um on M6 with
# four channel stations: 4 x (16 + 40) = 224 ps of wire, plus the counters' add of about 300 ps
# for the events, taken as 600 ps out and 450 ps in.
# The reset arrives from the last stage of the top's reset pipeline beside each partition:
#   clock to output 60 + wire 20 = 80 ps, taken as 200 ps.
set outside [at_mean_arrival clk]

# LANES
set_input_delay {*}$outside -max 420 [get_ports {lane_valid* lane_data* lane_sof* lane_eof*}]
set_input_delay {*}$outside -min 0 [get_ports {lane_valid* lane_data* lane_sof* lane_eof*}]
set_output_delay {*}$outside -max 420 [get_ports lane_ready*]
set_output_delay {*}$outside -min 0 [get_ports lane_ready*]

# NON-DATA FRAMES
set_input_delay {*}$outside -max 470 [get_ports nd_ready]
set_input_delay {*}$outside -min 0 [get_ports nd_ready]
set_output_delay {*}$outside -max 470 [get_ports {nd_valid nd_data* nd_last nd_lane*}]
set_output_delay {*}$outside -min 0 [get_ports {nd_valid nd_data* nd_last nd_lane*}]

# CROSSBAR REQUESTS, GRANTS AND LANE DATA
set_input_delay {*}$outside -max 250 [get_ports {xl_gnt* xl_ts*}]
set_input_delay {*}$outside -min 0 [get_ports {xl_gnt* xl_ts*}]
set_output_delay {*}$outside -max 450 [get_ports {xl_req* xl_bank* xl_len* xl_valid* xl_data* xl_ctl*}]
set_output_delay {*}$outside -min 0 [get_ports {xl_req* xl_bank* xl_len* xl_valid* xl_data* xl_ctl*}]

# CONTROL, EVENTS AND LATENCY
set_input_delay {*}$outside -max 450 [get_ports lane_enable*]
set_input_delay {*}$outside -min 0 [get_ports lane_enable*]
set_output_delay {*}$outside -max 600 [get_ports {ev_* lat_grant_max*}]
set_output_delay {*}$outside -min 0 [get_ports {ev_* lat_grant_max*}]

# RESET AND SCAN
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
