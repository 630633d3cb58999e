set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set step $::env(STEP)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $out/$step.def

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance. The platform's RC settings hold them, in kOhm.
set stream [open $platform_dir/setRC.tcl]
set cuts 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  error "no cut resistance found in $platform_dir/setRC.tcl"
}

# EXTRACTION
# Sign-off extracts with this engine and these rules, so the ECO and the final reports time the
# layout as sign-off does. The router's own extraction spreads the coupling of a long straight wire
# along it, where this one puts it at the far end, which reads the long clock wires up to 8 ps later.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$step.spef
