source flow/corners.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
# the stage times with the reset bypass on (test_mode at 1, as in shift mode): test_mode feeds only that bypass,
# whose OR keeps every functional path of the synchronized reset and adds the shift mode's paths from rst_n,
# which the functional setting hides; new loads on the reset nets slowed those to -106 ps at SS (rst_n to
# snp_ready) where the stage timed the functional setting alone
set_case_analysis 1 [get_ports test_mode]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
foreach {layer resistance} $mesh_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
# the router's call for a round (tool hook): the nets in its second argument give way last
source $::env(ECO_ROUTE_HOOK)

# released cells and wires
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    list [$wire getLength] [$wire count]
}
set released [dict create]
set released_status [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [cell_state $inst]
    dict set released_status [$inst getName] [$inst getPlacementStatus]
}
set released_wires [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set released_wires [$net getName] [wire_shape $net] }
}
proc is_new {inst} {
    expr {![dict exists $::released [$inst getName]]}
}
# nets whose wires differ from the release: those rerouted, and neighbours that the router moved
proc changed_wires {} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::released_wires $name] || [dict get $::released_wires $name] ne [wire_shape $net]} { incr count }
    }
    return $count
}

# timing on extracted routes
proc extract {} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::out/routed.spef
    read_spef $::out/routed.spef
}
proc summary {file} {
    set stream [open $file w]
    foreach corner {slow fast} {
        puts $stream [format "%-5s setup %8.2f  hold %8.2f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    close $stream
    report_tns >> $file
    report_tns -min >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
extract
summary $out/released.rpt

# scan chains: the pin that each flop's scan output reaches through buffers and inverters
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set successor [dict create]
proc trace_chain {net endpoint} {
    while {[set output [driver $net]] ne ""} {
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict set ::successor [$inst getName] $endpoint
            return
        }
        if {![regexp {^(BUF|INV)} $master]} return
        set net [[$inst findITerm A] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set input [$inst findITerm SI]
        trace_chain [$input getNet] $input
    }
}
# a scan output's port buffer stays at the port, so a new last flop goes ahead of it
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set output [driver $net]
    if {$output ne "" && [llength [$net getITerms]] == 1 && [string match BUF* [[[$output getInst] getMaster] getName]]} {
        set input [[$output getInst] findITerm A]
        trace_chain [$input getNet] $input
    } else {
        trace_chain $net $bterm
    }
}
puts "eco1: [dict size $successor] flops on the scan chains"

# sites free for new cells by row: fill, and later the places of removed cells
set free_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} continue
    set box [$inst getBBox]
    dict lappend free_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
proc sort_free_rows {} {
    foreach row [dict keys $::free_rows] {
        dict set ::free_rows $row [lsort -integer -index 0 [dict get $::free_rows $row]]
    }
}
sort_free_rows
set fill_removed 0
proc take_sites {row left right} {
    set kept {}
    foreach site [dict get $::free_rows $row] {
        lassign $site site_left site_right fill
        if {$site_right > $left && $site_left < $right} {
            if {$fill ne ""} {
                odb::dbInst_destroy $fill
                incr ::fill_removed
            }
        } else {
            lappend kept $site
        }
    }
    dict set ::free_rows $row $kept
}

# each new cell takes the nearest hole of its width; a bin of 20 rows square takes new cells on 3% of its area,
# and each point over makes its holes count 3 um further away, which keeps the patch from using up the routing
# of one spot; a hole keeps three free sites on either side, and the released wiring over it counts as distance
# (below). With one free site, 1,283 of the 2,208 released nets whose wires the router moved had the change within
# 1 um of a new cell, and 345 more within 2 um. At 5% about 200
# new cells gathered at x 130 to 160 um, y 90 to 110 um, and the detailed route of the first round went on
# oscillating between 43 and 123 violations on M6 at x 148 to 152 um after 43 iterations; at 3% it ended clean
set bin_size 5400
set crowd [dict create]
set padding [expr {3 * round($site_width * [$block getDbUnitsPerMicron])}]
# signal wiring of the release over each site (scripts/eco_occupancy.py): each M1 or M2 wire or via to M2 over a
# site of the hole counts as 0.8 um further away, since the router must move those wires to reach the new cell's
# pins (0.4 um moved 2,553 nets in the first route, 0.8 um 2,298)
set occupancy_weight 800
set occupancy [dict create]
set stream [open $::env(ECO_OCCUPANCY)]
lassign [gets $stream] hash occupancy_x0 occupancy_step occupancy_columns
while {[gets $stream line] >= 0} {
    dict set occupancy [lindex $line 0] [lrange $line 1 end]
}
close $stream
proc occupancy {row left right} {
    global occupancy occupancy_x0 occupancy_step
    if {![dict exists $occupancy $row]} { error "eco1: no occupancy of row $row" }
    set sums [dict get $occupancy $row]
    expr {[lindex $sums [expr {($right - $occupancy_x0) / $occupancy_step}]] - [lindex $sums [expr {($left - $occupancy_x0) / $occupancy_step}]]}
}
proc make_room {cell} {
    global bin_size crowd padding occupancy_weight
    set box [$cell getBBox]
    set width [expr {[[$cell getMaster] getWidth] + 2 * $padding}]
    set area [expr {$width * [$box dy]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    set best {}
    foreach reach {5400 21600 86400} {
        foreach row [dict keys $::free_rows] {
            set dy [expr {abs($row - $y)}]
            if {$dy > $reach} continue
            set sites [dict get $::free_rows $row]
            set first [lsearch -sorted -integer -bisect -index 0 $sites [expr {$x - $reach}]]
            set start -1
            set end -1
            foreach site [lrange $sites [expr {max($first, 0)}] end] {
                lassign $site left right
                if {$left > $x + $reach} break
                if {$left != $end} { set start $left }
                set end $right
                if {$end - $start < $width} continue
                set bin [list [expr {($end - $width / 2) / $bin_size}] [expr {$row / $bin_size}]]
                set used [expr {[dict exists $crowd $bin] ? [dict get $crowd $bin] : 0}]
                set excess [expr {max(0.0, double($used + $area) / ($bin_size * $bin_size) - 0.03)}]
                set cost [expr {abs($end - $width / 2 - $x) + $dy + 300000 * $excess + $occupancy_weight * [occupancy $row [expr {$end - $width}] $end]}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row [expr {$end - $width}] $end $bin] }
            }
        }
        if {$best ne "" && [lindex $best 0] <= $reach} break
    }
    if {$best eq ""} { error "eco1: no room near [$cell getName]" }
    lassign $best cost row left right bin
    take_sites $row $left $right
    dict incr crowd $bin $area
    $cell setLocation [expr {$left + $padding}] $row
    $cell setPlacementStatus PLACED
}
# room for repair: the fill within 2 um of a cell, one row above and below
proc open_room {inst} {
    set box [$inst getBBox]
    set margin 2160
    foreach row [dict keys $::free_rows] {
        if {$row < [$box yMin] - [$box dy] || $row > [$box yMax]} continue
        take_sites $row [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
    }
}

# a released cell that moved or changed footprint stops the stage at the step that did it; a threshold flavour of
# the same footprint is allowed (swap_threshold)
proc footprint {state} {
    lreplace $state 0 0 [regsub {_ASAP7_75t_(L|SL|R)$} [lindex $state 0] {}]
}
proc hold_released {step} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::released $name] && [footprint [dict get $::released $name]] ne [footprint [cell_state $inst]]} {
            lappend changed "$name [dict get $::released $name] to [cell_state $inst]"
        }
    }
    if {[llength $changed]} {
        error "eco1: $step changed [llength $changed] released cells: [join [lrange $changed 0 9] {; }]"
    }
}

