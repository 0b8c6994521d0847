set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# slow corner, with the standard-cell views and technology that layout and sign-off read; the cells
# come first because the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# pads stand only where the RTL puts them, and scan flops replace the flops after the floorplan
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2}

# registers as the RTL names them, so that sign-off and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the pads drive and load every port, so layout adds no port buffers
set_layout_estimate -no_port_buffers

# sources in the order of design.json
set design [open design.json]
set sources [lmap quoted [regexp -all -inline {"rtl/[^"]+\.sv"} [read $design]] {string trim $quoted \"}]
close $design
read_rtl -top porthole {*}$sources
link_design

# supply pads drive nothing, and instantiated clock cells and scan taps are kept as written
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_IOPad*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2 || ref_name == sg13g2_buf_1"]

read_sdc -read_dir /opt/signoff constraints/porthole_flow.sdc

# ideal clocks leave out the output pad that each forwarded clock passes, which would make its
# data look late by that much
set_clock_latency -source 4.0 [get_clocks {link_fwd_clk rmii_fwd_clk up_fwd_clk}]

synthesize -effort medium

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_checks.txt
write_netlist $out/porthole.v
