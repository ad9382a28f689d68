diff -ruN a/tb/echo_dpd_tb.sv b/tb/echo_dpd_tb.sv
--- a/tb/echo_dpd_tb.sv
+++ b/tb/echo_dpd_tb.sv
@@ -186,8 +186,8 @@
   task automatic load_vectors();
     string core_path;
     string register_path;
-    core_path     = {"tests/cases/", test_name, ".core.hex"};
-    register_path = {"tests/cases/", test_name, ".reg.hex"};
+    core_path     = {"build/echo_dpd_eco/src/tests/cases/", test_name, ".core.hex"};
+    register_path = {"build/echo_dpd_eco/src/tests/cases/", test_name, ".reg.hex"};
     require_file(core_path);
     require_file(register_path);
 
