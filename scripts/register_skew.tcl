# env: DEF (final layout), CORNER (slow or fast), SPEF (the sign-off's parasitics of that corner), OUT
foreach name {DEF SPEF} {
  if {![file readable $env($name)]} {
    puts "Error: register skew: no $name file $env($name)"
    exit 1
  }
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# technology and views as the sign-off reads them
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $platform/lef/$lef.lef
}
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $env(CORNER)] cells pads memories
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$memories.lib
}

read_def $env(DEF)
read_sdc constraints/porthole_func.sdc
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# parasitics of this layout: every driven net with a load is annotated, ports and pads aside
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
  puts "Error: register skew: [llength $missing] drivers without parasitics in $env(SPEF), among them [lrange $missing 0 2]"
  exit 1
}

# rising arrival at each flop's clock pin, by clock; clock gates and macros are left out
set arrivals {}
set left_out {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![string match sg13g2_*df* $master]} {
    dict incr left_out $master
    continue
  }
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  set clocks {}
  foreach {match clock edge early late} [regexp -all -inline {\((\S+) ([\^v])\) r (-?[\d.]+):(-?[\d.]+)} $text] {
    if {[dict exists $clocks $clock]} {
      puts "Error: register skew: both edges of $clock reach [get_full_name $pin]"
      exit 1
    }
    # the mean of the early and the late arrival takes out the constraints' 5% derates
    dict set clocks $clock [expr {($early + $late) / 2.0}]
  }
  if {![dict size $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock arrival} $clocks {
    dict lappend arrivals $clock [list $arrival [get_full_name $pin]]
  }
}

# spare kits' flops are the only registers without a clock
set spares 0
foreach pin $unclocked {
  if {![string match spare_* $pin]} {
    puts "Error: register skew: no clock reaches $pin"
    exit 1
  }
  incr spares
}
if {![dict size $arrivals]} {
  puts "Error: register skew: no clock reaches a register"
  exit 1
}

set table [open $env(OUT) w]
puts $table "corner $env(CORNER) liberty $cells mode func parasitics [file normalize $env(SPEF)]"
puts $table "left out [join [lmap {master count} $left_out {expr {"$count $master"}}] {, }], $spares spare flops"
dict for {clock pins} $arrivals {
  set pins [lsort -real -index 0 $pins]
  lassign [lindex $pins 0] earliest first
  lassign [lindex $pins end] latest last
  puts $table [format "clock %s registers %d earliest %.4f latest %.4f skew %.4f from %s to %s" \
    $clock [llength $pins] $earliest $latest [expr {$latest - $earliest}] $first $last]
}
close $table
