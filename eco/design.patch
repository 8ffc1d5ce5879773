--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=resets +seed=1",
       "+test=resets +seed=2 +start=short +verilator+rand+reset+2",
       "+test=sweep +seed=4",
-      "+test=apb +seed=5"
+      "+test=apb +seed=5",
+      "+test=defaults"
     ]
   },
   "spec": "doc/interface.rst",
