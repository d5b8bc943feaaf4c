# ep_cluster, functional mode (ps, fF)

# Clock
create_clock -name eval_clk -period 1250 [get_ports eval_clk]
set_clock_uncertainty -setup 38 [get_clocks eval_clk]
set_clock_uncertainty -hold 8 [get_clocks eval_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take 10% more than the rest (15% each way)
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.85 $typical_only
set_timing_derate -late -cell_delay 1.15 $typical_only

# Test controls
# Functional mode holds scan_en and test_mode low, so no chain shifts and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival eval_clk]

# Step control, load bus, receive, status and scan ports
# Each of these meets a register just inside (a scan pin the first or last flop of its chain), so
# 70% of the period (875 ps) is left outside and the partition keeps 337 ps for the flop, the
# wire to its pin and setup. Two partitions then leave at least 40% of the period (500 ps) to
# the channel between them.
set data_inputs [get_ports {ctl_* ld_* rcv_in* scan_in*}]
set data_outputs [get_ports {sts_* res_out* scan_out*}]
set_input_delay {*}$outside -max 875 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 875 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Reset
# The synchronized reset is not registered here and fans out to every register and clock gate, so
# it takes 60% of the period inside and leaves 500 ps for the top's synchronizer and wiring.
set_input_delay {*}$outside -max 500 [get_ports eval_rst_n]
set_input_delay {*}$outside -min 0 [get_ports eval_rst_n]
