lassign $argv netlist limit

# cells by threshold flavour, physical cells aside
set stream [open $netlist]
set counts [dict create L 0 SL 0 R 0]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)\s} $line -> cell flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    dict incr counts $flavour
}
close $stream

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL  no kit cells in $netlist"
    exit 1
}
dict for {flavour count} $counts {
    puts [format "%-4s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $limit} {
    puts [format "FAIL  SLVT is %.1f%% of %d cells, above %.0f%%" [expr {100 * $share}] $total [expr {100 * $limit}]]
    exit 1
}
puts [format "ok    SLVT is %.1f%% of %d cells, within %.0f%%" [expr {100 * $share}] $total [expr {100 * $limit}]]
