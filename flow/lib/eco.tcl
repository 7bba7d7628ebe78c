# Setup misses at the slow corner and hold misses at the fast one, on the parasitics now annotated
proc timing_misses {} {
  set misses 0
  foreach {corner side} {SS max FF min} {
    foreach path [find_timing_paths -path_delay $side -scenes $corner] {
      if {[get_property $path slack] < 0} {
        incr misses
      }
    }
  }
  return $misses
}

# Each net with its pins and their places, to find what a repair touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Wires of the nets whose pins changed or moved since the given snapshot are removed, so that
# the incremental global route and the detailed route take them afresh.
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set after [net_pins]
  set changed 0
  dict for {name places} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "Nets to route again: $changed"
}

# Wires of the scan enable's nets are removed as well. In both partitions the router stopped on an
# SE pin of an untouched flop that it found no access point for (DRT-1231), and a second route
# after removing that one net in the same session left 210 markers where the first left 7.
proc unroute_scan_enable_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict set nets [[$pin getNet] getName] [$pin getNet]
    }
  }
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "Scan enable nets to route again: $count"
}

# Instances that a repair left as they were are locked, so that detailed placement moves only new
# and resized cells, then freed again.
proc inst_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc lock_unchanged {before} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_all {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Wires of the nets that the router's markers name are removed as well. An incremental route
# that met such a net, left open by the first route, stopped with a broken connectivity check.
proc unroute_marker_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names [string map {\\ {}} $name]
  }
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "Nets under router markers to route again: $count"
}

# Timing repair on the routed block, on the parasitics extracted after detailed route, and
# routing of the nets it changed. Extraction in this session would drop the router's patches and
# leave the incremental route with broken nets, so the SPEF comes from the route stage and the
# block is extracted again only once its database is written.
# A level may give the slew and capacitance repair a margin (percent), for the route of the whole
# block that follows it (flow/scripts/finish_route.tcl).
proc repair_routed {out setup_margin hold_margin {slew_margin 0}} {
  global hold_cells
  foreach corner {SS FF} {
    read_spef -corner $corner $out/route.spef
  }
  # Slew and capacitance are counted with the scan enable's case lifted (see below).
  unset_case_analysis [get_ports scan_en]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  if {![timing_misses] && !$electrical} {
    puts "ECO: no timing, slew or capacitance misses on the routed wires"
    return
  }
  set before [net_pins]
  set inst_count [llength [[ord::get_db_block] getInsts]]
  set masters [inst_masters]
  global_route -start_incremental
  # Slew and capacitance first: a detour that the router took around a memory can leave a weak
  # driver over the limit. Functional mode's case analysis holds scan_en, which keeps
  # repair_design off the scan enable's tree, so the case is lifted around it, as in the place
  # stage: in run route-5 the bank's 24 slew misses after the ECO were all on that tree.
  unset_case_analysis [get_ports scan_en]
  if {$slew_margin} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  } else {
    repair_design
  }
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells

  lock_unchanged $masters
  detailed_placement
  unlock_all
  unroute_changed_nets $before
  unroute_marker_nets $out/route_drc.rpt
  unroute_scan_enable_nets
  global_route -end_incremental
  # The detailed route of the changed nets runs in a session of its own, which reads the database
  # written here (flow/scripts/finish_route.tcl). Run in this session, after the repair and the
  # detailed placement, it stopped with DRT-1231 (a pin without access point) on a D pin of an
  # untouched flop of the bank, in run route-4 with and without padding around the new cells;
  # a route restarted in the same session ended at 461 to 513 markers. The same database read
  # into a new session passed pin access and routed (run route-5, runs/route5.rst).
  set ::eco_route 1
  puts "ECO: [expr {[llength [[ord::get_db_block] getInsts]] - $inst_count}] cells added, nets to route in the next session"
}

# Nets that the router's marker report names, power and ground left out
proc marker_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    # The report writes a net's name as the database holds it, escapes and all
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "marker_nets: $report names net $name, which the database does not hold"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return [lsort -unique $nets]
}

# A finish session's design: the given database, the partitions' views at both corners, the
# route stage's parasitics and the functional SDC. The parasitics are read ahead of the SDC, since
# the port budgets take as their reference the register nearest the mean clock arrival, chosen
# when the SDC is read. Read on wires without parasitics, the bank's reference stood 23 ps later
# at FF than the one sign-off takes, and a scan input's hold read +15.0 ps where sign-off read
# -7.8 ps.
proc read_finish_design {out database} {
  global partitions design rc_script min_route_layer max_route_layer min_clock_route_layer dont_use_cells
  read_db $out/$database
  read_corner_views {SS FF} $partitions
  foreach corner {SS FF} {
    read_spef -corner $corner $out/route.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$design.func.sdc
  uplevel #0 [list source $rc_script]
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
  set_dont_use $dont_use_cells
}
