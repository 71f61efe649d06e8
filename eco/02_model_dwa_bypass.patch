--- a/model/dcg_model_pkg.sv
+++ b/model/dcg_model_pkg.sv
@@ -136,12 +136,13 @@
     return (left + right) % CELLS;
   endfunction
 
-  function automatic void dwa_step(input int running, input int counts[LANES],
+  // A bypassed group starts every lane at cell 0 and still advances rp by its total.
+  function automatic void dwa_step(input int running, input int counts[LANES], input bit bypass,
                                    output int starts[LANES], output int running_next);
     int sum;
     sum = running;
     for (int lane = 0; lane < LANES; lane++) begin
-      starts[lane] = sum;
+      starts[lane] = bypass ? 0 : sum;
       sum = mod127_add(sum, counts[lane]);
     end
     running_next = sum;
