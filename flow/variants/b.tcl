# ----------------------------------------------------------------------------
# b.tcl - outline attempt b: the band at the height of its cells
# ----------------------------------------------------------------------------
# Run 6's band held 138,319 um2 of cells in 40 rows (42%).  30 rows
# (113.4 um) take them at 56%, near the placement density of 60%.  The 325
# side pins then take three slots in each two tracks, Metal3 on even tracks
# and Metal5 on every track, and span 109 periods of 0.84 um, 91.56 um.
# 460 rows make a die 1,761.48 um tall, which allows 2,193.60 um of width.
# Channels and trees as in run 6.

set band_rows            30
set side_pin_slots       {{0 Metal3} {0 Metal5} {1 Metal5}}
set channel_rows_south   10
set channel_rows_shared  20
set center_width         594.4
set channel_trees        0
