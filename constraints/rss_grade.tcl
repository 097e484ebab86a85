# Core period of the speed grade in ps. The 893 MHz grade runs at 1120, and
# CORE_PERIOD gives another grade's (1000 for the 1 GHz grade). Both modes
# read it, because the crossing bound is one core period in either.
set core_period 1120
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
