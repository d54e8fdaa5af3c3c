source [file dirname [file normalize [info script]]]/handoff_flat.tcl

# The model is measured at the clock ports with ideal port timing, so the
# same is done here: no port driver, load, derate or uncertainty, and each
# port's arrival or required time at its clock's edge.
set ::clock_tree_built 1
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

proc ps {value} {
  return [format %.3f [sta::time_sta_ui $value]]
}

set handle [open $::env(HANDOFF_FIGURES) w]
puts $handle "corner $corner [lindex $libs 0]"

foreach name $::env(HANDOFF_CHECK_INPUTS) {
  set port [get_ports $name]
  set_input_delay 0 -clock clk $port
  foreach rf {rise fall} {
    set margins {}
    foreach path_end [find_timing_paths -${rf}_from $port -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
      if {![$path_end is_check]} {
        continue
      }
      set clock [get_name [[$path_end target_clk_edge] clock]]
      set margin [expr {[$path_end data_arrival_time] - [$path_end target_clk_delay] + [$path_end margin]}]
      if {![dict exists $margins $clock] || $margin > [dict get $margins $clock]} {
        dict set margins $clock $margin
      }
    }
    if {[dict size $margins] == 0} {
      puts stderr "error: no register check from $name"
      exit 1
    }
    dict for {clock margin} $margins {
      puts $handle "setup $name $rf $clock [ps $margin]"
    }
  }
}

foreach name $::env(HANDOFF_CHECK_OUTPUTS) {
  set port [get_ports $name]
  foreach clock {clk ring_clk} {
    set_output_delay 0 -clock $clock $port -add_delay
  }

  # the port's net keeps the port's name in the netlist
  if {[get_nets -quiet $name] eq ""} {
    puts stderr "error: no net $name at the port"
    exit 1
  }
  sta::redirect_string_begin
  report_net -digits 4 $name
  set load [lindex [regexp -inline {Total capacitance:\s+([0-9.]+)} [sta::redirect_string_end]] 1]
  if {$load eq ""} {
    puts stderr "error: no load on $name"
    exit 1
  }

  # same-clock paths only, so that the launch is at time 0
  foreach rf {rise fall} {
    set found 0
    foreach clock {clk ring_clk} {
      set arrival ""
      foreach path_end [find_timing_paths -from [get_clocks $clock] -${rf}_to $port -path_delay max \
          -group_path_count 10 -endpoint_path_count 10] {
        if {[get_name [$path_end target_clk]] ne $clock} {
          continue
        }
        set arrival [expr {$arrival eq "" ? [$path_end data_arrival_time] : max($arrival, [$path_end data_arrival_time])}]
      }
      if {$arrival ne ""} {
        puts $handle "clock_to_output $name $rf $clock [ps $arrival] $load"
        incr found
      }
    }
    if {$found == 0} {
      puts stderr "error: no clocked path to $name"
      exit 1
    }
  }
}
puts $handle "complete"
close $handle
