source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# partition size from its abstract
set partition_master [$db findMaster vrf_partition]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# spine width from the top's own cell area, flops counted as their scan twins
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set keepout_area [expr {$keepout_width * $keepout_height}]
set spine_width [expr {($cell_area / $spine_utilization + $keepout_area) / $partition_height}]
set spine_width [snap_up [expr {max($spine_width, $spine_min_width)}] $x_grid]

# partitions west to east, spine between 1 and 2
set origins {}
set x $edge_margin
foreach index {0 1} {
  lappend origins [snap_up $x $x_grid]
  set x [expr {[lindex $origins end] + $partition_width + ($index == 0 ? $channel_width : $spine_gap)}]
}
set spine_x [snap_up $x $x_grid]
set x [expr {$spine_x + $spine_width + $spine_gap}]
foreach index {2 3} {
  lappend origins [snap_up $x $x_grid]
  set x [expr {[lindex $origins end] + $partition_width + $channel_width}]
}
set die_width [snap_up [expr {[lindex $origins 3] + $partition_width + $edge_margin}] $x_grid]
set partition_y $south_strip
puts [format "top outline: %.3f x %.3f um, partitions %.3f x %.3f, spine %.3f um at x = %.3f" \
  $die_width $die_height $partition_width $partition_height $spine_width $spine_x]

set core_top [expr {$die_height - 0.27}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0.27 $die_width $core_top" -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# partitions as blocks; the right pair is mirrored so that every partition
# has its inner edge toward the spine
foreach index {0 1 2 3} orient {R0 R0 MY MY} {
  set inst [$block findInst u_partition$index]
  $inst setOrient $orient
  $inst setLocation [dbu [lindex $origins $index]] [dbu $partition_y]
  $inst setPlacementStatus FIRM
  puts [format "u_partition%d %s at %.3f %.3f" $index $orient [lindex $origins $index] $partition_y]
}

# thermal sensor keep-out: no cells and no wires on M1 to M6
set keepout_x [expr {$die_width / 2.0 - $keepout_width / 2.0}]
set keepout_y [expr {$keepout_center_y - $keepout_height / 2.0}]
set keepout [list [dbu $keepout_x] [dbu $keepout_y] \
  [dbu [expr {$keepout_x + $keepout_width}]] [dbu [expr {$keepout_y + $keepout_height}]]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}
puts [format "sensor keep-out %.3f %.3f to %.3f %.3f" $keepout_x $keepout_y \
  [expr {$keepout_x + $keepout_width}] [expr {$keepout_y + $keepout_height}]]

# rows stop short of the keep-out, so that no tap or endcap lands in it
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [dbu $macro_halo]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 - $halo || [$box yMin] >= $keepout_y1 + $halo ||
      [$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set west_sites [expr {($keepout_x0 - $halo - [$box xMin]) / $site_width}]
  set east_x [expr {[$box xMin] + (($keepout_x1 + $halo - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_width
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# tie cells of tied partition inputs, each at the end of the row segment
# beside its pin; from the strips their wires would have to run along the
# narrow margins and channels, whose vertical tracks can't carry them
set endcap [[$db findMaster $tap_cell] getWidth]
set row_fill [dict create]
set tied 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} { continue }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL"} { continue }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend sinks $iterm }
  }
  if {[llength $sinks] != 1 || [[[[lindex $sinks 0] getInst] getMaster] getName] ne "vrf_partition"} { continue }
  set pin_box [[lindex $sinks 0] getBBox]
  set partition_box [[[lindex $sinks 0] getInst] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set west [expr {[$pin_box xMin] - [$partition_box xMin] < [$partition_box xMax] - [$pin_box xMax]}]
  set width [[$inst getMaster] getWidth]

  # nearest row segment on the pin's side with room left, searched outward
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$west ? [$box xMax] > [$partition_box xMin] : [$box xMin] < [$partition_box xMax]} { continue }
    if {$west ? [$box xMax] < [$partition_box xMin] - [dbu [expr {2 * $macro_halo}]] :
        [$box xMin] > [$partition_box xMax] + [dbu [expr {2 * $macro_halo}]]} { continue }
    set used [expr {[dict exists $row_fill $row] ? [dict get $row_fill $row] : 0}]
    if {[$box dx] - 2 * $endcap - $used < $width} { continue }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row beside [[[lindex $sinks 0] getInst] getName]/[[[lindex $sinks 0] getMTerm] getName] for its tie cell"
  }
  set box [$best getBBox]
  set used [expr {[dict exists $row_fill $best] ? [dict get $row_fill $best] : 0}]
  set x [expr {$west ? [$box xMax] - $endcap - $used - $width : [$box xMin] + $endcap + $used}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  dict set row_fill $best [expr {$used + $width}]
  incr tied
}
puts "tie cells beside partition pins: $tied"

# pins
proc pin_at {name layer x y} {
  set size [dict get {M4 {0.192 0.024} M5 {0.024 0.192} M6 {0.192 0.032}} $layer]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc track_at {value track} {
  lassign $track offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# north edge: each lane port straight above its partition pin
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_partition$index]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^lane_(opa|opb|result|byte_en)(\[[0-9]+\])$} $pin -> bus bit]} {
      continue
    }
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    pin_at "lane${index}_$bus$bit" M5 [track_at $x $m5_track] $die_height
  }
}

# south edge: clk at the centre, the rest along the spine
set middle [track_at [expr {$die_width / 2.0}] $m5_track]
pin_at clk M5 $middle 0
set south_pitch 0.384
set west_pins [concat {ring_clk rst_n ring_rst_n ring_rx_strobe} [bus_bits ring_rx_data 8] \
  {ring_tx_strobe} [bus_bits ring_tx_data 8] {scan_en} [bus_bits scan_in 10] [bus_bits scan_out 10]]
set east_pins [concat {issue_valid} [bus_bits issue_op 48]]
set index 1
foreach name $west_pins {
  pin_at $name M5 [expr {$middle - $index * $south_pitch}] 0
  incr index
}
set index 1
foreach name $east_pins {
  pin_at $name M5 [expr {$middle + $index * $south_pitch}] 0
  incr index
}

write_db $::env(OUTPUT)
