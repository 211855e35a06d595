# ----------------------------------------------------------------------------
# e.tcl - attempts a and c combined at 15 and 8 rows
# ----------------------------------------------------------------------------
# 15 rows (56.70 um, 236 usable tracks) hold attempt d's 198 nets at the
# east rows 1/2 mouth at 84%.  453 rows make a die 1,735.02 um tall, which
# allows 2,226.72 um.

set band_rows            40
set side_pin_slots       {{0 Metal3} {1 Metal5}}
set channel_rows_south   8
set channel_rows_shared  15
set center_width         627.5
set channel_trees        1
# On a core of 1,712.34 um the switched TopMetal2 pairs start at 160 um, so that
# the last one keeps clear of the north taps.
set tm2_offset_switched  160.0
