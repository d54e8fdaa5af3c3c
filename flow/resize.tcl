source [file dirname [info script]]/load.tcl

estimate_parasitics -placement

# a buffer at every port that switches
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# feedthrough repeaters: each feedthrough crosses the partition in about
# 112 um, and without a repeater global routing left its far end at up to
# 450 ps of slew. The port buffers go to their pins, since global placement
# had left both at one edge, and one repeater goes halfway, moved sideways
# out of any macro and its halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc free_x {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return $x
}

# the outer edge's M4 pins climb to M6 to cross the pattern macros, and the
# core M5 strap pair at the edge covers the first 0.6 um, so the buffers
# there stand in four columns 1 to 3.4 um in and the climbs spread over the
# free M5 tracks. With the buffers at the pins, a quarter of the nets
# detoured by up to 126 um.
set outer_reach [expr {round(2.0 * $dbu)}]
set outer_buffer_offset [expr {round(1.0 * $dbu)}]
set outer_buffer_step [expr {round(0.8 * $dbu)}]
set bits 0
set repeaters 0
foreach port [$block getBTerms] {
  if {![regexp {^thru_(\w+)_in(\[[0-9]+\])$} [$port getName] -> bus bit]} { continue }
  set in_buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  set out_buffer [[[$block findBTerm "thru_${bus}_out$bit"] getNet] getFirstOutput]
  set out_buffer [$out_buffer getInst]
  # the input buffer drives the half of the crossing up to the repeater,
  # on which a BUFx2 took 16 ps more than a BUFx3 (run 11)
  $in_buffer swapMaster $repeater_master
  set middle [[$in_buffer findITerm Y] getNet]
  if {[[$out_buffer findITerm A] getNet] ne $middle} {
    error "feedthrough $bus$bit is not a plain input and output buffer pair"
  }
  set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
  set x_in [[$port getBBox] xMin]
  set x_out [[[$block findBTerm "thru_${bus}_out$bit"] getBBox] xMin]
  foreach buffer [list $in_buffer $out_buffer] x [list $x_in $x_out] {
    if {$x < $outer_reach} {
      set x [expr {$x + $outer_buffer_offset + ($bits % 4) * $outer_buffer_step}]
    }
    $buffer setLocation [expr {round($x)}] $port_y
  }
  incr bits
  set name "thru_${bus}_repeater_[string trim $bit {[]}]"
  set repeater [odb::dbInst_create $block $repeater_master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$repeater findITerm A] connect $middle
  [$repeater findITerm Y] connect $net
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $net
  set x [free_x [expr {($x_in + $x_out) / 2}] $port_y]
  $repeater setLocation [expr {round($x)}] $port_y
  $repeater setPlacementStatus PLACED
  incr repeaters
}
puts "feedthrough repeaters: $repeaters"

# scan_en is held by case analysis, which hides its fanout of every SE pin
# from repair: free it while the nets are buffered
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $repair_max_utilization -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin_pct -max_utilization $repair_max_utilization

report_worst_slack -max
report_tns
# new buffers join the supply nets
global_connect
write_db $::env(OUTPUT)
