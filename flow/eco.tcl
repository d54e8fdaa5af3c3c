set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl

# the partitions count as used area at the top
if {$design eq "vrf_top"} {
  set repair_max_utilization 95
  set hold_margin_ps $top_hold_margin_ps
}

set report_dir $build_dir/reports
set block [ord::get_db_block]
set spef [file rootname $::env(INPUT)].spef

# hold is also read with scan_en free, since the shift paths are repaired too
proc report_state {label} {
  set setup [sta::worst_slack -max -corner slow]
  set setup_total [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  unset_case_analysis [get_ports scan_en]
  set shift_hold [sta::worst_slack -min -corner fast]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "%s: setup %.1f ps (tns %.1f), hold %.1f ps, hold in shift %.1f ps, slew violations %d" \
    $label $setup $setup_total $hold $shift_hold [sta::max_slew_violation_count]]
}

# pins, masters and places of each net, to find what the repair touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc changed_nets {signatures} {
  set changed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      dict set changed [string map {\\ {}} $name] $net
    }
  }
  return $changed
}

# The routed extraction is kept for the nets that the repair left alone,
# and the global router's estimate is used for the rest. A net that lost
# loads to a new buffer would otherwise keep the extracted load of its old
# wire, which hides hold misses on the short stub that remains.
proc read_parasitics {spef skip_nets target source} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  set header [string range $text 0 $first]
  set names [dict create]
  foreach {line index name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} $header] {
    dict set names $index [string map {\\ {}} $name]
  }
  set output [open $target w]
  puts -nonewline $output $header
  set kept 0
  set position $first
  while {$position >= 0} {
    set next [string first "\n*D_NET " $text [expr {$position + 1}]]
    set end [expr {$next < 0 ? [string length $text] : $next}]
    set key [lindex [split [string range $text [expr {$position + 1}] [expr {$position + 200}]] " "] 1]
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
    if {![dict exists $skip_nets $name]} {
      puts -nonewline $output [string range $text [expr {$position + 1}] $end]
      incr kept
    }
    set position $next
  }
  close $output
  estimate_parasitics -$source
  foreach corner {slow fast} {
    read_spef -corner $corner $target
  }
  puts "parasitics: $kept nets extracted, [dict size $skip_nets] estimated from $source"
}

# legalizes only new and resized cells; legalizing every cell moved them by
# 1,358 um in all, and a full reroute still had 1,300 markers after eight
# passes
proc legalize_changed {masters} {
  global max_displacement
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc repair_hold {} {
  global hold_margin_ps repair_max_utilization
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
  set_case_analysis 0 [get_ports scan_en]
}

# routed extraction, made in the extraction stage from the database as
# written there, since extract_parasitics here would drop the router's patches
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC)
report_state before
report_check_types -max_slew -max_capacitance -violators

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set signatures [$net getName] [net_signature $net] }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]
set top_level [string range [lindex [split [dict get $signal_layers $design] -] 1] 1 end]
dict for {layer adjustment} $layer_adjustments {
  if {[string range $layer 1 end] <= $top_level} { set_global_routing_layer_adjustment $layer $adjustment }
}

# first pass on the extraction: slew and setup
global_route -start_incremental
repair_design -max_utilization $repair_max_utilization -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
repair_timing -setup -skip_buffer_removal -setup_margin $cts_setup_margin_pct -max_utilization $repair_max_utilization
legalize_changed $masters
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt

# The second pass repairs hold, and whatever the first pass's buffers did
# to slew and setup, with the new and changed nets estimated from placement.
# Estimates from global routing stop repair_design with RSZ-0074 on nets
# that the repair did not touch, since a routed database gives the global
# router no complete routes of its own.
read_parasitics $spef [changed_nets $signatures] $build_dir/eco_kept.spef placement
read_sdc $::env(SDC)
report_state "after slew and setup repair"
global_route -start_incremental
repair_design -max_utilization $repair_max_utilization -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
repair_timing -setup -skip_buffer_removal -setup_margin $cts_setup_margin_pct -max_utilization $repair_max_utilization
repair_hold
legalize_changed $masters
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco_hold.rpt

# hold once more on the global routes of every new and changed net
read_parasitics $spef [changed_nets $signatures] $build_dir/eco_kept.spef global_routing
read_sdc $::env(SDC)
report_state "after hold repair"
repair_hold
global_route -start_incremental

