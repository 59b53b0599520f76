# FUNCTIONAL MODE OF THE 1.1 GHZ GRADE
# core_clk at 909 ps. The constraints are those of the speed study, whose core
# period is a variable: each lane at a quarter of it less 200 ppm, rounded down
# to 0.1 ps (3635.2 ps), setup uncertainty 3% of each period rounded up to the
# ps (28, 110 and 300 ps), ring_clk at 10 ns, and every port budget, derate and
# crossing bound as in release 1.0.
set jst_core_period 909.0
source [file join [file dirname [info script]] .. speed func.sdc]
