source flow/libs.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# every edge flop takes its scan twin, the reset synchronizers excepted
set port [$block findBTerm scan_en]
set enable [$port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $port connect $enable
}
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $scan_twin_pattern [$master getName] -> drive flavour]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$status ne "NONE"} {
        $scan setLocation $x $y
        $scan setPlacementStatus $status
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"
global_connect

write_db $out/ptw.odb
write_def $out/ptw.def
