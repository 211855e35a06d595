# ----------------------------------------------------------------------------
# c.tcl - outline attempt c: fewer nets through the channel mouths
# ----------------------------------------------------------------------------
# Attempt a's outline with channel trees: the synthesis buffers removed, one
# tree root at the mouth of each channel that a net loads, and a tie cell
# next to each tie load.  Attempt a's trial route took up to 233 nets across
# a mouth between pin edges, of which 175 to 181 came from distinct drivers
# ahead of buffers.

set band_rows            40
set side_pin_slots       {{0 Metal3} {1 Metal5}}
set channel_rows_south   10
set channel_rows_shared  17
set center_width         589.6
set channel_trees        1
