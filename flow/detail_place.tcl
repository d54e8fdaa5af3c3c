source [file dirname [info script]]/load.tcl

set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# new buffers join the supply nets
global_connect
write_db $::env(OUTPUT)
