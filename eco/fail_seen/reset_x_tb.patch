--- a/tests/xcheck/reset_x_tb.sv
+++ b/tests/xcheck/reset_x_tb.sv
@@ -130,6 +130,11 @@
         $display("XCHECK unknown %s = %b at %0t ps", core_names[i], core_controls[i], $time);
       end
     end
+    // fail_seen reaches no control output, so the register itself is sampled
+    if ($isunknown(dut.u_seq.fail_seen)) begin
+      unknown++;
+      $display("XCHECK unknown fail_seen = %b at %0t ps", dut.u_seq.fail_seen, $time);
+    end
   endtask
 
   task automatic sample_ring();
