source [file dirname [info script]]/load.tcl
source $flow_dir/settings/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set band [expr {round($scan_band_height * $dbu)}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# U-shaped serpentine: up the west half, down the east half, so that a
# chain starts and ends near its ports at the middle of the south edge
proc order_by_location {insts} {
  global middle_x band
  set west {}
  set east {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    if {$x < $middle_x} {
      set key [expr {$row % 2 ? -$x : $x}]
      lappend west [list $row $key $inst]
    } else {
      set key [expr {$row % 2 ? $x : -$x}]
      lappend east [list [expr {-$row}] $key $inst]
    }
  }
  set ordered {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# a synchronizer's first stage goes right before its second, so that its
# output never drives another flop or a scan port
proc keep_synchronizers {insts} {
  set first {}
  set rest {}
  foreach inst $insts {
    if {[string match *stage1_reg [$inst getName]]} {
      dict set first [string map {stage1_reg stage2_reg} [$inst getName]] $inst
    } else {
      lappend rest $inst
    }
  }
  set ordered {}
  foreach inst $rest {
    if {[dict exists $first [$inst getName]]} {
      lappend ordered [dict get $first [$inst getName]]
      dict unset first [$inst getName]
    }
    lappend ordered $inst
  }
  if {[dict size $first]} {
    error "scan stitch: no second stage for [dict values $first]"
  }
  return $ordered
}

proc output_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set report [open $build_dir/reports/scan_chains.txt w]
set buffer_master [$db findMaster $buffer_cell]
foreach {chain clock} [dict get $scan_chains $design] {
  set flops {}
  foreach inst [get_cells -quiet [all_registers -clock $clock -edge_triggered]] {
    set inst [sta::sta_to_db_inst $inst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [keep_synchronizers [order_by_location $flops]]

  # head from scan_in
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net [$inst findITerm QN]]
    incr length
  }

  # tail to scan_out, through a port buffer in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  # the tie may already sit behind the port buffer that placement added
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set tie_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      foreach tie_iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$tie_iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$tie_iterm getInst]
        }
      }
      if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    } elseif {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] + 2 * $dbu}]
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain clock $clock length $length first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  puts "scan chain $chain on $clock: $length flops"
}
close $report

global_connect
write_db $::env(OUTPUT)
