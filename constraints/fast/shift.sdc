# SCAN SHIFT MODE OF THE 1.1 GHZ GRADE
# Every clock at 100 MHz while shifting, as in release 1.0.
set jst_core_period 909.0
source [file join [file dirname [info script]] .. speed shift.sdc]
