set out [lindex $argv 0]
file mkdir $out
foreach lib [lrange $argv 1 end] {
    set fp [open $lib]
    set lines [split [read $fp] "\n"]
    close $fp
    # the drop analysis takes the specification's SRAM power alone, so the copies lose internal and leakage power
    set kept {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
            set depth 1
            continue
        }
        if {$depth > 0} {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            continue
        }
        regsub {^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+} $line {\10} line
        lappend kept $line
    }
    set fp [open [file join $out [file tail $lib]] w]
    puts -nonewline $fp [join $kept "\n"]
    close $fp
}
