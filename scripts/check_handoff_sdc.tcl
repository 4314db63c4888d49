set label "$::env(MRE_CHECK_LABEL) $::env(MRE_CHECK_CORNER)"
set sdc $::env(MRE_CHECK_SDC)
set netlist $::env(MRE_CHECK_NETLIST)
set spef $::env(MRE_CHECK_SPEF)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
  puts "FAIL handoff_sdc $::label: $message"
  exit 1
}

# Warnings of the timer during a command, which must have none.
proc quiet {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set warnings [string trim [sta::redirect_string_end]]
  if {$warnings ne ""} {
    puts $warnings
  }
  if {$failed} {
    fail "$what: $message"
  }
  if {$warnings ne ""} {
    fail "$what: [llength [split $warnings \n]] warnings"
  }
}

foreach file [list $sdc $netlist $spef] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}

# The file must read without the flow, its helper or its environment.
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*source\M} $line]} {
    fail "line $number sources a file: $line"
  }
  if {[regexp {\menv\(|\$env\M|\$::env\M} $line]} {
    fail "line $number reads the environment: $line"
  }
  if {[regexp {(^|[\s\{\[\"])/[\w.-]+/} $line]} {
    fail "line $number names a path on this machine: $line"
  }
}

# the flow's threshold-voltage flavours and the SRAM views, which are typical only
source [file dirname [info script]]/../flow/scripts/clock_gate_liberty.tcl
suppress_msg 1212
set corner $::env(MRE_CHECK_CORNER)
if {![llength $::env(MRE_CHECK_FLAVOURS)]} {
  fail "no threshold-voltage flavours given"
}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour $::env(MRE_CHECK_FLAVOURS) {
    set files [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    if {[llength $files] != 1} {
      fail "expected one $group $flavour $corner library in $kit, found [llength $files]"
    }
    read_liberty [clock_gate_liberty [lindex $files 0] $::env(MRE_CHECK_LIBERTY)]
  }
}
read_liberty $kit/fakeram_256x128.lib
read_liberty $kit/fakeram7_256x256.lib

read_verilog $netlist
quiet "link_design" {link_design mre_engine}

quiet "read_sdc $sdc" [list read_sdc $sdc]
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "[get_name $clock] is not propagated"
  }
}
set_propagated_clock [all_clocks]

# parasitics after the constraints, so that the port loads are in the reduced nets
read_spef $spef
report_parasitic_annotation

# An endpoint that check_setup lists is accepted only where it is the scan input or the data
# input of a scan flip-flop that the constant on its SE pin deselects (SI with scan_en at 0, D with
# scan_en at 1). The timer lists them although nothing on them reaches the flip-flop's output in
# that mode.
proc deselected {name} {
  if {![regexp {^(.+)/(D|SI)$} $name -> instance input]} {
    return 0
  }
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || ![string match SDF* [get_property $cell ref_name]]} {
    return 0
  }
  set value [sta::pin_sim_logic_value [get_pins $instance/SE]]
  return [expr {($input eq "D" && $value eq "1") || ($input eq "SI" && $value eq "0")}]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
set problems 0
set accepted 0
set section ""
foreach line [split $report \n] {
  if {[string match "Warning:*" $line]} {
    set section $line
    puts $line
    continue
  }
  set name [string trim $line]
  if {[string match "*unconstrained endpoint*" $section] && [deselected $name]} {
    incr accepted
    puts "  $name (deselected by scan_en)"
    continue
  }
  incr problems
  puts "  $name"
}
if {$problems} {
  fail "check_setup reports $problems problems"
}
puts "handoff_sdc $label: check_setup clean but for $accepted scan-mux inputs that scan_en deselects"

if {[sta::unit_scale_abbreviation time] ne "p"} {
  fail "the Liberty time unit is not ps"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "handoff_sdc %s: setup %+.1f ps, hold %+.1f ps" $label $setup $hold]
