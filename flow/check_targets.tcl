if {$::env(DESIGN) eq "vrf_top"} {
  set ::clock_tree_built 1
}
source [file dirname [info script]]/load.tcl
set_thread_count 2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(OUTPUT) w]
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc record {text} {
  global report
  puts $report $text
  flush $report
  puts $text
}

proc fail {item text} {
  global failures
  incr failures
  record "FAIL $item $text"
}

# an error in one check is recorded as its failure, and the next check still runs
proc run_check {item body} {
  if {[catch {uplevel #0 $body} message]} {
    fail $item "could not be measured: [lindex [split $message \n] 0]"
  }
  record "done $item"
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# taps and fill are left out of every cell count
proc is_standard_cell {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# threshold flavours
run_check slvt {
  set flavours [dict create L 0 R 0 SL 0 SRAM 0 other 0]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} { continue }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    } else {
      dict incr flavours other
    }
  }
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vrf_partition"} { incr partitions }
  }
  record [format "slvt %s cells %d slvt %d lvt %d rvt %d sram %d other %d partitions %d" $design $cells \
    [dict get $flavours SL] [dict get $flavours L] [dict get $flavours R] [dict get $flavours SRAM] \
    [dict get $flavours other] $partitions]
}

if {$design eq "vrf_partition"} {

  # utilization as the floorplan check counts it (cells, taps and macros
  # over the core), with the fill left out, and the cells alone over the
  # core less the macros
  run_check utilization {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set area [dict create cell 0.0 tap 0.0 fill 0.0 macro 0.0 other 0.0]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set type [$master getType]
      if {[is_standard_cell $master]} {
        set kind cell
      } elseif {$type eq "CORE_WELLTAP"} {
        set kind tap
      } elseif {$type eq "CORE_SPACER"} {
        set kind fill
      } elseif {[$master isBlock]} {
        set kind macro
      } else {
        set kind other
      }
      dict set area $kind [expr {[dict get $area $kind] + [master_area $master]}]
    }
    set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
    set free [expr {$core_area - [dict get $area macro]}]
    record [format "utilization %s core_um2 %.1f macro_um2 %.1f cell_um2 %.1f tap_um2 %.1f fill_um2 %.1f other_um2 %.1f utilization_pct %.2f cell_utilization_pct %.2f" \
      $design $core_area [dict get $area macro] [dict get $area cell] [dict get $area tap] [dict get $area fill] \
      [dict get $area other] [expr {100.0 * $used / $core_area}] [expr {100.0 * [dict get $area cell] / $free}]]
    if {[dict get $area other] > 0} {
      fail utilization "[dict get $area other] um2 of instances are neither cells, taps, fill nor macros"
    }
  }
}

