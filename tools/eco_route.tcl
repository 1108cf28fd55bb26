# Detailed route of a round of an ECO layout stage. laypnr's detailed_route takes -first_nets: the listed
# nets are routed first and give way last, so that the route moves their wires only where nothing else serves.
# The ECO stage passes every net that the round does not have to route. $drc_report gets the violations left.
proc eco_detailed_route {drc_report first_nets} {
    detailed_route -output_drc $drc_report -verbose 1 -first_nets $first_nets
}
