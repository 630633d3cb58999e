# The 1.25 GHz grade's scan shift constraints. Shift runs on scan_clk at 10 ns in both grades, so they
# are those of the 1.125 GHz grade.
source [file join [file dirname [info script]] .. shift.sdc]
