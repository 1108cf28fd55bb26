lassign $argv library_dir out_dir
file mkdir $out_dir

proc strip_groups {text group} {
    set result ""
    while {[regexp -indices -- "\[ \t\]*${group}\[ \t\]*\\(\[^)\]*\\)\[ \t\]*\[\{\]" $text match]} {
        lassign $match first last
        append result [string range $text 0 [expr {$first - 1}]]
        set depth 1
        set index [expr {$last + 1}]
        while {$depth > 0} {
            switch -- [string index $text $index] {
                "\{" { incr depth }
                "\}" { incr depth -1 }
                "" { error "$group group left open" }
            }
            incr index
        }
        set text [string range $text $index end]
        regsub {^[ \t]*\n} $text "" text
    }
    append result $text
}

# power groups out, so that the drop analysis takes the specification's SRAM power alone
foreach name {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x34} {
    set stream [open $library_dir/$name.lib]
    set text [read $stream]
    close $stream
    foreach group {internal_power leakage_power} {
        set text [strip_groups $text $group]
    }
    regsub -all -line {^\s*cell_leakage_power\s*:.*$} $text "    cell_leakage_power : 0;" text
    if {[regexp {internal_power|_power\s*\(} $text]} {
        error "$name: power left in the library"
    }
    set stream [open $out_dir/$name.lib w]
    puts -nonewline $stream $text
    close $stream
    puts "macro_libs: $out_dir/$name.lib"
}
