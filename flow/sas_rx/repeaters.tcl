# STRIP SPANS
# The strip from west to east as alternating partitions and gaps (west channel, channels 1 to 3,
# east region). A repeater stands in every gap that a bus crosses between its ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition_spans {}
foreach name [concat [instances_of lane_ingress] [instances_of ctx_bank]] {
  set box [[$block findInst $name] getBBox]
  lappend partition_spans [list [$box xMin] [$box xMax] $name]
}
set partition_spans [lsort -integer -index 0 $partition_spans]
set spans {}
set gap_names {west channel_1 channel_2 channel_3 east}
set previous_edge {}
foreach span $partition_spans {
  lassign $span low high name
  if {$previous_edge ne ""} {
    lappend spans [list $previous_edge $low gap [lindex $gap_names [expr {[llength $spans] / 2}]]]
  }
  lappend spans [list $low $high partition $name]
  set previous_edge $high
}
lappend spans [list $previous_edge [$core xMax] gap east]

proc span_index {x} {
  global spans
  set index 0
  foreach span $spans {
    if {$x < [lindex $span 1]} {
      return $index
    }
    incr index
  }
  return [expr {[llength $spans] - 1}]
}

proc iterm_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# EVENT COUNTERS
# The event counters' flops, fixed for global placement (floorplan.tcl), are now free for repair
# and detailed placement.
set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp $counter_flop_pattern [string map {\\ {}} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
if {$freed != $counter_flop_count} {
  error "Event counter flops: $freed freed, $counter_flop_count expected"
}

# TIMING-DRIVEN PLACEMENT'S BUFFERS
# Timing-driven global placement buffers the long nets before any repeater stands, and keeps its
# buffers. On route-4's top 562 of them stood in channel 3, 8 um wide, beside 786 of the planned
# repeaters on the same buses, and its global route overflowed there (528 after repair, all at
# x 480 to 500 um). Those in channels 1 to 3 and in the rows along the banks are removed here,
# so the buses get the planned repeaters alone; those in the west channel and the east region,
# among the logic they serve, stay.
set placement_buffers {}
foreach inst [$block getInsts] {
  if {![string match place* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set span [lindex $spans [span_index [expr {([$box xMin] + [$box xMax]) / 2}]]]
  if {[lindex $span 2] eq "partition" || [lindex $span 3] in {channel_1 channel_2 channel_3}} {
    lappend placement_buffers [$inst getName]
  }
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
puts "Placement buffers removed from the channels and the rows along the banks: [llength $placement_buffers]"

# BUS NETS
# Top nets on a partition pin of the inter-partition buses. A register with only QN reaches its
# bus pin through an inverter, which global placement may draw towards the far pin, leaving the
# register's own net to cross the strip. The inverter goes back beside its register and drives
# the bus as the register's local driver.
set bus_patterns {xb_* wr_* ev_* lat_* lane_enable*}
set local_inverters {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {![llength [lmap pattern $bus_patterns {expr {[string match $pattern $pin] ? 1 : [continue]}}]]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set driver_inst [$driver getInst]
      if {[[$driver_inst getMaster] isBlock] || ![regexp {^(INV|BUF)} [[$driver_inst getMaster] getName]]} continue
      foreach source [[[$driver_inst findITerm A] getNet] getITerms] {
        if {[$source isOutputSignal] && ![[[$source getInst] getMaster] isBlock]} {
          $driver_inst setLocation {*}[[$source getInst] getLocation]
          dict set local_inverters [$driver_inst getName] 1
        }
      }
    }
  }
}

# CROSSING NETS
# Every signal net of the top whose pins lie on both sides of a partition, after timing-driven
# placement has decided where the crossbar's and the merger's registers stand. Scan links and
# the scan enable are left to the chains and their tree.
set crossing_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
  set scan 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SI SE scan_in scan_en}} {
      set scan 1
      break
    }
  }
  if {!$scan} {
    lappend crossing_nets $net
  }
}

