set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set variant $::env(VARIANT)
set_thread_count $threads

read_db $out/1_floorplan.odb
set block [ord::get_db_block]

set stream [open $out/ports.txt w]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    puts $stream "[$bterm getName] [$bterm getIoType]"
  }
}
close $stream

exec python3 $flow_dir/pins.py --settings $flow_dir/settings.tcl --floorplan $out/floorplan.json \
  --ports $out/ports.txt --variant $variant --csv $out/pins.csv --tcl $out/pins.tcl \
  --reference [file join $flow_dir .. release base mataro_hb_pins.csv] >@ stdout
source $out/pins.tcl

write_db $out/2_pins.odb
