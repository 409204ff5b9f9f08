--- a/rtl/pdec_seq.sv
+++ b/rtl/pdec_seq.sv
@@ -97,6 +97,7 @@
   logic [3:0] last_iters;
   logic       last_pass;
   logic       len_err_seen;
+  logic       fail_seen;
   logic       lift_err_seen;
   logic [7:0] dec_count;
   logic [7:0] burst_count;
@@ -107,6 +108,7 @@
       last_iters    <= 4'd0;
       last_pass     <= 1'b0;
       len_err_seen  <= 1'b0;
+      fail_seen     <= 1'b0;
       lift_err_seen <= 1'b0;
       dec_count     <= 8'd0;
       burst_count   <= 8'd0;
@@ -119,6 +121,8 @@
       end
       if (len_err)
         len_err_seen <= 1'b1;
+      if (cw_done && !cw_pass)
+        fail_seen <= 1'b1;
       if (start_taken && !lift_ok)
         lift_err_seen <= 1'b1;
       if (burst_done)
@@ -131,7 +135,7 @@
   assign stat_word = {abandon_count,
                       burst_count,
                       dec_count,
-                      lift_err_seen, 1'b0, len_err_seen, last_pass, last_iters,
+                      lift_err_seen, fail_seen, len_err_seen, last_pass, last_iters,
                       time_out,
                       freq_out};
 
