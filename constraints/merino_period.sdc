# the core clock's period in ps. The layout is built for the 1,066.7 MHz
# grade, 937.5 ps; the configurations of each grade set CORE_PERIOD, so that
# the 900 MHz mission times the same layout at 1111 ps
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 937.5
}
