source [file dirname [info script]]/load.tcl
source $flow_dir/settings/cts.tcl

# the partitions count as used area, which already puts the top over the
# partition's repair cap
set repair_max_utilization 95
set hold_margin_ps $top_hold_margin_ps

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $cts_root_buffer]

# partition clock pins off the tree
set partition_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vrf_partition"} { continue }
  foreach iterm [$inst getITerms] {
    set clock [[$iterm getMTerm] getName]
    if {$clock ni {clk ring_clk}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    dict lappend partition_pins [$net getName] $iterm
    $iterm disconnect
  }
}

# The placement stage put the spine registers that face an inner partition
# pin beside it, but the repeaters between them stayed in the spine, which
# doubled the return buses' wire (197.7 ps against 170 in flat timing, run
# 16). Such a chain, one load at each step besides the scan chain, now goes
# beside its register.
proc pin_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  if {[$iterm isInputSignal]} {
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return {} }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq "vrf_partition"} { return $chain }
      if {![is_repeater $inst]} { return {} }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    }
    return {}
  }
  while {$net ne "NULL"} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} { lappend loads [$load getInst] }
    }
    if {[llength $loads] != 1} { return {} }
    set inst [lindex $loads 0]
    if {[[$inst getMaster] getName] eq "vrf_partition"} { return $chain }
    if {![is_repeater $inst]} { return {} }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return {}
}

