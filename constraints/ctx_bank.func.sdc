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
# The memories have a typical view only, so they get twice the derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
# Every input, the clock too, is driven by a channel repeater, and every output sees the first
# wire segment of the bus plan.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 25 [all_outputs]

# PORT BUDGETS
# The bank is one block placed four times, so each budget is that of the farthest copy.
# Bank buses leave registers in the west channel and reach bank 3 after three channel stations
# 131 um apart, on M6 at 16 ps of wire and about 40 ps of repeater each:
#   clock to output 60 + 3 x (16 + 40) + margin 60 + derates = 300 ps, taken as 450 ps
# so that the same figure serves the credit and initialized returns to the west channel.
# Write buses and events run east to the merger and counters, farthest from bank 0 (about 400 um):
#   3 x (16 + 40) + capture setup 20 + margin = 220 ps, taken as 450 ps in either direction.
# The reset arrives from the last stage of the top's reset pipeline beside each partition:
#   clock to output 60 + wire 20 = 80 ps, taken as 200 ps.
set outside [at_mean_arrival clk]

# BANK INPUT BUS
set_input_delay {*}$outside -max 450 [get_ports {xb_valid xb_data* xb_ctl* xb_ts*}]
set_input_delay {*}$outside -min 0 [get_ports {xb_valid xb_data* xb_ctl* xb_ts*}]
set_output_delay {*}$outside -max 450 [get_ports {xb_credit xb_init_done}]
set_output_delay {*}$outside -min 0 [get_ports {xb_credit xb_init_done}]

# WRITE BUS
set_input_delay {*}$outside -max 450 [get_ports {wr_gnt wr_credit}]
set_input_delay {*}$outside -min 0 [get_ports {wr_gnt wr_credit}]
set_output_delay {*}$outside -max 450 [get_ports {wr_req wr_cpl wr_addr* wr_len* wr_tag* wr_info* wr_valid wr_data* wr_strb* wr_last}]
set_output_delay {*}$outside -min 0 [get_ports {wr_req wr_cpl wr_addr* wr_len* wr_tag* wr_info* wr_valid wr_data* wr_strb* wr_last}]

# EVENTS AND STATUS
set_output_delay {*}$outside -max 450 [get_ports {ev_* lat_stage_max*}]
set_output_delay {*}$outside -min 0 [get_ports {ev_* lat_stage_max*}]

# RESET AND SCAN
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
