source [file dirname [info script]]/load.tcl
source $flow_dir/settings/cts.tcl

set block [ord::get_db_block]

# sram clock pins off the tree
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins detached: [llength $detached]"

repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

# sram clock pins on the register tree: each pin gets a buffer of its own,
# fed from the input net of the nearest leaf buffer, so that it arrives with
# the registers of its clock. The buffer stands halfway between that leaf
# and the pin, since at either end one of its two wires is long and slow.
proc tree_leaves {root_name} {
  global block
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # dummy loads that balance the tree drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[string match SDFH* $master]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

set hung 0
foreach entry $detached {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] pin_found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  if {$best eq ""} {
    # no buffered register tree below this root: back on the root net
    $iterm connect [$block findNet $root_name]
    continue
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$best getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  incr hung
}
puts "macro clock pins on the register tree: $hung"

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_clock_skew -corner slow
report_worst_slack -max
report_worst_slack -min

# repair at both corners; scan_en is freed for hold so that the shift paths
# from each flop to the next scan input are repaired too
repair_design -max_utilization $repair_max_utilization -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
repair_timing -setup -setup_margin $cts_setup_margin_pct -max_utilization $repair_max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports scan_en]

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -corner slow
report_clock_skew -corner fast

global_connect
write_db $::env(OUTPUT)
