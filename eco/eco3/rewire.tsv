# rewire.tsv - connections of ECO 3 on release 1.2's spare cells
# Written by hand from the plan (Sesia-VEC implementation specification,
# section 12). Each line moves one pin of a cell from the net it had on
# release 1.2's layout to a new or existing net; "-" marks an output that
# was open. Nets that do not exist yet are made under the name given.
# instance	pin	from	to
eco2_spare_b18_sdff	D	eco2_spare_b18_lo0	_3340_
eco2_spare_b18_sdff	CLK	eco2_spare_b18_lo0	eco3_hold_clk
eco2_spare_b18_sdff	RESET_B	eco2_spare_b18_hi0	tree_49_net
eco2_spare_b18_sdff	Q	-	eco3_iso_hold_n
eco2_spare_b18_buf	A	eco2_spare_b18_lo1	clknet_10_7__f_clk
eco2_spare_b18_buf	X	-	eco3_hold_clk
eco2_spare_b18_and2	A	eco2_spare_b18_lo0	eco3_iso_sel
eco2_spare_b18_and2	B	eco2_spare_b18_lo1	eco3_iso_hold_n
eco2_spare_b18_and2	X	-	iso_n
eco1_iso_mux	X	iso_n	eco3_iso_sel
