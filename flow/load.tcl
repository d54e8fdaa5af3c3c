set flow_dir [file dirname [info script]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set partition_views $::env(PARTITION_VIEWS)
file mkdir $build_dir/reports

set_thread_count $thread_count
# known platform Liberty remark, and the macro views read once per corner
suppress_message STA 1212
suppress_message STA 1140

# physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$design eq "vrf_top"} {
  read_lef $partition_views/vrf_partition.lef
}

# timing views: slow for setup, fast for hold awareness, or the one corner
# whose block view is being written
set corner_list {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corner_list [list view $::env(VIEW_CORNER)]
}
define_corners {*}[dict keys $corner_list]
foreach {corner tag} $corner_list {
  foreach lib [corner_libs $tag] {
    read_liberty -corner $corner $lib
  }
  # typical-only macro views, derated in the SDC
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
  if {$design eq "vrf_top"} {
    read_liberty -corner $corner $partition_views/vrf_partition_$tag.lib
  }
}

if {[string match *.odb $::env(INPUT)]} {
  read_db $::env(INPUT)
} else {
  read_verilog $::env(INPUT)
  link_design $design
}

read_sdc $::env(SDC)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
# clock nets are estimated on M5 rather than the platform's averaged clock wire
set_wire_rc -clock -layer M5

# buffers and inverters of data paths
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# registers that face a port through repeaters only, scan ports aside
proc faces_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {![string match scan_* [$bterm getName]]} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { break }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} { continue }
    foreach bterm [$net getBTerms] {
      if {![string match scan_* [$bterm getName]]} { return 1 }
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_repeater [$load getInst]]} {
        lappend nets [[[$load getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}
