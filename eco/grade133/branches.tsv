# branches.tsv - long branches of weak drivers that get a buffer of their own
#
# Each line: net, its load pins that the buffer takes (space-separated), the
# buffer cell, and the reason.  The buffer is put next to the net's driver,
# so that the driver sees a short net and the buffer drives the long wire.
# net	loads	buffer	reason
iso_n	tree_354/A	sg13g2_buf_4	ECO 3's spare and2_1 drives a 368 um branch to tree_354; the views' models read the clamps' paths through it up to 60 ps short of the layout (scan_out[0] and [16], typical, shift)
