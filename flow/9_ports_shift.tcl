# Hold at the input ports in scan shift alone, after the functional mode's stage (flow/ports_hold.tcl)
set ports_mode shift
set ports_in 9_ports_func
set ports_spef 9_ports_func
set ports_out 9_ports_shift
source [file join [file dirname [file normalize [info script]]] ports_hold.tcl]
