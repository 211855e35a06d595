# ----------------------------------------------------------------------------
# a.tcl - outline attempt a: channels sized at the routing stage's shares
# ----------------------------------------------------------------------------
# Run 6's routing-stage global route took at most 233 nets across a mouth
# between pin edges and 129 across a row 0 mouth.  At its shares a channel
# carries (0.80 + 0.95) / 0.42 = 4.17 nets per um, so 17 rows (64.26 um,
# 153 tracks a layer, 268 usable) hold 233 nets at 87%.  The center column
# takes the width that the die area goal leaves: 461 rows make a die
# 1,765.26 um tall, which allows 2,188.80 um of width.  Trees as in run 6.

set band_rows            40
set side_pin_slots       {{0 Metal3} {1 Metal5}}
set channel_rows_south   10
set channel_rows_shared  17
set center_width         589.6
set channel_trees        0
