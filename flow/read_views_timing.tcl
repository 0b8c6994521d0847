source flow/views_kit.tcl
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_SPEF)
set result [open $::env(VIEWS_RESULT) w]

read_views_libraries $corner
read_verilog $::env(VIEWS_NETLIST)
link_design porthole

# every driver of the netlist annotated by the SPEF
read_spef $spef
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "read-back: no annotation counts in the report"
}
# an output left open, as on a spare cell, has no net for the SPEF to annotate
set missing {}
set open 0
foreach line [split [string trim $text] \n] {
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr open
    } else {
        lappend missing $name
    }
}
if {[llength $missing] + $open != $unannotated} {
    error "read-back: $unannotated unannotated drivers reported, [expr {[llength $missing] + $open}] listed"
}
set verdict [expr {[llength $missing] == 0 && $partial == 0 ? "PASS" : "FAIL"}]
puts $result "$verdict spef $corner: [file tail $spef] leaves [llength $missing] drivers unannotated and $partial in part, besides $open open outputs"
foreach name $missing {
    puts $result "     unannotated:$name"
}

# the func constraints that the model was written from, then a probe of sample ports with no
# exception on their paths: each delay 0 against the primary clock behind it, without uncertainty,
# so that the model and the netlist time the same checks
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set inputs {cam_de pix_clk cam_vsync pix_clk cam_data[12] pix_clk rmii_crs_dv link_clk up_rxd[0] link_clk}
set outputs {link_txd[12] link_clk link_txd[19] link_clk rmii_txd[0] link_clk rmii_tx_en link_clk}
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}

set clocks {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {![get_property $clock is_generated] && [llength $sources]} {
        dict set clocks [get_name $clock] [list [get_full_name [lindex $sources 0]] [get_property $clock period]]
    }
}
set slacks {}
foreach {port clock} [concat $inputs $outputs] {
    dict set slacks $port [list [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]]
}
set figures [open $::env(VIEWS_FIGURES) w]
puts $figures [list clocks $clocks inputs $inputs outputs $outputs slacks $slacks]
close $figures
close $result
