# Value rounded down to a grid
proc snap {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

# Names of the instances of one master, sorted
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Ports of the design that match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# A tap at the start of every row that the tap command left without one.
# Rows shorter than its minimum width beside macros and blocks get none from it.
proc tap_bare_rows {master} {
  set block [ord::get_db_block]
  set tap [[ord::get_db] findMaster $master]
  set taps {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
      lappend taps [$inst getBBox]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    foreach tap_box $taps {
      if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
        set covered 1
        break
      }
    }
    if {$covered || [$box dx] < [$tap getWidth]} continue
    set inst [odb::dbInst_create $block $tap "TAP_ROW_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
  puts "Taps added in bare rows: $added"
}

# Stop on any supply pin that global_connect left without a net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "Unconnected supply pins: [llength $open], first [lrange $open 0 9]"
  }
  puts "Supply pins: all connected"
}
