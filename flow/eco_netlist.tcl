source flow/kit.tcl
read_db $::env(FLOW_IN).odb

# the logic alone: no fill, bond pads or pad-ring fillers
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 bondpad_70x70 sg13g2_Corner
    sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} \
    $::env(FLOW_OUT)
