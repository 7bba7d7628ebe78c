source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set view $::env(VIEW)
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "place"}]
set_thread_count 4

read_db $out/$source.odb

# PHYSICAL VIEW
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  # ROUTING VIEW FOR THE TOP
  # The same LEF without the obstruction on the block's top routing layer. Over a block's
  # obstruction on M5 the global router halves M6 (a transition layer, where it keeps room for
  # fat vias), which left the top 1.27 million M6 track cells of 2.33 million. No top wire drops
  # into a partition, and the top blocks M5 over each partition itself (flow/sas_rx/floorplan.tcl).
  # Sign-off and the hand-off keep the whole LEF.
  set channel [open $out/$design.lef]
  set text [read $channel]
  close $channel
  set pattern "\n    LAYER $max_route_layer ;\n(     RECT \[^\n\]*\n)+"
  if {[regsub $pattern $text "\n" routing_text] != 1} {
    error "No single $max_route_layer obstruction in $out/$design.lef for the routing view"
  }
  set channel [open $out/${design}_route.lef w]
  puts -nonewline $channel $routing_text
  close $channel
  exit
}

# TIMING VIEW
# One corner in this session, so the view gets that corner's own clock-to-output.
read_timing_views $view $partitions
if {$source eq "place" || $source eq "cts"} {
  # An early view, on wires estimated from placement. From the clock-tree database the tree is
  # propagated, so the view carries the block's clock latency.
  if {$source eq "cts"} {
    set ::clock_tree_built 1
  }
  read_sdc $out/abstract.sdc
  source $rc_script
  estimate_parasitics -placement
} else {
  # A routed block is timed on its extracted wires, with its clock tree propagated. The wires come
  # from the finish stage's SPEF: extract_parasitics alone annotates nothing for the timer, and
  # views timed so left every wire out (ctx_bank's wr_req 276.2 ps from clk at SS against 387.3 ps
  # on the extracted wires, its clock pin 2.3 fF against 14.0 fF). The SDC comes first, since a
  # port load set after the parasitics reaches the timer only once they are read again: read the
  # other way round, the same arc came out 440.6 ps.
  set ::clock_tree_built 1
  read_sdc $out/abstract.sdc
  read_spef $out/final.spef
}
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
