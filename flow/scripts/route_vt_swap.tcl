# Choice of threshold-voltage swaps for setup on the routed and extracted revision. A swapped cell
# keeps its outline and pins, so no wire changes. This session only chooses: it writes the list of
# swaps and no database, since the swaps that repair_timing makes here go through the incremental
# router's callbacks, which take the wires off every net of a swapped cell. apply_vt_swap.py makes
# the listed swaps on the routed database in a plain database session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]

# Without the incremental router's grid, the first swap crashed in its callback (signal 11 in
# grt::GlobalRouter::addDirtyNet).
global_route -start_incremental

set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(MRE_SDC_FILE)] mre_engine_func.sdc]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc report_state {label} {
  puts "vt_swap: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_state "before"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# swaps
set setup_margin 12
set hold_floor 8
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -verbose

# A faster cell shortens the hold paths through it too, so a swap that leaves less than the
# repair's hold margin on any path through the cell is taken back.
set swaps {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  set hold_slack 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold_slack} {
      set hold_slack $slack
    }
  }
  if {$hold_slack < $hold_floor} {
    replace_cell [get_cells $name] $old
    puts [format "vt_swap: %s back to %s, hold slack %.1f ps as %s" $name $old $hold_slack $new]
    incr restored
    continue
  }
  puts [format "vt_swap: %s from %s to %s, hold slack %.1f ps" $name $old $new $hold_slack]
  lappend swaps [list $name $old $new]
}
puts "vt_swap: [llength $swaps] cells swapped, $restored taken back"
report_state "after"

set out [open $::env(MRE_VT_SWAPS) w]
foreach swap $swaps {
  puts $out [join $swap " "]
}
close $out
puts "vt_swap: list written"
