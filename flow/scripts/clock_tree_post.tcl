# The tree is measured with the sign-off's own arrival procedures, and the constraints are read
# once it is final, because OpenSTA cannot replace a port delay that has a reference pin.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

proc clock_arrival_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals clk_core $corner]]
}

proc instance_place {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# buffer outputs on the ungated clk_core tree, with their arrival now
proc clock_taps {} {
  set taps {}
  set pending [list [[$::block findBTerm clk_core] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      # dummy loads drive nothing
      if {$output eq "NULL"} continue
      lappend taps [list [$output getName] {*}[instance_place $inst] [clock_arrival_ps "[$inst getName]/Y" slow]]
      lappend pending $output
    }
  }
  return $taps
}

proc choose_tap {taps place wanted wire_per_um} {
  lassign $place x y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap name tap_x tap_y arrival
    set cost [expr {abs($arrival + $wire_per_um * (abs($tap_x - $x) + abs($tap_y - $y)) - $wanted)}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

proc hang_gate {gate_name net_name} {
  set clock_pin [[$::block findInst $gate_name] findITerm CLK]
  set net [$::block findNet $net_name]
  if {[$clock_pin getNet] eq $net} return
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $net
}

# Macro clock pins should lead the registers that drive them by the macro lead (about 30 ps),
# which takes most of the macros' 50 ps hold off the data paths. Each trial predicts the gate's
# arrival from the tap, the distance and the gate's own delay as last measured, and every macro
# keeps the best tap seen.
set macro_lead 30.0
set core_mean [mean_clock_arrival clk_core slow]
set target [expr {$core_mean - $macro_lead}]
set taps [clock_taps]
puts [format "clock: %d taps on the clk_core tree, register mean %.1f ps, macro target %.1f ps" [llength $taps] $core_mean $target]
set wire_per_um 0.1
set gate_delays [dict create]
set best [dict create]
foreach entry $::mre_macro_gates {
  dict set gate_delays [lindex $entry 0] 25.0
  dict set best [lindex $entry 0] [list 1e9 {}]
}
foreach trial {1 2 3 4} {
  set chosen [dict create]
  foreach entry $::mre_macro_gates {
    set gate_name [lindex $entry 0]
    set place [instance_place [$::block findInst $gate_name]]
    set tap [choose_tap $taps $place [expr {$target - [dict get $gate_delays $gate_name]}] $wire_per_um]
    hang_gate $gate_name [lindex $tap 0]
    dict set chosen $gate_name [list $tap [expr {abs([lindex $tap 1] - [lindex $place 0]) + abs([lindex $tap 2] - [lindex $place 1])}]]
  }
  estimate_parasitics -placement
  set wire_delay 0.0
  set wire_length 0.0
  foreach entry $::mre_macro_gates {
    lassign $entry gate_name original macro_name
    lassign [dict get $chosen $gate_name] tap distance
    set macro_arrival [clock_arrival_ps "$macro_name/clk" slow]
    set gate_arrival [clock_arrival_ps "$gate_name/CLK" slow]
    dict set gate_delays $gate_name [expr {$macro_arrival - $gate_arrival}]
    set wire_delay [expr {$wire_delay + $gate_arrival - [lindex $tap 3]}]
    set wire_length [expr {$wire_length + $distance}]
    set error [expr {abs($core_mean - $macro_arrival - $macro_lead)}]
    if {$error < [lindex [dict get $best $gate_name] 0]} {
      dict set best $gate_name [list $error [lindex $tap 0]]
    }
  }
  set wire_per_um [expr {max(0.0, $wire_delay / max(1.0, $wire_length))}]
}
foreach entry $::mre_macro_gates {
  set gate_name [lindex $entry 0]
  hang_gate $gate_name [lindex [dict get $best $gate_name] 1]
}
estimate_parasitics -placement
foreach entry $::mre_macro_gates {
  lassign $entry gate_name original macro_name
  set arrival [clock_arrival_ps "$macro_name/clk" slow]
  puts [format "clock: %-48s on %-28s slow %6.1f fast %6.1f ps, lead %5.1f ps" $macro_name \
    [lindex [dict get $best $gate_name] 1] $arrival [clock_arrival_ps "$macro_name/clk" fast] [expr {$core_mean - $arrival}]]
}
puts [format "clock: register mean slow %.1f fast %.1f ps" [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]

# constraints against the built tree
source $::env(MRE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