# repair_design counts a slew miss on an extracted net as repaired when its
# own wire model of the net shows none, and changes no cell (the scan hop
# from staged_row[50]_reg, 14 fF of wire on an x1 flop). Such a net gets a
# BUFx4 at its driver.
sta::with_output_to_variable violators { report_check_types -max_slew -violators }
set pins [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $violators]
if {[llength $pins] / 2 != [sta::max_slew_violation_count]} {
  error "slew report gave [expr {[llength $pins] / 2}] pins for [sta::max_slew_violation_count] violations"
}
set slew_nets [dict create]
foreach {line pin} $pins {
  set sta_net [get_nets -of_objects [get_pins $pin]]
  dict set slew_nets [sta::sta_to_db_net $sta_net] $sta_net
}
set index 0
dict for {net sta_net} $slew_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell $repeater_cell -net $sta_net -buffer_name eco_slew_buffer_$index \
    -net_name eco_slew_net_$index -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr index
}
puts "slew nets buffered at the driver: $index"
legalize_changed $masters
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco_last.rpt
set changed [changed_nets $signatures]
read_parasitics $spef $changed $build_dir/eco_kept.spef global_routing
read_sdc $::env(SDC)
report_state "before routing"
report_check_types -max_slew -max_capacitance -violators

# every net whose pins, cells or places changed is routed again; the global
# router has already cleared the nets that it rerouted
set cleared 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}

# The router takes up some kept wires and routes them again inside their
# guides. The port net ring_rx_data[5] reaches its M5 pin from M6 in a
# loop outside its guides, and was left open with no marker. Each kept wire
# therefore gets guides over its own gcells.
set step [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
set die [$block getDieArea]
proc gcell_box {points step die} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x_low [expr {[tcl::mathfunc::min {*}$xs] / $step * $step}]
  set y_low [expr {[tcl::mathfunc::min {*}$ys] / $step * $step}]
  set x_high [expr {min(([tcl::mathfunc::max {*}$xs] / $step + 1) * $step, [$die xMax])}]
  set y_high [expr {min(([tcl::mathfunc::max {*}$ys] / $step + 1) * $step, [$die yMax])}]
  return [list $x_low $y_low $x_high $y_high]
}
set guided_nets 0
set added_guides 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} { continue }
  set covered [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend covered [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set previous [$wire getCoord [$decoder getJunctionValue]]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set points [expr {$previous eq "" ? [list $point] : [list $previous $point]}]
      dict set boxes [list $layer [gcell_box $points $step $die]] 1
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [$decoder getLayer]
      if {$previous ne ""} { dict set boxes [list $layer [gcell_box [list $previous] $step $die]] 1 }
    }
  }
  set added 0
  foreach key [dict keys $boxes] {
    lassign $key layer box
    lassign $box x_low y_low x_high y_high
    set inside 0
    if {[dict exists $covered [$layer getName]]} {
      foreach guide [dict get $covered [$layer getName]] {
        lassign $guide gx_low gy_low gx_high gy_high
        if {$gx_low <= $x_low && $gy_low <= $y_low && $gx_high >= $x_high && $gy_high >= $y_high} {
          set inside 1
          break
        }
      }
    }
    if {!$inside} {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
      incr added
    }
  }
  if {$added} {
    incr guided_nets
    incr added_guides $added
  }
}
puts "kept wires outside their guides: $guided_nets nets, $added_guides guides added"

set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
  }
}
puts "changed nets: [dict size $changed], wires cleared here: $cleared, nets to route: $unrouted"
if {[llength $unguided]} {
  error "[llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}

# a net with two or more pins and no wire is open
proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  return $open
}

detailed_route -droute_end_iter $detail_route_iterations \
  -output_drc $report_dir/eco_drc.rpt -verbose 1
set open [open_nets]
puts "open nets after routing: [llength $open] $open"

# the router reports no marker for a net that it leaves open, so such a net
# gets a second pass, which routed ring_rx_data[5] in run 13
if {[llength $open]} {
  detailed_route -droute_end_iter $detail_route_iterations \
    -output_drc $report_dir/eco_drc_open.rpt -verbose 1
  set open [open_nets]
  puts "open nets after the second pass: [llength $open]"
}
if {[llength $open]} {
  write_db [file rootname $::env(OUTPUT)]_open.odb
  error "ECO routing left [llength $open] open nets: [lrange $open 0 9]"
}

global_connect
write_db $::env(OUTPUT)
