# Trial of run route-12, kept as it ran (from flow/sas_rx/), not in the flow: see runs/route12.rst.
# TOP ECO ROUTE, ONE ATTEMPT (run by flow/sas_rx/eco_route.tcl, in a session of its own)
# From the repaired database (eco_repaired.odb), with the wires of the nets around every pin that
# stopped an earlier attempt (eco_access_pins.txt) removed as well; the routed database is written
# to eco_placed.odb, which flow/scripts/finish_route.tcl passes on.
source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set_thread_count 8

# Passes at most
set eco_route_passes 20
# The cells around a stopping pin whose nets lose their wires: within this distance of its cell
# (microns) across and one row above and below
set eco_access_reach 2.0

read_db $out/eco_repaired.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer

set channel [open $out/eco_access_pins.txt]
set pins [split [string trim [read $channel]] "\n"]
close $channel
set opened 0
foreach pin $pins {
  if {$pin eq ""} continue
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    error "ECO route: no instance for the pin $pin"
  }
  set box [$inst getBBox]
  set reach [expr {round($eco_access_reach * $dbu)}]
  set row [expr {[$box yMax] - [$box yMin]}]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $row}]
  set y1 [expr {[$box yMax] + $row}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    if {[[$other getMaster] isBlock]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
  }
}
puts "ECO route: $opened nets opened around [llength $pins] pins that stopped earlier attempts"

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "ECO route: $open nets without wires"
detailed_route -droute_end_iter $eco_route_passes -output_drc $out/eco_drc.rpt -verbose 1
puts "ECO route: [detailed_route_num_drvs] router markers (see $out/eco_drc.rpt)"
if {[check_antennas -report_file $out/eco_antennas.rpt]} {
  puts "ECO route: antenna violations, see $out/eco_antennas.rpt"
}
write_db $out/eco_placed.odb
