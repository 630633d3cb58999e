# Hold at the input ports in scan shift after the leakage recovery, checked and not padded
# (flow/ports_hold.tcl)
set ports_mode shift
set ports_in 9_recover
set ports_spef 9_recover
set ports_check 1
source [file join [file dirname [file normalize [info script]]] ports_hold.tcl]
