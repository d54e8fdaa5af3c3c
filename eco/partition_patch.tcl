set ::clock_tree_built 1
source [file dirname [info script]]/../flow/load.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source [file dirname [info script]]/common.tcl
source $flow_dir/settings/scan.tcl
source $::env(ECO_CONE)

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/reports
set prefix $::env(ECO_PREFIX)

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  return [$block findInst [db_name $name]]
}

proc must_find_inst {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the database"
  }
  return $inst
}


remove_fillers
set_eco_routing_layers

set signatures [net_signatures]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

global_route -start_incremental

# new registers: scan twins on the clock net and scan enable of the first
# changed register that the database holds
set sibling {}
foreach target $eco_targets {
  set inst [find_inst [lindex $target 0]]
  if {$inst ne "NULL"} {
    set sibling $inst
    break
  }
}
if {$sibling eq ""} {
  error "no changed register is in the database"
}
set clock_net [[$sibling findITerm CLK] getNet]
set scan_enable_net [[$sibling findITerm SE] getNet]
set new_flops {}
foreach target $eco_targets {
  lassign $target name master d_net
  if {[find_inst $name] ne "NULL"} { continue }
  if {![regexp $scan_swap_pattern $master -> drive flavour]} {
    error "new register $name is a $master, which has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster [format $scan_master_format $drive $flavour]] [db_name $name]]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable_net
  lappend new_flops $flop
}
foreach entry $eco_output_loads {
  lassign $entry name outside
  if {$outside > 0 && [lsearch -exact [lmap flop $new_flops {$flop getName}] [db_name $name]] >= 0} {
    error "new register $name drives $outside cells outside the copied cones"
  }
}

# boundary nets: register and macro outputs, and input ports. The ports'
# hold budget is 0 ps, so the new logic takes each port through a buffer
# of its own after the port's own buffers, as the flow's hold repair would.
set nets [dict create]
set port_buffers {}
foreach leaf $eco_leaves {
  lassign $leaf netlist_net kind where pin
  if {$kind eq "pin"} {
    set iterm [[must_find_inst $where] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${prefix}_[string map {. _ [ _ ] _} $where]_$pin]
      $iterm connect $net
    }
  } else {
    set bterm [$block findBTerm $where]
    if {$bterm eq "NULL"} {
      error "port $where is not in the database"
    }
    # the port's own buffers and hold buffers are followed to their end,
    # so that the new logic sees the port as the old logic did
    set net [$bterm getNet]
    while {[llength [$net getITerms]] == 1} {
      set load [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} { break }
      set net [[$load findITerm Y] getNet]
    }
    set suffix [string map {[ _ ] {}} $where]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] ${prefix}_port_buffer_$suffix]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_port_net_$suffix]
    [$buffer findITerm Y] connect $net
    lappend port_buffers $buffer
  }
  dict set nets $netlist_net $net
}

# copied cells, with nets of their own inside the cones
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "cell $master of $name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  foreach {pin netlist_net} $pins {
    if {![dict exists $nets $netlist_net]} {
      if {![string match ${prefix}_net_* $netlist_net]} {
        error "net $netlist_net of $name is neither inside a cone nor on its boundary"
      }
      dict set nets $netlist_net [odb::dbNet_create $block $netlist_net]
    }
    [$inst findITerm $pin] connect [dict get $nets $netlist_net]
  }
  lappend new_cells $inst
}

# each changed register's D pin moves to its new cone
set old_d_nets {}
foreach target $eco_targets {
  lassign $target name master d_net
  set d [[must_find_inst $name] findITerm D]
  if {[$d getNet] ne "NULL"} {
    lappend old_d_nets [$d getNet]
    $d disconnect
  }
  $d connect [dict get $nets $d_net]
}

# dead logic of the old cones
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return 0 }
  set name [$master getName]
  return [expr {![regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} $name]}]
}
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
# nets are kept by name on the stack, since one may be destroyed while
# another entry still names it
set removed {}
set stack [lmap net $old_d_nets {$net getName}]
while {[llength $stack]} {
  set stack [lassign $stack name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} { continue }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_logic [$driver getInst]]} {
    set inst [$driver getInst]
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set live 1 }
    }
    if {!$live} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      lappend stack {*}$inputs
    }
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set new_cells [concat $port_buffers $new_cells]
puts "eco: [llength $new_flops] registers and [llength $new_cells] cells added, [llength $removed] cells removed"
set handle [open $report_dir/eco_patch.txt w]
puts $handle "added_registers [lmap flop $new_flops {$flop getName}]"
puts $handle "added_cells [llength $new_cells]"
puts $handle "removed_cells [llength $removed] $removed"

# a new register joins its clock's chain after the changed register that
# shares its clock, before that register's scan successor
proc scan_successor {net} {
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} { return $iterm }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend stack [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}
set chain_file $::env(ECO_CHAINS)
set channel [open $chain_file]
set chain_lines [split [string trim [read $channel]] "\n"]
close $channel
foreach flop $new_flops {
  set si_load [scan_successor [[$sibling findITerm QN] getNet]]
  if {$si_load eq "NULL"} {
    error "[$sibling getName] has no scan successor"
  }
  set si_net [$si_load getNet]
  $si_load disconnect
  [$flop findITerm SI] connect $si_net
  set qn_net [[$flop findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    error "new register [$flop getName] drives nothing"
  }
  $si_load connect $qn_net
  puts $handle "scan [$flop getName] after [$sibling getName] before [[$si_load getInst] getName]"
  set clock_name ""
  foreach {chain clock} [dict get $scan_chains $design] {
    foreach register [get_cells -quiet [all_registers -clock $clock -edge_triggered]] {
      if {[sta::sta_to_db_inst $register] eq $sibling} { set clock_name $clock }
    }
  }
  set found 0
  set chain_lines [lmap line $chain_lines {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) (.*)$} $line -> chain clock length rest] && $clock eq $clock_name} {
      set found 1
      set line "chain $chain clock $clock length [expr {$length + 1}] $rest"
    }
    set line
  }]
  if {!$found} {
    error "no chain on $clock_name in $chain_file"
  }
}
set channel [open $report_dir/scan_chains.txt w]
puts $channel [join $chain_lines "\n"]
close $channel

# new cells at the mean place of the placed cells they connect to; a cell
# that reaches only other new cells waits for them, and a port buffer is
# placed by its new loads alone
set pending [concat $new_flops $new_cells]
set rounds 0
while {[llength $pending] && $rounds < 20} {
  set waiting {}
  foreach inst $pending {
    set xs {}
    set ys {}
    set iterms [$inst getITerms]
    if {[lsearch -exact $port_buffers $inst] >= 0} {
      set iterms [list [$inst findITerm Y]]
    }
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      if {[$net getName] eq [$clock_net getName] || [$net getName] eq [$scan_enable_net getName]} { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} { continue }
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $waiting
  incr rounds
}
if {[llength $pending]} {
  error "[llength $pending] new cells could not be placed near their nets"
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco_patch.rpt

# every net whose pins changed is routed again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[is_changed $net $signatures]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts $handle "changed_nets $changed"
close $handle
puts "eco: $changed nets to route"

route_open_nets $report_dir

global_connect
write_db $::env(OUTPUT)
