# ep_tile, scan shift (ps, fF)

# Clocks
create_clock -name eval_clk -period 10000 [get_ports eval_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks {eval_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {eval_clk fabric_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take 10% more than the rest (15% each way). At the top
# the SRAMs sit inside the partitions' views, so a session may have loaded none of their libraries.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.85 $typical_only
  set_timing_derate -late -cell_delay 1.15 $typical_only
}

# Test controls
# Shift holds scan_en and test_mode high: every chain shifts, the clock gates are open and the
# resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set eval_outside [at_mean_arrival eval_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Eval ports and chains 0 to 3
set eval_inputs [get_ports {cyc_run cyc_end_req xin* ring_in* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set eval_outputs [get_ports {cyc_active cyc_idle cyc_step* xout* ring_out* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$eval_outside -max 4000 $eval_inputs
set_input_delay {*}$eval_outside -min 0 $eval_inputs
set_output_delay {*}$eval_outside -max 4000 $eval_outputs
set_output_delay {*}$eval_outside -min 0 $eval_outputs

# AHB-Lite and chain 4
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata* scan_in[4]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[4]}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Asynchronous resets
# In test mode each reset pin drives its domain's logic directly, and the tester holds it steady
# while the chains shift. We bound each pin's paths to one shift period and cut their hold checks.
set_max_delay -ignore_clock_latency -from [get_ports {eval_rst_n fabric_rst_n}] 10000
set_false_path -hold -from [get_ports {eval_rst_n fabric_rst_n}]

# Crossing between fabric_clk and eval_clk
# No chain mixes the clocks, and the tester may run them apart. The functional paths between them
# still reach flops and clock gates, so we bound each to one shift period and cut its hold check.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks eval_clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks eval_clk] -to [get_clocks fabric_clk] 10000
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks eval_clk]
set_false_path -hold -from [get_clocks eval_clk] -to [get_clocks fabric_clk]
