set ::clock_tree_built 1
source [file dirname [info script]]/../flow/load.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
set report [open $report_dir/eco_patch.txt w]

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}


# the path runs from the keep-out's north edge to the die's
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected the keep-out as the one placement blockage, found [llength $blockages]"
}
set keepout [[lindex $blockages 0] getBBox]
set die [$block getDieArea]
set path_x0 [dbu $sensor_path_x0]
set path_x1 [dbu $sensor_path_x1]
set path_y0 [$keepout yMax]
set path_y1 [$die yMax]
if {$path_x0 < [$keepout xMin] || $path_x1 > [$keepout xMax]} {
  error "the sensor path leaves the keep-out's width"
}
puts $report [format "sensor_path x0_um %.3f y0_um %.3f x1_um %.3f y1_um %.3f layers %s" \
  $sensor_path_x0 [expr {$path_y0 / double($dbu)}] $sensor_path_x1 [expr {$path_y1 / double($dbu)}] $sensor_path_layers]

# no supply strap may lie on the path's layers there
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![overlaps $wire $path_x0 $path_y0 $path_x1 $path_y1]} { continue }
      if {[$wire isVia]} {
        set layers [list [[[$wire getBlockVia] getTopLayer] getName] [[[$wire getBlockVia] getBottomLayer] getName]]
        if {[$wire getTechVia] ne "NULL"} {
          set layers [list [[[$wire getTechVia] getTopLayer] getName] [[[$wire getTechVia] getBottomLayer] getName]]
        }
      } else {
        set layers [list [[$wire getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $sensor_path_layers} {
          error "supply shape of [$net getName] on $layer lies in the sensor path"
        }
      }
    }
  }
}

remove_fillers
set_eco_routing_layers

# placement blockage and routing obstructions over the path
odb::dbBlockage_create $block $path_x0 $path_y0 $path_x1 $path_y1
foreach layer $sensor_path_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] $path_x0 $path_y0 $path_x1 $path_y1
}

# rows stop at the path, with a tap cell at each new end
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_master [$db findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set cut_rows 0
set new_taps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![overlaps $box $path_x0 $path_y0 $path_x1 $path_y1]} { continue }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set west_sites [expr {($path_x0 - [$box xMin]) / $site_width}]
  set east_x [expr {[$box xMin] + (($path_x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  foreach {side x sites} [list west [$box xMin] $west_sites east $east_x $east_sites] {
    if {$sites <= 0} { continue }
    odb::dbRow_create $block ${name}_$side $site $x [$box yMin] $orient HORIZONTAL $sites $site_width
  }
  foreach {side x} [list west [expr {[$box xMin] + $west_sites * $site_width - $tap_width}] east $east_x] {
    set tap [odb::dbInst_create $block $tap_master sensor_path_tap_${side}_$cut_rows]
    $tap setOrient $orient
    $tap setLocation $x [$box yMin]
    lappend new_taps $tap
  }
  incr cut_rows
}
puts $report "rows_cut $cut_rows taps_added [llength $new_taps]"

set signatures [net_signatures]

global_route -start_incremental

# cells in the path move out; the taps at the new row ends take their
# place first, and every other cell stays where it is
set moved {}
set removed_taps 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_taps $inst] >= 0} { continue }
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set in_path [overlaps $box $path_x0 $path_y0 $path_x1 $path_y1]
  if {$in_path && [[$inst getMaster] getName] eq $tap_cell} {
    odb::dbInst_destroy $inst
    incr removed_taps
    continue
  }
  set under_tap 0
  foreach tap $new_taps {
    set tap_box [$tap getBBox]
    if {[overlaps $box [$tap_box xMin] [$tap_box yMin] [$tap_box xMax] [$tap_box yMax]]} { set under_tap 1 }
  }
  if {$in_path || $under_tap} {
    lappend moved $inst
  }
}
puts $report "taps_removed $removed_taps"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] >= 0 || [lsearch -exact $new_taps $inst] >= 0} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach tap $new_taps {
  $tap setPlacementStatus LOCKED
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach tap $new_taps {
  $tap setPlacementStatus FIRM
}
check_placement -verbose
puts $report "cells_moved [llength $moved] [lmap inst $moved {$inst getName}]"

# signal wires and vias on the path's layers, and the nets of moved cells,
# are routed again
proc wire_layers_in {wire x0 y0 x1 y1 layers} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set previous [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set first [expr {$previous eq "" ? $point : $previous}]
      set low_x [expr {min([lindex $first 0], [lindex $point 0]) - 60}]
      set high_x [expr {max([lindex $first 0], [lindex $point 0]) + 60}]
      set low_y [expr {min([lindex $first 1], [lindex $point 1]) - 60}]
      set high_y [expr {max([lindex $first 1], [lindex $point 1]) + 60}]
      if {$layer in $layers && $high_x > $x0 && $low_x < $x1 && $high_y > $y0 && $low_y < $y1} {
        return 1
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set via_layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      set layer [[$decoder getLayer] getName]
      if {$previous ne ""} {
        lassign $previous px py
        foreach via_layer $via_layers {
          if {$via_layer in $layers && $px + 60 > $x0 && $px - 60 < $x1 && $py + 60 > $y0 && $py - 60 < $y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  if {[wire_layers_in [$net getWire] $path_x0 $path_y0 $path_x1 $path_y1 $sensor_path_layers]} {
    lappend crossing $net
  }
}
# a net's global route is redone once one of its pins is joined again
foreach net $crossing {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} { continue }
  $iterm disconnect
  $iterm connect $net
}
set crossing_names [dict create]
foreach net $crossing {
  dict set crossing_names [$net getName] 1
}
puts $report "nets_crossing [llength $crossing] [dict keys $crossing_names]"

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco_patch.rpt

set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[is_changed $net $signatures] || [dict exists $crossing_names [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts $report "wires_cleared $cleared"
close $report

route_open_nets $report_dir

global_connect
write_db $::env(OUTPUT)
