# pins of a net, to find the nets that an edit changed
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { dict set signatures [$net getName] [net_signature $net] }
  }
  return $signatures
}

proc is_changed {net signatures} {
  set name [$net getName]
  return [expr {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]}]
}

# the signal layers and the flow's global routing adjustments
proc set_eco_routing_layers {} {
  global signal_layers clock_layers layer_adjustments design
  set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]
  set top_level [string range [lindex [split [dict get $signal_layers $design] -] 1] 1 end]
  dict for {layer adjustment} $layer_adjustments {
    if {[string range $layer 1 end] <= $top_level} { set_global_routing_layer_adjustment $layer $adjustment }
  }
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

# The router reports no marker for a net that it leaves open, so such a net
# gets a second pass. A database with open nets is kept beside the output
# for inspection, and the stage fails.
proc route_open_nets {report_dir} {
  global detail_route_iterations
  detailed_route -droute_end_iter $detail_route_iterations \
    -output_drc $report_dir/eco_patch_drc.rpt -verbose 1
  set open [open_nets]
  if {[llength $open]} {
    detailed_route -droute_end_iter $detail_route_iterations \
      -output_drc $report_dir/eco_patch_drc_open.rpt -verbose 1
    set open [open_nets]
  }
  if {[llength $open]} {
    write_db [file rootname $::env(OUTPUT)]_open.odb
    error "ECO routing left [llength $open] open nets: [lrange $open 0 9]"
  }
}
