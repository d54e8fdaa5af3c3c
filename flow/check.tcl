source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/check_result.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set lines {}

# constraint names: the SDC is read once more with its messages captured,
# and any name that matches nothing fails
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
set unmatched 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    lappend failures "sdc: $line"
    incr unmatched
  }
}
lappend lines "sdc_unmatched_names $unmatched"

# every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
set unconstrained_count 0
foreach line [split $unconstrained "\n"] {
  if {[string trim $line] ne "" && ![string match Warning* $line]} {
    incr unconstrained_count
    lappend failures "unconstrained: [string trim $line]"
  }
}
lappend lines "unconstrained_endpoints $unconstrained_count"

# macros: placed and fixed, inside the core, on the manufacturing grid and
# clear of each other
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] - 0.27 * $dbu ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] + 0.27 * $dbu} {
    lappend failures "macro $name lies outside the core"
    incr illegal
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
    incr illegal
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr illegal
    }
  }
}
lappend lines "macros [llength $macros]"
lappend lines "macro_violations $illegal"

# supplies: every supply pin of every instance is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_supplies
    }
  }
}
lappend lines "unconnected_supply_pins $open_supplies"

finish_check "flow check" $lines $failures
