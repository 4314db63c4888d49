# Hold buffers of a routed database by where they sit and by the clock skew of the path they
# serve: each buffer is followed through repeaters to the register pins that it feeds, and for
# each such pin the fast corner's worst hold path gives the launch register, whose clock arrival
# is taken from the capture register's. Run in the flow's environment (make run), for example
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... run RUN_SCRIPT=scripts/hold_causes.tcl \
#     MRE_HOLD_ODB=.../6_final.odb MRE_HOLD_SPEF=.../6_final.spef

foreach variable {MRE_HOLD_ODB MRE_HOLD_SPEF MRE_SDC_FILE} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    puts "FAIL hold_causes: $variable is not a file"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MRE_HOLD_ODB)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
read_spef -corner fast $::env(MRE_HOLD_SPEF)
set ::clock_tree_built 1
source $::env(MRE_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [expr {[regexp {^(hold|sync_hold_)} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# register data pins reached from a buffer through repeaters
proc register_pins {inst} {
  set found {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[is_repeater $sink]} {
        lappend pending [[$sink findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|DHL|DLL|fakeram)} [[$sink getMaster] getName]]} {
        lappend found "[$sink getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [lsort -unique $found]
}

proc arrival_fast {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrival {
    return [sta::time_sta_ui [dict get $corners fast]]
  }
  return ""
}

# pin names hold brackets, which get_pins reads as patterns
proc exact {name} {
  set inst [string map {[ \\[ ] \\]} [string map {\\ {}} [file dirname $name]]]
  return "$inst/[file tail $name]"
}

proc clock_pin_of {pin_name} {
  set inst [file dirname $pin_name]
  foreach name {CLK clk} {
    set pin [get_pins -quiet [exact "$inst/$name"]]
    if {[llength $pin]} { return $pin }
  }
  return ""
}

# skew of the worst hold path into a pin, capture minus launch, at the fast corner
proc hold_skew {pin_name} {
  if {[info exists ::skew($pin_name)]} { return $::skew($pin_name) }
  set result "no timed hold path"
  set pin [get_pins -quiet [exact $pin_name]]
  if {![llength $pin]} {
    error "hold_causes: no pin $pin_name"
  }
  set path_ends [find_timing_paths -to $pin -path_delay min -corner fast]
  if {[llength $path_ends]} {
    set start [get_property [lindex $path_ends 0] startpoint]
    set capture [clock_pin_of $pin_name]
    if {[string first / [get_full_name $start]] < 0} {
      set result "from a port"
    } elseif {$capture ne "" && [set launch [clock_pin_of [get_full_name $start]]] ne ""} {
      set launch_arrival [arrival_fast $launch]
      set capture_arrival [arrival_fast $capture]
      if {$launch_arrival ne "" && $capture_arrival ne ""} {
        set result [expr {$capture_arrival - $launch_arrival}]
      }
    }
  }
  set ::skew($pin_name) $result
  return $result
}

proc bucket {skew} {
  if {![string is double -strict $skew]} { return $skew }
  foreach limit {-10 0 10 20 30} {
    if {$skew < $limit} { return "skew below $limit ps" }
  }
  return "skew 30 ps or more"
}

proc place_of {pin_name} {
  set inst [$::block findInst [file dirname $pin_name]]
  set pin [file tail $pin_name]
  if {[string match fakeram* [[$inst getMaster] getName]]} { return "macro input" }
  if {[string match *_sync.first_stage* [$inst getName]]} { return "synchronizer input" }
  if {$pin eq "SI"} { return "scan input" }
  return "functional data input"
}

set table [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set pins [register_pins $inst]
  if {![llength $pins]} {
    dict incr table "ahead of logic|-"
    continue
  }
  # a buffer shared by several pins is counted at the first in name order
  set pin [lindex $pins 0]
  dict incr table "[place_of $pin]|[bucket [hold_skew $pin]]"
}
foreach key [lsort [dict keys $table]] {
  lassign [split $key |] place cause
  puts [format "hold_causes %-24s %-24s %6d" $place $cause [dict get $table $key]]
}
puts "hold_causes total $total"
