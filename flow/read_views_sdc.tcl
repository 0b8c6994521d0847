source flow/views_kit.tcl
set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_SDC)
set tolerance $::env(VIEWS_TOLERANCE)
set file [open $::env(VIEWS_FIGURES) r]
lassign [read $file] source_setup source_hold
close $file

# the written constraints alone on the flat netlist and the slow corner's wires, against the
# worst slacks that the writer's session had under the source constraints
read_views_libraries slow_1p08V_125C
read_verilog $::env(VIEWS_NETLIST)
link_design porthole
read_spef $::env(VIEWS_SPEF)
read_sdc $sdc
lassign [worst_slacks] setup hold

set result [open $::env(VIEWS_RESULT) w]
set verdict [expr {abs($setup - $source_setup) <= $tolerance && abs($hold - $source_hold) <= $tolerance ? "PASS" : "FAIL"}]
puts $result "$verdict sdc $mode: [file tail $sdc] gives worst setup $setup and hold $hold ns, the source\
    constraints $source_setup and $source_hold"
close $result
