# laypnr's own commands and options, behind the procs that the scripts in flow/ call

# laypnr's tree builder spends skew on timing unless a bound is given, which would move the port
# registers away from their clock's mean arrival
proc build_clock_tree {args} {
    clock_tree_synthesis {*}$args -max_skew 0.15
}

proc keep_net_layers {net layers} {
    set_net_routing -layers $layers [get_nets $net]
}

# laypnr hands extracted parasitics to the timer only with -for_timing; the pad nets have no wire,
# since each port's pin lies on its pad's pin, and without -allow_connection_faults their opens
# (RCX-0570) make it keep no parasitics at all (RCX-0577)
proc extract_for_timing {} {
    extract_parasitics -for_timing -allow_connection_faults \
        -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}

# the repair_design pass inside repair_routed_timing panicked on this layout (LPN-0009, index out
# of bounds in buf/sites.rs), so slew and load stay as the earlier stages left them
proc repair_routed {hold_margin} {
    repair_routed_timing -skip_design -hold_margin $hold_margin \
        -extract_args [list -allow_connection_faults \
            -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules] \
        -route_args {-bottom_routing_layer Metal1 -top_routing_layer Metal5}
}

proc check_routing {report} {
    detailed_route -check_only -output_drc $report
}

# mean of the early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {
        report_arrival -scene $corner $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}
