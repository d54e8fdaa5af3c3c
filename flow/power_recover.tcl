# Setup rescue and power recovery on the routed, extracted database. First,
# an endpoint under recover_rescue_target_ps of setup slack gets the RVT
# cells of its worst path as their LVT twins (the last setup repair), as
# long as hold keeps its floor. Then cells whose paths have
# setup slack to spare go from LVT to their RVT twin. The twins share the
# footprint and pins, so no wire changes. RVT draws 4 to 7% less internal
# power than LVT in the kit's TT views, and the cell count stays as it is.
# Clock-network cells keep their flavour, so that the tree's balance is not
# moved; so do the port buffers, the feedthrough cells and every cell on a
# net that reaches a port or a partition's pin, whose delays the bus plan's
# segment budgets count.
# A swap is kept only if every endpoint keeps its setup slack at the slow
# corner above recover_setup_floor_ps (or above its own slack before the
# swap, where that was lower, with no swapped cell on its worst path) and
# hold at the fast corner above the flow's hold margin, in both the
# functional and the shift view of scan_en, and no net misses its slew or
# capacitance limit through a swapped driver.
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
if {$design eq "vrf_top"} {
  set hold_margin_ps $top_hold_margin_ps
}
# the setup slack that the rescue restores where it can; kept here rather
# than in the late settings, which every stage from the clock tree reads
set recover_rescue_target_ps 5

set block [ord::get_db_block]
set db [ord::get_db]
set spef [file rootname $::env(INPUT)].spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC)

proc worst {kind corner} {
  set func [sta::worst_slack -$kind -corner $corner]
  unset_case_analysis [get_ports scan_en]
  set shift [sta::worst_slack -$kind -corner $corner]
  set_case_analysis 0 [get_ports scan_en]
  return [expr {min($func, $shift)}]
}

proc report_state {label} {
  read_sdc $::env(SDC)
  puts [format "%s: setup %.2f ps, hold %.2f ps (both views of scan_en), slew violations %d, RVT cells %d" \
    $label [worst max slow] [worst min fast] [sta::max_slew_violation_count] [rvt_count]]
}

proc rvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# a twin on the platform's dont-use list stays out: among them the RVT
# XOR2 and XNOR2, whose fast view lacks arcs, so that hold through them
# would go unchecked (flow/settings/platform.tcl)
proc barred {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    # scan flip-flops and clock gates are barred from synthesis only: the
    # flow puts them in itself
    if {$pattern in {SDF* ICG*}} { continue }
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# instance names as keys: the database escapes the brackets of the
# netlist's names, the timer does not
proc plain {name} {
  return [string map {\\ {}} $name]
}

# the clock network: every buffer, inverter and clock gate reached from a
# clock port through buffers, inverters and gates, up to the registers'
# and macros' clock pins (CTS's delay buffers carry no clock net type)
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set queue {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]} { continue }
      dict set cells [plain [$inst getName]] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $cells
}

# port buffers, feedthrough cells, and any cell on a net that reaches a
# port or a partition's pin (the top's strips between partitions and ports)
proc is_interface_cell {inst} {
  set name [$inst getName]
  if {[regexp {^(input|output)[0-9]+$} $name] || [string match thru_* $name]} { return 1 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    if {[llength [$net getBTerms]]} { return 1 }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "vrf_partition"} { return 1 }
    }
  }
  return 0
}

# worst setup slack through the cell's output pins at the slow corner; a
# pin that the timer does not find keeps the cell as it is. The database's
# name keeps its escaped brackets, which the timer's pattern reads as
# plain characters.
proc cell_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { return -1e30 }
    set value [get_property $pin slack_max]
    if {$value eq "" || $value eq "INF"} { continue }
    if {$value < $slack} { set slack $value }
  }
  return $slack
}

report_state before
set setup_before [worst max slow]
set hold_before [worst min fast]
set floor $recover_setup_floor_ps
set clock_cells [clock_network_cells]
puts "clock network: [dict size $clock_cells] buffers, inverters and gates"
set hold_floor $hold_margin_ps

# The port budgets are taken at the registers' mean clock arrival when the
# SDC is read, and a swap moves a register's clock pin load; the SDC is read
# again after every change, since the incremental update kept a stale worst
# slack of -799 ps on release 1.1's partition where every path reported met.
proc retime {} {
  read_sdc $::env(SDC)
}

# Setup rescue first: an endpoint under recover_rescue_target_ps of setup
# slack has the RVT cells of its worst path, outside the clock network and
# the hold cells, go to their LVT twin, in passes, and any of them on a
# path that then misses the hold floor goes back. These cells stay LVT.
proc rescue_cells {target} {
  global clock_cells
  set cells [dict create]
  foreach view {func shift} {
    if {$view eq "shift"} { unset_case_analysis [get_ports scan_en] }
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$target - 1e-3}]]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set sta_inst [$pin instance]
        if {$sta_inst eq "NULL"} { continue }
        set name [plain [get_full_name $sta_inst]]
        if {[dict exists $clock_cells $name] || [string match hold* $name]} { continue }
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL"} { continue }
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_R $master] || [string match HB* $master]} { continue }
        set twin [[ord::get_db] findMaster "[string range $master 0 end-1]L"]
        if {$twin eq "NULL" || [barred [$twin getName]]} { continue }
        dict set cells $name [list $inst $twin [$inst getMaster]]
      }
    }
    if {$view eq "shift"} { set_case_analysis 0 [get_ports scan_en] }
  }
  return $cells
}