# released cells, fill too, are locked and dont_touch while placement and repair work on the new ones
proc freeze_released {frozen} {
    foreach inst [$::block getInsts] {
        if {[is_new $inst]} continue
        $inst setDoNotTouch $frozen
        $inst setPlacementStatus [expr {$frozen ? "LOCKED" : [dict get $::released_status [$inst getName]]}]
    }
}
proc legalize {} {
    freeze_released 1
    detailed_placement
    freeze_released 0
    hold_released legalization
}

# cells and connections at the start of a round
proc net_pins {net} {
    lsort [concat [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
        [lmap bterm [$net getBTerms] { $bterm getName }]]
}
proc snapshot {} {
    set ::cells_before [dict create]
    foreach inst [$::block getInsts] {
        if {[is_new $inst]} { dict set ::cells_before [$inst getName] [cell_state $inst] }
    }
    set ::nets_before [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} { dict set ::nets_before [$net getName] [net_pins $net] }
    }
}

# wires of every net whose pins changed or whose new cells moved go, then the route
set rerouted [dict create]
proc reroute {round} {
    global block out
    set touched [dict create]
    set moved [dict create]
    foreach inst [$block getInsts] {
        if {![is_new $inst]} continue
        set name [$inst getName]
        if {![dict exists $::cells_before $name] || [footprint [dict get $::cells_before $name]] eq [footprint [cell_state $inst]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
                dict set moved [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    # a net that only gained pins keeps its wires, and the router joins the new pins to them; the others lose theirs.
    # A new cell that only took another threshold flavour keeps its wires too. The incremental session may still
    # take the wires off some of the kept nets, which the route then wires again
    set kept 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {![dict exists $moved $name] && [dict exists $::nets_before $name]} {
            set before [dict get $::nets_before $name]
            set after [net_pins $net]
            if {[llength $before] && [llength [lmap pin $before { if {$pin in $after} continue; set pin }]] == 0} {
                incr kept
                dict set ::rerouted $name 1
                continue
            }
        }
        odb::dbWire_destroy $wire
        dict set ::rerouted $name 1
    }
    puts "eco1: round $round, $kept nets keep their wires and gain pins"
    puts "eco1: round $round, [dict size $touched] nets to route"
    # the released routing fills some gcell edges beyond the adjusted capacity, which the incremental route accepts
    global_route -end_incremental -allow_congestion
    puts "eco1: round $round, after the global route wires of [changed_wires] nets differ from the release"
    if {![dict size $touched]} { return 0 }

    # judged at global route, before the detailed route: the rerouted nets are estimated, the others keep their extraction
    summary $out/global_route_$round.rpt

    # nets that this round does not route give way last
    set first {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        lappend first [$net getName]
    }
    puts "eco1: round $round, [llength $first] nets give way last"
    # a pin without an access point (DRT-1231) stops the route on a net that was not touched: its wires go too,
    # and the route runs again
    if {[catch {eco_detailed_route $out/drc_$round.rpt $first} message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        puts "eco1: $message"
        foreach word [regexp -all -inline {[^\s'"]+} $message] {
            set iterm [$block findITerm $word]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            dict set ::rerouted [[$iterm getNet] getName] 1
        }
        eco_detailed_route $out/drc_$round.rpt $first
    }
    # a route that stops with violations goes on once from its wires
    if {[overflow $out/drc_$round.rpt] > 0} {
        eco_detailed_route $out/drc_$round.rpt $first
    }
    if {[overflow $out/drc_$round.rpt] > 0} {
        error "eco1: round $round, [overflow $out/drc_$round.rpt] violations after the detailed route, see $out/drc_$round.rpt"
    }
    puts "eco1: round $round, wires of [changed_wires] nets differ from the release"
    extract
    summary $out/round_$round.rpt
    return [dict size $touched]
}

# edits of the patch
# names taken from a netlist carry plain brackets, which the database escapes
proc db_name {name} {
    if {[string first "\\" $name] >= 0} { return $name }
    string map {"\[" "\\\[" "\]" "\\\]"} $name
}
proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [db_name $name]] }
    if {$inst eq "NULL"} { error "eco1: no cell $name" }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [db_name $name]] }
    if {$net eq "NULL"} { error "eco1: no net $name" }
    return $net
}
proc find_pin {inst pin} {
    set iterm [[find_cell $inst] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: no pin $pin on $inst" }
    return $iterm
}
proc eco_net {name} {
    if {[odb::dbNet_create $::block [db_name $name]] eq "NULL"} { error "eco1: net $name exists" }
}
proc eco_cell {name master} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} { error "eco1: no cell type $master" }
    if {[odb::dbInst_create $::block $cell_master [db_name $name]] eq "NULL"} { error "eco1: cell $name exists" }
}
proc eco_connect {inst pin net} {
    [find_pin $inst $pin] connect [find_net $net]
}
proc eco_disconnect {inst pin} {
    [find_pin $inst $pin] disconnect
}
proc eco_remove {inst} {
    set cell [find_cell $inst]
    set box [$cell getBBox]
    dict lappend ::free_rows [$box yMin] [list [$box xMin] [$box xMax] ""]
    odb::dbInst_destroy $cell
    incr ::cells_removed
}
# a new register is the scan twin of its flop, on its neighbour's clock leaf and scan enable
set new_registers {}
proc eco_register {name master neighbour} {
    if {![regexp $::scan_twin_pattern $master -> drive flavour]} { error "eco1: $master of $name has no scan twin" }
    eco_cell $name SDFHx${drive}_ASAP7_75t_$flavour
    foreach pin {CLK SE} {
        set net [[find_pin $neighbour $pin] getNet]
        if {$net eq "NULL"} { error "eco1: $neighbour has no net on $pin" }
        [find_pin $name $pin] connect $net
    }
    set register [find_cell $name]
    $register setLocation {*}[[find_cell $neighbour] getLocation]
    $register setPlacementStatus PLACED
    lappend ::new_registers [$register getName] [[find_cell $neighbour] getName]
}

