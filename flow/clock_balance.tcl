# registers whose clock comes early get a delay buffer: ahead of their leaf driver when its whole group is early,
# else on the early registers alone, in the size that brings them nearest the window without making them the
# latest; on a placement the new net is estimated before the sizes are tried
proc clock_input_pin {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

# the later edge of each pin, since the buffers' fall delay differs from their rise delay and the skew
# check takes the worse edge (release 1.3's first trial: 63.9 ps of skew on the rising edge, 71.4 on the falling)
# the fall arrival counts from the clock's falling edge, half a period after the rising one
proc clock_arrival {pin} {
    set fall_edge [expr {[get_property [get_clocks clk] period] / 2.0}]
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall] - $fall_edge)}
}

proc clock_arrival_range {pins} {
    set arrivals [lmap pin $pins { clock_arrival $pin }]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc balance_clock {prefix placed window} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set groups [dict create]
    foreach inst [$block getInsts] {
        set pin_name [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
        set clock [$inst findITerm $pin_name]
        if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        set timer_pin [get_pins "[$inst getName]/$pin_name"]
        if {[get_full_name [get_property $timer_pin clocks]] ne "clk"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict lappend groups [[$iterm getInst] getName] [list $clock $timer_pin] }
        }
    }
    set latest 0.0
    dict for {name sinks} $groups {
        lassign [clock_arrival_range [lmap sink $sinks { lindex $sink 1 }]] low high
        set latest [expr {max($latest, $high)}]
    }
    set window_start [expr {$latest - $window}]
    puts [format "balance: latest register clock %.1f ps, registers before %.1f ps are delayed" $latest $window_start]

    set delays 0
    dict for {name sinks} $groups {
        set early [lmap sink $sinks {
            if {[clock_arrival [lindex $sink 1]] >= $window_start} continue
            set sink
        }]
        if {![llength $early]} continue
        set pins [lmap sink $early { lindex $sink 1 }]
        lassign [clock_arrival_range $pins] low high
        set driver [$block findInst $name]
        set buffer_name ${prefix}_$delays
        set buffer [odb::dbInst_create $block [$db findMaster [lindex $::clock_delay_cells 0]] $buffer_name]
        set net [odb::dbNet_create $block ${buffer_name}_net]
        $net setSigType CLOCK
        # ahead of the driver only if it drives nothing but this group, or an earlier delay would be counted twice
        set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
        set loads [llength [lmap iterm [[[$driver findITerm $output] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]]
        if {[llength $early] == [llength $sinks] && $loads == [llength $sinks]} {
            set moved [list [clock_input_pin $driver]]
            set location [$driver getLocation]
        } else {
            set moved [lmap sink $early { lindex $sink 0 }]
            set location [[[lindex $moved 0] getInst] getLocation]
        }
        set parent [[lindex $moved 0] getNet]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        if {$placed} { estimate_parasitics -placement }

        # on the placement, the least delay that reaches the window, since the routes move each group by up to
        # 16 ps; on extracted routes, the smallest cell that brings the group into the window, since every place
        # in it serves the skew alike and a smaller cell draws less power; else the most delay that stays no later
        # than the latest
        set choice {}
        foreach cell $::clock_delay_cells {
            $buffer swapMaster [$db findMaster $cell]
            lassign [clock_arrival_range $pins] new_low new_high
            if {$new_high > $latest - $::clock_balance_guard} continue
            set inside [expr {$new_low >= $window_start}]
            if {$choice eq ""} {
                set choice [list $cell $new_low $new_high $inside]
                continue
            }
            lassign $choice - best_low - best_inside
            if {($inside && !$best_inside) || ($inside && $placed && $new_low < $best_low)
                    || (!$inside && !$best_inside && $new_low > $best_low)} {
                set choice [list $cell $new_low $new_high $inside]
            }
        }
        if {$choice eq ""} {
            foreach iterm $moved {
                $iterm disconnect
                $iterm connect $parent
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            continue
        }
        lassign $choice cell new_low new_high
        $buffer swapMaster [$db findMaster $cell]
        $buffer setDoNotTouch 1
        puts [format "balance: %d of %d registers under %s delayed by %s, %.1f-%.1f to %.1f-%.1f ps" [llength $early] \
            [llength $sinks] $name $cell $low $high $new_low $new_high]
        incr delays
    }
    return $delays
}
