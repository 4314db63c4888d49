# The tree is measured with the sign-off's own arrival procedures, and the constraints are read
# once it is final, because OpenSTA cannot replace a port delay that has a reference pin.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# Cells of a chain behind a clock gate drive the gate's own loads, up to 24 register clock pins
set ::gated_delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::delay_count 0

# The builder has moved each macro gate to its macro's middle; it goes back to the site beside
# the macro's clock pin that the script before the builder chose, and the detailed placement
# after the macro chains legalizes it.
dict for {gate_name site} $::mre_macro_gate_sites {
  set gate [$::block findInst $gate_name]
  lassign [$gate getLocation] x y
  $gate setLocation [expr {round([lindex $site 0] * $::dbu)}] [expr {round([lindex $site 1] * $::dbu)}]
  $gate setPlacementStatus PLACED
  puts [format "clock: macro gate %s back beside its pin at %.1f %.1f from %.1f %.1f" $gate_name \
    {*}$site [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
estimate_parasitics -placement

# clock arrival at a pin, {slow ps fast ps}
proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  set corners [lindex [dict values $arrivals] 0]
  return [list [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The registers behind a clock gate, or behind a leaf buffer of ungated registers, form a branch.
proc is_branch_head {inst} {
  return [expr {[is_clock_gate $inst] || [string match clock_leaf_* [$inst getName]]}]
}

proc head_pin {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# the clock gate above a clock net, or free:PORT in the ungated part of the tree
proc clock_branch {net} {
  set start [$net getName]
  if {[dict exists $::branch_of_net $start]} {
    return [dict get $::branch_of_net $start]
  }
  set branch ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set branch "free:[[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[is_branch_head $inst]} {
      set branch [$inst getName]
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set ::branch_of_net $start $branch
  return $branch
}

proc clock_domain {branch} {
  if {$branch eq ""} {
    error "clock: a register clock pin traces to no port"
  }
  if {[string match free:* $branch]} {
    return [string range $branch 5 end]
  }
  return [clock_domain [clock_branch [[head_pin [$::block findInst $branch]] getNet]]]
}

# mean register arrival of each branch, {branch {slow fast count}}
proc branch_means {} {
  set ::branch_of_net [dict create]
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set branch [clock_branch [[$inst findITerm CLK] getNet]]
      dict lappend arrivals $branch [list [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
    }
  }
  set means [dict create]
  dict for {branch values} $arrivals {
    set slow 0.0
    set fast 0.0
    foreach pair $values {
      set slow [expr {$slow + [lindex $pair 0]}]
      set fast [expr {$fast + [lindex $pair 1]}]
    }
    set count [llength $values]
    dict set means $branch [list [expr {$slow / $count}] [expr {$fast / $count}] $count]
  }
  return $means
}

proc spread {means domain corner} {
  set values {}
  dict for {branch mean} $means {
    if {[clock_domain $branch] eq $domain} {
      lappend values [lindex $mean $corner]
    }
  }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Delay chains are BUFx2 cells placed on the instance that they feed, for the detailed placer to
# legalize. Each added cell goes next to the pin, so a chain can be shortened from the same end.
proc delay_pin {iterm count} {
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name "clock_delay_[incr ::delay_count]"
    set buffer [odb::dbInst_create $::block $::delay_master $name]
    set output [odb::dbNet_create $::block "${name}_net"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
  }
}

proc undelay_pin {iterm count} {
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clock_delay_* [[$driver getInst] getName]]} break
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $input
  }
}

# Behind a clock gate, a chain toggles only in the cycles that the gate lets through, about 2% of
# them on the workload (signoff's activity of release 1.0), while ahead of it a chain toggles in
# every cycle. A gated branch is therefore delayed between the gate's output and its loads. Each
# added cell goes next to the gate, so the chain is shortened from the gate's end.
proc delay_after {gate count} {
  lassign [$gate getLocation] x y
  set output_pin [$gate findITerm GCLK]
  for {set index 0} {$index < $count} {incr index} {
    set net [$output_pin getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    set name "clock_delay_[incr ::delay_count]"
    set buffer [odb::dbInst_create $::block $::gated_delay_master $name]
    set output [odb::dbNet_create $::block "${name}_net"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
  }
}

# the chain cell that the gate drives alone, or ""
proc after_gate {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  set inst [[lindex $loads 0] getInst]
  if {![string match clock_delay_* [$inst getName]]} { return "" }
  return $inst
}

proc undelay_after {gate count} {
  for {set index 0} {$index < $count} {incr index} {
    set buffer [after_gate $gate]
    if {$buffer eq ""} break
    set net [[$gate findITerm GCLK] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    foreach iterm $loads {
      $iterm connect $net
    }
  }
}

proc chain_after {gate} {
  set length 0
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match clock_delay_* [$inst getName]]} break
    incr length
    set net [[$inst findITerm Y] getNet]
  }
  return $length
}

# moves a branch by whole stages: behind its gate, or ahead of its free pins
proc delay_branch {branch steps} {
  if {![string match free:* $branch]} {
    set head [$::block findInst $branch]
    if {[is_clock_gate $head]} {
      if {$steps > 0} {
        delay_after $head $steps
      } else {
        undelay_after $head [expr {-$steps}]
      }
      return
    }
  }
  foreach iterm [branch_pins $branch] {
    if {$steps > 0} {
      delay_pin $iterm $steps
    } else {
      undelay_pin $iterm [expr {-$steps}]
    }
  }
}

proc branch_chain {branch} {
  if {![string match free:* $branch]} {
    set head [$::block findInst $branch]
    if {[is_clock_gate $head]} {
      return [chain_after $head]
    }
  }
  set length 0
  foreach iterm [branch_pins $branch] {
    incr length [chain_length $iterm]
  }
  return $length
}

proc chain_length {iterm} {
  set length 0
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clock_delay_* [[$driver getInst] getName]]} break
    set buffer [$driver getInst]
    incr length
    set net [[$buffer findITerm A] getNet]
  }
  return $length
}

# Pins that delay every free register of a domain and nothing else: the input of each subtree
# that holds free registers only, or a register's own clock pin where it hangs beside a gate.
proc free_subtree {net} {
  set registers 0
  set gates 0
  # dummy loads drive nothing
  if {$net eq "NULL"} {
    return [list 0 0]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      incr gates
    } elseif {[is_clock_buffer $inst]} {
      lassign [free_subtree [[$inst findITerm Y] getNet]] below_registers below_gates
      incr registers $below_registers
      incr gates $below_gates
    } else {
      incr registers
    }
  }
  return [list $registers $gates]
}

