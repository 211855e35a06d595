ECO 3: the isolation clamps stay closed while a copy of the registered
pc_iso_en outside every scan chain holds isolation on. Applied with patch -p1
after ECO 1's patches to a copy of the sources (eco/eco3/eco3.mk).

--- a/rtl/power_ctrl.sv
+++ b/rtl/power_ctrl.sv
@@ -52,9 +52,29 @@
 
   assign canceller_rst_n = canceller_rst_q | scan_mode;
 
+  // Isolation hold: a second copy of the registered pc_iso_en in no scan
+  // chain, reset with pc_iso_q and clocked with it, so outside scan it always
+  // equals pc_iso_q. The flop is the kit's cell with its scan enable and scan
+  // input tied low: a master that the layout's scan swap and stitching leave
+  // alone, so the copy keeps following the pin through shift. It holds the
+  // complement, 0 while isolation is held.
+  logic iso_hold_n;
+
+  sg13g2_sdfrbpq_2 u_iso_hold (
+    .CLK     (clk),
+    .RESET_B (rst_n),
+    .D       (~pc_iso_en),
+    .SCD     (1'b0),
+    .SCE     (1'b0),
+    .Q       (iso_hold_n)
+  );
+
   // pc_iso_q sits in a band chain, so in scan mode the clamps follow the pin
-  // itself, which the sequencer holds steady while the chains shift.
-  assign iso_n            = scan_mode ? ~pc_iso_en : ~pc_iso_q;
+  // itself, which the sequencer holds steady while the chains shift. The hold
+  // keeps them closed from the first clk edge that samples the pin high until
+  // one samples it low, through shift, capture and the fall of scan_mode,
+  // whatever the last shift left in pc_iso_q.
+  assign iso_n            = (scan_mode ? ~pc_iso_en : ~pc_iso_q) & iso_hold_n;
   assign clock_enable     = pc_clk_en_q;
   assign power_on         = ~pc_iso_q & pc_rst_q;
   assign store_lost_event = (pc_iso_q & ~pc_iso_last_q) | (~pc_rst_q & pc_rst_last_q);
--- a/upf/sesia_vec.upf
+++ b/upf/sesia_vec.upf
@@ -12,9 +12,10 @@
 set_level_shifter ls_none -domain PD_SW -no_shift
 
 # Isolation of every u_canceller output to 0, in the parent domain, while
-# iso_n is low: while the registered pc_iso_en is high, and in scan mode while
-# the pc_iso_en pin is high. The RTL instantiates these clamps (iso_clamp,
-# sg13g2_and2_1 instances u_iso*), so no tool inserts any.
+# iso_n is low: while the registered pc_iso_en or its copy outside the scan
+# chains is high, and in scan mode while the pc_iso_en pin is high. The RTL
+# instantiates these clamps (iso_clamp, sg13g2_and2_1 instances u_iso*), so
+# no tool inserts any.
 set_isolation iso_canceller -domain PD_SW \
     -applies_to outputs \
     -clamp_value 0 \
