# sensor path from the keep-out's north edge to the die's north edge, on
# the vertical layers below the top's M6 straps, in the gap between the M5
# strap pairs at x 259.44 and 264.84 um, 0.17 um clear of each
set sensor_path_x0 259.920
set sensor_path_x1 264.672
set sensor_path_layers {M3 M5}
