foreach name {ECO_DB_IN ECO_EDITS ECO_CHAINS_IN ECO_DB_OUT ECO_CHAINS_OUT ECO_NETS_OUT ECO_VERILOG_OUT} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
read_db $::env(ECO_DB_IN)
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

proc is_physical {master} {
  return [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]
}

proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  return [regexp {^(SDFH|SDFL|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]
}

# database before the edits
# Fill goes first: the routing step fills the rows again once the new cells are in place.
remove_fillers
set before_cells [dict create]
foreach inst [$::block getInsts] {
  dict set before_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set before_nets [dict create]
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [pin_list $net]
}

source $::env(ECO_EDITS)

set new_cells {}
set new_names [dict create]
foreach inst [$::block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    lappend new_cells $inst
    dict set new_names [$inst getName] 1
  }
}
puts "eco: [llength $new_cells] new cells from [file tail $::env(ECO_EDITS)]"

# Loads of a step on a net of the base
# A step that hangs many new loads on a net of the base puts them behind a buffer of their own,
# placed with the new cells, so that the net keeps its wire for its base loads. In the release
# run of 1.1 the statistics change hung 32 loads on a 37-pin net of the base's setup-critical
# read-out bypass; routed, its wire to a base load grew from 14.4 to 33.0 ps, while the repair's
# placement estimate of the changed net gave 5.0 ps, and the revision's setup fell to +3.2 ps.
# The buffer is named after the step's own cells (eco_step1_cell_N gives eco_step1_load_buffer_K).
set load_buffer_min 16
set load_buffer_master BUFx4f_ASAP7_75t_L
set new_loads [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![dict exists $before_nets [$net getName]]} continue
    dict lappend new_loads [$net getName] $iterm
  }
}
set step_prefix ""
foreach inst $new_cells {
  if {[regexp {^(.*)_cell_\d+$} [$inst getName] -> step_prefix]} break
}
set load_buffers 0
dict for {name iterms} $new_loads {
  if {[llength $iterms] < $load_buffer_min} continue
  if {$step_prefix eq ""} {
    error "eco: no new cell named like <step>_cell_N, so the load buffer of $name has no name"
  }
  set buffer_name "${step_prefix}_load_buffer_$load_buffers"
  if {[$::block findInst $buffer_name] ne "NULL"} {
    error "eco: instance $buffer_name exists already"
  }
  set net [$::block findNet $name]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $load_buffer_master] $buffer_name]
  set output [odb::dbNet_create $::block "${step_prefix}_load_net_$load_buffers"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  lappend new_cells $buffer
  dict set new_names $buffer_name 1
  puts "eco: $buffer_name takes [llength $iterms] new loads off $name, which keeps [llength [$net getITerms]] pins"
  incr load_buffers
}

# Positions
# Each new cell goes to the centroid of the nets that it shares with placed cells, each net
# counted once. Cells that only meet other new cells follow them over a few passes. Clock, scan
# and nets of more than 64 pins are left out, since they say nothing about where the logic is.
proc placement_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[llength [$net getITerms]] > 64} continue
    lappend nets $net
  }
  return $nets
}

set position [dict create]
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [placement_nets $inst] {
      set net_x 0.0
      set net_y 0.0
      set pins 0
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {[dict exists $position [$other getName]]} {
          lassign [dict get $position [$other getName]] x y
        } elseif {[dict exists $before_cells [$other getName]]} {
          lassign [center $other] x y
        } else {
          continue
        }
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr pins
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
        set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
        incr pins
      }
      if {$pins} {
        set sum_x [expr {$sum_x + $net_x / $pins}]
        set sum_y [expr {$sum_y + $net_y / $pins}]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $position [$inst getName]]} {
    error "eco: [$inst getName] shares no net with a placed cell"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clock leaves
# A new clocked cell came with a net of its clock from the edit script. It is moved to a leaf of
# the tree above that net, from its root (the clock port or a clock gate's output) down through
# buffers and pairs of inverters, whose nearest register is nearest to the cell. The tree keeps
# its buffers.
proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc clock_root {net} {
  set inverted 0
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $inverted]
}

