opt -full
techmap
opt -full
techmap
opt_clean -purge
dfflegalize -cell $_DFF_PN0_ 0 -cell $_DFF_PP0_ 0
