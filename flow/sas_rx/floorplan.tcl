# OUTLINE
# The core stops 10 um inside the west and east edges and two rows inside the north and south edges.
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - 1.08}]
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" -core_area "$core_margin 1.08 $core_right $core_top"
source $tracks_script

# PARTITIONS
# Ingress at the west end, then the four banks. The west channel holds the crossbar and the
# context-load entry, the east region the write merger and the registers.
set x $core_margin
set gap $west_channel
foreach name [concat [instances_of lane_ingress] [instances_of ctx_bank]] {
  place_macro -macro_name $name -location "$x $partition_y" -orientation R0
  set width [expr {[[[[ord::get_db_block] findInst $name] getMaster] getWidth] / 1000.0}]
  set x [expr {$x + $width + $gap}]
  set gap $channel
}

# PLACEMENT GUIDES
# The top's logic belongs in the west channel (crossbar, context-load entry) and the east region
# (write merger, registers). Left free, global placement drew half of the merger into the channel
# between banks 1 and 2, and its request buses then crossed two banks on M6, where the write buses
# already take most of the tracks. The channels between banks and the rows above and below banks
# 0 to 2 are kept nearly empty for global placement, and repair then puts the buses' repeaters
# there. The rows along bank 3 were first left open to the east region; in run route-4 the merger's
# address multiplexers then spread west under bank 3 and repair's buffers along the rows south of
# the banks (the worst path at global route, -773 ps, bank 0's write address to the AXI4 address
# register). With those rows kept as thin as the others, the same run's trial placed 460 fewer
# crossing nets (2,006), and its tree's register skew fell from 168 to 88 ps at SS.
set banks [instances_of ctx_bank]
set core_bottom 1.08
for {set index 0} {$index < [llength $banks] - 1} {incr index} {
  set west_box [[[ord::get_db_block] findInst [lindex $banks $index]] getBBox]
  set east_box [[[ord::get_db_block] findInst [lindex $banks [expr {$index + 1}]]] getBBox]
  create_blockage -max_density 5 -region [list [expr {[$west_box xMax] / 1000.0}] $core_bottom [expr {[$east_box xMin] / 1000.0}] $core_top]
}
set first_box [[[ord::get_db_block] findInst [lindex $banks 0]] getBBox]
set third_box [[[ord::get_db_block] findInst [lindex $banks end]] getBBox]
foreach {low high} [list $core_bottom [expr {[$first_box yMin] / 1000.0}] [expr {[$first_box yMax] / 1000.0}] $core_top] {
  create_blockage -max_density 5 -region [list [expr {[$first_box xMin] / 1000.0}] $low [expr {[$third_box xMax] / 1000.0}] $high]
}