if {$design eq "vrf_top"} {
  set die [$block getDieArea]
  set outline_width [um [$die dx]]
  set outline_height [um [$die dy]]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vrf_partition"} {
      lappend partitions $inst
    }
  }
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

  # channels within each pair of partitions, with the spine between the pairs
  run_check channels {
    foreach inst $partitions {
      set box [$inst getBBox]
      record [format "channels partition %s orient %s x0_um %.3f y0_um %.3f x1_um %.3f y1_um %.3f" [$inst getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set names [lmap inst $partitions {$inst getName}]
    if {$names ne {u_partition0 u_partition1 u_partition2 u_partition3}} {
      fail channels "partitions from west to east are {$names}, expected u_partition0 to u_partition3"
    } else {
      foreach {west east kind} {0 1 channel 1 2 spine 2 3 channel} {
        set west_inst [lindex $partitions $west]
        set east_inst [lindex $partitions $east]
        set width [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
        record [format "channels %s %s-%s width_um %.3f" $kind [$west_inst getName] [$east_inst getName] $width]
        if {$width < 0} {
          fail channels [format "%s and %s overlap by %.3f um" [$west_inst getName] [$east_inst getName] [expr {-$width}]]
        } elseif {$kind eq "channel" && $width > 10.0} {
          fail channels [format "channel between %s and %s is %.3f um, more than 10" [$west_inst getName] [$east_inst getName] $width]
        }
      }
    }
  }

  # instances, routed wires and supply shapes in a box; a via counts when
  # either of its metal layers is one of those named, with its whole
  # outline as the box
  proc instances_in {x0 y0 x1 y1} {
    global block
    set inside {}
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
        lappend inside [$inst getName]
      }
    }
    return $inside
  }

  proc wires_in {x0 y0 x1 y1 blocked_layers} {
    global block
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    set counts [dict create signal_segments 0 signal_vias 0 supply_segments 0 supply_vias 0]
    set offenders {}
    set wired 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} { continue }
      incr wired
      set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![overlaps $shape $x0 $y0 $x1 $y1]} { continue }
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set what vias
          } else {
            set layers [list [[$shape getTechLayer] getName]]
            set what segments
          }
          foreach layer $layers {
            if {$layer in $blocked_layers} {
              dict incr counts ${kind}_$what
              dict set offenders [$net getName] 1
              break
            }
          }
        }
      }
    }
    return [list $wired $counts $offenders]
  }

  proc special_in {x0 y0 x1 y1 blocked_layers} {
    global block
    set special [dict create]
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![overlaps $box $x0 $y0 $x1 $y1]} { continue }
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$box getTechLayer] getName]]
          }
          foreach layer $layers {
            if {$layer in $blocked_layers} {
              dict incr special "[$net getName]/$layer"
              break
            }
          }
        }
      }
    }
    return $special
  }

  # an area clear of instances and of wires and supply shapes on its layers
  proc judge_clear {prefix what x0 y0 x1 y1 layers} {
    set inside [instances_in $x0 $y0 $x1 $y1]
    record "keepout ${prefix}instances count [llength $inside]"
    if {[llength $inside]} {
      fail keepout "[llength $inside] instances overlap $what: [lrange $inside 0 9]"
    }
    lassign [wires_in $x0 $y0 $x1 $y1 $layers] wired counts offenders
    set ::wired_nets $wired
    record "keepout ${prefix}routed_nets $wired $counts"
    set special [special_in $x0 $y0 $x1 $y1 $layers]
    set special_count [tcl::mathop::+ 0 {*}[dict values $special]]
    record "keepout ${prefix}special_shapes $special_count $special"
    set names [join $layers {, }]
    set wire_count [tcl::mathop::+ {*}[dict values $counts]]
    if {$wire_count} {
      fail keepout "$wire_count wire segments and vias on $names lie in $what, on nets [lrange [dict keys $offenders] 0 9]"
    }
    if {$special_count} {
      fail keepout "$special_count special wire and via shapes on $names lie in $what: $special"
    }
  }

  # sensor keep-out, clear of instances and of M1 to M6 routing
  run_check keepout {
    if {abs($outline_height - $die_height) > 0.001} {
      fail keepout [format "die height %.3f um differs from the %.3f um of the floorplan settings" $outline_height $die_height]
    }
    set x0 [expr {round(($outline_width - $keepout_width) / 2.0 * $dbu)}]
    set x1 [expr {round(($outline_width + $keepout_width) / 2.0 * $dbu)}]
    set y0 [expr {round(($outline_height / 2.0 + $keepout_north_offset - $keepout_height / 2.0) * $dbu)}]
    set y1 [expr {round(($outline_height / 2.0 + $keepout_north_offset + $keepout_height / 2.0) * $dbu)}]
    record [format "keepout box x0_um %.3f y0_um %.3f x1_um %.3f y1_um %.3f" [um $x0] [um $y0] [um $x1] [um $y1]]
    set blocked_layers {M1 M2 M3 M4 M5 M6}

    judge_clear "" "the keep-out" $x0 $y0 $x1 $y1 $blocked_layers
    if {!$::wired_nets} {
      fail keepout "no net has routed wires, so the routing in the keep-out was not checked"
    }

    # the sensor's path from the keep-out to the north edge, where a layout
    # has one
    if {[info exists ::env(SENSOR_PATH)]} {
      source $::env(SENSOR_PATH)
      set path_x0 [expr {round($sensor_path_x0 * $dbu)}]
      set path_x1 [expr {round($sensor_path_x1 * $dbu)}]
      set path_y1 [[$block getDieArea] yMax]
      record [format "keepout path x0_um %.3f y0_um %.3f x1_um %.3f y1_um %.3f layers %s" \
        [um $path_x0] [um $y1] [um $path_x1] [um $path_y1] [join $sensor_path_layers ,]]
      if {$path_x0 < $x0 || $path_x1 > $x1 || $path_x1 <= $path_x0} {
        fail keepout "the sensor path does not lie within the keep-out's width"
      }
      judge_clear path_ "the sensor path" $path_x0 $y1 $path_x1 $path_y1 $sensor_path_layers
    }
  }

  # clock balance at the slow corner: clk within one clock buffer step
  # (25 ps) of the top's trunk, and ring_clk by the ring links' timing as the
  # Egilsay-VRF specification derives it in section Ring clock balance across
  # levels. A link's capture registers may clock at most its hold budgets and
  # the hold uncertainty after its launch registers (70 ps on the data links,
  # 10 ps on the ring resets), and at most the ring cycle less both outside
  # budgets and the setup uncertainty before them.
  set ring_setup_limit_ps 5970.0
  set ring_links {
    spine u_partition0 70.0 u_partition0 u_partition1 70.0 u_partition1 u_partition2 70.0
    u_partition2 u_partition3 70.0 u_partition3 spine 70.0
    spine u_partition0 10.0 spine u_partition1 10.0 spine u_partition2 10.0 spine u_partition3 10.0
  }
  run_check clocks {
    set limit 25.0
    record "clocks limit_ps $limit (one clock buffer step)"
    record "clocks ring_clk_hold_limits_ps 70/10 ring_clk_setup_limit_ps $ring_setup_limit_ps"
    set spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
    if {$spef ne "" && [file isfile $spef]} {
      read_spef $spef
      record "clocks parasitics $spef"
    } else {
      estimate_parasitics -placement
      record "clocks parasitics placement_estimate"
      fail clocks "no extracted parasitics ('$spef'), so the figures are from placement estimates"
    }
    set_propagated_clock [all_clocks]

    # a clock net missing from the SPEF would be timed as an ideal wire
    if {$spef ne "" && [file isfile $spef]} {
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set annotation [sta::redirect_string_end]
      set clock_sources {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          lappend clock_sources [get_full_name $source]
        }
      }
      set bare {}
      foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ } $name]} { continue }
        set pin [get_pins -quiet $name]
        # the tree's dummy loads drive no net, so they have nothing to annotate
        if {$pin ne ""} {
          set net [get_nets -quiet -of_objects $pin]
          if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { continue }
        }
        if {$name in $clock_sources || ($pin ne "" && [sta::is_clock $pin])} {
          lappend bare $name
        }
      }
      record "clocks unannotated_clock_drivers [llength $bare]"
      if {[llength $bare]} {
        fail clocks "[llength $bare] clock net drivers have no parasitics in $spef: [lrange $bare 0 9]"
      }
    }

    set latency_file [expr {[info exists ::env(PARTITION_LATENCY)] ? $::env(PARTITION_LATENCY) : ""}]
    if {[file isfile $latency_file]} {
      source $latency_file
      record "clocks latency_file $latency_file"
    } else {
      fail clocks "no partition insertion delay, '$latency_file' is missing"
    }

    # midway between early and late, as the partition's own latency and the
    # spine's mean are measured
    proc pin_arrival {name clock} {
      set vertex [lindex [[get_pins $name] vertices] 0]
      set times [::clock_arrival::at_vertex $vertex rise 1]
      if {![dict exists $times $clock slow]} {
        error "$clock has no rising arrival at $name"
      }
      return [sta::time_sta_ui [dict get $times $clock slow]]
    }

    foreach clock {clk ring_clk} {
      set spine [mean_clock_arrival $clock slow]
      if {$spine == 0.0} {
        fail clocks "no spine register of $clock has a propagated arrival"
      }
      set latency ""
      if {[info exists partition_latency($clock)] && [string is double -strict $partition_latency($clock)]} {
        set latency $partition_latency($clock)
      } elseif {[file isfile $latency_file]} {
        fail clocks "$latency_file sets no partition_latency($clock)"
      }
      set arrivals {}
      set worst 0.0
      set registers_at [dict create spine $spine]
      foreach inst $partitions {
        set name [$inst getName]
        set arrival [pin_arrival $name/$clock $clock]
        lappend arrivals $arrival
        if {$latency eq ""} {
          record [format "clocks pin %s %s arrival_ps %.1f registers_ps unknown" $clock $name $arrival]
          continue
        }
        set registers [expr {$arrival + $latency}]
        dict set registers_at $name $registers
        set difference [expr {$registers - $spine}]
        record [format "clocks pin %s %s arrival_ps %.1f registers_ps %.1f minus_spine_ps %.1f" $clock $name \
          $arrival $registers $difference]
        if {abs($difference) > abs($worst)} { set worst $difference }
        if {$clock eq "clk" && abs($difference) > $limit} {
          fail clocks [format "%s registers of %s are %.1f ps from the spine's mean, more than %.0f" $clock $name $difference $limit]
        }
      }
      if {[llength $arrivals] != 4} {
        fail clocks "[llength $arrivals] partition $clock pins found, expected 4"
        continue
      }
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      record [format "clocks clock %s spine_mean_ps %.1f partition_latency_ps %s pin_spread_ps %.1f worst_cross_level_ps %s" \
        $clock $spine [expr {$latency eq "" ? "unknown" : $latency}] $spread \
        [expr {$latency eq "" ? "unknown" : [format %.1f $worst]}]]
      if {$clock eq "clk" && $spread > $limit} {
        fail clocks [format "%s arrives %.1f ps apart across the partition pins, more than %.0f" $clock $spread $limit]
      }

      # ring links, launch to capture
      if {$clock eq "ring_clk"} {
        if {[dict size $registers_at] != 5} {
          fail clocks "ring_clk links not judged, the partition registers' arrival is unknown"
          continue
        }
        foreach {launch capture hold_limit} $ring_links {
          set skew [expr {[dict get $registers_at $capture] - [dict get $registers_at $launch]}]
          record [format "clocks link ring_clk %s %s capture_minus_launch_ps %.1f" $launch $capture $skew]
          if {$skew > $hold_limit} {
            fail clocks [format "ring_clk link %s to %s captures %.1f ps after launch, more than %.0f (hold)" \
              $launch $capture $skew $hold_limit]
          } elseif {-$skew > $ring_setup_limit_ps} {
            fail clocks [format "ring_clk link %s to %s captures %.1f ps before launch, more than %.0f (setup)" \
              $launch $capture [expr {-$skew}] $ring_setup_limit_ps]
          }
        }
      }
    }
  }
}

record complete
close $report
if {$failures} {
  exit 1
}
