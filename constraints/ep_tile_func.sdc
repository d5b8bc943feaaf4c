# ep_tile, functional mode (ps, fF)

# Clocks
create_clock -name eval_clk -period 1250 [get_ports eval_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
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
# Functional mode holds scan_en and test_mode low, so no chain shifts and both reset
# synchronizers stay in circuit.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set eval_outside [at_mean_arrival eval_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Exchange ports
set_input_delay {*}$eval_outside -max 500 [get_ports xin*]
set_input_delay {*}$eval_outside -min 0 [get_ports xin*]
set_output_delay {*}$eval_outside -max 500 [get_ports xout*]
set_output_delay {*}$eval_outside -min 0 [get_ports xout*]

# Trace ring
set_input_delay {*}$eval_outside -max 625 [get_ports ring_in*]
set_input_delay {*}$eval_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$eval_outside -max 625 [get_ports ring_out*]
set_output_delay {*}$eval_outside -min 0 [get_ports ring_out*]

# Cycle control
set cycle_inputs [get_ports {cyc_run cyc_end_req}]
set cycle_outputs [get_ports {cyc_active cyc_idle cyc_step*}]
set_input_delay {*}$eval_outside -max 625 $cycle_inputs
set_input_delay {*}$eval_outside -min 0 $cycle_inputs
set_output_delay {*}$eval_outside -max 625 $cycle_outputs
set_output_delay {*}$eval_outside -min 0 $cycle_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1125 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1125 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports
# The chains hold while scan_en is low, but their end flops still meet the pins, so we time them
# at half the period of their chain's clock (chains 0 to 3 on eval_clk, chain 4 on fabric_clk).
set scan_eval_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_eval_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$eval_outside -max 625 $scan_eval_inputs
set_input_delay {*}$eval_outside -min 0 $scan_eval_inputs
set_output_delay {*}$eval_outside -max 625 $scan_eval_outputs
set_output_delay {*}$eval_outside -min 0 $scan_eval_outputs
set_input_delay {*}$fabric_outside -max 1250 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[4]}]

# Asynchronous resets
# Each pin reaches only the first stage of its two-flop synchronizers (eval_rst_n also the one
# that reports it to the fabric side). We bound each pin's paths to one eval period and cut their
# hold checks, since the pins change at any time.
set_max_delay -ignore_clock_latency -from [get_ports {eval_rst_n fabric_rst_n}] 1250
set_false_path -hold -from [get_ports {eval_rst_n fabric_rst_n}]

# Crossing between fabric_clk and eval_clk
# The clocks are asynchronous. Every path between them is the handshake's request or acknowledge
# into a two-flop synchronizer, or data held steady while the synchronized line qualifies it. We
# bound each to one period of the faster clock and cut its hold check.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks eval_clk] 1250
set_max_delay -ignore_clock_latency -from [get_clocks eval_clk] -to [get_clocks fabric_clk] 1250
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks eval_clk]
set_false_path -hold -from [get_clocks eval_clk] -to [get_clocks fabric_clk]