proc hold_failing {swapped hold_floor} {
  set cells [dict create]
  foreach view {func shift} {
    if {$view eq "shift"} { unset_case_analysis [get_ports scan_en] }
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$hold_floor - 1e-3}]]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} { continue }
        set name [plain [get_full_name $inst]]
        if {[dict exists $swapped $name]} { dict set cells $name 1 }
      }
    }
    if {$view eq "shift"} { set_case_analysis 0 [get_ports scan_en] }
  }
  return $cells
}

set rescued [dict create]
set rescue_hold_floor [expr {min($hold_margin_ps, $hold_before)}]
for {set pass 0} {$pass < 10} {incr pass} {
  set before_pass [worst max slow]
  if {$before_pass >= $recover_rescue_target_ps} { break }
  set batch [rescue_cells $recover_rescue_target_ps]
  dict for {name entry} $batch {
    if {[dict exists $rescued $name]} { dict unset batch $name }
  }
  if {[dict size $batch] == 0} { break }
  dict for {name entry} $batch {
    lassign $entry inst twin original
    $inst swapMaster $twin
  }
  retime
  for {set undo 0} {$undo < 10} {incr undo} {
    set failing [hold_failing $batch $rescue_hold_floor]
    if {[dict size $failing] == 0} { break }
    dict for {name unused} $failing {
      lassign [dict get $batch $name] inst twin original
      $inst swapMaster $original
      dict unset batch $name
    }
    retime
  }
  set rescued [dict merge $rescued $batch]
  report_state "setup rescue pass $pass: [dict size $batch] cells to LVT"
  if {[worst max slow] <= $before_pass + 1e-3} { break }
}
puts "setup rescue: [dict size $rescued] cells now LVT"
set setup_rescued [worst max slow]

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} { continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} { continue }
  if {[dict exists $clock_cells [plain [$inst getName]]] || [is_interface_cell $inst]} { continue }
  if {[dict exists $rescued [plain [$inst getName]]]} { continue }
  set twin [$db findMaster "[string range $master 0 end-1]R"]
  if {$twin eq "NULL" || [barred [$twin getName]]} { continue }
  lappend candidates [list $inst $twin [$inst getMaster]]
}
puts "candidates: [llength $candidates] LVT cells outside the clock network and the interface"

# swapped cells on the worst path of each endpoint under a floor, and the
# drivers of nets with a slew or capacitance miss
proc failing_cells {swapped floor hold_floor} {
  set cells [dict create]
  foreach view {func shift} {
    if {$view eq "shift"} { unset_case_analysis [get_ports scan_en] }
    foreach {delay corner limit} [list max slow $floor min fast $hold_floor] {
      set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$limit - 1e-3}]]
      foreach end $ends {
        foreach pin [[$end path] pins] {
          set inst [$pin instance]
          if {$inst eq "NULL"} { continue }
          set name [plain [get_full_name $inst]]
          if {[dict exists $swapped $name]} { dict set cells $name 1 }
        }
      }
    }
    if {$view eq "shift"} { set_case_analysis 0 [get_ports scan_en] }
  }
  sta::with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $violators] {
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$object eq ""} { error "power recovery: slew report names $pin, which is not found" }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction == output"] {
      set name [plain [get_full_name [$driver instance]]]
      if {[dict exists $swapped $name]} { dict set cells $name 1 }
    }
  }
  return $cells
}

# rounds from the most slack down; each round swaps the cells above its
# threshold, then takes back every swapped cell on a path under a floor
set kept 0
foreach threshold $recover_thresholds_ps {
  set swapped [dict create]
  foreach entry $candidates {
    lassign $entry inst twin original
    if {[$inst getMaster] ne $original} { continue }
    if {[cell_slack $inst] < $threshold} { continue }
    $inst swapMaster $twin
    dict set swapped [plain [$inst getName]] $entry
  }
  retime
  set reverted 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set failing [failing_cells $swapped $floor $hold_floor]
    if {[dict size $failing] == 0} { break }
    dict for {name unused} $failing {
      lassign [dict get $swapped $name] inst twin original
      $inst swapMaster $original
      dict unset swapped $name
      incr reverted
    }
    retime
  }
  if {[dict size [failing_cells $swapped $floor $hold_floor]]} {
    error "power recovery at $threshold ps: endpoints stay under the floor after 20 passes"
  }
  incr kept [dict size $swapped]
  puts [format "threshold %s ps: %d swapped, %d taken back" $threshold [expr {[dict size $swapped] + $reverted}] $reverted]
  report_state "after the $threshold ps round"
}
puts "power recovery: $kept cells now RVT"

set setup_after [worst max slow]
set hold_after [worst min fast]
# an endpoint under a floor before keeps its worst path unswapped, but the
# swapped registers move the mean clock arrival that the port budgets use
if {$setup_after < min($floor, $setup_rescued) - $recover_tolerance_ps
    || $hold_after < min($hold_floor, $hold_before) - $recover_tolerance_ps} {
  error [format "power recovery left setup %.2f ps (%.2f before) and hold %.2f ps (%.2f before)" \
    $setup_after $setup_rescued $hold_after $hold_before]
}
report_state after
write_db $::env(OUTPUT)
