# Plain flops to their scan twins (DFFHQNxN to SDFHxN, same flavour), test enable on scan_en.
# SDFH has QN only, like DFFHQN, so the function is kept and each chain stage inverts.
proc scan_replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  }
  puts "Scan flops: $swapped swapped"
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      error "Flop without a scan twin: [$inst getName] ([[$inst getMaster] getName])"
    }
  }
}

# Clock gates that synthesis tied low take scan_en as their test enable
proc connect_gate_test_enables {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      error "Clock gate [$inst getName] has its test enable on [$net getName], neither tied low nor scan_en"
    }
    $test_enable connect $scan_enable
    incr joined
  }
  puts "Clock gates: $joined test enables joined to scan_en"
}

# Scan flops in a serpentine order over bands of the given height
proc scan_order {band} {
  set keyed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * 1000.0))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Chain the flops in order into equal parts, one for each scan_in port.
# A chain ends on the scan_out port of its number, or, where the port's net also feeds
# a partition's scan_in pin, on that pin (the partition then carries the chain on).
proc scan_stitch {flops chains} {
  set block [ord::get_db_block]
  set count [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$count * $chain / $chains}]
    set last [expr {$count * ($chain + 1) / $chains - 1}]
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set tail {}
    foreach iterm [$head getITerms] {
      if {[string match "scan_in*" [[$iterm getMTerm] getName]]} {
        lappend tail $iterm
      }
    }
    if {![llength $tail]} {
      set tail [$block findBTerm "scan_out\[$chain\]"]
      foreach driver [[$tail getNet] getITerms] {
        if {[$driver isOutputSignal] && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          error "Scan chain $chain: scan_out\[$chain\] is driven by [[$driver getInst] getName], and scan_in\[$chain\] reaches no partition pin directly"
        }
      }
    }
    if {$last < $first} continue
    set previous $head
    foreach flop [lrange $flops $first $last] {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    foreach sink $tail {
      $sink connect $previous
    }
    puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
  }
}