proc free_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} continue
    if {![is_clock_buffer $inst]} {
      lappend points $iterm
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lassign [free_subtree $output] registers gates
    if {$gates == 0 && $registers > 0} {
      lappend points [$inst findITerm A]
    } elseif {$registers > 0} {
      lappend points {*}[free_points $output]
    }
  }
  return $points
}

proc branch_pins {branch} {
  if {[string match free:* $branch]} {
    return $::free_pins([string range $branch 5 end])
  }
  return [list [head_pin [$::block findInst $branch]]]
}

# Clock pin slew
# In the second pass, 16 control-domain register pins met 81.5 ps of clock slew at the typical
# corner (limit 60) after routing, on a tree net whose registers lay 45 by 109 um apart; the
# placement estimate did not show it. Each tree net that drives register or gate clock pins
# farther than 50 um from its driver, or whose clock pins read more than 40 ps of slew at the
# slow corner here, gets a BUFx12 at the centroid of its far half of loads. It is done before the
# branches are balanced, so that the balancing measures the split nets.
proc split_clock_nets {distance_um slew_ps} {
  set split_master BUFx12_ASAP7_75t_L
  set pins_of [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    dict lappend pins_of [$net getName] $pin
  }
  set count 0
  dict for {net_name pins} $pins_of {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength $pins] < 4} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
    # the core trunk and its leaves are laid out whole
    if {[string match clock_* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set farthest 0
    set worst_slew 0.0
    set places {}
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend places [list $x $y]
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    if {$farthest <= $distance_um * $::dbu && $worst_slew <= $slew_ps} continue
    set far_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins place $places {
      lassign $place x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $farthest / 2} {
        lappend far_pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set far_count [llength $far_pins]
    if {$far_count < 2 || $far_count == [llength $pins]} continue
    set location [list [expr {$sum_x / $far_count / $::dbu}] [expr {$sum_y / $far_count / $::dbu}]]
    insert_buffer -buffer_cell $split_master -load_pins $far_pins -location $location -buffer_name clock_split_
    incr count
    puts [format "clock: net %s split, %d of %d clock pins behind a buffer at %.1f %.1f, farthest %.1f um, slew %.1f ps" \
      $net_name $far_count [llength $pins] {*}$location [expr {double($farthest) / $::dbu}] $worst_slew]
  }
  estimate_parasitics -placement
  puts "clock: $count tree nets split"
}
split_clock_nets 50.0 40.0

# free registers of each domain, delayed as one branch
set ::free_pins(clk_core) [free_points [[$::block findBTerm clk_core] getNet]]
set ::free_pins(clk_ctrl) [free_points [[$::block findBTerm clk_ctrl] getNet]]
puts "clock: free registers delayed at [llength $::free_pins(clk_core)] points on clk_core, [llength $::free_pins(clk_ctrl)] on clk_ctrl"
set means [branch_means]
foreach domain {clk_core clk_ctrl} {
  puts [format "clock: %s before balancing, branch means spread %.1f ps slow, %.1f ps fast" \
    $domain [spread $means $domain 0] [spread $means $domain 1]]
}

# Gated branches
# The builder leaves the registers behind some clock gates 30 to 40 ps from the free ones, and
# every such pair of branches costs hold buffers on the paths between them, scan paths included.
# Each branch, and the free registers as one, is delayed by a chain ahead of its gate until its
# mean arrival meets the latest branch's at both corners. Chains only add delay, so nothing has
# to be moved. The control tree is held to the core tree's target too, because both carry the
# tester's clock in shift mode, where their paths are timed against each other.
set means [branch_means]
set ::target_slow 0.0
set ::target_fast 0.0
dict for {branch mean} $means {
  set ::target_slow [expr {max($::target_slow, [lindex $mean 0])}]
  set ::target_fast [expr {max($::target_fast, [lindex $mean 1])}]
}
puts [format "clock: target %.1f ps slow, %.1f ps fast" $::target_slow $::target_fast]

set ::stage_slow 17.0
set ::stage_fast 9.5

# Each pass moves every branch by whole stages, then measures the stage delay again on the branches
# that moved. After the first pass a branch moves only when it is off by more than two thirds of a
# stage, so that branches near the middle do not swing from one side of the target to the other.
proc balance_branches {passes dead_band} {
  set means [branch_means]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set moved {}
    dict for {branch mean} $means {
      set error [expr {(($::target_slow - [lindex $mean 0]) / $::stage_slow + ($::target_fast - [lindex $mean 1]) / $::stage_fast) / 2.0}]
      if {abs($error) <= $dead_band} continue
      set steps [expr {$error > 0 ? int(ceil($error - 0.5)) : -int(ceil(-$error - 0.5))}]
      if {$steps == 0} continue
      delay_branch $branch $steps
      lappend moved [list $branch $steps]
    }
    estimate_parasitics -placement
    set previous $means
    set means [branch_means]

    set sum_slow 0.0
    set sum_fast 0.0
    set sum_steps 0
    foreach item $moved {
      lassign $item branch steps
      if {![dict exists $means $branch]} continue
      set sum_slow [expr {$sum_slow + [lindex [dict get $means $branch] 0] - [lindex [dict get $previous $branch] 0]}]
      set sum_fast [expr {$sum_fast + [lindex [dict get $means $branch] 1] - [lindex [dict get $previous $branch] 1]}]
      incr sum_steps $steps
    }
    if {$sum_steps > 0 && $sum_slow > 0 && $sum_fast > 0} {
      set ::stage_slow [expr {$sum_slow / $sum_steps}]
      set ::stage_fast [expr {$sum_fast / $sum_steps}]
    }
    puts [format "clock: pass %d moved %d branches, stage %.1f ps slow %.1f ps fast, spread core %.1f/%.1f ctrl %.1f/%.1f ps" \
      $pass [llength $moved] $::stage_slow $::stage_fast [spread $means clk_core 0] [spread $means clk_core 1] \
      [spread $means clk_ctrl 0] [spread $means clk_ctrl 1]]
    if {![llength $moved]} break
    set dead_band 0.67
  }
}

