read_db $::env(HANDOFF_TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

proc um {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  regsub {\.?0+$} $text "" text
  return $text
}

proc rect {box} {
  return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# sensor keep-out, blocked on M1 to M6 by the same box, and the sensor's
# path, blocked on the layers that it leaves open
source [file dirname [info script]]/sensor_areas.tcl
lassign [sensor_areas $block] keepout_box path_box
set keepout [list [$keepout_box xMin] [$keepout_box yMin] [$keepout_box xMax] [$keepout_box yMax]]
set path {}
if {$path_box ne ""} {
  set path [list [$path_box xMin] [$path_box yMin] [$path_box xMax] [$path_box yMax]]
}
set open_layers {M1 M2 M3 M4 M5 M6}
set blocked {}
set path_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$corners eq $keepout} {
    lappend blocked [[$box getTechLayer] getName]
  } elseif {$path ne "" && $corners eq $path} {
    lappend path_layers [[$box getTechLayer] getName]
  }
}
if {[lsort $blocked] ne $open_layers} {
  error "the keep-out is blocked on [lsort $blocked], not on $open_layers"
}
if {$path ne "" && ([llength $path_layers] == 0 || [lindex $path 1] != [lindex $keepout 3])} {
  error "the sensor path does not start at the keep-out's north edge or has no blocked layer"
}
lassign $die_box x0 y0 x1 y1
lassign $keepout kx0 ky0 kx1 ky1
set around_keepout [list \
  [list $x0 $y0 $x1 $ky0] [list $x0 $ky1 $x1 $y1] \
  [list $x0 $ky0 $kx0 $ky1] [list $kx1 $ky0 $x1 $ky1]]
# on the path's layers the north box splits either side of the path
set around_path $around_keepout
if {$path ne ""} {
  lassign $path px0 py0 px1 py1
  set around_path [list \
    [list $x0 $y0 $x1 $ky0] [list $x0 $ky1 $px0 $y1] [list $px1 $ky1 $x1 $y1] \
    [list $x0 $ky0 $kx0 $ky1] [list $kx1 $ky0 $x1 $ky1]]
}

set handle [open $::env(HANDOFF_OUT) w]
puts $handle "VERSION 5.8 ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $handle "MACRO $design"
puts $handle "  CLASS BLOCK ;"
puts $handle "  FOREIGN $design 0 0 ;"
puts $handle "  ORIGIN 0 0 ;"
puts $handle "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

# signal pins as placed
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} {
    continue
  }
  puts $handle "  PIN [$bterm getName]"
  puts $handle "    DIRECTION [$bterm getIoType] ;"
  puts $handle "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $handle "    PORT"
    foreach box [$bpin getBoxes] {
      puts $handle "      LAYER [[$box getTechLayer] getName] ;"
      puts $handle "        [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
    puts $handle "    END"
  }
  puts $handle "  END [$bterm getName]"
}

# supply pins: the straps on M8 and M9
foreach net_name {VDD VSS} use {POWER GROUND} {
  set net [$block findNet $net_name]
  puts $handle "  PIN $net_name"
  puts $handle "    DIRECTION INOUT ;"
  puts $handle "    USE $use ;"
  puts $handle "    PORT"
  foreach layer {M8 M9} {
    puts $handle "      LAYER $layer ;"
    set straps 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        puts $handle "        [rect [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]"
        incr straps
      }
    }
    if {$straps == 0} {
      error "$net_name has no strap on $layer"
    }
  }
  puts $handle "    END"
  puts $handle "  END $net_name"
}

# M1 to M6 blocked except over the keep-out, where the chip places its
# sensor, and over its path on the path's layers; M7 carries the top's
# signals over the keep-out, so it is blocked whole
puts $handle "  OBS"
foreach layer $open_layers {
  puts $handle "    LAYER $layer ;"
  foreach box [expr {$layer in $path_layers ? $around_path : $around_keepout}] {
    puts $handle "      [rect $box]"
  }
}
puts $handle "    LAYER M7 ;"
puts $handle "      [rect $die_box]"
puts $handle "  END"
puts $handle "END $design\n"
puts $handle "END LIBRARY"
close $handle
