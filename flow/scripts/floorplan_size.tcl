source [file join [file dirname [info script]] floorplan_geometry.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area at the start, with every flop already at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set start_area [expr {$cell_area + $scan_growth + $macro_area}]

# smallest die height whose L-shaped core holds the start area at the target
set low 50.0
set high 2000.0
while {$high - $low > $::mre_row_height / 4} {
  set middle [expr {($low + $high) / 2}]
  set outline [mre_outline $middle]
  if {$start_area / [dict get $outline l_core_area] > $::mre_target_utilization} {
    set low $middle
  } else {
    set high $middle
  }
}
set die_height [expr {$::mre_core_margin * 2 + [mre_snap_up [expr {$high - 2 * $::mre_core_margin}] $::mre_row_height]}]
set outline [mre_outline $die_height]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), L core %.1f um2, utilization %.2f%%" \
  [dict get $outline die_width] $die_height [dict get $outline notch_x] [dict get $outline notch_y] \
  [dict get $outline l_core_area] [expr {100.0 * $start_area / [dict get $outline l_core_area]}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [dict get $outline die_width] $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [dict get $outline core_llx] [dict get $outline core_lly] \
  [dict get $outline core_urx] [dict get $outline core_ury]]
