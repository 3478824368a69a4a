diff -ruN a/tb/aida_tb.sv b/tb/aida_tb.sv
--- a/tb/aida_tb.sv
+++ b/tb/aida_tb.sv
@@ -254,6 +254,7 @@
 
   string       test_name = "rv32";
   string       case_folder = "tests/cases";
+  bit          row_mask_revision = $test$plusargs("rowmask");
   int unsigned seed = 1;
   real         core_period = 0.909;
   real         fab_period = 2.5;
@@ -765,6 +766,16 @@
   longint unsigned run_end_cycle;
   bit          compare_measure = 1;
 
+  // The row-mask revision has its own image where masked rows change the result
+  task automatic read_rowmask_expect(input string path);
+    int handle;
+    handle = $fopen({path, ".expect_rowmask.hex"}, "r");
+    if (handle != 0) begin
+      $fclose(handle);
+      $readmemh({path, ".expect_rowmask.hex"}, case_expect);
+    end
+  endtask
+
   task automatic read_case(input string name);
     string path;
     for (int word = 0; word < 1024; word++)
@@ -780,6 +791,8 @@
     $readmemh({path, ".dmem.hex"}, case_dmem);
     $readmemh({path, ".start.hex"}, case_start);
     $readmemh({path, ".expect.hex"}, case_expect);
+    if (row_mask_revision)
+      read_rowmask_expect(path);
     case_threads = '0;
     for (int thread = 0; thread < 4; thread++)
       if (case_start[thread] !== 32'hFFFF_FFFF)
