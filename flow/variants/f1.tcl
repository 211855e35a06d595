# ----------------------------------------------------------------------------
# f1.tcl - attempts a, b and c combined: channels of 16 and 8 rows, band of 36
# ----------------------------------------------------------------------------
# The band's horizontal demand peaked at 517 nets at the west edge of the
# center column in attempt c; 36 rows (136.08 um) offer 567 usable tracks
# there.  The side pins take attempt b's slots.  452 rows make a die
# 1,731.24 um tall, which allows 2,231.52 um.

set band_rows            36
set side_pin_slots       {{0 Metal3} {0 Metal5} {1 Metal5}}
set channel_rows_south   8
set channel_rows_shared  16
set center_width         632.3
set channel_trees        1
# On a core of 1,708.56 um the switched TopMetal2 pairs start at 160 um, so that
# the last one keeps clear of the north taps.
set tm2_offset_switched  160.0
