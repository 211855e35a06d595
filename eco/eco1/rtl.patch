ECO 1: the isolation clamps follow the pc_iso_en pin in scan mode.
Applied with patch -p1 to a copy of the sources (eco/eco1/eco1.mk).

--- a/rtl/power_ctrl.sv
+++ b/rtl/power_ctrl.sv
@@ -52,9 +52,9 @@
 
   assign canceller_rst_n = canceller_rst_q | scan_mode;
 
-  // scan_mode opens the clamps, since pc_iso_q sits in a band chain and would
-  // otherwise clamp the switched chains while it shifts.
-  assign iso_n            = ~pc_iso_q | scan_mode;
+  // pc_iso_q sits in a band chain, so in scan mode the clamps follow the pin
+  // itself, which the sequencer holds steady while the chains shift.
+  assign iso_n            = scan_mode ? ~pc_iso_en : ~pc_iso_q;
   assign clock_enable     = pc_clk_en_q;
   assign power_on         = ~pc_iso_q & pc_rst_q;
   assign store_lost_event = (pc_iso_q & ~pc_iso_last_q) | (~pc_rst_q & pc_rst_last_q);
--- a/upf/sesia_vec.upf
+++ b/upf/sesia_vec.upf
@@ -11,9 +11,10 @@
 set_domain_voltage -domain PD_SW  -voltage 1.2
 set_level_shifter ls_none -domain PD_SW -no_shift
 
-# Isolation of every u_canceller output to 0, in the parent domain, while the
-# registered pc_iso_en is high (iso_n low). The RTL instantiates these clamps
-# (iso_clamp, sg13g2_and2_1 instances u_iso*), so no tool inserts any.
+# Isolation of every u_canceller output to 0, in the parent domain, while
+# iso_n is low: while the registered pc_iso_en is high, and in scan mode while
+# the pc_iso_en pin is high. The RTL instantiates these clamps (iso_clamp,
+# sg13g2_and2_1 instances u_iso*), so no tool inserts any.
 set_isolation iso_canceller -domain PD_SW \
     -applies_to outputs \
     -clamp_value 0 \
