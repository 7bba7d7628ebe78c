source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count 2

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# A figure that a document states, or a failed check when the text has changed
proc stated {text pattern what} {
  if {![regexp $pattern $text -> value]} {
    result 0 "$what: not found in the documents"
    return ""
  }
  return [string map {, ""} $value]
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

set checks {utilization slvt clock regions tracks bus band}
if {[info exists ::env(CHECKS)] && $::env(CHECKS) ne ""} {
  set checks $::env(CHECKS)
}
set specification [read_text doc/specification.rst]
set bus_plan [read_text doc/bus_plan.rst]

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "INFO  $design from $::env(ODB)"

# CELL AREAS AND COUNTS
# Fillers are left out: they only take the space that the cells left. The fill step places them
# in every flavour, RVT and SLVT among them, not only the LVT masters that the kit names.
set fillers {}
foreach master $fill_masters {
  foreach flavour $vt_flavours {
    lappend fillers [regsub {_L$} $master _$flavour]
  }
}
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $fillers} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$name eq $tap_master} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# UTILIZATION
# (standard cells with taps + macros) / core, as the flow's stage report counts it, without fillers
if {"utilization" in $checks} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set figures [format "cells and taps %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
  if {$design in {lane_ingress ctx_bank}} {
    if {![regexp {\* - \n\s+- ``lane_ingress``\n\s+- ``ctx_bank``} $specification]} {
      result 0 "utilization: the specification's table of partition sizes has changed its columns"
    } else {
      set targets [stated $specification {\* - target after routing\n\s+- ([0-9.]+%\n\s+- [0-9.]+)%} "utilization targets"]
      if {$targets ne ""} {
        regexp {([0-9.]+)%\s+- ([0-9.]+)} $targets -> target(lane_ingress) target(ctx_bank)
        result [expr {$utilization <= $target($design)}] \
          [format "utilization %.2f%%, the specification allows %s%% after routing (%s)" $utilization $target($design) $figures]
      }
    }
  } else {
    puts [format "INFO  utilization %.2f%%, no target for this level (%s)" $utilization $figures]
  }
}

# SLVT SHARE
# Standard cells without taps and fillers
if {"slvt" in $checks} {
  set limit [stated $specification {SLVT cells are at most ([0-9]+)%} "SLVT limit"]
  if {$limit ne ""} {
    if {!$cells} {
      result 0 "SLVT share: the level has no standard cells"
    } else {
      set share [expr {100.0 * $slvt / $cells}]
      result [expr {$share <= $limit}] [format "SLVT share %.2f%% (%d of %d cells), the specification allows %s%%" $share $slvt $cells $limit]
    }
  }
}

