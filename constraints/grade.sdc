# core clock period of the speed grade (ps)
# the 1,000 MHz grade unless the mode passes another period, as the 850 MHz grade's configuration does (1176)
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
