read_slang rtl/psl_pkg.sv rtl/psl_clock_gate.sv rtl/psl_desc_fifo.sv rtl/psl_queue_manager.sv --top psl_queue_manager
hierarchy -top psl_queue_manager
flatten
opt_expr -mux_undef
opt_clean

# QUEUE_SIZE[c] - used at line 88, in the control class
select -set target t:$sub a:src=*psl_queue_manager.sv:88.* %i w:g_class[3].used %co1 %i
select -assert-count 1 @target
rename -enumerate -pattern mutation_target_% @target
