source flow/settings.tcl
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set views $::env(COMPARE_VIEWS)
set out $::env(COMPARE_OUT)
set tag [dict get {slow SS typical TT fast FF} $corner]
set model_lib $views/ptw_[string tolower $tag].lib
if {[info exists ::env(COMPARE_MODEL)]} {
    set model_lib $::env(COMPARE_MODEL)
}

# interface, direction, ports, checks
set rows {
    miss    in  {miss_valid miss_data[*]}                                   {max min}
    miss    out {miss_ready}                                                {max min}
    reply   in  {rsp_ready}                                                 {max min}
    reply   out {rsp_valid rsp_data[*]}                                     {max min}
    axi_ar  in  {m_axi_arready}                                             {max min}
    axi_ar  out {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arcache[*] m_axi_arprot[*]} {max min}
    axi_r   in  {m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast} {max min}
    axi_r   out {m_axi_rready}                                              {max min}
    snoop   in  {snp_valid snp_data[*]}                                     {max min}
    snoop   out {snp_ready snp_ack_valid snp_ack_id[*]}                     {max min}
    apb     in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {max min}
    apb     out {apb_prdata[*] apb_pready apb_pslverr}                      {max min}
    resets  in  {rst_n presetn}                                             {max}
}
# the resets once more without their one-period bound, as the recovery checks of the synchronizers
set resets {rst_n presetn}

proc printed {command} {
    with_output_to_variable text $command
    return $text
}

# worst slack from or to a set of ports, with both ends of its path
proc worst {direction ports delay} {
    set option [dict get {in -from out -to} $direction]
    set found {}
    foreach end [find_timing_paths $option [get_ports $ports] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

# earliest and latest rising arrival of a clock at the register clock pins
proc latency {clock internal} {
    set options [list -clock $clock -digits 2]
    if {$internal} {
        lappend options -include_internal_latency
    }
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} [printed [list report_clock_latency {*}$options]] -> early late]} {
        error "no latency of $clock in the report"
    }
    return [list $early $late]
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${tag}_] $lib]
}

if {$side eq "block"} {
    # the routed block, flat, with its own constraints
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach name $macro_names {
        read_liberty $::env(COMPARE_MACROS)/$name.lib
    }
    read_verilog $views/ptw.v
    link_design $top
    # parasitics first, so that the constraints pick their reference register on extracted wires
    read_spef $views/ptw.spef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
} else {
    # the model as one cell in a wrapper with the block's ports
    set stream [open $views/ptw.v]
    set declarations {}
    set names {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations "    $direction $range$name;"
            lappend names $name
        } elseif {[llength $names] && [regexp {^\s*(wire|endmodule)} $line]} {
            break
        }
    }
    close $stream
    set wrapper [open $out/wrapper.v w]
    puts $wrapper "module ptw_wrapper ([join $names {, }]);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper "    $top u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    read_lef $views/ptw.lef
    read_liberty $model_lib
    read_verilog $out/wrapper.v
    link_design ptw_wrapper

    # The port budgets count from a reference register inside the block. Here they count from virtual
    # clocks that arrive as that register does in the flat block, as a chip tree balanced to the block
    # would clock the neighbours. The model's clock pins take the real clocks.
    set stream [open $out/$corner.block]
    set reference [dict create]
    foreach line [split [read $stream] "\n"] {
        if {[lindex $line 0] eq "reference"} {
            dict set reference [lindex $line 1] [lrange $line 2 3]
        }
    }
    close $stream
    set_units -time ps -capacitance fF
    source constraints/grade.sdc
    create_clock -name clk -period $core_period
    create_clock -name pclk -period 10000
    create_clock -name clk_pin -period $core_period [get_ports clk]
    create_clock -name pclk_pin -period 10000 [get_ports pclk]
    set_propagated_clock [get_clocks {clk_pin pclk_pin}]
    foreach clock {clk pclk} {
        lassign [dict get $reference $clock] early late
        set_clock_latency -min $early [get_clocks $clock]
        set_clock_latency -max $late [get_clocks $clock]
    }
    set_clock_uncertainty -setup 35 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set test_budget [expr {$core_period / 2}]
    source constraints/interfaces.sdc
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}

