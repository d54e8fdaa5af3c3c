# delay-oriented mapping without the platform's adder map: the network is
# muxes and parity trees, and the stock FAx1/HAxp5 map is slower at size
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set abc_delay_ps 904
set abc_driver_cell BUFx2_ASAP7_75t_$vt_primary
set abc_load_ff 3.898

# flops come from the primary flavour only
set dff_lib $lib_dir/asap7sc7p5t_SEQ_[dict get {L LVT R RVT SL SLVT} $vt_primary]_SS_nldm_220123.lib

# the partition is hardened on its own and enters the top as a block
set hardened_modules {vrf_partition}
