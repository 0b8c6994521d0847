source flow/views_kit.tcl
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_SPEF)

# one corner a session: with several loaded, the fast model takes the slow corner's delays
read_views_cells
read_views_libraries $corner
time_as_signoff
read_db $::env(VIEWS_DB).odb
read_spef $spef
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name porthole_func_$corner -cell_name porthole $::env(VIEWS_OUT).part
finish_view $::env(VIEWS_OUT).part $::env(VIEWS_OUT) \
    "/* written by flow/views_timing.tcl from [file tail $::env(VIEWS_DB)].odb, [file tail $spef] and\
    [file tail $::env(VIEWS_SDC)] at $corner */"
