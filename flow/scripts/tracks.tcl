# Routing tracks

# Keep the technology's own pitches, 0.48 um across and 0.42 um up. They
# meet the cell pins, and nine horizontal tracks fill a row. At the top the
# Metal5 tracks lie half a track off the rows, so that the reserved tracks
# leave room for a via stack on two rails in four (one of each net).
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset $::env(METAL5_TRACK_OFFSET) -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
