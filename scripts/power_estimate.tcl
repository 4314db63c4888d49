# Power estimate of a placed database, for judging a clock tree at the tree stage or at global
# route before it is routed. It is not a sign-off figure: sign-off's own power check needs a routed
# database and extracts it.
#
# It reads the TT Liberty of all three flavours, the database, the two clocks as the constraints
# give them (scan and test held off, as in func), the platform's wire values with placement
# parasitics, and the activity of a sign-off power run (its activity/activity.tcl, by pin name).
# Clock-network cells (the tree's and the builder's buffers and the delay chains) are left to the
# activity that their gate or clock gives, since their names are reused between databases; a clock
# gate copy (X_copy_N) takes its original's activity. The instance table has the layout of
# sign-off's power/instances.tsv, for scripts/power_breakdown.py --estimate.
#
#   MRE_EST_ODB=... MRE_EST_ACTIVITY=.../activity/activity.tcl MRE_EST_OUT=table.tsv \
#     openroad -exit -no_init -threads 4 scripts/power_estimate.tcl
#
# On the global-route database of release 1.0 it gave 8.914 mW outside the macros, against 8.890 mW
# of sign-off's power check on the routed database (runs/power_breakdown.rst).

foreach variable {MRE_EST_ODB MRE_EST_ACTIVITY MRE_EST_OUT FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    puts "FAIL power_estimate: $variable is not set"
    exit 1
  }
}
foreach file [list $::env(MRE_EST_ODB) $::env(MRE_EST_ACTIVITY)] {
  if {![file isfile $file]} {
    puts "FAIL power_estimate: missing $file"
    exit 1
  }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_TT_*.lib.gz $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_*.lib] {
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(MRE_EST_ODB)

# the clocks of flow/constraints/mre_engine_func.sdc
create_clock -name clk_core -period 943 [get_ports clk_core]
create_clock -name clk_ctrl -period 4000 [get_ports clk_ctrl]
set_propagated_clock [all_clocks]
foreach port {test_mode scan_en} {
  set_case_analysis 0 [get_ports $port]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

namespace eval ::so {}
set file [open $::env(MRE_EST_ACTIVITY)]
set entries 0
while {[gets $file line] >= 0} {
  if {[string match "set \"::so::activity(*" $line]} {
    eval $line
    incr entries
  }
}
close $file
if {!$entries} {
  puts "FAIL power_estimate: no activity in $::env(MRE_EST_ACTIVITY)"
  exit 1
}
set applied 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  if {[regexp {^(clock_|clkbuf|clkload|delaybuf|macro_delay)} [get_full_name [$pin instance]]]} continue
  set name [string map {\\ {} / .} [get_full_name $pin]]
  regsub {_copy_\d+\.} $name {.} name
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr applied
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts "power_estimate: activity of $applied of $pins pins from $entries entries"

report_power
set table [open $::env(MRE_EST_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power_estimate: wrote $::env(MRE_EST_OUT)"
