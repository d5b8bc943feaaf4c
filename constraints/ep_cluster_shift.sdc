# ep_cluster, scan shift (ps, fF)

# Clock
create_clock -name eval_clk -period 10000 [get_ports eval_clk]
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
# Shift holds scan_en and test_mode high, so every chain shifts and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets
# As in functional mode, 70% of the period is left outside the partition on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival eval_clk]
set shift_inputs [get_ports {eval_rst_n ctl_* ld_* rcv_in* scan_in*}]
set shift_outputs [get_ports {sts_* res_out* scan_out*}]
set_input_delay {*}$outside -max 7000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 7000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