proc clock_leaves {roots wanted} {
  set leaves {}
  set pending {}
  foreach root $roots {
    lappend pending [list $root 0]
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_inverter $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {[is_buffer $inst] ? $inverted : !$inverted}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} {
        lappend registers $inst
      }
    }
    if {$inverted == $wanted && [llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

# A clock gate shares its registers with its copies (X_copy_1 and so on), so a cell behind any of
# them may take a leaf of all.
set gate_outputs [dict create]
foreach inst [$::block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  regsub {_copy_\d+$} [$inst getName] {} gate
  dict lappend gate_outputs $gate $output
}

proc clock_roots {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [list $net]
  }
  regsub {_copy_\d+$} [[$driver getInst] getName] {} gate
  return [dict get $::gate_outputs $gate]
}

set clocked 0
foreach inst $new_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  lassign [clock_root [$clock_pin getNet]] root wanted
  lassign [center $inst] x y
  set best ""
  set best_distance 1e18
  foreach leaf [clock_leaves [clock_roots $root] $wanted] {
    lassign $leaf net registers
    foreach register $registers {
      if {$register eq $inst || [dict exists $new_names [$register getName]]} continue
      lassign [center $register] register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with registers below [$root getName] for [$inst getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr clocked
  puts [format "eco: %s clocked from %s, nearest register %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / $::dbu}]]
}

# Scan chains
# A new scan flop follows the nearest chain flop of its own clock leaf, or else the nearest flop
# of its domain, on a chain that stays within a tenth of the shortest. Chain 15 holds the
# control flops ahead of its lockup latch and core flops after it.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop's output goes to the pin where the scan path leaves it for the next element. Hold
# buffers that serve the scan path alone stay behind the new flop, so that the next element
# keeps its hold margin.
proc scan_entry {flop next_pin} {
  set link [[$flop findITerm QN] getNet]
  set pin $next_pin
  set entry $next_pin
  set alone 1
  while {[$pin getNet] ne $link} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set alone [expr {$alone && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}]
    set pin [[$driver getInst] findITerm A]
    if {$alone} {
      set entry $pin
    }
  }
  return $entry
}

proc key_less {first second} {
  foreach a $first b $second {
    if {$a < $b} {
      return 1
    }
    if {$a > $b} {
      return 0
    }
  }
  return 0
}

set chain_file [open $::env(ECO_CHAINS_IN)]
set comments {}
set headers [dict create]
set chains [dict create]
# Names keep their escaped brackets, so lines are split on white space and never read as lists.
while {[gets $chain_file line] >= 0} {
  set fields [regexp -inline -all {\S+} $line]
  if {[string match "#*" $line]} {
    lappend comments $line
  } elseif {[lindex $fields 0] eq "chain"} {
    dict set headers [lindex $fields 1] [lindex $fields 2]
  } elseif {[llength $fields] == 3} {
    lassign $fields chain kind name
    dict lappend chains $chain [list $kind $name]
  }
}
close $chain_file

set lengths [dict create]
set member_chain [dict create]
dict for {chain members} $chains {
  dict set lengths $chain [llength [lsearch -all -index 0 $members flop]]
  foreach member $members {
    lassign $member kind name
    if {$kind eq "flop"} {
      dict set member_chain $name $chain
    }
  }
}

set synchronizer_pattern {(^|\.)u_\w*sync\.}
set port_of [dict create]
set stitched 0
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp $synchronizer_pattern $name]} {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    puts "eco: $name is a synchronizer stage and shifts its own input"
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set domain [clock_port $leaf]
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  lassign [center $inst] x y
  set best ""
  set best_key ""
  dict for {member chain} $member_chain {
    set other [$::block findInst $member]
    if {$other eq "NULL" || $other eq $inst} continue
    set other_leaf [[$other findITerm CLK] getNet]
    if {![dict exists $port_of [$other_leaf getName]]} {
      dict set port_of [$other_leaf getName] [clock_port $other_leaf]
    }
    if {[dict get $port_of [$other_leaf getName]] ne $domain} continue
    lassign [center $other] other_x other_y
    set key [list [expr {[dict get $lengths $chain] + 1 > 1.1 * $shortest}] [expr {$other_leaf ne $leaf}] \
      [expr {abs($other_x - $x) + abs($other_y - $y)}]]
    if {$best eq "" || [key_less $key $best_key]} {
      set best $other
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "eco: no chain flop of $domain for $name"
  }
  set chain [dict get $member_chain [$best getName]]

  # the element after the chosen flop takes the new flop's output
  set members [dict get $chains $chain]
  set index [lsearch -exact -index 1 $members [$best getName]]
  if {$index + 1 < [llength $members]} {
    lassign [lindex $members [expr {$index + 1}]] next_kind next_name
    set next_pin [[$::block findInst $next_name] findITerm [expr {$next_kind eq "latch" ? "D" : "SI"}]]
  } else {
    set next_pin [[$::block findInst "scan_out_buffer_$chain"] findITerm A]
  }
  set entry [scan_entry $best $next_pin]
  if {$entry eq ""} {
    error "eco: [$best getName] does not reach the next scan element of chain $chain through buffers"
  }
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect [[$best findITerm QN] getNet]
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  $entry disconnect
  $entry connect [[$inst findITerm QN] getNet]
  dict set chains $chain [linsert $members [expr {$index + 1}] [list flop $name]]
  dict set member_chain $name $chain
  dict incr lengths $chain
  incr stitched
  puts [format "eco: %s joins chain %d after %s, %.1f um away%s, ahead of %s" $name $chain [$best getName] \
    [expr {[lindex $best_key 2] / double($::dbu)}] [expr {[lindex $best_key 1] ? " on another leaf" : ""}] \
    "[[$entry getInst] getName]/[[$entry getMTerm] getName]"]
}

# chain listing
set listing [open $::env(ECO_CHAINS_OUT) w]
puts $listing "# written by flow/scripts/eco_place.tcl from [file tail $::env(ECO_CHAINS_IN)]"
foreach line [lrange $comments 1 end] {
  puts $listing $line
}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $lengths $chain]
  puts $listing "chain $chain [dict get $headers $chain] $flops [expr {$flops % 2 ? "odd" : "even"}]"
}
foreach chain [lsort -integer [dict keys $chains]] {
  foreach member [dict get $chains $chain] {
    puts $listing "$chain [lindex $member 0] [lindex $member 1]"
  }
}
close $listing
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
puts "eco: $stitched flops stitched, chains of $shortest to $longest flops"
if {$longest > 1.1 * $shortest} {
  error "eco: chains differ by more than 10% ($shortest to $longest flops)"
}

