set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/settings/route.tcl

# plain fillers only, since decap cells placed after routing can break
# spacing to wires; each threshold flavour needs its own, to match its implant
set fillers {}
foreach tag $vt_tags {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $::env(OUTPUT)
