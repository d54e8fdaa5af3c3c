# clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
# Clock sinks farther than this from their driver get a leaf buffer. At
# 30 um a leaf of 18 registers in two groups 23 um apart gave 103 ps of
# clock slew at TT (run 16).
set leaf_reach 20.0
# top clock trunk repeater spacing, um
set trunk_spacing 40.0
# sram clock pins stay off the tree builder, which would put them on a
# macro tree of their own ahead of the registers
set macro_clock_pins {wclk rclk clk}

# repair after the tree
# hold margin covers the few ps that a block loses to its neighbours' context
set hold_margin_ps 10
# the top's port budgets take their reference from register clock arrivals
# that move with routing, which cost a scan input 0.75 ps of hold (run 11)
set top_hold_margin_ps 15
set cts_setup_margin_pct 3