# REPEATER CHAINS
# Each side of a driver is built from the farthest gap inward: the repeater in a gap takes every
# load beyond it, the next one's input among them. A bus repeater stands at the height of the
# partition pin that the stretch beyond it reaches, which is where its M6 track lies.
set repeater_cell BUFx4f_ASAP7_75t_L
set repeaters {}
set local_drivers {}
set gap_counts [dict create]
set net_count 0
set passing [dict create]
foreach net $crossing_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [iterm_point $driver] driver_x driver_y
  set driver_span [span_index $driver_x]
  set first_repeaters {}
  foreach side {-1 1} {
    set side_loads {}
    set gaps {}
    foreach load $loads {
      lassign [iterm_point $load] load_x load_y
      set load_span [span_index $load_x]
      if {($load_span - $driver_span) * $side <= 1} continue
      lappend side_loads [list $load $load_span $load_x $load_y]
      for {set span [expr {$driver_span + $side}]} {$span != $load_span} {incr span $side} {
        if {[lindex $spans $span 2] eq "gap"} {
          lappend gaps $span
        }
      }
    }
    if {![llength $gaps]} continue
    set gaps [lsort -integer -unique $gaps]
    if {$side > 0} {
      set gaps [lreverse $gaps]
    }
    set beyond $side_loads
    set first ""
    foreach gap $gaps {
      set pins {}
      set pin_y ""
      set cell_y ""
      set nearest_pin ""
      set nearest_cell ""
      foreach entry $beyond {
        lassign $entry load load_span load_x load_y
        if {($load_span - $gap) * $side <= 0} continue
        lappend pins [sta_pin $load]
        set distance [expr {abs($load_x - $driver_x)}]
        if {[[[$load getInst] getMaster] isBlock]} {
          if {$nearest_pin eq "" || $distance < $nearest_pin} {
            set nearest_pin $distance
            set pin_y $load_y
          }
        } elseif {$nearest_cell eq "" || $distance < $nearest_cell} {
          set nearest_cell $distance
          set cell_y $load_y
        }
      }
      # The partition pin that sets the height is the nearest one beyond, or the driver's
      set pin_span ""
      foreach entry $beyond {
        lassign $entry load load_span load_x load_y
        if {($load_span - $gap) * $side > 0 && [[[$load getInst] getMaster] isBlock]
            && ($pin_span eq "" || abs($load_span - $gap) < abs($pin_span - $gap))} {
          set pin_span $load_span
        }
      }
      if {[[[$driver getInst] getMaster] isBlock]} {
        set pin_y $driver_y
        set pin_span $driver_span
      }
      if {$pin_y eq ""} {
        set pin_y $cell_y
      }
      lassign [lindex $spans $gap] low high kind gap_name
      set x [expr {($low + $high) / 2}]
      set buffer_name "bus_repeater_[llength $repeaters]"
      set inserted [insert_buffer -load_pins $pins -buffer_cell $repeater_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name $buffer_name -net_name "${buffer_name}_net"]
      set buffer [$block findInst [get_full_name $inserted]]
      lappend repeaters $buffer
      dict incr gap_counts $gap_name
      if {$pin_span eq "" || abs($pin_span - $gap) != 1} {
        dict lappend passing $gap_name [list $buffer $pin_y]
      }
      set nearer {}
      foreach entry $beyond {
        if {([lindex $entry 1] - $gap) * $side <= 0} {
          lappend nearer $entry
        }
      }
      set beyond [concat $nearer [list [list [$buffer findITerm A] $gap $x $pin_y]]]
      set first [$buffer findITerm A]
    }
    lappend first_repeaters $first
  }
  if {![llength $first_repeaters]} continue
  incr net_count

  # A top register drives its own local buffer, which drives the first repeater on each side.
  set driver_inst [$driver getInst]
  if {![[$driver_inst getMaster] isBlock] && ![dict exists $local_inverters [$driver_inst getName]]} {
    set buffer_name "bus_driver_[llength $local_drivers]"
    set pins {}
    foreach iterm $first_repeaters {
      lappend pins [sta_pin $iterm]
    }
    set inserted [insert_buffer -load_pins $pins -buffer_cell $repeater_cell \
      -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"]
    lappend local_drivers [$block findInst [get_full_name $inserted]]
  }
}
puts "Planned repeaters: [llength $repeaters] on $net_count crossing nets, [llength $local_drivers] local drivers, [dict size $local_inverters] inverters beside their registers"
dict for {gap_name count} $gap_counts {
  puts "Planned repeaters in $gap_name: $count"
}

# PASSING BUSES
# A repeater in a gap that is not beside the partition whose pin it serves carries its bus over
# the next partition. At the pin's height every such bus ran in the partitions' pin band (y up
# to 60 um) over the banks, and the first global route of run route-4 overflowed 5,755 times,
# 3,404 on M6 and mostly at x 480 to 520 um below y 60 um. Passing repeaters are spread over
# the partitions' height instead, in the order of their pins' heights, so the buses keep their
# order and go down to the pins only in the gap beside the partition.
set band_low [expr {[[[$block findInst [lindex $partition_spans 0 2]] getBBox] yMin] + 2 * $dbu}]
set band_high [expr {[[[$block findInst [lindex $partition_spans 0 2]] getBBox] yMax] - 2 * $dbu}]
dict for {gap_name entries} $passing {
  set entries [lsort -integer -index 1 $entries]
  set count [llength $entries]
  set index 0
  foreach entry $entries {
    set buffer [lindex $entry 0]
    set y [expr {$band_low + round(($index + 0.5) * ($band_high - $band_low) / $count)}]
    $buffer setLocation [lindex [$buffer getLocation] 0] $y
    incr index
  }
  puts "Passing repeaters in $gap_name: $count, spread from [expr {double($band_low) / $dbu}] to [expr {double($band_high) / $dbu}] um"
}

# LEGALIZE
# The floorplan's partial blockages are gone by now, so the legalizer puts each repeater on a
# free site near its gap's middle. Global placement is over, so later legalization moves a
# repeater only a few sites, when repair resizes it or its neighbours.
detailed_placement
foreach buffer $repeaters {
  lassign [$buffer getLocation] x y
  set span [lindex $spans [span_index $x]]
  if {[lindex $span 2] ne "gap"} {
    error "Repeater [$buffer getName] legalized beside [lindex $span 3] at [expr {double($x) / $dbu}] um"
  }
}