# Whole taps first: a tap whose every branch is short of the target by a stage or more is delayed
# ahead of the tap, which takes one chain in place of one for each branch below it. A chain ahead
# of a tap toggles in every cycle, as do the chains of the ungated leaves, while those behind the
# gates mostly rest, so a tap is delayed ahead only where it carries two ungated leaves or more.
proc tap_branches {net} {
  set heads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_branch_head $inst]} {
      lappend heads [$inst getName]
    } elseif {[is_clock_buffer $inst]} {
      lappend heads {*}[tap_branches [[$inst findITerm Y] getNet]]
    }
  }
  return $heads
}

set means [branch_means]
set tap_chains 0
foreach tap [$::block getInsts] {
  if {![string match clock_tap_* [$tap getName]]} continue
  set steps 1000
  set branches [tap_branches [[$tap findITerm Y] getNet]]
  if {[llength [lsearch -all $branches clock_leaf_*]] < 2} continue
  foreach branch $branches {
    if {![dict exists $means $branch]} continue
    lassign [dict get $means $branch] slow fast
    set steps [expr {min($steps, int(floor(min(($::target_slow - $slow) / $::stage_slow, ($::target_fast - $fast) / $::stage_fast))))}]
  }
  if {$steps > 0 && $steps < 1000} {
    delay_pin [$tap findITerm A] $steps
    incr tap_chains $steps
  }
}
estimate_parasitics -placement
puts "clock: $tap_chains delay cells ahead of whole taps"

