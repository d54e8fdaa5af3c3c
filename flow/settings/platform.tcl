set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold flavours, first one gives flops, ties and clock buffers
set vt_tags {L R}
set vt_primary [lindex $vt_tags 0]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set macro_names {fakeregfile_64x64 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $lef_dir/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# corner name, Liberty tag, voltage, temperature, as the Liberty files'
# nom_voltage and nom_temperature give them; for reference, since each stage
# reads its corners through corner_libs
set corners {
  slow SS 0.63 100
  fast FF 0.77 0
  typical TT 0.70 25
}

proc corner_libs {tag} {
  global lib_dir vt_tags
  set files {}
  foreach vt $vt_tags {
    set flavour [dict get {L LVT R RVT SL SLVT} $vt]
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  return $files
}

# the platform's own list, plus DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# the RVT fast view of these lacks arcs that its slow view has, so hold
# through them would go unchecked
lappend dont_use_cells XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R

set tie_hi_cell TIEHIx1_ASAP7_75t_$vt_primary
set tie_lo_cell TIELOx1_ASAP7_75t_$vt_primary
set buffer_cell BUFx2_ASAP7_75t_$vt_primary
set tap_cell TAPCELL_ASAP7_75t_$vt_primary
set site_name asap7sc7p5t

set thread_count 8
