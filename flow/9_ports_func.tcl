# Hold at the input ports in the functional mode alone, on the extracted base layers (flow/ports_hold.tcl)
set ports_mode func
set ports_in 9_eco
set ports_spef base_layers
set ports_out 9_ports_func
source [file join [file dirname [file normalize [info script]]] ports_hold.tcl]