# Legalization
# Every cell of the input database is locked, so that only the new cells move.
set restore {}
foreach inst [$::block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend restore $inst
  }
}
set placed [expr {![catch {detailed_placement} message]}]
foreach inst $restore {
  $inst setPlacementStatus PLACED
}
if {!$placed} {
  error "eco: new cells could not be legalized: $message"
}
check_placement -verbose
global_connect
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] has no supply after global_connect"
    }
  }
}

# comparison with the input database
set added 0
set resized 0
set moved 0
set displacement 0.0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
    lassign [dict get $position $name] x y
    lassign [center $inst] final_x final_y
    set displacement [expr {max($displacement, (abs($final_x - $x) + abs($final_y - $y)) / double($::dbu))}]
    continue
  }
  lassign [dict get $before_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts "eco: [$inst getName] moved from $location to [$inst getLocation]"
  }
}
set removed 0
dict for {name state} $before_cells {
  if {[$::block findInst $name] eq "NULL"} {
    incr removed
  }
}

# nets to route again
set changed_nets {}
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [pin_list $net]} {
    lappend changed_nets $name
  }
}
set nets_file [open $::env(ECO_NETS_OUT) w]
puts $nets_file "# written by flow/scripts/eco_place.tcl from [file tail $::env(ECO_DB_IN)]"
foreach name [lsort $changed_nets] {
  puts $nets_file $name
}
close $nets_file

write_db $::env(ECO_DB_OUT)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[is_physical $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_VERILOG_OUT)
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
puts [format "eco: new cells legalized at most %.1f um from their centroids" $displacement]
puts "eco: $clocked clocked cells on clock leaves, [llength $changed_nets] nets to route again"
puts "eco: wrote [file tail $::env(ECO_DB_OUT)], [file tail $::env(ECO_CHAINS_OUT)], [file tail $::env(ECO_NETS_OUT)] and [file tail $::env(ECO_VERILOG_OUT)]"
