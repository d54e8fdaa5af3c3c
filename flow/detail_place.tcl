source [file dirname [info script]]/load.tcl

# Spine registers that face an inner partition pin go beside it. Global
# placement left two of five of them more than 15 um inside the spine, up
# to 46 um from their pin, which cost the forward buses 8 to 12 ps (run 11).
if {$design eq "vrf_top"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set side_reach [expr {round(($spine_gap + 0.5) * $dbu)}]

  proc facing_pin {iterm} {
    set nets [list [$iterm getNet]]
    set upstream [$iterm isInputSignal]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} { continue }
      foreach other [$net getITerms] {
        if {$other eq $iterm || [$other isInputSignal] == $upstream} { continue }
        set inst [$other getInst]
        if {[[$inst getMaster] getName] eq "vrf_partition"} { return $other }
        if {[is_repeater $inst]} {
          lappend nets [[$inst findITerm [expr {$upstream ? "A" : "Y"}]] getNet]
        }
      }
    }
    return ""
  }

  set die_centre [expr {[[$block getDieArea] xCenter]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match u_spine.spine_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} { continue }
    set pin ""
    foreach name {D QN Q} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && $pin eq ""} { set pin [facing_pin $iterm] }
    }
    if {$pin eq ""} { continue }
    set box [$pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] < $die_centre} {
      set x [expr {[$box xMax] + $side_reach}]
    } else {
      set x [expr {[$box xMin] - $side_reach - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "side registers placed at their pins: $moved"
}

set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# new buffers join the supply nets
global_connect
write_db $::env(OUTPUT)
