source [file dirname [info script]]/load.tcl
source $flow_dir/settings/cts.tcl

set db [ord::get_db]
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

# sram clock pins hang on the tree level that feeds the clock gates, ahead
# of the gates and of the delay that balances the plain registers against
# them, so that a macro is clocked a little before the registers that write
# it. On the register tree they came up to 110 ps after them, which with
# the macros' 50 ps hold time took 6,000 hold buffers. Each macro gets one
# buffer, halfway between the nearest such net's driver and its clock pins.
proc gate_feeding_drivers {root_name} {
  global block
  set drivers {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set feeds_gate 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set feeds_gate 1
      } elseif {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
    if {$feeds_gate} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
      }
    }
  }
  return $drivers
}

set by_macro [dict create]
foreach entry $detached {
  lassign $entry iterm root_name
  dict lappend by_macro [list [[$iterm getInst] getName] $root_name] $iterm
}

set hung 0
dict for {key pins} $by_macro {
  lassign $key macro_name root_name
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]
  set best ""
  set best_distance 0
  foreach driver [gate_feeding_drivers $root_name] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # no gated branch below this root: back on the root net
    foreach iterm $pins { $iterm connect [$block findNet $root_name] }
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $cts_root_buffer] "${macro_name}_clock_buffer"]
  set net [odb::dbNet_create $block "${macro_name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
    incr hung
  }
  lassign [$best getLocation] driver_x driver_y
  $buffer setLocation [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
}
puts "macro clock pins on the gate-feeding level: $hung"

# far registers: the tree builder left a few upper-level buffers driving
# small clusters of registers 70 um away, whose routed wire gave 310 ps of
# clock slew. Registers beyond leaf_reach of their driver get a leaf buffer
# at their centroid, one for each group within leaf_reach of each other.
# Clock gates and buffers keep their places in the tree, whose balance
# counts on them.
# Port registers keep the arrival of the others: their leaf buffer hangs on
# the net ahead of their driver where that is a buffer, since one more
# level put 4 return registers 47.6 ps after the port registers' mean
# (run 10).
set leaf_master [$db findMaster [lindex $cts_buffers 0]]
set dbu [$block getDbUnitsPerMicron]
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {![regexp {^S?DFF?H} [[[$iterm getInst] getMaster] getName]]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach * $dbu} {
      lappend far [list $iterm $x $y [faces_port [$iterm getInst]]]
    }
  }
  set parent $net
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y first_port
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y port
      if {$port == $first_port && abs($x - $first_x) + abs($y - $first_y) <= $leaf_reach * $dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set name "[$net getName]_far$leaf_count"
    set buffer [odb::dbInst_create $block $leaf_master "${name}_buffer"]
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect [expr {$first_port ? $parent : $net}]
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    incr leaf_count
  }
}
puts "far leaf buffers: $leaf_count"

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
repair_timing -setup -skip_buffer_removal -setup_margin $cts_setup_margin_pct -max_utilization $repair_max_utilization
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
