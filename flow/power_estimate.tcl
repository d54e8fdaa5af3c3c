# Power estimate of an intermediate database at the sign-off's window: the
# sign-off run's port loads and pin activity (SIGNOFF_RUN/power/ports.sdc and
# SIGNOFF_RUN/activity/activity.tcl) on the database INPUT, with parasitics
# from PARASITICS: "placement", "global_route" or a SPEF file. A pin that the
# activity does not name (a cell added since that run) takes the activity that
# OpenSTA propagates to it from its inputs. Writes OUTPUT/instances.tsv in the
# sign-off's format and OUTPUT/netlist.v for tools/power_breakdown.py
# --estimate. An estimate for judging a change before a full run; only the
# sign-off run's power is a figure.
set flow_dir [file dirname [info script]]
source $flow_dir/settings/platform.tcl
set run $::env(SIGNOFF_RUN)
set out $::env(OUTPUT)
file mkdir $out
foreach needed [list $run/power/ports.sdc $run/activity/activity.tcl $run/power/power.tcl] {
  if {![file exists $needed]} { error "power_estimate: $needed is missing" }
}
suppress_message STA 1212
set_thread_count $thread_count

# the physical views, and the sign-off power run's own Liberty list (the TT
# views, the macros' placeholder views and, at the top, the partition's)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {$::env(DESIGN) eq "vrf_top"} { read_lef $::env(PARTITION_VIEWS)/vrf_partition.lef }
set libs {}
foreach line [split [read [open $run/power/power.tcl]] \n] {
  if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> list]} { set libs $list }
}
if {$libs eq ""} { error "power_estimate: no Liberty list in $run/power/power.tcl" }
foreach lib $libs {
  set lib [string trim $lib \"]
  if {![file exists $lib]} { error "power_estimate: $lib is missing" }
  read_liberty $lib
}
read_db $::env(INPUT)

# a change to judge, applied to the database before the estimate
if {[info exists ::env(ESTIMATE_CHANGE)] && $::env(ESTIMATE_CHANGE) ne ""} {
  source $::env(ESTIMATE_CHANGE)
}

set parasitics $::env(PARASITICS)
if {$parasitics eq "placement" || $parasitics eq "global_route"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$parasitics eq "global_route"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
}
# as in the sign-off's power run, no clock is timed: the activity carries them
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set std 0.0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  if {[string match *_ASAP7_75t_* $cell]} { set std [expr {$std + [lindex $power 3]}] }
}
close $table
write_verilog $out/netlist.v
puts [format "ESTIMATE standard cells %.3f mW (%s, %s)" [expr {$std * 1e3}] [file tail $::env(INPUT)] $parasitics]
