# core clock
create_clock -name core_clk -period 8.696 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# pixel clock
create_clock -name pix_clk -period 10.417 [get_ports cam_pclk]
set_clock_uncertainty -setup 0.3125 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# link clock
create_clock -name link_clk -period 10.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.3 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# divided link clock, defined on the clock mux behind the divider register because a clock on the
# register's own output stops the tree builder
set ref_mux [get_pins u_core.u_clocks_resets.u_ref_mux.u_cell/X]
create_generated_clock -name ref_clk -source [get_ports link_clk] -divide_by 2 $ref_mux
set_clock_uncertainty -setup 0.6 [get_clocks ref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

# forwarded transmit clock
create_generated_clock -name link_fwd_clk -source [get_ports link_clk] -divide_by 1 [get_ports link_txclk]
set_clock_uncertainty -setup 0.3 [get_clocks link_fwd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_fwd_clk]

# forwarded reference and upstream clocks
create_generated_clock -name rmii_fwd_clk -source $ref_mux -master_clock ref_clk -divide_by 1 [get_ports rmii_ref_clk]
set_clock_uncertainty -setup 0.6 [get_clocks rmii_fwd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rmii_fwd_clk]

create_generated_clock -name up_fwd_clk -source $ref_mux -master_clock ref_clk -divide_by 1 [get_ports up_clk]
set_clock_uncertainty -setup 0.6 [get_clocks up_fwd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks up_fwd_clk]
