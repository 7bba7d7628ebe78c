# WIRE FIX: LANE 2'S UPPER BUFFER, WRITE DATA BIT 125
# The ECO's whole-block route (run route-6) left three markers, all on one net: lane 2's
# buffer_write_data[125], a short to VDD, to the upper lane-2 buffer and to its pin-side strip's
# obstruction at (20.95 to 21.11, 103.58) um on M4. The cause: the net's driver, an inverter
# behind a hold buffer, stands 10 um east of the buffer, whose pins all face west; the router took
# the net over the memory on M5 at x 21.084 um and dropped to M4 3.4 um below the pin, inside the
# memory's edge. The other 127 write-data bits are driven from the pin side. Rerouting the net by
# the router on the routed block did not converge: its first pass walked the whole block and left
# 897 markers, its second 868 (run route-7, 1 h 31 min, stopped).
# The fix redraws the net's west end: the M4 wire north of the memory (y 122.556 um) runs on west
# to the free M5 track at x 20.652 um, 0.246 um outside the memory's edge and three tracks from
# the nearest M5 wire on either side, which takes it down to the pin's own M4 track
# (y 106.956 um). The driver's end (M2 and M3 east of the memory) is drawn as the router left it.
# The fix runs only on the database it was drawn for: the report must name this net alone, and
# the net's wire must hold the M5 drop over the memory at x 21.084 um.
set fix_net_name {g_lane\[2\].u_lane.buffer_write_data\[125\]}
set fix_net [[ord::get_db_block] findNet $fix_net_name]
if {$fix_net eq "NULL"} {
  error "route fix: no net $fix_net_name"
}
set marked [marker_nets $marker_report]
if {$marked ne [list $fix_net]} {
  error "route fix: $marker_report names [llength $marked] signal nets, not only $fix_net_name; the fix was drawn for that net alone"
}

# The router's wire: every straight piece by its layer and end points
proc wire_pieces {net} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        lappend pieces [list $layer {*}$last {*}$point]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $pieces
}
set pieces [wire_pieces $fix_net]
if {[lsearch -exact $pieces {M5 21084 103596 21084 122556}] < 0} {
  error "route fix: $fix_net_name has no M5 drop at x 21.084 um over the memory; its wire is $pieces"
}

odb::dbWire_destroy [$fix_net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $fix_net]
proc fix_piece {encoder layer x0 y0 x1 y1} {
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
}
proc fix_via {encoder layer x y via} {
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia [[ord::get_db_tech] findVia $via]
}
# The driver's end, as routed: the inverter's pin at (31.185, 106.875) um up to M4 north of the memory
fix_piece $encoder M2 30177 106875 31185 106875
fix_piece $encoder M3 30177 106875 30177 122310
fix_piece $encoder M2 22869 122310 30177 122310
fix_piece $encoder M3 22869 122310 22869 122556
fix_via $encoder M1 31185 106875 VIA12
fix_via $encoder M2 30177 106875 VIA23
fix_via $encoder M2 30177 122310 VIA23
fix_via $encoder M2 22869 122310 VIA23
fix_via $encoder M3 22869 122556 VIA34
# The redrawn west end: M4 on to x 20.652 um, M5 down, M4 to the pin
fix_piece $encoder M4 20652 122556 22869 122556
fix_via $encoder M4 20652 122556 VIA45
fix_piece $encoder M5 20652 106956 20652 122556
fix_via $encoder M4 20652 106956 VIA45
fix_piece $encoder M4 20652 106956 20910 106956
$encoder end
puts "Route fix: $fix_net_name redrawn to x 20.652 um outside the memory's edge: [wire_pieces $fix_net]"
