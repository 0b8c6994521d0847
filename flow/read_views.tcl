lassign $argv out
set sections [lrange $argv 1 end]
set failed 0
set passed 0
set lines {}
foreach section $sections {
    if {![file exists $section] || [file size $section] == 0} {
        lappend lines "FAIL [file tail $section]: missing or empty"
        incr failed
        continue
    }
    set file [open $section r]
    foreach line [split [string trimright [read $file]] \n] {
        if {[string match "PASS *" $line]} {
            incr passed
        } elseif {[string match "FAIL *" $line]} {
            incr failed
        } elseif {![string match " *" $line]} {
            lappend lines "FAIL [file tail $section]: line not understood: $line"
            incr failed
            continue
        }
        lappend lines $line
    }
    close $file
}

set file [open $out w]
puts $file "# written by flow/read_views.tcl"
puts $file [join $lines \n]
puts $file "[expr {$failed ? "FAIL" : "PASS"}] $passed checks passed, $failed failed"
close $file
if {$failed} {
    puts stderr "read-back: $failed checks failed, see $out"
    exit 1
}
