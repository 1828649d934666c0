--- a/design.json
+++ b/design.json
@@ -45,7 +45,8 @@
       "+test=collision",
       "+test=core_reset",
       "+test=ahb_reset",
-      "+test=dispatch"
+      "+test=dispatch",
+      "+test=clock_ratio"
     ]
   },
   "spec": "doc/specification.rst",
