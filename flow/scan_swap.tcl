source [file dirname [info script]]/load.tcl
source $flow_dir/settings/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every plain flop becomes its scan twin, keeping its name and nets; the
# twin's SI is joined by the stitching step after global placement
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_swap_pattern $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster [format $scan_master_format $drive $flavour]]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "scan swap: $swapped flops replaced, $remaining plain flops left"
if {$remaining > 0} {
  error "scan swap: $remaining flops have no scan twin"
}

global_connect
write_db $::env(OUTPUT)
