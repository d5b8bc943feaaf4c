# Partition clock pin driver
# This stands apart from the mode files because the partitions' timing views must be written
# without it: write_timing_model would add the driver's delay to every arc the top reads.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports eval_clk]
