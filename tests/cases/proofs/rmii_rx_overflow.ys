read_slang rtl/psl_crc32_next.sv rtl/psl_rmii_rx.sv --top psl_rmii_rx
hierarchy -top psl_rmii_rx
flatten

# the reader repeats a case compare under each nested if, where it only gates undefined values,
# so the clean-up drops those copies and leaves the case select alone
opt_expr -mux_undef
opt_clean

# state == PREAMBLE at line 139, in the logic of overflow alone
select -set target t:$eq a:src=*psl_rmii_rx.sv:139.11-158.14* %i c:$driver$overflow %ci:+[D] %ci*:-$aldff[Q,D,CLK,ALOAD,AD] %i
select -assert-count 1 @target
rename -enumerate -pattern mutation_target_% @target
