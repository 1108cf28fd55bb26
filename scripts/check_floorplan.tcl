source $::env(CHECK_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}
proc um {value} {
    expr {double($value) / $::dbu}
}
proc top_layer {range} {
    lindex [split $range -] end
}

# targets of the specification
check {$utilization == 0.52} "starting utilization setting is 52%"
check {$aspect_ratio == 2.5} "aspect ratio setting is 2.5"
check {$scan_chains == 16 && $scan_pclk_chain == 15} "16 scan chains, chain 15 for pclk"
foreach range [list $signal_layers $clock_layers] {
    check {[scan [top_layer $range] M%d top] == 1 && $top <= 7} "routing layers $range end at M7 or below"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
check {abs($width / $height - 2.5) < 0.01} [format "die %.3f x %.3f um is 2.5:1, long side south" $width $height]
check {abs($width - 297.0) < 0.001 && abs($height - 118.8) < 0.001} [format "die %.3f x %.3f um is the frozen outline, 297.0 x 118.8 um" $width $height]
set outline_height [expr {$outline_rows * $row_height + 2 * $core_margin}]
check {abs($height - $outline_height) < 0.001} [format "die height %.3f um is the setting's %d rows and margins, %.3f um" $height $outline_rows $outline_height]

# utilization: cells, taps and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # fill cells of the final layout take no part in utilization
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set placed_utilization [expr {$used / $core_area}]
check {$placed_utilization >= 0.52 && $placed_utilization <= 0.70} [format "placed utilization %.1f%% lies between the starting 52%% and 70%%" [expr {100 * $placed_utilization}]]

# macros: inside the core, on their grid, apart, fixed, mirrored in pairs about a channel
check {[llength $macros] == 9} "nine SRAM macros"
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    check {$inside} "$name lies inside the core"
    set on_grid [expr {abs($x / $macro_grid_x - round($x / $macro_grid_x)) < 1e-6 && abs($y / $macro_grid_y - round($y / $macro_grid_y)) < 1e-6}]
    check {$on_grid} "$name origin ($x, $y) lies on the macro grid"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
    check {[$inst getOrient] in {R0 MY}} "$name has its pins on a side edge ([$inst getOrient])"
    lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach a $boxes {
    foreach b $boxes {
        lassign $a inst_a ax0 ay0 ax1 ay1
        lassign $b inst_b bx0 by0 bx1 by1
        if {$inst_a eq $inst_b} continue
        check {!($ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1)} "[$inst_a getName] and [$inst_b getName] do not overlap"
    }
}
# each MY macro faces its R0 twin across the channel
set channel [expr {round($macro_channel * $dbu)}]
foreach a $boxes {
    lassign $a inst x0 y0 x1 y1
    set master [[$inst getMaster] getName]
    if {[$inst getOrient] eq "MY"} {
        set twin 0
        foreach b $boxes {
            lassign $b other bx0 by0
            if {[[$other getMaster] getName] eq $master && [$other getOrient] eq "R0" && $by0 == $y0 && abs($bx0 - $x1 - $channel) <= [expr {round($macro_grid_x * $dbu)}]} { set twin 1 }
        }
        check {$twin} "[$inst getName] faces its R0 twin across a [format %.1f $macro_channel] um channel"
    }
}

# keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set rows_clear 1
foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach a $boxes {
        lassign $a inst x0 y0 x1 y1
        if {[$rbox xMin] < $x1 + $halo && [$rbox xMax] > $x0 - $halo && [$rbox yMin] < $y1 + $halo && [$rbox yMax] > $y0 - $halo} {
            set rows_clear 0
        }
    }
}
check {$rows_clear} "no row lies within [format %.1f $macro_halo] um of a macro"
# before detailed placement cells may still stand over the keep-outs and off the rails
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set cells_clear 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cbox [$inst getBBox]
    foreach a $boxes {
        lassign $a macro x0 y0 x1 y1
        if {[$cbox xMin] < $x1 + $halo && [$cbox xMax] > $x0 - $halo && [$cbox yMin] < $y1 + $halo && [$cbox yMax] > $y0 - $halo} {
            if {$cells_clear && $legal} { puts "      [$inst getName] lies within the halo of [$macro getName]" }
            set cells_clear 0
        }
    }
}
if {$legal} {
    check {$cells_clear} "no cell lies within the halo of a macro"
}

