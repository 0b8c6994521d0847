source flow/views_kit.tcl
set_thread_count $::env(FLOW_THREADS)
set netlist $::env(VIEWS_NETLIST)
set lef $::env(VIEWS_LEF)
set name [file tail $netlist]
set result [open $::env(VIEWS_RESULT) w]
proc check {ok text} {
    global result
    puts $result "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

# the final DEF's outline, pins and cells, as the reference
set die {}
set pins {}
set components {}
set section ""
set file [open $::env(VIEWS_DEF) r]
while {[gets $file line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
        continue
    } elseif {[regexp {^END (COMPONENTS|PINS)} $line]} {
        set section ""
    } elseif {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+)} $line -> instance master]} {
        dict incr components $master
    } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) } $line -> pin] && ![regexp {USE (POWER|GROUND)} $line]} {
        lappend pins $pin
    }
}
close $file

# a fresh database from the views alone
read_views_cells
read_views_libraries slow_1p08V_125C
read_lef $lef
read_verilog $netlist
link_design porthole
set db [ord::get_db]
set block [ord::get_db_block]

# cells by master against the DEF, physical-only ones only in the netlist that should hold them
set with_physical $::env(VIEWS_PHYSICAL)
set expected {}
dict for {master count} $components {
    if {$with_physical || [[$db findMaster $master] getType] ni $physical_types} {
        dict set expected $master $count
    }
}
set linked {}
foreach inst [$block getInsts] {
    dict incr linked [[$inst getMaster] getName]
}
set unlike [lmap master [lsort -unique [concat [dict keys $expected] [dict keys $linked]]] {
    expr {[dict exists $expected $master] && [dict exists $linked $master] &&
        [dict get $expected $master] == [dict get $linked $master] ? [continue] : $master}
}]
set text "router $name: [tcl::mathop::+ {*}[dict values $linked]] cells of [dict size $linked] masters linked,\
    [tcl::mathop::+ {*}[dict values $expected]] expected from the DEF"
if {[llength $unlike]} {
    append text ", unlike in number: $unlike"
}
check [expr {![llength $unlike]}] $text

# the abstract: the die's outline, a pin on the top metal for each port of the netlist with its
# direction, and obstructions; the netlist without physical-only cells has no supply ports
set master [$db findMaster porthole]
set size [list 0 0 [$master getWidth] [$master getHeight]]
set microns [lmap value $size {ord::dbu_to_microns $value}]
check [expr {$size eq $die}] "router [file tail $lef]: outline [join $microns { }] um, die [join [lmap value $die {ord::dbu_to_microns $value}] { }] um"

set supplies [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getName] : [continue]}
}]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set signals [lsort [lmap port $ports {expr {$port in $supplies ? [continue] : $port}}]]
check [expr {$signals eq [lsort $pins]}] "router $name: [llength $signals] signal ports, [llength $pins] pins in the DEF"

set unlike {}
foreach bterm [$block getBTerms] {
    set mterm [$master findMTerm [$bterm getName]]
    set layers {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType] || [lsort -unique $layers] ne "TopMetal2"} {
        lappend unlike [$bterm getName]
    }
}
set powered [expr {[llength $ports] > [llength $signals]}]
set extra [lmap mterm [$master getMTerms] {
    set pin [$mterm getName]
    expr {$pin in $ports || ($pin in $supplies && !$powered) ? [continue] : $pin}
}]
set text "router [file tail $lef]: [llength [$master getMTerms]] pins for [llength $ports] ports of $name"
if {[llength $unlike]} {
    append text ", missing or unlike: $unlike"
}
if {[llength $extra]} {
    append text ", without a port: $extra"
}
check [expr {![llength $unlike] && ![llength $extra]}] $text

set routing [lsort [lmap layer [[$db getTech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]]
set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
check [expr {$layers eq $routing}] "router [file tail $lef]: obstructions on [join $layers {, }]"
close $result
