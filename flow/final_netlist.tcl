source flow/kit.tcl
read_def $::env(FLOW_IN)

# the logic, the bond pads and the antenna diodes, as the sign-off simulates the layout; fill,
# pad-ring fillers and supply pads have no pin but supplies
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 sg13g2_Corner
    sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000
    sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} \
    $::env(FLOW_OUT)
