read_db $::env(INPUT)

proc legend {text color} {
  global legend_x legend_y legend_step
  add_label -position [list $legend_x $legend_y] -color $color -size 12 $text
  set legend_y [expr {$legend_y - $legend_step}]
}

proc highlight {pattern group} {
  set count [select -type Inst -name $pattern -highlight $group]
  if {$count == 0} {
    error "no instance matches $pattern"
  }
  puts "$pattern: $count instances in highlight group $group"
}

# display controls, highlights and labels take effect only inside the GUI,
# so the picture is drawn in an offscreen GUI session that returns when done
proc draw_floorplan {} {
  global legend_x legend_y legend_step
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set top_level [expr {[$block findInst u_partition0] ne "NULL"}]

  # cells, macros and blockages; no routing, supply straps, pins or fill
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Blockages/Placement" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # placement density of the standard cells; bins that a macro or partition
  # fills are left out, so that the blocks keep their outlines and names
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement DisplayMax 98
  gui::set_heatmap Placement ShowMax 0
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild

  # legend below the die, and room on the east side for the heat map's scale
  set right [expr {$die_x1 + ($top_level ? 70.0 : 28.0)}]
  set legend_x [expr {$die_x1 / 2.0}]
  set legend_y [expr {$top_level ? -8.0 : -6.0}]
  set legend_step [expr {$top_level ? 10.0 : 6.0}]
  legend "placement density of standard cells, 4 um bins (scale at right); macro bins left out" white

  if {$top_level} {
    # spine registers by station
    highlight "u_spine.spine_in_*" 0
    highlight "u_spine.spine_out_*" 3
    legend "u_spine spine input registers (E5)" green
    legend "u_spine spine output registers (E6)" magenta

    source [file dirname [info script]]/sensor_areas.tcl
    lassign [sensor_areas $block] box path
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {[$box yMax] / double($dbu) + 3.0}]] -color white -size 12 "sensor keep-out"
    if {$path ne ""} {
      add_label -position [list [expr {[$path xMax] / double($dbu) + 8.0}] \
        [expr {([$path yMin] + [$path yMax]) / 2.0 / $dbu}]] -color white -size 12 "sensor path"
    }
  } else {
    # partition stations next to the spine
    highlight "fwd_*_reg*" 0
    highlight "return_data*_reg" 3
    legend "forward register (E4)" green
    legend "return register (E7)" magenta
  }

  set bottom [expr {$legend_y + $legend_step / 2.0 - 4.0}]
  set area [list -2 $bottom $right [expr {$die_y1 + 2}]]
  gui::zoom_to {*}$area
  save_image -area $area -width 1000 $::env(OUTPUT)
}

file delete -force $::env(OUTPUT)
gui::show draw_floorplan false
if {![file exists $::env(OUTPUT)]} {
  error "no picture written to $::env(OUTPUT)"
}
