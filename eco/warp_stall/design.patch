--- a/design.json
+++ b/design.json
@@ -84,7 +84,8 @@
       "+test=core_reset",
       "+test=reg_reset",
       "+test=reset_sweep",
-      "+test=registers"
+      "+test=registers",
+      "+test=warp_stall"
     ],
     "timescale": "1ns/1ps"
   },