balance_branches 3 0.5

# Macro chains
# The lead is taken over the registers that drive each macro's inputs, as the lead check takes it.
# Each chain is the shortest that brings the lead within the 15 to 45 ps bar at both corners, since
# every picosecond of lead at the fast corner spares hold buffers at the macro inputs. The macro
# paths carry more wire than the register branches and come relatively later at the fast corner,
# so where no length meets the bar at both, the chain leaves the larger margin at the worse one.
proc macro_drivers {macro_name} {
  set data_pins {}
  foreach pin [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend data_pins $pin
    }
  }
  if {![llength $data_pins]} {
    error "clock: macro $macro_name has no data inputs"
  }
  set names {}
  foreach driver [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
    if {[string match *DF* [get_property $driver ref_name]]} {
      lappend names [get_full_name $driver]
    }
  }
  return $names
}

proc driver_mean {macro_name} {
  if {![info exists ::macro_drivers($macro_name)]} {
    set ::macro_drivers($macro_name) [macro_drivers $macro_name]
  }
  set slow 0.0
  set fast 0.0
  set count 0
  foreach driver $::macro_drivers($macro_name) {
    lassign [pin_arrival "$driver/CLK"] driver_slow driver_fast
    set slow [expr {$slow + $driver_slow}]
    set fast [expr {$fast + $driver_fast}]
    incr count
  }
  if {!$count} {
    return [list $::target_slow $::target_fast]
  }
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# A macro chain stage drives a gate with a large clock pin, so its delay is measured on the
# macro chains themselves after the first pass. A length is taken only with 5 ps to spare at
# both corners where one has it, since a stage moves the lead by 15 to 30 ps.
set ::macro_stage_slow $::stage_slow
set ::macro_stage_fast $::stage_fast
proc macro_chains {pass} {
  set moved {}
  foreach entry $::mre_macro_gates {
    lassign $entry gate_name macro_name
    lassign [pin_arrival "$macro_name/clk"] slow fast
    lassign [driver_mean $macro_name] driver_slow driver_fast
    set clock_pin [[$::block findInst $gate_name] findITerm CLK]
    set best ""
    set best_margin -1e9
    for {set steps -[chain_length $clock_pin]} {$steps <= 8} {incr steps} {
      set lead_slow [expr {$driver_slow - $slow - $steps * $::macro_stage_slow}]
      set lead_fast [expr {$driver_fast - $fast - $steps * $::macro_stage_fast}]
      set margin [expr {min($lead_slow - 15.0, 45.0 - $lead_slow, $lead_fast - 15.0, 45.0 - $lead_fast)}]
      if {$margin >= 5.0} {
        set best $steps
        break
      }
      if {$margin > $best_margin} {
        set fallback $steps
        set best_margin $margin
      }
    }
    if {$best eq ""} {
      set best $fallback
    }
    if {$best > 0} {
      delay_pin $clock_pin $best
    } elseif {$best < 0} {
      undelay_pin $clock_pin [expr {-$best}]
    }
    if {$best != 0} {
      lappend moved [list $macro_name $best [expr {$driver_slow - $slow}] [expr {$driver_fast - $fast}]]
    }
    puts [format "clock: macro pass %s %s lead %.1f/%.1f ps, %+d stages" $pass $macro_name \
      [expr {$driver_slow - $slow}] [expr {$driver_fast - $fast}] $best]
  }
  estimate_parasitics -placement
  return $moved
}

proc lead_of {macro_name} {
  lassign [pin_arrival "$macro_name/clk"] slow fast
  lassign [driver_mean $macro_name] driver_slow driver_fast
  return [list [expr {$driver_slow - $slow}] [expr {$driver_fast - $fast}]]
}

set moved [macro_chains 1]
set sum_slow 0.0
set sum_fast 0.0
set sum_steps 0
foreach item $moved {
  lassign $item macro_name steps before_slow before_fast
  lassign [lead_of $macro_name] after_slow after_fast
  set sum_slow [expr {$sum_slow + $before_slow - $after_slow}]
  set sum_fast [expr {$sum_fast + $before_fast - $after_fast}]
  incr sum_steps $steps
}
if {$sum_steps > 0 && $sum_slow > 0 && $sum_fast > 0} {
  set ::macro_stage_slow [expr {$sum_slow / $sum_steps}]
  set ::macro_stage_fast [expr {$sum_fast / $sum_steps}]
}
puts [format "clock: macro chain stage %.1f ps slow, %.1f ps fast" $::macro_stage_slow $::macro_stage_fast]
macro_chains 2

# the macro chains load the same taps, so the branches are checked once more, and the macro
# chains after them
balance_branches 1 0.67
macro_chains 3

set means [branch_means]
set chained 0
dict for {branch mean} $means {
  incr chained [branch_chain $branch]
  puts [format "clock: branch %-64s %5d registers, slow %6.1f fast %6.1f ps" $branch [lindex $mean 2] [lindex $mean 0] [lindex $mean 1]]
}
puts "clock: $chained delay cells in the branch chains"
foreach entry $::mre_macro_gates {
  lassign $entry gate_name macro_name
  lassign [pin_arrival "$macro_name/clk"] slow fast
  set gate_clock [[$::block findInst $gate_name] findITerm CLK]
  lassign [driver_mean $macro_name] driver_slow driver_fast
  puts [format "clock: %-44s on %-28s chain %2d, slow %6.1f fast %6.1f ps, lead %5.1f slow %5.1f fast" $macro_name \
    [[$gate_clock getNet] getName] [chain_length [[$::block findInst $gate_name] findITerm CLK]] \
    $slow $fast [expr {$driver_slow - $slow}] [expr {$driver_fast - $fast}]]
}
foreach domain {clk_core clk_ctrl} {
  puts [format "clock: %s after balancing, branch means spread %.1f ps slow, %.1f ps fast" \
    $domain [spread $means $domain 0] [spread $means $domain 1]]
}
puts [format "clock: register mean slow %.1f fast %.1f ps, %d delay cells" \
  [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast] [llength [get_cells clock_delay_*]]]
detailed_placement
global_connect

# Scan order on the tree
# Stitched after placement, a chain passes from one clock leaf to another at almost every flop,
# and each link whose capture flop is clocked later than its launch flop then needs a hold
# buffer. Each chain keeps its flops but takes them leaf by leaf: the leaves come in the order in
# which the chain first reached them, and the flops of one leaf keep their order.
proc scan_regroup {flops} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  dict for {leaf members} $leaves {
    lappend ordered {*}$members
  }
  return $ordered
}

