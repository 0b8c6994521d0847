source flow/views_kit.tcl
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)
set mode $::env(VIEWS_MODE)

# the port budgets follow the built tree, so the clock arrivals come from the slow corner's wires
read_views_cells
read_views_libraries slow_1p08V_125C
time_as_signoff
read_db $::env(VIEWS_DB).odb
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc constraints/porthole_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEWS_OUT).part
finish_view $::env(VIEWS_OUT).part $::env(VIEWS_OUT) \
    "# written by flow/views_sdc.tcl from constraints/porthole_$mode.sdc on [file tail $::env(VIEWS_DB)].odb and\
    [file tail $::env(VIEWS_SPEF)]"

# worst slacks under the source constraints, for the read-back of the written ones
set figures [open $::env(VIEWS_FIGURES) w]
puts $figures [worst_slacks]
close $figures