set chained 0
foreach inst [$block getInsts] {
  if {![string match u_spine.spine_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} { continue }
  foreach name {D QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { continue }
    foreach repeater [pin_chain $iterm] {
      $repeater setLocation {*}[$inst getLocation]
      $repeater setPlacementStatus PLACED
      incr chained
    }
  }
}
puts "repeaters moved beside their side registers: $chained"

# The drivers of the top's own bus segments. Run 18 missed the bus plan's
# 170 ps from a spine output register to the inner partition's pin by 5.6 ps,
# with an INVx1 driving the crossing into the channel, and the 40 ps of the
# north strip and the top's port buffer by up to 3.6 ps, with a BUFx2 there
# taking 39 ps behind the partition's own port buffer. The last repeater
# before an inner partition's return pin and the lane outputs' port buffers
# take the next drive up that the SS tables give 20 to 25% less delay.
proc stronger_master {master} {
  if {![regexp {^(INV|BUF)x(\d+)f?_(ASAP7_75t_\w+)$} [$master getName] -> kind drive flavour]} { return "" }
  if {$kind eq "INV" && $drive < 3} { return "INVx3_$flavour" }
  if {$kind eq "BUF" && $drive < 4} { return "BUFx4f_$flavour" }
  return ""
}
set upsized 0
foreach inst [$block getInsts] {
  if {![string match u_spine.spine_out_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} { continue }
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { continue }
    set chain [pin_chain $iterm]
    if {![llength $chain]} { continue }
    set last [lindex $chain end]
    set stronger [stronger_master [$last getMaster]]
    if {$stronger ne ""} {
      $last swapMaster [$db findMaster $stronger]
      incr upsized
    }
  }
}
foreach port [$block getBTerms] {
  if {![regexp {^lane\d+_op[ab]\[} [$port getName]]} { continue }
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set stronger [stronger_master [[$driver getInst] getMaster]]
  if {$stronger ne ""} {
    [$driver getInst] swapMaster [$db findMaster $stronger]
    incr upsized
  }
}
puts "bus segment drivers upsized: $upsized"

# Broadcast registers, whose outputs reach three or more partitions, go to
# the middle of their pins' span, since placement may leave them anywhere on
# it: run 18 had flush_q 87 um west of the middle, and its command took
# 468.0 ps of the bus plan's 450 to reach the east outer partition. Their
# buffers go too, and the net is buffered again from the new place by the
# repair after the tree; inverters keep the polarity and move with it.
proc broadcast_tree {iterm} {
  set repeaters {}
  set pins {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} { continue }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set inst [$load getInst]
      if {[[$inst getMaster] getName] eq "vrf_partition"} {
        lappend pins $load
      } elseif {[is_repeater $inst]} {
        lappend repeaters $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $repeaters $pins]
}
set centred 0
set removed {}
set dbu [$block getDbUnitsPerMicron]
set broadcast_reach [expr {$cts_cluster_diameter * $dbu}]
foreach inst [$block getInsts] {
  if {![string match u_spine.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} { continue }
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { continue }
    lassign [broadcast_tree $iterm] repeaters pins
    if {[llength [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]] < 3} { continue }
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    lassign [$inst getLocation] x y
    if {abs($x - $middle) <= $broadcast_reach} { continue }
    puts [format "broadcast register %s moved from x %.1f to %.1f um" [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($middle) / $dbu}]]
    $inst setLocation [expr {round($middle)}] $y
    foreach repeater $repeaters {
      if {[string match INV* [[$repeater getMaster] getName]]} {
        $repeater setLocation [expr {round($middle)}] $y
      } else {
        lappend removed [$repeater getName]
      }
    }
    incr centred
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "broadcast registers centred: $centred, buffers removed: [llength $removed]"

# spine side columns: registers that capture an inner partition's outputs or
# launch into its inputs through repeaters only. The outer partitions' buses
# pass the inner ones' feedthroughs, so they count with the inner partition.
# The command broadcast reaches both inner partitions and stays on the
# spine's own tree.
set side_clock clk
set side_partitions {west u_partition1 east u_partition2}

proc source_partition {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "vrf_partition"} { return [$inst getName] }
    if {![is_repeater $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc sink_partitions {iterm} {
  lassign [broadcast_tree $iterm] repeaters pins
  return [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]
}

# the port net of a register's clock, through at most one clock gate
proc clock_root {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return $net }
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} { return "" }
  return [[$gate findITerm CLK] getNet]
}

set side_clock_net [[$block findBTerm $side_clock] getNet]
set side_registers [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  set data_pin [$inst findITerm D]
  if {$clock_pin eq "NULL" || $data_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
  if {[clock_root [$clock_pin getNet]] ne $side_clock_net} { continue }
  set neighbours [list [source_partition $data_pin]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend neighbours {*}[sink_partitions $iterm] }
  }
  set sides {}
  foreach {side partition} $side_partitions {
    if {$partition in $neighbours} { lappend sides $side }
  }
  if {[llength $sides] == 1} { dict lappend side_registers [lindex $sides 0] $inst }
}

# Side registers move to a side net of their own, and a gated one to a copy
# of its gate there. A gate whose registers have all moved is removed.
set side_nets [dict create]
set side_tree_nets [dict create]
set side_members [dict create]
set emptied_gates {}
dict for {side registers} $side_registers {
  set side_net [odb::dbNet_create $block "${side_clock}_${side}_side"]
  $side_net setSigType CLOCK
  dict set side_nets $side $side_net
  dict lappend side_tree_nets $side [$side_net getName]
  set copies [dict create]
  foreach inst $registers {
    dict set side_members $side [$inst getName] 1
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq $side_clock_net} {
      $clock_pin disconnect
      $clock_pin connect $side_net
      continue
    }
    set gate [[$net getFirstOutput] getInst]
    if {![dict exists $copies $gate]} {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$side"]
      foreach iterm [$gate getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin_name ne "CLK" && [$iterm getNet] ne "NULL"} {
          [$copy findITerm $pin_name] connect [$iterm getNet]
        }
      }
      [$copy findITerm CLK] connect $side_net
      set gated_net [odb::dbNet_create $block "[$net getName]_$side"]
      $gated_net setSigType CLOCK
      [$copy findITerm GCLK] connect $gated_net
      dict set copies $gate $copy
      dict lappend side_tree_nets $side [$gated_net getName]
      if {$gate ni $emptied_gates} { lappend emptied_gates $gate }
    }
    $clock_pin disconnect
    $clock_pin connect [[[dict get $copies $gate] findITerm GCLK] getNet]
  }

  # each copy sits at the centre of its registers until legalized
  dict for {gate copy} $copies {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$copy findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
  }
  puts [format "%s %s side: %d registers beside %s, gates %s" $side_clock $side \
    [llength $registers] [dict get $side_partitions $side] [join [lmap copy [dict values $copies] {$copy getName}] " "]]
}
foreach gate $emptied_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {[llength [$gated_net getITerms]] > 1} { continue }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
}

repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $max_displacement

proc add_buffer {name x y} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a buffer between a net and the given loads, beside the net's driver
proc insert_ahead {net loads name} {
  global block
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set inst [add_buffer $name $x $y]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $skip} { lappend loads $iterm }
  }
  return $loads
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# slow-corner arrival at each register of a clock, midway between early and
# late as in the port budgets
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $arrivals
}

# the same midway arrival at a partition's clock pin, once timing is up to
# date
proc pin_mean_arrival {iterm clock} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals $clock slow]]
}

# the one balance target of a clock: the partitions' registers, from the
# mean midway arrival at their clock pins
proc partition_target {clock} {
  global partition_pins partition_latency block
  sta::worst_slack_cmd max
  set values {}
  dict for {port_net pins} $partition_pins {
    if {[[[lindex $pins 0] getMTerm] getName] ne $clock} { continue }
    foreach iterm $pins { lappend values [pin_mean_arrival $iterm $clock] }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $partition_latency($clock)}]
}

# mean over the registers named in members, or over all the others
proc group_arrival {arrivals members {inside 1}} {
  set values {}
  dict for {name arrival} $arrivals {
    if {[dict exists $members $name] == $inside} { lappend values $arrival }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# trunk from each clock port to the partitions' clock pins: a root buffer
# at the port and repeaters at most trunk_spacing apart on the way to each
# pin; the partitions' own insertion delay comes from their views.
# With one buffer halfway, the 100 um wires to the outer partitions were
# estimated at 49 to 55 ps and extracted at 25 to 49 ps, depending on the
# layers that the router chose (run 11), which left the partition pins
# 23 ps apart.
set latency_file $partition_views/vrf_partition_latency_SS.tcl
if {![file exists $latency_file]} {
  error "no partition latency in $latency_file"
}
source $latency_file
set dbu [$block getDbUnitsPerMicron]
set step 25.0
set trunk_heads [dict create]

dict for {port_net pins} $partition_pins {
  set clock [[[lindex $pins 0] getMTerm] getName]
  set net [$block findNet $port_net]
  set port_box [[lindex [$net getBTerms] 0] getBBox]
  set port_x [$port_box xMin]
  set port_y [$port_box yMin]
  set root [add_buffer "${clock}_trunk_root" $port_x $port_y]
  set trunk [odb::dbNet_create $block "${clock}_trunk"]
  $trunk setSigType CLOCK
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $trunk
  set trunk_head $root
  set branches {}
  set branch_heads [dict create]
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set name "[[$iterm getInst] getName]_${clock}_trunk"
    set length [expr {(abs($pin_x - $port_x) + abs($pin_y - $port_y)) / double($dbu)}]
    set segments [expr {max(2, int(ceil($length / $trunk_spacing)))}]
    set input $trunk
    for {set index 1} {$index < $segments} {incr index} {
      set fraction [expr {double($index) / $segments}]
      if {$index == $segments - 1} {
        set buffer [add_buffer "${name}_buffer" [expr {$port_x + ($pin_x - $port_x) * $fraction}] [expr {$port_y + ($pin_y - $port_y) * $fraction}]]
        set output [odb::dbNet_create $block $name]
      } else {
        set buffer [add_buffer "${name}_repeater$index" [expr {$port_x + ($pin_x - $port_x) * $fraction}] [expr {$port_y + ($pin_y - $port_y) * $fraction}]]
        set output [odb::dbNet_create $block "${name}_$index"]
      }
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      if {$index == 1} { dict set branch_heads $iterm $buffer }
      set input $output
    }
    $iterm connect $input
    lappend branches $iterm
  }

  # equal arrival at every partition: the early branches get a buffer
  # ahead of their own until they are within half a buffer of the latest,
  # each round's pad ahead of the last one
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap iterm $branches {pin_arrival $iterm}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set added 0
    foreach iterm $branches arrival $arrivals {
      if {$latest - $arrival > $step / 2} {
        set branch [[[$iterm getNet] getFirstOutput] getInst]
        set head [dict get $branch_heads $iterm]
        dict set branch_heads $iterm [insert_ahead $trunk [list [$head findITerm A]] "[$branch getName]_pad$round"]
        incr added
      }
    }
    if {!$added} { break }
  }
  estimate_parasitics -placement
  set arrivals [lmap iterm $branches {pin_arrival $iterm}]
  set partition_arrival [expr {[tcl::mathfunc::max {*}$arrivals] + $partition_latency($clock)}]
  puts [format "%s: partition pins %s ps, partition registers at %.1f ps" $clock \
    [join [lmap value $arrivals {format %.1f $value}] " "] $partition_arrival]
  dict set trunk_heads $clock $trunk_head
}

