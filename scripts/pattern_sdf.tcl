# env: CORNER (slow or fast), NETLIST, SPEF, SDF
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $env(CORNER)

# the kit has no SRAM view at -40 C, so the fast corner takes the one at -55 C
if {$corner == "slow"} {
  set cells sg13g2_stdcell_slow_1p08V_125C
  set pads sg13g2_io_slow_1p08V_3p0V_125C
  set macros slow_1p08V_125C
} elseif {$corner == "fast"} {
  set cells sg13g2_stdcell_fast_1p32V_m40C
  set pads sg13g2_io_fast_1p32V_3p6V_m40C
  set macros fast_1p32V_m55C
} else {
  puts "Error: unknown corner $corner"
  exit 1
}

read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach size {512x32 256x32 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_${size}_c2_bm_bist_$macros.lib
}

read_verilog $env(NETLIST)
link_design porthole
read_sdc constraints/porthole_shift.sdc
read_spef $env(SPEF)

write_sdf -no_timestamp -no_version -digits 4 $env(SDF).sta

# the SRAM models condition each setup and hold check on the clock edge alone, while sta writes the
# condition on the data edge too, which no model check matches; drop the data edge's copy so that
# the Liberty limits replace the models' own 1 ns
set in [open $env(SDF).sta]
set text [read $in]
close $in
set count [regsub -all {\((SETUP|HOLD) \(COND \w+ (\((?:pos|neg)edge [\w\[\]]+\))\) \(COND} $text {(\1 \2 (COND} text]
puts "conditions dropped from $count data edges"
set out [open $env(SDF) w]
puts -nonewline $out $text
close $out
file delete $env(SDF).sta
