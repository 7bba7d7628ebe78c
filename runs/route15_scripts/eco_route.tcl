# Trial of run route-15 (runs/route15.rst, Hold repair trial), not part of the flow or CI.
# Detailed route of the nets that eco_hold.tcl left unrouted, in a session of its own.
# Run from the repository root: OUT=<folder> openroad -no_init -no_splash -exit runs/route15_scripts/eco_route.tcl
source flow/lib/kit.tcl
source flow/sas_rx/setup.tcl
set out $::env(OUT)
read_lef $tech_lef
read_db $out/eco_placed.odb
set_thread_count 8
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
detailed_route -droute_end_iter 20 -output_drc $out/eco_drc.rpt -verbose 1
puts "ECO route markers: [detailed_route_num_drvs]"
write_db $out/eco_routed.odb
