diff --git a/design.json b/design.json
index 0310d6c..04f7347 100644
--- a/design.json
+++ b/design.json
@@ -84,7 +84,9 @@
       "+test=latency +seed=7",
       "+test=registers +seed=8",
       "+test=commit_race +seed=9",
-      "+test=restart +seed=10"
+      "+test=restart +seed=10",
+      "+test=cut_last_frame +seed=11",
+      "+test=cut_middle_frame +seed=12"
     ]
   },
   "spec": "doc/spec.rst",
