# env: MODE, CORNER (slow or fast), NETLIST, SDC, SPEF (the sign-off's parasitics of that corner), OUT
foreach name {NETLIST SDC SPEF} {
  if {![file readable $env($name)]} {
    puts "Error: gating paths: no $name file $env($name)"
    exit 1
  }
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

# views as the sign-off reads them: standard cells from the flow platform, pads and SRAMs from the kit
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $env(CORNER)] cells pads memories
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach size {512x32 256x32 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_${size}_c2_bm_bist_$memories.lib
}
read_verilog $env(NETLIST)
link_design porthole
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# parasitics of this netlist: every driven net with a load is annotated, ports and pads aside
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {[string first / $name] < 0 || [string match u_pad_* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "Error: gating paths: [llength $missing] drivers without parasitics in $env(SPEF), among them [lrange $missing 0 2]"
  exit 1
}

# worst setup and hold of the enable into each clock gate; every gate must be timed and met
set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
if {![llength $gates]} {
  puts "Error: gating paths: no clock gate"
  exit 1
}
set failed 0
set table [open $env(OUT) w]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst ""
  set count 0
  set negative 0
  set untimed {}
  foreach pin $gates {
    set path [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
    if {![llength $path]} {
      lappend untimed [get_full_name $pin]
      continue
    }
    incr count
    set slack [get_property [lindex $path 0] slack]
    if {$slack < 0} {
      incr negative
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  if {$worst eq ""} {
    puts $table "$env(MODE) $env(CORNER) $check no gate enable timed"
    set failed 1
    continue
  }
  puts $table [format "%s %s %s %d of %d gate enables timed, worst %+.3f ns at %s, %d below zero" $env(MODE) \
    $env(CORNER) $check $count [llength $gates] {*}$worst $negative]
  if {[llength $untimed]} {
    puts $table "$env(MODE) $env(CORNER) $check untimed: [join $untimed { }]"
    set failed 1
  }
  if {$negative} {
    set failed 1
  }
}
close $table
if {$failed} {
  puts "Error: gating paths: $env(MODE) $env(CORNER) has untimed or failing gate enables"
  exit 1
}