proc db_cell {pin} {
    sta::sta_to_db_inst [$pin instance]
}
# where repair will work: drivers of nets over a limit, the new cells on each failing path, and the end of each
# path that fails hold, where its delay cells go
proc violators {} {
    set cells [dict create]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    foreach {line inst pin} [regexp -all -inline -line {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $limits] {
        set output [driver [[find_pin $inst $pin] getNet]]
        if {$output ne ""} { dict set cells [[$output getInst] getName] [$output getInst] }
    }
    foreach {delay margin} [list max $::setup_margin min $::eco_hold_margin] {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
            set points [get_property $path points]
            foreach point $points {
                set inst [db_cell [get_property $point pin]]
                if {$inst eq "NULL"} continue
                if {[is_new $inst] || ($delay eq "min" && $point eq [lindex $points end])} { dict set cells [$inst getName] $inst }
            }
        }
    }
    dict values $cells
}
proc clean {} {
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && [string trim $limits] eq ""}
}
# released logic cells on the paths that miss setup take the SLVT cell of the same size where that path gains
# by over 0.5 ps: pins, place and wires stay as they are. It runs outside an incremental routing session, so that
# no net is marked for rerouting; clock cells, clock gates and registers keep their cells, and no cell is taken
# that repair may not use
set threshold_swaps 0
proc swap_threshold {} {
    for {set pass 1} {$pass <= 4} {incr pass} {
        set gained 0
        set tried [dict create]
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $::setup_margin] {
            set end [get_property $path endpoint]
            foreach point [lrange [get_property $path points] 0 end-1] {
                set inst [db_cell [get_property $point pin]]
                if {$inst eq "NULL" || [is_new $inst] || [dict exists $tried [$inst getName]]} continue
                dict set tried [$inst getName] 1
                set master [$inst getMaster]
                if {[$master isSequential] || [string match ICG* [$master getName]]} continue
                set clock 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
                }
                if {$clock} continue
                if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} name]} continue
                set usable 1
                foreach pattern $::dont_use {
                    if {[string match $pattern $name]} { set usable 0 }
                }
                set other [$::db findMaster $name]
                if {!$usable || $other eq "NULL"} continue
                set before [get_property $end slack_max]
                $inst swapMaster $other
                if {[get_property $end slack_max] > $before + 0.5} {
                    incr gained
                } else {
                    $inst swapMaster $master
                }
            }
        }
        incr ::threshold_swaps $gained
        puts [format "eco1: threshold pass %d, %d released cells to SLVT, setup %.2f" $pass $gained [worst_slack -max]]
        if {!$gained} break
    }
}