proc scan_link {flops previous} {
  foreach inst $flops {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

proc scan_leaf_changes {flops} {
  set changes 0
  set last ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $last} {
      incr changes
    }
    set last $leaf
  }
  return $changes
}

set chain_file [open $::env(RESULTS_DIR)/3_scan_chains.txt]
set chain_members [dict create]
set chain_header {}
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[string match "chain *" $line]} {
    lappend chain_header $line
    continue
  }
  lassign [regexp -inline -all {\S+} $line] chain kind name
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "scan: $name of chain $chain is not in the database"
  }
  dict lappend chain_members $chain [list $kind $inst]
}
close $chain_file

set report [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
puts $report "# written by flow/scripts/clock_tree_post.tcl from 3_scan_chains.txt"
puts $report "# chain domain flops inversions"
foreach line $chain_header {
  puts $report $line
}
set changes_before 0
set changes_after 0
dict for {chain members} $chain_members {
  # a lockup latch splits chain 15 into two parts, each regrouped alone
  set parts {{}}
  set latch ""
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "latch"} {
      set latch $inst
      lappend parts {}
    } else {
      lset parts end [concat [lindex $parts end] [list $inst]]
    }
  }
  set previous [$::block findNet "scan_chain_${chain}_in"]
  set listing {}
  foreach part $parts index [lsearch -all $parts *] {
    incr changes_before [scan_leaf_changes $part]
    set ordered [scan_regroup $part]
    incr changes_after [scan_leaf_changes $ordered]
    set previous [scan_link $ordered $previous]
    foreach inst $ordered {
      lappend listing "$chain flop [$inst getName]"
    }
    if {$latch ne "" && $index == 0} {
      set input [$latch findITerm D]
      $input disconnect
      $input connect $previous
      set previous [[$latch findITerm Q] getNet]
      lappend listing "$chain latch [$latch getName]"
    }
  }
  set output [[$::block findInst "scan_out_buffer_$chain"] findITerm A]
  $output disconnect
  $output connect $previous
  foreach line $listing {
    puts $report $line
  }
}
close $report
puts "scan: chains regrouped by clock leaf, $changes_before leaf changes along the chains before, $changes_after after"

