source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# Shift mode times both clock trees as the tester's one clock, and the functional constraints
# cannot show it, so its hold is repaired here in a session of its own. The port delays count
# from the mean arrival, so the constraints follow the parasitics.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc [file join [file dirname $::env(MRE_SDC_FILE)] mre_engine_shift.sdc]
set_propagated_clock [all_clocks]
# OpenSTA passes no clock edge through a gate whose SE is held at 1, which would leave every gated
# register untimed here. With scan_en free, those registers are timed, and both the scan and the
# functional inputs of each flip-flop get their hold repaired.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# A first repair on placement estimates, with a margin of 10 ps, below the functional repairs'
# HOLD_SLACK_MARGIN (flow/config.mk): global route repairs functional hold alone, and the repair
# stage repairs shift hold again on the routed extraction, to MRE_HOLD_SHIFT_TARGET.
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
puts "shift hold: written"