# Routing over the partitions stays on M6 and M7. The blockage keeps 0.5 um off their edges only
# where their pins are reached. The partitions' routing views carry no M5 obstruction (see the
# abstract stage), so on M5 the blockage covers each partition from edge to edge east and west,
# where its pins are on M4. Along the rest of each edge the strip is blocked as well: in run
# route-3 the router ran 1,432 wire pieces of 345 nets through strips where a partition has no
# pins, over the partition's own wiring. Each opening is the pin's own width and 80 nm either
# side. On M4 and M5 a wire keeps 72 nm from wide metal, and the blockage counts as wide: 80 nm
# gives the pin's own wire on the pin's track its spacing, and a second wire (24 nm wide, 24 nm
# from the pin) would need 120 nm. With 1 um either side, in run route-10, three top nets ran M5
# up into such openings on the partitions' south edges to reach M6, beside a partition's pin and
# over its own wiring there, which the routing views do not show: sign-off traced three shorts
# between top nets through the partitions' layouts. With 40 nm the detailed route stopped at
# 782 spacing markers between pin wires and the blockage and did not converge.
set edge 500
set pin_margin 80
foreach name [concat [instances_of lane_ingress] [instances_of ctx_bank]] {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set west [$box xMin]
  set east [$box xMax]
  set south [$box yMin]
  set north [$box yMax]
  set pins [dict create west {} east {} south {} north {}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - $west < $edge} {
      dict lappend pins west [list [expr {[$pin yMin] - $pin_margin}] [expr {[$pin yMax] + $pin_margin}]]
    } elseif {$east - [$pin xMax] < $edge} {
      dict lappend pins east [list [expr {[$pin yMin] - $pin_margin}] [expr {[$pin yMax] + $pin_margin}]]
    } elseif {[$pin yMin] - $south < $edge} {
      dict lappend pins south [list [expr {[$pin xMin] - $pin_margin}] [expr {[$pin xMax] + $pin_margin}]]
    } elseif {$north - [$pin yMax] < $edge} {
      dict lappend pins north [list [expr {[$pin xMin] - $pin_margin}] [expr {[$pin xMax] + $pin_margin}]]
    }
  }
  foreach layer {M1 M2 M3 M4 M5} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set side [expr {$layer eq "M5" ? 0 : $edge}]
    odb::dbObstruction_create [ord::get_db_block] $tech_layer \
      [expr {$west + $side}] [expr {$south + $edge}] [expr {$east - $side}] [expr {$north - $edge}]

    # Edge strips, cut open where pins are
    set strips [list \
      south [list $west $east] [list $south [expr {$south + $edge}]] \
      north [list $west $east] [list [expr {$north - $edge}] $north]]
    if {$side} {
      lappend strips \
        west [list $south $north] [list $west [expr {$west + $edge}]] \
        east [list $south $north] [list [expr {$east - $edge}] $east]
    }
    foreach {edge_name span across} $strips {
      set start [lindex $span 0]
      foreach interval [lsort -integer -index 0 [dict get $pins $edge_name]] {
        lassign $interval low high
        if {$low > $start} {
          if {$edge_name in {south north}} {
            odb::dbObstruction_create [ord::get_db_block] $tech_layer $start [lindex $across 0] $low [lindex $across 1]
          } else {
            odb::dbObstruction_create [ord::get_db_block] $tech_layer [lindex $across 0] $start [lindex $across 1] $low
          }
        }
        set start [expr {max($start, $high)}]
      }
      if {$start < [lindex $span 1]} {
        if {$edge_name in {south north}} {
          odb::dbObstruction_create [ord::get_db_block] $tech_layer $start [lindex $across 0] [lindex $span 1] [lindex $across 1]
        } else {
          odb::dbObstruction_create [ord::get_db_block] $tech_layer [lindex $across 0] $start [lindex $across 1] [lindex $span 1]
        }
      }
    }
  }
}

# RESERVED M7 TRACKS
# Every third M7 track across the block belongs to the chip's north-south routes.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m7_grid [[ord::get_db_block] findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set die_top [expr {round($die_height * 1000)}]
for {set track 0} {$track < [llength $m7_tracks]} {incr track 3} {
  set center [lindex $m7_tracks $track]
  odb::dbObstruction_create [ord::get_db_block] $m7 [expr {$center - $half_width}] 0 [expr {$center + $half_width}] $die_top
}

# TAPS AND HALOS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
tap_bare_rows $tap_master

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5 straps for the top's own cells, M6 across everything to the partitions' M5 pins,
# M7 on the tracks between the reserved ones, and the chip's M8 and M9, fed on M9.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6: VSS and VDD straps half a pitch apart (centres 2.7 um apart), so that an M8 strap of the
# same net stands over each one and the V7 and V6 cuts of a crossing stack on the M7 strap: the
# one-track M7 straps (12.5 ohm/um at sign-off's resistances) then carry no current along their
# length. In run route-10, with M8 every 24 um, they carried it up to 12 um to the M6 straps, and
# the drop was 28.9%. The offset puts the partitions' middle row (y 72.53 um, where sign-off
# draws each partition's current, one point on each of its M5 supply pins) midway between a
# VDD and a VSS strap.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.596
# Each M7 strap is one track wide and stands midway between two reserved tracks (0, 3, 6 ...
# from the die's edge), over the two free tracks of that group: one a track's width from each
# reserved track would be closer than the spacing of long parallel wires. VDD and VSS alternate
# every 42 tracks. The offset counts to the first strap's centre from the core's west edge.
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 2.656 -pitch 5.376 -offset 0.052
# M8 over each M6 strap (same pitch and offset; pdngen's offset is the first strap's centre).
# M9 every 12 um for each net, 1.8 um wide (below the 1.805 um from which wide-wire cut rules
# apply), with the chip's bumps on every fourth strap of a net (x = 17.244 um + 48k for VDD,
# 38.044 um + 48k for VSS).
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 2.596
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.4 -pitch 12.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Wider via pitches above M6 keep the cuts to the deck's spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -macro -cells $partitions -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# The platform gives M8 and M9 no resistance, which stops the grid's drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PINS
source flow/sas_rx/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# FLOPS FIXED FOR GLOBAL PLACEMENT
# The event counters' flops are fixed at the plan's place for both global placements, and the
# place stage frees them once global placement is done (repeaters.tcl). Their logic then gathers
# round them. The flops take their scan twins here, ahead of the floorplan stage's own swap, which
# makes new instances and would drop their places (it then finds none left to swap).
scan_replace_flops
set block [ord::get_db_block]

