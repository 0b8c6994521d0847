# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# bidirectional lines
# the board's other driver shares each line with the pad, so it must drive the line's 4 pF itself
set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports {gpio[*] i2c_scl i2c_sda}]
set_load 4.0 [get_ports {gpio[*] i2c_scl i2c_sda}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
