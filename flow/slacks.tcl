# worst slack, total negative slack and failing endpoints of each path group that a report_checks
# call lists
proc slack_sums {args} {
    with_output_to_variable text {
        report_checks {*}$args -format end -group_path_count 100000 -endpoint_path_count 1 -digits 3
    }
    set sums {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^\S+/\S+ group (.+)$} $line -> group]} {
            continue
        }
        if {![regexp {\s(-?[\d.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            continue
        }
        lassign [expr {[dict exists $sums $group] ? [dict get $sums $group] : {"" 0.0 0}}] worst total count
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
        dict set sums $group [list $worst $total $count]
    }
    return $sums
}

proc merge_sums {sums} {
    set worst ""
    set total 0.0
    set count 0
    foreach sum $sums {
        lassign $sum group_worst group_total group_count
        if {$group_worst ne "" && ($worst eq "" || $group_worst < $worst)} {
            set worst $group_worst
        }
        set total [expr {$total + $group_total}]
        incr count $group_count
    }
    return [list $worst $total $count]
}

# setup and hold in each scene (a corner, or a mode at a corner): each clock with the clocks derived
# from it, the crossings between them that max_delay bounds, crossings that no exception bounds,
# the unclocked ports that max_delay bounds, and the reset recovery paths
set clock_families {
    core_clk {core_clk}
    pix_clk {pix_clk}
    link_clk {link_clk link_fwd_clk}
    ref_clk {ref_clk rmii_fwd_clk up_fwd_clk}
}
proc clock_slacks {} {
    global clock_families
    set table {}
    foreach scene [dict keys $::scenes] {
        set_scene $scene
        set families {}
        foreach {clock family} $clock_families {
            if {[llength [get_clocks -quiet $clock]]} {
                dict set families $clock [get_clocks -quiet $family]
            }
        }
        foreach side {max min} {
            set bounded {}
            set unbounded {}
            dict for {launch launch_clocks} $families {
                dict for {capture capture_clocks} $families {
                    set sums [slack_sums -path_delay $side -scenes $scene -from $launch_clocks -to $capture_clocks]
                    dict unset sums asynchronous
                    if {$launch eq $capture} {
                        dict set table $scene $launch $side [merge_sums [dict values $sums]]
                        continue
                    }
                    dict for {group sum} $sums {
                        if {$group eq "path delay"} {
                            lappend bounded $sum
                        } else {
                            lappend unbounded $sum
                        }
                    }
                }
            }
            dict set table $scene crossings $side [merge_sums $bounded]
            dict set table $scene unbounded $side [merge_sums $unbounded]
            set ports {}
            foreach direction {-from -to} objects {all_inputs all_outputs} {
                set sums [slack_sums -path_delay $side -scenes $scene $direction [$objects]]
                if {[dict exists $sums "path delay"]} {
                    lappend ports [dict get $sums "path delay"]
                }
            }
            dict set table $scene ports $side [merge_sums $ports]
            dict set table $scene resets $side \
                [merge_sums [dict values [slack_sums -path_delay $side -scenes $scene -path_group asynchronous]]]
        }
    }
    return $table
}

proc write_slacks {table path} {
    set file [open $path w]
    puts $file [format "%-10s %-10s %9s %10s %6s %9s %10s %6s" scene clock setup_wns setup_tns fails hold_wns hold_tns fails]
    dict for {scene clocks} $table {
        dict for {clock sides} $clocks {
            lassign [dict get $sides max] setup setup_total setup_count
            lassign [dict get $sides min] hold hold_total hold_count
            puts $file [format "%-10s %-10s %9s %10.3f %6d %9s %10.3f %6d" $scene $clock $setup $setup_total \
                $setup_count $hold $hold_total $hold_count]
        }
    }
    close $file
}
