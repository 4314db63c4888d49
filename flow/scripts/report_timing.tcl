source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(MRE_REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# sign-off view of the mode, with its case analysis
unset -nocomplain ::env(MRE_SCAN_FREE)
set mode $::env(MRE_REPORT_MODE)
set ::clock_tree_built [expr {$stage ni {3_place}}]

# The port delays count from the mean clock arrival, so the constraints are read once the
# parasitics are in, and the parasitics again after them, because a load set later is timed
# wrongly until then. The final SPEF is read at each corner by name, since a single read left the
# fast corner's hold a few ps off.
source $::env(PLATFORM_DIR)/setRC.tcl
proc load_parasitics {stage} {
  if {$stage eq "6_final"} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  } else {
    # clock wires as the tree was built
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
load_parasitics $stage
read_sdc [file join [file dirname $::env(SDC_FILE)] mre_engine_$mode.sdc]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
load_parasitics $stage

puts "== $mode $stage"
check_setup -verbose
report_tns -digits 1
foreach corner {slow fast} {
  puts "== $mode $stage $corner setup"
  report_checks -path_delay max -corner $corner -format slack_only -digits 1
  puts "== $mode $stage $corner hold"
  report_checks -path_delay min -corner $corner -format slack_only -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_checks -path_delay min -corner slow -group_path_count 1 -digits 1