# constraints against the built tree
source $::env(MRE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold repair may use the kit's delay cells, which the platform bars with the other xp cells.
# One of them replaces two or three buffers on a path that must gain 30 ps or more.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Useful skew
# In the second pass the worst setup path, in the statistics read-modify-write, lost 92 ps to the
# tree: its launch register hung on a late leaf and its capture register on an early one. Each
# register that ends a path short of the setup margin, and whose own outputs and data inputs have
# the room, gets its clock pin delayed by one BUFx2 stage (about 17 ps at the slow corner and 10 at
# the fast one), for at most three passes; timing repair follows.
proc useful_skew {passes margin_ps limit} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set delayed 0
    set registers [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $margin_ps] {
      set inst [[[$path_end vertex] pin] instance]
      if {![string match *DF* [get_property $inst ref_name]]} continue
      dict set registers [get_full_name $inst] [list $inst [sta::time_sta_ui [$path_end slack]]]
    }
    dict for {name entry} $registers {
      if {$total >= $limit} break
      lassign $entry inst slack
      set output_slack 1e9
      set hold_slack 1e9
      foreach pin [get_pins -of_objects $inst] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {[string match Q* $port]} {
          set output_slack [expr {min($output_slack, [get_property $pin slack_max])}]
        } elseif {$port in {D SI}} {
          set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
        }
      }
      if {$output_slack < $slack + 2 * $::stage_slow || $hold_slack < $::stage_fast} continue
      delay_pin [[sta::sta_to_db_inst $inst] findITerm CLK] 1
      incr delayed
      incr total
    }
    estimate_parasitics -placement
    puts [format "clock: useful skew pass %d, %d of %d registers short of %.0f ps delayed one stage, worst setup %s" \
      $pass $delayed [dict size $registers] $margin_ps [sta::format_time [sta::worst_slack_cmd max] 1]]
    if {!$delayed} break
  }
  puts "clock: useful skew, $total registers delayed"
}
useful_skew 3 $::env(SETUP_SLACK_MARGIN) 150

