source [file dirname [info script]]/load.tcl

global_placement -timing_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

write_db $::env(OUTPUT)
