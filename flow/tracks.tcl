# The platform's tracks miss the cells' pin grid, so Metal1, Metal2, Metal3 and Metal5
# follow the cell pitch of 0.48 um across and the 0.42 um pin pitch upward.
foreach layer {Metal1 Metal2 Metal3 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
# Metal4 reaches no cell pin, so its vertical tracks take the layer's least pitch of
# 0.42 um (0.20 um wide, 0.21 um apart, 0.415 um from a line to a via) instead of the
# cell pitch: 14% more vertical tracks across the crowded line over the two memory
# stacks' tops. Global routing had fallen back to closer Metal4 wires there in run f15.
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.42 -y_offset 0.0 -y_pitch 0.42