# repair with new buffers and new cells' sizes while released cells stay in place and size; each kind runs only
# where it is needed, since a repair takes the wires off every net that it looks at
set hold_delay_cell BUFx2_ASAP7_75t_L
set hold_cells 0
proc repair {} {
    global slew_margin setup_margin eco_hold_margin hold_delay_cell
    foreach inst [violators] {
        open_room $inst
    }
    freeze_released 1
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    if {[string trim $limits] ne ""} {
        repair_design -slew_margin $slew_margin
    }
    if {[worst_slack -max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    freeze_released 0
    hold_released repair

    # a delay cell of its own for each hold end that repair leaves (RSZ-0064)
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        if {[db_cell $pin] eq "NULL"} continue
        insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -buffer_name eco1_hold_ -net_name eco1_hold_net_
        incr ::hold_cells
    }
    puts "eco1: $::fill_removed fill cells removed in all, $::hold_cells delay cells for hold in all"
    legalize
}

# round 1: the edits
set cells_removed 0
snapshot
global_route -start_incremental -allow_congestion
source $::env(ECO_EDITS)
sort_free_rows

# each new register joins its neighbour's chain behind it, after any new register already there
set last_behind [dict create]
foreach {name neighbour} $new_registers {
    set previous [expr {[dict exists $last_behind $neighbour] ? [dict get $last_behind $neighbour] : $neighbour}]
    if {![dict exists $successor $previous]} { error "eco1: $neighbour is on no scan chain" }
    set endpoint [dict get $successor $previous]
    set register [find_cell $name]
    set output [[$register findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$register findITerm QN] connect $output
    }
    [$register findITerm SI] connect [$endpoint getNet]
    $endpoint disconnect
    $endpoint connect $output
    dict set successor $previous [$register findITerm SI]
    dict set successor $name $endpoint
    dict set last_behind $neighbour $name
    puts "eco1: $name joins the scan chain behind $previous"
}

# a released net that gains four or more data loads from new cells drives them through one new buffer, so that
# the released net gains one pin and little load: the patch hangs up to 12 new loads on the core reset's nets,
# which slowed the shift mode's path from rst_n to snp_ready to -106 ps at SS
set isolation_cell BUFx2_ASAP7_75t_L
set isolated 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $released_wires [$net getName]]} continue
    set output [driver $net]
    if {$output eq "" || [is_new [$output getInst]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {![is_new [$iterm getInst]] || [$mterm getIoType] ne "INPUT" || [$mterm getName] in {CLK SE SI}} continue
        lappend loads "[[$iterm getInst] getName]/[$mterm getName]"
    }
    if {[llength $loads] < 4} continue
    lassign [[$output getInst] getLocation] x y
    set units [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $isolation_cell -load_pins [get_pins $loads] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco1_iso_ -net_name eco1_iso_net_
    incr isolated
}
puts "eco1: $isolated released nets drive their new loads through a new buffer"

# nets left without pins go; an open input of a new cell stops the stage
set nets_removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    incr nets_removed
}
set new_cells [lmap inst [$block getInsts] {
    if {![is_new $inst]} continue
    set inst
}]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$iterm getNet] eq "NULL"} { error "eco1: input [$mterm getName] of [$inst getName] is open" }
    }
}
global_connect
puts "eco1: [llength $new_cells] cells added, [expr {[llength $new_registers] / 2}] of them registers, $cells_removed removed, $nets_removed nets without pins removed"

