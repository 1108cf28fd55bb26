lassign $argv lef_file order_file

# pins of each edge, west to east

set stream [open $order_file]
set expected [dict create]
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "edge"} {
        set edge [lindex $line 1]
        continue
    }
    dict lappend expected $edge $line
}
close $stream

# first rectangle of each signal pin
set stream [open $lef_file]
set pins {}
set name ""
foreach line [split [read $stream] "\n"] {
    set words [string trim $line]
    switch -regexp -matchvar match -- $words {
        {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} { set height [lindex $match 2] }
        {^PIN\s+(\S+)} { set name [string map {\\ ""} [lindex $match 1]]; set supply 0; set shape "" }
        {^USE\s+(POWER|GROUND)} { set supply 1 }
        {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} {
            if {$name ne "" && $shape eq ""} { set shape [lrange $match 1 4] }
        }
        {^END\s+(\S+)} {
            if {$name ne "" && [lindex $match 1] eq [lindex $words 1] && [string map {\\ ""} [lindex $match 1]] eq $name} {
                if {!$supply} {
                    if {$shape eq ""} {
                        puts "FAIL  pin $name has no shape"
                        exit 1
                    }
                    lassign $shape x0 y0 x1 y1
                    lappend pins [list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                }
                set name ""
            }
        }
    }
}
close $stream

# same names, edges and order
set failures 0
foreach edge {south north} {
    set on_edge {}
    foreach pin $pins {
        lassign $pin name x y
        set side [expr {$y < $height / 2 ? "south" : "north"}]
        if {$side eq $edge} { lappend on_edge $pin }
    }
    set found [lmap pin [lsort -real -index 1 $on_edge] { lindex $pin 0 }]
    set wanted [dict get $expected $edge]
    if {$found ne $wanted} {
        incr failures
        set index 0
        while {[lindex $found $index] eq [lindex $wanted $index]} { incr index }
        puts "FAIL  $edge edge: pin [expr {$index + 1}] is [lindex $found $index], the order file has [lindex $wanted $index] ([llength $found] pins against [llength $wanted])"
    } else {
        puts "ok    $edge edge: [llength $found] pins in the order of the file"
    }
}
if {[llength $pins] != [llength [concat {*}[dict values $expected]]]} {
    incr failures
    puts "FAIL  [llength $pins] signal pins in the abstract against [llength [concat {*}[dict values $expected]]] in the order file"
}
exit [expr {$failures > 0}]
