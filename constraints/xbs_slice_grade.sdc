# speed grades
# One set of masks is sold in two grades, sorted at test. Each grade's clock periods and setup uncertainties
# stand here and nowhere else, in ps. The uncertainties are typed values, 3% of each period rounded up to
# 0.1 ps, since 3% of a period variable would fall below the specification's 26.7 and 53.4 ps at 1.125 GHz.
# axi_clk is clk divided by two at the chip; scan shift runs at 200 MHz in both grades.
#
# SPEED_GRADE_MHZ names the grade, 1125 or 1250, as a Tcl or environment variable. Sign-off sets it in each
# mode of a level, the flow in its make file. There is no default: constraints read without a grade stop.
if {[info exists ::SPEED_GRADE_MHZ]} {
  set speed_grade $::SPEED_GRADE_MHZ
} elseif {[info exists ::env(SPEED_GRADE_MHZ)]} {
  set speed_grade $::env(SPEED_GRADE_MHZ)
} else {
  error "constraints: SPEED_GRADE_MHZ is not set (1125 or 1250)"
}

if {$speed_grade == 1125} {
  set clk_period 888.889
  set axi_period 1777.778
  set clk_setup_uncertainty 26.7
  set axi_setup_uncertainty 53.4
} elseif {$speed_grade == 1250} {
  set clk_period 800.0
  set axi_period 1600.0
  set clk_setup_uncertainty 24.0
  set axi_setup_uncertainty 48.0
} else {
  error "constraints: no speed grade $speed_grade (1125 or 1250)"
}
