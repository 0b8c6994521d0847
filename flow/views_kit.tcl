set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# technology and cells as in flow/kit.tcl
proc read_views_cells {} {
    global kit platform srams
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
}

# the Liberty files of one corner, as sign-off reads them: standard cells from the flow platform,
# pads and SRAMs from the kit
set corner_files {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
proc read_views_libraries {corner} {
    global kit platform srams corner_files
    lassign [dict get $corner_files $corner] cells pads memories
    read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
    foreach sram $srams {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$memories.lib
    }
}

# cells without function: fill, decap, taps, pad fillers, corners and bond pads
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST PAD_SPACER COVER COVER_BUMP}

# a view moves into place only once it is whole, with a first line that names its maker
proc finish_view {part path comment} {
    set in [open $part r]
    set out [open $path.tmp w]
    puts $out $comment
    fcopy $in $out
    close $in
    close $out
    file rename -force $path.tmp $path
    file delete $part
}

# worst setup and hold slack over every path, in ns
proc worst_slacks {} {
    set slacks {}
    foreach side {max min} {
        with_output_to_variable text [list report_worst_slack -$side -digits 4]
        if {![regexp {worst slack \w+ (-?[\d.]+)} $text -> slack]} {
            error "views: no worst $side slack in \"$text\""
        }
        lappend slacks $slack
    }
    return $slacks
}