# pins: sides and order of the pin order file
set edges {}
set fp [open $::env(CHECK_PIN_ORDER)]
foreach line [split [read $fp] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "edge"} {
        set edge [lindex $line 1]
        continue
    }
    dict lappend edges $edge $line
}
close $fp
set listed {}
dict for {edge names} $edges {
    set last -1
    set on_edge 1
    set in_order 1
    foreach name $names {
        dict set listed $name 1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            check 0 "pin $name of the pin order is a port"
            continue
        }
        set pin [lindex [$bterm getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        switch $edge {
            south { set ok [expr {[$box yMin] == [$die yMin]}] }
            north { set ok [expr {[$box yMax] == [$die yMax]}] }
            default { set ok 0 }
        }
        if {!$ok} {
            if {$on_edge} { puts "      $name is not on the $edge edge" }
            set on_edge 0
        }
        if {$x <= $last} {
            if {$in_order} { puts "      $name is out of order" }
            set in_order 0
        }
        set last $x
        set layer [[$box getTechLayer] getName]
        if {[scan $layer M%d number] != 1 || $number > 7} { set on_edge 0 }
    }
    check {$on_edge} "[llength $names] pins on the $edge edge, on M7 or below"
    check {$in_order} "$edge pins run west to east in the order of the file"
}
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} { lappend missing [$bterm getName] }
}
check {[llength $missing] == 0} "every port is in the pin order file ([llength $missing] missing)"

# scan: every flop a scan flop but the reset synchronizers, 16 chains from scan_in to scan_out
proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}
# repair may have put buffers and inverter pairs into a chain
proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc next_scan_input {net} {
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[repeater $inst]} { lappend todo [[$inst findITerm Y] getNet] }
        }
    }
    return ""
}
proc reaches_port {net name} {
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} { return 1 }
        }
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            if {[repeater $inst]} { lappend todo [[$inst findITerm Y] getNet] }
        }
    }
    return 0
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { dict set scan_flops $inst 0 }
    if {[regexp $scan_twin_pattern $master]} { incr plain }
}
check {$plain == 0} "no edge flop is left without its scan twin ($plain left)"
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    while {$net ne "NULL" && [set si [next_scan_input $net]] ne ""} {
        set inst [$si getInst]
        if {[dict get $scan_flops $inst]} break
        dict set scan_flops $inst 1
        dict set domains [clock_port $inst] 1
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    set ends [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
    check {$length > 0 && $ends} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    set domain [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
    check {[dict keys $domains] eq $domain} "chain $chain holds only $domain flops"
    set sync_end 0
    foreach pattern $scan_sync_first {
        if {$last ne "" && [string match $pattern [$last getName]]} { set sync_end 1 }
    }
    check {!$sync_end} "chain $chain does not end on the first stage of a synchronizer"
    incr stitched $length
}
check {$stitched == [dict size $scan_flops]} "the chains hold all [dict size $scan_flops] scan flops ($stitched)"
set enabled 0
set enable [[$block findBTerm scan_en] getNet]
# the routed layout's test enable buffers reach 17 deep, so the search goes well past that
dict for {inst seen} $scan_flops {
    set net [[$inst findITerm SE] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne $enable} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![repeater $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq $enable} { incr enabled }
}
check {$enabled == [dict size $scan_flops]} "every scan enable pin hangs on the scan_en buffer tree ($enabled)"

# supplies
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
    }
}
check {$open_supply == 0} "every supply pin is connected ($open_supply open)"
foreach net {VDD VSS} {
    if {$legal} {
        check {![catch {check_power_grid -net $net}]} "$net grid reaches every cell and macro"
    } else {
        check {![catch {check_power_grid -net $net -floorplanning}]} "$net grid reaches every macro and row"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set high 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [scan [$layer getName] M%d number] == 1 && $number > 9} { set high 1 }
        }
    }
    check {!$high} "[$net getName] straps stay on M9 or below"
}

puts "[expr {$failures ? "FAIL" : "PASS"}] check_floorplan: $failures failed"
exit [expr {$failures > 0}]
