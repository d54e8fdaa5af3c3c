yosys -import

set flow_dir [file dirname [info script]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/synth.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# kit cells and macros as black boxes
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty -lib $lib
}

# rtl, with the hardened levels below this one left as blocks
set rtl_files [lsort [glob $::env(RTL_DIR)/*.sv]]
set block_args {}
foreach module $hardened_modules {
  if {$module ne $design} {
    lappend block_args --blackboxed-module $module
  }
}
read_slang -D SYNTHESIS --threads 1 --top $design {*}$block_args {*}$rtl_files

hierarchy -check -top $design
synth -top $design -flatten -noabc

# the block instances keep elaboration parameters that a netlist reader
# without parameter support rejects
foreach module $hardened_modules {
  if {$module eq $design} {
    continue
  }
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# name each flop after the register it holds, before mapping, so that scan
# stitching and reports can find synchronizer stages by name
yosys rename -wire -suffix _reg {t:$_*FF*}
opt -purge

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle

set liberty_args {}
foreach lib [corner_libs SS] {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script -D $abc_delay_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge

# one tie cell per constant bit, so that scan stitching can free the
# scan_out ports one at a time
hilomap -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf $buffer_cell A Y

tee -o $build_dir/reports/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [concat [corner_libs SS] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
