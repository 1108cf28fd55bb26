# Hold repair of the layout stages. laypnr's repair_timing aims every end that misses the hold margin past it by
# -hold_beyond (about 5 ps unless given) and, unless -hold_missed_only is given, also pads ends that meet the
# margin narrowly; on the first trials of release 1.2 a round on extracted wires with a margin of 3 ps left its
# worst end at +8.7 ps and inserted 432 cells for 15 ends that missed. The flow repairs to the margin alone.
proc repair_hold_to_margin {margin} {
    repair_timing -hold -hold_margin $margin -hold_beyond 0 -hold_missed_only
}
