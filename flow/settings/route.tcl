# global routing
set clock_layers [dict create vrf_partition M4-M6 vrf_top M4-M7]
# lower layers carry the cells' pin escapes, so they keep more in reserve.
# Over the pattern macros M6 is the only horizontal layer, for the
# feedthroughs, the settings and the write data, and with 15% held back the
# global router detoured feedthroughs there by up to 110 um.
set layer_adjustments {M2 0.30 M3 0.25 M4 0.25 M5 0.15 M6 0.05 M7 0.15}
set congestion_iterations 20
set critical_nets_pct 30
# slew margin of the last repair on routing estimates
set route_slew_margin_pct 20

# detailed routing
set detail_route_iterations 64

# filler cells
set fill_cells {FILLER FILLERxp5}
