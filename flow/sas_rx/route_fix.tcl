# NET NAMES (the top has no wire fix; this hook runs on the routed database after the route
# stage's parasitics were read, flow/scripts/finish_final.tcl)
# Run in the finish stage's first session (eco.tcl), the renaming left route.spef naming nets that
# no longer existed, and every later session of the stage read that SPEF (STA-1650 on the
# scan_out nets, route-11). Here the final SPEF and netlist are written after it.
# The scan stitching moves each scan_out port to its chain's last top flop; the net from the
# partition's scan_out pin to the chain's first top flop keeps the port's name. write_verilog
# then writes that net and the port under one name, and the netlist shows the port with two
# drivers (sign-off's structure check, run route-10). Such a net takes the prefix chain_.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  if {[$block findNet "chain_$name"] ne "NULL"} {
    error "net names: chain_$name exists already"
  }
  $net rename "chain_$name"
  incr renamed
}
puts "Nets renamed off a port's name: $renamed"

