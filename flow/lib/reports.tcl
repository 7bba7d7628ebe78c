# Cell counts, Vt share, utilization and the three worst setup paths of the loaded design
proc report_stage {file} {
  set block [ord::get_db_block]
  set counts [dict create total 0 buffers 0 inverters 0 flops 0 gates 0 slvt 0 taps 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts total
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    if {[string match INV* $name]} { dict incr counts inverters }
    if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts gates }
    if {[string match *_SL $name]} { dict incr counts slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set total [dict get $counts total]
  set channel [open $file w]
  puts $channel [format "cells                 %8d" $total]
  puts $channel [format "cells without buffers %8d" [expr {$total - [dict get $counts buffers]}]]
  puts $channel [format "buffers               %8d" [dict get $counts buffers]]
  puts $channel [format "inverters             %8d" [dict get $counts inverters]]
  puts $channel [format "flops                 %8d" [dict get $counts flops]]
  puts $channel [format "clock gates           %8d" [dict get $counts gates]]
  puts $channel [format "taps                  %8d" [dict get $counts taps]]
  puts $channel [format "SLVT share            %8.1f %%" [expr {$total ? 100.0 * [dict get $counts slvt] / $total : 0}]]
  puts $channel [format "core area             %8.0f um2" $core_area]
  puts $channel [format "macro area            %8.0f um2" $macro_area]
  puts $channel [format "cell area             %8.0f um2" $cell_area]
  puts $channel [format "utilization           %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $channel [format "cell density          %8.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  if {[llength [sta::all_clocks]]} {
    puts $channel [format "worst setup slack     %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $channel [format "total negative slack  %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel "worst paths (start, end, slack ps):"
    foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] 0 2] {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      puts $channel [format "  %-50s %-50s %8.1f" $start $end [get_property $path_end slack]]
    }
  }
  close $channel
  set channel [open $file r]
  puts [read $channel]
  close $channel
  if {[dict get $counts slvt] > 0.25 * $total} {
    error "SLVT cells exceed a quarter of the level's cells"
  }
}