# Gate enables
# A chain behind a gate brings the gate's clock ahead of its registers' by the chain's delay, and
# the gate's enable is timed against that earlier clock. In the first trial with chains behind the
# gates, the 16 gates of the egress output register (one enable from the output handshake) missed
# setup by up to 14.6 ps at the tree stage. A gate whose enable is short of the setup margin plus
# 10 ps takes as many stages of its chain ahead of it as cover the shortfall: the registers keep
# their arrival, and the gate's clock comes later by the stages moved. Judged before the repair, in
# the first full run, the rule moved 79 stages for 29 gates on slacks of unbuffered enable nets.
proc gate_enables {margin_ps} {
  set moved_gates 0
  set moved_stages 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1                       -slack_max $margin_ps] {
    set pin [[$path_end vertex] pin]
    if {[get_property $pin lib_pin_name] ne "ENA"} continue
    set gate [sta::sta_to_db_inst [$pin instance]]
    if {![is_clock_gate $gate]} continue
    set slack [sta::time_sta_ui [$path_end slack]]
    set steps [expr {min([chain_after $gate], int(ceil(($margin_ps - $slack) / $::stage_slow)))}]
    if {$steps <= 0} continue
    undelay_after $gate $steps
    delay_pin [$gate findITerm CLK] $steps
    incr moved_gates
    incr moved_stages $steps
    puts [format "clock: gate %s enable slack %.1f ps, %d stages moved ahead of it" [$gate getName] $slack $steps]
  }
  estimate_parasitics -placement
  puts [format "clock: %d gates took %d stages ahead for their enables, worst setup %s" \
    $moved_gates $moved_stages [sta::format_time [sta::worst_slack_cmd max] 1]]
}

# setup and hold repair at both corners
repair_timing_helper

# after the repair, so that the enables are judged with their nets buffered; a stage moved ahead
# only adds setup at the enable and takes hold from it, which the gate's early clock has to spare
gate_enables [expr {$::env(SETUP_SLACK_MARGIN) + 10.0}]

# Synchronizer inputs
# Both trees carry the tester's clock in shift mode, where the first stage of each synchronizer
# captures a flop of the other domain up to 30 ps after it launches. The functional constraints
# time the crossing without hold, so its inputs get two delay cells here, which the crossing's
# bound of one core period easily allows.
set sync_count 0
foreach inst [get_cells -hierarchical *_sync.first_stage*] {
  foreach pin_name {D SI} {
    set pin [get_pins [get_full_name $inst]/$pin_name]
    foreach step {1 2} {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name sync_hold_
      incr sync_count
    }
  }
}
puts "clock: $sync_count delay cells at the synchronizer inputs"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
