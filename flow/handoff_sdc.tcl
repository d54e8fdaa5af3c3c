set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl

# the top as the flow times it: partitions as blocks, slow and fast corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $::env(HANDOFF_PARTITION_VIEWS)/vrf_partition.lef
suppress_message STA 1212
suppress_message STA 1140
define_corners slow fast
foreach {name tag} {slow SS fast FF} {
  foreach lib [concat [corner_libs $tag] $macro_libs $::env(HANDOFF_PARTITION_VIEWS)/vrf_partition_$tag.lib] {
    read_liberty -corner $name $lib
  }
}
read_db $::env(HANDOFF_TOP_ODB)
foreach name {slow fast} {
  read_spef -corner $name $::env(HANDOFF_TOP_SPEF)
}

# The flow's SDC is read after the tree and the extraction, so its port
# budgets take their reference register from the routed clock tree. Every
# value is then written out, and the copy needs none of the installed
# helpers that the flow's SDC sources.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
