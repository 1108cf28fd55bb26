lassign $argv lef_file order_file

# pins of each edge in the order file, west to east or south to north
set stream [open $order_file]
set expected [dict create]
set edge ""
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "edge"} {
        set edge [lindex $line 1]
        if {$edge ni {south north west east}} {
            puts "FAIL  unknown edge $edge in the order file"
            exit 1
        }
        continue
    }
    if {$edge eq ""} {
        puts "FAIL  pin $line stands before the first edge line of the order file"
        exit 1
    }
    dict lappend expected $edge $line
}
close $stream

# outline and the first rectangle of each signal pin
set stream [open $lef_file]
set pins {}
set name ""
foreach line [split [read $stream] "\n"] {
    set words [string trim $line]
    switch -regexp -matchvar match -- $words {
        {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} { lassign [lrange $match 1 2] width height }
        {^PIN\s+(\S+)} { set name [string map {\\ ""} [lindex $match 1]]; set supply 0; set shape "" }
        {^USE\s+(POWER|GROUND)} { set supply 1 }
        {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} {
            if {$name ne "" && $shape eq ""} { set shape [lrange $match 1 4] }
        }
        {^END\s+(\S+)} {
            if {$name ne "" && [string map {\\ ""} [lindex $match 1]] eq $name} {
                if {!$supply} {
                    if {$shape eq ""} {
                        puts "FAIL  pin $name has no shape"
                        exit 1
                    }
                    lappend pins [list $name {*}$shape]
                }
                set name ""
            }
        }
    }
}
close $stream
if {![info exists height] || [llength $pins] == 0} {
    puts "FAIL  no outline or no signal pin in $lef_file"
    exit 1
}

# each pin on the edge its shape touches
set failures 0
set found [dict create]
foreach pin $pins {
    lassign $pin name x0 y0 x1 y1
    set touching {}
    if {$y0 <= 0} { lappend touching south }
    if {$y1 >= $height} { lappend touching north }
    if {$x0 <= 0} { lappend touching west }
    if {$x1 >= $width} { lappend touching east }
    if {[llength $touching] != 1} {
        incr failures
        puts "FAIL  pin $name at ($x0 $y0 $x1 $y1) touches [expr {[llength $touching] ? [join $touching { and }] : {no edge}}] of the $width x $height outline"
        continue
    }
    set along [expr {[lindex $touching 0] in {south north} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    dict lappend found [lindex $touching 0] [list $name $along]
}

# same names on the same edges, in the same order
foreach edge {south north west east} {
    set wanted [expr {[dict exists $expected $edge] ? [dict get $expected $edge] : {}}]
    set placed [expr {[dict exists $found $edge] ? [lmap pin [lsort -real -index 1 [dict get $found $edge]] { lindex $pin 0 }] : {}}]
    if {$wanted eq "" && $placed eq ""} continue
    if {$placed ne $wanted} {
        incr failures
        set index 0
        while {[lindex $placed $index] eq [lindex $wanted $index]} { incr index }
        puts "FAIL  $edge edge: pin [expr {$index + 1}] is [expr {$index < [llength $placed] ? [lindex $placed $index] : {missing}}], the order file has [expr {$index < [llength $wanted] ? [lindex $wanted $index] : {no more}}] ([llength $placed] pins against [llength $wanted])"
    } else {
        puts "ok    $edge edge: [llength $placed] pins in the order of the file"
    }
}
set listed [llength [concat {*}[dict values $expected]]]
if {[llength $pins] != $listed} {
    incr failures
    puts "FAIL  [llength $pins] signal pins in the abstract against $listed in the order file"
}
exit [expr {$failures > 0}]
