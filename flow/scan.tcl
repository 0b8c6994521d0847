source flow/kit.tcl
read_db $::env(FLOW_IN).odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable as it leaves its pad
set scan_en ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set scan_en [[[$iterm getInst] findITerm p2c] getNet]
    }
}
if {$scan_en eq ""} {
    error "no pad drives scan_en into the core"
}

# each flop becomes the scan flop of the same drive, with its scan data on its own output until
# the chains are stitched, so that no tie net fans out to every flop
set scan_master {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_master [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $scan_master [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_en
    [$flop findITerm SCD] connect [dict get $nets Q]
}
puts "scan: [llength $flops] flops swapped for scan flops, enable on [$scan_en getName]"

set out [file dirname $::env(FLOW_OUT)]
source flow/bypass.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
