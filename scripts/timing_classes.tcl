# failing setup or hold ends of a routed layout by class, at one corner, with the worst path of each class
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set corner $::env(CLASSES_CORNER)
set check $::env(CLASSES_CHECK)
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach name $macro_names {
    read_liberty $::env(CLASSES_MACROS)/$name.lib
}
read_db $::env(CLASSES_DB)
read_spef $::env(CLASSES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
if {[info exists ::env(CLASSES_TEST_MODE)]} {
    set_case_analysis $::env(CLASSES_TEST_MODE) [get_ports test_mode]
}
# slack in ps, since the constraints set the time unit
set threshold [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0.0}]
set delay [dict get {setup max hold min} $check]

# a pin's owner: port, macro, clock gate or register, with the unit that holds it
proc pin_kind {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return [list port [regsub {^(m_axi_a?r|[a-z]+).*} $name {\1}]]
    }
    set inst [string range $name 0 [expr {$slash - 1}]]
    set cell [get_property [get_cells $inst] ref_name]
    # copies of one kind (clock_gate_copy_12) make one unit
    set unit [regsub {_[0-9]+$} [lindex [split $inst .] 0] {}]
    if {[string match fakeram* $cell]} { return [list macro $unit] }
    if {[string match ICG* $cell]} { return [list gate $unit] }
    return [list register $unit]
}

proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    # an end under set_max_delay alone may have no clock on one side
    set start_clock none
    set end_clock none
    catch { set start_clock [get_property [get_property $path_end startpoint_clock] full_name] }
    catch { set end_clock [get_property [get_property $path_end endpoint_clock] full_name] }
    lassign [pin_kind $start] start_kind start_unit
    lassign [pin_kind $end] end_kind end_unit
    if {$start_clock ne $end_clock} { return "crossing $start_clock to $end_clock" }
    if {$start_kind eq "port"} { return "input port $start_unit" }
    if {$end_kind eq "port"} { return "output port $end_unit" }
    if {$start_kind eq "macro"} { return "SRAM output to $end_kind in $end_unit" }
    if {$end_kind eq "macro"} { return "SRAM input in $end_unit" }
    if {$end_kind eq "gate"} { return "clock gate enable in $end_unit" }
    return "register to register in $end_unit"
}

set ends [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max $threshold]
set count [dict create]
set worst [dict create]
foreach path_end $ends {
    set class [path_class $path_end]
    set slack [get_property $path_end slack]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}

puts [format "%s at %s, ends with slack below %.1f ps: %d" $check $corner $threshold [llength $ends]]
foreach class [lsort -command {apply {{a b} { upvar worst worst; expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1} }}} [dict keys $count]] {
    lassign [dict get $worst $class] slack start end
    puts [format "class  %-44s %6d ends  worst %8.1f ps  %s -> %s" $class [dict get $count $class] $slack $start $end]
}
