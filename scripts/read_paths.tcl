# env: MODE (func or bist), NETLIST, SPEF (the sign-off's slow corner), OUT
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {512x32 256x32 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_verilog $env(NETLIST)
link_design porthole
read_sdc constraints/porthole_$env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# worst setup path of each memory port's read data into its capture registers, with the bypass
# mux's delay where there is one
set table [open $env(OUT) w]
set paths [file rootname $env(OUT)]_paths.txt
file delete $paths
puts $table [format "%-42s %-4s %8s %8s %s" macro port slack mux_ns endpoint]
foreach macro [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*" *] {get_full_name $cell}]] {
  foreach port {A B} {
    set path [find_timing_paths -path_delay max -through [get_pins $macro/${port}_DOUT*] -group_path_count 1]
    if {![llength $path]} {
      puts "Error: no read path through $macro/${port}_DOUT"
      exit 1
    }
    set slack [get_property [lindex $path 0] slack]
    set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
    report_checks -path_delay max -through [get_pins $macro/${port}_DOUT*] -group_path_count 1 \
      -fields {slew cap} -digits 3 > $paths.part
    set file [open $paths.part]
    set text [read $file]
    close $file
    set file [open $paths a]
    puts $file "# $macro port $port\n$text"
    close $file
    set mux -
    regexp -line {\s([\d.]+)\s+[\d.]+\s+[v^]\s+\S+_mux\d+/X\s} $text -> mux
    puts $table [format "%-42s %-4s %8.3f %8s %s" $macro $port $slack $mux $endpoint]
  }
}
close $table
file delete $paths.part
