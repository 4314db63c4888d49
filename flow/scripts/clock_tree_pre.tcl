# The platform takes clock wires at 51 ohm/um. The router gives clock nets M4 to M7, and M5, with
# 19, stands for them in the estimates.
set_wire_rc -clock -layer M5

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
            [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Splits items {x y ...} into parts of near equal count, each a compact box: the set is cut
# across its longer side, with the share of each half in proportion to its parts.
proc split_by_count {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  lassign [span $items] width height
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set low_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $items]) * $low_parts / $parts)}]
  return [concat [split_by_count [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
            [split_by_count [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Splits a set of items until each part holds at most count items and spans at most span_um in
# width plus height. A part with too many items is halved by count across its longer side, and one
# that is too wide is cut at the widest gap along that side, so that groups of registers that lie
# apart stay whole.
proc split_compact {items count span_um} {
  lassign [span $items] width height
  if {[llength $items] <= 1 || ([llength $items] <= $count && $width + $height <= $span_um)} {
    return [list $items]
  }
  if {[llength $items] > $count} {
    set parts [split_by_count $items 2]
  } else {
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set cut 1
    set widest -1.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set parts [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
  }
  return [concat {*}[lmap part $parts {split_compact $part $count $span_um}]]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# a buffer at x y that drives the given input pins from a new net
proc drive_pins {master name x y iterms} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [new_clock_net "${name}_net"]
  place_at $buffer {*}[list $x $y]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# Macro clock gates
# A macro clock pin loads its gate with 25 fF, which an ICGx2 drives with 165 ps of slew at the
# slow corner, so the macro gates take the strongest gate of the kit. The placer leaves each
# beside its macro's clock pin.
set macro_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set ::mre_macro_gates {}
set ::mre_macro_gate_sites [dict create]
set macro_gate_items {}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "clock: macro [$inst getName] has no clock pin"
  }
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![is_clock_gate $gate]} {
    error "clock: macro [$inst getName] is not driven by a clock gate"
  }
  $gate swapMaster $macro_gate_master
  # Each macro gate goes in the channel beside its macro's clock pin, level with it, so that the
  # gate drives the pin over a short wire. The tree builder moves every clock gate to the middle
  # of its output net's box, which for a macro gate is the macro's middle, about 41 um from the
  # pin, and for statistics banks 2 and 3 the far side of the macro, 77 um away. That wire's
  # delay is the same at both corners, while the registers' branches are mostly cells, so it
  # widened the spread of the lead between SS and FF to 29 ps against a bar 30 ps wide (release
  # run of 1.1). The site is noted here, the macro feeds are built towards it, and the tree
  # script puts the gate back on it once the builder has run.
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]
  set macro_box [$inst getBBox]
  set gate_width [expr {[$macro_gate_master getWidth] / double($::dbu)}]
  set gate_height [expr {[$macro_gate_master getHeight] / double($::dbu)}]
  if {$pin_x - [$macro_box xMin] / double($::dbu) < [$macro_box xMax] / double($::dbu) - $pin_x} {
    set gate_x [expr {[$macro_box xMin] / double($::dbu) - 2.5 - $gate_width}]
  } else {
    set gate_x [expr {[$macro_box xMax] / double($::dbu) + 2.5}]
  }
  lassign [inst_center $gate] old_x old_y
  place_at $gate $gate_x [expr {$pin_y - $gate_height}]
  dict set ::mre_macro_gate_sites [$gate getName] [list $gate_x [expr {$pin_y - $gate_height}]]
  puts [format "clock: macro gate %s moved from %.1f %.1f to %.1f %.1f, beside its pin at %.1f %.1f" \
    [$gate getName] $old_x $old_y $gate_x [expr {$pin_y - $gate_height}] $pin_x $pin_y]
  lappend ::mre_macro_gates [list [$gate getName] [$inst getName]]
  lappend macro_gate_items [list {*}[inst_center $gate] [$gate findITerm CLK]]
}
puts "clock: [llength $::mre_macro_gates] macro clock gates"

# Gate copies
# The registers behind a large gate lie far apart, and the builder takes up to 155 ps below the
# gate to reach them, against 80 ps for a gate of 32. Every gate with more than 64 registers is
# copied, each copy on the gate's own enable and test enable, and the registers are shared out
# among them by place. Each copy is named after its gate, so that the revision's steps match it.
set gate_limit 64
set gate_span 100.0
set copies 0
set copied 0
foreach gate [$::block getInsts] {
  if {![is_clock_gate $gate]} continue
  if {[lsearch -index 0 $::mre_macro_gates [$gate getName]] >= 0} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks [list {*}[inst_center [$iterm getInst]] $iterm]
  }
  set count [llength $sinks]
  if {$count == 0} continue
  set parts [split_compact $sinks $gate_limit $gate_span]
  place_at $gate {*}[centroid [lindex $parts 0]]
  if {[llength $parts] == 1} continue
  incr copied
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set name "[$gate getName]_copy_$index"
    set copy [odb::dbInst_create $::block [$gate getMaster] $name]
    set net [new_clock_net "[$output getName]_copy_$index"]
    [$copy findITerm CLK] connect $clock
    [$copy findITerm ENA] connect $enable
    [$copy findITerm SE] connect $test_enable
    [$copy findITerm GCLK] connect $net
    foreach item $part {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $copy {*}[centroid $part]
    incr copies
  }
}
puts "clock: $copied gates over $gate_limit registers or $gate_span um copied, $copies copies"

# Gated nets
# The builder puts two levels of buffers under every gate, even one of four registers. Here each
# gate drives its registers directly where they are few and close, and otherwise one BUFx12 for
# every cluster of at most 24 registers within 40 um, so that a branch is at most one buffer deep
# below its gate.
set ::leaf_count 0
proc finish_gated_net {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks [list {*}[inst_center [$iterm getInst]] $iterm]
  }
  if {![llength $sinks]} return
  set clusters [split_compact $sinks 24 40.0]
  if {[llength $clusters] == 1} {
    if {[llength $sinks] > 8} {
      $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    }
    return
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  foreach cluster $clusters {
    drive_pins BUFx12_ASAP7_75t_L clock_gate_leaf_[incr ::leaf_count] {*}[centroid $cluster] \
      [lmap item $cluster {lindex $item 2}]
    [[$::block findInst clock_gate_leaf_$::leaf_count] findITerm A] connect $output
  }
}
set core_gates 0
foreach gate [$::block getInsts] {
  if {![is_clock_gate $gate]} continue
  if {[lsearch -index 0 $::mre_macro_gates [$gate getName]] >= 0} continue
  if {[[[$gate findITerm CLK] getNet] getName] ne "clk_core"} continue
  finish_gated_net $gate
  incr core_gates
}
puts "clock: $core_gates clk_core gates finished with $::leaf_count leaf buffers"

# Core clock trunk
# The core tree is laid out here and the builder only finishes the gated nets. The sinks of the
# trunk are the gates and one leaf buffer for every 32 ungated registers, shared into taps of
# equal count. The taps are the leaves of a tree of four-way nodes, each node at the centroid of
# the nodes below it, and the root sits at the clock pin. Macro gates hang on taps of their own
# beside the macro clock pins, one tap for each channel, fed from the nearest node above the
# register taps, so that they lead the registers by about the depth below a gate.
set core_net [[$::block findBTerm clk_core] getNet]
set free_items {}
set trunk_items {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    if {[lsearch -index 0 $::mre_macro_gates [$inst getName]] < 0} {
      lappend trunk_items [list {*}[inst_center $inst] $iterm]
    }
  } elseif {[[$inst getMaster] isBlock]} {
    error "clock: macro [$inst getName] is clocked without a gate"
  } else {
    lappend free_items [list {*}[inst_center $inst] $iterm]
  }
}
set leaf_size 32
set index 0
foreach part [split_compact $free_items $leaf_size 40.0] {
  set leaf [drive_pins BUFx12_ASAP7_75t_L clock_leaf_[incr index] {*}[centroid $part] [lmap item $part {lindex $item 2}]]
  lappend trunk_items [list {*}[inst_center $leaf] [$leaf findITerm A]]
}
puts "clock: [llength $free_items] ungated clk_core registers on $index leaf buffers"

set taps [split_compact $trunk_items 16 50.0]
set nodes {}
set index 0
foreach part $taps {
  set tap [drive_pins BUFx16f_ASAP7_75t_L clock_tap_[incr index] {*}[centroid $part] [lmap item $part {lindex $item 2}]]
  lappend nodes [list {*}[inst_center $tap] [$tap findITerm A]]
}
set levels 1
while {[llength $nodes] > 6} {
  set upper {}
  set index 0
  foreach group [split_by_count $nodes [expr {int(ceil([llength $nodes] / 6.0))}]] {
    set node [drive_pins BUFx24_ASAP7_75t_L clock_node_${levels}_[incr index] {*}[centroid $group] [lmap item $group {lindex $item 2}]]
    lappend upper [list {*}[inst_center $node] [$node findITerm A]]
  }
  set nodes $upper
  incr levels
}
set pin_box [[$::block findBTerm clk_core] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}]
set root_y [expr {double([$pin_box yMax]) / $::dbu + 2.0}]
set root [drive_pins BUFx24_ASAP7_75t_L clock_root $root_x $root_y [lmap item $nodes {lindex $item 2}]]
[$root findITerm A] connect $core_net
puts "clock: clk_core trunk of $levels levels above [llength $taps] taps"

