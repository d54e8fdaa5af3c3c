# chain number and clock, per level
set scan_chains [dict create \
  vrf_partition {0 clk 1 ring_clk} \
  vrf_top {8 clk 9 ring_clk}]

# plain flop and its scan twin, by drive strength
set scan_swap_pattern {^DFFHQNx([1-4])_ASAP7_75t_(L|R|SL)$}
set scan_master_format SDFHx%s_ASAP7_75t_%s

# serpentine band height for ordering by location
set scan_band_height 4.32
