# NET NAMES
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

# TIMING ON THE EXTRACTED WIRES
# The misses are reported here; the top is not yet repaired on its routed wires (the ECO route of
# the changed nets is a trial, runs/route10.rst).
foreach corner {SS FF} {
  read_spef -corner $corner $out/route.spef
}
puts "ECO: [expr {[timing_misses] ? "timing misses left for the next pass" : "no timing misses"}]"
