set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7

set results $root/build/flow/results/asap7/mre_engine/base
if {[info exists ::env(MRE_LEAD_RESULTS)]} {
  set results $::env(MRE_LEAD_RESULTS)
}
set stage 6_final
if {[info exists ::env(MRE_LEAD_STAGE)]} {
  set stage $::env(MRE_LEAD_STAGE)
}
set database $results/$stage.odb
set spef $results/6_final.spef
set sdc $root/flow/constraints/mre_engine_func.sdc
set needed [list $database $sdc]
if {$stage eq "6_final"} {
  lappend needed $spef
}
if {[info exists ::env(MRE_LEAD_CASE)]} {
  lappend needed $::env(MRE_LEAD_CASE)
}
foreach file $needed {
  if {![file isfile $file]} {
    puts "FAIL macro_lead: missing $file"
    exit 1
  }
}

# liberty at both corners, the flavours the flow maps to
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {LVT SLVT} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]
      if {[llength $files] != 1} {
        puts "FAIL macro_lead: expected one $group $flavour $tag library, found [llength $files]"
        exit 1
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  # The SRAMs have typical views only, which both corners share.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
}
read_db $database

set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    dict set used [$master getName] 1
  }
}
set unmapped {}
foreach name [dict keys $used] {
  if {![llength [get_lib_cells -quiet */$name]]} {
    lappend unmapped $name
  }
}
if {[llength $unmapped]} {
  puts "FAIL macro_lead: no Liberty for [lsort $unmapped]"
  exit 1
}

if {[info exists ::env(MRE_LEAD_CASE)]} {
  puts "case: $::env(MRE_LEAD_CASE)"
  source $::env(MRE_LEAD_CASE)
}

# functional constraints on the built tree
unset -nocomplain ::env(MRE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# register clock arrivals
source /opt/signoff/sdc.tcl
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $arrivals clk_core]} {
  puts "FAIL macro_lead: clk_core reaches no register"
  exit 1
}
set register_arrival {}
dict for {pin corners} [dict get $arrivals clk_core] {
  dict set register_arrival [get_full_name [$pin instance]] $corners
}

puts "stage $stage, [dict size $register_arrival] clk_core registers"
foreach corner {slow fast} {
  set times {}
  dict for {name corners} $register_arrival {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  puts [format "INFO insertion_delay %s mean %.1f min %.1f max %.1f ps" $corner \
    [mean_clock_arrival clk_core $corner] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Depth of the tree: the stages on each register's clock path, counted from the port, as tree
# buffers ahead of its clock gate, delay-chain cells, and buffers after the gate; and the clock
# arrival at the gates' own clock pins. Figures only, for the tree's run records.
proc clock_stages {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match clock_delay_* [$inst getName]] || [string match macro_delay_* [$inst getName]]} {
      lappend stages D
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      lappend stages G
      set input [$inst findITerm CLK]
    } else {
      lappend stages B
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [lreverse $stages]
}
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set ahead {}
set chains {}
set after {}
set ungated {}
dict for {pin corners} [dict get $arrivals clk_core] {
  set stages [join [clock_stages [sta::sta_to_db_pin $pin]] ""]
  set gate [string last G $stages]
  if {$gate < 0} {
    lappend ungated [regexp -all B $stages]
    continue
  }
  lappend ahead [regexp -all B [string range $stages 0 $gate]]
  lappend chains [regexp -all D [string range $stages 0 $gate]]
  lappend after [regexp -all B [string range $stages $gate end]]
}
foreach {label values} [list "buffers ahead of the gate" $ahead "delay cells ahead of the gate" $chains \
                          "buffers after the gate" $after "buffers of ungated registers" $ungated] {
  if {![llength $values]} continue
  puts [format "INFO tree_depth %s: min %d median %d max %d over %d registers" $label \
    [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
foreach corner {slow fast} {
  set times {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins [get_full_name $gate]/CLK] vertices] 0] rise]
    if {[dict exists $arrival clk_core]} {
      lappend times [sta::time_sta_ui [dict get $arrival clk_core $corner]]
    }
  }
  if {[llength $times]} {
    set sum 0.0
    foreach time $times {
      set sum [expr {$sum + $time}]
    }
    puts [format "INFO gate_arrival %s mean %.1f min %.1f max %.1f ps over %d clk_core gates" $corner \
      [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
}

# lead of each macro over the registers that feed it
set macros {}
foreach master [::clock_arrival::macros] {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    dict set macros [get_full_name $cell] $cell
  }
}
if {![dict size $macros]} {
  puts "FAIL macro_lead: no macro in $database"
  exit 1
}

# 30 ps target, half of it either way
set lead_least 15.0
set lead_most 45.0
set misses 0
foreach name [lsort [dict keys $macros]] {
  set cell [dict get $macros $name]
  set clock_pins {}
  set data_pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
  set macro_arrival {}
  if {[llength $clock_pins] == 1} {
    set macro_arrival [::clock_arrival::at_vertex [lindex [[lindex $clock_pins 0] vertices] 0] rise]
  }
  if {![dict exists $macro_arrival clk_core]} {
    puts "FAIL macro_lead $name: clk_core does not reach its clock pin"
    incr misses
    continue
  }

  set count 0
  set sum_slow 0.0
  set sum_fast 0.0
  foreach driver [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
    set driver_name [get_full_name $driver]
    if {![dict exists $register_arrival $driver_name]} continue
    incr count
    set sum_slow [expr {$sum_slow + [sta::time_sta_ui [dict get $register_arrival $driver_name slow]]}]
    set sum_fast [expr {$sum_fast + [sta::time_sta_ui [dict get $register_arrival $driver_name fast]]}]
  }
  if {$count == 0} {
    puts "FAIL macro_lead $name: no clk_core register drives its inputs"
    incr misses
    continue
  }

  set mean_slow [expr {$sum_slow / $count}]
  set mean_fast [expr {$sum_fast / $count}]
  set clock_slow [sta::time_sta_ui [dict get $macro_arrival clk_core slow]]
  set clock_fast [sta::time_sta_ui [dict get $macro_arrival clk_core fast]]
  set lead_slow [expr {$mean_slow - $clock_slow}]
  set lead_fast [expr {$mean_fast - $clock_fast}]
  set passed 1
  foreach lead [list $lead_slow $lead_fast] {
    if {$lead < $lead_least || $lead > $lead_most} {
      set passed 0
    }
  }
  if {!$passed} {
    incr misses
  }
  puts [format "%s macro_lead %s slow %.1f fast %.1f ps, bar %.0f to %.0f, clock pin %.1f/%.1f ps, %d registers at %.1f/%.1f ps" \
    [expr {$passed ? "PASS" : "FAIL"}] $name $lead_slow $lead_fast $lead_least $lead_most \
    $clock_slow $clock_fast $count $mean_slow $mean_fast]
}

puts "macro lead: [dict size $macros] macros, $misses missed"
exit [expr {$misses ? 1 : 0}]