# new cells at the centre of what they connect, a net of n pins weighing 1/(n - 1) so that broadcasts pull little;
# cells that reach only other new cells are placed once those are, then all settle between their neighbours
proc centre {inst} {
    set xs {}
    set ys {}
    set weights {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set boxes {}
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} { lappend boxes [$cell getBBox] }
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        if {![llength $boxes]} continue
        set weight [expr {1.0 / max(1, [llength [$net getITerms]] + [llength [$net getBTerms]] - 1)}]
        foreach box $boxes {
            lappend xs [expr {$weight * ([$box xMin] + [$box xMax]) / 2 / [llength $boxes]}]
            lappend ys [expr {$weight * ([$box yMin] + [$box yMax]) / 2 / [llength $boxes]}]
        }
        lappend weights $weight
    }
    if {![llength $weights]} { return "" }
    set total [tcl::mathop::+ {*}$weights]
    list [expr {round([tcl::mathop::+ {*}$xs] / $total)}] [expr {round([tcl::mathop::+ {*}$ys] / $total)}]
}
proc place_at_centre {inst} {
    set point [centre $inst]
    if {$point eq ""} { return 0 }
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return 1
}
set registers [lmap {name neighbour} $new_registers { set name }]
set gates [lmap inst $new_cells {
    if {[$inst getName] in $registers} continue
    set inst
}]
set unplaced $gates
while {[llength $unplaced]} {
    set waiting [lmap inst $unplaced {
        if {[place_at_centre $inst]} continue
        set inst
    }]
    if {[llength $waiting] == [llength $unplaced]} { error "eco1: [llength $waiting] new cells connect to nothing placed" }
    set unplaced $waiting
}
foreach sweep {1 2 3} {
    foreach inst $gates {
        place_at_centre $inst
    }
}
foreach inst $new_cells {
    make_room $inst
}
puts "eco1: $fill_removed fill cells removed for the new cells"
legalize

reroute 1