# this side's figures, and the full report of each worst path
set figures [open $out/$corner.$side w]
set paths [open $out/$corner.$side.paths w]
if {$side eq "block"} {
    foreach clock {clk pclk} {
        set pin [lindex [at_mean_arrival $clock] end]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [printed [list report_arrival -digits 2 $pin]] -> early late]} {
            error "no arrival of $clock at its reference register"
        }
        puts $figures [list reference $clock $early $late [get_full_name $pin]]
    }
    puts $figures [list latency derated {*}[latency clk 0]]

    # worst hold between registers and SRAMs, ports left out
    set inside {}
    foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
        set from [get_property $end startpoint]
        set to [get_property $end endpoint]
        if {[get_property $from is_port] || [get_property $to is_port]} continue
        set slack [get_property $end slack]
        if {$inside eq "" || $slack < [lindex $inside 0]} {
            set inside [list $slack [get_full_name $from] [get_full_name $to]]
        }
    }
    if {$inside eq ""} {
        error "no hold path between registers"
    }
    puts $figures [list hold_inside {*}$inside]
    puts $paths [printed [list report_checks -from [lindex $inside 1] -to [lindex $inside 2] -path_delay min -format full_clock_expanded -digits 1]]
} else {
    puts $figures [list latency derated {*}[latency clk_pin 1]]
}
foreach {name direction ports delays} $rows {
    foreach delay $delays {
        puts $figures [list slack $name $direction $delay {*}[worst $direction $ports $delay]]
        puts $paths [printed [list report_checks [dict get {in -from out -to} $direction] [get_ports $ports] -path_delay $delay -format full_clock_expanded -digits 1]]
    }
}
unset_path_exceptions -from [get_ports $resets]
puts $figures [list slack release in max {*}[worst in $resets max]]
puts $paths [printed [list report_checks -from [get_ports $resets] -path_delay max -format full_clock_expanded -digits 1]]
unset_timing_derate
puts $figures [list latency plain {*}[latency [expr {$side eq "block" ? "clk" : "clk_pin"}] [expr {$side ne "block"}]]]
close $paths
close $figures
if {$side eq "block"} {
    exit
}

# this corner's table: the block flat against its model
proc figures {file} {
    set found [dict create]
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        switch [lindex $line 0] {
            slack { dict set found [lrange $line 1 3] [lrange $line 4 end] }
            latency { dict set found [lrange $line 0 1] [lrange $line 2 end] }
            hold_inside { dict set found hold_inside [lrange $line 1 end] }
        }
    }
    close $stream
    return $found
}
set block [figures $out/$corner.block]
set model [figures $out/$corner.model]
set table [open $out/$corner.table w]
foreach kind {derated plain} {
    lassign [dict get $block [list latency $kind]] early late
    lassign [dict get $model [list latency $kind]] model_early model_late
    puts $table [format "%s  clk latency, %-7s  block %6.1f to %6.1f ps   model %6.1f to %6.1f ps" $tag $kind $early $late $model_early $model_late]
}
lassign [dict get $block hold_inside] slack from to
puts $table [format "%s  worst hold inside   %+.1f ps, %s to %s" $tag $slack $from $to]
set failures 0
foreach {name direction ports delays} [concat $rows {release in {} max}] {
    foreach delay $delays {
        set key [list $name $direction $delay]
        set check [dict get {max setup min hold} $delay]
        set flat [lindex [dict get $block $key] 0]
        set modelled [lindex [dict get $model $key] 0]
        set label [format "%s  %-7s %-3s %-5s" $tag $name $direction $check]
        if {$flat eq "" && $modelled eq ""} {
            puts $table "$label  no path in either"
        } elseif {$flat eq "" || $modelled eq ""} {
            incr failures
            puts $table "$label  FAIL  a path in one of them only: block [expr {$flat eq "" ? "none" : $flat}], model [expr {$modelled eq "" ? "none" : $modelled}]"
        } else {
            puts $table [format "%s  block %8.1f  model %8.1f  difference %+6.1f  %s" $label $flat $modelled [expr {$modelled - $flat}] [lrange [dict get $block $key] 1 2]]
        }
    }
}
close $table
exit [expr {$failures > 0}]
