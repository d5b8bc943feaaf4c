# One result bit moved from the south edge to the west edge
read_db $::env(FAULT_SOURCE)
place_pin -pin_name {res_out[5]} -layer M4 -location {0.042 60.0} -pin_size {0.084 0.024}
write_db $::env(FAULT_DB)