# repair on the extracted routes: threshold swaps of released cells first, which move no wire, then new cells
foreach round {2 3 4} {
    if {[clean]} break
    swap_threshold
    if {[clean]} break
    snapshot
    global_route -start_incremental -allow_congestion
    repair
    if {![reroute $round]} break
}

if {![clean]} { swap_threshold }

# released cells that would have to change: on each path that still fails setup, the one released cell whose other
# size or threshold gains the most, tried by swapping its master back and forth; released drivers over a limit
set variants [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(L|SL)$} [$master getName] -> function]} continue
        set usable 1
        foreach pattern $dont_use {
            if {[string match $pattern [$master getName]]} { set usable 0 }
        }
        if {$usable} { dict lappend variants $function $master }
    }
}
set stream [open $out/released_changes.rpt w]
puts $stream [format "setup %.2f, hold %.2f with released cells untouched" [worst_slack -max] [worst_slack -min]]
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set best {0.0 "no released cell gains"}
    set tried {}
    foreach point [lrange [get_property $path points] 0 end-1] {
        set inst [db_cell [get_property $point pin]]
        if {$inst eq "NULL" || [is_new $inst] || $inst in $tried} continue
        lappend tried $inst
        set master [$inst getMaster]
        if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_} [$master getName] -> function] || ![dict exists $variants $function]} continue
        foreach other [dict get $variants $function] {
            $inst swapMaster $other
            set gain [expr {[get_property $end slack_max] - $slack}]
            if {$gain > [lindex $best 0]} { set best [list $gain "[$inst getName] [$master getName] to [$other getName]"] }
        }
        $inst swapMaster $master
    }
    puts $stream [format "setup %8.2f %s: %s gains %.2f" $slack [get_full_name $end] [lindex $best 1] [lindex $best 0]]
}
foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    puts $stream [format "hold  %8.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
foreach {line inst pin} [regexp -all -inline -line {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $limits] {
    set output [driver [[find_pin $inst $pin] getNet]]
    if {$output eq "" || [is_new [$output getInst]]} continue
    puts $stream "limit $inst/$pin over its limit, driven by released [[$output getInst] getName] [[[$output getInst] getMaster] getName]"
}
close $stream

# fill again where cells left room
filler_placement -prefix eco1_fill_ $filler_cells
global_connect
check_placement -verbose
hold_released fill

# what changed against the release
set added [dict create logic 0 fill 0]
set removed [dict create logic 0 fill 0]
set moved 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind [expr {[[$inst getMaster] getName] in $filler_cells ? "fill" : "logic"}]
    if {![dict exists $released $name]} {
        dict incr added $kind
        continue
    }
    lassign [dict get $released $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        if {[footprint [list $master]] eq [footprint [list [[$inst getMaster] getName]]]} { incr swapped } else { incr resized }
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
dict for {name state} $released {
    if {[$block findInst $name] ne "NULL"} continue
    dict incr removed [expr {[lindex $state 0] in $filler_cells ? "fill" : "logic"}]
}
set changed_wires [changed_wires]
set stream [open $out/eco.rpt w]
foreach line [list \
    "cells added [dict get $added logic] (registers [expr {[llength $new_registers] / 2}], delay cells for hold $hold_cells), fill added [dict get $added fill]" \
    "cells removed [dict get $removed logic], fill removed [dict get $removed fill]" \
    "released cells moved $moved, resized $resized, threshold swaps $swapped ($threshold_swaps by the stage)" \
    "nets rerouted [dict size $rerouted], nets whose wires changed $changed_wires"] {
    puts "eco1: $line"
    puts $stream $line
}
close $stream

# final database before extraction, which drops the router's patches
write_db $out/ptw.odb
write_def $out/ptw.def
write_verilog -remove_cells $filler_cells $out/ptw.v

# timing on extracted wires, each corner
extract_parasitics -ext_model_file $rc_rules
write_spef $out/ptw.spef
read_spef $out/ptw.spef
report_worst_slack -max > $out/wns.rpt
report_tns >> $out/wns.rpt
report_worst_slack -min >> $out/wns.rpt
report_tns -min >> $out/wns.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/hold_$corner.rpt
    report_clock_skew -corner $corner -digits 1 >> $out/clock.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
summary $out/corners.rpt
report_design_area

# cells without fill, for the placement check
remove_fillers
write_def $out/ptw_cells.def
