set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/input_file.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out_dir [env_or FLAT_OUT build/flat]
set path_dir $out_dir/paths
file delete -force $path_dir
file mkdir $path_dir
set manifest [open $out_dir/manifest.txt w]

set top_netlist [input_file FLAT_TOP_NETLIST]
set partition_netlist [input_file FLAT_PARTITION_NETLIST]
set sdc [input_file FLAT_SDC]
set partition_sdc [input_file FLAT_PARTITION_SDC]
puts $manifest "input top_netlist $top_netlist"
puts $manifest "input partition_netlist $partition_netlist"
puts $manifest "input sdc $sdc"

# parasitics per level and corner
set with_parasitics [expr {[env_or FLAT_NO_PARASITICS 0] == 0}]
if {$with_parasitics} {
  set spef(slow,top) [input_file FLAT_TOP_SPEF]
  set spef(slow,partition) [input_file FLAT_PARTITION_SPEF]
  foreach level {top partition} variable {FLAT_TOP_SPEF_FAST FLAT_PARTITION_SPEF_FAST} {
    if {[env_or $variable ""] eq ""} {
      set spef(fast,$level) $spef(slow,$level)
      puts $manifest "note one SPEF for the $level level, so its slow RC extraction is also used for hold at the fast corner"
    } else {
      set spef(fast,$level) [input_file $variable]
    }
  }
  foreach corner {slow fast} {
    foreach level {top partition} {
      puts $manifest "input spef_${corner}_$level $spef($corner,$level)"
    }
  }
} else {
  puts $manifest "not_signoff run without parasitics, every wire has zero delay"
}

sta::set_thread_count 2
# known platform Liberty remarks and arcs missing from some fast views,
# which the cell check below covers; clk and ring_clk share no period
suppress_msg 1212 1111 1010

# timing views, read once each and shared by the scenes
set scene_libs(slow) {}
set scene_libs(fast) {}
foreach corner {slow fast} tag {SS FF} {
  foreach lib [corner_libs $tag] {
    read_liberty $lib
    lappend scene_libs($corner) $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
  lappend scene_libs(slow) $lib
  lappend scene_libs(fast) $lib
}
# ps and fF, as in the SDC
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

# The deprecated read_spef -corner keeps only the last file read for a
# corner, so each corner's files are collected under one name and bound to
# its scene.
if {$with_parasitics} {
  foreach corner {slow fast} {
    if {![read_spef -name $corner $spef($corner,top)]} {
      puts stderr "error: $spef($corner,top) was not read"
      exit 1
    }
    foreach inst $partitions {
      if {![read_spef -name $corner -path $inst $spef($corner,partition)]} {
        puts stderr "error: $spef($corner,partition) was not read for $inst"
        exit 1
      }
    }
  }
  define_scene slow -liberty $scene_libs(slow) -spef slow
  define_scene fast -liberty $scene_libs(fast) -spef fast
} else {
  define_scene slow -liberty $scene_libs(slow)
  define_scene fast -liberty $scene_libs(fast)
}

# cells whose fast view has fewer arcs than the slow one would leave hold unchecked
set used_cells [lsort -unique [lmap cell [get_cells -hierarchical *] {get_property $cell ref_name}]]
set short_cells {}
foreach name $used_cells {
  set views [get_lib_cells -quiet */$name]
  if {[llength $views] < 2} {
    continue
  }
  set counts [lmap view $views {llength [$view timing_arc_sets]}]
  if {[tcl::mathfunc::min {*}$counts] != [tcl::mathfunc::max {*}$counts]} {
    lappend short_cells $name
  }
}
puts $manifest "cells_with_missing_arcs [llength $short_cells] $short_cells"

# annotation: an unannotated driver is accepted only when nothing loads it
if {$with_parasitics} {
  foreach corner {slow fast} {
    set file $out_dir/annotation_$corner.txt
    report_parasitic_annotation -name $corner -report_unannotated > $file
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set loaded {}
    set unannotated -1
    set partial -1
    foreach line $lines {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set unannotated $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set partial $count
      } else {
        # pins on the driver's net besides the driver itself
        if {[get_pins -quiet $line] ne ""} {
          set net [[lindex [get_pins $line] 0] net]
          set others -1
        } elseif {[get_ports -quiet $line] ne ""} {
          set net [get_nets -quiet $line]
          set others 0
        } else {
          puts stderr "error: unparsed annotation line '$line'"
          exit 1
        }
        if {$net ne "" && $net ne "NULL"} {
          incr others [llength [get_pins -quiet -of_objects $net]]
        }
        if {$others > 0} {
          lappend loaded $line
        }
      }
    }
    if {$unannotated < 0 || $partial < 0} {
      puts stderr "error: no annotation summary in $file"
      exit 1
    }
    puts $manifest "annotation $corner unannotated $unannotated loaded [llength $loaded] partial $partial [lrange $loaded 0 9]"
  }
}

