# The final layout is read from its DEF, since the metal change is made in a tool that writes no
# database the router can read.
proc read_layout {def} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  read_def $def
}
