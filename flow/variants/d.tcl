# ----------------------------------------------------------------------------
# d.tcl - attempts a and c combined at 14 and 8 rows
# ----------------------------------------------------------------------------
# Attempt c took at most 188 nets across a mouth between pin edges and 105
# across a row 0 mouth, 70% and 67% of the usable tracks.  14 rows (52.92 um,
# 220 usable tracks) and 8 rows (30.24 um, 126) would hold them at 85% and
# 83%.  450 rows make a die 1,723.68 um tall, which allows 2,241.60 um.

set band_rows            40
set side_pin_slots       {{0 Metal3} {1 Metal5}}
set channel_rows_south   8
set channel_rows_shared  14
set center_width         642.4
set channel_trees        1
# On a core of 1,701.00 um the switched TopMetal2 pairs start at 160 um, so that
# the last one keeps clear of the north taps.
set tm2_offset_switched  160.0
