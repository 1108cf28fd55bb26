source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(BUMP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bumps on a 50 um grid centred on the block, VDD and VSS alternating in both directions
set pitch 50.0
set pad 16.0
set layer M9
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
proc positions {span} {
    set first [expr {$span / 2 - $::pitch / 2 - floor(($span / 2 - $::pitch / 2) / $::pitch) * $::pitch}]
    set result {}
    for {set value $first} {$value < $span} {set value [expr {$value + $::pitch}]} {
        lappend result $value
    }
    return $result
}

# M9 straps of each net
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            dict lappend straps $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
        }
    }
}

# feed points on the straps under each pad: its centre row and two rows near its edges
set sources [dict create VDD {} VSS {}]
set column 0
foreach x [positions $width] {
    set row 0
    foreach y [positions $height] {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set points 0
        foreach strap [dict get $straps $net] {
            lassign $strap x0 y0 x1 y1
            if {$x1 < $x - $pad / 2 || $x0 > $x + $pad / 2 || $y1 < $y - $pad / 2 || $y0 > $y + $pad / 2} continue
            foreach offset {-6.0 0.0 6.0} {
                set point_x [expr {($x0 + $x1) / 2}]
                set point_y [expr {min(max($y + $offset, $y0), $y1)}]
                dict lappend sources $net [format {["%s", %.3f, %.3f]} $layer $point_x $point_y]
                incr points
            }
        }
        if {$points == 0} {
            error [format "bump %s at %.2f %.2f has no %s strap of its net under it" $net $x $y $layer]
        }
        puts [format "bump %s at %.2f %.2f: %d feed points" $net $x $y $points]
        incr row
    }
    incr column
}

set stream [open $::env(BUMP_TOML) w]
foreach net {VDD VSS} {
    puts $stream "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $stream
