# Trial of run route-12, kept as it ran in the finish stage (from flow/sas_rx/), not in the flow:
# see runs/route12.rst.
# TOP ECO, FUNCTIONAL MODE (finish stage, first session: flow/scripts/finish.tcl)
# The routed top, timed on the route stage's extracted wires at SS and FF with the functional SDC.
# Repairs here: slew and capacitance, the clock of a port register that stands early, and hold at
# register D pins. Every cell that a repair leaves as it was is locked through detailed placement,
# and only the nets whose pins changed lose their wires. Scan shift's hold follows in
# flow/sas_rx/eco_shift.tcl; then flow/scripts/finish_route.tcl removes every signal wire and
# routes the whole top again on its global routes, as the partitions' ECO does. A route of the
# changed nets alone among the kept wires stopped with DRT-1231 (a pin with no access point) on
# untouched nets of the merger in three attempts, each further into the first pass
# (runs/route12.rst).

# Slew and capacitance margin (percent). Sign-off extracts its own parasitics; on route-11's top
# the route stage's SPEF gave 1,283 slew misses where sign-off found 1,250.
set eco_slew_margin 10
# Hold margin (ps) at D pins. With 10 ps the repair put 698 hold buffers into route-11's top,
# most of them in the east region, where sign-off had found 169 misses at FF; the flow's view at
# FF read the worst 6 ps below sign-off's (-32.9 against -26.6 ps).
set eco_hold_margin 5
# A port register whose clock stands earlier than its clock's mean arrival at SS by more than this
# share of the period gets a clock buffer (sign-off allows 5%: 50 ps on clk, 100 on axil_clk)
set eco_port_skew_share 0.04
set eco_clock_buffer BUFx12_ASAP7_75t_L

proc eco_figures {label} {
  puts [format "ECO %s: slew misses %d, capacitance misses %d, setup %.1f ps at SS, hold %.1f ps at FF" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

eco_figures "on the routed wires"
set before [net_pins]
set masters [inst_masters]
set inst_count [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental

# SLEW AND CAPACITANCE
# The scan enable stays under its case analysis: its tree is not touched.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
puts "ECO slew and capacitance: [expr {[llength [[ord::get_db_block] getInsts]] - $inst_count}] cells added"

# PORT REGISTER CLOCKS
# Registers that meet a port through buffers and inverters alone (port buffers, repair buffers).
# Sign-off counts registers on any port path; these are the ones whose clock an ECO can move
# without moving the logic between them and the port.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk scan_en} || [string match scan_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        set flop [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
        if {$input && [$iterm isInputSignal]} {
          if {$flop} {
            dict set found [$inst getName] 1
          } elseif {[regexp {^(BUF|INV)} $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend nets $next }
          }
        } elseif {!$input && [$iterm isOutputSignal]} {
          if {$flop} {
            dict set found [$inst getName] 1
          } elseif {[regexp {^(BUF|INV)} $master]} {
            set next [[$inst findITerm A] getNet]
            if {$next ne "NULL"} { lappend nets $next }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Each register's arrival is the one that the SDC's helper measures (the mean of early and late
# arrival, /opt/signoff/sdc.tcl), against the clock's mean at SS.
set port_regs [dict create]
foreach name [port_registers] {
  dict set port_regs [string map {\\ {}} $name] $name
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set delayed 0
foreach clock {clk axil_clk} {
  set mean [mean_clock_arrival $clock SS]
  set guard [expr {$eco_port_skew_share * [get_property [get_clocks $clock] period]}]
  set early {}
  set late {}
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    set inst_name [file dirname [sta::get_full_name $pin]]
    if {![dict exists $port_regs $inst_name] || ![dict exists $corners SS]} continue
    incr count
    set arrival [sta::time_sta_ui [dict get $corners SS]]
    if {$arrival < $mean - $guard} {
      lappend early [list [dict get $port_regs $inst_name] $arrival]
    } elseif {$arrival > $mean + $guard} {
      lappend late [list $inst_name $arrival]
    }
  }
  puts [format "ECO port registers on %s: %d, mean %.1f ps at SS; %d earlier and %d later than %.1f ps from it" \
    $clock $count $mean [llength $early] [llength $late] $guard]
  foreach entry [concat $early $late] {
    puts [format "  %s %.1f ps" {*}$entry]
  }
  foreach entry $early {
    set name [lindex $entry 0]
    set inst [[ord::get_db_block] findInst $name]
    insert_buffer -buffer_cell $eco_clock_buffer -load_pins [get_pins "$name/CLK"] \
      -location [lmap v [$inst getLocation] {expr {$v / 1000.0}}] \
      -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_$delayed
    incr delayed
  }
}
puts "ECO port registers given a clock buffer: $delayed"

# HOLD AT D PINS
# Sign-off finds hold misses at FF and SS at D pins fed from the partitions' outputs (u_bank3's
# wr_addr and wr_data, u_ingress's xl_data; runs/route11.rst). Setup is protected by the repair.
# Paths from and to axil_clk are left out of this session's repair only: with both corners in one
# session, the divided clock takes the slow corner's latency up to its gate at FF as well, and the
# flow then reads hold on them about 180 ps worse than sign-off, which finds them met (run
# route-11: +8.2 ps at FF). The SDC is not changed.
set_false_path -hold -from [get_clocks axil_clk]
set_false_path -hold -to [get_clocks axil_clk]
eco_figures "before hold repair"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
eco_figures "after the repairs, changed nets on estimates"

# PLACEMENT AND GLOBAL ROUTE OF THE CHANGES
lock_unchanged $masters
detailed_placement
unlock_all
check_placement
unroute_changed_nets $before
global_route -end_incremental
puts "ECO cells added in this session: [expr {[llength [[ord::get_db_block] getInsts]] - $inst_count}]"

# The whole top is routed again in flow/scripts/finish_route.tcl, after the shift session.
set ::eco_route 1
