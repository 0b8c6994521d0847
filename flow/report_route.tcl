source flow/corners.tcl
source flow/slacks.tcl
read_corners
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc constraints/porthole_$::env(REPORT_MODE).sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set out $::env(FLOW_OUT)
set mode $::env(REPORT_MODE)

# every clock is propagated, as the sign-off does after reading a mode's constraints; the shift
# constraints never call the port helper that propagates them in the other modes, and with ideal
# clocks this report counted 104 hold misses at the SRAM inputs that the sign-off passes
set_propagated_clock [all_clocks]

# timing on the extracted wires of each corner; the three modes' sessions share one extraction
set nominal $out/nominal.spef
if {![file exists $nominal] || [file mtime $nominal] < [file mtime $::env(FLOW_IN).odb]} {
    set nominal [extract_nominal $out]
}
read_corner_parasitics $nominal $out

write_slacks [clock_slacks] $out/slacks_$mode.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/paths_$mode.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/hold_paths_$mode.txt

# the memory bypass and the multi-pulse patterns in shift at both corners: the fold and the select
# into the capture registers, scan_en through the selects among them, the read data through the
# muxes and the writes at the SRAM inputs; a group with no timed end fails, because its paths would
# go unchecked
proc timed_ends {side corner args} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner {*}$args -format end -group_path_count 100000 \
            -endpoint_path_count 1 -digits 3
    }
    set slacks [lmap {match slack} [regexp -all -inline -line {\s(-?[\d.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
        set slack
    }]
    if {![llength $slacks]} {
        return [list "" 0]
    }
    return [list [tcl::mathfunc::min {*}$slacks] [llength $slacks]]
}
if {$mode eq "shift"} {
    set sram_inputs [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*"] \
        -filter "direction == input"] {expr {[string match *CLK [get_name $pin]] ? [continue] : $pin}}]
    set groups [list \
        fold [list -through [get_pins dft_bypass_*_mux*/A1]] \
        select [list -through [get_pins dft_bypass_*_mux*/S]] \
        scan_en [list -from [get_ports scan_en] -through [get_pins dft_bypass_*_mux*/S]] \
        read [list -through [get_pins dft_bypass_*_mux*/A0]] \
        write [list -to $sram_inputs]]
    set file [open $out/bypass_paths.txt w]
    puts $file [format "%-8s %-6s %9s %6s %9s %6s" paths corner setup_wns ends hold_wns ends]
    set untimed {}
    foreach {group selection} $groups {
        foreach corner {slow fast} {
            lassign [timed_ends max $corner {*}$selection] setup setup_ends
            lassign [timed_ends min $corner {*}$selection] hold hold_ends
            puts $file [format "%-8s %-6s %9s %6d %9s %6d" $group $corner $setup $setup_ends $hold $hold_ends]
            if {!$setup_ends || !$hold_ends} {
                lappend untimed "$group at $corner"
            }
        }
    }
    close $file
    if {[llength $untimed]} {
        error "report: no timed end for the shift paths of [join $untimed {, }]"
    }
}
if {$mode ne "func"} {
    exit
}
foreach corner {slow fast} {
    report_clock_latency -corner $corner >> $out/latency.txt
    report_clock_skew -corner $corner >> $out/skew.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# each SRAM's clock pins no later than the clocks of its capture registers, by the mean of the
# early and late arrival at each corner
set failed 0
set file [open $out/sram_clocks.txt w]
puts $file [format "%-45s %-6s %10s %10s" sram corner sram_clock capture]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*"] {
    set name [get_full_name $sram]
    set wrapper [join [lrange [split $name .] 0 end-2] .]
    set captures [get_cells "$wrapper.?_rdata*"]
    if {![llength $captures]} {
        error "report: no capture registers for $name"
    }
    foreach corner {slow fast} {
        set latest [tcl::mathfunc::max {*}[lmap pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
            clock_arrival [get_pins $name/$pin] core_clk $corner
        }]]
        set earliest [tcl::mathfunc::min {*}[lmap register $captures {
            clock_arrival [get_pins [get_full_name $register]/CLK] core_clk $corner
        }]]
        set verdict [expr {$latest <= $earliest ? "" : "  LATE"}]
        if {$verdict ne ""} {
            incr failed
        }
        puts $file [format "%-45s %-6s %10.3f %10.3f%s" $name $corner $latest $earliest $verdict]
    }
}
close $file

# size and wiring
report_design_area > $out/area.txt
set cells 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr fill
    } else {
        incr cells
    }
}
set file [open $out/area.txt a]
puts $file "instances $cells, fill cells $fill"
close $file
check_routing $out/drc.rpt
check_antennas -report_file $out/antennas.txt

if {$failed} {
    error "report: $failed SRAM clocks arrive after their capture registers' clocks"
}
