# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# RAILS AND M5 STRAPS
# The M5 straps are the block's supply pins.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MEMORIES
# Their supply pins are M4 bars across the whole macro, so the M5 straps above reach them.
define_pdn_grid -name memories -macro -cells $memory_masters -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
