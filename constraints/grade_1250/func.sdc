# The 1.25 GHz grade's functional constraints: those of the 1.125 GHz grade at a core period of
# 800 ps. Uncertainty, derates and port budgets keep their absolute values (the specification's
# clocks and port budgets); the control clock and the reset bound follow from the period.
set core_period 800.0
source [file join [file dirname [info script]] .. func.sdc]
