# env: MODE, CORNER (slow or fast), NETLIST, SPEF (the sign-off's parasitics of that corner), OUT
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $env(CORNER)]
set io [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $env(CORNER)]
set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $env(CORNER)]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${io}.lib
foreach size {512x32 256x32 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_${size}_c2_bm_bist_${sram}.lib
}
read_verilog $env(NETLIST)
link_design porthole
read_sdc constraints/porthole_$env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# worst setup and hold of the enable into each clock gate, and the worst gate of all
set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
if {![llength $gates]} {
  puts "Error: no clock gate"
  exit 1
}
set table [open $env(OUT) w]
foreach side {max min} {
  set worst ""
  set count 0
  foreach pin $gates {
    set path [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
    if {![llength $path]} {
      continue
    }
    incr count
    set slack [get_property [lindex $path 0] slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  if {!$count} {
    puts "Error: no $side path ends at a clock gate"
    exit 1
  }
  puts $table [format "%s %s %d of %d gate enables timed, worst %.3f ns at %s" $env(MODE) \
    [expr {$side eq "max" ? "setup" : "hold"}] $count [llength $gates] {*}$worst]
}
close $table
