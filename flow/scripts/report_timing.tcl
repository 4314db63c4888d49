source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MRE_REPORT_STAGE).odb

# sign-off view of the mode, with its case analysis
unset -nocomplain ::env(MRE_SCAN_FREE)
set mode $::env(MRE_REPORT_MODE)
read_sdc [file join [file dirname $::env(SDC_FILE)] mre_engine_$mode.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "== $mode $::env(MRE_REPORT_STAGE)"
check_setup -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_checks -path_delay min -corner slow -group_path_count 1 -digits 1
