# offsets.tsv - intended clock offsets of the 133 MHz grade
#
# Sesia-VEC implementation specification, section 13.2.  Each line is a
# register group: its name, the pattern of its instances' names, and the
# window of its mean clock arrival less the mean of the other switched
# registers at the slow and the fast corner (ns).  The clock check takes the
# group out of the switched group and holds it to its window and to the
# present skew limit within it.
# group	pattern	slow_min	slow_max	fast_min	fast_max
capture	g_bank\[[0-9]+\][./]u_bank[./]capture_q	0.30	0.50	0.12	0.22
