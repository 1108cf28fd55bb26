# where the install buffer compare (the line of each install entry against the
# line in L2) sits in a layout, and its worst setup path at the slow corner
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(COMPARE_DB)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
read_spef $::env(COMPARE_SPEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# registers of one kind, by the name that synthesis keeps
proc registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# cells fed directly by the output nets of a set of registers
proc loads_of {insts} {
    set loads [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    dict set loads [[$load getInst] getName] [$load getInst]
                }
            }
        }
    }
    return $loads
}

proc extent {label insts} {
    global dbu
    if {[llength $insts] == 0} {
        puts "FAIL no $label found"
        exit 1
    }
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set n [llength $insts]
    set cx [expr {[tcl::mathop::+ {*}$xs] / $n}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / $n}]
    puts [format "%-28s %5d cells  x %6.1f to %6.1f  y %6.1f to %6.1f  centre %6.1f %6.1f um" $label $n \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $cx $cy]
}

set entries [registers {u_cache.install_line_q*}]
set lines [registers {u_cache.l2_line*}]
extent "install entry registers" $entries
extent "L2 line registers" $lines

# the compare's first level: cells that take both an install entry bit and an L2 line bit,
# directly or through one buffer
proc reach {insts} {
    set first [loads_of $insts]
    set all $first
    dict for {name inst} $first {
        if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
            set all [dict merge $all [loads_of [list $inst]]]
        }
    }
    return $all
}
set from_entries [reach $entries]
set from_lines [reach $lines]
set compare {}
dict for {name inst} $from_entries {
    if {[dict exists $from_lines $name]} {
        lappend compare $inst
    }
}
extent "compare, first level" $compare

# the worst setup path from the install entries through the compare, and from them at all
set outputs {}
foreach inst $compare {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
foreach {label through} [list "through the compare" [list -through $outputs] "from the install entries" {}] {
    set ends [find_timing_paths -from [get_cells u_cache.install_line_q*] {*}$through -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        puts "FAIL no timed path $label"
        exit 1
    }
    puts "worst path $label:"
    report_checks -from [get_cells u_cache.install_line_q*] {*}$through -path_delay max -format full -digits 1
    puts [format "worst setup slack $label at the slow corner: %.1f ps" [get_property [lindex $ends 0] slack]]
}