# Free places in the rows beside the partitions: a flop is put in the row nearest its target
# height that has a free place in the given span of x (the east end first) and fewer than the
# given number of the group's flops. Rows above and below the partitions have no strap of the
# grid over the channels' rails at this point of the flow, so they are not used.
proc fix_flops {items west east per_row} {
  global macro_halo
  set block [ord::get_db_block]
  set first_box [[$block findInst [instances_of lane_ingress]] getBBox]
  set lowest [expr {[$first_box yMin] + round($macro_halo * 1000)}]
  set highest [expr {[$first_box yMax] - round($macro_halo * 1000)}]
  set taken_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $west || [$box xMin] >= $east} continue
    dict lappend taken_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    if {$row_y < $lowest || $row_y + $row_height > $highest} continue
    set taken [expr {[dict exists $taken_by_row $row_y] ? [dict get $taken_by_row $row_y] : {}}]
    lappend rows [list $row_y $row_x $taken 0 [$row getOrient]]
  }
  set placed 0
  foreach item [lsort -integer -index 0 $items] {
    lassign $item target inst
    set width [[$inst getMaster] getWidth]
    set order {}
    set index 0
    foreach row $rows {
      lappend order [list $index [expr {abs([lindex $row 0] + $row_height / 2 - $target)}]]
      incr index
    }
    foreach candidate [lsort -integer -index 1 $order] {
      set index [lindex $candidate 0]
      lassign [lindex $rows $index] row_y row_x taken count orient
      if {$count >= $per_row} continue
      # East-most free place between the row's cells
      set x [expr {$row_x + (($east - $width - $row_x) / $site_width) * $site_width}]
      while {$x >= $west} {
        set clear 1
        foreach interval $taken {
          if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
            set clear 0
            set x [expr {$row_x + (([lindex $interval 0] - $width - $row_x) / $site_width) * $site_width}]
            break
          }
        }
        if {$clear} break
      }
      if {$x < $west} continue
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lset rows $index 2 [concat $taken [list [list $x [expr {$x + $width}]]]]
      lset rows $index 3 [expr {$count + 1}]
      incr placed
      break
    }
  }
  return $placed
}

# EVENT COUNTERS
# The plan puts the registers, event counters among them, in the east region, beside the
# AXI4-Lite pins above it. Left free, each counter's flops stood mostly in the west channel with
# a few at the east end (runs route-11 and route-13), and in a trial of route-13 with the bank
# selectors' registers fixed in that channel, counter 8's carry path crossed the strip (-495.8 ps
# at placement). The counters' flops stand in the rows of the east region's north half, east
# first, at most four to a row; their one-cycle event pulses come from the partitions' pins.
set ingress_inst [$block findInst [instances_of lane_ingress]]
set east_west [expr {[[[$block findInst [lindex [instances_of ctx_bank] end]] getBBox] xMax] + round($macro_halo * 1000)}]
set east_east [expr {[[$block getCoreArea] xMax]}]
set counter_flops {}
set top_y [expr {[[$ingress_inst getBBox] yMax]}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp $counter_flop_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend counter_flops [list $top_y $inst]
  }
}
if {[llength $counter_flops] != $counter_flop_count} {
  error "Event counter flops: [llength $counter_flops] found, $counter_flop_count expected"
}
set placed [fix_flops $counter_flops $east_west $east_east 4]
if {$placed != $counter_flop_count} {
  error "Event counter flops: $placed of $counter_flop_count placed in the east region"
}
puts "Event counter flops fixed in the east region: $placed"
