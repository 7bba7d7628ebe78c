# CLOCK WIRES
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# A clock buffer at a point, driven from a net, with a net of its own
set clock_buffer_count 0
proc clock_buffer {prefix input x y} {
  global block clock_buffer_master clock_buffer_count
  incr clock_buffer_count
  set buffer [odb::dbInst_create $block $clock_buffer_master "${prefix}_buffer_$clock_buffer_count"]
  set output [odb::dbNet_create $block "${prefix}_$clock_buffer_count"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Delay buffers in series ahead of the given pins, at a point. A chain of an earlier pass is taken
# out first, so the count can go up or down. Each kind of chain has a name of its own, so that a
# chain ahead of a region is never taken for the one ahead of its registers.
proc set_delay_stages {kind iterms stages x y} {
  set net [[lindex $iterms 0] getNet]
  set loads [llength $iterms]
  while {[set driver [net_driver $net]] ne "" && [string match ${kind}_buffer_* [$driver getName]]
         && [llength [clock_loads $net]] == $loads} {
    set input [[$driver findITerm A] getNet]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach iterm $iterms {
      $iterm connect $input
    }
    set net $input
  }
  if {$stages <= 0} {
    return
  }
  foreach iterm $iterms {
    $iterm disconnect
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [clock_buffer $kind $net $x $y]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

proc delay_stages {kind iterms} {
  set stages 0
  set net [[lindex $iterms 0] getNet]
  set loads [llength $iterms]
  while {[set driver [net_driver $net]] ne "" && [string match ${kind}_buffer_* [$driver getName]]
         && [llength [clock_loads $net]] == $loads} {
    incr stages
    set net [[$driver findITerm A] getNet]
    set loads 1
  }
  return $stages
}

# The net at the end of a chain that starts at the given net
proc chain_end {kind net} {
  while 1 {
    set loads [clock_loads $net]
    if {[llength $loads] != 1 || ![string match ${kind}_buffer_* [[[lindex $loads 0] getInst] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Repeaters about every 60 um from a net's driver to one of its loads, along x first and then y
proc repeat_to {prefix net iterm} {
  lassign [[net_driver $net] getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set count [expr {int($length / (60 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  if {!$count} {
    return
  }
  $iterm disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set reach [expr {$index * $length / ($count + 1)}]
    if {$reach <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $reach : -$reach)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($reach - $across)}]
    }
    set net [clock_buffer $prefix $net $x $y]
  }
  $iterm connect $net
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# REGIONS
# The top's clock regions are the channels between partitions and the east region. Rows above and
# below a partition belong to the nearest of them.
set partition_pins [dict create]
set partition_boxes {}
foreach name [concat [instances_of lane_ingress] [instances_of ctx_bank]] {
  set box [[$block findInst $name] getBBox]
  lappend partition_boxes [list [$box xMin] [$box xMax] [$box yMin]]
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
set region_spans {}
for {set index 1} {$index < [llength $partition_boxes]} {incr index} {
  lappend region_spans [list [lindex $partition_boxes [expr {$index - 1}] 1] [lindex $partition_boxes $index 0]]
}
lappend region_spans [list [lindex $partition_boxes end 1] [[$block getCoreArea] xMax]]

proc region_of {x} {
  global region_spans
  set nearest 0
  set best ""
  set index 0
  foreach span $region_spans {
    lassign $span low high
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  return $nearest
}

# PARTITION CLOCKS OFF THE TREE
foreach name [concat [instances_of lane_ingress] [instances_of ctx_bank]] {
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  dict set partition_pins $name [expr {([$box xMin] + [$box xMax]) / 2}]
  $iterm disconnect
}

# CLOCK GATES BESIDE THEIR REGISTERS
# Each gate stands at the centre of its registers, inside the region that holds it.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A gate with registers in a second region gets a copy there, with the same enable, for those
# registers. The write address gate's registers lay 48 in the east region and 26 in channel 3,
# and one tree for both left the channel's 90 ps behind the rest. Copies were first made only for
# 16 registers or more; in run route-4's first tree the context entry gate kept its 144 registers
# from x 108 to 613 um, fewer than 16 in each region but the west, and its one tree, 200 ps deep,
# set the delay of every region's root (registers at 1,000 ps, setup -1,238 ps at its enable).
# The AXI4-Lite gate, whose output is a clock of its own in the SDC, is never copied.
set enable_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set generated_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend generated_sources [get_full_name $source]
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {"[$inst getName]/GCLK" in $generated_sources} continue
  set by_region [dict create]
  foreach iterm [clock_loads [[$inst findITerm GCLK] getNet]] {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend by_region [region_of $x] $iterm
  }
  if {[dict size $by_region] < 2} continue
  set largest 0
  set home ""
  dict for {region loads} $by_region {
    if {[llength $loads] > $largest} {
      set largest [llength $loads]
      set home $region
    }
  }
  dict for {region loads} $by_region {
    if {$region eq $home} continue
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_region_$region"]
    foreach pin {CLK SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    # The copy's enable is a branch of its own, from a buffer beside the gate, so that its wire
    # to the far region is buffered apart from the gate's own enable. On one net, the context
    # entry gate's enable ran through three of the far branch's buffers (-289 ps at its pin).
    set enable [odb::dbNet_create $block "[[[$inst findITerm ENA] getNet] getName]_region_$region"]
    set branch [odb::dbInst_create $block $enable_buffer_master "[$inst getName]_enable_$region"]
    [$branch findITerm A] connect [[$inst findITerm ENA] getNet]
    [$branch findITerm Y] connect $enable
    [$copy findITerm ENA] connect $enable
    $branch setLocation {*}[$inst getLocation]
    $branch setPlacementStatus PLACED
    set gated [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_region_$region"]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $gated
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    puts "Clock gate [$inst getName]: [llength $loads] registers to a copy in region $region"
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set core [$block getCoreArea]
set margin [expr {round(1.0 * $dbu)}]
foreach gate $gates {
  set sum_x 0
  set sum_y 0
  set loads [clock_loads [[$gate findITerm GCLK] getNet]]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  lassign [lindex $region_spans [region_of $x]] low high
  set x [expr {max($low + $margin, min($x, $high - $margin - [[$gate getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$gate getMaster] getHeight]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Registers and gates of a clock net. A net that has both gets a buffer for each kind beside its
# driver, so that the registers' tree and the gates' tree can be delayed apart.
proc split_branch {net x y} {
  set registers {}
  set branch_gates {}
  foreach iterm [clock_loads $net] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend branch_gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  set register_net ""
  set gate_net ""
  if {[llength $registers]} {
    foreach iterm $registers {
      $iterm disconnect
    }
    set register_net [clock_buffer clock_registers $net $x $y]
    foreach iterm $registers {
      $iterm connect $register_net
    }
  }
  if {[llength $branch_gates]} {
    foreach iterm $branch_gates {
      $iterm disconnect
    }
    set gate_net [clock_buffer clock_gates $net $x $y]
    foreach iterm $branch_gates {
      $iterm connect $gate_net
    }
  }
  return [list $register_net $gate_net]
}

# TRUNK
# The trunk runs along the rows below the partitions, west and east of the clock port, with a
# repeater every 60 um. Each region and each partition's clock pin has a tap buffer of its own.
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y [expr {round(([$core yMin] + [lindex $partition_boxes 0 2]) / 2)}]

set sinks [clock_loads $port_net]
foreach iterm $sinks {
  $iterm disconnect
}
# The chip's BUFx4 at the clock port drives one buffer beside it.
set root_net [clock_buffer clock_root $port_net $port_x $trunk_y]

set taps {}
set index 0
foreach span $region_spans {
  lassign $span low high
  lappend taps [list [expr {($low + $high) / 2}] region $index]
  incr index
}
dict for {name x} $partition_pins {
  lappend taps [list $x partition $name]
}
set repeater_pitch [expr {60 * $dbu}]
set tap_nets [dict create]
foreach side {west east} {
  set side_taps {}
  foreach tap $taps {
    set x [lindex $tap 0]
    if {($side eq "west") == ($x < $port_x)} {
      lappend side_taps [list [expr {abs($x - $port_x)}] {*}$tap]
    }
  }
  set net $root_net
  set reach 0
  set sign [expr {$side eq "west" ? -1 : 1}]
  foreach tap [lsort -integer -index 0 $side_taps] {
    lassign $tap distance x kind key
    while {$distance - $reach > $repeater_pitch} {
      incr reach $repeater_pitch
      set net [clock_buffer clock_trunk $net [expr {$port_x + $sign * $reach}] $trunk_y]
    }
    dict set tap_nets $kind $key [clock_buffer clock_tap $net $x $trunk_y]
  }
}

dict for {name net} [dict get $tap_nets partition] {
  [[$block findInst $name] findITerm clk] connect $net
}

# REGION BRANCHES
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  $iterm connect [dict get $tap_nets region [region_of $x]]
}
set tree_nets {}
set branches {}
dict for {index net} [dict get $tap_nets region] {
  if {![llength [clock_loads $net]]} continue
  lassign [[net_driver $net] getLocation] x y
  lassign [split_branch $net $x $y] register_net gate_net
  lappend branches [list $index $net $register_net $gate_net]
  foreach branch_net [list $register_net $gate_net] {
    if {$branch_net ne ""} {
      lappend tree_nets [$branch_net getName]
    }
  }
}

# Gated nets, with gates behind a gate split like a region
set gated_branches {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set nested 0
  foreach iterm [clock_loads $net] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set nested 1
    }
  }
  if {$nested} {
    lassign [$gate getLocation] x y
    lassign [split_branch $net $x $y] register_net gate_net
    lappend gated_branches [list [$gate getName] $net $register_net $gate_net]
    foreach branch_net [list $register_net $gate_net] {
      if {$branch_net ne ""} {
        lappend tree_nets [$branch_net getName]
      }
    }
  } else {
    lappend tree_nets [$net getName]
  }
}

# Register clock pins behind each branch and gate, kept before the builder moves them
proc register_pins {net} {
  set pins {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc gate_loads {net} {
  set found {}
  if {$net ne ""} {
    foreach iterm [clock_loads $net] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set gate_registers [dict create]
foreach gate $gates {
  dict set gate_registers [$gate getName] [register_pins [[$gate findITerm GCLK] getNet]]
}
foreach branch $gated_branches {
  lassign $branch name net register_net gate_net
  dict set gate_registers $name [register_pins $register_net]
}
set branch_registers [dict create]
set branch_gates [dict create]
foreach branch [concat $gated_branches $branches] {
  lassign $branch key net register_net gate_net
  dict set branch_registers $key [expr {$register_net eq "" ? {} : [register_pins $register_net]}]
  dict set branch_gates $key [gate_loads $gate_net]
}

# LOCAL TREES
# The builder makes no tree above the listed nets, so the trunk stays as placed, and gives a net
# behind a gate a tree only if it is listed. Gates are fixed while it runs, since it would
# otherwise clone a gate whose registers lie far apart.
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets -no_insertion_delay
foreach gate $gates {
  $gate setPlacementStatus PLACED
}

# GATE OUTPUTS
# The builder moves each tree's root buffer to the middle of its registers. Behind a gate whose
# registers lie far apart, the gate then drove those roots alone: in run route-11 the AXI4-Lite
# gate (ICGx2, in the west channel) drove its two roots at 183 um through 45 fF, 114 ps of gate
# delay and 368 ps of slew at SS, and its registers' tree needed 14 delay stages at the root of
# the registers' tree of its region to meet them. A gate whose loads lie more than 20 um away
# gets a clock buffer beside it, and repeaters about every 60 um to each far load.
set driven_gates 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gate_x gate_y
  set far 0
  foreach iterm [clock_loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > 20 * $dbu} {
      set far 1
    }
  }
  if {!$far} continue
  set loads [clock_loads $net]
  foreach iterm $loads {
    $iterm disconnect
  }
  set drive [clock_buffer clock_gate_drive $net $gate_x $gate_y]
  foreach iterm $loads {
    $iterm connect $drive
    repeat_to clock_gate_drive $drive $iterm
  }
  incr driven_gates
}
puts "Clock gates driving far loads through a buffer of their own: $driven_gates"

# FAR REGISTERS
# Registers more than 25 um from their leaf buffer are grouped by place, and each group gets a
# buffer of its own beside it, driven from the leaf's input net with repeaters on the way. The
# partitions' single buffer for all of a leaf's far registers drove 56 fF along the north rows on
# the AXI4-Lite tree (136 ps of clock slew at TT, limit 60), whose 22 registers lie 440 um apart.
set far_limit [expr {25 * $dbu}]
set far_groups 0
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    dict set leaves [$net getName] $net
  }
}
dict for {name net} $leaves {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [clock_loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $x $y $iterm]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first_x first_y
    set group {}
    set rest {}
    foreach item $far {
      lassign $item x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $far_limit} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
      [lindex $item 2] disconnect
    }
    # Each repeater on the way stands for one level of the tree, so a group that needs them is
    # driven from as many levels higher up, within the builder's tree.
    set group_x [expr {$sum_x / [llength $group]}]
    set group_y [expr {$sum_y / [llength $group]}]
    set source [[$driver findITerm A] getNet]
    lassign [[net_driver $source] getLocation] source_x source_y
    set levels [expr {int((abs($group_x - $source_x) + abs($group_y - $source_y)) / (60 * $dbu))}]
    for {set level 0} {$level < $levels} {incr level} {
      set source_driver [net_driver $source]
      if {$source_driver eq "" || ![string match clkbuf_* [$source_driver getName]]} break
      set source [[$source_driver findITerm A] getNet]
    }
    set group_net [clock_buffer clock_far $source $group_x $group_y]
    foreach item $group {
      [lindex $item 2] connect $group_net
    }
    repeat_to clock_far $source [[net_driver $group_net] findITerm A]
    incr far_groups
  }
}
puts "Clock buffers for far register groups: $far_groups"

# GATES TO THEIR BRANCH'S REGISTERS
# Each gate's registers are brought to the mean arrival of the registers beside them by delay
# stages ahead of the gate. A gate whose own tree is too long to hang from the gates' tree is fed
# from that tree's root by a buffer of its own, and where even that is too late, the registers'
# tree is delayed at its root. Gates behind a gate are balanced first.
set root_stage 23.0
set gate_stage 21.0
proc balance_gates {register_net gate_net gate_pins registers} {
  global gate_registers root_stage gate_stage
  set root_pin [[net_driver $register_net] findITerm A]
  lassign [[$root_pin getInst] getLocation] root_x root_y
  lassign [[net_driver $gate_net] getLocation] gate_root_x gate_root_y
  for {set pass 0} {$pass < 5} {incr pass} {
    estimate_parasitics -placement
    set target [mean_arrival $registers]
    set wanted [dict create]
    set least 0.0
    foreach pin $gate_pins {
      set name [[$pin getInst] getName]
      set error [expr {$target - [mean_arrival [dict get $gate_registers $name]]}]
      set stages [expr {[delay_stages clock_gate_delay [list $pin]] + $error / $gate_stage}]
      dict set wanted $name $stages
      set least [expr {min($least, $stages)}]
    }
    set fed 0
    if {$pass == 0} {
      foreach pin $gate_pins {
        set stages [dict get $wanted [[$pin getInst] getName]]
        if {$stages < -0.5 && $stages < $least + 2.5 && [$pin getNet] ne $gate_net} {
          $pin disconnect
          set feed [clock_buffer clock_feed $gate_net $gate_root_x $gate_root_y]
          $pin connect $feed
          repeat_to clock_feed $feed $pin
          incr fed
        }
      }
    }
    if {$fed} {
      puts [format "Gates of %s: registers at %.1f ps, %d gates fed from the root" [$register_net getName] $target $fed]
      continue
    }
    set root_stages [delay_stages clock_root_delay [list $root_pin]]
    set shift 0
    if {$least < -0.5} {
      set shift [expr {int(ceil(-$least * $gate_stage / $root_stage))}]
      set_delay_stages clock_root_delay [list $root_pin] [expr {$root_stages + $shift}] $root_x $root_y
    }
    set changed $shift
    foreach pin $gate_pins {
      set name [[$pin getInst] getName]
      set current [delay_stages clock_gate_delay [list $pin]]
      set stages [expr {max(0, [dict get $wanted $name] + $shift * $root_stage / $gate_stage)}]
      # A stage is added or taken out only for an error of over 0.6 stages, so that a gate near
      # the midpoint does not swing from pass to pass.
      if {abs($stages - $current) > 0.6} {
        set stages [expr {int(round($stages))}]
      } else {
        set stages $current
      }
      if {$stages != $current} {
        lassign [[$pin getInst] getLocation] x y
        set_delay_stages clock_gate_delay [list $pin] $stages $x $y
        incr changed
      }
    }
    puts [format "Gates of %s: registers at %.1f ps, root stages %d, %d changes" [$register_net getName] $target [expr {$root_stages + $shift}] $changed]
    if {!$changed} break
  }
}

# A gates' net with one gate gets no tree from the builder, only repeaters.
foreach branch [concat $gated_branches $branches] {
  lassign $branch key net register_net gate_net
  if {$gate_net ne "" && [llength [clock_loads $gate_net]] == 1} {
    set load [lindex [clock_loads $gate_net] 0]
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      repeat_to clock_gates $gate_net $load
    }
  }
}

foreach branch [concat $gated_branches $branches] {
  lassign $branch key net register_net gate_net
  if {$gate_net ne "" && $register_net ne ""} {
    balance_gates $register_net $gate_net [dict get $branch_gates $key] [dict get $branch_registers $key]
  }
}

# BALANCE
# Each partition's registers are clocked its insertion delay after its pin (the timing view's
# max_clock_tree_path). Every region and partition is delayed at its tap to the latest of them.
proc insertion_delay {master} {
  set channel [open build/$master/${master}_SS.lib]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "No max_clock_tree_path in the timing view of $master"
  }
  return $delay
}

# Registers of a region, behind its gates too
proc region_registers {branch} {
  global branch_registers branch_gates gate_registers
  set key [lindex $branch 0]
  set pins [dict get $branch_registers $key]
  foreach pin [dict get $branch_gates $key] {
    lappend pins {*}[dict get $gate_registers [[$pin getInst] getName]]
  }
  return $pins
}

set tap_stage 23.0
set target ""
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach branch $branches {
    dict set arrivals [lindex $branch 0] [mean_arrival [region_registers $branch]]
  }
  dict for {name net} [dict get $tap_nets partition] {
    set master [[[$block findInst $name] getMaster] getName]
    dict set arrivals $name [expr {[get_property [get_pins $name/clk] arrival_max_rise] + [insertion_delay $master]}]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set changed 0
  foreach branch $branches {
    lassign $branch key net
    set pins [clock_loads [chain_end clock_tap_delay $net]]
    lassign [[net_driver $net] getLocation] x y
    set error [expr {$target - [dict get $arrivals $key]}]
    set stages [expr {max(0, [delay_stages clock_tap_delay $pins] + int(round($error / $tap_stage)))}]
    if {$stages != [delay_stages clock_tap_delay $pins]} {
      set_delay_stages clock_tap_delay $pins $stages $x $y
      incr changed
    }
  }
  dict for {name net} [dict get $tap_nets partition] {
    set pins [list [[$block findInst $name] findITerm clk]]
    lassign [[net_driver $net] getLocation] x y
    set error [expr {$target - [dict get $arrivals $name]}]
    set stages [expr {max(0, [delay_stages clock_tap_delay $pins] + int(round($error / $tap_stage)))}]
    if {$stages != [delay_stages clock_tap_delay $pins]} {
      set_delay_stages clock_tap_delay $pins $stages $x $y
      incr changed
    }
  }
  puts [format "Balance pass %d: target %.1f ps, %d taps changed" $pass $target $changed]
  if {!$changed} break
}

# REPORT
estimate_parasitics -placement
foreach branch $branches {
  set pins [region_registers $branch]
  puts [format "Region %d: %d registers at %.1f ps" [lindex $branch 0] [llength $pins] [mean_arrival $pins]]
}
dict for {name net} [dict get $tap_nets partition] {
  set master [[[$block findInst $name] getMaster] getName]
  set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "Partition %s: pin %.1f ps, registers %.1f ps" $name $pin_arrival [expr {$pin_arrival + [insertion_delay $master]}]]
}

# ENABLES OF THE GATES' COPIES
# A copied gate's enable net now reaches every region that holds its registers. In run route-4 the
# context entry gate's enable ran 500 um from one BUFx2 of placement's repair (118 fF, 774 ps of
# slew at SS, 1.5 ns at the gate's pin), so the nets are buffered again before timing repair.
estimate_parasitics -placement
repair_design

# HOLD REPAIR BETWEEN clk AND axil_clk
# The stage's session loads SS and FF together, and in such a session OpenSTA reads the latency of
# the generated AXI4-Lite clock differently from a session of one corner: on run route-13's first
# tree, hold at FF of s_axil_rdata[10]'s scan input read -225.4 ps with both corners loaded and
# -95.4 ps with FF alone, and setup at SS of s_axil_rdata[3] -107.2 ps against +16.1 ps with SS
# alone (sign-off times one corner a session). Repair in this session padded paths between the
# two clocks for skew that sign-off does not see: on route-11's top the worst AXI4-Lite setup path
# (-190.9 ps at sign-off) carried three hold buffers, 400 ps at SS. Paths between clk and
# axil_clk are left out of the hold repair of this session and of the global-route stage's, and
# sign-off judges them. This is the flow's own session only, not a constraint of the design; the
# tree stage's own hold figures (cts_report.txt) leave these paths out as well.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axil_clk]
set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks clk]
