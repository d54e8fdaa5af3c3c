read_db $::env(HANDOFF_TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set handle [open $::env(HANDOFF_FIGURES) w]
puts $handle "die [box_um [$block getDieArea]]"

# pins as the database holds them, supply pins included
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle "$kind [$bterm getName] [[$box getTechLayer] getName] [box_um $box]"
    }
  }
}

# supply straps on the top two layers
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
        puts $handle "strap $net_name [[$wire getTechLayer] getName] [box_um $wire]"
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $handle "block [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_um [$inst getBBox]]"
  }
}

# cells over the keep-out and over the sensor's path, where the layout has
# one; the check counts their wires in the GDS
source [file dirname [info script]]/sensor_areas.tcl
lassign [sensor_areas $block] keepout path
proc cells_over {area} {
  global block
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] &&
        [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      incr cells
    }
  }
  return $cells
}
puts $handle "keepout [box_um $keepout]"
puts $handle "keepout_instances [cells_over $keepout]"
if {$path ne ""} {
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$path xMin] && [$box yMin] == [$path yMin] && [$box xMax] == [$path xMax] && [$box yMax] == [$path yMax]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts $handle "path [box_um $path] [lsort $layers]"
  puts $handle "path_instances [cells_over $path]"
}
puts $handle "complete"
close $handle
