# the sensor keep-out is the placement blockage clear of the die's edge; a
# second blockage that reaches the north edge is the sensor's path
proc sensor_areas {block} {
  set die [$block getDieArea]
  set keepout ""
  set path ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] == [$die yMax] && $path eq ""} {
      set path $box
    } elseif {$keepout eq ""} {
      set keepout $box
    } else {
      error "expected the sensor keep-out and at most its path as placement blockages, found [llength [$block getBlockages]]"
    }
  }
  if {$keepout eq ""} {
    error "no placement blockage for the sensor keep-out"
  }
  return [list $keepout $path]
}
