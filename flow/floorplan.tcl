source flow/libs.tcl
set out $::env(STAGE_OUT)
read_verilog $::env(NETLIST)
link_design $top
read_sdc constraints/func.sdc
source flow/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# outline
# fixed at RTL freeze; the netlist's area at the starting utilization is reported against it
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict lappend macros [$master getName] $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_goal [expr {($cell_area + $macro_area) / $utilization}]
set m $core_margin
set height [expr {(3.5 * $m + sqrt(12.25 * $m * $m - $aspect_ratio * (4 * $m * $m - $core_goal))) / $aspect_ratio}]
set netlist_rows [expr {2 * round(($height - 2 * $m) / $row_height / 2)}]
set rows $outline_rows
set die_height [expr {$rows * $row_height + 2 * $m}]
set die_width [expr {$aspect_ratio * $die_height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, %d rows (%d at the starting utilization)" \
    $cell_area $macro_area $die_width $die_height $rows $netlist_rows]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] -site $site
source $platform/openRoad/make_tracks.tcl
set core_left $m
set core_bottom $m
set core_right [expr {$die_width - $m}]
set core_top [expr {$die_height - $m}]

# pin order
set edges {}
set fp [open $pin_order_file]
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
set south [dict get $edges south]
set north [dict get $edges north]

# south pins spread evenly over the edge, north pins packed about its middle
set south_first [expr {$core_left + $pin_edge_clearance}]
set south_step [expr {($core_right - $pin_edge_clearance - $south_first) / [llength $south]}]
proc south_x {index} {
    expr {$::south_first + ($index + 0.5) * $::south_step}
}
set north_first [expr {$die_width / 2 - [llength $north] * $north_pin_pitch / 2}]

# pins keep off the M5 straps of the grid
lassign $m5_strap strap_width strap_spacing strap_pitch strap_offset
set strap_span [expr {2 * $strap_width + $strap_spacing}]
proc free_track {x} {
    lassign $::m5_strap width spacing pitch offset
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    while 1 {
        set phase [expr {fmod($track - $::core_left - $offset + 0.2, $pitch)}]
        if {$phase > $::strap_span + 0.4} { return $track }
        set track [expr {$track + 0.048}]
    }
}
set placed_x -1
foreach name $south {
    set x [free_track [expr {max([south_x [lsearch -exact $south $name]], $placed_x + 0.096)}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
    set placed_x $x
}
set index 0
foreach name $north {
    set x [free_track [expr {$north_first + ($index + 0.5) * $north_pin_pitch}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] -pin_size $pin_size -force_to_die_boundary
    incr index
}

# macro groups from the data flow
proc span_centre {first last} {
    set from [lsearch -glob $::south $first]
    set to [lsearch -glob -all $::south $last]
    expr {([south_x $from] + [south_x [lindex $to end]]) / 2}
}
proc master_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
proc sorted {name} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $::macros $name]
}
set placed {}
proc place {inst x y orientation} {
    set x [snap $x $::macro_grid_x]
    set y [expr {ceil($y / $::macro_grid_y - 1e-6) * $::macro_grid_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lassign [master_size $inst] width height
    lappend ::placed [list [$inst getName] $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
# a mirrored pair with its pins facing a shared channel, the west macro turned MY
proc place_pairs {insts left gap_between_pairs} {
    set x $left
    foreach {west east} $insts {
        lassign [master_size $west] width
        place $west $x $::macro_bottom MY
        place $east [expr {$x + $width + $::macro_channel}] $::macro_bottom R0
        set x [expr {$x + 2 * $width + $::macro_channel + $gap_between_pairs}]
    }
}
proc pairs_width {insts gap_between_pairs} {
    lassign [master_size [lindex $insts 0]] width
    set pairs [expr {[llength $insts] / 2}]
    expr {$pairs * (2 * $width + $::macro_channel) + ($pairs - 1) * $gap_between_pairs}
}
# a group is pulled flush to the core edge where the rows left beside it would be too short for taps
proc fit {left width} {
    set reach [expr {$::tap_distance / 2.0 + 2 * $::macro_halo}]
    set left [expr {max($left, $::core_left)}]
    set left [expr {min($left, $::core_right - $width)}]
    if {$left - $::core_left < $reach} { set left $::core_left }
    if {$::core_right - $left - $width < $reach} { set left [expr {$::core_right - $width}] }
    return $left
}
set macro_bottom [expr {$core_bottom + $south_logic_height}]
set back_gap [expr {2 * $macro_halo}]

# line data: two mirrored pairs above the R pins
set data [sorted fakeram_256x128]
set data_width [pairs_width $data $back_gap]
set data_left [fit [expr {[span_centre m_axi_rvalid m_axi_rdata*] - $data_width / 2}] $data_width]
place_pairs $data $data_left $back_gap

# tags beside the data, pins towards the walkers
set tag [lindex [sorted fakeram7_64x256] 0]
lassign [master_size $tag] tag_width tag_height
lassign [master_size [lindex $data 0]] data_width_one data_height
place $tag [expr {$data_left - $tag_gap - $tag_width}] [expr {$macro_bottom + ($data_height - $tag_height) / 2}] R0

# snoop filter above the snoop and AR pins
set filter [sorted fakeram7_256x34]
set filter_width [pairs_width $filter $back_gap]
set filter_left [fit [expr {[span_centre snp_valid m_axi_ar*] - $filter_width / 2}] $filter_width]
place_pairs $filter $filter_left $back_gap

# miss buffer above the miss and reply pins
set bank [sorted fakeram_256x64]
set bank_width [pairs_width $bank $back_gap]
set bank_left [fit [expr {[span_centre miss_valid rsp_*] - $bank_width / 2}] $bank_width]
place_pairs $bank $bank_left $back_gap

foreach a $placed {
    foreach b $placed {
        lassign $a name_a ax0 ay0 ax1 ay1
        lassign $b name_b bx0 by0 bx1 by1
        if {$name_a ne $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            error "macros $name_a and $name_b overlap"
        }
    }
    lassign $a name x0 y0 x1 y1
    if {$x0 < $core_left || $x1 > $core_right || $y1 > $core_top} {
        error "macro $name leaves the core"
    }
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} strap [list $m5_strap $m6_strap $m7_strap $m8_strap $m9_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches on the upper vias keep pdngen's arrays within the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the SRAM supply pins, which run on M4 across each macro
# the grid's halo is narrower than the rows' so that the core straps still reach the rails beside each macro
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -grid_over_boundary \
    -halo [expr {$macro_halo / 2}]
lassign $m5_macro_strap width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

set_routing_layers -signal $signal_layers -clock $clock_layers

foreach box $placed {
    puts [format "macro %-40s %8.3f %8.3f %8.3f %8.3f" {*}$box]
}
report_design_area
write_db $out/ptw.odb
write_def $out/ptw.def