# side trees: one buffer on the inner partition's branch, beside its driver,
# so that the partition's clock pin keeps its load, and a tree below it
set side_buffers [dict create]
dict for {side side_net} $side_nets {
  set branch_net [$block findNet "[dict get $side_partitions $side]_${side_clock}_trunk"]
  lassign [[$branch_net getFirstOutput] getAvgXY] found x y
  set buffer [add_buffer "[$side_net getName]_buffer" $x $y]
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $side_net
  dict set side_buffers $buffer [list $x $y]
}

# A second run of the tree builder scales the first run's wire unit once
# more (CTS-0065), so the unit is reset. It also numbers its dummy loads from
# zero again and crashes on the first run's names, so it inserts none here.
cts::reset_wire_segment_distance_unit
clock_tree_synthesis -clk_nets [concat {*}[dict values $side_tree_nets]] \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
  -dont_use_dummy_load

# the tree builder moves each side buffer to its tree, some 60 um up the
# branch net, which then put 8 ps on the partition's clock pin: back beside
# the branch buffer
dict for {buffer location} $side_buffers {
  $buffer setLocation {*}[lmap value $location {expr {round($value)}}]
}

# side registers against the partitions' registers, by delay buffers ahead
# of the side tree. Both sides of the comparison are midway between early
# and late, since the late pin arrival put the target 10 ps high.
dict for {side side_net} $side_nets {
  set partition [dict get $side_partitions $side]
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set side_arrival [group_arrival [register_arrivals $side_clock] [dict get $side_members $side]]
    set partition_arrival [partition_target $side_clock]
    puts [format "%s %s side round %d: side registers %.1f ps, %s registers %.1f ps" \
      $side_clock $side $round $side_arrival $partition $partition_arrival]
    if {$partition_arrival - $side_arrival > $step / 2} {
      insert_ahead $side_net [clock_loads $side_net {}] "[$side_net getName]_delay$round"
    } else {
      if {$side_arrival - $partition_arrival > $step / 2} {
        puts "warning: $side side tree is later than $partition and is left so"
      }
      break
    }
  }
}

set port_names [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} { continue }
  if {[faces_port $inst]} { dict set port_names [$inst getName] 1 }
}
puts "port registers: [dict size $port_names]"