# REGION UTILIZATION
# The top's own cells stand in the channels between the partitions, the east region and the rows
# north and south of the partitions, all taken from the partitions' boxes and the core. Standard
# cells with taps, without fillers, against the row area, each cut to the region.
proc overlap_area {box region} {
  lassign $region x0 y0 x1 y1
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

if {$design eq "sas_rx" && "regions" in $checks} {
  set limit [stated $specification {held to ([0-9.]+)% of its row area} "region utilization limit"]
  set boxes [lsort -integer -index 0 [lmap name [concat [instances_of lane_ingress] [instances_of ctx_bank]] {
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set south [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set north [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set east_edge [lindex $boxes end 2]
  set regions {}
  for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
    set name [expr {$index ? "channel $index" : "west channel"}]
    dict set regions $name [list [lindex $boxes $index 2] $south [lindex $boxes [expr {$index + 1}] 0] $north]
  }
  dict set regions "east region" [list $east_edge [$core yMin] [$core xMax] [$core yMax]]
  dict set regions "north row" [list [$core xMin] $north $east_edge [$core yMax]]
  dict set regions "south row" [list [$core xMin] [$core yMin] $east_edge $south]

  set row_area [dict map {name region} $regions {expr 0.0}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {name region} $regions {
      dict set row_area $name [expr {[dict get $row_area $name] + [overlap_area $box $region]}]
    }
  }
  set used [dict map {name region} $regions {expr 0.0}]
  set outside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fillers} continue
    set box [$inst getBBox]
    set placed 0.0
    dict for {name region} $regions {
      set area [overlap_area $box $region]
      if {$area > 0} {
        dict set used $name [expr {[dict get $used $name] + $area}]
        set placed [expr {$placed + $area}]
      }
    }
    set outside [expr {$outside + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) - $placed}]
  }
  dict for {name region} $regions {
    set rows [expr {[dict get $row_area $name] / $dbu / $dbu}]
    set cells [expr {[dict get $used $name] / $dbu / $dbu}]
    lassign [lmap value $region {expr {$value / double($dbu)}}] x0 y0 x1 y1
    set text [format "%s: standard cells %.1f%% of its row area (%.0f of %.0f um2, x %.2f to %.2f um, y %.2f to %.2f um)" \
      $name [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}] $cells $rows $x0 $x1 $y0 $y1]
    if {$limit eq ""} {
      puts "INFO  $text"
    } elseif {$rows <= 0} {
      result 0 "$text: the region has no rows"
    } else {
      result [expr {100.0 * $cells / $rows <= $limit}] "$text, the specification allows $limit%"
    }
  }
  puts [format "INFO  standard cell area outside every region: %.1f um2" [expr {$outside / $dbu / $dbu}]]
}

# ROUTED WIRES
# The reserved tracks, the bus plan and the pin bands are read from a DEF of the database by
# scripts/top_wires.py. Walking the wires here with odb::dbWirePathItr, one iterator created and
# deleted per net, corrupted the heap and stopped OpenROAD on the routed levels.
set wire_checks [lmap check {tracks bus band} {expr {$check in $checks ? $check : [continue]}}]
if {$design eq "sas_rx" && [llength $wire_checks]} {
  set stem [file rootname $::env(ODB)]
  write_def $stem.def
  set channel [open $stem.frame w]
  foreach name [concat [instances_of lane_ingress] [instances_of ctx_bank]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $channel "partition $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set pin_net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
      puts $channel "pin $name [[$iterm getMTerm] getName] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] $pin_net"
    }
  }

  # The plan's free M6 tracks over a partition and its demand over each
  if {"bus" in $checks} {
    set plan_free [stated $bus_plan {That leaves ([0-9,]+) tracks over each partition} "free M6 tracks over a partition"]
    if {$plan_free ne ""} {
      puts $channel "plan_free $plan_free"
    }
    foreach {-> name bank write other demand} [regexp -all -inline \
        {\* - ``(u_\w+)``\n\s+- ([0-9,]+)\n\s+- ([0-9,]+)\n\s+- ([0-9,]+)\n\s+- ([0-9,]+)\n} $bus_plan] {
      puts $channel "planned $name [string map {, ""} $demand]"
    }
  }
  close $channel

  if {[catch {exec python3 scripts/top_wires.py --def $stem.def --lef $tech_lef --frame $stem.frame \
      --checks $wire_checks 2>@1} output]} {
    regsub {\nchild process exited abnormally$} [string trimright $output] {} output
    if {![string match "*FAIL  *" $output]} {
      append output "\nFAIL  the DEF reader stopped: [lindex [split $output \n] end]"
    }
  }
  foreach line [split $output \n] {
    if {[string match "PASS  *" $line]} {
      result 1 [string range $line 6 end]
    } elseif {[string match "FAIL  *" $line]} {
      result 0 [string range $line 6 end]
    } elseif {[string match "INFO  *" $line]} {
      puts $line
    } elseif {[string trim $line] ne ""} {
      result 0 "the DEF reader gave an unparsed line: $line"
    }
  }
  file delete $stem.def $stem.frame
}

