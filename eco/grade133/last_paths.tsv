# last_paths.tsv - endpoints that the sign-off still failed after the repair stages
#
# Each line: endpoint pin, the setup margin that the last repair aims for on
# the layout tool's extraction (ns), and the sign-off run and figure that
# put it here.  The layout tool read these paths up to 0.11 ns better than
# the sign-off does, so the margin is that gap and 0.05 ns more.
# endpoint	margin	reason
u_canceller/u_sched.beat_admit$_DFF_PN0_/D	0.20	sign-off of run 13's try 2: -0.011 ns from u_power_ctrl.pc_iso_q, where the layout tool read +0.100 ns
