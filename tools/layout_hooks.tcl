# laypnr's own commands and options, behind the procs that the scripts in flow/ call

# laypnr's tree builder spends skew on timing unless a bound is given, which would move the port
# registers away from their clock's mean arrival
proc build_clock_tree {args} {
    clock_tree_synthesis {*}$args -max_skew 0.15
}

proc keep_net_layers {net layers} {
    set_net_routing -layers $layers [get_nets $net]
}

# laypnr times the inputs of a gate that carry one signal as switching together; through an
# and-or-invert gate on a CRC register's hold path that read 50 ps faster than the sign-off's timer,
# which takes one input at a time
proc time_as_signoff {} {
    set_joint_inputs 0
}

# routed wires are extracted by OpenROAD's own extractor, from a DEF of the design as it stands, as
# the sign-off extracts them; laypnr's extraction gave clock and long signal nets a third less
# resistance, which moved setup by up to 0.1 ns and hold by up to 40 ps against the sign-off, and
# none of its options came closer; returns the nominal SPEF file
proc extract_nominal {folder} {
    file delete $folder/nominal.spef
    write_def $folder/extract.def
    set script [open $folder/extract.tcl w]
    puts $script "# written by tools/layout_hooks.tcl for the routed timing"
    foreach lef $::lefs {
        puts $script [list read_lef $lef]
    }
    puts $script [list read_def $folder/extract.def]
    puts $script [list extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]
    puts $script [list write_spef $folder/nominal.spef]
    close $script
    exec openroad -no_splash -no_init -threads $::env(FLOW_THREADS) -exit $folder/extract.tcl \
        > $folder/extract.log 2>@1
    set log [open $folder/extract.log]
    set text [read $log]
    close $log
    if {![regexp {RCX-0443\] (\d+) nets finished} $text -> nets] || ![file exists $folder/nominal.spef]} {
        error "extraction: no parasitics written, see $folder/extract.log"
    }
    puts "extraction: $nets nets"
    return $folder/nominal.spef
}

# setup and hold repair on a routed design: cells stay where they are, the die is not placed again,
# and ends that meet the hold margin get nothing in hand, so that an ECO touches few nets
proc repair_in_place {setup_margin hold_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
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
