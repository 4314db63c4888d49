# The tester drives one 100 MHz clock into both clock ports during shift.
create_clock -name clk_test -period 10000 [get_ports {clk_core clk_ctrl}]
set_clock_uncertainty -setup 120 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# shift mode holds scan shift on
set_case_analysis 1 [get_ports scan_en]
# shift mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {hdr_in_tready hdr_out_tdata* hdr_out_tuser* hdr_out_tvalid}]
set_load 10 [get_ports {ctrl_ack ctrl_rdata* scan_out*}]

source /opt/signoff/sdc.tcl

# scan chains
set tester [at_mean_arrival clk_test]
set_input_delay {*}$tester -max 2000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# functional ports, driven and strobed by the tester
set tester_inputs [get_ports {hdr_in_tdata* hdr_in_tuser* hdr_in_tvalid hdr_out_tready ctrl_req ctrl_write ctrl_addr* ctrl_wdata*}]
set tester_outputs [get_ports {hdr_in_tready hdr_out_tdata* hdr_out_tuser* hdr_out_tvalid ctrl_ack ctrl_rdata*}]
set_input_delay {*}$tester -max 2000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs
set_output_delay {*}$tester -max 2000 $tester_outputs
set_output_delay {*}$tester -min 0 $tester_outputs

# The resets stay asynchronous inputs in shift mode. The tester holds both released while it
# shifts, and test_mode passes the ports around the synchronizers, whose own flops are outside
# the chains, so their release needs no hold check. One core period still bounds the wire.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}] 943
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