# constraints: the top's SDC as it is, after the trees are built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top sees the partition as a block, so its SDC has none of the
# partition's own macro derates. They are taken from the partition's SDC.
set handle [open $partition_sdc]
set derates 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
    incr derates
  }
}
close $handle
puts $manifest "macro_derates $derates"

foreach clock [all_clocks] {
  puts $manifest "clock [get_name $clock] period [get_property $clock period] propagated [get_property $clock is_propagated]"
}

proc ps {value} {
  return [format %.2f [sta::time_sta_ui $value]]
}

proc path_start {path_end} {
  return [get_full_name [[[$path_end path] start_path] pin]]
}

proc end_lines {handle context check path_ends {skip ""}} {
  foreach path_end $path_ends {
    set endpoint [get_full_name [$path_end pin]]
    if {$skip ne "" && [string match $skip/* $endpoint]} {
      continue
    }
    puts $handle [format "end %s %s %s %s %s" $context $check [ps [$path_end slack]] \
      $endpoint [path_start $path_end]]
  }
}

set checks {setup slow max hold fast min}
set many 1000000

# context slacks: every path that ends in a partition, and every path
# through its ports that ends elsewhere
set handle [open $out_dir/ends.txt w]
foreach inst $partitions {
  set ports [get_pins $inst/* -filter "name != clk && name != ring_clk"]
  foreach {check scene delay} $checks {
    set inside [find_timing_paths -to [get_cells $inst/*] -path_delay $delay -scenes $scene \
      -group_path_count $many -endpoint_path_count 1]
    end_lines $handle $inst $check $inside
    set through [find_timing_paths -through $ports -path_delay $delay -scenes $scene \
      -group_path_count $many -endpoint_path_count 1]
    end_lines $handle $inst $check $through $inst
  }
}

# spine paths that touch no partition
set spine_cells [get_cells * -filter "ref_name != vrf_partition"]
set spine_starts [concat $spine_cells [all_inputs -no_clocks]]
set spine_ends [concat $spine_cells [all_outputs]]
foreach {check scene delay} $checks {
  set spine_paths {}
  foreach path_end [find_timing_paths -from $spine_starts -to $spine_ends -path_delay $delay \
      -scenes $scene -group_path_count $many -endpoint_path_count 1] {
    set crossing 0
    foreach pin [[$path_end path] pins] {
      if {[string match u_partition* [get_full_name $pin]]} {
        set crossing 1
        break
      }
    }
    if {!$crossing} {
      lappend spine_paths $path_end
    }
  }
  end_lines $handle spine $check $spine_paths
}
close $handle

# bus groups by partition port
set groups {
  fwd {fwd_data[*] fwd_switch[*]}
  ret {ret_data[*]}
  cmd {cmd_* rst}
  lane_out {lane_opa[*] lane_opb[*]}
  lane_in {lane_result[*] lane_byte_en[*]}
  ring_in {ring_rx_* ring_rst ring_core_rst}
  ring_out {ring_tx_*}
}
set handle [open $out_dir/ports.txt w]
foreach pin [get_pins u_partition0/*] {
  puts $handle "port [get_property $pin lib_pin_name] [get_property $pin direction]"
}
close $handle

# One report per group, context and check, with the worst path to every
# endpoint. A port that is on none of those paths gets a report of its own,
# so that every port's worst path is measured.
set report_options {-format full -fields {input_pin hierarchical_pins} -digits 2 -no_line_splits}
set handle [open $out_dir/groups.txt w]
foreach inst $partitions {
  dict for {group patterns} $groups {
    set pins [get_pins [lmap pattern $patterns {string cat $inst/ $pattern}]]
    set names [lmap pin $pins {get_full_name $pin}]
    puts $handle "group $group $inst [llength $names] $names"
    foreach {check scene delay} $checks {
      set file $path_dir/${group}_${inst}_$check.rpt
      report_checks -through $pins -path_delay $delay -scenes $scene -group_path_count $many \
        -endpoint_path_count 1 {*}$report_options > $file
      set seen {}
      set report [open $file]
      foreach line [split [read $report] \n] {
        if {[regexp {^\s+(u_partition\d/\S+) \(vrf_partition\)$} $line -> hier_pin]} {
          dict set seen $hier_pin 1
        }
      }
      close $report
      set extra 0
      foreach pin $pins name $names {
        if {![dict exists $seen $name]} {
          report_checks -through $pin -path_delay $delay -scenes $scene -group_path_count $many \
            -endpoint_path_count 1 {*}$report_options >> $file
          incr extra
        }
      }
      puts $handle "report $group $inst $check $extra [file tail $file]"
    }
  }
}
close $handle

puts $manifest "complete"
close $manifest