# CLOCK SKEW AND INSERTION DELAY
# Register clock pins only, midway between early and late arrival, as the port budgets count
# them; memories and partitions are no sinks. The documents give no skew bound, so 80 ps at SS is
# the project's own target. FF is reported. A partition's mean arrival is the insertion delay
# that the top must balance at its clock pin.
set skew_limit 80.0
if {"clock" in $checks} {
  read_corner_views {SS FF} $partitions
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  if {$spef ne "" && [file exists $spef]} {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
    puts "INFO  parasitics from $spef"
  } else {
    source $rc_script
    if {[info exists signal_rc_layers]} {
      set_wire_rc -signal -layers $signal_rc_layers
    }
    # The clock wires get the layers that the level's clock step estimates them with.
    if {[file exists flow/$design/clock.tcl]} {
      foreach line [split [read_text flow/$design/clock.tcl] \n] {
        if {[string match "set_wire_rc *" $line]} {
          eval $line
        }
      }
    }
    estimate_parasitics -placement
    puts "NOTE  no extracted parasitics at '$spef': wires estimated from placement"
  }
  set ::clock_tree_built 1
  read_sdc constraints/$design.func.sdc
  set_propagated_clock [all_clocks]

  # A register on the clock port's own net has no tree above it.
  set untreed 0
  foreach pin [sta::all_registers -clock_pins] {
    foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $port direction] eq "input"} {
        incr untreed
      }
    }
  }
  result [expr {!$untreed}] "$untreed register clock pins on a clock port's net without a tree"

  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict size $arrivals]} {
    result 0 "no clock reaches a register"
  }
  set lines {}
  dict for {clock pins} $arrivals {
    set times [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
      }
    }
    foreach corner {SS FF} {
      set values [lsort -real [dict get $times $corner]]
      set low [lindex $values 0]
      set high [lindex $values end]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set skew [expr {$high - $low}]
      set text [format "%s at %s: %d registers, arrival %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
        $clock $corner [llength $values] $low $mean $high $skew]
      if {$corner eq "SS"} {
        result [expr {$skew <= $skew_limit}] "$text, at most [format %.0f $skew_limit] ps"
      } else {
        puts "INFO  $text"
      }
      lappend lines [format "%s %s %.1f %.1f %.1f" $clock $corner $low $mean $high]
    }
  }
  if {[info exists ::env(OUT)]} {
    set channel [open $::env(OUT)/clock_arrival.txt w]
    puts $channel [join $lines \n]
    close $channel
  }
  foreach line $lines {
    lassign $line clock corner low mean high
    if {$design in {lane_ingress ctx_bank}} {
      puts [format "INFO  insertion delay of %s at %s for the top to balance: %.1f ps (mean)" $clock $corner $mean]
    }
  }

  # Partition clock pins against the top's own registers, with each partition's own insertion
  # delay where its check has written it.
  foreach name [concat [instances_of lane_ingress] [instances_of ctx_bank]] {
    set master [[[$block findInst $name] getMaster] getName]
    set pin [get_pins $name/clk]
    set at_pin [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set file [expr {[info exists ::env(OUT)] ? "[file dirname $::env(OUT)]/$master/clock_arrival.txt" : ""}]
    set inside [dict create]
    if {$file ne "" && [file exists $file]} {
      foreach line [split [read_text $file] \n] {
        if {[llength $line] == 5 && [lindex $line 0] eq "clk"} {
          dict set inside [lindex $line 1] [lindex $line 3]
        }
      }
    }
    foreach corner {SS FF} {
      if {![dict exists $at_pin clk $corner]} {
        result 0 "$name/clk: no arrival at $corner"
        continue
      }
      set arrival [sta::time_sta_ui [dict get $at_pin clk $corner]]
      set top_mean [lindex [lsearch -inline -index 1 [lsearch -all -inline -index 0 $lines clk] $corner] 3]
      if {[dict exists $inside $corner]} {
        set registers [expr {$arrival + [dict get $inside $corner]}]
        puts [format "INFO  %-10s at %s: clk pin %.1f ps + insertion %.1f ps = %.1f ps, %+.1f ps from the top's register mean %.1f ps" \
          $name $corner $arrival [dict get $inside $corner] $registers [expr {$registers - $top_mean}] $top_mean]
      } else {
        puts [format "INFO  %-10s at %s: clk pin %.1f ps, top register mean %.1f ps, no insertion delay of %s at %s" \
          $name $corner $arrival $top_mean $master $file]
      }
    }
  }
}

puts "$failures failed"
if {$failures} {
  exit 1
}