# the rest of the spine against the partitions' registers: delay buffers go
# ahead of the spine's own tree, or ahead of the trunk. For clk the side
# columns set the mean, so the rest is judged by its port registers, which
# must sit within the port skew limit of that mean.
set side_names [dict merge {*}[dict values $side_members]]
dict for {port_net pins} $partition_pins {
  set clock [[[lindex $pins 0] getMTerm] getName]
  set net [$block findNet $port_net]
  set trunk_head [dict get $trunk_heads $clock]
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set partition_arrival [partition_target $clock]
    if {$clock eq $side_clock} {
      set spine_arrival [group_arrival [register_arrivals $clock] $port_names]
    } else {
      set spine_arrival [group_arrival [register_arrivals $clock] $side_names 0]
    }
    puts [format "%s round %d: spine registers %.1f ps, partition registers %.1f ps" \
      $clock $round $spine_arrival $partition_arrival]
    if {$partition_arrival - $spine_arrival > $step / 2} {
      insert_ahead $net [clock_loads $net [list [$trunk_head getName]]] "${clock}_spine_delay$round"
    } elseif {$spine_arrival - $partition_arrival > $step / 2} {
      set trunk_head [insert_ahead $net [list [$trunk_head findITerm A]] "${clock}_trunk_delay$round"]
    } else {
      break
    }
  }
}

set arrivals [register_arrivals $side_clock]
dict for {side partition} $side_partitions {
  set pin [[$block findInst $partition] findITerm $side_clock]
  puts [format "%s %s side: side registers %.1f ps, %s registers %.1f ps, rest of the spine %.1f ps" \
    $side_clock $side [group_arrival $arrivals [dict get $side_members $side]] $partition \
    [expr {[pin_mean_arrival $pin $side_clock] + $partition_latency($side_clock)}] [group_arrival $arrivals $side_names 0]]
}
puts [format "%s: port registers %.1f ps, all registers %.1f ps" $side_clock \
  [group_arrival $arrivals $port_names] [group_arrival $arrivals {} 0]]

# Sign-off counts every register that a port reaches through repeaters as
# a port register, scan ports included: in run 18 the core reset
# synchronizer's last stage, which faces only scan_out[8], got a far leaf of
# its own and ended 48.2 ps after the port registers' mean against 45.2.
proc touches_port {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend nets out [$iterm getNet] }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { lappend nets in [$iterm getNet] }
  }
  while {[llength $nets]} {
    set nets [lassign $nets direction net]
    if {$net eq "NULL"} { continue }
    if {[llength [$net getBTerms]]} { return 1 }
    if {$direction eq "in"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        lappend nets in [[[$driver getInst] findITerm A] getNet]
      }
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_repeater [$load getInst]]} {
        lappend nets out [[[$load getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Registers farther than the cluster diameter from their leaf driver get a
# buffer of their own: the spine's ring_clk leaf reached three reset
# synchronizer registers 62 um away at 66 ps of slew at TT (run 17), while
# every other top-level clock pin stayed within the limit. The partition's
# shorter reach would also split 31 groups off the balanced side trees. A
# group of port registers hangs on the net ahead of its driver, so that it
# keeps the level's arrival.
set reach [expr {$cts_cluster_diameter * $dbu}]
set leaf_master [$db findMaster [lindex $cts_buffers 0]]
set far_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} { continue }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^S?DFF?H} [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} { continue }
    set key [list [expr {round($x / $reach)}] [expr {round($y / $reach)}] [touches_port $inst]]
    dict lappend groups $key $iterm
  }
  dict for {key sinks} $groups {
    set source $net
    if {[lindex $key 2] && [string match BUF* [[$driver getMaster] getName]]} {
      set source [[$driver findITerm A] getNet]
    }
    set name "[$net getName]_far$far_leaves"
    set buffer [odb::dbInst_create $block $leaf_master "${name}_buffer"]
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    incr far_leaves
  }
}
puts "far leaf buffers: $far_leaves"

# port budgets follow the built tree
read_sdc $::env(SDC)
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
