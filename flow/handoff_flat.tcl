set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/input_file.tcl

set corner $::env(HANDOFF_CORNER)
if {$corner ni {SS TT FF}} {
  puts stderr "error: unknown corner '$corner'"
  exit 1
}
set top_netlist [input_file HANDOFF_TOP_NETLIST]
set partition_netlist [input_file HANDOFF_PARTITION_NETLIST]
set top_spef [input_file HANDOFF_TOP_SPEF]
set partition_spef [input_file HANDOFF_PARTITION_SPEF]

suppress_msg 1212 1111 1010

# one corner only: the timing model takes its delays from the first
# corner's views whenever several are loaded
set libs {}
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
  lappend libs $lib
}
set_cmd_units -time ps -capacitance fF

read_verilog $partition_netlist
read_verilog $top_netlist
link_design vrf_top

set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
foreach inst $partitions {
  if {[get_cells -quiet $inst] eq "" || [get_property [get_cells $inst] ref_name] ne "vrf_partition"} {
    puts stderr "error: $inst is not an instance of vrf_partition"
    exit 1
  }
}

# the partition's extraction once per placed copy
proc read_parasitics {} {
  global corner top_spef partition_spef partitions
  if {![read_spef -name $corner $top_spef]} {
    puts stderr "error: $top_spef was not read"
    exit 1
  }
  foreach inst $partitions {
    if {![read_spef -name $corner -path $inst $partition_spef]} {
      puts stderr "error: $partition_spef was not read for $inst"
      exit 1
    }
  }
}
read_parasitics
define_scene $corner -liberty $libs -spef $corner
