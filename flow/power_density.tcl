read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(OUTPUT) w]

proc box_um {box} {
  global dbu
  return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

puts $out "kind\tname\tmaster\tx0\ty0\tx1\ty1\torient"
puts $out "die\t[$block getName]\t-\t[box_um [$block getDieArea]]\tR0"

# placement blockages: at the top, the sensor keep-out
foreach blockage [$block getBlockages] {
  puts $out "blockage\t-\t-\t[box_um [$blockage getBBox]]\tR0"
}

# every instance, fill and taps included
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set name [string map {\\ {}} [$inst getName]]
  puts $out "$kind\t$name\t[$master getName]\t[box_um [$inst getBBox]]\t[$inst getOrient]"
}
close $out