# Macro taps, one for each pair of macros that face each other across a channel. They hang on a
# trunk of their own beside the root, on the clock port, so that they come early enough for their
# chains to set the lead whatever the register tree does. Each tap sits halfway to its gates and
# drives them directly, since every stage on these long paths costs more than the wire it saves.
set macro_root [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_macro_root]
place_at $macro_root [expr {$root_x + 4.0}] $root_y
[$macro_root findITerm A] connect $core_net
set macro_net [new_clock_net clock_macro_root_net]
[$macro_root findITerm Y] connect $macro_net
set index 0
foreach part [split_compact $macro_gate_items 2 30.0] {
  lassign [centroid $part] x y
  incr index
  set stages [expr {max(1, int(ceil((abs($x - $root_x) + abs($y - $root_y)) / 75.0)) - 1)}]
  set loads [lmap item $part {lindex $item 2}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set master [expr {$stage == $stages ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    set feed [drive_pins $master clock_macro_feed_${index}_$stage [expr {$root_x + $fraction * ($x - $root_x)}] \
      [expr {$root_y + $fraction * ($y - $root_y)}] $loads]
    set loads [list [$feed findITerm A]]
  }
  [lindex $loads 0] connect $macro_net
  puts [format "clock: macro feed %d for %d gates at %.1f %.1f, %d stages" $index [llength $part] $x $y $stages]
}

set builder_nets {clk_ctrl}
foreach gate [$::block getInsts] {
  if {[is_clock_gate $gate] && [[[$gate findITerm CLK] getNet] getName] eq "clk_ctrl"} {
    lappend builder_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $builder_nets " "]}"
